Eighth pass: the mended RTL from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of
05f5e53 with an empty build folder, 8 threads: the mended RTL (read hold
after hresetn, trigger queue pointers), the fixed outline and pins, the
designed clock trees, the read nets kept out of the global router and the
ECO's driver upsizing. It was meant as release 1.2 and is not one: sign-off
failed on one antenna net and on one recorded figure.

Flow
----

.. code-block:: text

    place 306 s, stitch 33 s, trees 44 s, cts 263 s, grt 303 s (no overflow),
    drt 1817 s (0 violations, 1 antenna net left), eco 2338 s, finish 20 s, gds 12 s
    ECO: 58 pins over 0.8 ns on extracted wires, 17 drivers upsized (round 1)
    ECO: 14 pins over 0.8 ns on extracted wires, 2 drivers upsized (round 2)

Sign-off
--------

28 groups passed, among them slack (78 of 78), electrical (28 of 28), drc,
lvs, equiv, gatesim, coverage and mutants (``runs/signoff_pass8.txt``):

.. code-block:: text

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net16064 on met1 at
            u_rx0_lane/lag_data[6]$_DFFE_PP_/D (ratio 452.42, at most 400.00)
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 3724, recorded as 3564 (within 0.02)
    figures: synth_cells=42238 cell_area_um2=6.5264e+05 wire_length_um=3.9324e+06
             power_mw=82.918 setup_slack_ns=0.22446 hold_slack_ns=0.001694

The antenna net was left by the detailed route stage, and each of the ECO's
three antenna passes put one diode_2 on it without clearing it (its met2
side-area ratio is 418 of the net's 452). A trial on the final database
with a ratio margin of 50 cleared it but added 5,800 diodes over the whole
block and left 8 other nets, so it was not taken. The recorded figures came
from the seventh pass on the old RTL; the new RTL excepts 160 more
endpoints, which is 4.5%.

Project checks
--------------

``make scan-sim`` passed (eight chains, 0 mismatches), ``make reset-sim``,
``make outline-report`` (46.00% at the start), ``make handoff``,
``make views-readback`` and ``make rate-switch`` passed. ``make
clock-report`` on the hand-off SPEF at ss missed:

.. code-block:: text

    clk_core  clk_core    8257     4     2.847     3.993    3.5   0.827    0.6 missed
    hclk      hclk        1689     2     2.193     2.763    3.5   0.331    0.6 met
    clk_link  clk_g2       648     3     2.997     4.121    4.0   0.794    0.6 missed
    clk_rx    clk_rx       768     3     2.825     3.613    4.0   0.482    0.6 met

Open for the next run: a fix of the antenna net at its cause in the ECO or
the detailed route stage, the figures recorded again from this layout
(``signoff run --record``), and then the release run.

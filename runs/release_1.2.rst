Release 1.2: the sign-off run from a clean checkout
====================================================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of
2fd4bf3 with an empty build folder, 8 threads, from 15:53 to 18:00 (about 2 h 5 min). The
layout was built from synthesis. It equals the layout of the ninth pass's
record run (*Ninth pass* in runs/), figure for figure.

Flow
----

.. code-block:: text

    synth 28 s, floorplan 3 s, scan 2 s, pdn 7 s, place 318 s, stitch 36 s,
    trees 50 s, cts 276 s, grt 316 s (no overflow), drt 2192 s, eco 2035 s,
    finish 19 s, gds 12 s
    drt: two pins given diodes at the pin (ANTENNA_PIN_0 to _2), 0 antenna nets left
    ECO round 1: 58 pins over 0.8 ns on extracted wires, 17 drivers upsized, 22 delay cells
    ECO round 2: 14 pins over 0.8 ns on extracted wires, 3 drivers upsized, 2 delay cells

Sign-off
--------

``signoff run --release`` gave SIGNOFF PASS with 30 groups passed and
frozen, rebuilt, levels and faults not applicable (lines in
``runs/signoff_release_1.2.txt``):

.. code-block:: text

    PASS  slack        78 of 78 items passed
    PASS  electrical   28 of 28 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lokrum_dlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ============================================
Figure                  Value
======================  ============================================
Synthesized cells       42,238 (11,385 registers)
Placed cells            57,292
Cell area               652,505 um2 (51.5% of the core with macros)
Wire length             3.933 m
Power at tt, g2         82.9 mW, IR drop 0.28%
Setup slack at ss       +0.233 ns, ahb_hrdata[2] from
                        u_ahb_regs/rf_read_req (g2 and g1)
Hold slack              +0.031 ns at ff, u_rx1_lane/in_data[8]/D from
                        rmmi_rx1_data[8] (g2 and g1)
Coverage                lines 99.2%, branches 98.0%
Mutants caught          29 of 30, control 20 of 20
======================  ============================================

Project checks
--------------

``make handoff`` wrote the 15 views and ``make views-readback`` read each
back. ``make scan-sim`` passed (11,385 flops on eight chains, 0
mismatches), as did ``make reset-sim``, ``make outline-report`` (46.00% at
the start, 51.5% with macros routed) and ``make rate-switch``:

.. code-block:: text

    ss      cone   8.000      8.026     0      16 round trips  PASS
    tt      cone   8.004      8.022     0      16 round trips  PASS
    ff      cone   8.007      8.019     0      16 round trips  PASS

The shortest clk_link high phase at ss is exactly the 8.0 ns allowed (it
was 8.011 ns on release 1.1), so it has no margin left. ``make
clock-report`` on the hand-off SPEF at ss missed in g2 and g1 (it reports
those two modes; in shift only scan_clk runs), and
``make clock-corners`` failed on the same ss limits (tt and ff are
reported only):

.. code-block:: text

    clk_core  clk_core    8257     4     2.847     3.991    3.5   0.825    0.6 missed
    hclk      hclk        1689     2     2.194     2.763    3.5   0.330    0.6 met
    clk_link  clk_g2       648     3     2.997     4.117    4.0   0.790    0.6 missed
    clk_rx    clk_rx       768     3     2.823     3.613    4.0   0.485    0.6 met

``make signoff`` therefore exited with an error, on the clock report's
pending row alone. The routed picture ``runs/routed_layout.png`` was drawn
from this run's final database (``flow/routed_picture.py``).

Ninth pass: antenna diodes at the pin, hold planned again in the ECO
=====================================================================

The eighth pass left one antenna net and a recorded figure from the old
RTL. Both runs below reuse that pass's stages up to clock tree synthesis (a
copy of its build folder, whose stage hashes matched) and ran the rest
with ``make signoff`` on 8 threads.

Antenna diodes at the pin (1a44d1f)
-----------------------------------

In the eighth pass, net16064 kept a met1 side-area ratio of 452 (limit 400)
at u_rx0_lane/lag_data[6]/D through every repair pass. The pin sits at the
west end of its flop, whose west neighbour is a clock balance buffer, so
repair put each new diode east of the flop. The router joined those diodes
on met2, which does not count for the met1 ratio, and nine of them
gathered there. The net came 460 um down on met2 and ran 99 um east on
met1 into the pin.

The new step in ``flow/antenna_pins.tcl`` runs after the repair passes of
the detailed route and of each ECO round. It puts a diode at the free site
nearest each violating pin, with the other cells held, and routes the net
again from a new global route (the detailed router leaves a new pin of a
routed net open). On a copy of the eighth pass's ECO database the net's
long run moved to met3 and no antenna or routing violation was left.

.. code-block:: text

    grt 301 s, drt 2070 s, eco 1700 s, finish 19 s, gds 12 s
    drt:  antenna pins: u_rx0_lane/lag_data\[6\]$_DFFE_PP_/D (met1) on net16064 gets ANTENNA_PIN_0
          antenna pins: u_rx0_lane/in_data\[8\]$_DFF_P_/D (met1) on net17429 gets ANTENNA_PIN_1
          antenna pins: u_rx0_lane/lag_data\[6\]$_DFFE_PP_/D (met1) on net16064 gets ANTENNA_PIN_2
          [INFO ANT-0002] Found 0 net violations.
    eco:  the repair passes of both rounds ended with no antenna violation

In the detailed route stage the first new route of net16064 moved
net17429 and still left the pin over, so the second pass placed two more
diodes. ``signoff run`` then gave SIGNOFF FAIL with 28 groups passed,
antenna among them:

.. code-block:: text

    FAIL  slack        75 of 78 items passed
            fail hold/g2/ff_n40C_1v95: -0.001264 ns (at least 0),
            u_rx0_fifo/write_address[4]$_DFF_P_/Q to u_rsp_fifo/write_data[20]$_DFF_P_/SCD
            (the same endpoint in g1 and shift)
    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 3724, recorded as 3564 (within 0.02)
    figures: cell_area_um2=6.5248e+05 wire_length_um=3.9325e+06 power_mw=82.915
             setup_slack_ns=0.23269 hold_slack_ns=-0.001264

The ECO plans its delay cells from slack taken on the routed database
before its first round, and that endpoint was over its 30 ps margin then.
The ECO's own extraction of the final database reads it at -0.034 ns at ff
in g2, so the first round's edits and routes had taken the slack. The
project checks of the same run gave the clock report below (hand-off SPEF
at ss, g2), with scan-sim, reset-sim, outline, handoff, views-readback and
rate-switch passing.

.. code-block:: text

    clk_core  clk_core    8257     4     2.847     3.991    3.5   0.825    0.6 missed
    hclk      hclk        1689     2     2.194     2.763    3.5   0.330    0.6 met
    clk_link  clk_g2       648     3     2.997     4.117    4.0   0.790    0.6 missed
    clk_rx    clk_rx       768     3     2.823     3.613    4.0   0.485    0.6 met

Hold planned again in the second ECO round (9981632)
----------------------------------------------------

The second ECO round now takes hold and setup slack on the first round's
routed result, one mode and corner a session as the first does, and places
delay cells by the same rule. Only the ECO stage ran again (2065 s, was
1700 s):

.. code-block:: text

    round 2: g2 fast 2, g1 fast 2, shift fast 2, slow 0 hold endpoints within 0.03 ns
    ECO: u_rsp_fifo/write_data[20]$_DFF_P_/SCD setup 14.350, 1 of 1 cells
    ECO: u_rx0_fifo/u_frame_count_sync/stage[7]$_DFF_PN0_/SCD setup 11.434, 1 of 1 cells
    ECO: 14 pins over 0.8 ns on extracted wires, 3 drivers upsized
    ECO: 2 delay cells at 2 endpoints

``signoff run --record`` on that layout gave SIGNOFF PASS with 29 groups
passed (record not compared in a recording run) and wrote the figures to
``runs/signoff.csv`` (2fd4bf3):

.. code-block:: text

    PASS  slack        78 of 78 items passed
    PASS  antenna      1 of 1 items passed
    figures: synth_cells=42238 cell_area_um2=6.525e+05 wire_length_um=3.9325e+06
             power_mw=82.915 setup_slack_ns=0.23269 hold_slack_ns=0.031256
             excepted_endpoints=3724

The project checks were not run on this layout. The release run on the
same flow ran them (*Release 1.2* in runs/). CI (``bash .ci/run`` on a clean
clone of 9981632, empty HOME) passed.

Release 1.0: the sign-off run from a clean checkout
===================================================

Release 1.0 is commit 9762c46. ``make signoff`` ran once on a clean
checkout of it, with 8 threads, from the floorplan on. Synthesis and the
SRAM views were taken from a run of identical inputs, since each stage
runs again only when the content of its inputs changes. The run built the
layout, ran every sign-off group in g2, g1 and shift, wrote the hand-off
views and ran the project's own checks. The log excerpt of the sign-off
part is ``runs/signoff_release_1.0.txt``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 14 min
     - read registers fixed 12 um over their dout1 pins through global
       placement
   * - scan stitching
     - 1.5 min
     - 11,385 flops, chains of 1,423 and 1,424 flops, three lockup latches
   * - clock trees
     - 14 min
     - setup met with 0.30 ns at ss on placement wires, hold 0.04 ns
   * - global routing
     - 19 min
     - 0 overflows, clk_core -0.515 ns after the post-diode repair
   * - detailed routing
     - 71 min
     - 0 violations after three antenna rounds (268, 20 and 6 nets)
   * - ECO, two rounds
     - 39 min
     - 197 hold delay cells, setup +0.089 ns at nominal RC, then 16 slew,
       3 fanout and 11 capacitance misses repaired on the first round's
       own routing
   * - finish and GDS
     - 1 min
     -
   * - sign-off
     - 49 min
     - SIGNOFF FAIL, 25 groups passed
   * - hand-off views and own checks
     - 45 min
     -

The whole run took about four hours and a quarter.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL lokrum_dlc (not signed off): 25 passed; failed: drc, slack,
    clocks, record; open: electrical; not applicable: frozen, rebuilt, levels,
    faults

Two of the four failed groups failed only on a stale pending row. The
second pass's rows for setup and for npc.2 had nothing under them any
longer, which sign-off counts as a failure until the row is removed.
Setup is met by 0.137 ns at ss and the DRC is clean. The record group
compared the run with the first pass's recorded figures (setup
-0.764 ns). The misses of the layout are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical, slew
     - 13 pins over 1 ns at ss, worst place15630/A 2.75 ns
     - wire18553, a clkbuf_1 of the ECO's design repair on a net across
       the response FIFO macro, was legalized at the macro's halo edge,
       800 um from its load
   * - electrical, capacitance
     - 9 pins at ss, wire18553 149 fF (81.5), u_rx0_fifo dout1[11]
       87.9 fF (27.6)
     - the same buffer, and the RX lane read nets' detour past the
       macro's end
   * - clocks, slew
     - 325.5 ps at tt on 34 of 11,388 clock pins (150 allowed)
     - worst scan_lockup_0_0/GATE_N, in the channel 560 um from the
       nearest clk_link leaf buffer
   * - clocks, port skew
     - clk_rx 0.512 ns from the mean at ss in g2 (0.5), 2 of 76
     - u_rx0_lane/in_data[15] late by 0.51 ns; not yet traced

The sign-off figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at ss
     - 0.137 ns
   * - hold slack
     - 0.016 ns
   * - synthesized cells
     - 42,275
   * - cell area
     - 661,810 um2
   * - wire length
     - 3.964 m
   * - power in g2 (workload activity)
     - 82.6 mW
   * - timed endpoints
     - 97,446

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result
     - Run
   * - 1. Sign-off in g2, g1 and shift on one layout
     - not met, SIGNOFF FAIL (electrical, clocks, and stale rows in slack,
       drc and record)
     - ``signoff run`` of the release
   * - 2. Netlist rate switch G1 to G2 to G1 with the core running, no
       clk_link phase under 8.0 ns
     - met, shortest phase 8.010 ns at ss and tt, 8.009 ns at ff over 16
       round trips, RATE-SWITCH PASS
     - ``make rate-switch`` with the hand-off SPEF of each corner
   * - 3. Trigger-latency bound at both rates with a payload in flight
     - met, 3 clk_link cycles at G2 and 3 at G1 (bound 5), on the RTL and
       on the final netlist from four starts
     - ``test=workload`` in sign-off's bench and gatesim
   * - 4. GDS, LEF, netlist and the SDC of each mode handed over
     - written by ``make handoff`` from the final database, with SPEF and
       nine Liberty models, and each read back
     - ``make handoff``, ``make views-readback``

The rate switch simulates the cone of the link mux output, 99 cells from
clk_g1, clk_g2, phy_rst_n and the scan ports to clk_link's root buffer, with
the SDF of the full netlist at each corner. The cone holds every cell that
the clk_link root's edges pass through and the select that the handover
drives, so its phases are those of the whole netlist. On the second pass
the cone and the whole netlist gave the same phases to the picosecond
(``runs/rate_switch_scope.txt``).

The workload run prints the worst latency of each rate. The bench checks
every trigger against the bound, so any trigger over it fails the run.

.. code-block:: text

    bench/run.test=workload.log (RTL)
      G2 then G1: lane 1000/1000, payload 1333/1333, rx 2754/2814, trigger latency 3/3
    gatesim/final/run.test=workload.seed1.log (final netlist, no cell delays)
      G2 then G1: lane 1000/1000, payload 1333/1333, rx 2754/2814, trigger latency 3/3

The gate-level runs take the cells from Liberty without delays, so the
latency figure on the netlist is a function check, not a timed one. Timing
of the paths behind it is signed off by slack.

Hand-off views read back
------------------------

``make views-readback`` read every view of the hand-off once
(``runs/views_readback_release_1.0.txt``): the abstract LEF and each of the
nine Liberty models in OpenROAD under a small top that instantiates the
block, the GDS in KLayout and the SDC of each mode in OpenSTA on the
hand-off netlist. All 15 lines passed.

.. code-block:: text

    PASS LEF    BLOCK 2953.920x1476.960 um, die 2953.920x1476.960 um, 513 signal pins for 513 RTL ports
    PASS GDS    top lokrum_dlc, macros 4+2, 369131 (151 kinds) standard cells, labels 513/513 on 69/5
    PASS SDC g2 1549 commands, 0 warnings, 0 errors, 0 empty queries, unconstrained 0
    PASS Liberty ss_100C_1v60 g2  513 signal pins, 725 clocked arcs on 479 ports

The SPEF files were read by ``make clock-report`` (ss) and ``make
rate-switch`` (all three), and not otherwise checked.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - FAIL: clk_core insertion 5.477 ns and skew 1.215 ns, hclk insertion
       3.580 ns, clk_rx insertion 4.070 ns and skew 0.908 ns; clk_link
       3.361 ns and 0.439 ns, and hclk's skew, 0.37 ns, met
   * - ``make outline-report``
     - PASS: 2.0000:1, 46.00% starting utilization, 51.7% with macros
   * - ``make scan-sim``
     - PASS: eight chains, 11,385 flops, 0 mismatches over 200 compared
       cycles each
   * - ``make reset-sim``
     - PASS: every control output known in reset and after it
   * - ``make rate-switch``
     - PASS: 8.009 ns shortest phase
   * - ``make views-readback``
     - PASS: 15 of 15

Not run
-------

The layout was not rebuilt from synthesis in this run, whose synthesis
inputs were unchanged since the run that built it. Scan ATPG, a timed gate
simulation of the whole netlist and the density rules of the DRC deck were
not run.

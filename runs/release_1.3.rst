Release 1.3: the sign-off run from a clean checkout
====================================================

Release 1.3 is commit 5258b6c. ``make signoff SIGNOFF_ARGS=--release`` ran
once from a clean clone of it with an empty build folder, on 8 threads, and
gave SIGNOFF PASS with 30 groups passed (row ``release-1.3``). It is the
release run, and every figure below is from it unless a heading names
another run.

Two earlier runs made and signed off the same layout:

- The run of 6c8bc06 (row ``pass11-6c8bc06``), from a clean clone with an
  empty build folder, built the layout from synthesis and gave SIGNOFF
  PASS. Its rate-switch check gave the output NAND's clock arc zero delay,
  so its rate-switch figures are not the layout's (section below).
- The run of 5258b6c (row ``pass11-5258b6c``), from a clean clone whose
  build folder held a copy of that run's flow stages: 5f4b97c mends the
  rate-switch check and 5258b6c changes a comment in the RTL. Synthesis
  and the floorplan ran again with the same results, every later stage was
  up to date by the content of its inputs, and sign-off and the project
  checks ran in full in 37 min.

The three runs give the same sign-off figures, clock report, ECO summary lines
and routed picture, and equal the tenth pass's record build (*Tenth pass:
clk_link's tree* in runs/), whose figures were recorded before the runs.
The detailed-route and ECO databases of the first run are byte for byte
the record build's; the build folders of the record build and of the
first two runs were lost with their machine before the release run ended,
so the release run's databases were compared with none of them.

Flow, from the release run
--------------------------

From 07:32 to 09:27 (1 h 55 min). The run of 6c8bc06 took 2 h 25 min on
the machine before.

.. code-block:: text

    synth 27 s, floorplan 3 s, scan 3 s, pdn 6 s, place 251 s, stitch 32 s,
    trees 93 s, cts 253 s, grt 321 s (no overflow), drt 1447 s, eco 2129 s,
    finish 20 s, gds 12 s
    drt: antenna repair in two rounds (474 and 100 diodes), 0 pin and 0 net violations left
    ECO: 4 cells within a padded neighbour's padding stay free: u_tx_fifo/_0625_
         u_ctl_fifo/_0575_ u_rx1_lane/_460_ ANTENNA_6666
    ECO round 1: 92 pins over 0.8 ns on extracted wires, 19 drivers upsized,
         45 delay cells at 45 endpoints
    ECO round 2: 31 pins over 0.8 ns on extracted wires, 5 drivers upsized,
         0 delay cells; no hold endpoint within 0.03 ns in any mode or corner

The rate switch of the run of 6c8bc06
-------------------------------------

The run of 6c8bc06's ``signoff run --release`` gave SIGNOFF PASS with 30 groups
passed, and its project checks gave the results below but for the rate
switch. Its rate-switch log printed the output NAND's B arc, which is the
scan leg since 33a638f, and its SDF gave the A arc, the clock's, zero delay
(``IOPATH A Y (0.0000::0.0000)``): the script disabled A by name. It
reported 8.011 / 8.005 / 8.001 ns at ss / tt / ff, and PASS.

Sign-off, from the release run
------------------------------

``signoff run --release`` gave SIGNOFF PASS with 30 groups passed and
frozen, rebuilt, levels and faults not applicable (lines in
``runs/signoff_release_1.3.txt``):

.. code-block:: text

    PASS  slack        78 of 78 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lokrum_dlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ============================================
Figure                  Value
======================  ============================================
Synthesized cells       42,238 (11,385 registers)
Placed cells            57,184
Cell area               653,862 um2 (51.5% of the core with macros)
Wire length             3.968 m
Power at tt, g2         83.0 mW, IR drop 0.28%
Setup slack at ss       +0.118 ns, ahb_hrdata[2] from
                        u_ahb_regs/rf_read_req (g2 and g1)
Hold slack              +0.043 ns at ff in shift,
                        u_trig_queue/u_write_gray_sync/stage[3]/D;
                        +0.049 ns at ff in g2 and g1,
                        u_rx1_fifo/write_data[26]/D
Coverage                lines 99.2%, branches 98.0%
Mutants caught          29 of 30, control 20 of 20
======================  ============================================

Project checks, from the release run
------------------------------------

``make handoff`` wrote the 15 views and ``make views-readback`` read each
back. ``make scan-sim`` passed (11,385 flops on eight chains, three lockup
latches, 0 mismatches), as did ``make reset-sim``, ``make outline-report``
(46.00% at the start, 51.5% with macros routed) and ``make rate-switch``,
which now logs the output NAND's A arc and disables B:

.. code-block:: text

    ss      cone   8.007      8.019     0      16 round trips  PASS
    tt      cone   8.010      8.016     0      16 round trips  PASS
    ff      cone   8.013      8.013     0      16 round trips  PASS

The shortest phase is the G2 high phase at ss, 7 ps over the limit.
``make clock-report`` on the hand-off SPEF at ss, in g2 and g1 (it reports
those two modes; in shift only scan_clk runs), met every limit but
clk_core's insertion:

.. code-block:: text

    g2: clk_core  clk_core    8257     4     3.011     3.906    3.5   0.553    0.6 missed
        hclk      hclk        1689     2     2.285     2.851    3.5   0.317    0.6 met
        clk_link  clk_g2       648     3     2.862     3.661    4.0   0.480    0.6 met
        clk_rx    clk_rx       768     3     2.856     3.652    4.0   0.487    0.6 met
    g1: clk_link  clk_g1       648     3     2.876     3.681    4.0   0.480    0.6 met

``make clock-corners`` failed on the same ss limit (tt and ff are reported
only; clk_link 2.044 ns at tt and 1.346 ns at ff). ``make signoff``
therefore exited with an error, on the clock report's pending row alone.
The routed picture ``runs/routed_layout.png`` was drawn from the final
database (``make routed-picture``, ``flow/routed_picture.py``).

The rate switch of the tenth pass
---------------------------------

The same script fault stands behind the tenth pass's figures for the
layout of 06fc6d8 (8.011 / 8.005 / 8.001 ns) and behind three of its four
NAND swaps on the database of fb527a0 (*Tenth pass*, The rate switch): a
swap of gate_g2, the functional NAND or the output NAND put the clock on
the pin that the script disabled. Its as-built and combiner rows kept the
clock on the pins that the script expected. The gain that 33a638f was made
for is therefore not measured. On this layout's SDF at ss, tt and ff, the
output NAND's rise and fall delays differ by 0.5 ps, 3.9 ps and 3.8 ps less
from A than from B, each pin with its own input's slew.

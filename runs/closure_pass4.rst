Fourth pass: far clock sinks, repair on legalized cells, straight read nets
===========================================================================

The fourth pass takes release 1.0's remaining sign-off misses (clock slew,
clk_rx port skew, slew and capacitance) to their causes. It runs the RTL of
commit 8ea418c on release 1.0's placement; the stages from the clock trees
on ran again.

Causes, read on release 1.0's sign-off database
-----------------------------------------------

Every clock pin over 150 ps at tt, with its driver and the distance between
them (OpenROAD on the sign-off database and its tt SPEF):

.. code-block:: text

    scan_lockup_0_0/GATE_N                      0.326  clkbuf_leaf_72_clk_link    580 um
    u_rx0_lane/in_data[15]$_DFF_P_/CLK          0.235  port_skew_delay17053 (clkbuf_2)
    u_tx_fifo/g_macro[1].u_sram/read_data[*]    0.200  clkbuf_leaf_72_clk_link
    scan_lockup_1_1/GATE_N                      0.193  clkbuf_leaf_33_clk_rx_root 702 um
    u_rx1_lane/.../u_resp_drop_count/count_gray 0.177  clkbuf_leaf_33_clk_rx_root
    scan_lockup_2_2/GATE_N                      0.165  clkbuf_leaf_147_hclk_root_regs 464 um
    u_rx_merge/skid_*, m_axis_*                 0.154  clkbuf_leaf_79_clk_core_root_regs 400 um

Each of these leaves had taken a register from far away in the clock tree
stage: a lockup latch from an upper tree level (three of the five moves), or
ten clk_core port registers moved to an earlier leaf for port skew. The
nearest leaf buffer stood 400 to 700 um from the register, and the long
wire slowed the whole leaf. The clk_rx port skew miss (in_data[15] at
3.876 ns against a mean of 3.364) sits on the same pattern: in_data[21] was
moved from an upper level onto leaf 8, and the clkbuf_2 that delays the
early registers of that leaf drove it and in_data[15], 221 um apart.

wire18553 (2.75 ns, 149 fF) is a clkbuf_1 that the ECO's first round of
design repair put beside its driver, a buf_4 at the response FIFO's halo
edge, for a net that runs 800 um to a buffer in the channel under the
macros. Repair on extracted wires sees the nets that it creates without
wires (EST-0027, "Using wire load models"), so the new net looked short;
the second round did not buffer it either. Repair on placement estimates of
the same database finds it (2.57 ns), and puts a buf_12 on it that
legalization moves to the same halo edge; that buffer drives the 800 um
within the limits.

The RX lane dout1 pins: the global router leaves the gcell row that holds a
lower macro's top 0.8 um (y 483.0 to 489.9 um) with no vertical capacity
over the macro, so a read net leaves that row sideways to the macro's end
and comes back one or more rows up. The guides of rx0 dout1[11], for
example, run 360 um for a pin and load 81 um apart. The post-diode repair
at global routing strings buffers along those guides (up to 17 on one read
net), and some of them end up 80 to 115 um from their pin.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss
     - Fix
   * - clock slew on registers moved onto far leaves
     - a register within 100 um of its new leaf buffer joins the leaf;
       farther ones, in groups of neighbours, get a clkbuf_4 of their own
       beside them, driven from the net above that leaf (flow/cts.tcl)
   * - repair buffers left far from their loads after legalization
     - in each ECO round, design repair runs again on placement estimates
       of the legalized cells until a pass changes nothing (flow/eco.tcl)
   * - read nets detoured by the global router
     - before the ECO rounds, an output whose nearest load is over 80 um
       away gets a buf_4 over its pin, and each detoured output net gets
       guides up on met4 from its pin and across on met3 to its loads,
       then detailed routing (flow/eco_dout.tcl)

The ECO fixes were tried first on release 1.0's databases, in scratch
folders, with the project's extraction and OpenSTA at ss on g2 (not
sign-off):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - second ECO round with the placement-estimate passes on release 1.0's
       first-round database
     - pass 1 changed 5 cells (a buf_12 on wire18553's net), pass 2 none;
       no data pin over the slew limit, 7 dout1 pins over capacitance
   * - the read-net step on that result
     - 14 outputs buffered over their pins, 35 nets on straight guides,
       0 DRC; no pin over capacitance or slew, clk_core setup +0.11 ns,
       3 antenna nets left for the ECO round's repair

This pass's layout
------------------

The stages from the clock trees on ran from a clean checkout in a folder of
its own with the build folder shared by content hash. The read-net step was
added to the ECO while detailed routing ran. A first start of the ECO stage
was stopped after six minutes, when its log named seven read nets with up to
eleven antenna diodes that the four-load limit had left on their detours;
the stage then ran once on the scripts of commit 0e0c8d5, and sign-off on
commit 447f0f9, which changes only signoff/pending. Times are on 8 threads,
with scratch runs and a CI check beside the global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock trees
     - 18 min
     - five registers on clkbuf_4 drivers of their own (one group of ten
       clk_core port registers, four single ones), port registers at
       0.298 (clk_core), 0.200 (hclk) and 0.257 ns (clk_rx) from their
       means on placement wires; setup +0.31 ns, hold +0.04 ns
   * - global routing and repair
     - 24 min
     - 0 overflow; clk_core +1.429 ns before the diodes, -0.892 ns after
       the post-diode repair, which strung up to 17 buffers on the
       detoured read nets
   * - detailed routing
     - 92 min
     - 0 DRC; antenna 131, 7 and 2 nets in the three repair rounds, 0
       at the end
   * - ECO: read nets
     - about 12 min
     - 16 outputs buffered over their pins, 33 read nets on straight
       guides, 0 DRC, 0 antenna
   * - ECO round 1
     - about 35 min
     - design repair on extracted wires (28 slew, 6 fanout misses; 18
       buffers), setup repair from -0.273 to +0.053 ns by resizing 24
       cells, 88 hold delay cells, one placement-estimate pass that changed
       11 cells, antenna 4, 1, 0
   * - ECO round 2
     - about 20 min
     - design repair on the first round's extraction (8 slew misses, one
       buffer), one placement-estimate pass (2 cells), antenna 1, 0
   * - finish and GDS
     - 1 min
     -

The project's own extraction of the first ECO round's database (nominal
RC, OpenSTA in g2 with the sign-off SDC, the SRAMs' typical view derated
as sign-off does) read, before sign-off ran:

.. code-block:: text

    max slew (data, SRAM inputs aside)   none over 1 ns at ss
    max capacitance                      none over
    clock pins over 150 ps at tt         0 (release 1.0: 34, the same script on sign-off's SPEF)
    clk_rx port registers at tt          0.072 ns from their mean (release 1.0: 0.129)
    setup clk_core at ss                 -0.110 ns, u_rx0_fifo read_data[20]

The setup path starts at the RX lane 0 macro's dout1[20] and passes 16
buffers and delay buffers (fanout*, wire*) before its register 12 um above
the pin: the chain that the post-diode repair at global routing strung
along the detour. The ECO's setup repair only resized cells on it. The
chains are the next fix: remove them in the read-net step, once the nets
run straight, and let repair buffer what is left.

Sign-off
--------

``make signoff`` on the clean checkout of commit 447f0f9 (row
``pass4-signoff``; summary lines in ``runs/signoff_pass4.txt``):

.. code-block:: text

    OPEN  slack        76 of 78 items passed
          fail setup/g2/ss_100C_1v60: -0.11945 ns, u_rx0_fifo/.../u_macro/dout1[20]
               to u_rx0_fifo/.../read_data[20]$_DFF_P_/D; 1 of 30893 endpoints miss
    FAIL  electrical   25 of 28 items passed
          fail slew/g2/ss_100C_1v60: 5 pins over; worst u_ctl_fifo/_0575_/B 1.072 ns
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  record       18 of 19 items passed
          fail excepted_endpoints: 3420, recorded as 3528 (within 0.02)
    SIGNOFF FAIL lokrum_dlc (not signed off): 27 passed; failed: electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Fourth pass
   * - setup at ss
     - +0.137 ns
     - -0.119 ns, 1 endpoint (pending before the run)
   * - hold, worst mode and corner
     - +0.016 ns
     - +0.004 ns (shift, ff)
   * - slew pins over 1 ns at ss
     - 13, worst 2.75 ns
     - 5, worst 1.072 ns
   * - capacitance pins at ss
     - 9, worst 149 fF (wire18553), dout1 87.9 fF
     - 0
   * - clock slew at tt
     - 325.5 ps on 34 pins
     - met
   * - clk_rx port skew in g2
     - 0.512 ns
     - met
   * - DRC, LVS
     - clean
     - clean
   * - power at tt
     - 82.6 mW
     - 82.6 mW
   * - wire length
     - 3.964 m
     - 3.959 m

The five slew pins are on two nets. Four sit on one constant-low net: a
conb_1 (_09_, at 458, 1311 um) drives u_ctl_fifo/_0575_/B,
u_tx_fifo/_0625_/B at (2168, 963) and u_rx1_lane/_460_/C at (332, 1314),
and 57 antenna diodes
that the routing's antenna repair put on it, all but one near x = 330 um. A
tie cell at each load is the fix; it changes the placement. place15275/A
(1.0006 ns) was not traced.

The setup miss is the one that the project's own extraction predicted
(-0.110 ns at nominal RC, -0.119 at sign-off's maximum RC), so its pending
row was written before the run. The electrical miss was not predicted: the
same extraction read no data pin over 1 ns at nominal RC, and the tie net
reaches 1.072 ns only at maximum RC.

After the run, signoff/pending took a row for the slew, and the figures
were recorded from this layout with ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``.

The project's own checks, run by the same ``make signoff``:

.. code-block:: text

    make clock-report    FAIL  clk_core 5.424 ns, skew 1.225; hclk 3.571, skew 0.388;
                               clk_link 3.365 (G2), skew 0.456 met; clk_rx 3.888 met, skew 0.762
    make outline-report  PASS  46.00% at floorplan, 51.7% with macros routed
    make scan-sim        PASS  11,385 flops on eight chains, 3 lockup latches, 0 mismatches
    make reset-sim       PASS
    make views-readback  PASS  15 of 15 (runs/views_readback_pass4.txt)
    make rate-switch     PASS  shortest phase 8.011 ns at ss and ff, 8.008 ns at tt

clk_rx's insertion delay now meets its 4.0 ns (4.07 ns on release 1.0),
since in_data[15], the latest clk_rx port register there, sits behind its
own delay buffer beside it.

The ECO stage with its read-net step took 72 minutes in all, sign-off 52
and the hand-off views and own checks 34, on 8 threads.

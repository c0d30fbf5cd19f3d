Fifth pass: buffer chains off the read nets, one tie cell a gate
================================================================

The fifth pass takes the fourth pass's two sign-off misses (setup on an RX
lane 0 read register, slew on a tie net and on one flop net) to their
causes. It changes only the ECO stage, so the stages up to detailed routing
are the fourth pass's (RTL of commit 8ea418c) and the ECO ran again on
their routed database.

Causes, read on the fourth pass's databases
-------------------------------------------

The buffers on every SRAM output net, counted by walking from each dout pin
through buffers (buf, clkbuf, dlygate, clkdlybuf, dlymetal) to the first
other cell, with OpenROAD on each stage's database:

.. code-block:: text

    database                 buffers  outputs with a chain  longest chain
    global routing (grt)       661           64                 26
    detailed routing           661           64                 26
    after the ECO (eco)        507           48                 24

Every chain sits on the two lower-row RX lane macros' dout1 pins, at their
top edge, and ends at the read register 12 um above the pin. The repair
after global routing strung them (wire* and fanout* names, some clkdlybuf4s15)
along the global router's detour of those nets. The fourth pass's
read-net step routed only the net from the pin to the first buffer
straight; the chain behind it stayed where the detour had put it, and the
worst one, dout1[20] of RX lane 0, missed setup by 0.119 ns at sign-off.

The slew misses, read with OpenSTA on the fourth pass's final database and
sign-off's ss SPEF:

.. code-block:: text

    u_ctl_fifo/_0575_/B           1.07 ns  tie net _04_: one conb_1 (_09_), three gates
    u_tx_fifo/_0625_/B            1.06 ns  over 1,837 x 531 um, and 57 antenna diodes
    ANTENNA_2/DIODE               1.06 ns
    u_rx1_fifo/.../din0[7]        1.01 ns
    place15275/A                  1.0006 ns  u_rx1_lane/fifo_wr_data[12] (sdfxtp_4) drives
                                             12 diodes beside it and a buf_2 760 um away;
                                             0.91 ns at the flop's own pin

Of the 23 conb_1 cells, only _09_ drives gates far apart; the loads of
each of the other 22 lie within 50 um of each other. place15275's net was
within the ECO repair's 10% margin at the project's nominal extraction and
over the limit at sign-off's maximum RC.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss
     - Fix (flow/eco_dout.tcl, flow/eco.tcl)
   * - buffer chains on the read nets
     - the read-net step removes every buffer between an SRAM output and
       its loads where at most four loads remain (remove_buffers with the
       chain's names), with the antenna diodes on those nets, and gives
       each such net straight guides (up on met4, across on met3)
   * - the tie net
     - a conb_1 whose gates lie over 100 um apart gives way to one conb_1
       beside each gate; the net's diodes go, and each new net gets the
       gcells of its pins' box as guides on li1 to met2
   * - place15275
     - the ECO's design repair keeps a 20% slew margin (was 10%), as the
       repair at global routing does

The global router's incremental mode merges the two nets' routes where a
buffer is removed, and stopped with GRT-0703 on the second chain, whose
routes don't meet at the buffer: the edits now run before incremental mode,
and the edited nets lose their guides and wires. Incremental routing does
not route a net that has no guides, so each edited net gets guides of its
own, and the step stops if any edited net has no wire after detailed
routing.

Trial of the read-net step
--------------------------

The new read-net step ran on the fourth pass's routed database in a scratch
folder (row ``pass5-readnet-test``), then the project's extraction and
OpenSTA at ss in g2 with the sign-off SDC (the SRAMs' typical view, not
derated; not sign-off):

.. code-block:: text

    ECO: 661 buffers removed from 64 macro output nets
    ECO: tie net _04_ reaches 3 gates over 1837 x 531 um and 57 diodes, one tie cell a gate
    ECO: 2 tie cells added
    ECO: 64 read nets given straight guides
    ECO: 3 edited nets given the guides of their pins' box
    detailed routing: 0 violations; antenna: 0 nets

    u_rx1_fifo read_data[20]    +5.31 ns  (dout1[20] straight to its register)
    worst setup, by group       clk_link +0.48, hclk +0.49 (ahb_hrdata[2]), clk_core +1.40,
                                clk_rx +2.80 ns
    slew                        6 data pins over 1 ns before the ECO rounds' repair

This pass's layout
------------------

The ECO stage ran three times from the fourth pass's routed database, each
from a clean checkout in a folder of its own with the build folder shared
by content hash, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
   * - ``pass5-eco-a``
     - ef5bb44
     - read-net step as in the trial; the first round's setup repair found
       no violation, 101 delay cells went in, detailed routing ended at 0
       violations, and the first antenna repair then crashed (signal 11 in
       ``RepairAntennas::setDiodeLoc``)
   * - ``pass5-eco-b``
     - c84c683
     - first round complete, 0 DRC, antenna 19, 3 and 0 nets; stopped in
       the second round once the project's extraction of the first round
       read hold -0.20 ns in shift at ff
   * - ``pass5-eco``
     - 0d955c6
     - 63 minutes. Read-net step (7 min): 661 buffers removed from 64
       outputs, 2 tie cells added, 417 diodes renamed, 64 read nets and 3
       tie nets on guides of their own, 0 DRC, 0 antenna. First round
       (45 min): design repair on extracted wires (155 slew misses, 37
       buffers, 101 cells resized), no setup violation for setup repair,
       101 hold delay cells, one placement-estimate pass (41 resized, 8
       buffers), antenna 17, 2, 1 and 0 nets. Second round (11 min): 31
       slew misses (4 buffers), one placement-estimate pass (2 cells),
       antenna 0

The crash: the antenna repair names each new diode ANTENNA_<n>, starting
from the first n whose name is free and counting up, and OpenDB returns no
cell for a name in use. The read-net step had removed diodes, so the first
free name lay below names still in use. The step now gives the removed
names to the highest-numbered diodes (417 renamed), so that ANTENNA_1 to
ANTENNA_<count> are all in use.

The shift hold miss, read with OpenSTA on the first round of
``pass5-eco-b`` and its extraction at ff in shift, against the fourth
pass's final database with sign-off's ff SPEF:

.. code-block:: text

    u_rx0_fifo/u_reset_bridge/u_a_far_request/stage[0]/D     fourth pass +0.08 ns, pass5-eco-b -0.20 ns
    capture clock at the register (clk_rx branch of scan_clk)  3.09 ns            3.41 ns
    scan_clk net into u_clk_rx_mux's delay chain             place16846 drives it  wire18416 (buf_4) between

scan_clk is a virtual clock in the flow's constraints, so its nets from the
port to the clock muxes, which the clock tree stage balanced for shift with
delay chains, are data nets to the resizer. With the slew margin at 20%,
the first round's design repair put a buf_4 on the net into clk_rx's chain.
The ECO rounds now hold the 41 scan clock nets and the 40 cells that drive
them dont_touch, and release them before the database is written.

Sign-off
--------

The project's own extraction of the final ECO database (nominal RC,
OpenSTA with the sign-off SDC of each mode, the SRAMs' typical view not
derated) read, before sign-off ran:

.. code-block:: text

    setup at ss, g2           +0.20 ns, u_link_clock/u_gate_g2/B (clock gating check);
                              read_data[20] of the RX lane 0 FIFO +5.3 ns
    hold at ff                +0.03 ns in g2 and g1, +0.02 ns in shift
    slew, capacitance at ss   no data pin over (SRAM inputs aside)

The setup and slew rows were taken out of signoff/pending on that reading,
before the run.

``make signoff`` on the clean checkout of commit cd01580 (row
``pass5-signoff``; summary lines in ``runs/signoff_pass5.txt``). The
figures it records were written by ``signoff run --only
size,placement,routing,power,slack,constrained,exceptions --record`` on
the same layout just before (row ``pass5-record``), since the fix moved
setup slack, area, wire length and power:

.. code-block:: text

    PASS  electrical   28 of 28 items passed
    PASS  slack        78 of 78 items passed
    PASS  clocks       33 of 33 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lokrum_dlc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - setup at ss, worst
     - -0.119 ns, u_rx0_fifo read_data[20]
     - +0.082 ns in g2, u_tx_lane/buffer_word[0][4]/DE (clk_link)
   * - hold, worst mode and corner
     - +0.004 ns (shift, ff)
     - +0.003 ns (shift, ff), u_ahb_regs/g_counter[8].u_sync/stage[8]/D
   * - slew pins over 1 ns at ss
     - 5, worst 1.072 ns
     - 0
   * - capacitance pins at ss
     - 0
     - 0
   * - clocks, DRC, LVS
     - pass
     - pass
   * - cell area
     - 660,527 um2
     - 656,093 um2
   * - wire length
     - 3.959 m
     - 3.892 m
   * - power at tt
     - 82.6 mW
     - 81.6 mW

The project's own checks, run by the same ``make signoff``:

.. code-block:: text

    make clock-report    FAIL  clk_core 5.255 ns, skew 1.069; hclk 3.571, skew 0.388;
                               clk_link 3.363 (G2), skew 0.455 met; clk_rx 3.894 met, skew 0.753
    make outline-report  PASS  46.00% at floorplan, 51.6% with macros routed
    make scan-sim        PASS  11,385 flops on eight chains, 0 mismatches
    make reset-sim       PASS
    make views-readback  PASS  15 of 15 (runs/views_readback_pass5.txt)
    make rate-switch     PASS  shortest phase 8.011 ns at ss and ff, 8.008 ns at tt

The clock report's misses stay open under the three-attempt rule
(runs/clock_tree_attempts.rst). The record run took 18 minutes.
``make signoff`` took 58 minutes after the ECO: sign-off 46 (DRC the
longest part), the hand-off views, which had been written beside the
record run, and the own checks 12. CI took 20 minutes on cd01580 in a
clean clone, with the own checks of ``make signoff`` running beside it, and
synthesis and placement took most of that time.

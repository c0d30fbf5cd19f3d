lokrum_dlc integration
======================

lokrum_dlc is the baseband-side DigRF v4 link controller of the private-LTE
terminal baseband. It sits between the on-chip M-PHY, which does the 8b10b
coding and serialization, and the baseband DSP, and the fabric reaches its
registers over AHB-Lite. The block is one flat hard macro on sky130hd with
six SRAM macros inside, timed at ss, 1.60 V, 100 C in the modes g2, g1 and
shift. What is seen at its ports is specified in *lokrum_dlc interface*, and
how it works in *lokrum_dlc specification*.

Figures are given with their run. The clock, timing and hand-off figures
come from release 1.3 (commit 5258b6c), whose ``make signoff`` from a
clean checkout passed sign-off (row ``release-1.3``, *Release 1.3: the
sign-off run from a clean checkout* in runs/). Release 1.3 takes the RTL of
commit 33a638f with NUM_CARRIERS = 4 to GDS, its sign-off run counted
42,238 synthesized cells, and ``make handoff`` writes the views of its
layout. Some placement figures still come from the first full pass
(*The routed layout* in runs/), as named. signoff/pending lists what is
still open (the specification's clock tree limits, which sign-off does not
judge).


Outline and pins
----------------

The die is fixed at 2,953.92 x 1,476.96 um (4.363 mm2), and the abstract
LEF has that outline. Signals route inside on met1 to met4. The power grid
uses met1 rails and met4 and met5 straps. The abstract blocks each layer
that the block uses over its whole area, so the top level routes nothing
across it.

All pins are on met2, 0.28 um wide and 2 um deep at the die edge, each on a
met2 track. The functional pins leave on the north edge, with the PHY's
interfaces in its western part and the DSP and the fabric east of them. The
test pins are on the south edge, spread over 400 um centred on the middle
of the die (x from 1,276.96 to 1,676.96 um). The west and east edges carry
no signal pins, only the ends of the met5 supply straps (section Power).
Each bus runs with bit 0 at its west end.

.. list-table::
   :header-rows: 1
   :widths: 10 14 60 8

   * - Edge
     - Neighbour
     - Signal pins in order, west to east
     - Pins
   * - north
     - M-PHY (RMMI order)
     - rmmi_rx1_data[31:0], rmmi_rx1_k[3:0], rmmi_rx1_valid, rmmi_rx1_err,
       rmmi_rx0_data[31:0], rmmi_rx0_k[3:0], rmmi_rx0_valid, rmmi_rx0_err,
       rmmi_tx_data[31:0], rmmi_tx_k[3:0], rmmi_tx_burst, rmmi_tx_rate,
       phy_rst_n, clk_g2, clk_g1, clk_rx
     - 118
   * - north
     - DSP (stream order)
     - trig_data[47:0], trig_valid, trig_ready, s_axis_tdata[63:0],
       s_axis_tkeep[7:0], s_axis_tdest[2:0], s_axis_tlast, s_axis_tvalid,
       s_axis_tready, m_axis_tdata[127:0], m_axis_tkeep[15:0],
       m_axis_tdest[2:0], m_axis_tlast, m_axis_tvalid, m_axis_tready,
       core_rst_n, clk_core
     - 280
   * - north
     - AHB fabric
     - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0],
       ahb_hready, ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp, irq, hresetn,
       hclk
     - 96
   * - south
     - test pads
     - scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 19

Every pin keeps the order of ``integration/north_edge.v``, clock pins
included. The north pins stand 5 um apart from x = 13 um, each on the
nearest met2 track (4.6 or 5.06 um apart), so the east 470 um of the north
edge carry no pin. Each clock pin stands at the east end of its group,
behind the group's reset: clk_g2, clk_g1 and clk_rx at 588, 593 and 598 um,
clk_core at 1,998 um and hclk at 2,477.8 um. The outline, the core and every
pin are fixed at RTL freeze (``flow/outline.tcl`` and
``integration/north_edge.v``), so a changed netlist moves none of them, and
CI holds each pin to its place.

The AHB-Lite slave decodes a 12-bit address and takes word accesses only.
ahb_hburst and ahb_hprot are accepted and not used.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 11 22 15 12 40

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Relation
   * - clk_core
     - DSP, pin
     - 13.333 (75 MHz)
     - 0.400
     - asynchronous to the other clocks
   * - hclk
     - fabric, pin
     - 20.0 (50 MHz)
     - 0.600
     - asynchronous to the other clocks
   * - clk_g1
     - PHY reference divider, pin
     - 32.051 (31.2 MHz)
     - 0.962
     - twice the period of clk_g2, rising edges aligned
   * - clk_g2
     - PHY reference divider, pin
     - 16.026 (62.4 MHz)
     - 0.481
     - synchronous with clk_g1
   * - clk_link
     - glitch-free mux of clk_g1 and clk_g2 inside the block
     - 32.051 at G1, 16.026 at G2
     - as its source
     - generated from the selected reference, synchronous with both
   * - clk_rx
     - PHY recovered clock, pin
     - as clk_link
     - as clk_link
     - asynchronous to clk_link and to the other clocks
   * - scan_clk
     - tester, pin
     - 40.0 (25 MHz), shift only
     - 1.200
     - drives all clock roots in shift

Hold uncertainty is 0.050 ns on all clocks, and the SDC takes each clock at
a 50% duty cycle.

clk_g1 must have exactly twice the period of clk_g2 with rising edges
aligned, which puts each falling edge of clk_g1 on a rising edge of clk_g2.
The SDC takes clk_g2 as half of clk_g1 (16.0255 ns) and gives both zero
source latency. We therefore time the block with their edges aligned at its
pins, and the synchronizer paths between the two references are timed as
synchronous paths. Skew between the two pins comes out of their margin.
Both references must run at either rate, because the link timer counts
clk_g2 also at G1 and the mux hands over between them. clk_rx may stop while
phy_rst_n is low. The clk_rx domain leaves its reset on the second clk_rx
edge after phy_rst_n has risen.

clk_link is built in ``dlc_link_clock`` from the clk_g1 and clk_g2 input
buffers, ahead of their root test muxes, and runs from clk_g1 after
phy_rst_n. rmmi_tx_data, rmmi_tx_k, rmmi_tx_burst and rmmi_tx_rate leave
from clk_link registers, and rmmi_tx_rate tells the PHY the rate of the
link. The G2 half period is only 13 ps above the 8.0 ns that the rate-switch
test asks of each clk_link phase. In the first full pass the netlist
rate-switch simulation measured a shortest G2 low phase of 7.58 ns at ss at
the mux output (review finding R6). The path is now four matched NAND
stages, which gave a shortest phase of 8.007 ns at ss, 8.010 ns at tt and
8.013 ns at ff on release 1.3, in a simulation of the mux cone with the extracted
delays of the hand-off SPEF. The edges at the pins count too. In a cone
simulation with routed wire loads, made before release 1.0, a transition at
clk_g1 and clk_g2 under 0.075 ns kept their share under 10 ps, while
0.15 ns cost 9 to 23 ps across the corners. The duty cycle of clk_g2 at
the pin adds directly.

The clock trees of release 1.3 gave the following in the release run's
``make clock-report``, on extracted wires at ss, with the minimum under the
early derate and the maximum under the late one. clk_core misses its
insertion limit, and that miss stays open. Every other limit is met.

=========  ======================  ==========  ========================
Clock      Insertion (ns)          Skew (ns)   Limits (ns)
=========  ======================  ==========  ========================
clk_core   3.01 to 3.91            0.55        insertion 3.5, skew 0.6
hclk       2.29 to 2.85            0.32        insertion 3.5, skew 0.6
clk_link   2.86 to 3.66 (G2)       0.48        insertion 4.0, skew 0.6
clk_rx     2.86 to 3.65            0.49        insertion 4.0, skew 0.6
=========  ======================  ==========  ========================

clk_link is measured from the clk_g2 pin through the mux in g2, and from
the clk_g1 pin in g1 (2.88 to 3.68 ns, skew 0.48 ns). The report judges
g2 and g1; in shift only scan_clk runs.

Rate change
~~~~~~~~~~~

A rate change is asked for by writing CTRL.RATE over AHB and needs no
reset. The TX lane owns the handover. It finishes a control frame that has
started and suspends the data frame at the next word. From then on it sends
idle with rmmi_tx_burst low, and trigger words until the clock switches.
While the trigger at the head of the queue has been reached or is due
within 64 ticks, it waits. It then passes the select to the mux on a
clk_link edge S. Before S the request takes two or three clk_link cycles
through its synchronizer. With no trigger due, the drain then takes one or
two clk_link cycles (two when a register write's header has just left).
Counted in clk_g2 periods (ticks) from S, the ports show the following.

=====================================================  ==============  ==============
Event at the ports                                     G1 to G2        G2 to G1
=====================================================  ==============  ==============
last clk_link edge of the old rate (idle, burst low)   S + 4           S + 2
first clk_link edge of the new rate                    S + 8           S + 7 or 8
rmmi_tx_rate changes                                   S + 10          S + 11 or 12
first edge that can load a frame word                  S + 18          S + 27 or 28
=====================================================  ==============  ==============

rmmi_tx_rate changes only while rmmi_tx_burst is low. After it changes,
rmmi_tx_burst stays low for 8 more clk_link cycles at the new rate to let
the PHY change its sampling clock, and the first frame word is loaded on the
8th. The handover ends there and the suspended data frame resumes with its
next word. The outputs hold idle while the clock is stopped, and the PHY
does not sample a frozen frame word. STATUS.HANDOVER reads 1 from the write
until STATUS.RATE shows the new rate. A trigger taken less than 10 ticks
before the end of the CTRL.RATE write's data phase may miss its five-cycle
bound (*lokrum_dlc interface*, section Trigger stream).


Resets
------

core_rst_n, hresetn and phy_rst_n are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in each clock
domain that it reaches, and the reset controller of the chip can drive them
without synchronizing them for the block. phy_rst_n must reset the PHY as
well, because the block cuts a TX frame at that reset without an abort word.
No port accepts a transfer while the logic behind it is in reset. A FIFO
between two domains is emptied when either side is reset, and both its
sides stay closed until both are out of reset. A reset of one domain alone
does the following (*lokrum_dlc interface*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 11 14 38 37

   * - Reset
     - Domains
     - At the ports
     - Emptied or lost
   * - core_rst_n
     - clk_core
     - s_axis_tready, trig_ready and m_axis_tvalid are low. s_axis_tready
       stays low in the first cycle after the release. A data frame that
       the TX lane has partly sent ends with an abort word on rmmi_tx_*.
     - TX sample FIFO (committed frames not yet sent are lost), trigger
       queue, RX lane FIFOs (each RX lane drops the frame it is receiving),
       TX ingress, assemblers, frame writer, unpackers and merger, TX format
       and RX sequence counters. The expected sequence number of each
       carrier returns to 0.
   * - hresetn
     - hclk
     - ahb_hreadyout is low and rises at the third hclk edge after hresetn
       rises. irq is low. CTRL.RATE returns to G1, and a link at G2 hands
       over to G1 by the normal rate change.
     - registers, frames still in the control FIFO (a frame that the TX
       lane has staged is sent whole), response FIFO, outstanding reads and
       results. Read requests are refused for 2048 hclk cycles after the
       reset.
   * - phy_rst_n
     - clk_g1, clk_g2, clk_link, clk_rx
     - rmmi_tx_burst is low, rmmi_tx_rate is 0 and clk_link runs from
       clk_g1. A TX frame is cut without an abort word. Each RX stream frame
       that is partly delivered ends with an abort beat (tkeep 0x0000, tlast
       high). trig_ready can be high for up to 2 clk_core cycles after
       phy_rst_n falls (3 when a synchronizer stage resolves late), and a
       trigger taken then is lost.
     - TX sample FIFO, control FIFO, trigger queue, RX lane FIFOs, response
       FIFO, and register writes waiting in the control framer. The frame
       writer writes its current frame again, and the assemblers lose no
       samples. Outstanding reads fail with CAUSE 3. TRIG_LATE and
       TX_ABORTS return to 0. The link timer restarts from its epoch, and
       the lane starts at G1 and then follows CTRL.RATE.

After a reset, a FIFO reopens once both of its sides have finished the
handshake of *lokrum_dlc specification*, section Carried resets, and the
ports behind it stay closed until then. For example, after a core reset at
G1 the link side of the TX sample FIFO reopened 6 to 8 clk_link edges after
core_rst_n was released in unit runs. In a bus matrix the first transfer to
the block after hresetn must start after ahb_hreadyout has risen.


Constraints
-----------

The SDC of each mode is in constraints/. g1 and g2 share ``functional.sdc``
and all three modes read ``environment.sdc``. The mode files source the
SDC procedures of the sign-off command (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, while the SDC files of the hand-off have those calls
resolved.

=======  ========================================  ==================================================
Mode     Files                                     Clocks
=======  ========================================  ==================================================
g2       ``g2.sdc``, ``test_ports.sdc``            main mode, clk_link from clk_g2, clk_rx 16.026 ns
g1       ``g1.sdc``, ``test_ports.sdc``            clk_link from clk_g1, clk_rx 32.051 ns
shift    ``shift.sdc``                             all roots from scan_clk at 40 ns
=======  ========================================  ==================================================

All modes apply 5% early and late derates, and 10% on the SRAM cells, whose
typical view stands in at each corner. The inputs are driven by a
sky130_fd_sc_hd__buf_4 and the outputs carry 10 fF, except ahb_hrdata,
ahb_hreadyout, ahb_hresp and irq, which carry 25 fF. The exceptions are
these.

.. list-table::
   :header-rows: 1
   :widths: 28 8 32 32

   * - Exception
     - Modes
     - Meaning
     - Why it holds
   * - set_case_analysis 0 on scan_mode and scan_en
     - g2, g1
     - The root test muxes pass the clocks of their pins, and scan flops
       and clock gates take their functional inputs.
     - The top level holds scan_mode and scan_en at 0 in function.
   * - set_sense -stop_propagation of clk_g1 at u_link_clock/u_gate_g1/A
       (g2), or of clk_g2 at u_link_clock/u_gate_g2/A (g1)
     - g2, g1
     - Only the mode's reference clock reaches the mux output. The idle
       leg's enable is still timed at the combining gate.
     - One leg of the mux is gated off in each mode. No case analysis holds
       the enables, and each mode times the clock gating check of its leg
       and the synchronizer paths (review finding R10).
   * - create_generated_clock -combinational clk_link on
       u_link_clock/u_test_mux/u_out_nand/Y
     - g2, g1
     - clk_link is the mux output, with the mode's reference pin as source.
     - The mux passes the selected reference undivided.
   * - set_max_delay -ignore_clock_latency of the shorter period, and
       set_false_path -hold, between clk_core, hclk, clk_rx and the group
       of clk_g1, clk_g2 and clk_link
     - g2, g1
     - Paths between asynchronous domains are bounded without clock
       latency and have no hold check.
     - Each such path is a Gray-coded pointer or count, a synchronizer
       input, a carried reset or a queue entry read only after its pointer
       has crossed. The bound keeps the skew between the bits of a Gray
       code below one source period.
   * - set_max_delay from core_rst_n (13.333 ns), hresetn (20.0 ns) and
       phy_rst_n (16.026 ns in both modes), with set_false_path -hold
     - g2, g1
     - A reset pin is bounded by the shortest period among its domains and
       has no budget.
     - Each reset asserts asynchronously and is released through a
       synchronizer in each domain that it reaches.
   * - set_false_path -to scan_out, and set_max_delay 13.333 ns from
       scan_in with set_false_path -hold
     - g2, g1
     - The scan ports keep a bound but are not timed in function.
     - scan_out carries the last flop of a chain and scan_in reaches only
       scan inputs, which g1 and g2 do not select.
   * - set_case_analysis 1 on scan_mode, scan_en, core_rst_n, hresetn and
       phy_rst_n
     - shift
     - All roots run from scan_clk, scan flops take their scan inputs, and
       the resets are inactive.
     - The tester holds these pins at 1 while it shifts. In scan_mode the
       reset synchronizers pass the reset pins straight through.
   * - set_max_transition 1.0 on the design
     - all
     - One slew limit on all nets, the SRAM pins included.
     - The SRAM views' 40 ps input limit is the edge of their table, which
       no cell can drive over the macro's pin capacitance and wire.

Port budgets
~~~~~~~~~~~~

A budget is the share of the period that a neighbour takes, counted from
the mean clock arrival at the block's registers on that clock rather than
from the clock pin. ``at_mean_arrival`` names the register nearest the mean
as the reference pin of the port delays. Minimum delays are 0 on the
functional ports. The block thus assumes that its inputs change no earlier
than its mean clock arrival and that its neighbours need no hold time
beyond it.

==========================  =========  ===================================  ===================================
Ports                       Clock      Input delay, maximum (minimum 0)     Output delay, maximum (minimum 0)
==========================  =========  ===================================  ===================================
rmmi_tx_*                   clk_link                                        45% (7.21 ns at G2, 14.42 ns at G1)
rmmi_rx0_*, rmmi_rx1_*      clk_rx     50% (8.01 ns at G2, 16.03 ns at G1)
s_axis_*, m_axis_*, trig_*  clk_core   40% (5.33 ns)                        40% (5.33 ns)
ahb_*, irq                  hclk       55% (11.0 ns)                        55% (11.0 ns)
==========================  =========  ===================================  ===================================

In shift the tester drives scan_in, scan_en and the functional inputs from
4 ns to 16 ns after the rising edge of scan_clk, and strobes scan_out and
the functional outputs 16 ns before the next one. The reset pins have no
budget.

On release 1.3 every port budget is met at ss in every mode (sign-off
slack, 78 of 78 items), and every port register of every clock stands
within sign-off's spread of its clock's mean arrival in every mode
(sign-off clocks, 33 of 33 items).


Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the met5
straps of its grid, 1.6 um wide, which run west to east across the whole
die at a pitch of 27.2 um per net, with VDD and VSS alternating 13.6 um
apart. The chip's core ring must meet them at the west and east edges of
the block, where the sign-off IR check feeds them.

=====  ======  =========================================  ===============================
Net    Straps  Strap centres (y, um)                      Feed points
=====  ======  =========================================  ===============================
VDD    53      32.64 to 1,447.04                          106, at x 1.0 and 2,952.92 um
VSS    54      19.04 to 1,460.64                          108, at x 1.0 and 2,952.92 um
=====  ======  =========================================  ===============================

These are the ``[power]`` sources of the sign-off configuration, and
``make feed-points`` prints them again from the power grid. Inside, the
met5 straps reach the met4 straps over the logic and the met4 rings of the
SRAMs, and met1 rails run under the rows.

The block takes 3% of the supply as static IR drop on each rail, measured
from these feed points with the supply held ideal there. The drop of the
chip's ring and grid up to the feed points adds to it and must fit in what
remains of the chip budget. The specification takes 4.0 mW for each of the
six SRAM macros, 24 mW in all, and the sign-off power and IR checks use that
figure for them. Power and drop are therefore estimates. On release 1.3
the IR check passed within 3% (0.28%) at 83.0 mW in g2, with activity from the
workload run of the testbench, which runs clk_rx at the G1 period.


Scan
----

Scan is full scan on eight chains from scan_in[7:0] to scan_out[7:0],
shifted by scan_clk at 25 MHz with scan_mode and scan_en at 1. scan_mode is
static, and in function the top level must hold scan_mode and scan_en at 0.
With scan_mode at 1 the test muxes at the clock roots (clk_core, hclk,
clk_g1, clk_g2, clk_rx, and clk_link behind the link mux) pass scan_clk, and
the reset synchronizers pass core_rst_n, hresetn and phy_rst_n straight
through, which gives the tester the resets. The clock gates open on
scan_en. The six SRAM macros are not in the chains.

We stitch the chains by location after placement and cut them into equal
lengths, with the roots following one another from the smallest. Where a
chain passes from one root to the next behind a rising-edge flop, a lockup
latch (sky130_fd_sc_hd__dlxtn_1, named scan_lockup with the chain and a
running count) on the earlier flop's clock holds the bit through the high
phase. Release 1.3 has 11,385 scan flops (``make scan-sim`` on its final
netlist) and three lockup latches, with the chains stitched in its own
run.

=======  ===========  ====================================  ==================
Chain    Flops        Roots in chain order                  Lockup latch
=======  ===========  ====================================  ==================
0        1,424        clk_g1, clk_g2, clk_link, clk_rx      clk_link to clk_rx
1        1,423        clk_rx, hclk                          clk_rx to hclk
2        1,423        hclk, clk_core                        hclk to clk_core
3 to 7   1,423 each   clk_core                              none
=======  ===========  ====================================  ==================

The only falling-edge flops are the two link mux enables in
``u_link_clock``, g1_running on the clk_g1 root and g2_running on the clk_g2
root. Each stands in its chain right behind a rising-edge flop of its root.
It takes that flop's new bit at the falling edge, half a shift cycle later,
and passes it on at the next rising edge. It therefore loads the value of
the flop before it and adds no shift cycle, and ATPG must treat each pair
as one scan cell. The change of root behind each of them needs no lockup
latch. On release 1.3 both pairs are in chain 0, which shifts in
two cycles fewer than its flop count. ``make scan-sim`` traces the chains
in the final netlist, prints the depth of each in shift cycles and shifts a
pattern through all of them.

The tester drives scan_en 16 ns after a scan_clk edge, and the change must
reach all flops within the same shift cycle. The flow bounds that path, but
no sign-off mode times scan_en switching between shift and capture, and no
mode times capture.


Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/flow/handoff/``, and writes each again only when the content of its
inputs changes. The timing views come in three corners, ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1
   :widths: 9 27 38 26

   * - View
     - File
     - How it is made
     - Leaves out
   * - GDS
     - lokrum_dlc.gds
     - Copy of the final GDS, into which ``flow/stream_gds.py`` merged the
       kit's cell and SRAM layouts, with the metal fill in the top cell.
     -
   * - LEF
     - lokrum_dlc.lef
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
     - The inside. The layers that the block uses are blocked whole.
   * - Netlist
     - lokrum_dlc.v
     - ``write_verilog`` of the final database.
     - Fill, tap, decap and antenna diode cells.
   * - SPEF
     - lokrum_dlc_CORNER.spef
     - OpenRCX with the kit's rules fitted to Calibre at maximum (ss),
       nominal (tt) and minimum (ff) RC.
     -
   * - Liberty
     - lokrum_dlc_CORNER_MODE.lib, nine files for g2, g1 and shift
     - ``write_timing_model`` with the cell library and SPEF of that
       corner, the SRAM views and the SDC of that mode.
     - Derates, driving cells and clk_link.
   * - SDC
     - lokrum_dlc_MODE.sdc
     - The mode's SDC read on the final layout at ss with its SPEF, and
       written by ``write_sdc``.
     -

Apart from the GDS, which is copied, each view is written in an OpenROAD
session of its own, and each timing session reads one corner alone
(``flow/handoff/corner.tcl``). With several corners loaded the latency of a
generated clock mixes them, and the written views then take the slow
corner's clock-to-output. A fast view would hide hold misses at the top
level. The nine Liberty models are therefore nine sessions, each SPEF is
extracted in a session and folder of its own, and the SDC of each mode is
written in a session with the slow corner alone.

The Liberty models are written with the driving cells of the SDC ignored,
since the top level adds its drivers. clk_link is deleted before the model is
written, because the model gives arcs only to clocks that enter at a pin.
The RMMI TX outputs are thus timed from clk_g2 in the g2 models and from
clk_g1 in the g1 models, through the link mux. The clock pins carry the
insertion delay of their trees as min_clock_tree_path and
max_clock_tree_path arcs. The models carry no derates. ``write_timing_model``
leaves the 5% derates of the SDC and the 10% on the SRAMs out of the arcs,
and the top level must apply derates of its own.

The SRAMs have a typical-only Liberty view, which stands in at all corners.
The figures that rest on them are estimates, in particular the SRAM read
paths inside the block, the power and the IR drop. The SDC of each mode
names the reference registers that the slow corner chose for its port
delays. It serves a flat run with the netlist and SPEF of the block.

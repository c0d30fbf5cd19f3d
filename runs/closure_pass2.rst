Second pass: the sign-off misses fixed at their causes
======================================================

The second pass takes the RTL with the registered scoreboard result and the
NAND link clock path (commit 8ea418c) through the flow of commits 3236783
and 89b2cf6 in build/flow. It carries these fixes for the first pass's
sign-off misses:

.. list-table::
   :header-rows: 1

   * - Miss in the first pass
     - Fix
   * - ahb_hrdata -0.265 ns
     - scoreboard head result registered from its next state (RTL)
   * - shortest G2 low phase 7.58 ns (R6)
     - four matched nand2_4 stages and clkbuf_8 port buffers (RTL and flow)
   * - npc.2, o21ai_0 beside and2_0
     - padding of both masters that can break npc.2, from the kit's GDS
   * - scan_mode 3.8 ns slew
     - a placed buffer tree from its receivers
   * - 1,601 slew pins, mostly diodes
     - design repair after the diodes, and on extracted wires in the ECO
   * - 709 ps clock slew at SRAM leaves
     - each SRAM clock pin on a clkbuf_8 of its own
   * - port skew, clk_rx and shift
     - early port registers delayed on their leaves, scan_clk delayed per
       root in shift

Run
---

The stages up to the clock trees ran as committed. Synthesis gave the
same die, 2,953.92 x 1,476.96 um.

Global routing failed twice before it passed:

.. code-block:: text

    met1 0.35, met2 0.25, met3 0.1, met4 0.1:   68 overflows, 66 on met3 (GRT-0116)
    met3 and met4 0.05:                          46 overflows, 41 on met3 (GRT-0116)
    met1 0.3, met3 and met4 0.05:                 0 overflows

met3 stood at 26% of its derated capacity in the first two, so the
overflows were local. met1 is the other horizontal layer, and giving it a
little more capacity cleared them.

The first global route that passed then ended with clk_core 1.34 ns short
of setup (TNS -7.1 ns). With the diodes in, before the design repair that
follows them, clk_core had 1.52 ns to spare. That repair fixed 116 slew,
25 fanout and 64 capacitance violations with 427 buffers and had no setup
repair behind it. With repair_timing added behind it, the stage ends as
follows, with wires from global routing at ss:

.. code-block:: text

    setup slack clk_core  -0.895 ns   (TNS -4.69 ns)
    setup slack clk_link   0.125 ns
    setup slack clk_rx     2.696 ns
    setup slack hclk       0.143 ns
    hold met at ff, worst 0.03 ns

The clk_core miss is the RX lane FIFO read path again, dout1 of the lower
row's 2 KB macros to their capture registers, which stand 15 um above the
pins. The global router leaves the pin's gcell along the macro's top edge on
met3 and cannot climb through the next gcell row above the macro. It runs
past the macro's end and comes back, and repair then strings up to 15
buffers along the detour:

.. code-block:: text

    u_rx0_fifo dout1[18], pin at (1182.5, 482.7) um, register at (1178.1, 497.8) um
      met4  (1179.9, 476.1) - (1186.8, 489.9)
      met3  (1179.9, 483.0) - (1345.5, 489.9)
      met1  (1338.6, 483.0) - (1511.1, 489.9)     past the macro's east edge at 1497.8
      met1  (1297.2, 489.9) - (1511.1, 496.8)
      met1  (1179.9, 496.8) - (1304.1, 503.7)     to the register

The same read net of the upper row's TX FIFO macro goes straight up on met4
and met2. Every one of the 64 dout1 nets of the two lower-row macros has
such a detour, in the first pass's flow as well, where it cost less.

Global routing alone was run on the tree-stage database with each change
below, and each guide was read back from the database.

.. list-table::
   :header-rows: 1

   * - Change
     - dout1[18] of u_rx0_fifo
   * - none
     - detour past the macro's east end
   * - the 5% most critical nets first
     - the same detour
   * - a 0.1 ns max delay through every dout1 pin, then the 1% most
       critical first (worst slack -1.51 ns)
     - the same detour
   * - macro extension 0
     - the same detour
   * - grid origin 0.8 um up, so a gcell row starts at the macros' top edge
     - the same detour, one gcell row higher
   * - every other net made special, so only the 64 read nets route
     - straight up, met4 then met2, as in the upper row
   * - the 64 read nets first, the rest incrementally
     - the incremental route ends in congestion (GRT-0116)

The cause is therefore demand. Another 124 nets cross the two gcell rows
above rx0 on met2 or met4, among them the wide FIFO read bus (rx_rd_data)
and clk_core and clk_rx leaves, and the vertical capacity left there is
small enough that the read nets, which come last, are sent round. What cuts
that capacity above the lower row and not above the upper one is not yet
known. The candidates for the next pass are the order of routing (the read
nets routed and fixed before the rest) and a lower halo above the lower row,
so that the capture registers stand in the first row over the pins.

``make clock-report`` on the global-route database (grt.odb, wires
estimated, g2 at ss) gives these trees, with the limits in parentheses.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - clk_core
     - 5.41 ns (3.5)
     - 1.11 ns (0.6)
   * - hclk
     - 3.70 ns (3.5)
     - 0.75 ns
   * - clk_link
     - 3.56 ns (4.0), met
     - 0.53 ns, met
   * - clk_rx
     - 4.35 ns (4.0)
     - 1.23 ns

clk_link now meets both limits, with the NAND stages and the root buffer
beside the last of them. The port register step delayed 16 of clk_rx's 76
port registers on 7 leaves, leaving them 0.443 ns from their mean at the
tree stage, but clk_core's port registers were 0.804 ns from theirs, with
three registers on two late leaves that the step does not move. In shift,
the scan_clk input of each root took 1 to 3 delay cells, and the two small
link timer roots, themselves delayed in function, set the target.

Detailed routing and ECO
------------------------

Detailed routing took 81 minutes on 8 threads. The route reached 0
violations in its eighth iteration, and the antenna check then found 131
nets. Three rounds of diodes and rerouting brought that to 10, 3 and 0,
each round again ending with no violation.

The ECO stage extracted the routed layout and timed each mode and corner
in a session of its own. Hold candidates were 151 endpoints, most of them
TX ingress and trigger queue registers at ff with 5.8 ns of setup to
spare, and took 152 delay cells. On the extracted wires at nominal RC,
design repair found 20 slew, 4 fanout and 11 capacitance violations and
fixed them with 11 buffers and 10 resized cells, and setup repair found 4
endpoints short, all on the RX lane FIFO read path:

.. code-block:: text

    WNS -0.168 ns (u_rx0_fifo read_data[17])  ->  +0.052 ns, 25 cells upsized

The global route's -0.895 ns was therefore mostly the estimate of the
detoured read nets, which extraction puts at a fifth of that. Sign-off takes
the maximum RC at ss, where the margin is smaller than this.

The committed flow's run (grt-readregs-firm) reached detailed routing
too, but its routing was stopped by mistake, by a process kill meant for
another run, in the stubborn-tiles iterations of its second antenna round,
so that run has no sign-off.

Sign-off
--------

The final database was written again after the ECO with ``make -o eco
gds``, once ``flow/finish.tcl`` had renamed the 26 nets that bore the name
of the buffer driving them (the scan_mode tree and the SRAM clock drivers).
Yosys had stopped on the first netlist (``Cannot add cell
scan_mode_buffered472_tree16921``), and crossings failed on it, so that
run was stopped. ``signoff run`` then ran every group.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - crossings
     - fail (scan_out)
     - 14 of 14
   * - slack
     - setup -0.764 ns, ahb_hrdata -0.265 ns
     - setup -0.119 ns on 2 endpoints, ahb_hrdata met
   * - electrical
     - 1,601 slew pins, dout1 132 fF
     - 28 slew pins, 13 capacitance pins
   * - clocks
     - port skew clk_rx and shift, clock slew 709 ps
     - port skew met, clock slew 510 ps on 4 pins
   * - drc
     - one npc.2
     - not read, since the machine stopped during the DRC
   * - lvs
     - pass
     - pass

The project's checks on the final netlist, with the hand-off SPEF at each
corner, printed these lines.

.. code-block:: text

    make rate-switch    ss 8.012 / tt 8.011 / ff 8.011 ns shortest phase     RATE-SWITCH PASS
    make scan-sim       8 chains, 1,423 or 1,424 deep, 0 mismatches           SCAN PASS
    make reset-sim      every control output known, before any clock edge too RESET PASS
    make outline-report die 2,953.92 x 1,476.96 um, 51.7% with macros         PASS
    make clock-report   clk_core 5.145 / 1.123, hclk 3.604 / 0.738,
                        clk_link 3.363 / 0.475, clk_rx 3.903 / 0.947 ns       FAIL

The reset simulation now samples the control outputs before any clock edge
in reset. The first pass's version missed one of its own bad inputs, the
reset dropped from the m_axis_tvalid flop, and this one catches it.

Still failing after this pass: setup on 2 endpoints (-0.119 ns), 28 slew
and 13 capacitance pins, clock slew of 510 ps on 4 pins, and ``make
clock-report``. Not checked: the DRC of the final layout, which was not
read, and what takes the vertical capacity above the lower macro row.

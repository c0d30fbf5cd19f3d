Designed clock distribution
===========================

Release 1.1 misses the clock-tree limits of the specification on clk_core
(5.26 ns insertion, 1.07 ns skew), hclk (3.57 ns) and clk_rx (0.75 ns skew).
*Clock tree attempts* named four causes: the carrier stores' 768 registers
below one gate each, the builder's levels of fanout 2 to 4, the trunk's top
wires of up to 1.0 pF, and clk_core's sinks spread over the whole die. We
rebuilt the trees with our own distribution (``flow/clock_tree.tcl``), whose
levels and loads the specification's section Clock trees derives from the
kit's stage delays, and judged each version at the clock tree stage.

Every run here starts from the stitched database of the release 1.1 flow,
rebuilt from synthesis on this machine (8 threads, the same RTL and flow as
cd01580). ``make tree-trial`` (flow f606f52) built the trees on a copy and
ran ``make clock-report``'s script in g2 and g1 at ss, with wires estimated
from placement and the 5% late derate. No timing or hold repair ran, and
the clock tree stage's own later steps (port register moves, the RX read
registers' clkbuf_4) were not applied. Nothing was routed or extracted.

Baseline
--------

The clock tree stage of the release 1.1 flow, on the same database, with
its repair and later steps (``build/flow/cts.odb``), in g2:

.. code-block:: text

    clock     from       sinks  SRAM  ins. min  ins. max  limit    skew  limit result
    clk_core  clk_core    8261     4     3.987     5.571    3.5   1.149    0.6 missed
    hclk      hclk        1689     2     2.919     3.665    3.5   0.432    0.6 missed
    clk_link  clk_g2       644     3     2.958     3.563    4.0   0.276    0.6 met
    clk_rx    clk_rx       768     3     3.088     4.337    4.0   0.919    0.6 missed

These are estimates on placed wires. Release 1.1's routed and extracted
layout gave 5.26, 3.57, 3.36 and 3.89 ns.

The sinks
---------

``make sink-map`` on the placed database gives, for each domain, the
distance from its pin to its farthest sink and the spread of its sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Gates
     - Sinks span x, y (um)
     - Pin x (um)
     - Farthest from the pin (um)
   * - clk_core
     - 8,261
     - 8
     - 72 to 2,932, 7 to 1,468
     - 1,998
     - 2,764
   * - hclk
     - 1,689
     - 16
     - 1,587 to 2,948, 137 to 1,468
     - 2,478
     - 1,779
   * - clk_link
     - 644
     - 0
     - 210 to 2,780, 507 to 1,465
     - 588 (clk_g2)
     - 2,670
   * - clk_rx
     - 768
     - 0
     - 72 to 2,948, 12 to 1,468
     - 598
     - 2,939

Carrier 2's two stores are spread from x 930 to 2,282 um and from the
channel between the macro rows (y 483 um) to the north edge, while the
other three carriers stand in the eastern column.

Versions
--------

Insertion is the latest sink with the late derate and skew the spread of the
late arrivals, in ns, in g2.

.. list-table::
   :header-rows: 1

   * - Run
     - Distribution
     - clk_core
     - hclk
     - clk_link
     - clk_rx
   * - tree-d0
     - gates cloned over 12 registers, taps of 16 leaves and 250 fF, trunk
       buffers over 8 and 400 fF at their groups' centroids, repeaters
       every 800 um
     - 5.21 / 1.30
     - 3.27 / 0.51
     - 4.47 / 0.46
     - 5.31 / 0.81
   * - tree-d1
     - as d0, trunk buffers over 6 and 350 fF at the corner of their group
       nearest the root, repeaters every 1 mm
     - 4.26 / 1.13
     - 2.89 / 0.50
     - 4.02 / 1.18
     - 4.51 / 1.33
   * - tree-d2
     - clkbuf_16 leaves below every gate, and the gate clones (or a
       clkbuf_4 for free registers) over 4 leaves and 60 fF, taps of 12 and
       250 fF, trunks of 4 and 350 fF
     - 4.16 / 1.45
     - 3.28 / 0.89
     - 4.20 / 1.59
     - 4.25 / 1.29
   * - tree-d3
     - the specification's levels: gated leaves of 12 registers and 45 fF,
       free leaves of 28 and 110 fF, taps of 24 and 400 fF, trunks of 8 and
       500 fF, the root over at most 4, repeaters every 1 mm
     - 3.83 / 1.17
     - 2.97 / 0.85
     - 4.02 / 1.58
     - 3.74 / 0.93
   * - tree-d3b
     - d3 with the early taps delayed in 0.25 ns steps
     - 3.80 / 0.55
     - 2.97 / 0.52
     - 3.99 / 0.64
     - 3.74 / 0.43

With the trunk buffers at their groups' centroids (d0), the path to a sink
ran back and forth across the die: clk_core's latest sink passed a trunk
buffer at (2049, 858) um, then (1428, 1082) and (1981, 1247), 0.6 to 0.75 ns
a stage. Putting each trunk buffer at its group's corner nearest the root
(d1) removed the detours. The extra branch level of d2 cost one stage on
every path and took back what it saved in taps. Larger taps and trunks (d3)
took one trunk level out of clk_core. The tap balance (d3b) brought every
domain's skew within 0.04 ns of the limit or under it without moving its
latest sink. It added 137 clkbuf_2 on clk_core, 21 on hclk, 15 on clk_rx and
29 on clk_link.

Where the time goes
-------------------

clk_core's latest sink in d3 is a register of carrier 2's store in the
macro channel at (1313, 601) um. Against it stands the stock tree's latest
clk_core path, as *Clock tree attempts* gives it for run cts-t4 on the first
pass's placement.

=================================  ===============  ================
Stage                              cts-t4 (ns)      tree-d3 (ns)
=================================  ===============  ================
port buffer, test mux              0.41             0.46
root inverter                      0.36             0.37
balancing buffers                  1.25             none
root buffer and upper levels       2.62 (seven)     1.29 (two trunks)
repeater                           none             0.53
tap                                in the levels    0.60
leaf (gate clone)                  in the levels    0.54
=================================  ===============  ================

Each stage of d3 but the gate clone (0.02 ns over) is under the
specification's table, which takes each level at its load limit. The derated budget estimates and these runs agree
within 0.16 ns: clk_core 3.72 against 3.81, hclk 3.13 against 2.97,
clk_link 3.98 against 3.99 and clk_rx 3.62 against 3.74.

Review and the flow's trees
---------------------------

The clock plan was then reviewed (findings C1 to C8 of *lokrum_dlc design
review*). The loads were capped lower (taps 300 fF, trunks 350 fF, gated
leaves 40 fF), the root inverters became clkinv_16 over up to six trunks,
repeaters stand every 1.4 mm, and the budget now chains the stage delays
with their slews (``flow/clock_budget.tcl``). The distribution became the
flow's ``trees`` stage, whose gate enables are buffered in the same stage,
and the ``cts`` stage repairs timing against it.

Three faults showed on the way. The first ``cts`` run stopped on a variable
that the removed SRAM clock step had set (fixed in 654b559). The gate
enables, each now reaching up to 130 clones, arrived 1.3 ns late with a
10 ns slew until the ``trees`` stage buffered them:

.. code-block:: text

    129    1.060    9.951    7.705   14.862 ^ g_carrier[1].u_asm/_6655_/Y (sky130_fd_sc_hd__nor2_4)
    ...
                                    -1.324   slack (VIOLATED)

And the global route of that first version showed clk_core's RX lane FIFO
reads 0.95 ns short, with the macro's clock pin at 3.96 ns on the falling
edge against 3.39 ns at the capture register. A mux2i_2 raising the
clkinv_16's large input delayed every falling edge by 0.67 ns against the
rising one. The test muxes now take mux2i_4 (0.47 ns), and the read
registers lose the clkbuf_4 on their capture clock (finding C3), since the
ECO routes the read nets straight.

The ``cts`` stage of commit 9c91f32 on the same placed database, with
``make clock-report CLOCK_DB=build/flow/cts.odb`` on placed wires:

.. code-block:: text

    clock     from       sinks  SRAM  ins. min  ins. max  limit    skew  limit result
    clk_core  clk_core    8261     4     2.723     3.481    3.5   0.463    0.6 met
    hclk      hclk        1689     2     1.921     2.519    3.5   0.387    0.6 met
    clk_link  clk_g2       644     3     2.862     3.587    4.0   0.407    0.6 met
    clk_rx    clk_rx       768     3     2.645     3.431    4.0   0.499    0.6 met
    PASS clock trees in g2

In g1 clk_link reads 3.582 ns and 0.407 ns. After the stage's repair,
setup is met in every clock (worst 0.60 ns, hclk at ahb_hrdata) and hold
at the fast corner (worst 0.055 ns).

Result
------

The designed distribution removes three of the four causes. No gated
branch needs balancing, the levels have a fanout of 8 to 24, and no buffer
drives more than about 350 fF. With the review's fixes it meets every
limit on placed wires at the clock tree stage, clk_core with 0.02 ns to
spare. The sixth pass routed it (*Sixth pass: the designed clock trees
routed* in runs/): extracted at ss, clk_core reads 3.52 ns against 5.26 ns
on release 1.1, hclk 2.54 against 3.57, clk_link 3.66 and clk_rx 3.93, and
the skews are 0.49, 0.38 and 0.58 ns on the first three. clk_rx's skew
(0.98 ns) and its root net's slew went with a root inverter that drove
5.7 mm of wire, which the ``trees`` stage now fans out.

The fourth cause stays. clk_core's sinks lie up to 2.76 mm from its pin,
and the budget keeps its 0.3 ns margin only with them within about 1.8 mm
(carrier 2 out of the north band and the channel, the FIFO ends of the west
macros nearer the eastern column). With this placement clk_core meets its
limit on placed wires by 0.02 ns and missed it by 0.023 ns once extracted.
Under the rule of three attempts, the designed distribution is the first
attempt at the causes of *Clock tree attempts* that changes them at the
root. The placement is the next.

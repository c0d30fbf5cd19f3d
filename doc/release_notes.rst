lokrum_dlc release notes
========================

Release 1.3
-----------

Release 1.3 is commit 5258b6c. ``make signoff SIGNOFF_ARGS=--release`` ran
once from a clean checkout of it with an empty build folder (row
``release-1.3`` of ``runs/runs.csv``, record *Release 1.3: the sign-off run
from a clean checkout* in runs/). It holds release 1.2's RTL with one gate
pin order changed in the link mux, a flow whose clock tree and ECO stages
have changed, a layout built anew from synthesis on the outline and pins of
release 1.1, and the hand-off views that ``make handoff`` wrote from its
final database.

The block is signed off. Sign-off passed 30 groups, with none failed
or open. Setup is met by 0.118 ns at ss and hold by 0.043 ns at ff, and
the DRC, LVS and antenna checks are clean. clk_link's tree, which missed
the specification's limits on release 1.2, meets them. ``make signoff`` as
a whole still exits with an error, because the project's clock report
misses the specification's insertion limit on clk_core (see Open items).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, top ``lokrum_dlc``
     - ``rtl/``, release 1.2's with the change 33a638f and its comment
       (5258b6c)
   * - Testbench and reference model, eleven runs
     - ``tb/``, release 1.2's
   * - Constraints of g2, g1 and shift
     - ``constraints/``, release 1.2's
   * - Flow, synthesis to GDS, and the ECO
     - ``flow/`` at 5258b6c, ``make gds``
   * - Hand-off views
     - ``make handoff``, written to ``build/flow/handoff/``, the same
       files as in release 1.1
   * - PHY, DSP and fabric black-box view with the north pin order
     - ``integration/north_edge.v``, release 1.2's
   * - Specification, interface, integration notes, review findings
     - *lokrum_dlc specification*, *lokrum_dlc interface*, *lokrum_dlc
       integration*, *lokrum_dlc design review*
   * - Run records
     - ``runs/``

The die (2,953.92 x 1,476.96 um), the core and all 513 pins stand where
release 1.1 put them, so the abstract LEF keeps its outline and pins.

Changes since 1.2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Change
     - What it fixes or gains
     - Commits
   * - At each trunk level the trees stage merges two groups whose union
       fits one trunk buffer's count and load, the pair with the smallest
       union load first, until no pair fits. Before, the level's groups
       came from halving by count alone.
     - On release 1.2's placement clk_link's 15 taps fell into seven trunk
       groups, one more than its root drives, which added a trunk level
       of about 0.5 ns to every path: clk_link 4.117 ns and skew 0.790 ns.
     - fb527a0
   * - The tap balance runs in rounds on legalized cells, reading the
       taps' arrivals again after each round, and stops the stage with an
       error if the last round still adds cells.
     - The balance read its leads once, on cells not yet legalized, and
       took 0.25 ns a delay cell where the legalized cells gave 0.19 ns,
       which left taps up to 0.44 ns early.
     - fb527a0
   * - The link mux's output NAND takes the functional leg on pin A and
       the test leg on B. The function is unchanged.
     - With the new trees the shortest clk_link phase fell to 7.997 ns at
       ss on the layout of fb527a0. From A the output NAND's rise and
       fall delays differ by 0.5 ps (ss) to 4 ps (tt, ff) less than from
       B. The larger gain that the change was made for came from the
       faulty rate-switch script of the next row, and is not measured.
     - 33a638f, 5258b6c (comment)
   * - The rate-switch check finds each link mux gate's clock input from
       the netlist and disables the other inputs' arcs, and an arc of the
       clock's path without delay stops it. ``make test-rate-switch``
       runs a second bad input, the output NAND's clock arc disabled.
     - The script disabled the output NAND's A arc by name, which with
       33a638f is the clock's, so the cone ran that stage at zero delay
       (8.001 ns at ff reported on this layout).
     - 5f4b97c
   * - In the ECO, cells that stand within a padded neighbour's padding
       stay free in each legalization, and the nets of moved cells are
       routed again.
     - A release run stopped in the ECO (DPL-0033) on a repair diode from
       the detailed route stage that abutted a conb_1 inside its padding.
     - 06fc6d8

Sign-off
~~~~~~~~

``signoff run --release`` ran every group in g2, g1 and shift, at ss, tt
and ff with extracted parasitics (summary lines in
``runs/signoff_release_1.3.txt``). Its figures were recorded from the same
flow's layout before the run (row ``pass10-record``).

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Group
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, gatesim, goals, bench,
       coverage, mutants, crossings, placement, macros, grid, routing,
       antenna, power, ir, corners, parasitics, sdc, constrained,
       exceptions
     - pass
     - 42,238 synthesized cells, cell area 653,862 um2, wire length
       3.968 m, 83.0 mW at tt
   * - slack
     - pass, 78 of 78
     - setup +0.118 ns at ss in g2 and g1 (ahb_hrdata[2] from
       u_ahb_regs/rf_read_req), hold +0.043 ns at ff in shift
       (u_trig_queue/u_write_gray_sync/stage[3]/D) and +0.049 ns at ff in
       g2 and g1 (u_rx1_fifo/write_data[26]/D)
   * - electrical, clocks
     - pass, 28 of 28 and 33 of 33
     - no slew or capacitance pin over, clock slew and port skew met
   * - drc, lvs
     - pass, 3 of 3 and 11 of 11
     - clean
   * - record
     - pass, 19 of 19
     -
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Criterion
     - Result
     - Run
   * - 1. Sign-off in g2, g1 and shift on one layout
     - met, SIGNOFF PASS with 30 groups passed
     - ``signoff run --release`` in ``make signoff``
   * - 2. Netlist rate switch, no clk_link phase under 8.0 ns
     - met, 8.007 ns at ss, 8.010 ns at tt, 8.013 ns at ff
     - ``make rate-switch`` with the hand-off SPEF of each corner
   * - 3. Trigger-latency bound at both rates with a payload in flight
     - met, at most 3 clk_link cycles against 5
     - ``test=workload``, sign-off bench and gatesim
   * - 4. Views handed to the top-level owner
     - written from the final database and each read back, 15 of 15
     - ``make handoff``, ``make views-readback``

The project's other checks in the same run passed: ``make scan-sim``
(11,385 flops on eight chains, 0 mismatches), ``make reset-sim`` and
``make outline-report`` (46.00% at the start, 51.5% with macros
routed).

Clock trees
~~~~~~~~~~~

``make clock-report`` on the hand-off SPEF at ss, g2 (clk_link from clk_g2;
from clk_g1 in g1 3.681 ns):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Limits (ns)
     - Release 1.2 (ns)
     - Release 1.3 (ns)
   * - clk_core
     - insertion 3.5, skew 0.6
     - 3.991 (missed), 0.825 (missed)
     - 3.906 (missed), 0.553
   * - hclk
     - insertion 3.5, skew 0.6
     - 2.763, 0.330
     - 2.851, 0.317
   * - clk_link
     - insertion 4.0, skew 0.6
     - 4.117 (missed), 0.790 (missed)
     - 3.661, 0.480
   * - clk_rx
     - insertion 4.0, skew 0.6
     - 3.613, 0.485
     - 3.652, 0.487

The report judges g2 and g1; in shift only scan_clk runs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - clk_core insertion delay (``make clock-report``, the one pending
       row)
     - 3.906 ns against 3.5 ns
     - clk_core's sinks lie up to 2.76 mm from its pin, and on this
       placement every edge of its root is about 130 um over the 3 mm
       at which an edge gets a buffer of its own, which puts a stage on
       every path. Its skew meets.
   * - Rate switch margin
     - 8.007 ns at ss, the G2 high phase
     - The check passes. The cone's micro-placement moves the phases by
       a few ps from layout to layout.
   * - Timing margin
     - setup 0.118 ns at ss, hold 0.043 ns at ff
     - Both are met. The worst setup path is ahb_hrdata[2]'s port budget
       (+0.233 ns on release 1.2).
   * - Antenna diodes and placement padding
     - 4 cells within a padding on the routed database, one a diode
     - The detailed route stage's antenna repair places diodes without
       the conb_1 padding. The ECO legalizes the cells that stand within
       a padding and routes their nets again; only sign-off's DRC checks
       the npc.2 pairs.
   * - North pin spacing
     - 5 um from 13 um, as in release 1.1
     - Kept so that the abstract's pins do not move. The east 470 um of
       the north edge carry no pin.
   * - Cell count
     - 42,238 against the planned 36,000
     - Four carriers is the lowest count in the accepted range.
   * - Surviving mutant
     - 1
     - Bit 8 of the RX unpacker's count of whole frames, which no input
       can reach.
   * - Event counters after their own domain's reset
     - Gray code jumps
     - Documented in *lokrum_dlc interface*, not mended.
   * - Falling-edge link enables in the chains
     - two pairs
     - ATPG must treat each pair as one scan cell.

Not run
~~~~~~~

Scan ATPG was not run, and no gate simulation with cell delays was run
beyond the rate-switch cone. The DRC deck's density rules were not checked.
The SRAM macros have a typical Liberty view only, so their timing, power and
IR drop are estimates. The testbench is release 1.2's, and no test was
added for the link mux's pin order: the sign-off bench, gatesim and equiv
ran on the new netlist, and the rate switch measured its phases. After
5258b6c, c47677c puts the rate-switch check's two bad inputs in one test
script, and the commits that recorded the run change only documents, run
records, the routed picture and the text of the clock report's pending
row.


Release 1.2
-----------

Release 1.2 is commit 2fd4bf3. ``make signoff SIGNOFF_ARGS=--release`` ran
once from a clean checkout of it with an empty build folder (row
``release-1.2`` of ``runs/runs.csv``, record *Release 1.2: the sign-off run
from a clean checkout* in runs/). It holds the mended RTL and its new
tests, a layout built anew from synthesis on the outline and pins of
release 1.1, with the designed clock trees of the specification's section
Clock trees, and the hand-off views that ``make handoff`` wrote from its
final database.

The block is signed off. Sign-off passed 30 groups, with none failed or
open. Setup is met by 0.233 ns at ss and hold by 0.031 ns at ff, and the
DRC, LVS and antenna checks are clean. ``make signoff`` as a whole still
exits with an error, because the project's clock report misses the
specification's limits on clk_core and clk_link (see Open items).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, top ``lokrum_dlc``
     - ``rtl/``, release 1.1's with the mend 7631cbf
   * - Testbench and reference model, eleven runs
     - ``tb/``, with the reset tests of 68bae88 and the RX count of
       33ae6cf
   * - Constraints of g2, g1 and shift
     - ``constraints/``
   * - Flow, synthesis to GDS, and the ECO
     - ``flow/`` at 2fd4bf3, ``make gds``
   * - Hand-off views
     - ``make handoff``, written to ``build/flow/handoff/``, the same
       files as in release 1.1
   * - PHY, DSP and fabric black-box view with the north pin order
     - ``integration/north_edge.v``, now also naming the clock pins'
       places
   * - Specification, interface, integration notes, review findings
     - *lokrum_dlc specification*, *lokrum_dlc interface*, *lokrum_dlc
       integration*, *lokrum_dlc design review*
   * - Run records
     - ``runs/``

The die (2,953.92 x 1,476.96 um), the core and all 513 pins stand where
release 1.1 put them, so the abstract LEF keeps its outline and pins.

Changes since 1.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Change
     - What it fixes or gains
     - Commits
   * - The read scoreboard holds read requests for 2,048 hclk cycles after
       hresetn on a flag of its own, whatever is written to READ_TIMEOUT
       or fails in that time.
     - A READ_TIMEOUT write after hresetn shortened the hold, and a late
       answer to a read from before the reset completed a new read with
       the wrong data.
     - 7631cbf
   * - The trigger queue's crossed pointers pass one more register, and
       each side ignores them from the edge on which the reset bridge has
       synchronized the other side's reset.
     - A core reset sent a trigger word that was not in the queue, and a
       PHY reset could drop ``full`` for a cycle with the queue full.
     - 7631cbf
   * - Testbench: the read hold with a READ_TIMEOUT write in it, trigger
       words after core resets, and the RX figure counting the payload
       words of exactly the frames whose samples it counts.
     - Each reset test fails on release 1.1's RTL (17 of 19 bench items
       pass there) and passes on the mended RTL.
     - 68bae88, 33ae6cf, fc7e735
   * - The outline, core and north pin pitch are fixed in
       ``flow/outline.tcl``, and the clock pins' places in
       ``integration/north_edge.v``. CI checks the stitched database's
       die, core, pins, chains and routing layers against
       ``scripts/floorplan_reference.txt``.
     - The flow computed the core from each netlist's cell area, so the
       die and pins moved with the RTL. The old CI check could not fail
       on chains or layers.
     - 39dc54d
   * - Clock trees from the designed distribution: a trees stage builds
       each domain's leaf, tap and trunk levels from the placed sinks, and
       the cts stage repairs timing against them.
     - Release 1.1's clk_core insertion of 5.26 ns and skew of 1.07 ns
       (see Open items for what is left).
     - 654b559, 9c91f32, 130c281, 7e34bd0, 825cf10
   * - The macros' top-edge read nets stay out of the global router and
       take straight guides at the end of the global route stage, and
       every incremental route allows the overflow that the first route
       leaves.
     - On the mended RTL the global route stopped (GRT-0232) on five RX
       read nets in the gcell row over a macro's top edge.
     - 05f5e53, b5c0500, 10451f2
   * - In the ECO, a driver whose load reads over 0.8 ns on extracted
       wires takes the next drive strength of its cell.
     - One SRAM input at 1.026 ns at ss, which repair left because it
       judges its fixes on its own estimate.
     - d6d5eb0
   * - A gate pin that the antenna passes leave violating gets a diode at
       the free site nearest the pin, and its net is routed again.
     - A flop's D pin at a met1 ratio of 452 against 400, whose diodes all
       landed on the far side of its cell and joined the net on met2.
     - 1a44d1f
   * - ``make signoff`` takes ``SIGNOFF_ARGS`` and runs ``make
       clock-corners`` among its checks.
     - Release runs use the release bars, and the clock insertion at tt
       and ff is reported.
     - ffd6a69

Sign-off
~~~~~~~~

``signoff run --release`` ran every group in g2, g1 and shift, at ss, tt
and ff with extracted parasitics (summary lines in
``runs/signoff_release_1.2.txt``). Its figures were recorded from the same
flow's layout before the run (row ``pass9-record``).

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Group
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, gatesim, goals, bench,
       coverage, mutants, crossings, placement, macros, grid, routing,
       antenna, power, ir, corners, parasitics, sdc, constrained,
       exceptions
     - pass
     - 42,238 synthesized cells, cell area 652,505 um2, wire length
       3.933 m, 82.9 mW at tt
   * - slack
     - pass, 78 of 78
     - setup +0.233 ns at ss in g2 and g1 (ahb_hrdata[2] from
       u_ahb_regs/rf_read_req), hold +0.031 ns at ff in g2 and g1
       (u_rx1_lane/in_data[8]/D from rmmi_rx1_data[8])
   * - electrical, clocks
     - pass, 28 of 28 and 33 of 33
     - no slew or capacitance pin over, clock slew and port skew met
   * - drc, lvs
     - pass, 3 of 3 and 11 of 11
     - clean
   * - record
     - pass, 19 of 19
     -
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Criterion
     - Result
     - Run
   * - 1. Sign-off in g2, g1 and shift on one layout
     - met, SIGNOFF PASS with 30 groups passed
     - ``signoff run --release`` in ``make signoff``
   * - 2. Netlist rate switch, no clk_link phase under 8.0 ns
     - met, 8.000 ns at ss, 8.004 ns at tt, 8.007 ns at ff
     - ``make rate-switch`` with the hand-off SPEF of each corner
   * - 3. Trigger-latency bound at both rates with a payload in flight
     - met, at most 3 clk_link cycles against 5
     - ``test=workload``, sign-off bench and gatesim
   * - 4. Views handed to the top-level owner
     - written from the final database and each read back, 15 of 15
     - ``make handoff``, ``make views-readback``

The project's other checks in the same run passed: ``make scan-sim``
(11,385 flops on eight chains, 0 mismatches), ``make reset-sim`` and
``make outline-report`` (46.00% at the start, 51.5% with macros routed).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - Clock insertion delay and skew (``make clock-report``, the one
       pending row)
     - clk_core 3.991 ns and skew 0.825 ns against 3.5 and 0.6 ns,
       clk_link 4.117 ns (4.125 ns from clk_g1) and skew 0.790 ns against
       4.0 and 0.6 ns
     - clk_core's sinks lie up to 2.76 mm from its pin. The cause of
       clk_link's miss was not analysed for this release. hclk (2.763 ns,
       0.330 ns) and clk_rx (3.613 ns, 0.485 ns) meet.
   * - Rate switch margin
     - 8.000 ns at ss, the limit itself
     - Release 1.1 had 8.011 ns. The check passes at the limit, and the
       cause of the 11 ps loss was not analysed.
   * - Timing margin
     - hold +0.031 ns at ff, setup +0.233 ns at ss
     - Both are met. The worst hold endpoint is an RX lane 1 input
       register, and the worst setup path is ahb_hrdata[2]'s port budget.
   * - North pin spacing
     - 5 um from 13 um, as in release 1.1
     - Kept so that the abstract's pins do not move. The east 470 um of
       the north edge carry no pin.
   * - Cell count
     - 42,238 against the planned 36,000
     - Four carriers is the lowest count in the accepted range.
   * - Surviving mutant
     - 1
     - Bit 8 of the RX unpacker's count of whole frames, which no input
       can reach.
   * - Event counters after their own domain's reset
     - Gray code jumps
     - Documented in *lokrum_dlc interface*, not mended.
   * - Falling-edge link enables in the chains
     - two pairs
     - ATPG must treat each pair as one scan cell.

Not run
~~~~~~~

Scan ATPG was not run, and no gate simulation with cell delays was run
beyond the rate-switch cone. The DRC deck's density rules were not checked.
The SRAM macros have a typical Liberty view only, so their timing, power and
IR drop are estimates. The commits after 2fd4bf3 that recorded the run
change only documents, run records, the routed picture and the text of the
clock report's pending row.


Release 1.1
-----------

Release 1.1 is commit cd01580. ``make signoff`` ran from a clean checkout
of it and gave SIGNOFF PASS (row ``pass5-signoff`` of ``runs/runs.csv``,
record *Fifth pass: buffer chains off the read nets, one tie cell a gate*
in runs/). The release holds the RTL, testbench, constraints and sign-off
configuration of release 1.0, a flow whose clock tree and ECO stages have
changed, the hand-off views that ``make handoff`` writes from the final
database, and the documents below. The commits that recorded the run
(7ec535e, 1b74553) change only documents, run records and the text of the
clock report's row in signoff/pending.

The block is signed off. Sign-off passed 30 groups, with none failed or
open. Setup is met by 0.082 ns at ss in g2 and hold by 0.003 ns in shift
at ff, and the DRC and LVS are clean. ``make signoff`` as a whole still
exits with an error, because the project's clock report misses the
specification's limits on clock insertion delay and skew (see Open items).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, top ``lokrum_dlc``
     - ``rtl/``, frozen at 15e9afc with the changes 90093a1 and 8ea418c,
       as in release 1.0
   * - Testbench and reference model, eleven runs
     - ``tb/``
   * - Constraints of g2, g1 and shift
     - ``constraints/``
   * - Flow, synthesis to GDS, and the ECO
     - ``flow/`` at cd01580, ``make gds``
   * - Hand-off views
     - ``make handoff``, written to ``build/flow/handoff/``
   * - PHY, DSP and fabric black-box view with the north pin order
     - ``integration/north_edge.v``
   * - Specification, interface, integration notes, review findings
     - *lokrum_dlc specification*, *lokrum_dlc interface*, *lokrum_dlc
       integration*, *lokrum_dlc design review*
   * - Run records
     - ``runs/``

The hand-off views of the release are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - GDS
     - ``lokrum_dlc.gds``
   * - Abstract LEF
     - ``lokrum_dlc.lef``
   * - Netlist
     - ``lokrum_dlc.v``
   * - SPEF
     - ``lokrum_dlc_ss_100C_1v60.spef``, ``lokrum_dlc_tt_025C_1v80.spef``,
       ``lokrum_dlc_ff_n40C_1v95.spef``
   * - Liberty
     - ``lokrum_dlc_CORNER_MODE.lib`` for the three corners and g2, g1 and
       shift, nine files
   * - SDC
     - ``lokrum_dlc_g2.sdc``, ``lokrum_dlc_g1.sdc``, ``lokrum_dlc_shift.sdc``

Changes since 1.0
~~~~~~~~~~~~~~~~~

Each change below answers a miss of the release 1.0 run or of the fourth
pass, whose ``make signoff`` ran from a clean checkout of 447f0f9 (record
*Fourth pass: far clock sinks, repair on legalized cells, straight read
nets* in runs/). Release 1.1's layout keeps release 1.0's synthesis,
placement and scan chains. Its clock trees and routing are the fourth
pass's, and its ECO, fill and GDS the fifth pass's.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Change
     - Miss that it fixes
     - Commits
   * - A register that the clock tree stage moves onto a leaf whose buffer
       stands over 100 um away gets a clkbuf_4 of its own beside it, driven
       from the net above that leaf. Wires are estimated again before each
       such buffer.
     - Release 1.0's clock slew of 325.5 ps at tt at a lockup latch on a
       far leaf, and its clk_rx port skew of 0.512 ns from a port register
       on such a leaf.
     - 817b715, e766999
   * - In each ECO round, design repair runs again on placement estimates
       of the legalized cells until a pass changes nothing.
     - Repair on extracted wires sees its own new nets without wires. It
       left wire18553, a clkbuf_1 at the response FIFO's halo edge 800 um
       from its load, with 2.75 ns of slew at the load and 149 fF.
     - 70feaa2
   * - Before the ECO rounds, a read-net step routes the read nets at the
       SRAMs' top edges straight, up on met4 and across on met3, with a
       buf_4 over any pin whose nearest load is over 80 um away. Antenna
       diodes count as loads for the guides.
     - The global router sends the lower macro row's read nets past the
       macro's end (RX lane 0 dout1 at 87.9 fF against 27.6 fF).
     - 8d79c4d, 0e0c8d5
   * - The read-net step removes the buffer chains that the repair at
       global routing strung along those nets, 661 buffers on 64 outputs,
       with their antenna diodes. The removed diode names go to the
       highest-numbered diodes.
     - The fourth pass's setup miss of -0.119 ns at u_rx0_fifo
       read_data[20], behind 16 buffers and delay buffers. Without the
       renaming, the antenna repair crashed on a diode name in use.
     - ef5bb44, c84c683
   * - A conb_1 whose gates lie over 100 um apart gives way to one conb_1
       beside each gate.
     - The fourth pass's slew of 1.072 ns at ss on tie net _04_, one tie
       cell driving three gates and 57 antenna diodes.
     - ef5bb44
   * - The ECO's design repair keeps a 20% slew margin, as the repair at
       global routing does (was 10%).
     - place15275/A at 1.0006 ns at sign-off's maximum RC, within the old
       margin at nominal RC.
     - ef5bb44
   * - The 41 scan clock nets from the port to the clock muxes and the 40
       cells that drive them are dont_touch during the ECO rounds.
     - scan_clk is a virtual clock in the flow's constraints, so repair
       took its nets as data and put a buf_4 on the net into clk_rx's
       delay chain. Hold in shift at ff then read -0.20 ns.
     - 0d955c6

CI runs the function checks on 6 threads beside the flow on 8 (70feaa2).
The setup and slew rows left signoff/pending before the run, on the
project's own extraction of the final ECO database. The clock report's row
is the only one left.

Sign-off
~~~~~~~~

``signoff run`` ran every group in g2, g1 and shift, at ss, tt and ff with
extracted parasitics (summary lines in ``runs/signoff_pass5.txt``). Its
figures were recorded from the same layout just before the run (row
``pass5-record``).

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Group
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, gatesim, goals, bench,
       coverage, mutants, crossings, placement, macros, grid, routing,
       antenna, power, ir, corners, parasitics, sdc, constrained,
       exceptions
     - pass
     - 42,275 synthesized cells, cell area 656,093 um2, wire length
       3.892 m, 81.6 mW at tt
   * - slack
     - pass, 78 of 78
     - setup +0.082 ns at ss in g2 (u_tx_lane/buffer_word[0][4]/DE,
       clk_link), hold +0.003 ns in shift at ff
       (u_ahb_regs/g_counter[8].u_sync/stage[8]/D)
   * - electrical
     - pass, 28 of 28
     - no slew or capacitance pin over
   * - clocks
     - pass, 33 of 33
     - clock slew and port skew met in every mode
   * - drc, lvs
     - pass, 3 of 3 and 11 of 11
     - clean
   * - record
     - pass, 19 of 19
     -
   * - frozen, rebuilt, levels, faults
     - not applicable
     -

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Criterion
     - Result
     - Run
   * - 1. Sign-off in g2, g1 and shift on one layout
     - met, SIGNOFF PASS with 30 groups passed
     - ``signoff run`` in ``make signoff``
   * - 2. Netlist rate switch, no clk_link phase under 8.0 ns
     - met, 8.011 ns at ss and ff, 8.008 ns at tt
     - ``make rate-switch`` with the hand-off SPEF of each corner
   * - 3. Trigger-latency bound at both rates with a payload in flight
     - met, at most 3 clk_link cycles against 5 on the RTL, and the bound
       holds on the final netlist
     - ``test=workload``, sign-off bench and gatesim
   * - 4. Views handed to the top-level owner
     - written from the final database and each read back, 15 of 15
     - ``make handoff``, ``make views-readback``

The project's other checks in the same run passed: ``make scan-sim``
(11,385 flops on eight chains, 0 mismatches), ``make reset-sim`` and
``make outline-report`` (46.00% at floorplan, 51.6% with macros routed).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Figure
     - Cause
   * - Clock insertion delay and skew (``make clock-report``, the one
       pending row)
     - insertion of 5.255 ns on clk_core and 3.571 ns on hclk against
       3.5 ns, skew of 1.069 ns on clk_core and 0.753 ns on clk_rx against
       0.6 ns
     - The carrier stores' gated trees and the FIFO registers at the
       western macros set the latency. Three ways of building the trees
       did no better (*Clock tree attempts* in runs/). The trees are being
       rebuilt toward these limits for release 1.2. clk_link, hclk's skew
       and clk_rx's insertion (3.894 ns) meet.
   * - Timing margin
     - hold +0.003 ns in shift at ff, setup +0.082 ns at ss in g2
     - Both are met with little margin. The worst hold endpoint is a
       u_ahb_regs counter synchronizer behind a crossing from
       g_unpack[1], and the worst setup endpoint is the enable of
       u_tx_lane/buffer_word[0][4].
   * - RX lane read nets
     - met only after the ECO's read-net step
     - The global router gives the gcell row over a lower macro's top
       0.8 um no vertical capacity, so the stages before the ECO still see
       the detour and its repair buffers.
   * - Scan clock nets
     - held from repair in the ECO only
     - The flow's constraints treat them as data, and the stages before
       the ECO repair them as such.
   * - North pin spacing
     - 4.6 and 5.06 um from 13 to 2,478 um instead of 5.9 um over the core
       width
     - Integer division in the placement stage (``flow/pins.tcl``). The
       order is right, and the east 470 um of the edge are free. The fix
       changes the placement, so it waits for the next layout.
   * - Cell count
     - 42,275 against the planned 36,000
     - Four carriers is the lowest count in the accepted range with the
       synthesis settings that meet timing.
   * - Surviving mutant
     - 1
     - Bit 8 of the RX unpacker's count of whole frames waiting in the
       lane FIFO. The count never exceeds the FIFO's 20 frames, so no
       input can tell the mutant apart. The ``rx_wrap`` run carries 300
       frames of one carrier on each lane past the sequence wrap and
       passes with the mutant in.
   * - Falling-edge link enables in the chains
     - two pairs
     - Each loads the flop before it, so ATPG must treat each pair as one
       scan cell.
   * - ``clock_sinks`` in ``flow/common.tcl``
     - counts delay cells as sequential
     - It serves the clock pin placement, before any delay cell exists,
       and the clock balancing, where it has not mattered yet.
   * - Trigger latency around the automatic handover
     - no bound
     - The specification gives none after phy_rst_n with CTRL.RATE at 1,
       or after hresetn at G2, and the bench checks none there.
   * - scan_en between shift and capture
     - not timed
     - No sign-off mode covers it, and only the flow bounds it.
   * - clk_link phase at the registers
     - a median of 69 ps shorter than at the mux output at ss, estimate
     - The rate-switch test measures at the mux output, as review finding
       R6 asks. The figure is a stage-delay estimate on the first layout.

Not run
~~~~~~~

Scan ATPG was not run, and no gate simulation with cell delays was run
beyond the rate-switch cone. The DRC deck's density rules were not checked.
The SRAM macros have a typical Liberty view only, so their timing, power and
IR drop are estimates.

The release run did not run the layout stages up to the ECO again. Each
stage runs again only when the content of its inputs changes, and the
flow at cd01580 is that of the fifth pass's ECO run (row ``pass5-eco``, a
clean checkout of 0d955c6), so the run took that database. Its stages
before the ECO come from the fourth pass and release 1.0 as stated under
Changes since 1.0. The hand-off views had been written beside the record
run. After the run only the text of the clock report's pending row
changed, and sign-off does not judge that row.

Release 1.0
-----------

Release 1.0 is commit 9762c46, the commit on which ``make signoff`` ran
once from a clean checkout (row ``release-1.0`` of ``runs/runs.csv``, record *Release 1.0: the sign-off run from a clean checkout* in runs/). It
holds the RTL of lokrum_dlc at NUM_CARRIERS 4, its testbench, the
constraints of the modes g2, g1 and shift, the flow from synthesis to GDS,
the sign-off configuration, the hand-off views that ``make handoff`` writes
from the final database, and the documents below.

The block is not signed off. The release run ended SIGNOFF FAIL with 25
sign-off groups passed. Setup is met by 0.137 ns at ss and hold by
0.016 ns, and the DRC and LVS are clean. The misses of the layout are the
slew and capacitance of one repair buffer and of the RX lane 0 read nets,
the clock slew at one lockup latch, the clk_rx port skew, and the clock
tree limits of the specification. Two groups failed only on pending rows
that had nothing left under them, and the record group on the first pass's
recorded figures.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, top ``lokrum_dlc``
     - ``rtl/``, frozen at 15e9afc with the changes 90093a1 and 8ea418c
   * - Testbench and reference model, eleven runs
     - ``tb/``
   * - Constraints of g2, g1 and shift
     - ``constraints/``
   * - Flow, synthesis to GDS, and the ECO
     - ``flow/``, ``make gds``
   * - Hand-off views
     - ``make handoff``, written to ``build/flow/handoff/``
   * - PHY, DSP and fabric black-box view with the north pin order
     - ``integration/north_edge.v``
   * - Specification, interface, integration notes, review findings
     - *lokrum_dlc specification*, *lokrum_dlc interface*, *lokrum_dlc
       integration*, *lokrum_dlc design review*
   * - Run records
     - ``runs/``

The hand-off views of the release are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - GDS
     - ``lokrum_dlc.gds``
   * - Abstract LEF
     - ``lokrum_dlc.lef``
   * - Netlist
     - ``lokrum_dlc.v``
   * - SPEF
     - ``lokrum_dlc_ss_100C_1v60.spef``, ``lokrum_dlc_tt_025C_1v80.spef``,
       ``lokrum_dlc_ff_n40C_1v95.spef``
   * - Liberty
     - ``lokrum_dlc_CORNER_MODE.lib`` for the three corners and g2, g1 and
       shift, nine files
   * - SDC
     - ``lokrum_dlc_g2.sdc``, ``lokrum_dlc_g1.sdc``, ``lokrum_dlc_shift.sdc``

Exit criteria
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Criterion
     - Result
     - Run
   * - 1. Sign-off in g2, g1 and shift on one layout
     - not met, SIGNOFF FAIL
     - ``signoff run``
   * - 2. Netlist rate switch, no clk_link phase under 8.0 ns
     - met, 8.009 ns at ff, 8.010 ns at ss and tt
     - ``make rate-switch``
   * - 3. Trigger-latency bound at both rates with a payload in flight
     - met, 3 cycles at G2 and at G1 against 5, on the RTL and on the
       final netlist
     - ``test=workload``, sign-off bench and gatesim
   * - 4. Views handed to the top-level owner
     - written from the final database and each read back
     - ``make handoff``, ``make views-readback``

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Group
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, gatesim, goals, bench,
       coverage, mutants, crossings, placement, macros, grid, routing,
       antenna, lvs, power, ir, corners, parasitics, sdc, constrained,
       exceptions
     - pass
     - setup +0.137 ns and hold +0.016 ns inside slack, 82.6 mW in g2
   * - drc
     - fail
     - clean, the pending row for npc.2 had nothing under it
   * - slack
     - fail
     - met, the pending row for setup had nothing under it
   * - electrical
     - open
     - 13 slew pins at ss, worst 2.75 ns (1.0), 9 capacitance pins, worst
       149 fF (81.5) and dout1 87.9 fF (27.6)
   * - clocks
     - fail
     - clock slew 325.5 ps at tt (150) on 34 pins, clk_rx port skew
       0.512 ns (0.5)
   * - record
     - fail
     - compared with the first pass's figures, recorded again after the run

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Figure
     - Cause
   * - Slew and capacitance of a repair buffer
     - 2.75 ns at its load, 149 fF
     - wire18553, a clkbuf_1 of the ECO's repair, legalized at the response
       FIFO's halo edge 800 um from its load
   * - RX lane 0 dout1 load
     - 87.9 fF against 27.6 fF
     - the global router sends the lower macro row's read nets past the
       macro's end; three attempts missed
   * - Clock slew at scan_lockup_0_0
     - 325.5 ps at tt against 150 ps, 34 pins over
     - the latch stands 560 um from the nearest clk_link leaf buffer
   * - clk_rx port skew
     - 0.512 ns against 0.5 ns
     - u_rx0_lane/in_data[15] arrives late, not yet traced
   * - Clock insertion delay and skew
     - clk_core 5.48 ns and 1.22 ns, hclk 3.58 ns, clk_rx 4.07 ns and
       0.91 ns
     - the gated carrier store trees and the western FIFO registers; three
       ways of building the trees did no better
   * - North pin spacing
     - 5 um over 2,465 um instead of 5.9 um over the core width
     - integer division in the placement stage; the order is right

Not run
~~~~~~~

Scan ATPG was not run, and no gate simulation with cell delays was run
beyond the rate-switch cone. The DRC deck's density rules were not checked.
The SRAM macros have a typical Liberty view only, so their timing, power and
IR drop are estimates. No sign-off has run yet with the pending list and
the recorded figures as they stand after the release.

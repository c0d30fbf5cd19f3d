Tenth pass: clk_link's tree
===========================

Release 1.2 missed the specification's clock-tree limits on clk_link
(4.117 ns insertion and 0.790 ns skew at ss on the hand-off SPEF), which
release 1.1 met (3.36 ns and 0.46 ns). This pass found the cause at the
``trees`` stage, mended it in ``flow/clock_tree.tcl`` (fb527a0) and built
the layout again from synthesis on 8 threads.

The cause
---------

The machine held no build of release 1.2, so its flow was run again from
synthesis up to the clock tree stage (3337087, the same flow as 2fd4bf3),
and release 1.1's placement was rebuilt at c3344f8, the sixth pass's flow,
whose tree code equals release 1.2's. ``make clock-report`` on the clock
tree stage's database, wires estimated from placement, in g2:

.. code-block:: text

    release 1.2 flow, cts.odb:
    clk_link  clk_g2       648     3     3.081     3.914    4.0   0.494    0.6 met
    clk_core  clk_core    8257     4     2.885     3.828    3.5   0.602    0.6 missed
    hclk      hclk        1689     2     2.234     2.889    3.5   0.412    0.6 met
    clk_rx    clk_rx       768     3     2.770     3.770    4.0   0.700    0.6 missed

The ``trees`` logs of the two placements:

.. code-block:: text

    release 1.1 placement: clk_link 641 registers, 76 leaf buffers, 14 taps, 1 trunk levels, 2 repeaters
                           taps balanced to 3.560 ns
    release 1.2 placement: clk_link 645 registers, 68 leaf buffers, 15 taps, 2 trunk levels, 2 repeaters
                           taps balanced to 3.866 ns

On release 1.2's placement clk_link's taps reach from the south edge (a
tap for the chain-0 lockup latch alone at 1,204, 56 um, and the control
FIFO's link-side counters and reset bridge at 2,150 to 2,230, 146 to
370 um) to the north-east corner. The trunk level halves the taps across
their longer side until every group fits 8 taps and 350 fF. Halving splits
by count, so once the quarters missed the load the level ended in seven
groups, mostly pairs, one more than the root drives, and a second trunk
level followed. It put a stage of about 0.5 ns on every clk_link path.
The latest sink's path in g2:

.. code-block:: text

    stage                           at (um)        arrival (ns)
    u_out_nand/Y (nand2_4)          600, 1454      0.742
    clk_link_root_buffer            608, 1457      1.269
    clk_link_repeater_1             1316, 1459     1.860
    clk_link_trunk_11 (level 2)     1964, 1399     2.460
    clk_link_trunk_4 (level 1)      1964, 600      3.001
    clk_link_tap_10                 1964, 594      3.519
    clk_link_leaf_43                2022, 488      3.909   u_ctl_fifo/read_done

On release 1.1's placement the 14 taps formed four trunk groups below the
root, and the latest sink passed the root buffer, one repeater, one trunk,
a tap and a leaf (3.579 ns).

The tap balance added to the loss of skew. It read the arrivals once,
before the tree's cells were legalized, and gave an early tap one clkbuf_2
for each 0.25 ns of its lead, while a cell adds about 0.19 ns. On release
1.2's placement taps stayed up to 0.44 ns early, and extraction took the
spread from 0.494 ns to 0.790 ns.

The mend (fb527a0)
------------------

At a trunk level, two groups from the halving whose union still fits 8
taps and 350 fF become one, the pair with the smallest union load first,
until no pair fits. clk_link's taps then form five trunks in one level. Its
root buffer's edges add up to 3,714 um, over the 3 mm at which a root gives
each edge a clkbuf_16 of its own, so the root buffer drives five such
buffers beside it; that stage is light (0.27 ns) where the old root
buffer's was 0.53 ns.

The balance now legalizes the cells, reads each tap's lead again and adds
cells in rounds: one for each 0.25 ns of lead, or one for a lead from
0.16 ns, until a round adds none. It took three or four rounds in each
domain, and no tap was left more than 0.162 ns early or 0.041 ns late.

``make clock-report CLOCK_DB=build/flow/trees.odb`` on the same placement,
in g2:

.. code-block:: text

    clk_core  clk_core    8257     4     2.995     3.658    3.5   0.296    0.6 missed
    hclk      hclk        1689     2     2.312     2.941    3.5   0.350    0.6 met
    clk_link  clk_g2       648     3     3.064     3.660    4.0   0.258    0.6 met
    clk_rx    clk_rx       768     3     3.091     3.656    4.0   0.230    0.6 met

The ``cts`` stage then met setup by 0.44 ns and hold by 0.05 ns on placed
wires, and global routing ended with no overflow.

The layout of fb527a0
---------------------

``make clock-report`` ran the flow of fb527a0 from synthesis to the final
database and the hand-off SPEF (8 threads; from 22:20 another flow ran
beside it):

.. code-block:: text

    trees 101 s, cts 264 s, grt 385 s (no overflow), drt 2506 s (0 antenna nets),
    eco 2461 s, finish 29 s

On the hand-off SPEF at ss clk_link met both limits in g2 and g1, and
clk_core came closer to its own:

.. code-block:: text

    g2: clk_core  clk_core    8257     4     2.919     3.861    3.5   0.613    0.6 missed
        hclk      hclk        1689     2     2.224     2.861    3.5   0.395    0.6 met
        clk_link  clk_g2       648     3     3.004     3.839    4.0   0.503    0.6 met
        clk_rx    clk_rx       768     3     3.039     3.897    4.0   0.531    0.6 met
    g1: clk_link  clk_g1       648     3     2.993     3.837    4.0   0.503    0.6 met

Routing added 0.18 ns to clk_link's latest sink and 0.25 ns to its skew,
as it added 0.20 ns and 0.30 ns on release 1.2.

The rate switch
---------------

``make rate-switch`` on the same layout's hand-off SPEF missed at ss:

.. code-block:: text

    ss      cone   7.997      8.029     244    16 round trips  FAIL
    tt      cone   8.000      8.026     0      16 round trips  PASS
    ff      cone   8.005      8.021     0      16 round trips  PASS

The bench's G2 half period is 8.013 ns, so the cone may take 13 ps from a
phase. Its SDF at ss gives, for each stage, the fall delay less the rise
delay on the edge that ends the high phase: the port wire -9.3 ps (from the
port's drive), the clkbuf_8 port buffer +9.5, gate_g2 on A +1.7, the
combiner on B -9.9, the functional NAND on A +2.7 to +7.0, and the output
NAND on B -9.6 to -10.4. Release 1.2 had 8.000 ns at ss on its own
placement of the same cone.

On the final database of fb527a0, with wires estimated from placement,
each NAND's two inputs were swapped in turn and the rate switch run
(shortest high and low phase in ns):

.. code-block:: text

    as built          ss 7.999 / 8.027   tt 8.003 / 8.023   ff 8.006 / 8.020
    gate_g2 swapped   ss 7.992 / 8.034   tt 7.987 / 8.039   ff 7.988 / 8.038
    combine swapped   ss 8.001 / 8.025   tt 8.007 / 8.019   ff 8.009 / 8.017
    func_nand swapped ss 7.991 / 8.035   tt 7.992 / 8.034   ff 7.993 / 8.033
    out_nand swapped  ss 8.007 / 8.019   tt 8.018 / 8.008   ff 8.022 / 8.004

The clk_g2 test mux back at mux2i_2 gave +2 ps at ss, and the root buffer
at clkbuf_8 as well (8.003 ns at ss with both). The output NAND with the
functional leg on A centres the error over the three corners (ss -6,
tt +5, ff +9 ps from the half period), so 33a638f makes that change in the
RTL, and nothing else. The release 1.3 run then built the layout from
synthesis. A ``make signoff --release`` of fb527a0 that had been started
beside the flow above was stopped in its ECO stage once the rate switch had
failed, so no sign-off ran on the layout of fb527a0.

Correction, found after the release run of 6c8bc06: ``scripts/rate_switch/
write_views.tcl`` disabled the output NAND's A arc, the functional NAND's B
arc and the gates' B arcs by name. In the gate_g2, functional NAND and
output NAND rows above the swap put the clock on the disabled pin, whose
arc then had zero delay in the SDF, so those three rows are not
measurements of the swap. The as-built and combiner rows stand. 5f4b97c
traces each gate's clock input from the netlist (*Release 1.3: the
sign-off run from a clean checkout* in runs/).

The layout of 33a638f
---------------------

``make signoff SIGNOFF_ARGS=--release`` started at 23:30 from a clean clone
of 33a638f with an empty build folder. The changed RTL gave a new
placement, on which the ``trees`` stage built clk_link in one trunk level
again:

.. code-block:: text

    place 410 s, stitch 44 s, trees 134 s, cts 296 s, grt 448 s (no overflow), drt 1975 s
    clk_link: 645 registers, 72 leaf buffers, 15 taps, 1 trunk levels, 1 repeaters
    root edges: clk_link 4125 um, clk_core 3130 um, hclk 3092 um, clk_rx 3925 um,
                each over the 3 mm reach, so every edge on a clkbuf_16 of its own

    make clock-report CLOCK_DB=build/flow/trees.odb, g2, placed wires:
    clk_core  clk_core    8257     4     3.110     3.845    3.5   0.371    0.6 missed
    hclk      hclk        1689     2     2.328     2.905    3.5   0.299    0.6 met
    clk_link  clk_g2       648     3     2.964     3.531    4.0   0.237    0.6 met
    clk_rx    clk_rx       768     3     2.934     3.512    4.0   0.257    0.6 met

The ECO stage then stopped (DPL-0033): ``flow/eco_dout.tcl`` locks every
unchanged cell, legalizes its two new tie cells and checks the placement,
and the check failed on the padding of a conb_1
(u_rx1_fifo/g_macro[0].u_sram/_2_), which ANTENNA_6666 abutted. The
detailed route stage's antenna repair had placed that diode without the
padding of ``flow/npc_padding.tcl``. So the run gave no layout and no
release. In 06fc6d8 the cells that stand within a padded neighbour's
padding stay free in each ECO legalization (``flow/padding_neighbours.tcl``,
which found ANTENNA_6666 alone on that routed database), and their nets are
routed again. The ECO of 06fc6d8 then ran on the same build, whose stages up
to detailed routing have the same inputs in 06fc6d8.

clk_core's root on this placement has 3,130 um of edges, 130 um over the
reach at which every edge gets a buffer of its own, and its latest sink
came 0.19 ns later at the clock tree stage than on the placement of
fb527a0, whose root was not fanned. Two variants were built on a copy of
this stitched database and reported on placed wires in g2 (not routed):

.. code-block:: text

    reach 3 mm, only the shortest edges fanned until 3 mm are left on the root:
      clk_core 3.757 / 0.375   hclk 2.942 / 0.304   clk_link 3.722 / 0.284   clk_rx 3.664 / 0.226
    reach 4 mm, every edge fanned above it:
      clk_core 3.747 / 0.374   hclk 2.717 / 0.280   clk_link 3.534 / 0.237   clk_rx 3.346 / 0.252

Neither is in the flow. A 4 mm reach rests on clk_rx's root of the sixth
pass (5.7 mm, 1.22 ns of slew at maximum RC), scaled to about 0.86 ns, and
sign-off's slew check on a routed layout would have to confirm it.

The layout of 06fc6d8
---------------------

``make eco`` of 06fc6d8 on that build, then ``make signoff
SIGNOFF_ARGS=--record`` (8 threads). This is a record, not a release: its
stages up to detailed routing came from the stopped release run of
33a638f, whose inputs to those stages equal 06fc6d8's.

.. code-block:: text

    eco 2444 s
    ECO: 4 cells within a padded neighbour's padding stay free: u_tx_fifo/_0625_ u_ctl_fifo/_0575_
         u_rx1_lane/_460_ ANTENNA_6666
    ECO round 1: 45 delay cells at 45 endpoints; round 2: 31 pins over 0.8 ns on extracted
         wires, 5 drivers upsized, 0 delay cells

``signoff run --record`` gave SIGNOFF PASS with 29 groups passed (record
not compared, figures written to ``runs/signoff.csv``; summary lines in
``runs/signoff_pass10.txt``):

.. code-block:: text

    setup  +0.118 ns at ss, ahb_hrdata[2] from u_ahb_regs/rf_read_req (g2, g1)
    hold   +0.043 ns at ff in shift, u_trig_queue/u_write_gray_sync/stage[3]/D;
           +0.049 ns in g2 and g1, u_rx1_fifo/write_data[26]/D
    cell area 653,862 um2, wire 3.968 m, 83.0 mW, 42,238 synthesized cells,
    3,772 excepted endpoints (3,724 on release 1.2)

``make clock-report`` on the hand-off SPEF at ss met every limit but
clk_core's insertion:

.. code-block:: text

    g2: clk_core  clk_core    8257     4     3.011     3.906    3.5   0.553    0.6 missed
        hclk      hclk        1689     2     2.285     2.851    3.5   0.317    0.6 met
        clk_link  clk_g2       648     3     2.862     3.661    4.0   0.480    0.6 met
        clk_rx    clk_rx       768     3     2.856     3.652    4.0   0.487    0.6 met
    g1: clk_link  clk_g1       648     3     2.876     3.681    4.0   0.480    0.6 met

Against release 1.2: clk_link 4.117 / 0.790 to 3.661 / 0.480 ns, clk_core
3.991 / 0.825 to 3.906 / 0.553 ns, hclk 2.763 / 0.330 to 2.851 / 0.317 ns,
clk_rx 3.613 / 0.485 to 3.652 / 0.487 ns. ``make rate-switch`` with the
hand-off SPEF of each corner passed:

.. code-block:: text

    ss      cone   8.015      8.011     0      16 round trips  PASS
    tt      cone   8.021      8.005     0      16 round trips  PASS
    ff      cone   8.025      8.001     0      16 round trips  PASS

These three figures came from the script that zeroed the output NAND's
clock arc (see the correction above). With 5f4b97c the same layout and
SPEF give 8.007 / 8.019 ns at ss, 8.010 / 8.016 at tt and 8.013 / 8.013 at
ff.

The project checks of the same ``make signoff`` run: ``make handoff``
wrote the views and ``make views-readback`` read them back, ``make
outline-report`` passed (46.00% at the start, 51.5% with macros),
``make scan-sim`` passed (eight chains, 0 mismatches), ``make reset-sim``
and ``make rate-switch`` passed, and ``make clock-report`` and ``make
clock-corners`` failed on clk_core's insertion alone (3.906 ns at ss).
``make signoff`` therefore exited with an error, on the pending clock
report row alone.

Sixth pass: the designed clock trees routed
===========================================

The sixth pass is the first layout with the designed clock distribution
(*Designed clock distribution* in runs/). It keeps release 1.1's RTL,
synthesis, placement and scan chains, and builds every stage from the
``trees`` stage on. The stages ran on 8 threads from synthesis in one build
folder: ``trees`` and ``cts`` of commit 9c91f32, global and detailed routing
of the same commit, and the ECO of commit 825cf10, whose only change lets
the antenna repair put diodes on the scan clock's nets (the first ECO run
stopped there with ODB-0373). ``signoff run --record`` then ran every
group on the final database (summary in ``runs/signoff_pass6.txt``). Stage
times were 5.5 minutes for the clock trees and their repair, 9.5 for
global routing, 34 for detailed routing, 33 for the ECO and 21 for
sign-off.

Result
------

Sign-off failed on one group, electrical, and passed 28:

.. code-block:: text

    FAIL  electrical   25 of 28 items passed, 331 s
            fail slew/g2/ss_100C_1v60: 6 pins over; worst clk_rx_repeater_1/A 1.218 ns (at most 1), clk_rx_repeater_3/A 1.217 ns (at most 1)
    PASS  slack        78 of 78 items passed, 364 s
    PASS  clocks       33 of 33 items passed, 510 s
    SIGNOFF FAIL lokrum_dlc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Five of the six pins are the loads of clk_rx's root inverter, a clkinv_16
that drove five edges of 5.7 mm in all (three repeaters and two trunk
buffers, 1.0 to 1.4 mm each). The sixth is the input of scan_mode's tree
(1.098 ns), which a buf_8 at the south edge drives over 1.4 mm. Case
analysis holds scan_mode in every mode, so repair never sees that net, and
release 1.1's sign-off reported no slew there. The record group wrote the layout's
figures and compared none, and they were not committed, since the next
layout replaces this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Sixth pass
   * - Setup slack, ss
     - +0.082 ns (g2)
     - +0.146 ns (g2)
   * - Hold slack
     - +0.003 ns (shift, ff)
     - +0.030 ns (shift, ff)
   * - Power in g2
     - 81.6 mW
     - 84.0 mW (clock 19.6 mW)
   * - Cell area
     - 656,093 um2
     - 648,011 um2
   * - Wire
     - 3.892 m
     - 3.969 m

Clock trees
-----------

``scripts/clock_report.tcl`` on the final database with the extracted SPEF
of each corner (hand-off parasitics, written before the run stopped), in
g2, against release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1, ss (ns)
     - Sixth pass, ss (ns)
     - tt (ns)
     - ff (ns)
     - Limits at ss
   * - clk_core
     - 3.77 to 5.26, skew 1.07
     - 2.74 to 3.52, skew 0.49
     - 1.51 to 1.94
     - 0.98 to 1.25
     - insertion missed by 0.023 ns
   * - hclk
     - 2.88 to 3.57, skew 0.39
     - 1.94 to 2.54, skew 0.38
     - 1.07 to 1.42
     - 0.70 to 0.93
     - met
   * - clk_link
     - 2.61 to 3.36, skew 0.46
     - 2.77 to 3.66, skew 0.58
     - 1.53 to 2.06
     - 1.01 to 1.35
     - met
   * - clk_rx
     - 2.84 to 3.89, skew 0.75
     - 2.66 to 3.93, skew 0.98
     - 1.46 to 2.22
     - 0.95 to 1.43
     - skew missed

In g1 clk_link reads 2.77 to 3.66 ns and 0.58 ns. Extraction put clk_core
0.04 ns over its estimate on placed wires at the clock tree stage (3.481
ns), and clk_rx's latest sink 0.5 ns over it (3.431 ns), behind the same
root net whose slew sign-off failed. clk_core's latest sink is a register
of carrier 2's store, whose gates lie spread over the north band.

Fix, not yet routed
-------------------

A root whose edges add up to over 3 mm now gives every edge a clkbuf_16 of
its own beside it, and scan_mode's port buffer is a buf_16 (7e34bd0). Only
clk_rx's root fans out. On the same placement the ``trees`` stage then
gives, on placed wires:

.. code-block:: text

    clk_core  clk_core    8261     4     2.723     3.498    3.5   0.463    0.6 met
    hclk      hclk        1689     2     1.921     2.537    3.5   0.387    0.6 met
    clk_link  clk_g2       644     3     2.854     3.579    4.0   0.407    0.6 met
    clk_rx    clk_rx       768     3     2.721     3.542    4.0   0.505    0.6 met
    PASS clock trees in g2

A first try fanned out every root with over 1.6 mm of edges, and clk_core
then reached 3.600 ns. The ``cts`` stage of 7e34bd0, with its repair, then
passed in g2 and g1 on placed wires (clk_core 3.481 ns, clk_rx 3.521 ns
and 0.505 ns, setup met by 0.60 ns and hold by 0.06 ns). Its routing was
started and not finished in this session, so the layout of 7e34bd0 has
not been routed.

Not run on this layout
----------------------

The hand-off views were written, but their read-back, the outline report,
the scan and reset simulations and the rate-switch simulation were not run:
``make signoff`` found the trees stage's inputs changed by the fix above
and began to rebuild the layout under them, and was stopped. No release
was made from this layout.

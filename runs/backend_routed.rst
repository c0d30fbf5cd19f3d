The routed layout
=================

This run took the database of *Keep-outs, chains and the first clean
global route*, section Read registers moved after global placement, from
global routing through detailed routing, the timing ECO, fill and GDS
(``make gds``, 8 threads). Its placement stage moved the SRAM capture
registers to their pins after global placement. The flow of commit 962f9dd
fixes them there before global placement, and its run is given at the end.

Detailed routing
----------------

The first detailed route took 1 h 9 min and reached no violation in five
iterations (31,702, 13,167, 10,980, 705, 0). check_antennas then found 74
nets in violation, and three rounds of diode repair and rerouting took
them to 9, 5 and 0. With those rounds the stage took 6,659 s, while a
second flow shared the machine for most of it.

.. code-block:: text

   Total wire length = 3852093 um.
   Total wire length on LAYER met1 = 1396995 um.
   Total wire length on LAYER met2 = 1427229 um.
   Total wire length on LAYER met3 = 763805 um.
   Total wire length on LAYER met4 = 264062 um.

ECO
---

``flow/eco.sh`` extracted the routed database with OpenRCX and timed it in
one session for each mode and corner. Hold at the fast corner was within
30 ps of a miss at 58 endpoints in g2 and g1 (worst -0.04 ns) and 78 in
shift (worst -0.17 ns), and at the slow corner at one endpoint in shift.
The worst slow-corner hold in g2 and g1 was 0.22 ns, so the clk_g1 to
clk_link miss of the earlier trees is gone. The ECO put 78 delay cells at 78
endpoints, each within its setup slack, and routed 214 nets again. The
incremental route ended with no violation and no antenna violation. The
stage took 1,246 s.

Fill took 48 s (273,636 filler cells, 52% utilization without them) and
the GDS 36 s. ``runs/routed_layout.png`` (``make routed-picture``) shows
the signal wires on met1 to met4.

The committed flow's run
------------------------

The flow of commit 962f9dd ran from placement in ``build/flow2``. With the
capture registers fixed at their pins through global placement, clk_core
kept 1.55 ns of setup slack after the trees and 0.84 ns after global
routing, repair and antenna repair (6,432 diodes), hclk 0.03 ns, and the
total negative slack was 0, with no overflow. Its detailed routing was
stopped after the first iteration to leave the machine to the sign-off
run, and that layout has no GDS yet. The table compares the two ways of
placing the capture registers.

.. list-table::
   :header-rows: 1

   * - clk_core
     - Capture registers moved after global placement
     - Capture registers fixed through global placement
   * - Setup slack after the trees (ns)
     - 0.98
     - 1.55
   * - Setup slack after global routing, repair and antenna repair (ns)
     - -0.78
     - 0.84
   * - TNS after global routing (ns)
     - -4.89
     - 0
   * - Antenna diodes
     - 7,976
     - 6,432

Own checks
----------

``make rate-switch`` and ``make clock-report`` ran on this layout. The
rate switch failed (review finding R6). Its shortest G2 low phase was
7.58 ns at ss, 7.74 ns at tt and 7.84 ns at ff against 8.0 ns, because the
mux2i and the clkinv_8 that drove the clk_link trunk both put their slow
edge on the falling edge of clk_link. The clock report, on extracted wires
at ss, gave these trees, with the minimum insertion under the early derate
and the maximum under the late one.

=========  ===================  ==========  ===========
Clock      Insertion (ns)       Skew (ns)   Limits met
=========  ===================  ==========  ===========
clk_core   3.71 to 5.24         0.95        neither
hclk       2.98 to 3.92         0.43        skew
clk_link   2.92 to 3.96 (G2)    0.52        both
clk_rx     2.81 to 4.48         1.18        neither
=========  ===================  ==========  ===========

Not checked here: the sign-off results of this layout, which are kept in
``runs/signoff_first_pass.txt``.

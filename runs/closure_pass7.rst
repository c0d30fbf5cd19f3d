Seventh pass: the designed clock trees from synthesis
=====================================================

The seventh pass ran the flow of c3344f8 (RTL 8ea418c, the designed clock
trees of 7e34bd0) from synthesis to GDS in an empty build folder, 8 threads,
and then ``signoff run --record``. It is the first run of the ``trees``
stage on a placement of its own, and its figures became runs/signoff.csv
for the next layout. The mended RTL and the fixed outline of that layout
then ran the same flow (a clean clone of 39dc54d), which stopped in global
routing.

Sign-off of c3344f8
-------------------

Sign-off failed on one pin, with 28 groups passed (``runs/signoff_pass7.txt``):

.. code-block:: text

    FAIL  electrical   25 of 28 items passed
            fail slew/g2/ss_100C_1v60: 1 pins over; worst u_ctl_fifo/g_256.g_macro[0].u_sram/u_macro/din0[11] 1.026 ns (at most 1)
    PASS  slack        78 of 78 items passed
    figures: ... cell_area_um2=6.4836e+05 wire_length_um=3.9735e+06 power_mw=84.217
             setup_slack_ns=0.18582 hold_slack_ns=0.006154

The pin's driver is wire18274, a buf_2 that the ECO's first round put on
the write data net and that legalization left 500 um from the pin, with
100 fF of load. The same pin read:

.. code-block:: text

    placement estimate (ECO's last repair passes)    0.678 ns
    ECO's own extraction after its first round       1.065 ns
    sign-off, ss at maximum RC                       1.026 ns

The ECO's second round reads that extraction, and its repair_design found
29 slew violations there and mended 22 nets, not this one. Repair on
extracted wires finds a load over its margin but judges each fix on its own
estimate (EST-0027, wire load models), so 87 pins still stood between 0.8
and 1.14 ns on the ECO's extraction. The ECO now upsizes the driver of each
load over 0.8 ns on the extracted wires (d6d5eb0), one drive at a time, while
the load still reads over 0.8 ns. Run on that round's database alone, the
step upsized 16 drivers for 62 pins, and din0[11] fell to 0.62 ns behind a
buf_4. The other pins share a driver, or their driver is the largest of its
cell or a scan clock cell, which the ECO keeps.

Global routing of the mended RTL
--------------------------------

With the clock pins at their frozen places from the start, global placement
put the cells differently, and the first global route kept 49 overflows
that 100 rounds did not clear, all on five read nets of RX lane 0 in the
gcell row over the macro's top edge:

.. code-block:: text

    met2            551890        201804           36.57%             0 /  1 /  5
    met3            503485        126088           25.04%             1 /  0 / 15
    met4            315793         48244           15.28%             0 /  1 / 29
    violation type: Vertical congestion
        srcs: net:u_rx0_fifo/g_macro\[0\].u_sram/dout1\[18\]
        comment: capacity:0 usage:1 overflow:1
    [ERROR GRT-0232] Routing congestion too high.

The first route allows congestion and leaves it to the detailed router, but
repair_design after it stopped on the same overflow, in the incremental
route that it updates. Every incremental route in the global route and ECO
stages now allows it too (b5c0500 for the ends, 10451f2 for the starts, which
repair_design follows), as the first route does. Those read nets are the ones that the ECO's read-net step
routes straight.

Allowing the overflow did not carry the stage further. repair_design then
passed, but the antenna repair spent ten minutes adding nets round the
overflow (getCongestionNets under updateDirtyRoutes) and stopped with
GRT-0232, also inside an incremental session that allows congestion (a
trial on the first route of the same database). The router's model is
what fails: the ECO's read-net step has routed these nets straight up on
met4 since the fifth pass. The global route stage now keeps the macros'
192 top-edge read nets out of the router as special nets, and gives them
the ECO's straight guides at its end (05f5e53, procedures shared in
flow/read_nets.tcl). On the same tree-stage database:

.. code-block:: text

    GRT: 192 read nets kept out of global routing
    Total          1902524        553493           29.09%             0 /  0 /  0
    GRT: 192 read nets given straight guides
    setup slack clk_core  1.236 ns     hold 0.038 ns
    setup slack clk_link  0.689 ns     hold 0.113 ns
    setup slack clk_rx    1.043 ns     hold 0.039 ns
    setup slack hclk      0.208 ns     hold 0.088 ns
    grt: done in 287 s

The stage took 287 s against 703 s on c3344f8, whose repair had strung
buffers along the read nets' detours. The ECO's read-net step, run alone on
c3344f8's routed database after the procedures moved, gave the same 64
straight guides as before.

On that layout's clock tree stage, the clock report on placed wires gave
clk_core 3.828 ns and 0.602 ns, and clk_rx a skew of 0.700 ns, against
3.481 ns and 0.505 ns on 7e34bd0, whose clock pins had moved to their sinks
after placement.

Not run on this pass: the project's own checks (``make handoff`` and the
rest), and the extracted clock report.

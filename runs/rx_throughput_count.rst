RX throughput over payload words
================================

These runs are on the RTL of commit c3344f8 (NUM_CARRIERS 4), with
``signoff run signoff/lokrum_dlc.toml --only design,bench -j 4`` and with
``make test-rx-throughput``.

Cause
-----

The specification's limit counts the samples of both lanes per 1,000 payload
words of one lane, over whole frames, which is 2 x 32 / 24 x 1,000 = 2,667 at
line rate. The testbench added the 32 samples of every window frame but
counted only the clk_rx cycles in which both lanes drove a payload word of a
window frame at once. Read responses on lane 0 put the two lanes out of step,
and every payload word that met a header or a gap on the other lane added
samples and no cycle. The workload run therefore reported 2,754 on a block
that delivers exactly line rate::

    G2 RX window: 3008 samples in 1092 cycles with payload on both lanes
    G1 RX window: 2848 samples in 1012 cycles with payload on both lanes
    FIGURE rx_payload_samples_per_kcycle 2754

Fix
---

Each lane now counts, at its pins, the payload words of the frames that start
on it while the window is open, and the samples of those same frames when
they leave on the RX stream. The figure is the sum of the two lanes' samples
per 1,000 payload words. A window closes once both lanes have carried its
length in payload words (1,000 in the workload, 3,000 in rx_saturate). A frame
that is dropped adds its payload words and no samples. ``test=rx_saturate``
takes ``+rx_ready_percent=N``, which holds m_axis_tready high in N% of the
clk_core cycles, and ``make test-rx-throughput`` runs it at 100% and at 25%.

::

    G2 RX window: 1504 samples in 1128 payload words on lane 0, 1504 in 1128 on lane 1
    G1 RX window: 1344 samples in 1008 payload words on lane 0, 1376 in 1032 on lane 1
    FIGURE rx_payload_samples_per_kcycle 2666
    PASS line_rate: rx_payload_samples_per_kcycle 2666, BENCH PASS
    PASS ready_25: rx_payload_samples_per_kcycle 1693, below 2666

The run at 25% ends with BENCH FAIL, on lost frames and the RX overflow
counters. In rx_saturate each lane carries 126 window frames of 25 words
back to back, which is 2,560 samples per 1,000 clk_rx cycles for the two
lanes, and every frame arrives.

Before and after
----------------

==================================================  ==========  ==========
Run                                                 Before      After
==================================================  ==========  ==========
``test=workload``, G2 window                        2,754       2,666
``test=workload``, G1 window                        2,814       2,666
``test=rx_saturate``                                2,666       2,666
``test=rx_saturate +rx_ready_percent=25``           (no such    1,693
                                                    plusarg)
==================================================  ==========  ==========

The goal is at least 2666, so the workload figure of 2,666 meets it.

Slow units
----------

Two copies of the RTL, outside the repository, slowed the RX path to show
that the figure falls when the block falls behind. Each ran
``make test-rx-throughput``.

=======================================================  ===============
Copy                                                     rx_saturate
=======================================================  ===============
dlc_rx_unpack reads its FIFO every other clk_core cycle  1,989
dlc_rx_merge takes a beat in one cycle of three          2,074
=======================================================  ===============

In ``test=workload`` both copies still gave 2,666, because the lane FIFOs
first overflowed after the G2 window had closed, and both runs failed on
RX0_OVERFLOWS and RX1_OVERFLOWS. The check itself failed on the testbench of
c3344f8, which has no ``+rx_ready_percent`` (``FAIL ready_25:
rx_payload_samples_per_kcycle 2666``).

Coverage and mutants
--------------------

``signoff run --only coverage,mutants -j 4`` on the new testbench passed with
the figures it had before::

    lines 99.393 % (at least 90), 982 of 988 covered
    branches 98.129 % (at least 90), 472 of 481 covered
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The survivor is the one in dlc_rx_unpack.sv line 57 (fifo_frames[8] stuck at
0 on lane 1).

Not checked
-----------

``make test-rx-throughput`` builds the testbench on the kit's own cell and
SRAM models, not on the models that sign-off writes. The slowed copies were
not run in gatesim.

On the mended RTL of 7631cbf (the read hold and the trigger queue), with the
same testbench, the sign-off bench gives 2666 and ``make test-rx-throughput``
prints:

::

    PASS line_rate: rx_payload_samples_per_kcycle 2666, BENCH PASS
    PASS ready_25: rx_payload_samples_per_kcycle 1642, below 2666

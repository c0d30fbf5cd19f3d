lokrum_dlc design review
========================

The architecture of lokrum_dlc was reviewed before design work, by
reviewers who had only the requirements and the architecture to go on. The
fixes are now part of *lokrum_dlc specification*. A second review of the
architecture added the findings S1 to S6. Faults found later by the
protocol models and the unit benches are listed as D1 to D4. Bench runs are
named by their plusargs (``test=workload`` and so on).

Severity is *high* where the fault loses or corrupts data or breaks a
requirement in normal operation, *medium* where it needs an error, a reset or
a rare timing to show, and *low* where only a margin or a measurement is
affected.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At G2 both lanes bring 124.8 Mwords/s. One 32-bit read port at 75 MHz
       drains 75 Mwords/s, so the lane FIFOs overflow after about 20 us.
     - high
     - Each carrier is mapped to one lane. Each lane FIFO has its own
       unpacker, read every cycle, and the merger interleaves whole beats.
     - ``test=rx_saturate``, with both lanes saturated at G2 for 3,000
       payload words each, rx_payload_samples_per_kcycle at least 2666 and
       the overflow counters at 0. ``make test-rx-throughput`` shows the
       figure below 2666 with m_axis_tready high in 25% of cycles.
   * - R2
     - Four triggers with one time behind a three-word control frame. The
       fourth leaves six cycles after its match. A trigger due during a rate
       handover also misses.
     - medium
     - One-word trigger frames, a minimum trigger spacing of 2 ticks, a lead
       time of 10 ticks before the match and before a rate change, and a
       handover that waits while a trigger is due within 64 ticks, which
       covers the handover time plus five cycles.
     - ``test=trigger``, with spaced triggers at both rates and payload in
       flight, a burst at one time with TRIG_LATE checked, a control frame
       starting at the match, and a trigger due at a rate change.
   * - R3
     - Responses of two lanes are merged by arrival. R6's response on lane 0
       and R5's on lane 1 in one cycle are paired wrongly.
     - high
     - Responses come back on lane 0 only, and every read carries a 4-bit tag
       that the transceiver echoes.
     - ``test=reads``. A response on lane 1 is dropped and counted, and 16
       reads answered back to back on lane 0 complete in order.
   * - R4
     - The bench figures rested on internal state, an undefined timer start
       and one rate.
     - low
     - Windows defined on port events, a stated timer epoch, samples counted
       over whole frames, the workload run at G2 then G1.
     - The FIGURE lines of ``test=workload``, from the ports alone.
   * - R5
     - A per-word Gray pointer FIFO shows a three-word control frame to the
       G2 lane one word at a time, so idle or payload falls inside the frame.
     - high
     - The control framer commits each frame once, and the lane loads the
       whole frame into clk_link registers before sending it.
     - ``test=control``, with zero-wait AHB requests at G2 over a sweep of
       hclk phase and each control frame on consecutive cycles.
   * - R6
     - Duty-cycle distortion of the clock mux path leaves a G2 low phase of
       about 7.55 ns against the 8.0 ns test.
     - high
     - The clk_link mux takes clk_g1 and clk_g2 from their input buffers and
       is built from matched inverting pairs. The rate-switch test runs on the
       routed netlist with extracted delays at ss, tt and ff.
     - ``make rate-switch``, which switches the netlist G1 to G2 to G1 with
       SDF at ss, tt and ff. It failed on the first routed layout, because
       the mux2i and the clkinv_8 that drove the clk_link trunk both put
       their slow edge on the falling edge of clk_link. With four matched
       nand2_4 stages behind clkbuf_8 port buffers it passes on release 1.1
       (8.008 ns at tt). Closed.
   * - R7
     - The AHB select reached the mux synchronizers directly, so the PHY
       sampled a frozen word several times during the switch.
     - high
     - The TX lane owns the handover. It finishes control and trigger
       frames, suspends payload, idles with burst low, passes the select, and
       resumes after the mux reports the new clock and a settle time.
     - ``test=rate``, switching G1 to G2 to G1 with payload, control and
       trigger in flight, the AHB write swept over phases, and a PHY model on
       a separate clock.
   * - R8
     - A late, lost or stale response is paired with a later read, so every
       later read returns the previous one's data.
     - high
     - Tags, and after any failure or reset all outstanding reads fail,
       requests are refused and responses dropped for the hold of D4.
       Model-checked in the read protocol model.
     - ``test=reads`` (late, lost and stale responses while polling an
       address that changes on every read) and ``test=reset_hclk``.
   * - R9
     - A reset on one side of a FIFO tore frames on the other side.
     - high
     - The carried reset reaches the other side as a flush. Writers restart
       at a frame start, readers drop their partial frame, the TX lane ends a
       cut frame with an abort word, control frames are committed whole.
     - ``test=reset_core``, ``test=reset_hclk`` and ``test=reset_phy``, each
       with one reset alone at several word offsets and a transfer in the
       first cycle after release.
   * - R10
     - Case analysis on the mux enables left the handover untimed in every
       mode.
     - medium
     - No case analysis on the enables. clk_link is a combinational generated
       clock on the mux output from each mode's reference clock, and the
       other reference clock is stopped at its gate input.
     - Sign-off's slack check, whose gating items cover both mux gates in
       g1 and g2. It passes on release 1.1 (78 of 78 items). Closed.
   * - R11
     - Clock insertion budgets were tight against the floorplan (clk_link,
       hclk to a far macro, clk_rx around the rows).
     - medium
     - Mux fed from the input buffers, no clock gate on clk_link, both 256x32
       macros at the east ends, clock pins near their sinks, clk_rx trunk in
       a macro gap, an insertion-delay table in the specification.
     - Trial clock tree on the placed floorplan, then ``make clock-report``
       on each routed layout, insertion and skew per clock at ss against
       3.5, 4.0 and 0.6 ns, with each layout's figures in its run record.
       On release 1.1 clk_link meets both limits, hclk its skew and clk_rx
       its insertion, while clk_core, hclk's insertion and clk_rx's skew
       miss. Three ways of building the trees did no better (*Clock tree
       attempts* in runs/). Open.

Not adopted
~~~~~~~~~~~

The locked ceiling of 72,000 cells is twice the planned 36,000, and the
size bar is therefore three times the planned count. It stays, because the
requirements give cell counts as estimates and synthesis settings alone move
a count by half. The size is held by setting NUM_CARRIERS to the value whose
count comes nearest 36,000, and the README reports the count against
36,000.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Publishing the control FIFO's write pointer per frame moves a Gray
       pointer by several bits at once, so the lane can capture a mixed
       value and see the FIFO empty in the middle of a frame.
     - high
     - Every FIFO crosses a Gray count of committed frames, which steps by
       one, and the lane reads whole frames by their header length.
     - ``test=control``. The FIFO's unit structure is listed in the
       crossings check.
   * - S2
     - The carried reset asserted asynchronously into the other domain while
       its logic ran, so registers of the TX lane could see the flush in
       different cycles.
     - high
     - The carried reset is synchronized on both edges in the receiving
       domain, held at the source until seen, and used there as a
       synchronous clear.
     - ``test=reset_core`` and ``test=reset_phy``, with short reset pulses.
   * - S3
     - A cut RX frame left the unpacker out of step with frame boundaries,
       so samples went out under wrong carriers.
     - high
     - Only whole good frames become visible to the reader. The writer
       rewinds on an error, an abort or an overflow, and the FIFO crosses a
       Gray count of committed frames.
     - ``test=fifo`` (RX errors, aborts and overflow), ``test=rx_saturate``.
   * - S4
     - hresetn could cut a control frame that the lane had started, so a
       wrong value reached a transceiver register.
     - high
     - The lane loads the whole frame into clk_link registers before its
       first word and does not clear them on the hclk flush.
     - ``test=reset_hclk``, with a register-write frame in flight.
   * - S5
     - After a rate change the lane resumed before the PHY could have changed
       its own sampling clock.
     - medium
     - After rmmi_tx_rate changes the lane keeps rmmi_tx_burst low for 8
       cycles of the new clock, and the handover time includes them.
     - ``test=rate``, where the PHY model fails on a burst word within the
       settle time.
   * - S6
     - A PHY reset in mid-frame withdrew an offered RX beat and joined two
       frames of one carrier.
     - medium
     - An offered beat is held until accepted, and an open frame ends with
       an abort beat (tlast with tkeep zero) before that carrier's next
       frame.
     - ``test=reset_phy`` with m_axis_tready low during the reset.


Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A side of the carried-reset handshake that was reset twice within one
       handshake took the far side's flush from the first round as its
       acknowledge and opened early. A read pointer was then cleared under a
       running writer. Found by the FIFO unit bench with clk_core at 13.333 ns
       and clk_link at 32.051 ns.
     - medium
     - Each side sends a done flag, and a side opens only when it is done
       and sees the far side done.
     - ``test=reset_core`` (two pulses of 3 to 5 ns, 3 and 6 clk_core
       cycles apart, at G2 and G1) and ``test=reset_phy`` (two pulses of 3
       to 4 ns, 2 and 3 clk_g1 cycles apart), both with traffic, checking
       that no frame is torn or repeated and that every port reopens.
   * - D2
     - A lane buffer of four words, with row requests decided from registers,
       ran dry in steady state while the TX FIFO held frames, so the lane
       sent idle between payload words. Found by the TX lane model.
     - high
     - A buffer of five words.
     - ``test=workload``, where tx_lane_words_per_kcycle must be 1000.
   * - D3
     - A core reset while the lane read the trigger queue moved the write
       pointer back to 0 before the link side had flushed. The pointer lap
       was lost, an entry already sent showed at the head, and its trigger
       was sent again. Found by the TX lane unit bench.
     - medium
     - The crossed write pointer passes one more register, and the lane sees
       no head from the edge on which the reset's request is synchronized.
       The read pointer's crossing to clk_core is treated the same.
     - ``test=reset_core``, with trigger traffic up to each reset and a
       trigger taken in the first cycle after it.
   * - D4
     - A read hold of one READ_TIMEOUT after a failure let a stale answer
       complete a later read with the same tag after hresetn or a link reset.
       Found by the read protocol model.
     - medium
     - The hold lasts until the latest failed deadline plus one READ_TIMEOUT,
       and two intervals of the reset value after hresetn, counted from the
       reset whatever READ_TIMEOUT is set to or fails in that time.
     - ``test=reads`` and ``test=reset_hclk``.


Clock tree review
-----------------

The clock plan of *lokrum_dlc specification*, section Clock trees, was
reviewed before the clock tree stage was rebuilt, by a reviewer who had the
requirements and the clock plan only. Each finding was worked with the
kit's Liberty on small netlists. The fixes are in the specification and in
``flow/clock_tree.tcl`` and ``flow/trees.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The stage delays were taken at a 0.3 ns input slew. A trunk at
       500 fF passes on a 0.75 ns edge, and the next stages then take 0.1
       to 0.2 ns more each. Recomputed, clk_link's estimate is 4.19 ns
       derated against 4.0 ns, and hclk and clk_rx miss their bounds.
     - high
     - Stage delays with the slews carried from stage to stage. Loads
       capped at 350 fF a trunk and 300 fF a tap, and the root inverter
       sized to clkinv_16.
     - ``make clock-report CLOCK_DB=build/flow/trees.odb``, then ``make
       clock-report`` on the routed layout.
   * - C2
     - clk_rx's farthest sink is 2.94 mm from its pin, beyond the 2.8 mm
       that one repeater reaches at a 1 mm spacing, and a second repeater
       takes it to 4.21 ns derated.
     - high
     - Repeaters every 1.4 mm, which a clkbuf_16 drives at 0.3 pF, and
       clk_rx's root fanned out (C4). clk_rx's latest sink reads 3.542 ns
       on placed wires.
     - As C1.
   * - C3
     - The clkbuf_4 in front of the RX lane FIFOs' read registers adds
       about 0.35 ns to clk_core's farthest sinks and to its skew, and the
       budget did not count it.
     - high
     - Removed. It answered the second pass's setup miss on detoured read
       nets, which the ECO now routes straight. The stages before the ECO
       still see the detour and its setup miss, which the ECO removes.
     - ``make clock-report`` and sign-off's setup slack at the read
       registers.
   * - C4
     - clk_core's far sinks lie 2.4 mm to the south-east and 2.76 mm to
       the west of its pin, so its root drives about 1 mm of wire each way,
       460 fF or more. A clkinv_8 there takes 0.67 ns, not 0.40 ns.
     - medium
     - clkinv_16 at every test-mux root, driving up to six trunk buffers,
       behind a mux2i_4, and the root stage counted at its load. Behind the
       RTL's mux2i_2 the clkinv_16 delayed a falling clock edge 0.67 ns
       more than a rising one, which an SRAM's falling-edge read pays for.
       A root with over 3 mm of edges drives each through a clkbuf_16 of
       its own, since clk_rx's root drove 5.7 mm at 1.22 ns of slew on the
       sixth pass.
     - As C1.
   * - C5
     - One clkbuf_2 in front of a tap adds only about 0.19 ns, since it
       also sharpens the tap's input edge. A tap that leads by 0.49 ns keeps
       0.30 ns after one cell, and with the read registers' delay clk_core's
       spread reaches 0.65 ns.
     - medium
     - The balance counts cells from the measured lead against the latest
       tap, reads the leads again on the legalized cells and adds cells in
       rounds until no tap leads by 0.16 ns or more. The spread after the
       balance is read in the clock report: 0.30 and 0.37 ns on clk_core
       at the clock tree stage on the two placements of the tenth pass.
       Delay cells sized against the real slew are not used.
     - ``make clock-report`` and sign-off's clock skew figure.
   * - C6
     - The clkbuf_16 that clk_link's root NAND drives falls 20 to 28 ps
       faster than it rises, so the high phase at its output is 7.985 to
       7.994 ns at G2, and at the registers down to 7.57 ns at ss. The
       rate-switch test measures at the NAND output, as finding R6 states,
       where it passes by 1.5 to 11 ps.
     - medium
     - None on this layout. Release 1.1 has the same root buffer. The
       phase at the registers is listed as a known weakness.
     - ``make rate-switch`` at the mux output.
   * - C7
     - About 130 gate clones a store give more taps and trunks than a root
       of four can drive.
     - medium
     - The record gives the counts per domain (clk_core 1,253 nodes below
       79 taps and two trunk levels), and the root drives up to six.
     - ``make trees`` log.
   * - C8
     - An sdlclkp_4 reaches 150 ps at tt at 46 fF, and at the 45 fF cap
       leaves 2 ps for the wire's resistance.
     - low
     - Gated leaves capped at 40 fF.
     - Sign-off's clock-pin slew at tt.

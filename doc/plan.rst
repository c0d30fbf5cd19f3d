lokrum_dlc specification
========================

lokrum_dlc is the baseband-side DigRF v4 link controller of a private-LTE
terminal baseband. It sits between the baseband DSP and the on-chip M-PHY,
which does the 8b10b coding and serialization. The block is one flat layout on
sky130hd with about 36,000 cells and six SRAM macros, signed off at a 75 MHz
core clock at ss, 1.60 V, 100 C, in the modes g2, g1 and shift.

On the transmit side the DSP streams IQ samples of up to eight carriers. We
pack them into DigRF data frames and send them on one 32-bit RMMI TX lane,
together with register-write and read-request control frames from the AHB-Lite
register file and timed trigger words that fire when the link timer reaches
their time. On the receive side two RMMI RX lanes bring data frames and read
responses. Data frames are unpacked onto a 128-bit AXI4-Stream, and read
responses are matched to their requests by the read scoreboard.

Ports, registers, resets and the outcome of requests that meet are given in
the companion document *lokrum_dlc interface*, which is the authority for
everything seen at the ports.


Framing
-------

Every lane word has 32 bits and four K flags (``rmmi_*_k[3:0]``), one per
byte. Byte 3 (bits 31:24) is sent first. A frame starts with a word whose byte
3 is a K symbol and whose other bytes are data (K flags ``1000``). The start
symbols are the following.

========  =======  ================================================
Symbol    Byte 3   Frame
========  =======  ================================================
K27.7     0xFB     data frame, header then 24 payload words
K28.2     0x5C     control frame (TX only), two or three words
K28.3     0x7C     read response (RX only), two words
K28.6     0xDC     trigger word (TX only), one word
K30.7     0xFE     abort, ends a cut data frame (one word)
K28.5     0xBC     idle fill, all four bytes, K flags ``1111``
========  =======  ================================================

A data frame carries 32 samples of one carrier. Its header holds the carrier
in bits 23:21, zero in bits 20:16, the carrier's sequence number in bits 15:8
and the payload length in words (24) in bits 7:0. Four 24-bit samples are
packed into three payload words with the first sample in the most significant
bits, so a group of samples s0 to s3 gives the words ``{s0, s1[23:16]}``,
``{s1[15:0], s2[23:8]}`` and ``{s2[7:0], s3}``. The sequence number counts the
frames of each carrier modulo 256, starting at 0 after reset.

A control frame header holds the frame type in bits 23:20, a read tag in bits
19:16 and zero in bits 15:0. A register write (type 1) is three words: the
header, the register address and the data. A read request (type 2) is two
words: the header with its tag and the register address. The transceiver
answers a read with a response frame: a header with the echoed tag in bits 3:0
(bits 23:4 zero), then the data word. The header bits that are given here as
zero (data header bits 20:16, response header bits 23:4) are ignored on
receive.

A trigger word carries the 24-bit trigger message in bits 23:0. The abort
word has zero in bits 23:0. Payload words and the second and third words of
control and response frames have all K flags clear.

On RMMI TX, ``rmmi_tx_burst`` is high in the cycles in which
``rmmi_tx_data`` holds a frame word, and only then. When the lane has
nothing to send it drives the idle word with ``rmmi_tx_burst`` low. A data
frame may be suspended between any two of its words by trigger words and
whole control frames, and resumes with its next word.


Units
-----

==========================  ==========  ==============================================
Unit                        Clock       Function
==========================  ==========  ==============================================
dlc_tx_ingress              clk_core    TX stream slave, skid buffer, format checks
dlc_carrier_asm (x N)       clk_core    4:3 packer, double payload store, header
dlc_tx_frame_writer         clk_core    round-robin over full stores, TX FIFO writes
dlc_trig_queue              two clocks  8-entry trigger queue, clk_core to clk_link
dlc_link_timer              clk_g2      24-bit free-running link timer
dlc_tx_lane                 clk_link    word scheduling, rate handover, TX pins
dlc_link_clock              clk_g1/g2   glitch-free clk_link mux
dlc_rx_lane (x 2)           clk_rx      frame parse, lane FIFO and response writes
dlc_rx_unpack (x 2)         clk_core    3:4 unpacker, beat assembly, sequence check
dlc_rx_merge                clk_core    RX stream master, beat interleave
dlc_ahb_regs                hclk        AHB-Lite slave, registers, counters, irq
dlc_ctl_framer              hclk        control frames into the control FIFO
dlc_read_scoreboard         hclk        tags, order and timeout checks, read results
dlc_fifo_sram               two clocks  frame FIFO on SRAM wrappers
dlc_reset_bridge            two clocks  reset carried between the sides of a FIFO
dlc_event_counter           any         Gray-coded event counter read from hclk
==========================  ==========  ==============================================

The wrappers are dlc_sram_512x32, dlc_sram_256x32, dlc_clock_gate,
dlc_clock_mux, dlc_link_test_mux, dlc_sync and dlc_reset_sync. N is the
parameter NUM_CARRIERS (4 to 8) of ``lokrum_dlc``.


Transmit
--------

Samples from the TX stream pass three clk_core units on their way to the TX
sample FIFO. ``dlc_tx_ingress`` receives the stream and hands each beat to the
assembler of its carrier. Each ``dlc_carrier_asm`` collects 32 samples of its
carrier in one of two payload stores. ``dlc_tx_frame_writer`` takes the full
stores round-robin and writes each frame as 13 rows of 64 bits. On the other
side of the FIFO, ``dlc_tx_lane`` sends one word in every clk_link cycle and
places trigger words and control frames between the payload words.

Ingress
~~~~~~~

The ingress holds up to two beats, a head entry and a skid entry. The head
entry drives the assembler inputs straight from its flip-flops.
``sample_valid`` has one bit per carrier, ``sample_data`` holds sample A in
bits 23:0 and sample B in bits 47:24, ``sample_two`` says that B is present,
and ``sample_last`` copies tlast. The beat leaves when the ``sample_ready`` of
its carrier is high. A new beat goes into the head entry when the head is
empty or leaving, and into the skid entry otherwise. Bits 31:24 and 63:56 of
tdata are not stored.

s_axis_tready is a register that is high when the skid entry is empty and
the core is out of reset (it stays low in the first cycle after the core
reset's release), so no logic lies between the stream port and the
assemblers' ready.
The skid entry fills only while the head beat waits, and the head beat waits
only while its carrier has both stores full. Beats of other carriers queue
behind a stalled head beat.

A beat whose tdest is at or above NUM_CARRIERS, or whose tkeep is neither
0xFF nor 0x0F, is taken into the buffer like any other. When it reaches the
head it leaves in one cycle without reaching an assembler, and
``format_error`` pulses in the next cycle. This holds wherever the beat falls,
also inside a frame or a discard, and its tlast has no effect.

Carrier assembler
~~~~~~~~~~~~~~~~~

Each assembler counts the samples of its carrier's current frame and applies
the frame rules of *lokrum_dlc interface*, section Transmit stream. An error
pulses ``format_error`` once, and a dropped partial frame leaves nothing
behind.

A store has 32 slots of 24 bits, and sample k of a frame is written to slot
k. Laid end to end with slot 0 in the top bits, the slots form the 24
payload words in the packing of section Framing. The 4:3 packing therefore
costs no logic, because it is only the order in which the slots are read
out. A beat writes one even and one odd slot. When the count is even, sample
A goes to the even slot and sample B to the odd one, and when it is odd they
swap. Every slot therefore takes its data from one of two 24-bit lanes, and
the stores need no wider multiplexer.

Each store has a clock gate (``dlc_clock_gate``), whose enable is
high in the cycles in which that store takes a beat. The 1,536 store
flip-flops of an assembler see clock edges only while their store fills. The
store and row registers have no reset, since nothing reads them before a
frame has been written.

Two flags track the stores. ``read_store`` names the store that the writer
reads next, and ``stored`` counts the full stores (0 to 2). The store being
filled is ``read_store`` when ``stored`` is even and the other store when it
is odd. Finished frames therefore leave in the order in which they were
filled. ``sample_ready`` is a register that is low while both stores are
full and during reset. ``frame_ready`` is high while the carrier holds a
full store.

The writer drives ``frame_row_index``. Each assembler registers the row that
this index selects from its ``read_store``, and the row appears on
``frame_row`` one cycle later. Word 0 is the header and words 1 to 24 are the
payload.

=======  =================  =================
Row      Bits 31:0          Bits 63:32
=======  =================  =================
0        header             word 1
1 to 11  word 2r            word 2r + 1
12       word 24            zero
=======  =================  =================

For example, row 1 holds ``{s1[15:0], s2[23:8]}`` in its low half and
``{s2[7:0], s3}`` in its high half. Rows 13 to 15 are never asked for and
read as zero. The header is that of section Framing, with the carrier set by
the assembler's parameter CARRIER. The sequence number steps by one when the
writer releases the store. A frame that is written twice, because a flush
cut the first attempt, therefore carries the same number both times.

Frame writer
~~~~~~~~~~~~

The writer's ``fifo_open``, ``fifo_free`` and ``fifo_commit`` are wr_open,
wr_free and wr_commit of the TX sample FIFO. The writer waits in its idle
state until some carrier has a full store, the FIFO is open, and
``fifo_free`` is at least 13. It then takes the first
carrier with ``frame_ready`` after the carrier it served last, and reads the
13 rows on consecutive cycles. Each row is registered once more in the writer
and reaches the FIFO two cycles after its index, with ``fifo_commit`` on the
last row. The store is released in the cycle after the commit, and the writer
is idle again one cycle later.

=======  ========================  =====================================
Cycle    Writer                    At the FIFO
=======  ========================  =====================================
0        idle, carrier chosen
1 to 13  rows 0 to 12 requested
3 to 15                            rows 0 to 12 written
15                                 ``fifo_commit`` with row 12
16       ``frame_release`` pulse
17       idle, next choice
=======  ========================  =====================================

``fifo_free`` is therefore sampled no earlier than two cycles after the
writer's last write, and the FIFO may derive it from a register. At the next
choice the carrier just released already shows its new ``frame_ready``.

If the FIFO is closed in any cycle between the first row request and the
commit, the writer cancels the rows still in its pipeline and returns to idle
without releasing the store. The frame stays in its store and is written
again, whole, once the FIFO has reopened with room. A commit counts only when
the FIFO is open in its cycle. The FIFO is closed in every cycle of a flush,
so the writer has no flush input. A PHY reset therefore loses no samples in
the assemblers, while the frames already committed to the FIFO are emptied
with it.

A core reset clears the ingress, all assemblers and the writer. Beats in the
skid buffer, partial frames and full stores are lost, and all sequence
numbers return to 0.

TX lane
~~~~~~~

``dlc_tx_lane`` loads one word into the RMMI TX output register in every
clk_link cycle. It chooses the word by the priority below, and the choice,
the trigger compare and the output register all settle in that one cycle.

========  ============================================  =========================================
Priority  Word                                          Chosen when
========  ============================================  =========================================
1         next word of a control frame already started  always, so a control frame is never cut
2         trigger word ``{K28.6, message}``             the queue head has been reached and no
                                                        handover has passed its select
3         control header ``{K28.2, header[23:0]}``      a frame is staged whole and the lane runs
4         abort word ``{K30.7, 0}``                     a flush cut a data frame and the lane runs
5         payload word                                  the word buffer holds a word, the lane
                                                        runs and tx_flush is low
6         idle fill                                     otherwise, with rmmi_tx_burst low
========  ============================================  =========================================

The lane runs while no rate handover is under way (section Rate change). A
data frame is therefore suspended at the next word by a trigger, by a control
frame or by a handover, and resumes with its next word. The lane sets byte 3
of a data header to K27.7 and byte 3 of a control header to K28.2 itself.
Only bits 23:0 of those words are taken from the FIFOs.

Pipeline
^^^^^^^^

Payload rows and control words come from SRAM FIFOs with a read latency of
two cycles, so the lane reads them ahead into registers. The trigger head is
compared with the link timer in the cycle in which the word is chosen.

=============  ===========================================  ===========================================  ==========================
Cycle          Payload                                      Control frame                                Trigger
=============  ===========================================  ===========================================  ==========================
t              row requested (tx_rd_en)                     header requested                             head and timer compared,
                                                                                                         word chosen
t + 1          FIFO registers the address, macro reads      word 1 requested                             word on the pins
               after the falling edge
t + 2          row in the capture register, written into    header arrives, word 2 requested if the
               the word buffer behind the words that stay   type is a register write, frame released
t + 3          earliest cycle in which its first word is    word 1 arrives, a read request is staged
               chosen
t + 4          earliest cycle with that word on the pins    word 2 arrives, a register write is staged
t + 5                                                       earliest cycle with the header chosen
=============  ===========================================  ===========================================  ==========================

The word buffer holds five 32-bit words. Slot 0 always holds the oldest word
and feeds the output multiplexer straight from its flip-flops. When a word
leaves, the others move down one slot, and an arriving row lands right behind
the words that stay. A row is requested when the words held, the words of the
rows in flight and the words of the next row come to five or less. Row 12 of
a frame counts as one word.

The request is decided from registers alone. tx_rd_en reaches the macro's
chip select through one gate in ``dlc_fifo_sram``, and the word that leaves in
the same cycle depends on the trigger compare, so counting that word would put
the compare in front of the chip select. The request therefore does not count
it, and the fifth word makes up for it. With four words the buffer runs dry in
steady state (section Protocol models). With five, the lane sends one word in
every cycle, also across frame boundaries, as long as the FIFO holds the next
frame. The next frame's row 0 may be requested in the cycle after the release
of row 12, since rd_frames shows the release from that cycle on.

A control frame is requested only when its staging registers are empty. The
header and word 1 are requested on consecutive cycles. The header's type (bits
23:20) decides whether word 2 is requested, since a register write (type 1)
has three words and every other type two, and the frame is released in that
cycle. The frame is staged once its last word has arrived. Its header is
chosen when the lane runs and no trigger has been reached, and the other words
follow on consecutive cycles whatever else is waiting.

Flushes and resets
^^^^^^^^^^^^^^^^^^

==============================  ==================================================================
Event                           Lane
==============================  ==================================================================
tx_flush                        drops the word buffer, the rows in flight and its row position,
                                chooses no payload word in that cycle, and marks an abort if the
                                data frame on the lane has started and not ended
abort marked                    sends one abort word in the payload slot before any later payload
                                word and counts it in TX_ABORTS
ctl_flush                       drops a frame that is not yet staged whole, also one whose last
                                word arrives in the flush cycle, and keeps a staged frame, which
                                is sent whole
phy_rst_n                       returns to idle with rmmi_tx_burst low, rmmi_tx_rate 0 and clk_g1
                                selected, and clears TX_ABORTS and TRIG_LATE
==============================  ==================================================================

The staging registers are not cleared by a flush of the control FIFO, and
hresetn therefore cannot cut a control frame that the lane has staged. A
frame on the lane at phy_rst_n is cut without an abort word, since the PHY
is reset by the same pin. After the reset the lane runs at G1 and then hands
over to the rate that CTRL.RATE asks for. A reset of the PHY side at G2 with
CTRL.RATE still 1 therefore ends with a normal handover back to G2.

Trigger timing
~~~~~~~~~~~~~~

Triggers wait in ``dlc_trig_queue``, an 8-entry dual-clock register queue,
and the lane compares the head of the queue with the link timer (section Link
timer) in every clk_link cycle. The rules that a trigger source must keep are
stated in *lokrum_dlc interface*, section Trigger stream. This section derives
them.

Match and latency
^^^^^^^^^^^^^^^^^

A trigger with time T has been reached when ``(timer - T) mod 2**24`` is below
2\ :sup:`23`. A time up to 2\ :sup:`23` ticks (134 ms) ahead of the timer is
therefore waited for, and any other time is taken as past. The timer comes
straight from its clk_g2 register, and the SDC times the path as a synchronous
clk_g2 to clk_link path. The lane therefore sees the timer value that was set
one clk_g2 period before the clk_link edge, also at G1, where a clk_link edge
falls on every other clk_g2 edge.

The match edge M of a trigger is the clk_g2 rising edge after which the timer
equals T, which is edge T + 2 after phy_rst_n rises (section Link timer). The
trigger word is on the pins after the clk_link edge t_word that loads it, and
the trigger's latency is

``L = ceil((t_word - t_M) / T_link)``

with T_link the clk_link period at t_word. This is what the testbench
measures, from the ports alone.

If the word is loaded on edge E, the lane chose it with the timer at T + k, a
value set by the clk_g2 edge one period before E. So E - t_M is k + 1 clk_g2
periods, and with n ticks in a clk_link cycle (1 at G2, 2 at G1)

``L = ceil((k + 1) / n)``.

A trigger is first seen as reached with k = 0 at G2, or k = 0 or 1 at G1. If
it then waits d cycles, k grows by n each cycle, and in both cases L = d + 1.
A trigger at the head of an idle lane leaves at once, with L = 1.

Late count
^^^^^^^^^^

L > 5 holds exactly when k + 1 > 5n, that is when k is at least 5 at G2 or at
least 10 at G1. The lane counts a trigger in TRIG_LATE when, in the cycle in
which its word is chosen, ``(timer - T) mod 2**24`` is at least 5 times the
ticks per cycle of the current rmmi_tx_rate. The count is therefore exact for
all triggers, also for those that break the rules below.

Spacing and the bound
^^^^^^^^^^^^^^^^^^^^^

While the lane runs, only two things can hold a reached trigger back. One is
the rest of a control frame that started before the trigger was reached, which
takes at most two cycles since control frames have at most three words. The
other is triggers ahead of it in the queue, one cycle each. A trigger reached
in the same cycle as a control frame's first word wins, by priority. If
trigger i is reached s cycles after trigger i - 1, its wait d\ :sub:`i` is at
most max(2, d\ :sub:`i-1` + 1 - s). With s of at least one cycle the wait
stays at 2 or less, and L is at most 3.

Two triggers are reached in different cycles when their times are at least
two ticks apart, at G1 as well as at G2. The minimum trigger spacing is
therefore 2 ticks. The bound of five cycles leaves room for triggers closer
than that. By the same recursion, a trigger that keeps the spacing after one
that left within five cycles leaves within five cycles itself. For example,
four triggers with the same time, reached while a three-word control frame has
just started, leave 3, 4, 5 and 6 cycles after their match, and the fourth is
counted late.

Lead time
^^^^^^^^^

A trigger is in the queue from the clk_core edge that takes it. The write
pointer then passes the two stages of a clk_link synchronizer and one more
register, and the lane sees the trigger at the head from that register's edge
on. That edge comes at most three clk_link cycles after the trigger was
taken, or four when a stage resolves late, which is at most 8 ticks at G1 and
4 ticks at G2.

A trigger keeps the bound only if the lane sees it by its match. The lead time
is set to 10 ticks (160.3 ns), which leaves 2 ticks over the 8 of G1. A
trigger taken on trig_* at least 10 ticks before its match edge keeps the
bound. A trigger taken later leaves as soon as it is seen, and is counted late
if its L is above 5.

A rate change needs a lead time too, since the handover looks only at the
head of the queue (section Rate change). The CTRL.RATE request passes two
clk_link synchronizer stages, and the lane checks the queue one cycle later at
the earliest, more than two clk_link cycles after the end of the write's data
phase. A trigger taken at least 10 ticks before the end of that data phase is
seen at most 8 ticks later. It is then at the head, or behind an earlier
trigger, when the handover first checks the queue. The lead time before a
rate change is therefore also 10 ticks. A trigger taken later may find that
the handover has passed its select, and then waits until the lane runs again.

In all, a trigger leaves within five cycles of its match when it is taken at
least 10 ticks before its match edge, its time is at least 2 ticks after that
of the trigger before it, that trigger left within five cycles, and it is
not taken between 10 ticks before the end of a CTRL.RATE write's data phase
and the end of the handover that the write starts. When every trigger keeps
these rules, each leaves within three cycles.


Receive
-------

Each RMMI RX lane has a lane unit (``dlc_rx_lane``) on clk_rx. It
registers the lane at the pins, checks each frame and writes the data frames
that pass into its 512x32 lane FIFO as whole frames of 25 words. Lane 0 also
writes read responses into the response FIFO. On clk_core each lane FIFO has
its own unpacker (``dlc_rx_unpack``), which reads the frames back, checks the
sequence numbers and turns every three payload words into one beat of four
samples. The merger (``dlc_rx_merge``) interleaves the beats of the two
unpackers on the RX stream. Since each carrier is mapped to one lane, the
frames of a carrier keep their order.

Lane unit
~~~~~~~~~

rmmi_rxN_data, rmmi_rxN_k, rmmi_rxN_valid and rmmi_rxN_err are registered on
the first clk_rx edge with no logic in front. A word with rmmi_rxN_valid low
is skipped everywhere, also inside a frame, and its other pins are ignored.

A word with K flags ``1000`` and K27.7 in byte 3 starts a data frame, and one
with K28.3 in byte 3 starts a read response. These are the start words. Any
other word with a K flag set (an abort word, idle fill, or a control or
trigger symbol) cuts the frame that it falls in. Outside a frame such words
and payload words are ignored.

The unit is always outside a frame, in a data frame or in a response. The
table gives the outcome of each case and the counter that counts it.

======================================================  ===================================  ===============
Case                                                    Outcome                              Counter
======================================================  ===================================  ===============
Data header that passes every check                     frame written and committed          none
Data header with rmmi_rxN_err high                      frame dropped                        RXn_DROPS
Length field (bits 7:0) not 24                          frame dropped                        RXn_DROPS
Carrier (bits 23:21) at or above NUM_CARRIERS           frame dropped                        RXn_DROPS
LANE_MAP maps the carrier to the other lane             frame dropped                        RXn_DROPS
Header checks passed, lane FIFO closed or without room  frame dropped whole                  RXn_OVERFLOWS
Word in a frame with rmmi_rxN_err or a K flag           frame dropped, a data frame rewound  RXn_DROPS
Response header on lane 0                               response written when complete       none
Response on lane 0, response FIFO without room          response dropped                     RX0_OVERFLOWS
Response header on lane 1, rmmi_rx1_err low             response dropped                     RESPONSES_LANE1
Response header with rmmi_rxN_err high                  response dropped                     RXn_DROPS
Far side of the FIFO reset during the frame             frame abandoned                      none
Other word outside a frame                              ignored                              none
======================================================  ===================================  ===============

The header checks come before the room check, so a data header that fails a
check counts in RXn_DROPS also when the lane FIFO is full or closed. For
example, a lane-1 header in the first clk_rx cycles after phy_rst_n rises,
while the lane's copy of LANE_MAP still reads 0, counts in RX1_DROPS.

A start word that cuts a frame is checked as a header in the same cycle, so
that it can start the next frame at once. When it is dropped itself, that
word causes two drops. The second reaches RXn_DROPS one clk_rx cycle after
the first, since the event counter steps by one per cycle. The words that
follow a dropped or abandoned frame are ignored until the next start word.

For example, a data frame whose payload word 10 arrives with rmmi_rxN_err
high counts one drop, and its remaining 14 payload words are ignored. A new
K27.7 header in place of payload word 10 counts one drop for the cut frame and
starts the new frame. If that header names a carrier of the other lane, two
drops are counted.

A frame is accepted only if it fits whole. The lane FIFO's wr_free counts the
unit's own writes from the cycle after each write, and up to two rows may
still sit in the unit's write registers. A data frame is therefore accepted
when, at its header, the lane FIFO is open and wr_free is at least 25 plus the
number of rows still held in the write registers. A response is accepted when
the response FIFO is open and its wr_free is at least 2 plus the rows still
to be written.

The header and the payload words are written as received, and the header row
keeps K27.7 in bits 31:24. A word is written two clk_rx cycles after the
edge that registers it at the pins, and the last payload word carries the
commit. A cut frame is removed with wr_rewind, which is not given in the
same cycle as wr_en. When a frame is cut by the header of the next frame,
the rewind goes first and the new header waits in a lag register. The words
of that frame are then written one cycle later than usual, until the first
clk_rx cycle in which no word is written.

Lane 0 holds a response header until its data word has arrived. It then
writes the header and the data word into the response FIFO on two
consecutive cycles and commits with the second. A cut response has written
nothing, and the response FIFO needs no rewind. Lane 1 writes no responses.

When wr_flush of the lane FIFO is high, the far side has been reset and the
FIFO is empty. The unit abandons the data frame in progress without counting
it and waits for the next start word. wr_flush of the response FIFO does the
same for a response in progress.

Bits 0 to NUM_CARRIERS-1 of LANE_MAP are synchronized into clk_rx, each by a
separate two-stage dlc_sync, and reset to 0 with phy_rst_n. The higher bits
are not used. A change of LANE_MAP takes effect at the headers two or three
clk_rx cycles later.

Unpacker
~~~~~~~~

The unpacker reads whole frames. It starts a frame only when rd_frames is not
zero, requests its 25 rows and gives rd_release with the request of the 25th
row. It may start the next frame in the following cycle, since rd_frames
shows the release from that cycle on. Read data arrives two cycles after the
request.

Read requests are limited by six word slots, three in a hold register and
three in the beat register. A word takes a slot from its request until it
leaves the hold. A request is given only while fewer than six slots are in
use, counting the requests of the last two cycles and counting the beat
register as three slots unless the merger takes its beat in the same cycle.
This keeps every requested word safe however long the merger stalls. It
still allows one request per clk_core cycle as long as each beat is taken in
the cycle after it is offered.

The header sets the carrier and the sequence number of the frame. One cycle
later the sequence number is compared with the carrier's expected value. A
mismatch counts once in RXn_SEQ_ERRORS, and in either case the expected value
becomes the received number plus 1 (modulo 256). The expected values are 0
after core_rst_n and are not changed by a flush, so the check also covers
frames lost to a reset of the PHY side. Each unpacker keeps its own expected
value for each carrier, so the first frame of a carrier that has moved to the
other lane is compared with that lane's value.

Payload words 3j+1, 3j+2 and 3j+3 of a frame form beat j (j from 0 to 7).
Sample i of the beat is bits 95-24i down to 72-24i of the 96 bits that the
three words make up, sign-extended to bits 32i+31:32i of ``beat_data``. The
beat has ``beat_dest`` set to the carrier and ``beat_last`` high for beat 7.
The third word of a group goes straight into the beat register when it is
free, so a beat is offered in the cycle after its third word arrives. An
offered beat is held until ``beat_ready``.

When rd_flush comes, the unpacker drops the words it holds and the rest of
the frame it is reading, and waits for a new frame. If the last beat that it
loaded into the beat register did not have ``beat_last`` high, one abort beat
follows that beat. The abort beat has ``beat_abort`` and ``beat_last`` high,
zero data and the carrier of the cut frame in ``beat_dest``. For example, if
beats 0 to 2 of a frame have been offered when the PHY side is reset, the RX
stream shows beats 0, 1 and 2 and then the abort beat with tkeep 0x0000.

Merger
~~~~~~

The merger has an output register that drives the m_axis ports and a skid
register behind it. beat0_ready and beat1_ready depend only on the skid
register and the two ``beat_valid`` inputs, and not on m_axis_tready. The
unpackers therefore see no path from the port. When both unpackers offer a
beat, the merger takes them in turn. A beat taken in one cycle is on m_axis
in the next cycle, or later if m_axis_tready is low. With m_axis_tready high
the merger moves one beat per cycle. tkeep comes from a single register bit,
and bits 32i+31:32i+24 of tdata copy bit 32i+23.


Control and registers
---------------------

Three units run on hclk. ``dlc_ahb_regs`` is the AHB-Lite slave and holds the
registers, ``dlc_ctl_framer`` turns RF_WRITE and RF_READ into control frames
in the control FIFO, and ``dlc_read_scoreboard`` follows each read from its
request to its result.

Register file
~~~~~~~~~~~~~

The address phase is registered, and the response is decided there. Since
only this slave writes the control FIFO, the FIFO's room can only grow
between the address phase and the data phase, so a request accepted in the
address phase always fits. RF_WRITE and RF_READ reach the framer in the data
phase, together with ahb_hwdata. ahb_hrdata shows the register of the last
accepted address phase in every cycle.

The hclk reset is released by a two-stage synchronizer, and ahb_hreadyout is
held low until the register file is out of reset. A master that is connected
straight to ahb_hreadyout, as the testbench is, therefore waits with its first
address phase instead of losing it. In a bus matrix the first transfer to the
block must start after ahb_hreadyout has risen.

Control frames
~~~~~~~~~~~~~~

The framer queues each accepted RF_WRITE or RF_READ as a whole frame. It
writes the frame at the head of the queue into the control FIFO one word per
cycle on consecutive cycles, with wr_commit on the last word. The TX lane
therefore sees only whole frames. A frame that is accepted while the queue
is empty reaches the FIFO one cycle after its data phase.

==========  =======================================  =================================
Word        Register write (type 1)                  Read request (type 2)
==========  =======================================  =================================
0           {K28.2 (0x5C), 0x1, 0x0, 0x0000}         {K28.2 (0x5C), 0x2, tag, 0x0000}
1           RF_ADDRESS                               address written to RF_READ
2           data written to RF_WRITE
==========  =======================================  =================================

The header word holds the K28.2 code in bits 31:24 as it goes on the lane.
The TX lane takes bits 23:0 of the header and sets byte 3 and the K flags
``1000`` itself. The frame length follows from the type.

The AHB bus can bring one request per cycle while a frame takes two or three
cycles to write, so the queue holds four frames. A request is taken when the
FIFO is open and not flushing, fewer than four frames wait (counting the one
in its data phase), and wr_free is at least the rows of all waiting frames not
yet written plus the new frame's (3 for RF_WRITE, 2 for RF_READ).
STATUS.CTL_FULL is high when an RF_WRITE would be refused. For example, in a
unit simulation with the link running, 14 of 20 back-to-back requests were
taken (eight RF_WRITE, six RF_READ, then six pairs of RF_ADDRESS and
RF_WRITE), and the other six got ERROR.

While the control FIFO is closed or flushing after a reset of either side,
the framer drops its queue and any request in its data phase, since the FIFO
drops every uncommitted row then. Reads among them fail with CAUSE 3 in the
scoreboard, which sees the same flush.

Read scoreboard
~~~~~~~~~~~~~~~

The scoreboard has 16 entries, used in request order. An accepted read takes
the entry at the tail, and its tag is the index of that entry. An entry
stays taken until software reads the result, and outstanding reads and
queued results together therefore number 16 at most. Each entry holds the
read's deadline (the hclk time stamp at acceptance plus READ_TIMEOUT) while
the read is outstanding, and its data once it has completed. The entry
stores are clock gated by entry.

The response FIFO is read as two-row frames, header then data, one frame
every two cycles. The header's bits 3:0 hold the tag. Only the oldest
outstanding read is checked.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event in one cycle
     - Outcome
   * - Response with the oldest read's tag
     - The read completes with the response data.
   * - Response with another tag
     - CAUSE 2 failure. The response is dropped and counted in
       READ_ORDER_ERRORS.
   * - Response while no read is outstanding, during a hold, or with a link
       reset
     - The response is dropped and counted in RESPONSES_DROPPED.
   * - Oldest read's deadline reached, no response
     - CAUSE 1 failure, counted in READ_TIMEOUTS.
   * - Control FIFO or response FIFO flush
     - CAUSE 3 failure, also with no read outstanding.
   * - Read in its data phase during a hold or with a failure
     - The read is taken and fails at once with the failure's cause.

A failure fails all outstanding reads with the same cause, in that cycle. A
read can reach its data phase just after a failure, since the decision was
taken in its address phase. Its frame may still leave, so it takes a tag and
an entry, fails at once and extends the hold as a read that failed.

After a failure READ_HOLD is set and RF_READ is refused for the time that
*lokrum_dlc interface*, section Read results, gives. The scoreboard keeps the
latest deadline among the reads accepted since no read was outstanding,
completed ones included, and ends the hold one READ_TIMEOUT after it. A
failure during a hold can only move that deadline later. After hresetn the
deadlines of earlier reads are lost, and the hold then lasts two
READ_TIMEOUT intervals of the reset value, 2048 cycles, counted from the
reset. A READ_TIMEOUT write or a failure in that time does not end it
earlier.

With this rule a response that reaches the scoreboard less than two
READ_TIMEOUT intervals after its read was accepted is either taken by its
own read or dropped. A later response meets a later read, where the tag
check fails that read with CAUSE 2, unless the number of reads in between is
a multiple of 16 and the tags agree. READ_TIMEOUT must therefore be set
above the longest round trip through the control FIFO, the link and the
transceiver, and no response may take twice as long. After hresetn the bound
is two intervals of the reset value. A response to a read from before the
reset must therefore arrive within 2048 cycles of the reset, even if
READ_TIMEOUT had been raised. Section Protocol models shows why the hold is
this long.


Frame FIFO
----------

Every crossing of samples and frames goes through a dual-clock FIFO on SRAM
macros. Port 0 of each 1rw1r macro is the write port and port 1 the read
port, each on its own side's clock.

=====================  ===========================================  ==========  ==========
FIFO                   Macros                                       Write side  Read side
=====================  ===========================================  ==========  ==========
TX samples             2 x sky130_sram_2kbyte_1rw1r_32x512_8        clk_core    clk_link
RX lane 0, RX lane 1   1 x sky130_sram_2kbyte_1rw1r_32x512_8 each   clk_rx      clk_core
control frames         sky130_sram_1kbyte_1rw1r_32x256_8            hclk        clk_link
read responses         sky130_sram_1kbyte_1rw1r_32x256_8            clk_rx      hclk
=====================  ===========================================  ==========  ==========

``dlc_fifo_sram`` holds 2\ :sup:`ADDR_BITS` rows of 32 or 64 bits on one or
two macros, and carries whole frames. Read data leaves a macro about 3 ns
after the falling edge of the read clock. It is captured in a register at
the macro's pins on the next rising edge, with no logic in between.

=================  ====  =======================================================
Signal             Dir   Meaning
=================  ====  =======================================================
wr_open            out   both sides are out of reset and no flush is pending,
                         and writes, commits and rewinds are ignored while it
                         is 0
wr_flush           out   high for at least one cycle after the read side was
                         reset, while the FIFO is empty and uncommitted rows
                         are gone
wr_free            out   rows that can still be written, counting uncommitted
                         rows
wr_en, wr_data     in    write one row
wr_commit          in    publish every row written so far as one frame, also
                         together with the last row's wr_en
wr_rewind          in    discard the rows written since the last commit
rd_open            out   as wr_open, on the read side
rd_flush           out   high for at least one cycle after the write side was
                         reset, when the reader drops its partial frame
rd_frames          out   committed frames that the reader has not released
rd_en              in    read the next row
rd_release         in    the reader has requested the last row of a frame,
                         also together with that row's rd_en
rd_valid, rd_data  out   the row requested two cycles earlier, captured at
                         the macro's pins, with rd_valid 0 while rd_open is 0
=================  ====  =======================================================

The reader knows each frame's length from its header and requests only rows
of counted frames. The committed-frame count crosses to the read side as a
Gray code that steps by one for each frame, and the read pointer crosses to
the write side as a Gray code that steps by one for each row. No pointer
that jumps by a whole frame crosses a clock boundary.

A write, commit or rewind takes effect at the write-clock edge that ends its
cycle, and wr_free counts the write from the next cycle. The row reaches the
macro one write cycle later from registers, and the committed-frame count
steps on that same edge. A rewind in the same cycle as wr_en discards that
row too. A rewind in the same cycle as wr_commit is ignored, and the two must
not be given together.

rd_frames and wr_free have ADDR_BITS + 1 bits, so rd_frames can count a FIFO
full of one-row frames and wr_free reaches 2\ :sup:`ADDR_BITS` when the FIFO
is empty. The crossings take the following times.

=====================================  ===========================================
Event                                  Seen on the other side
=====================================  ===========================================
release                                rd_frames lower in the next read cycle
commit                                 rd_frames higher at the fourth read-clock
                                       edge after the count steps
row requested in read cycle t          wr_free higher at the fourth write-clock
                                       edge after the read edge that ends cycle
                                       t + 1, which captures the row's data
=====================================  ===========================================

Each crossing takes one edge more when a synchronizer stage resolves late.

The macro's read port is enabled by rd_en and rd_open through one gate, so
that the macro reads only the rows that are asked for. All its other inputs
come from registers. rd_data changes in every cycle and is meaningful only
while rd_valid is 1. While a side is closed its requests are ignored,
wr_free and rd_frames read 0 and rd_valid is 0. A side closes only together
with a flush or at the reset of that side. A flush is high only while its
side is closed, and the FIFO is empty then. rd_valid is therefore low during
rd_flush.


Carried resets
--------------

A reset on either side of a FIFO empties it. ``dlc_reset_bridge`` carries
the reset of each side to the other as a request that is synchronized on
both edges, held at the source until the far side has seen it, and used
there as a synchronous clear. Both sides stay closed until both have
finished. A side that is running therefore does not see a foreign reset
assert asynchronously. The trigger queue uses the same bridge.

Each side keeps three flags. The request is raised by the reset of that side
and held until the far side acknowledges it. The flush copies the far side's
request, and it is also the acknowledge. The done flag is set once the
side's request and the acknowledge have both fallen. A side opens when it is
done, sees the far side done and has no far request. With two-stage
synchronizers, a reset of side X proceeds as follows, counting edges of the
named clock.

==============================================  ====================================
Step                                            When
==============================================  ====================================
Y closes and raises its flush                   3rd Y edge after X's reset asserts
X's request falls                               3rd X edge after Y's flush rises,
                                                but not before X's release
Y's flush falls                                 3rd Y edge after X's request falls
X opens                                         3rd X edge after Y's flush falls
Y opens                                         3rd Y edge after X is done
==============================================  ====================================

A late synchronizer stage adds one edge to a step. For a reset longer than a
few far-side cycles, X opens about 6 X cycles plus 3 Y cycles after its
release, and Y opens about 6 X cycles plus 6 Y cycles after X's release. For
the TX sample FIFO at G1 (clk_core 13.333 ns, clk_link 32.051 ns), unit runs
of a core reset measured 10 to 13 clk_core edges, and the link side reopened
6 to 8 clk_link edges after core_rst_n was released.

The flush is high for at least one cycle. Because the request is held until
it is acknowledged, a reset shorter than one far-side cycle is still carried.
A side that is reset again during its handshake may cause the other side
to see a second flush while it is still closed and empty. Frames committed
after the reset side has reopened are kept.

Note that a side can open within three cycles of its clock after the far
side's reset asserts, before it can know of it. It then closes and flushes at
once. wr_free or rd_frames may be meaningless in those cycles, and anything
written or read in them is discarded.

A reset also clears its side's pointers at once, and a cleared pointer
reaches the far side through its two synchronizer stages as early as the
request does. No side may act on such a pointer before it closes. The SRAM
FIFOs register the synchronized count and pointer twice more before rd_frames
and wr_free use them, so both stay meaningful until the side has closed, also
when the request's stages resolve late and the pointer's early. The trigger
queue registers each synchronized pointer once more and ignores it from the
edge on which the far request is synchronized (the bridge's a_far_reset and
b_far_reset), one edge before the side closes.


Event counters
--------------

Error and event counts live in the domain where the events happen, as 16-bit
Gray-coded counters (``dlc_event_counter``) that step by one per event and
wrap. A counter returns to zero when its domain is reset.
``dlc_ahb_regs`` synchronizes each bit with two flip-flops on hclk and
converts the code to binary for reading.

A Gray counter that steps faster than hclk samples it still crosses safely.
Its steps are at least one source cycle apart. At any hclk edge at most one
bit is changing, and the synchronized value is always a value that the
counter held. This needs the skew between the counter bits on their way to
the first synchronizer stage to stay below one source period, which the SDC
bounds with set_max_delay. TX_FORMAT_ERRORS can step in consecutive clk_core
cycles and RXn_DROPS in consecutive clk_rx cycles. A read may then skip a
value, but it does not return one that the counter did not hold.

The format errors of the ingress and of all assemblers enter one counter.
All of them pulse in the cycle after the beat that caused them has left the
ingress, and only one beat leaves per cycle. Two errors therefore cannot
fall in one cycle, and each is counted once.

An interrupt bit of IRQ_STATUS is set when the two lowest bits of a
synchronized count change, which catches up to three steps between two hclk
edges. Change detection starts three cycles after reset, when the
synchronizers hold the counts, so counts that were not reset with hclk set no
bit after hresetn.


Clocks, resets and modes
------------------------

=========  ===============================================  =============  =======================
Clock      Source                                           Period (ns)    Tree limits (ns)
=========  ===============================================  =============  =======================
clk_core   port, from the DSP, asynchronous                 13.333         insertion 3.5, skew 0.6
hclk       port, fabric, asynchronous                       20.0           insertion 3.5, skew 0.6
clk_g1     port, PHY reference divider                      32.051
clk_g2     port, PHY reference divider, 1:2 with clk_g1     16.026
clk_link   glitch-free mux of clk_g1 and clk_g2             32.051/16.026  insertion 4.0, skew 0.6
clk_rx     port, PHY recovered clock at the selected rate   as clk_link    insertion 4.0, skew 0.6
scan_clk   port                                             40.0 (shift)
=========  ===============================================  =============  =======================

Every clock root has a test mux to scan_clk, selected by scan_mode. The
clk_link mux takes clk_g1 and clk_g2 from their input buffers, ahead of the
root test muxes, and is built from matched inverting pairs so that rising and
falling edges see the same delay. The clk_link domain has no clock gate.

Resets are core_rst_n (clk_core), hresetn (hclk) and phy_rst_n (clk_g1,
clk_g2, clk_link and clk_rx). Each is asserted asynchronously and released
through a two-stage reset synchronizer in each clock domain. In scan_mode the
synchronizers pass the reset port straight through. What a reset of one
domain alone does is given in *lokrum_dlc interface*, section Resets, and how
it reaches the far side of each FIFO in section Carried resets above.

Link clock
~~~~~~~~~~

``dlc_link_clock`` builds clk_link from the clk_g1 and clk_g2 input pins,
ahead of their root test muxes.

===================  ============================  ==========================================
Instance             Cell                          Function
===================  ============================  ==========================================
u_gate_g1            sky130_fd_sc_hd__nand2_4      clk_g1 pin (A) and the clk_g1 enable (B)
u_gate_g2            sky130_fd_sc_hd__nand2_4      clk_g2 pin (A) and the clk_g2 enable (B)
u_combine            sky130_fd_sc_hd__nand2_4      joins the two gates
u_test_mux           dlc_link_test_mux             scan_clk in scan_mode (u_func_nand,
                                                   u_test_nand, u_out_nand, u_mode_inv)
u_g1_select_sync     dlc_sync, 2 stages            link_select_g2 into clk_g1_root
u_g1_other_sync      dlc_sync, 2 stages            clk_g2 enable into clk_g1_root
u_g2_select_sync     dlc_sync, 2 stages            link_select_g2 into clk_g2_root
u_g2_other_sync      dlc_sync, 2 stages            clk_g1 enable into clk_g2_root
===================  ============================  ==========================================

Each enable is a flip-flop on the falling edge of its root clock. The clk_g1
enable is set when the select asks for clk_g1 and the synchronized clk_g2
enable is off, and the clk_g2 enable the other way round. An enable changes
only in the low phase of its clock and holds through the high phase, which
makes each gate a clean AND of clock and enable. Each functional mode of the
SDC can therefore time the clock gating check of its leg, with the other
reference clock stopped at its gate. An enable starts its leg only after the
other leg's enable has been seen off in its own domain, so the legs never
overlap and every clk_link pulse is a full phase of one reference clock. The
select must not change again before the lane sees the new leg running, which
the lane's handover ensures. Reset selects clk_g1, with the clk_g1 enable
set and the clk_g2 enable clear.

A G2 half period is only 13 ps above the 8.0 ns of the rate-switch test, so
the path from the pins to the clk_link root must pass both edges with the
same delay. Equal numbers of inverting stages are not enough. The first
layout used a mux2i_2 and a clkinv_8 for the test mux, and the mux2i rose
slowly into the inverter, which then fell slowly into the 1.4 mm trunk.
Both slow edges therefore fell on the falling edge of clk_link. The rate-switch
simulation gave a shortest G2 low phase of 7.58 ns at ss, 7.74 ns at tt and
7.84 ns at ff.

The path is now four nand2_4 stages: the gate, the combiner, and the test
mux's functional and output NANDs (``dlc_link_test_mux``). Each stage drives
one NAND input or, for the last, the tree's root buffer placed beside it,
so the stages form two matched pairs, and each edge passes a rising and a
falling transition of the same cell at the same load in each pair. scan_mode
enters through a separate inverter, off the clock path. The output NAND
takes the functional leg on pin A, from which the kit's nand2_4 rises and
falls with 0.5 ps (ss) to 4 ps (tt, ff) less difference than from B at
this load. The clk_g1 and clk_g2
port buffers are clkbuf_8, whose slower fall offsets the 14 ps that the
NAND pairs leave at ss. From the stage delays with the routed wire loads,
the distortion at the mux output is -2.5 ps at ss, -0.5 ps at tt and
-0.7 ps at ff, and a simulation of the mux cone with these cells gave a
shortest phase of 8.010 ns at every corner. The clock tree behind the mux
shortens the high phase at the registers by a median of 69 ps at ss. The
rate-switch test measures at the mux output, as review finding R6 asks.

The enables are clocked from the roots, behind the test muxes, so that scan
reaches them. g1_running and g2_running are the enables themselves, and the
lane synchronizes them into clk_link.

The three clocks are synchronous, and every falling edge of clk_g1 coincides
with a rising edge of clk_g2. The SDC times the synchronizer paths between
them, including those at that coincident edge, so each stage resolves in a
fixed number of edges. The table of section Rate change counts these edges.

Link timer
~~~~~~~~~~

The link timer is a 24-bit counter on clk_g2 that does not stop, and time is
therefore kept across rate changes. Counting the rising edges of clk_g2
after phy_rst_n rises as 1, 2, 3 and so on, the timer holds 0 until edge 2
and holds k after edge k + 2 (modulo 2\ :sup:`24`). A testbench can
therefore compute the timer from the ports alone, as long as phy_rst_n does
not change near a clk_g2 edge.

Rate change
~~~~~~~~~~~

A rate change is asked for by writing CTRL.RATE and needs no reset. The TX
lane owns the handover.

#. The request is synchronized into clk_link.
#. The lane finishes a control frame that has started and suspends the data
   frame at the next word. From then on it sends only trigger words and idle
   with rmmi_tx_burst low.
#. While the trigger at the head of the queue has been reached or is due
   within 64 ticks, the lane waits, and sends the trigger when its time
   comes.
#. The lane passes the select to ``dlc_link_clock``, whose synchronizers on
   clk_g1 and clk_g2 stop the old clock in its low phase and start the new one.
#. When the mux reports the new clock, the lane sets rmmi_tx_rate and keeps
   rmmi_tx_burst low for 8 more cycles of the new clock, so that the PHY can
   change its sampling clock. It then resumes.

The PHY therefore never samples a frozen frame word, and no frame word is sent
at the new rate before rmmi_tx_rate has been stable for 8 cycles. A request
that returns to the rate on the link while the lane is still in step 2 or 3
ends the handover with no change. Once the select has passed, a new request
waits until the lane resumes.

The window of 64 ticks covers the slowest handover (28 ticks) and five cycles
at G1 (10 ticks) with room to spare. It costs one 18-input AND on the
difference that the trigger compare already forms. Triggers are in time
order, so no trigger behind the head is due earlier. A stream of triggers
less than 64 ticks apart holds a rate change until its first gap.

The table counts clk_g2 periods (ticks) from the clk_link edge S that changes
link_select_g2. At G2 the clk_g1 edges may fall on even or odd ticks after S,
which gives the two values.

===============================================  ==============  ==============
Event                                            G1 to G2        G2 to G1
===============================================  ==============  ==============
last clk_link edge of the old clock              S + 4           S + 2
first clk_link edge of the new clock             S + 8           S + 7 or 8
rmmi_tx_rate changes                             S + 10          S + 11 or 12
first edge that can load a frame word            S + 18          S + 27 or 28
===============================================  ==============  ==============

Before S, the request takes two or three clk_link cycles through its
synchronizer. With no trigger due, the drain then takes one or two clk_link
cycles (two when a register write's header has just left). The old clock
delivers two more edges after S, on which the lane loads idle. The PHY
therefore does not sample a frozen frame word. The new clock's first high
phase starts only after the old one's last low phase has begun. rmmi_tx_rate
then holds its new value for 8 cycles with rmmi_tx_burst low before the first
frame word.
The unit runs measured 18 ticks for G1 to G2 and 27 or 28 for G2 to G1.


Protocol models
---------------

Keeping register reads and the words on the TX lane in order is a main job of
the block. Both therefore have a Murphi model in ``model/``, for rumur.

Read protocol
~~~~~~~~~~~~~

``model/read_protocol.m`` covers the messages of register reads. It holds the
scoreboard's entries (results and outstanding reads in one queue), the tag
counter and the hold, the address and data phases of RF_READ, the control
FIFO, the transceiver, which answers in request order, and the response FIFO.
A tick is one step of time in which any number of messages can move.
READ_TIMEOUT is two ticks, and every message is delivered or lost within three
ticks of its read's acceptance. The faults are a lost request or response, a
response sent twice in a row, a response that finds the FIFO full, hresetn at
any point, and phy_rst_n at any point, with the two FIFO flushes that it
causes reaching hclk in either order. A message that a state does not expect
is an error.

The model has three entries and three tags, the smallest size at which a tag
comes round while an older read with the same tag can still be answered. In
the RTL both are 16 and a tag is its entry's index, which the model keeps.

It checks that a completed read carries its own data (each read has a
distinct data value), that results leave in request order and each granted
read gets exactly one, that an outstanding read never passes its deadline,
and that a response in any state is handled. From every state the model can
reach a state with no read outstanding and a state in which requests are
accepted again, and no state is stuck.

``make -C model -f read_protocol.mk read_protocol`` checks it, which takes
1.63 million states and about 25 s on four threads.
``read_protocol_counterexamples`` builds the three variants below, each of
which must report its counterexample.

The model leaves out changes of READ_TIMEOUT while reads are outstanding, the
framer's queue and the FIFO room checks, the cycle latencies of the FIFOs,
and a transceiver that answers with the tag of another read. Tags cannot
protect against the last.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Variant
     - Counterexample
     - Resolution
   * - hold_from_failure (a hold of one READ_TIMEOUT)
     - One read (tag 0) is sent, then hresetn. The transceiver answers after
       the reset, the hold ends after one interval, a new read takes tag 0,
       and the stale answer completes it. With hresetn removed, the same
       follows a link reset with three reads outstanding, once a new read has
       the oldest one's tag.
     - The hold waits for the latest failed deadline and one more interval,
       and lasts two intervals after hresetn.
   * - late_response (delivery within four ticks)
     - A response two intervals after its read, across hresetn, completes the
       first read after the hold.
     - The two-interval bound is stated in section Read scoreboard.
   * - late_duplicate (a copy may come after later responses)
     - A second copy of a response arrives after the answers of two later
       reads and completes a new read with the same tag.
     - Outside the fault model. A copy that follows its original is dropped
       or fails the next read.

A hold of one READ_TIMEOUT after the failure and after hresetn, as first
specified, lets a stale response reach a later read (the first
counterexample), so the hold was lengthened to its present rule.

Each counterexample became a test. They were run in unit simulations of the
scoreboard alone, with READ_TIMEOUT at 100 cycles, and of the three hclk units
with both FIFOs through AHB. The top-level testbench must repeat them at the
ports.

#. Stale answer after hresetn. One read is accepted and its request sent,
   and hresetn follows five cycles later. The answer arrives 120 cycles after
   the reset, with tag 0. It must be dropped (RESPONSES_DROPPED 1), READ_HOLD
   must stay set until 200 cycles after the reset, and the first read after
   the hold (tag 0 again) must get its own data. Through AHB, with 16 reads
   held by the transceiver, the answers are released 1100 cycles after
   hresetn and all 16 must be dropped.
#. Stale answer after a link reset. Sixteen reads (tags 0 to 15) are
   outstanding when the control FIFO flushes, and all fail with CAUSE 3. The
   answer with tag 0 arrives 120 cycles after the flush and must be dropped.
   READ_HOLD must stay set for at least 200 cycles, and the next read, whose
   tag is 0, must get its own data.
#. Hold length. After hresetn, RF_READ must be refused for two intervals and
   accepted within four cycles after them.
#. Duplicates. A copy right after its original, with no read outstanding,
   is dropped and counted. With a second read outstanding it fails that read
   with CAUSE 2 and counts one order error.

The unit simulations also cover answers in order with 16 reads outstanding
and a 17th refused, a wrong tag, a lost answer, a late answer between the
deadline and the end of the hold, a response in the cycle of the deadline
(the read completes), a read whose data phase meets a failure, a second
failure during a hold, the result queue full, and a pop in the cycle in which
a result enters.

TX lane
~~~~~~~

``model/tx_lane.m`` follows the TX lane cycle by cycle. One rule firing is one
clk_g2 period, and the lane steps on the clk_link edges that the modelled link
clock lets through. The model holds the lane's registers as the RTL has them:
the row position, the two requests in flight, the five-word buffer, the
payload position and the abort flag, the control state machine with its
staging registers, the handover state machine with its synchronizers and
settle count, and whether the output register holds idle. Around the lane sit
the link clock's four synchronizers and two enables on both clock edges, the
read ports of the TX and control FIFOs with their two-cycle latency, the queue
head with one entry behind it, and CTRL.RATE.

The environment makes at most one change per tick. It can commit a TX frame,
flush the TX FIFO and reopen it after any delay, commit a control frame of two
or three words, flush and reopen the control FIFO, and ask for a rate change.
It can give a trigger at one of several offsets from its match, far ahead or
already late, and a second trigger 0 to 3 ticks behind the head, inside the
handover window or far behind it.

The model checks the following.

* Payload words leave in order, with none lost or repeated.
* After a flush that cut a frame, an abort word comes before any new frame.
* Control frames go out whole, on consecutive cycles and in order. Only frames
  that a flush reached before they were staged are lost.
* A trigger that keeps the rules leaves within five cycles, and within three
  when every trigger before it kept them too.
* TRIG_LATE counts a trigger exactly when its L is above 5.
* No frame word leaves before rmmi_tx_rate has been stable for 8 cycles, and
  the PHY never samples a frozen frame word.
* The two link clock enables are never on together.
* The handover spends at most 26 ticks between the select edge and its last
  settle cycle.
* The word buffer never runs dry once the FIFO has held a frame for four
  cycles.

In three configurations it also checks that from every state the control
staging can empty, the handover can end and the queue can drain.

To stay within five minutes the model is cut down. A frame has three rows (five
words), since the lane only tells the first, a middle and the last row apart.
Frame, control frame and trigger numbers count modulo 2. A trigger's time is
exact from three ticks before its match on, and further ahead it is only known
to be inside or outside the 64-tick window. It may come near at any tick
except between the select edge and five cycles after the lane resumes. This is
sound because 64 is at least 3 + 28 + 10 + 1 ticks and the model checks the 26
ticks. No single configuration finishes in time, so ``make model`` runs five.

================  ===============================================  ==========  ========
Configuration     Features                                         States      Time
================  ===============================================  ==========  ========
frames            payload, TX flush, control, control flush        29,880      under 1 s
triggers          payload, control, triggers                       2,777,368   25 s
trigger_resets    payload, TX flush, triggers                      77,008      3 s
rate_triggers     payload, rate changes, triggers                  4,394,388   32 s
rate_frames       payload, rate changes, both flushes, control     1,225,056   35 s
================  ===============================================  ==========  ========

The times are for four threads and include the liveness checks of frames,
trigger_resets and rate_frames. With the verifiers built, the whole run takes
about 2.5 minutes.

The model leaves out the following.

* A reset of the lane itself.
* The queue's synchronizer delay. A trigger is at the head as soon as it is
  taken, and the lead time covers the rest.
* Rate changes together with control frames and triggers in one run.
* A second trigger between 4 ticks and the window behind the head, and more
  than two triggers in the queue.
* Synchronizer stages that resolve late.
* The data bits of the words, which carry only their frame and position.

Writing the model settled these points, which the RTL follows.

* The word buffer has five words, and rows are requested from registers only.
* A started control frame comes before a trigger, and a trigger before a
  staged control frame, an abort word and payload.
* The abort word takes the payload slot, so triggers and staged control
  frames may come before it.
* A control frame's length comes from its header type, and the frame is
  released in the cycle in which its header arrives.
* A control frame whose last word arrives in the cycle of a flush is dropped.
* The handover window is 64 ticks and looks at the queue head only.
* rmmi_tx_rate changes on the edge on which the lane sees the new leg, and the
  first frame word is loaded 8 cycles later.
* TRIG_LATE uses the rate of rmmi_tx_rate, which is the rate of the clk_link
  edges whenever a trigger word can be chosen.
* The trigger queue shows no head from the edge on which a core reset's
  request is synchronized, and the write pointer reaches the head check one
  edge after that at the earliest.
* trig_ready is low while the queue's write side is closed or flushing, and
  from the edge on which a phy_rst_n request is synchronized. A trigger taken
  in the clk_core cycles before that is lost with the rest of the queue.

Each counterexample below became a test of the TX lane's unit bench. That
bench runs the lane with the link clock, the timer, the trigger queue and both
FIFOs, and its PHY model samples rmmi_tx_* on a separate clock at its own
rate and checks each frame. The unit bench is not part of the sign-off runs.
The last column names the run of the top-level testbench that repeats the
case at the ports.

.. list-table::
   :header-rows: 1
   :widths: 25 15 35 25

   * - Counterexample
     - Resolution
     - Unit test
     - Top-level run
   * - With four buffer words and requests from registers, the word buffer
       runs dry in steady state while the FIFO holds frames.
     - Five buffer words.
     - Throughput. With the TX FIFO kept above four frames, frame words at the
       pins are counted over 3000 clk_link cycles at G1 and again at G2, and
       both counts must be 3000. The run is repeated at G2 with 30 control
       frames and 30 triggers in flight.
     - ``test=workload``, where tx_lane_words_per_kcycle must be 1000 at both
       rates.
   * - With the handover not waiting for a due trigger, a trigger due 20
       ticks after the select edge leaves 15 cycles after its match.
     - The 64-tick window.
     - Handover. Eight rounds with payload and back-to-back control frames
       flowing. Each has ten spaced triggers, then one trigger 50 to 80 ticks
       ahead, then the CTRL.RATE write 10 to 41 ticks later at a random hclk
       phase. The PHY switches its clock 1 to 8 cycles of the new clock
       after rmmi_tx_rate changes. Every trigger must leave within five cycles,
       no frame word may come within 8 cycles of a rate change, and every
       clk_link phase must last at least 8.0 ns.
     - ``test=rate`` and ``test=trigger``, with a trigger falling due before,
       during or after each handover.
   * - A claimed bound of three cycles fails at G1. Two triggers at time T and
       a third at T + 2, with a three-word control frame whose header left in
       the cycle before the match, leave 3, 4 and 4 cycles after their
       matches. The same happens to a spaced trigger behind one that reached
       the head after its match.
     - The bound stays five cycles. Three cycles holds only when every trigger
       keeps the spacing and the lead time.
     - Chain. Triggers at T, T and T + 2 are taken 75 ticks ahead, with a
       three-word control frame written at 50 offsets from 60 to 11 ticks
       before T, at G1 and at G2. The third trigger must reach 4 cycles at G1
       and 3 at G2 and no more.
     - ``test=trigger``, with the control frame swept around the match. The
       third trigger must reach exactly 4 cycles at G1 and 3 at G2.
   * - Four triggers at one time behind a control frame that has just
       started. This is the failing case of finding R2 in *lokrum_dlc design
       review*, kept as a test of the late count.
     - Counted in TRIG_LATE.
     - Burst. As Chain, with four triggers at T. The fourth must reach 6
       cycles at both rates, and TRIG_LATE must equal the number of triggers
       with L above 5 at the end of each rate.
     - ``test=trigger``, with eight triggers at one time and TRIG_LATE
       checked.
   * - A settle count of six cycles lets a frame word out 7 cycles after
       rmmi_tx_rate changes.
     - Seven settle cycles, so the first word comes 8 cycles after the change.
     - Handover and Throughput. The bench checks every rate change.
     - ``test=rate`` and all other runs. The change edge and the next 7
       edges of the new clock must carry no frame word, and a suspended data
       frame must resume on exactly the 8th.
   * - Letting payload out after the select edge leaves a frame word frozen
       on the pins while the clock is stopped.
     - Idle from the select edge on.
     - Handover. The PHY model fails on any repeated or misplaced word.
     - ``test=rate``.
   * - If ctl_flush also drops a staged frame, a flush in the cycle in which
       that frame's header is chosen cuts the frame after its header, and
       payload follows the header.
     - Staged frames survive ctl_flush.
     - Resets. hresetn alone while control frames flow at both rates. Every
       control frame after the reset must follow the last one before it,
       except frames that were still in the FIFO.
     - ``test=reset_hclk``, with a register-write frame in flight.
   * - Found by the unit bench, not the model. A core reset while the lane
       reads the queue lets the cleared write pointer show an old or an
       unwritten entry at the head, and a trigger that was already sent, or
       one that was never taken, goes out.
     - The crossed pointer passes one more register, and the head is hidden
       from the synchronized request on.
     - Resets. core_rst_n alone for 5 to 60 ns at random times with triggers,
       payload and control frames flowing, at G1 and G2, with a trigger
       waiting on trig_* so that it is taken in the first cycle after the
       reset. Triggers must leave in order with none repeated, every data
       frame that the reset cut must end with one abort word, and TX_ABORTS
       must count them.
     - ``test=reset_core``, with trigger traffic up to each reset and a
       trigger taken in the first cycle after it.


Sizes and margins
-----------------

These figures follow from the planned cell area, the macros' LEF outlines
and the specification's limits. The macros have no view at ss 1.60 V 100 C,
and any figure that rests on macro timing is therefore an estimate.

Core and die
~~~~~~~~~~~~

The core holds the cells and the macros at 46% starting utilization,
counting the macros, and is twice as wide as it is high.

=================================  ===============================================
Item                               Area
=================================  ===============================================
4 x 512x32 macro, 683.1 x 416.54   4 x 284,538 = 1,138,154 um2
2 x 256x32 macro, 479.78 x 397.5   2 x 190,713 = 381,425 um2
Macros                             1.520 mm2
Cells (planned)                    0.43 mm2
Core at 46%                        (1.520 + 0.43) / 0.46 = 4.238 mm2
=================================  ===============================================

For a 2:1 core the height is the square root of 4.238 / 2 mm2, which is
1,455.7 um. In whole rows of 2.72 um that is 535 rows or 1,455.2 um, and the
width is 4.238 mm2 / 1,455.2 um = 2,912.3 um (6,331 sites of 0.46 um). The
die adds two rows (5.44 um) above and below the core and about 10 um at each
side, and is 2:1 at about 2,932 x 1,466 um. When the synthesized cell
area replaces 0.43 mm2, each 0.01 mm2 of cells changes the core height by
about 3.7 um.

The macros with a 10 um halo take 1.645 mm2, which leaves 2.593 mm2 of rows.
The planned cells fill about 17% of them, which leaves ample room for taps,
buffering, scan and the clock trees.

Macro rows
~~~~~~~~~~

Each row holds two 512x32 macros and one 256x32 macro, 60 um apart, behind a
60 um strip on the west edge. A row is therefore 60 + 683.1 + 60 + 683.1 +
60 + 479.78 = 2,026.0 um wide, 70% of the core width. The eastern 886 um,
full height below the north band, hold the clk_core and hclk units.

Vertically the lower row stands on a 60 um south band, a 140 um channel
separates the rows, and the north band takes the rest, 1,455.2 - (60 +
416.54 + 140 + 416.54) = 422.1 um. Each macro is also raised so that its top
edge lies 0.8 um above a multiple of 6.9 um, which costs up to 6.9 um a row.
The upper row's top then lies 1,037.3 um above the core's bottom edge, and
the north band is 418 um deep. A north band of 380 um, as first estimated,
would follow from about 0.33 mm2 of cells.

Pins
~~~~

==================================  ======  ================================
Interface                           Pins    Span on the north edge (um)
==================================  ======  ================================
RMMI RX lane 1                      38      0 to 224
RMMI RX lane 0                      38      224 to 448
RMMI TX                             38      448 to 672
phy_rst_n, clk_g2, clk_g1, clk_rx   4       672 to 696
Trigger                             50      696 to 990
TX stream                           78      990 to 1,450
RX stream                           150     1,450 to 2,335
core_rst_n, clk_core                2       2,335 to 2,346
AHB-Lite, irq, hresetn, hclk        96      2,346 to 2,912
Test (south edge)                   19
Total                               513
==================================  ======  ================================

The AHB-Lite group has 93 bus pins. The 494 north pins are spread evenly over
the core width, 5.9 um apart, which is about 13 met2 tracks a pin. Spans are
measured from the core's west edge. The layout falls short of this.
``flow/outline.tcl`` fixes a 5 um step from 13 um, each pin on its nearest
met2 track, so the pins stand 4.6 and 5.06 um apart from 13 to 2,478 um and
the east 470 um of the edge stay free. The spans in the table shrink by the
same factor, 0.84. The PHY's pins lie over the west end of the macro rows,
above the TX lane and the RX lane units. The two stream interfaces lie
between 990 and 2,335 um, mostly above the macro rows, while the ingress and
the merger stand in the eastern region from 2,026 um on. Most stream wires
therefore run east through the north band, the longest about 1,000 um.

Each clock pin stands at the east end of its group, behind the group's
reset, where the sinks of the netlist at RTL freeze put it: clk_g2, clk_g1
and clk_rx at 588 to 598 um, clk_core at 1,998 um and hclk at 2,478 um. The
floorplan places every pin, and the placement stage only moves each port
buffer and root test mux, and the link mux, beside its pin.

At four carriers the synthesized cells take 0.459 mm2, so the core is
2,933.9 x 1,466.1 um and the north band 428.8 um deep (*Placement at four
carriers* in runs/).

Port budgets
~~~~~~~~~~~~

The outside delay is the share of the period that *lokrum_dlc interface*,
section Port timing, gives the logic outside the block. What remains inside,
after the setup uncertainty, holds the port register's clock-to-output or
setup time, the wire to the pin and the skew of the port registers against
the mean clock arrival.

==========================  ========  ===========  =====  ============  ===========  ============
Ports                       Clock     Period (ns)  Share  Outside (ns)  Uncertainty  Inside (ns)
==========================  ========  ===========  =====  ============  ===========  ============
rmmi_tx_* at G2             clk_link  16.026       45%    7.212         0.481        8.333
rmmi_tx_* at G1             clk_link  32.051       45%    14.423        0.962        16.666
rmmi_rx* at G2              clk_rx    16.026       50%    8.013         0.481        7.532
rmmi_rx* at G1              clk_rx    32.051       50%    16.026        0.962        15.063
s_axis_*, m_axis_*, trig_*  clk_core  13.333       40%    5.333         0.400        7.600
ahb_*, irq                  hclk      20.0         55%    11.0          0.600        8.400
scan ports in shift         scan_clk  40.0         40%    16.0          1.200        22.800
==========================  ========  ===========  =====  ============  ===========  ============

For example, at G2 an RMMI TX output has 16.026 - 7.212 - 0.481 = 8.333 ns
from the clk_link edge at the mean register arrival to the pin.

SRAM read margin
~~~~~~~~~~~~~~~~

Read data leaves a macro about 3 ns after the falling edge of its read
clock. The capture register at the macro's pins takes it at the next rising
edge, so the margin is half a period less 3 ns, less the setup uncertainty.
For the RX lane FIFOs that is 13.333 / 2 - 3.0 - 0.400 = 3.27 ns.

===================  ==========  ===========  ======================  ===========
FIFO                 Read clock  Period (ns)  Half period - 3.0 (ns)  Margin (ns)
===================  ==========  ===========  ======================  ===========
RX lane 0 and 1      clk_core    13.333       3.667                   3.27
TX samples, control  clk_link    16.026 (G2)  5.013                   4.53
TX samples, control  clk_link    32.051 (G1)  13.026                  12.06
read responses       hclk        20.0         7.000                   6.40
===================  ==========  ===========  ======================  ===========

The capture register's setup time, the wire from the macro's pins and the
skew between the macro's clock pin and the register come out of the margin.
The RX lane FIFOs at 75 MHz are the tightest, which is why nothing stands
between a macro's read data and its capture register. The macros' Liberty
views, at typical conditions only, give a read delay well under 1 ns. We plan
with the 3 ns of the macros' simulation model, which sign-off's gate-level
simulation also uses.

FIFO depths
~~~~~~~~~~~

=============  ============  =============  ==============================  ==========================
FIFO           Rows          Frame          Frames held                     Time at G2
=============  ============  =============  ==============================  ==========================
TX samples     512 x 64      13 rows        39 (507 rows)                   39 x 25 words = 15.6 us
                                                                            of lane time
RX lane        512 x 32      25 rows        20 (500 rows)                   500 words = 8.0 us of a
                                                                            stalled RX stream
control        256 x 32      3 or 2 rows    85 register writes (255 rows)
                                            or 128 read requests
read response  256 x 32      2 rows         128                             16 outstanding reads
                                                                            use 32 rows
=============  ============  =============  ==============================  ==========================

Each writer starts a frame only when the whole frame fits, and the leftover
rows stay unused. The RX lane FIFO takes a 21st frame only with at least 25
free rows plus the rows in the write registers, and 12 rows therefore stay
empty. A transceiver that answers only what was asked fills at most 32 rows
of the response FIFO, since the scoreboard lets no more than 16 reads be
outstanding.

Throughput
~~~~~~~~~~

A data frame is 25 words for 32 samples. The payload carries four samples
in three words, 1,333 samples per 1,000 payload words, and with its header a
frame carries 32 / 25 = 1.28 samples a word.

At G2 the TX lane sends 62.4 Mwords/s, which is 2.496 Mframes/s or 79.9
Msamples/s when the lane carries only data frames. At G1 each figure halves.

==================================  ====================  =====================  ==========
Stage                               Rate                  Needed at G2           Ratio
==================================  ====================  =====================  ==========
TX stream, 2 samples a beat         150 Msamples/s        79.9 Msamples/s        1.88
Frame writer, 17 cycles a frame     75 / 17 = 4.41        2.496 Mframes/s        1.77
                                    Mframes/s
TX lane                             62.4 Mwords/s         62.4 Mwords/s          1.00
==================================  ====================  =====================  ==========

The frame writer moves 4.41 x 25 = 110 Mwords/s. The TX sample FIFO
therefore fills whenever the stream keeps up, and the lane sends payload in
every cycle that no trigger or control word takes. A control frame takes two
or three lane cycles and a trigger one.

On the receive side each lane brings 62.4 Mwords/s at G2, and the two
together 124.8 Mwords/s. A 32-bit read port at 75 MHz reads 75 Mwords/s, and
one port cannot take both lanes. Each lane FIFO therefore has its own
unpacker, which gives 2 x 75 = 150 Mwords/s, 1.20 times what each lane
needs. A lane brings 2.496 Mframes/s of 8 beats each. The merger must
therefore move 2 x 2.496 x 8 = 39.9 Mbeats/s, and it can move 75. Two full
lanes carry 2 x 32 samples in every 25 clk_rx cycles, which is 2,560 samples
per 1,000 clk_rx cycles and 2 x 1,333 = 2,666 per 1,000 payload words of
each lane. In a unit run with both lanes saturated at G2 for 3,750 clk_rx
cycles and m_axis_tready high, no frame overflowed and neither lane FIFO held
more than 33 rows.

The control framer writes one word per hclk cycle, 50 Mwords/s, while the
AHB bus can bring one request per cycle. A burst of requests is therefore
taken up to the framer's queue of four frames and refused beyond it. Read
requests leave the framer at most once every two hclk cycles (25 M/s), which
is also the rate at which the scoreboard reads responses, and at most 16
reads are outstanding.

Unit estimates
~~~~~~~~~~~~~~

The transmit units were synthesized separately with Yosys and the ss
1.60 V 100 C library, then placed in OpenROAD with ideal clocks. Inputs from
other units were given 2.0 ns and the stream ports 5.333 ns. The figures
leave out scan replacement, the clock tree and the wiring between units.

===================  =======  ==========  ==========================  ============  ============
Unit                 Cells    Area (um2)  Longest path                Buffered      Repaired
===================  =======  ==========  ==========================  ============  ============
dlc_carrier_asm      2,776    60,788      frame_row_index to          8.2 ns,       6.5 ns,
                                          frame_row                   slack 2.4     slack 4.0
dlc_tx_ingress       225      4,409       s_axis_tvalid to the skid   3.1 ns,       2.8 ns,
                                          entry enable                slack 3.8     slack 4.3
dlc_tx_frame_writer  427      4,355       last carrier to the chosen  6.5 ns,       6.5 ns,
                                          carrier register            slack 6.1     slack 6.1
===================  =======  ==========  ==========================  ============  ============

The ingress and writer figures are for six carriers. At four and eight
carriers the ingress has 205 and 241 cells and the writer 359 and 577. Six
carriers give about 17,300 cells for the transmit sample path. The assembler
count rests on flip-flops with a data enable (sky130_fd_sc_hd__edfxtp), one
for each store bit, which scan replacement turns into sky130_fd_sc_hd__sedfxtp.
Where the enable is built as separate logic in front of a plain flip-flop, the
same design maps to about 5,900 cells of about the same area. NUM_CARRIERS is
set after the first synthesis of the whole block to the value whose cell
count comes nearest 36,000. The longest path is the row select, which fans
out to about 640 multiplexer inputs in each assembler and to every assembler
at the top.

Clock trees
~~~~~~~~~~~

The limits are 3.5 ns of insertion delay on clk_core and hclk, 4.0 ns on
clk_link (from the clk_g1 or clk_g2 pin, through the link mux) and clk_rx,
and 0.6 ns of skew in each domain, all at ss. We budget each domain at ss
with the 5% late derate and keep 0.3 ns for extraction, since the first
layout's extracted clk_core came out 0.44 ns over its trial estimate. A
domain's estimate must therefore stay under 3.5 / 1.05 - 0.3 = 3.03 ns on
clk_core and hclk, and 3.51 ns on clk_link and clk_rx.

Distribution
^^^^^^^^^^^^

Every domain has the same levels, which ``flow/clock_tree.tcl`` builds from
the placed sinks in the flow's ``trees`` stage.

==============  ===================  ==============================================
Level           Cell                 Group
==============  ===================  ==============================================
leaf            clkbuf_16            up to 28 registers and 110 fF
gated leaf      sdlclkp_4 (a clone)  up to 12 registers of one gate and 40 fF
SRAM leaf       clkbuf_8             one SRAM clock pin, at the pin
tap             clkbuf_16            up to 24 leaves and 300 fF
trunk           clkbuf_16            up to 8 taps and 350 fF, at the group's corner
                                     nearest the root
repeater        clkbuf_16            one every 1.4 mm on a longer trunk or tap edge
root            clkinv_16            up to 6 trunk buffers
==============  ===================  ==============================================

The leaf loads come from the clock-pin slew limit of 150 ps at tt. A
clkbuf_16 reaches it at about 130 fF and an sdlclkp_4 at 46 fF. Each clock
gate with more registers than a gated leaf holds is cloned, one copy for
each group of its registers, with the same enable, test enable and clock.
The gated registers then stand at the same depth as the free ones, behind a
gate whose delay is within 0.1 ns of a free leaf's, and nothing has to be
delayed to match a gated branch. Each enable then reaches up to 130 clones
and is buffered in the same stage. The groups at each level are found by
halving the level's points across their longer side until every group
fits. Halving splits by count, so a level whose quarters just miss the
load ends in eighths, mostly pairs. At a trunk level, two groups whose
union still fits are then merged, the pair with the smallest union load
first, until no pair fits, since a trunk level with more groups than the
root drives adds a level, and a stage of about 0.5 ns, to every path of
the domain. A trunk buffer stands at the corner of its group nearest the root, so
that no path runs back towards the root. clk_link's root is a clkbuf_16
beside the link mux's output NAND, which keeps that NAND's load to one
input (review finding R6). The tap and trunk loads are capped below what a
clkbuf_16 can drive, because each stage's output slew slows the next
(review finding C1).

Budget
^^^^^^

``flow/clock_budget.tcl`` times each domain's path as a chain of its stages
in the ss Liberty, each stage at the largest load of its level in the built
trees and with the slews carried from stage to stage. Wires are estimated
on met3 at 0.215 fF/um. The front is the port buffer and the test mux, or
for clk_link the port buffer and the link mux's two NAND pairs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Front (ns)
     - Root (ns)
     - Repeater (ns)
     - Trunks (ns)
     - Tap (ns)
     - Leaf (ns)
     - Estimate (ns)
     - Derated (ns)
     - Bound (ns)
   * - clk_core
     - 0.51
     - 0.34
     - none
     - 0.69 + 0.77
     - 0.71
     - 0.54 (gate)
     - 3.56
     - 3.74
     - 3.03
   * - hclk
     - 0.51
     - 0.27
     - none
     - 0.61
     - 0.66
     - 0.53 (gate)
     - 2.57
     - 2.70
     - 3.03
   * - clk_link
     - 0.71
     - 0.52
     - 0.60
     - 0.72
     - 0.73
     - 0.48
     - 3.77
     - 3.96
     - 3.51
   * - clk_rx
     - 0.51
     - 0.47
     - 0.67
     - 0.70
     - 0.69
     - 0.46
     - 3.50
     - 3.68
     - 3.51

The bound is the limit less the derate and the 0.3 ns margin. hclk and
clk_rx meet it, and clk_link meets its limit with 0.04 ns to spare. The
chain for clk_core, with every level at its largest load, is 0.24 ns over
the limit. The built trees arrive earlier than these chains, since no path
meets the largest load at every level, and the clock tree stage's trees
meet every limit on placed wires (below). clk_core keeps the least margin.

clk_core has 8,261 sinks, 6,144 of them behind the carrier stores' eight
gates, which become about 1,060 gated leaves. Its sinks lie up to 2.76 mm
from its pin and span 2.9 x 1.46 mm: the read registers of the RX lane
FIFOs at the west end of the lower row's top edge, carrier 2's stores
spread over the north band and down into the macro channel, and the eastern
column's south corner, 2.4 mm from the pin. About 80 taps need two trunk
levels under a root of six, and every path pays for both. A margin of
0.3 ns on clk_core needs one level less, which needs fuller gated leaves or
its sinks within about 1.8 mm of the pin, so that a tap can take a trunk's
place.

The test mux in front of each root inverter is a mux2i_4. The clkinv_16's
input is large, and behind a mux2i_2 a falling clock edge reached the
registers 0.67 ns later than a rising one, against 0.47 ns behind the
mux2i_4. An SRAM launches its read data on the falling edge, so that
distortion comes out of the read margin.

Skew
^^^^

Gated and free registers stand at the same depth, and their leaves differ
by about 0.1 ns. SRAM clock pins have a leaf of their own, about 0.1 ns
earlier than the registers. Where the repeaters or lighter loads give one
tap an earlier path than another, the early tap gets clkbuf_2 cells in
front of it, which brings the spread down without raising the latest
arrival. One cell adds only about 0.19 ns at ss, because it also sharpens
the tap's input edge (review finding C5). A tap takes one cell for each
0.25 ns of its lead over the latest tap, or one cell for a lead from
0.16 ns up to a step, and the leads are read again on the legalized cells
after each round until a round adds none. One round at 0.25 ns a cell
left taps up to 0.44 ns early.

The RX lane FIFOs' read registers no longer take their clock behind an
extra clkbuf_4 (review finding C3). That delay answered the second pass's
setup miss on read nets that the router had detoured, and the ECO now
routes those nets straight. The read leaves a macro about 1.3 ns after the
falling edge in the macros' Liberty view, so a straight net leaves about
4 ns of the half period.

Trees of the flow
^^^^^^^^^^^^^^^^^

The sixth pass routed the distribution on the placement of release 1.1
(*Sixth pass: the designed clock trees routed* in runs/). ``make
clock-report`` on its extracted wires at ss, in g2, gives the following.

=========  ==============  ==========  =====================================
Clock      Insertion (ns)  Skew (ns)   Limits met
=========  ==============  ==========  =====================================
clk_core   2.74 to 3.52    0.49        skew (insertion 0.023 ns over)
hclk       1.94 to 2.54    0.38        both
clk_link   2.77 to 3.66    0.58        both
clk_rx     2.66 to 3.93    0.98        insertion
=========  ==============  ==========  =====================================

clk_rx's skew came from its root inverter, which drove five edges of
5.7 mm, and a root with over 3 mm of edges now drives each edge through a
clkbuf_16 of its own. On placed wires the ``trees`` stage then meets every
limit (clk_core 3.498 ns, clk_rx 3.542 ns and 0.505 ns). That layout has
not been routed.

With the trunk groups merged and the tap balance in rounds, release 1.3
(commit 5258b6c, *Release 1.3: the sign-off run from a clean checkout* in
runs/) gives, on its extracted wires at ss in g2:

=========  ==============  ==========  =====================================
Clock      Insertion (ns)  Skew (ns)   Limits met
=========  ==============  ==========  =====================================
clk_core   3.01 to 3.91    0.55        skew (insertion 0.41 ns over)
hclk       2.29 to 2.85    0.32        both
clk_link   2.86 to 3.66    0.48        both
clk_rx     2.86 to 3.65    0.49        both
=========  ==============  ==========  =====================================

RTL freeze
----------

The RTL is frozen at commit 15e9afc, the netlist that the first full pass
took to GDS. Two changes followed, each for a sign-off report: the read
scoreboard's head result is registered (90093a1, ahb_hrdata at -0.265 ns)
and clk_link's path is four matched NAND stages (8ea418c, review finding
R6). Release 1.2 mends the read hold after hresetn and the trigger queue's
pointers at a reset of the other side, each for a failing test (7631cbf).
Release 1.3 gives the link mux's output NAND the functional leg on pin A,
for the rate-switch report (33a638f). From here on an RTL change needs a reason from a report, a
review finding or a failing test, and the change names it. The bench, its
coverage (at least 90% of lines and branches) and the mutants run in CI at
every landing.

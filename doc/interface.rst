lokrum_dlc interface
====================

``lokrum_dlc`` takes IQ samples from the DSP on a 64-bit AXI4-Stream and
sends them to the M-PHY as data frames on one RMMI TX lane, together with
control frames and trigger words. The data frames of two RMMI RX lanes
come back to the DSP on a 128-bit AXI4-Stream, and the registers sit on
AHB-Lite. The frame formats are defined in *lokrum_dlc specification*,
section Framing. NUM_CARRIERS is a parameter of the block (4 to 8).


Ports
-----

All pins but the test pins leave on the north edge, in the order of this
table from west to east, which is also the order of the neighbours' view in
``integration/north_edge.v``. The test pins are on the south edge.

=======================  ======  =========  ==============================================
Port                     Dir     Clock      Function
=======================  ======  =========  ==============================================
rmmi_rx1_data[31:0]      in      clk_rx     RX lane 1 word
rmmi_rx1_k[3:0]          in      clk_rx     K flag per byte
rmmi_rx1_valid           in      clk_rx     word valid
rmmi_rx1_err             in      clk_rx     decode error on this word
rmmi_rx0_data[31:0]      in      clk_rx     RX lane 0 word
rmmi_rx0_k[3:0]          in      clk_rx     K flag per byte
rmmi_rx0_valid           in      clk_rx     word valid
rmmi_rx0_err             in      clk_rx     decode error on this word
rmmi_tx_data[31:0]       out     clk_link   TX word
rmmi_tx_k[3:0]           out     clk_link   K flag per byte
rmmi_tx_burst            out     clk_link   the word is a frame word
rmmi_tx_rate             out     clk_link   0 for G1, 1 for G2
phy_rst_n                in      async      PHY-side reset, active low
clk_g2                   in                 62.4 MHz PHY reference
clk_g1                   in                 31.2 MHz PHY reference, in phase with clk_g2
clk_rx                   in                 PHY recovered clock at the selected rate
trig_data[47:0]          in      clk_core   trigger time (47:24) and message (23:0)
trig_valid               in      clk_core   trigger handshake
trig_ready               out     clk_core   trigger handshake
s_axis_tdata[63:0]       in      clk_core   two samples, in bits 23:0 and 55:32
s_axis_tkeep[7:0]        in      clk_core   0xFF two samples, 0x0F one sample
s_axis_tdest[2:0]        in      clk_core   carrier
s_axis_tlast             in      clk_core   last beat of the carrier's frame
s_axis_tvalid            in      clk_core   TX stream handshake
s_axis_tready            out     clk_core   TX stream handshake
m_axis_tdata[127:0]      out     clk_core   four samples, sample i in bits 32i+31:32i
m_axis_tkeep[15:0]       out     clk_core   0xFFFF for data, 0x0000 for an abort beat
m_axis_tdest[2:0]        out     clk_core   carrier
m_axis_tlast             out     clk_core   last beat of the carrier's frame
m_axis_tvalid            out     clk_core   RX stream handshake
m_axis_tready            in      clk_core   RX stream handshake
core_rst_n               in      async      DSP-side reset, active low
clk_core                 in                 75 MHz DSP clock
ahb_hsel ... ahb_hresp   in/out  hclk       AHB-Lite slave, 12-bit address
irq                      out     hclk       interrupt, active high level
hresetn                  in      async      fabric reset, active low
hclk                     in                 50 MHz fabric clock
scan_clk                 in                 scan shift clock, 25 MHz
scan_mode                in      static     test mode, clock roots on scan_clk
scan_en                  in      scan_clk   scan shift enable
scan_in[7:0]             in      scan_clk   scan chain inputs
scan_out[7:0]            out     scan_clk   scan chain outputs
=======================  ======  =========  ==============================================

The AHB-Lite ports are ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0],
ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0],
ahb_hwdata[31:0], ahb_hready, ahb_hrdata[31:0], ahb_hreadyout and ahb_hresp.
ahb_hburst and ahb_hprot are accepted and not used, since every register
access is a single word.

Port timing
~~~~~~~~~~~

Budgets are the share of the period that the outside logic takes, counted
from the mean clock arrival at the block's registers.

==========================  ==========  ================================
Ports                       Clock       Outside delay
==========================  ==========  ================================
rmmi_tx_*                   clk_link    output 45% (7.21 ns at G2)
rmmi_rx0_*, rmmi_rx1_*      clk_rx      input 50% (8.01 ns at G2)
s_axis_*, m_axis_*, trig_*  clk_core    input and output 40% (5.33 ns)
ahb_*, irq                  hclk        input and output 55% (11.0 ns)
scan_in, scan_en, scan_out  scan_clk    input and output 40% (16.0 ns)
==========================  ==========  ================================

Inputs are driven by a sky130_fd_sc_hd__buf_4. Outputs carry 10 fF, and
the AHB outputs and irq 25 fF.


Transmit stream
---------------

The TX stream is an AXI4-Stream slave. A beat carries one or two samples of
the carrier named in tdest: sample A in bits 23:0 and sample B in bits 55:32
(bits 31:24 and 63:56 are ignored). tkeep is 0xFF for two samples and 0x0F
for sample A alone. Sample A is the earlier of the two. Each frame of a
carrier holds 32 samples, and tlast comes with the beat that brings the
32nd. Beats of different carriers may interleave in any order.

The following are format errors, counted in TX_FORMAT_ERRORS.

* A beat with tdest at or above NUM_CARRIERS or with another tkeep value is
  dropped. It is counted on its own wherever it falls, also inside a frame or
  a discard, and its tlast has no effect.
* tlast before the 32nd sample drops the carrier's partial frame.
* A 32nd sample without tlast, or a beat that would pass 32 samples, drops
  the partial frame and every beat of that carrier up to and including the
  next tlast, which may be that beat's own.

Each case counts once. The well-formed beats that a discard drops are not
counted.

s_axis_tready comes from a register. It is low during core reset and in the
first cycle after its release, and otherwise only while the beat at the head
of the skid buffer belongs to a carrier whose two payload stores are both
full. It falls one cycle after such a beat stalls and rises one cycle after
it leaves. A malformed beat is dropped when it reaches the head of the skid
buffer. A carrier's sequence number steps when its frame is written whole
into the TX sample FIFO. A frame that is written again after a PHY reset
therefore keeps its number.


Receive stream
--------------

The RX stream is an AXI4-Stream master. Each data frame on an RX lane
becomes eight beats of four samples with tdest set to its carrier and tlast
on the eighth. Sample i of a beat is sign-extended from 24 to 32 bits in bits
32i+31:32i, sample 0 is the earliest, and tkeep is 0xFFFF. Beats of the two
lanes interleave, and the beats of one carrier keep their order. A beat,
once offered, is held unchanged until it is accepted.

When the PHY side is reset while a carrier's frame is partly delivered, the
rest of that frame is dropped and one abort beat follows the beats already
offered: tkeep 0x0000, tlast high, zero data and tdest of that carrier. The
DSP must discard the partial frame that an abort beat ends.


Trigger stream
--------------

A trigger is taken when trig_valid and trig_ready are both high. Bits 47:24
hold its time in link timer ticks (clk_g2 periods) and bits 23:0 its message.
Triggers must be given in time order. They wait in an 8-entry queue, and the
trigger word ``{K28.6, message}`` is sent when the link timer has reached the
time, that is when ``(timer - time) mod 2**24`` is below 2\ :sup:`23`. A time
further ahead is taken as past, and its trigger is sent at once. The timer and
its epoch after phy_rst_n are given in *lokrum_dlc specification*, section
Link timer.

The match edge of a trigger is the clk_g2 rising edge after which the timer
equals the trigger's time. The trigger's latency is the time from the match
edge to the clk_link edge that loads its word into rmmi_tx_data, in clk_link
periods at that edge and rounded up. A trigger whose latency is above 5 is
counted in TRIG_LATE, whatever the reason.

=======================================================  ===========================
Rule                                                     Value
=======================================================  ===========================
Time ahead of the timer                                  below 2\ :sup:`23` ticks
Spacing from the time of the trigger before              at least 2 ticks
Lead time from the handshake to the match edge           at least 10 ticks (160.3 ns)
Lead time before the end of a CTRL.RATE data phase       at least 10 ticks
Latency of a trigger that keeps the rules                at most 5 cycles
Latency when every trigger keeps the rules               at most 3 cycles
=======================================================  ===========================

A trigger keeps the rules when it is taken at least 10 ticks before its match
edge, its time is at least 2 ticks after that of the trigger before it, that
trigger was sent within five cycles of its own match, and it is not taken
between 10 ticks before the end of the data phase of a CTRL.RATE write and the
end of the handover that the write starts. The handover ends 8 clk_link cycles
after rmmi_tx_rate changes. Triggers that break the spacing go out back to
back in queue order. The derivation of these rules is given in *lokrum_dlc
specification*, section Trigger timing.

A rate change waits while the trigger at the head of the queue has been
reached or is due within 64 ticks, so a stream of triggers less than 64 ticks
apart holds a rate change until its first gap.

trig_ready is low while the queue is full and while core_rst_n is low. After
phy_rst_n falls it can be high for up to 2 clk_core cycles, or 3 when a
synchronizer stage resolves late, since the reset takes that long to reach the
clk_core side. Note that a trigger taken in those cycles is lost with the
rest of the queue. After a reset of either side, trig_ready stays low until
both sides of the queue have reopened (*lokrum_dlc specification*, section
Carried resets).


RMMI lanes
----------

The TX lane sends one word in every clk_link cycle. rmmi_tx_burst is high for
frame words and low for idle words. When several words wait, the lane sends
the rest of a control frame that has started, then a trigger word whose time
has been reached, then a new control frame, then the abort word of a cut data
frame, then the next payload word, and idle when nothing waits. A data frame
may therefore be suspended between any two of its words, and resumes with its
next word. During a rate handover the lane sends only idle and, until the
clock switches, trigger words.

rmmi_tx_rate gives the rate of clk_link and changes only while rmmi_tx_burst
is low. After it changes, rmmi_tx_burst stays low for 8 more clk_link cycles
at the new rate, so the first frame word is loaded 8 cycles after the change.
rmmi_tx_data, rmmi_tx_k, rmmi_tx_burst and rmmi_tx_rate leave from registers
on clk_link.

Each RX lane is sampled on clk_rx. Only words with rmmi_rxN_valid high are
read, also inside a frame. A received frame is dropped and counted in
RXn_DROPS when any of its words has rmmi_rxN_err high, when a word inside it
has a K flag set, when its length field is not 24, when its carrier is at or
above NUM_CARRIERS, or when LANE_MAP does not map its carrier to this lane.
A start word inside a frame ends that frame, which is dropped and counted,
and starts the next frame. A frame whose header passes these checks but finds
its lane FIFO closed or too full is dropped whole and counted in
RXn_OVERFLOWS, and so is a read response on lane 0 whose header has
rmmi_rx0_err low and finds the response FIFO closed or too full (in
RX0_OVERFLOWS). A read response on lane 1 is dropped at its header and
counted in RESPONSES_LANE1, or in RX1_DROPS when that header has rmmi_rx1_err
high.


Registers
---------

All registers are 32 bits wide and take word accesses only (ahb_hsize = 2).
Every access completes with zero wait states. A sub-word access gets the
two-cycle ERROR response and has no effect at any address, also one that
holds no register. A word access to an address that holds no register reads
zero, ignores writes and gets an OKAY response. Unlisted bits read zero.

=======  ==================  ======  ===========  ===============================================
Offset   Name                Access  Reset        Contents
=======  ==================  ======  ===========  ===============================================
0x000    ID                  RO      0x444C4301   block identifier
0x004    CTRL                RW      0x00000000   bit 0 RATE: 0 requests G1, 1 requests G2
0x008    STATUS              RO      see below    link and read status
0x00C    IRQ_STATUS          RW1C    0x00000000   event bits, see below
0x010    IRQ_ENABLE          RW      0x00000000   irq = OR of IRQ_STATUS AND IRQ_ENABLE
0x014    LANE_MAP            RW      0x000000AA   bit c: RX lane of carrier c
0x018    READ_TIMEOUT        RW      0x00000400   bits 15:0, read timeout in hclk cycles
0x01C    CONFIG              RO      see below    bits 3:0 NUM_CARRIERS
0x020    RF_ADDRESS          RW      0x00000000   transceiver register address for RF_WRITE
0x024    RF_WRITE            WO                   write sends a register-write frame
0x028    RF_READ             WO                   write sends a read request for address hwdata
0x02C    READ_STATUS         RO      0x00000000   head of the read result queue
0x030    READ_DATA           RO      0x00000000   data of the head result, popped by a read
0x040    TRIG_LATE           RO      0            triggers sent more than 5 cycles after match
0x044    TX_ABORTS           RO      0            data frames cut by an abort word
0x048    TX_FORMAT_ERRORS    RO      0            TX stream format errors
0x04C    RX0_DROPS           RO      0            frames dropped on RX lane 0
0x050    RX1_DROPS           RO      0            frames dropped on RX lane 1
0x054    RX0_OVERFLOWS       RO      0            frames lost to a full FIFO, lane 0
0x058    RX1_OVERFLOWS       RO      0            frames lost to a full FIFO, lane 1
0x05C    RX0_SEQ_ERRORS      RO      0            sequence number mismatches, lane 0
0x060    RX1_SEQ_ERRORS      RO      0            sequence number mismatches, lane 1
0x064    RESPONSES_LANE1     RO      0            read responses dropped on lane 1
0x068    RESPONSES_DROPPED   RO      0            responses dropped by the scoreboard
0x06C    READ_TIMEOUTS       RO      0            reads failed by timeout
0x070    READ_ORDER_ERRORS   RO      0            responses with the wrong tag
=======  ==================  ======  ===========  ===============================================

LANE_MAP stores bits 7:0 in every build, and the bits at and above
NUM_CARRIERS have no effect.

Counters are 16 bits wide and wrap. Each counts in the clock domain of its
events and is reset with that domain. A counter read from hclk lags its
events by up to four hclk cycles and returns a value that the counter held.

STATUS
~~~~~~

=====  ===========  ===================================================
Bits   Name         Meaning
=====  ===========  ===================================================
0      RATE         rate on the link now (rmmi_tx_rate, synchronized)
1      HANDOVER     CTRL.RATE differs from STATUS.RATE
2      CTL_FULL     an RF_WRITE would be refused
3      READ_HOLD    read requests are refused (scoreboard recovery)
8:4    OUTSTANDING  reads accepted whose result is not yet queued (0 to 16)
13:9   RESULTS      results waiting in the read result queue (0 to 16)
=====  ===========  ===================================================

IRQ_STATUS
~~~~~~~~~~

Each bit is set by its event and cleared by writing 1. An event in the same
cycle as the clearing write leaves the bit set. irq is a register and follows
IRQ_STATUS and IRQ_ENABLE one hclk cycle later. A counter of another clock
domain that keeps its value over hresetn sets no bit after the reset. A reset
of the counter's own domain returns it to zero and may set its bit. A read
result enters the queue in the first cycle in which STATUS.RESULTS counts it,
which is the cycle of the READ_DONE and READ_ERROR events.

=====  ===========  ===================================================
Bit    Name         Set when
=====  ===========  ===================================================
0      READ_DONE    a read result enters the result queue
1      READ_ERROR   a read result with an error enters the queue
2      TRIG_LATE    TRIG_LATE changes
3      RX_ERROR     any of RX0/RX1_DROPS, _OVERFLOWS, _SEQ_ERRORS changes
4      TX_ERROR     TX_FORMAT_ERRORS or TX_ABORTS changes
5      RESP_DROP    RESPONSES_LANE1 or RESPONSES_DROPPED changes
=====  ===========  ===================================================

RF_WRITE and RF_READ
~~~~~~~~~~~~~~~~~~~~

A write to RF_WRITE queues the frame ``{header type 1, RF_ADDRESS, hwdata}``
in the control FIFO. A write to RF_READ takes the next tag, queues
``{header type 2 with the tag, hwdata}`` and starts the read's timeout. The
request is refused with an ERROR response, and nothing is queued, when the
control FIFO is closed or lacks room for the frame, when four frames already
wait in the control framer, and for RF_READ also when outstanding reads and
queued results together number 16, or while READ_HOLD is set. The decision
is taken in the address phase. Frames leave in the order of the writes. Tags
count up by one for each accepted read, modulo 16, from 0 after hresetn.
RF_WRITE and RF_READ read zero.

Read results
~~~~~~~~~~~~

Every accepted read gets exactly one result, in request order.

=====  =======  ================================================================
Bits   Name     READ_STATUS contents
=====  =======  ================================================================
0      VALID    the queue holds a result
1      ERROR    the read failed
3:2    CAUSE    0 none, 1 timeout, 2 wrong tag or order, 3 reset of the link side
7:4    TAG      the read's tag
20:16  COUNT    results in the queue
=====  =======  ================================================================

Reading READ_DATA returns the head result's data (zero for a failed read)
and removes it. A read of READ_DATA with an empty queue returns zero and
changes nothing, and READ_STATUS reads zero while the queue is empty.

A response is checked against the oldest outstanding read. When its tag
matches, that read completes with the response data. A read fails when its
timeout passes without a response (CAUSE 1), when a response carries another
tag (CAUSE 2, and the response is dropped), or when the link side is reset
(CAUSE 3). After any failure all outstanding reads fail with the same cause,
READ_HOLD is set, and each response that arrives is dropped and counted in
RESPONSES_DROPPED. The hold lasts until the latest deadline among the reads
accepted since no read was outstanding has passed, completed reads included,
and then for one more READ_TIMEOUT interval, at the value in force when that
deadline passes. For example, with READ_TIMEOUT at 1024 for read A and then
at 300 for read B, A completing and B failing on a wrong tag, the hold ends
300 cycles after A's deadline. After a link-side reset the hold ends one
READ_TIMEOUT after the end of the FIFO flush (a few hclk cycles after
phy_rst_n rises, once clk_rx runs) or after the latest deadline, whichever is
later. A failure during the hold can only move the deadline later. A late,
lost or stale response is therefore not paired with a later read, as long as
each response arrives within two READ_TIMEOUT intervals of its request.
READ_TIMEOUT must therefore be set above the longest round trip. A response
that arrives while no read is outstanding is dropped and counted too.

READ_TIMEOUTS counts timeout events and READ_ORDER_ERRORS counts responses
with the wrong tag, not the reads that fail with them. When several causes
meet in one cycle, a link-side reset comes before a wrong tag, and a wrong tag
before a timeout.


Resets
------

Each reset is asserted asynchronously and released synchronously in each
clock domain that it resets. No port accepts a transfer while the logic
behind it is in reset. A FIFO between two domains is emptied when either side
is reset, and both its sides stay closed until both are out of reset.

core_rst_n
  Resets the TX ingress, the carrier assemblers, the frame writer, the
  unpackers and the merger. s_axis_tready, trig_ready and m_axis_tvalid are
  low. The TX sample FIFO is emptied. A data frame that the lane has partly
  sent is ended with an abort word, and committed frames not yet sent are
  lost. The trigger queue is emptied. The RX lane FIFOs are emptied, and each
  RX lane drops the frame it is receiving and waits for the next start. The
  TX format and RX sequence counters return to zero. The expected sequence
  number of each carrier returns to 0. The first frame of a carrier after
  the reset therefore counts a sequence error unless it carries 0.

hresetn
  Resets the registers, the control framer and the read scoreboard, which
  loses its outstanding reads and results. A control frame that the TX lane
  has already staged is sent whole, and frames still in the control FIFO are
  lost. The response FIFO is emptied. CTRL.RATE returns to G1, so a link at G2
  hands over to G1 by the normal rate change. After hresetn the scoreboard
  holds read requests for two READ_TIMEOUT intervals of the reset value (2048
  hclk cycles), whatever READ_TIMEOUT is written to in that time, so that a
  response to a read from before the reset is dropped. LANE_MAP returns to
  0xAA, with the outcome of a LANE_MAP write while RX frames flow (section
  Requests that meet). ahb_hreadyout is low during the reset and rises at the
  third hclk edge after hresetn rises.

phy_rst_n
  Resets the link timer, the link clock mux (to clk_g1), the TX lane and both
  RX lanes. rmmi_tx_burst is low and rmmi_tx_rate is 0. The TX sample FIFO,
  the control FIFO, the trigger queue, the RX lane FIFOs and the response FIFO
  are emptied, and register writes that wait in the control framer are lost.
  The frame writer writes the frame that it was writing again from its
  start, so that the assemblers lose no samples. All outstanding reads fail
  with CAUSE 3 and READ_HOLD is set as after any failure. Each RX stream
  frame that is partly delivered ends with an abort beat. A frame on the TX
  lane is cut without an abort word, since the PHY is reset by the same pin.
  TRIG_LATE and TX_ABORTS return to zero. trig_ready can be high for up to 2
  clk_core cycles after phy_rst_n falls (3 when a synchronizer stage resolves
  late), and a trigger taken then is lost (section Trigger stream). After the
  reset the timer starts again from its epoch, and the lane starts at G1 and
  then follows CTRL.RATE, which the reset does not change. With CTRL.RATE at
  1 the link therefore hands over to G2 by a normal rate change.


Requests that meet
------------------

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
IRQ_STATUS clear and an event in one cycle      the bit stays set
READ_DATA pop and a new result in one cycle     both take effect, COUNT is unchanged
RF_READ with 16 reads outstanding or queued     ERROR response, nothing queued
RF_READ or RF_WRITE with the FIFO full          ERROR response, nothing queued
RF_READ or RF_WRITE with four frames waiting    ERROR response, nothing queued
Response and link-side reset in one cycle       the response is dropped and counted
RF_WRITE and RF_READ back to back               frames leave in AHB order
Response and timeout of one read in one cycle   the response wins, the read completes
RF_READ whose data phase meets a failure        the read takes a tag and fails at once
                                                with that cause, and extends the hold
RF_ADDRESS write right before RF_WRITE          the RF_WRITE uses the new address
READ_DATA read right before READ_STATUS read    READ_STATUS shows the next result
Two triggers due in one clk_link cycle          sent on consecutive cycles in queue order,
                                                each counted in TRIG_LATE if its latency is
                                                above 5
Trigger and control frame due together          the trigger goes first unless the control
                                                frame has started, which then finishes
Trigger due with an abort word or payload       the trigger goes first
Trigger whose time is past                      sent as soon as it reaches the head of the
                                                queue, and counted in TRIG_LATE if its
                                                latency is above 5
CTRL.RATE write with a trigger due              the handover waits while the trigger at the
                                                head of the queue has been reached or is
                                                due within 64 ticks
Trigger taken late for a rate change            a trigger taken less than 10 ticks before
                                                the end of a CTRL.RATE write's data phase,
                                                or during the handover, is sent before the
                                                clock switches if the lane sees it in time,
                                                else after the handover, and is counted in
                                                TRIG_LATE if its latency is above 5
Trigger taken just after phy_rst_n falls        lost with the rest of the queue
Both RX lanes deliver beats in one cycle        beats alternate, the order among carriers is
                                                free, and each carrier keeps its order
Beats of several carriers on the TX stream      order among carriers is free on the lane,
                                                and the frames of a carrier keep their order
CTRL.RATE written during a handover             the link ends at the last value written.
                                                A write back to the rate on the link before
                                                the lane passes the select ends the
                                                handover with no change, and a later write
                                                is taken after the handover
LANE_MAP written while RX frames flow           not allowed. Frames of a remapped carrier
                                                may be dropped as wrong-lane frames, and
                                                its frames still in the other lane's FIFO
                                                may reach the stream after newer ones
                                                from its new lane
==============================================  =============================================

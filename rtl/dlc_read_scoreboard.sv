// Register reads to the RF transceiver, from request to result. Every accepted
// read takes one of 16 entries, whose index is also its tag, and keeps it
// until software collects the result, so results leave in request order.
// Responses come from the response FIFO as two-word frames and are checked
// against the oldest outstanding read. A timeout, a wrong tag or a reset of
// the link side fails every outstanding read and holds new requests until the
// latest deadline among the failed reads and one more READ_TIMEOUT have
// passed, so that a late or stale response is dropped instead of being taken
// by a later read. After reset, requests are held for two intervals of
// READ_TIMEOUT's reset value.
module dlc_read_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        read_req,
  output logic [3:0]  next_tag,
  output logic        read_allowed,
  input  logic [15:0] read_timeout,
  input  logic        link_reset,

  input  logic        fifo_open,
  input  logic        fifo_flush,
  input  logic [8:0]  fifo_frames,
  output logic        fifo_rd_en,
  output logic        fifo_release,
  input  logic        fifo_rd_valid,
  input  logic [31:0] fifo_rd_data,

  output logic        result_valid,
  output logic        result_error,
  output logic [1:0]  result_cause,
  output logic [3:0]  result_tag,
  output logic [31:0] result_data,
  output logic [4:0]  result_count,
  input  logic        result_pop,

  output logic [4:0]  outstanding,
  output logic        read_hold,

  output logic [15:0] resp_drop_count,
  output logic [15:0] timeout_count,
  output logic [15:0] order_count
);

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd1;
  localparam logic [1:0] CAUSE_ORDER = 2'd2;
  localparam logic [1:0] CAUSE_LINK = 2'd3;

  // Time stamp
  // Deadlines lie at most 2^16 - 1 cycles ahead, so a 17-bit stamp compares
  // them by the sign of the difference.
  logic [16:0] stamp;
  logic [16:0] deadline_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 17'd1;
    end
  end

  assign deadline_new = stamp + {1'b0, read_timeout};

  function automatic logic reached(input logic [16:0] deadline, input logic [16:0] now);
    logic [16:0] difference;
    difference = now - deadline;
    return ~difference[16];
  endfunction

  // Response FIFO reader
  // A frame is requested on two consecutive cycles, and its rows return two
  // cycles later. fifo_frames shows the release one cycle after it, in time
  // for the next frame.
  logic second_row;
  logic data_row_next;
  logic [3:0] response_tag;
  logic response_valid;
  logic [31:0] response_data;

  assign fifo_rd_en = second_row | (fifo_open & ~fifo_flush & (fifo_frames != '0));
  assign fifo_release = second_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_row <= 1'b0;
      data_row_next <= 1'b0;
    end else if (!fifo_open || fifo_flush) begin
      second_row <= 1'b0;
      data_row_next <= 1'b0;
    end else begin
      second_row <= fifo_rd_en & ~second_row;
      if (fifo_rd_valid) begin
        data_row_next <= ~data_row_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_valid && !data_row_next) begin
      response_tag <= fifo_rd_data[3:0];
    end
  end

  assign response_valid = fifo_rd_valid & data_row_next;
  assign response_data = fifo_rd_data;

  // Entry pointers and counts
  // Results run from head to oldest, outstanding reads from oldest to tail.
  logic [3:0] head;
  logic [3:0] head_next;
  logic [3:0] oldest;
  logic [3:0] tail;
  logic [4:0] results;
  logic [4:0] results_next;
  logic [4:0] entries_used;
  logic [15:0] pending;
  logic [1:0] cause [16];
  logic [31:0] payload [16];
  logic [16:0] oldest_deadline;

  // Hold state
  logic failure_hold;
  logic reset_hold;
  logic hold_to_deadline;
  logic [16:0] hold_deadline;
  logic [1:0] hold_cause;

  assign entries_used = results + outstanding;
  assign oldest_deadline = payload[oldest][16:0];

  // Events of this cycle
  logic link_event;
  logic response_usable;
  logic complete;
  logic order_error;
  logic response_dropped;
  logic timeout;
  logic fail;
  logic [1:0] fail_cause;
  logic accept_fails;
  logic accept;
  logic [1:0] tail_cause;
  logic pop;

  assign link_event = link_reset | fifo_flush;
  assign response_usable = response_valid & (outstanding != '0) & ~link_event;
  assign complete = response_usable & (response_tag == oldest);
  assign order_error = response_usable & (response_tag != oldest);
  assign response_dropped = response_valid & ~response_usable;

  // A response in the cycle of its read's deadline completes the read.
  assign timeout = (outstanding != '0) & reached(oldest_deadline, stamp) & ~response_usable & ~link_event;

  assign fail = link_event | order_error | timeout;
  assign fail_cause = link_event ? CAUSE_LINK : (order_error ? CAUSE_ORDER : CAUSE_TIMEOUT);

  // A read granted in its address phase may reach its data phase just after a
  // failure. It is taken and failed at once, since its frame may still leave.
  assign accept_fails = read_req & (read_hold | fail);
  assign accept = read_req & ~accept_fails;
  assign tail_cause = accept_fails ? (fail ? fail_cause : hold_cause) : CAUSE_NONE;
  assign pop = result_pop & (results != '0);

  // Pointers and counts
  assign head_next = head + 4'(pop);

  always_comb begin
    if (fail || accept_fails) begin
      results_next = results - 5'(pop) + outstanding + 5'(accept_fails);
    end else begin
      results_next = results - 5'(pop) + 5'(complete);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      oldest <= '0;
      tail <= '0;
      results <= '0;
      outstanding <= '0;
    end else begin
      head <= head_next;
      tail <= tail + 4'(read_req);
      results <= results_next;
      if (fail || accept_fails) begin
        oldest <= tail + 4'(read_req);
        outstanding <= '0;
      end else begin
        oldest <= oldest + 4'(complete);
        outstanding <= outstanding + 5'(accept) - 5'(complete);
      end
    end
  end

  // Entry state
  // An outstanding entry has its pending bit set and cause 0. A failure writes
  // its cause into every pending entry at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      for (int i = 0; i < 16; i++) begin
        cause[i] <= CAUSE_NONE;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (fail && pending[i]) begin
          pending[i] <= 1'b0;
          cause[i] <= fail_cause;
        end else if (complete && (oldest == 4'(i))) begin
          pending[i] <= 1'b0;
        end
        if (read_req && (tail == 4'(i))) begin
          pending[i] <= accept;
          cause[i] <= tail_cause;
        end
      end
    end
  end

  // Entry payload
  // An outstanding entry keeps its deadline here and a completed one its data.
  // The oldest entry can complete in the cycle in which the tail entry is
  // taken, so each entry selects its own input.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic take_deadline;
    logic take_data;
    logic gclk;

    assign take_deadline = accept & (tail == 4'(i));
    assign take_data = complete & (oldest == 4'(i));

    dlc_clock_gate u_gate (
      .clk(clk),
      .enable(take_deadline | take_data),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    logic [31:0] stored;

    always_ff @(posedge gclk) begin
      stored[31:17] <= response_data[31:17];
      stored[16:0] <= take_data ? response_data[16:0] : deadline_new;
    end

    assign payload[i] = stored;
  end

  // Latest deadline of the outstanding reads
  logic [16:0] latest_deadline;
  logic [16:0] latest_with_new;

  assign latest_with_new = ((outstanding == '0) || reached(latest_deadline, deadline_new)) ? deadline_new : latest_deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_deadline <= '0;
    end else if (accept) begin
      latest_deadline <= latest_with_new;
    end
  end

  // Hold after a failure
  // The hold first waits for hold_deadline (the latest deadline of the failed
  // reads, or now when none failed) and then for one READ_TIMEOUT.
  logic hold_start;
  logic [16:0] hold_target;
  logic hold_keep;

  assign hold_start = fail | accept_fails;

  always_comb begin
    hold_target = stamp;
    if (accept_fails && !fail) begin
      hold_target = deadline_new;
    end else if (read_req) begin
      hold_target = latest_with_new;
    end else if (outstanding != '0) begin
      hold_target = latest_deadline;
    end
  end

  assign hold_keep = failure_hold & hold_to_deadline & ~reached(hold_deadline, hold_target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failure_hold <= 1'b0;
      hold_to_deadline <= 1'b0;
      hold_deadline <= '0;
      hold_cause <= CAUSE_LINK;
    end else begin
      if (fail) begin
        hold_cause <= fail_cause;
      end
      if (hold_start) begin
        failure_hold <= 1'b1;
        if (!hold_keep) begin
          hold_to_deadline <= 1'b1;
          hold_deadline <= hold_target;
        end
      end else if (failure_hold && reached(hold_deadline, stamp)) begin
        if (hold_to_deadline) begin
          hold_to_deadline <= 1'b0;
          hold_deadline <= deadline_new;
        end else begin
          failure_hold <= 1'b0;
        end
      end
    end
  end

  // Hold after reset
  // The deadlines of reads from before the reset are lost, so the hold lasts
  // two intervals of READ_TIMEOUT's reset value, counted by the time stamp
  // from reset. A READ_TIMEOUT write or a failure in that time leaves its end
  // where it is.
  localparam logic [16:0] RESET_HOLD_END = 17'(2 * dlc_pkg::READ_TIMEOUT_RESET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else if (stamp == RESET_HOLD_END) begin
      reset_hold <= 1'b0;
    end
  end

  assign read_hold = failure_hold | reset_hold;

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_drop_count <= '0;
      timeout_count <= '0;
      order_count <= '0;
    end else begin
      resp_drop_count <= resp_drop_count + 16'(response_dropped);
      timeout_count <= timeout_count + 16'(timeout);
      order_count <= order_count + 16'(order_error);
    end
  end

  // Requests and results
  // The data phase of an accepted read counts already, since the next address
  // phase is decided in the same cycle.
  assign read_allowed = ~read_hold & (entries_used != 5'd16) & ~(read_req & (entries_used == 5'd15));
  assign next_tag = tail;

  assign result_count = results;

  // Result at head
  // The result is registered from the next head and the next state of its
  // entry, so that AHB reads do not pass through the 16-entry mux. Every
  // entry write of this cycle that lands on the next head is repeated here.
  logic head_takes_request;
  logic head_fails;
  logic head_takes_data;
  logic head_takes_deadline;
  logic [1:0] head_cause_next;
  logic [31:0] head_payload_next;
  logic result_valid_next;
  logic [1:0] result_cause_next;

  assign head_takes_request = read_req & (tail == head_next);
  assign head_fails = fail & pending[head_next];
  assign head_cause_next = head_takes_request ? tail_cause : (head_fails ? fail_cause : cause[head_next]);

  // The entry gates are open while test_enable is high, so every entry takes a
  // deadline write then.
  assign head_takes_data = complete & (oldest == head_next);
  assign head_takes_deadline = (accept & (tail == head_next)) | test_enable;
  assign head_payload_next = head_takes_data ? response_data : (head_takes_deadline ? {response_data[31:17], deadline_new} : payload[head_next]);

  assign result_valid_next = results_next != '0;
  assign result_cause_next = result_valid_next ? head_cause_next : CAUSE_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_error <= 1'b0;
      result_cause <= CAUSE_NONE;
      result_tag <= '0;
      result_data <= '0;
    end else begin
      result_valid <= result_valid_next;
      result_error <= result_cause_next != CAUSE_NONE;
      result_cause <= result_cause_next;
      result_tag <= result_valid_next ? head_next : '0;
      result_data <= (result_valid_next && (result_cause_next == CAUSE_NONE)) ? head_payload_next : '0;
    end
  end

endmodule

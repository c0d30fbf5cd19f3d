// Eight-entry trigger queue from clk_core to clk_link. Triggers are written
// into registers on clk_core and read through a mux on clk_link, and each
// pointer crosses to the other side as a Gray code, so an entry is read only
// after it has been stable for two clk_link edges. A reset of either side is
// carried to the other by dlc_reset_bridge and empties the queue.
//
// A reset clears its side's pointer at once, and the cleared code would reach
// the far side through two stages as early as the carried reset does. Each
// crossed pointer therefore passes one more register, and each side stops
// using it as soon as the far request is synchronized, so neither side acts on
// a pointer that a reset of the other side has moved.
module dlc_trig_queue (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [47:0] trig_data,
  input  logic        trig_valid,
  output logic        trig_ready,

  input  logic        clk_link,
  input  logic        link_rst_n,
  output logic        head_valid,
  output logic [23:0] head_time,
  output logic [23:0] head_message,
  input  logic        head_pop
);

  logic core_open;
  logic core_flush;
  logic core_far_reset;
  logic link_open;
  logic link_flush;
  logic link_far_reset;

  dlc_reset_bridge u_reset_bridge (
    .a_clk(clk_core),
    .a_rst_n(core_rst_n),
    .b_clk(clk_link),
    .b_rst_n(link_rst_n),
    .a_open(core_open),
    .a_flush(core_flush),
    .a_far_reset(core_far_reset),
    .b_open(link_open),
    .b_flush(link_flush),
    .b_far_reset(link_far_reset)
  );

  logic [47:0] entry [8];
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;

  // Write side
  logic [3:0] read_gray_core;
  logic [3:0] read_gray_seen;
  logic [3:0] write_pointer_next;
  logic full;
  logic push;

  dlc_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(read_gray),
    .q(read_gray_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_core;
    end
  end

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign trig_ready = core_open && !core_flush && !core_far_reset && !full;
  assign push = trig_valid && trig_ready;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (core_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer[2:0]] <= trig_data;
    end
  end

  // Read side
  logic [3:0] write_gray_link;
  logic [3:0] write_gray_seen;
  logic [3:0] read_pointer_next;
  logic head_written;

  dlc_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(clk_link),
    .rst_n(link_rst_n),
    .d(write_gray),
    .q(write_gray_link)
  );

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_link;
    end
  end

  assign head_written = read_gray != write_gray_seen;
  assign head_valid = link_open && !link_flush && !link_far_reset && head_written;
  assign head_time = entry[read_pointer[2:0]][47:24];
  assign head_message = entry[read_pointer[2:0]][23:0];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (link_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (head_pop && head_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule

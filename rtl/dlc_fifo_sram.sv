// Dual-clock FIFO of whole frames on one or two SRAM macros.
// The writer fills rows and commits them as a frame. The count of committed
// frames crosses to the read side as a Gray code, and the read pointer crosses
// back, one row at a time, once each row's data has been captured. A reset of
// either side reaches the other through dlc_reset_bridge and empties the FIFO.
module dlc_fifo_sram #(
  parameter int ADDR_BITS = 9,
  parameter int MACROS = 1
) (
  // Write side
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  output logic                  wr_open,
  output logic                  wr_flush,
  output logic [ADDR_BITS:0]    wr_free,
  input  logic                  wr_en,
  input  logic [32*MACROS-1:0]  wr_data,
  input  logic                  wr_commit,
  input  logic                  wr_rewind,

  // Read side
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_open,
  output logic                  rd_flush,
  output logic [ADDR_BITS:0]    rd_frames,
  input  logic                  rd_en,
  input  logic                  rd_release,
  output logic                  rd_valid,
  output logic [32*MACROS-1:0]  rd_data
);

  localparam int WIDTH = 32 * MACROS;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Reset crossing
  dlc_reset_bridge u_reset_bridge (
    .a_clk(wr_clk),
    .a_rst_n(wr_rst_n),
    .b_clk(rd_clk),
    .b_rst_n(rd_rst_n),
    .a_open(wr_open),
    .a_flush(wr_flush),
    .a_far_reset(),
    .b_open(rd_open),
    .b_flush(rd_flush),
    .b_far_reset()
  );

  // Write pointers
  logic write_accept;
  logic commit_accept;
  logic rewind_accept;
  pointer_t write_pointer;
  pointer_t write_pointer_next;
  pointer_t commit_pointer;

  assign write_accept = wr_en & wr_open;
  assign commit_accept = wr_commit & wr_open;
  assign rewind_accept = wr_rewind & wr_open & ~wr_commit;

  always_comb begin
    write_pointer_next = write_pointer + pointer_t'(write_accept);
    if (rewind_accept) begin
      write_pointer_next = commit_pointer;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
    end else if (wr_flush) begin
      write_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (commit_accept) begin
        commit_pointer <= write_pointer_next;
      end
    end
  end

  // Macro write port registers
  logic write_select_n;
  logic [ADDR_BITS-1:0] write_address;
  logic [WIDTH-1:0] write_data;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= ~write_accept;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_address <= write_pointer[ADDR_BITS-1:0];
    write_data <= wr_data;
  end

  // Committed frames, Gray-coded
  // The count steps on the edge at which the macro takes the frame's last
  // row, one cycle after the commit, so a frame is never counted before its
  // last write has started.
  logic commit_pending;
  logic frame_odd;
  pointer_t frame_gray;
  pointer_t frame_flip;
  logic frame_lower_clear;

  always_comb begin
    frame_flip = '0;
    frame_lower_clear = 1'b1;
    if (!frame_odd) begin
      frame_flip[0] = 1'b1;
    end else begin
      for (int i = 0; i < ADDR_BITS; i++) begin
        frame_flip[i+1] = frame_lower_clear & frame_gray[i];
        frame_lower_clear = frame_lower_clear & ~frame_gray[i];
      end
      frame_flip[ADDR_BITS] = frame_flip[ADDR_BITS] | frame_lower_clear;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      commit_pending <= 1'b0;
      frame_gray <= '0;
      frame_odd <= 1'b0;
    end else if (wr_flush) begin
      commit_pending <= 1'b0;
      frame_gray <= '0;
      frame_odd <= 1'b0;
    end else begin
      commit_pending <= commit_accept;
      if (commit_pending) begin
        frame_gray <= frame_gray ^ frame_flip;
        frame_odd <= ~frame_odd;
      end
    end
  end

  // Free rows, as seen from the write side
  pointer_t read_gray;
  pointer_t read_gray_synced;
  pointer_t read_pointer_seen;
  pointer_t free_rows;

  dlc_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // Free rows are the read pointer plus the depth minus the write pointer.
  // With pointers one bit wider than the address, adding the depth only
  // inverts the top bit.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_pointer_seen <= '0;
      free_rows <= '0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_synced);
      free_rows <= {~read_pointer_seen[ADDR_BITS], read_pointer_seen[ADDR_BITS-1:0]} - write_pointer_next;
    end
  end

  assign wr_free = wr_open ? free_rows : '0;

  // Frames, as seen from the read side
  logic read_accept;
  logic release_accept;
  pointer_t frame_gray_synced;
  pointer_t frames_committed;
  pointer_t frames_released;
  pointer_t frames_released_next;
  pointer_t frames_waiting;

  assign read_accept = rd_en & rd_open;
  assign release_accept = rd_release & rd_open;
  assign frames_released_next = frames_released + pointer_t'(release_accept);

  dlc_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_frame_count_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(frame_gray),
    .q(frame_gray_synced)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      frames_committed <= '0;
    end else begin
      frames_committed <= gray_to_binary(frame_gray_synced);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      frames_released <= '0;
      frames_waiting <= '0;
    end else if (rd_flush) begin
      frames_released <= '0;
      frames_waiting <= '0;
    end else begin
      frames_released <= frames_released_next;
      frames_waiting <= frames_committed - frames_released_next;
    end
  end

  assign rd_frames = rd_open ? frames_waiting : '0;

  // Read pointer
  // The macro takes the pointer on the edge after rd_en and its data is
  // captured one edge later. The Gray copy for the write side follows the
  // pointer by one cycle, so a row goes back to the writer exactly when its
  // data has been captured.
  pointer_t read_pointer;
  logic read_select_n;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (rd_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer + pointer_t'(read_accept);
      read_gray <= binary_to_gray(read_pointer);
    end
  end

  // A row is read only when it is asked for, so the macro never reads a row
  // that the write port may be writing.
  assign read_select_n = ~read_accept;

  // Read data valid
  logic read_pending;
  logic read_done;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else if (rd_flush) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read_accept;
      read_done <= read_pending;
    end
  end

  assign rd_valid = read_done & rd_open;

  // Memories
  // The 512-row FIFOs keep their macros at g_macro[m].u_sram.u_macro. A
  // generate branch always adds a scope, so the 256-row macros sit one level
  // lower, at g_256.g_macro[m].u_sram.u_macro.
  for (genvar m = 0; m < ((ADDR_BITS == 9) ? MACROS : 0); m++) begin : g_macro
    dlc_sram_512x32 u_sram (
      .clk0(wr_clk),
      .csb0(write_select_n),
      .addr0(write_address),
      .din0(write_data[32*m +: 32]),
      .clk1(rd_clk),
      .csb1(read_select_n),
      .addr1(read_pointer[ADDR_BITS-1:0]),
      .read_data(rd_data[32*m +: 32])
    );
  end

  if (ADDR_BITS == 8) begin : g_256
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      dlc_sram_256x32 u_sram (
        .clk0(wr_clk),
        .csb0(write_select_n),
        .addr0(write_address),
        .din0(write_data[32*m +: 32]),
        .clk1(rd_clk),
        .csb1(read_select_n),
        .addr1(read_pointer[ADDR_BITS-1:0]),
        .read_data(rd_data[32*m +: 32])
      );
    end
  end

endmodule

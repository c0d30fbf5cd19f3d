package dlc_pkg;

  // Sizes
  localparam int NUM_CARRIERS_MAX = 8;
  localparam int SAMPLE_BITS = 24;
  localparam int FRAME_SAMPLES = 32;
  localparam int FRAME_PAYLOAD_WORDS = 24;
  localparam int FRAME_WORDS = 25;
  localparam int TX_FRAME_ROWS = 13;
  localparam int TX_BEATS_PER_FRAME = 16;
  localparam int RX_BEATS_PER_FRAME = 8;

  // Start and fill symbols in byte 3 (first byte on the line)
  localparam logic [7:0] K_DATA = 8'hFB;      // K27.7
  localparam logic [7:0] K_CTRL = 8'h5C;      // K28.2
  localparam logic [7:0] K_RESP = 8'h7C;      // K28.3
  localparam logic [7:0] K_TRIG = 8'hDC;      // K28.6
  localparam logic [7:0] K_ABORT = 8'hFE;     // K30.7
  localparam logic [7:0] K_IDLE = 8'hBC;      // K28.5

  localparam logic [31:0] IDLE_WORD = {4{K_IDLE}};
  localparam logic [3:0] IDLE_K = 4'b1111;
  localparam logic [3:0] START_K = 4'b1000;
  localparam logic [3:0] DATA_K = 4'b0000;

  // Control frame types, header bits 23:20
  localparam logic [3:0] CTRL_WRITE = 4'h1;
  localparam logic [3:0] CTRL_READ = 4'h2;

  // Link timer
  localparam int TIMER_BITS = 24;

  // Register reset values
  localparam logic [15:0] READ_TIMEOUT_RESET = 16'h0400;

endpackage

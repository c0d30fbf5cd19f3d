// AHB-Lite register file on hclk. Every access takes zero wait states. The
// address phase is registered, and the response is decided there: sub-word
// accesses and refused RF_WRITE or RF_READ requests get a two-cycle ERROR.
// Event counters of other clock domains arrive as Gray codes and are
// synchronized here, and a change of a counter sets its interrupt bit.
module dlc_ahb_regs #(
  parameter int NUM_CARRIERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        rate_select,
  input  logic        rate_active,
  output logic [7:0]  lane_map,
  output logic [15:0] read_timeout,

  output logic        rf_write_req,
  output logic [31:0] rf_address,
  output logic [31:0] rf_write_data,
  input  logic        write_room,
  output logic        rf_read_req,
  output logic [31:0] rf_read_address,
  input  logic        read_room,
  input  logic        read_allowed,

  input  logic        result_valid,
  input  logic        result_error,
  input  logic [1:0]  result_cause,
  input  logic [3:0]  result_tag,
  input  logic [31:0] result_data,
  input  logic [4:0]  result_count,
  output logic        result_pop,
  input  logic [4:0]  reads_outstanding,
  input  logic        read_hold,

  input  logic [15:0] trig_late_gray,
  input  logic [15:0] tx_abort_gray,
  input  logic [15:0] tx_format_gray,
  input  logic [15:0] rx0_drop_gray,
  input  logic [15:0] rx1_drop_gray,
  input  logic [15:0] rx0_overflow_gray,
  input  logic [15:0] rx1_overflow_gray,
  input  logic [15:0] rx0_seq_gray,
  input  logic [15:0] rx1_seq_gray,
  input  logic [15:0] resp_lane1_gray,
  input  logic [15:0] resp_drop_count,
  input  logic [15:0] read_timeout_count,
  input  logic [15:0] read_order_count
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_LANE_MAP = 10'h005;
  localparam logic [9:0] ADDR_READ_TIMEOUT = 10'h006;
  localparam logic [9:0] ADDR_CONFIG = 10'h007;
  localparam logic [9:0] ADDR_RF_ADDRESS = 10'h008;
  localparam logic [9:0] ADDR_RF_WRITE = 10'h009;
  localparam logic [9:0] ADDR_RF_READ = 10'h00A;
  localparam logic [9:0] ADDR_READ_STATUS = 10'h00B;
  localparam logic [9:0] ADDR_READ_DATA = 10'h00C;
  localparam logic [9:0] ADDR_TRIG_LATE = 10'h010;
  localparam logic [9:0] ADDR_TX_ABORTS = 10'h011;
  localparam logic [9:0] ADDR_TX_FORMAT_ERRORS = 10'h012;
  localparam logic [9:0] ADDR_RX0_DROPS = 10'h013;
  localparam logic [9:0] ADDR_RX1_DROPS = 10'h014;
  localparam logic [9:0] ADDR_RX0_OVERFLOWS = 10'h015;
  localparam logic [9:0] ADDR_RX1_OVERFLOWS = 10'h016;
  localparam logic [9:0] ADDR_RX0_SEQ_ERRORS = 10'h017;
  localparam logic [9:0] ADDR_RX1_SEQ_ERRORS = 10'h018;
  localparam logic [9:0] ADDR_RESPONSES_LANE1 = 10'h019;
  localparam logic [9:0] ADDR_RESPONSES_DROPPED = 10'h01A;
  localparam logic [9:0] ADDR_READ_TIMEOUTS = 10'h01B;
  localparam logic [9:0] ADDR_READ_ORDER_ERRORS = 10'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h444C_4301;

  // Counters from other clock domains
  localparam int GRAY_COUNTERS = 10;
  localparam int TRIG_LATE = 0;
  localparam int TX_ABORTS = 1;
  localparam int TX_FORMAT = 2;
  localparam int RX0_DROPS = 3;
  localparam int RX1_DROPS = 4;
  localparam int RX0_OVERFLOWS = 5;
  localparam int RX1_OVERFLOWS = 6;
  localparam int RX0_SEQ = 7;
  localparam int RX1_SEQ = 8;
  localparam int RESP_LANE1 = 9;

  logic [15:0] gray_in [GRAY_COUNTERS];
  logic [15:0] gray_seen [GRAY_COUNTERS];
  logic [15:0] count_binary [GRAY_COUNTERS];

  assign gray_in[TRIG_LATE] = trig_late_gray;
  assign gray_in[TX_ABORTS] = tx_abort_gray;
  assign gray_in[TX_FORMAT] = tx_format_gray;
  assign gray_in[RX0_DROPS] = rx0_drop_gray;
  assign gray_in[RX1_DROPS] = rx1_drop_gray;
  assign gray_in[RX0_OVERFLOWS] = rx0_overflow_gray;
  assign gray_in[RX1_OVERFLOWS] = rx1_overflow_gray;
  assign gray_in[RX0_SEQ] = rx0_seq_gray;
  assign gray_in[RX1_SEQ] = rx1_seq_gray;
  assign gray_in[RESP_LANE1] = resp_lane1_gray;

  for (genvar n = 0; n < GRAY_COUNTERS; n++) begin : g_counter
    dlc_sync #(.WIDTH(16)) u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(gray_in[n]),
      .q(gray_seen[n])
    );

    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign count_binary[n][i] = ^gray_seen[n][15:i];
    end
  end

  logic rate_seen;

  dlc_sync u_rate_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rate_active),
    .q(rate_seen)
  );

  // Address phase
  logic transfer;
  logic [9:0] index;
  logic refused;
  logic access_valid;
  logic access_write;
  logic [9:0] access_index;
  logic error_first;
  logic error_second;
  logic bus_ready;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[11:2];

  always_comb begin
    refused = ahb_hsize != 3'd2;
    if (ahb_hwrite && (index == ADDR_RF_WRITE) && !write_room) begin
      refused = 1'b1;
    end
    if (ahb_hwrite && (index == ADDR_RF_READ) && !(read_room && read_allowed)) begin
      refused = 1'b1;
    end
  end

  // The slave holds ahb_hreadyout low until the cycle after its reset ends,
  // so that a transfer started right after hresetn waits instead of being lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
      rf_write_req <= 1'b0;
      rf_read_req <= 1'b0;
      result_pop <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
      access_valid <= transfer & ~refused;
      error_first <= transfer & refused;
      error_second <= error_first;
      rf_write_req <= transfer & ~refused & ahb_hwrite & (index == ADDR_RF_WRITE);
      rf_read_req <= transfer & ~refused & ahb_hwrite & (index == ADDR_RF_READ);
      result_pop <= transfer & ~refused & ~ahb_hwrite & (index == ADDR_READ_DATA);
      if (transfer) begin
        access_write <= ahb_hwrite;
        access_index <= index;
      end
    end
  end

  assign ahb_hreadyout = bus_ready & ~error_first;
  assign ahb_hresp = error_first | error_second;

  assign rf_write_data = ahb_hwdata;
  assign rf_read_address = ahb_hwdata;

  // Data phase writes
  logic write_access;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_event;
  logic [5:0] irq_clear;

  assign write_access = access_valid & access_write;
  assign irq_clear = (write_access && (access_index == ADDR_IRQ_STATUS)) ? ahb_hwdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_select <= 1'b0;
      irq_enable <= '0;
      lane_map <= 8'hAA;
      read_timeout <= dlc_pkg::READ_TIMEOUT_RESET;
      rf_address <= '0;
    end else if (write_access) begin
      case (access_index)
        ADDR_CTRL: rate_select <= ahb_hwdata[0];
        ADDR_IRQ_ENABLE: irq_enable <= ahb_hwdata[5:0];
        ADDR_LANE_MAP: lane_map <= ahb_hwdata[7:0];
        ADDR_READ_TIMEOUT: read_timeout <= ahb_hwdata[15:0];
        ADDR_RF_ADDRESS: rf_address <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // Interrupt events
  // Change detection starts once the synchronizers hold the counts, so the
  // counts of domains that were not reset set no bit after hresetn. Two bits
  // of each count are compared, which sees up to three steps in one cycle.
  logic [1:0] settle;
  logic watching;
  logic [1:0] count_low_last [GRAY_COUNTERS];
  logic [GRAY_COUNTERS-1:0] count_changed;
  logic resp_drop_low_last;
  logic [4:0] result_count_last;
  logic result_pop_last;
  logic result_entered;

  assign watching = settle == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      resp_drop_low_last <= 1'b0;
      result_count_last <= '0;
      result_pop_last <= 1'b0;
      for (int n = 0; n < GRAY_COUNTERS; n++) begin
        count_low_last[n] <= '0;
      end
    end else begin
      if (!watching) begin
        settle <= settle + 2'd1;
      end
      resp_drop_low_last <= resp_drop_count[0];
      result_count_last <= result_count;
      result_pop_last <= result_pop & result_valid;
      for (int n = 0; n < GRAY_COUNTERS; n++) begin
        count_low_last[n] <= count_binary[n][1:0];
      end
    end
  end

  for (genvar n = 0; n < GRAY_COUNTERS; n++) begin : g_changed
    assign count_changed[n] = watching & (count_binary[n][1:0] != count_low_last[n]);
  end

  // A result entered when the count is not what the last pop left. Every
  // result that enters while the scoreboard holds is a failed read.
  assign result_entered = result_count != (result_count_last - 5'(result_pop_last));

  assign irq_event[0] = result_entered;
  assign irq_event[1] = result_entered & read_hold;
  assign irq_event[2] = count_changed[TRIG_LATE];
  assign irq_event[3] = |count_changed[RX1_SEQ:RX0_DROPS];
  assign irq_event[4] = count_changed[TX_ABORTS] | count_changed[TX_FORMAT];
  assign irq_event[5] = count_changed[RESP_LANE1] | (resp_drop_count[0] != resp_drop_low_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_status_word;

  assign status_word = {18'd0, result_count, reads_outstanding, read_hold, ~write_room, rate_select ^ rate_seen, rate_seen};
  assign read_status_word = {11'd0, result_count, 8'd0, result_tag, result_cause, result_error, result_valid};

  always_comb begin
    case (access_index)
      ADDR_ID: ahb_hrdata = BLOCK_ID;
      ADDR_CTRL: ahb_hrdata = {31'd0, rate_select};
      ADDR_STATUS: ahb_hrdata = status_word;
      ADDR_IRQ_STATUS: ahb_hrdata = {26'd0, irq_status};
      ADDR_IRQ_ENABLE: ahb_hrdata = {26'd0, irq_enable};
      ADDR_LANE_MAP: ahb_hrdata = {24'd0, lane_map};
      ADDR_READ_TIMEOUT: ahb_hrdata = {16'd0, read_timeout};
      ADDR_CONFIG: ahb_hrdata = 32'(NUM_CARRIERS);
      ADDR_RF_ADDRESS: ahb_hrdata = rf_address;
      ADDR_READ_STATUS: ahb_hrdata = read_status_word;
      ADDR_READ_DATA: ahb_hrdata = result_data;
      ADDR_TRIG_LATE: ahb_hrdata = {16'd0, count_binary[TRIG_LATE]};
      ADDR_TX_ABORTS: ahb_hrdata = {16'd0, count_binary[TX_ABORTS]};
      ADDR_TX_FORMAT_ERRORS: ahb_hrdata = {16'd0, count_binary[TX_FORMAT]};
      ADDR_RX0_DROPS: ahb_hrdata = {16'd0, count_binary[RX0_DROPS]};
      ADDR_RX1_DROPS: ahb_hrdata = {16'd0, count_binary[RX1_DROPS]};
      ADDR_RX0_OVERFLOWS: ahb_hrdata = {16'd0, count_binary[RX0_OVERFLOWS]};
      ADDR_RX1_OVERFLOWS: ahb_hrdata = {16'd0, count_binary[RX1_OVERFLOWS]};
      ADDR_RX0_SEQ_ERRORS: ahb_hrdata = {16'd0, count_binary[RX0_SEQ]};
      ADDR_RX1_SEQ_ERRORS: ahb_hrdata = {16'd0, count_binary[RX1_SEQ]};
      ADDR_RESPONSES_LANE1: ahb_hrdata = {16'd0, count_binary[RESP_LANE1]};
      ADDR_RESPONSES_DROPPED: ahb_hrdata = {16'd0, resp_drop_count};
      ADDR_READ_TIMEOUTS: ahb_hrdata = {16'd0, read_timeout_count};
      ADDR_READ_ORDER_ERRORS: ahb_hrdata = {16'd0, read_order_count};
      default: ahb_hrdata = '0;
    endcase
  end

endmodule

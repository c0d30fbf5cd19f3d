// Neighbours of lokrum_dlc on its north edge, as black boxes

// Ports are declared in pin order from west to east, and every bus is placed
// with bit 0 at its west end. Each port has the name and width of the block
// pin that it faces, so the chip top can connect both by name. Directions
// are the neighbour's own. Resets are inputs on both sides, since the chip's
// reset controller drives them.

// Each clock pin stands at the east end of its module's group, next to the
// reset, which is the slot nearest its domain's sinks in the frozen layout.

(* blackbox *)
module mphy_rmmi (
  // RMMI RX lane 1
  output wire [31:0]  rmmi_rx1_data,
  output wire [3:0]   rmmi_rx1_k,
  output wire         rmmi_rx1_valid,
  output wire         rmmi_rx1_err,

  // RMMI RX lane 0
  output wire [31:0]  rmmi_rx0_data,
  output wire [3:0]   rmmi_rx0_k,
  output wire         rmmi_rx0_valid,
  output wire         rmmi_rx0_err,

  // RMMI TX
  input  wire [31:0]  rmmi_tx_data,
  input  wire [3:0]   rmmi_tx_k,
  input  wire         rmmi_tx_burst,
  input  wire         rmmi_tx_rate,

  // Reset and clocks
  // The PHY must take this reset too, because the block cuts a TX frame
  // at phy_rst_n without an abort word.
  input  wire         phy_rst_n,
  output wire         clk_g2,
  output wire         clk_g1,
  output wire         clk_rx
);
endmodule

(* blackbox *)
module dsp_stream (
  // Trigger stream
  output wire [47:0]  trig_data,
  output wire         trig_valid,
  input  wire         trig_ready,

  // TX sample stream, DSP as master
  output wire [63:0]  s_axis_tdata,
  output wire [7:0]   s_axis_tkeep,
  output wire [2:0]   s_axis_tdest,
  output wire         s_axis_tlast,
  output wire         s_axis_tvalid,
  input  wire         s_axis_tready,

  // RX sample stream, DSP as slave
  input  wire [127:0] m_axis_tdata,
  input  wire [15:0]  m_axis_tkeep,
  input  wire [2:0]   m_axis_tdest,
  input  wire         m_axis_tlast,
  input  wire         m_axis_tvalid,
  output wire         m_axis_tready,

  // Reset and clock
  input  wire         core_rst_n,
  output wire         clk_core
);
endmodule

(* blackbox *)
module fabric_ahb (
  // AHB-Lite, fabric as master
  output wire         ahb_hsel,
  output wire [11:0]  ahb_haddr,
  output wire [1:0]   ahb_htrans,
  output wire         ahb_hwrite,
  output wire [2:0]   ahb_hsize,
  output wire [2:0]   ahb_hburst,
  output wire [3:0]   ahb_hprot,
  output wire [31:0]  ahb_hwdata,
  output wire         ahb_hready,
  input  wire [31:0]  ahb_hrdata,
  input  wire         ahb_hreadyout,
  input  wire         ahb_hresp,

  // Interrupt
  input  wire         irq,

  // Reset and clock
  input  wire         hresetn,
  output wire         hclk
);
endmodule

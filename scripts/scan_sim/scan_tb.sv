// Shifts a random pattern through all eight chains and compares scan_out
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORTED = 5;

  // Functional inputs held idle
  reg  [31:0]  rmmi_rx1_data = '0;
  reg  [3:0]   rmmi_rx1_k = '0;
  reg          rmmi_rx1_valid = 0;
  reg          rmmi_rx1_err = 0;
  reg  [31:0]  rmmi_rx0_data = '0;
  reg  [3:0]   rmmi_rx0_k = '0;
  reg          rmmi_rx0_valid = 0;
  reg          rmmi_rx0_err = 0;
  reg          clk_rx = 0;
  reg          clk_g2 = 0;
  reg          clk_g1 = 0;
  reg          phy_rst_n = 1;
  reg  [47:0]  trig_data = '0;
  reg          trig_valid = 0;
  reg  [63:0]  s_axis_tdata = '0;
  reg  [7:0]   s_axis_tkeep = '0;
  reg  [2:0]   s_axis_tdest = '0;
  reg          s_axis_tlast = 0;
  reg          s_axis_tvalid = 0;
  reg          m_axis_tready = 0;
  reg          clk_core = 0;
  reg          core_rst_n = 1;
  reg          ahb_hsel = 0;
  reg  [11:0]  ahb_haddr = '0;
  reg  [1:0]   ahb_htrans = '0;
  reg          ahb_hwrite = 0;
  reg  [2:0]   ahb_hsize = '0;
  reg  [2:0]   ahb_hburst = '0;
  reg  [3:0]   ahb_hprot = '0;
  reg  [31:0]  ahb_hwdata = '0;
  reg          ahb_hready = 1;
  reg          hclk = 0;
  reg          hresetn = 1;

  // Shift
  reg          scan_clk = 0;
  reg          scan_mode = 1;
  reg          scan_en = 1;
  reg  [7:0]   scan_in = '0;

  wire [31:0]  rmmi_tx_data;
  wire [3:0]   rmmi_tx_k;
  wire         rmmi_tx_burst;
  wire         rmmi_tx_rate;
  wire         trig_ready;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire [2:0]   m_axis_tdest;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire [7:0]   scan_out;

  lokrum_dlc dut (
    .rmmi_rx1_data(rmmi_rx1_data), .rmmi_rx1_k(rmmi_rx1_k), .rmmi_rx1_valid(rmmi_rx1_valid), .rmmi_rx1_err(rmmi_rx1_err),
    .rmmi_rx0_data(rmmi_rx0_data), .rmmi_rx0_k(rmmi_rx0_k), .rmmi_rx0_valid(rmmi_rx0_valid), .rmmi_rx0_err(rmmi_rx0_err),
    .rmmi_tx_data(rmmi_tx_data), .rmmi_tx_k(rmmi_tx_k), .rmmi_tx_burst(rmmi_tx_burst), .rmmi_tx_rate(rmmi_tx_rate),
    .clk_rx(clk_rx), .clk_g2(clk_g2), .clk_g1(clk_g1), .phy_rst_n(phy_rst_n),
    .trig_data(trig_data), .trig_valid(trig_valid), .trig_ready(trig_ready),
    .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .irq(irq), .hclk(hclk), .hresetn(hresetn),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  integer cycles;
  integer seed;
  integer depth [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [7:0] pattern [0:MAX_CYCLES-1];
  reg expected;
  reg observed;
  integer cycle;
  integer chain;
  integer source;
  integer failed;
  integer argument;

  // Chain depths and polarities from the trace
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "SCAN FAIL +cycles missing");
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL +cycles above %0d", MAX_CYCLES);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("depth%0d=%%d", chain), argument)) $fatal(1, "SCAN FAIL +depth%0d missing", chain);
      depth[chain] = argument;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), argument)) argument = 0;
      invert[chain] = argument;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) pattern[cycle] = $random(seed);

    // Each cycle: strobe, rising edge, new scan_in, falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source = cycle - 1 - depth[chain];
        if (source >= 0) begin
          expected = pattern[source][chain] ^ invert[chain][0];
          observed = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= REPORTED) begin
              $display("SCAN FAIL chain %0d cycle %0d: scan_out[%0d] is %b, expected %b shifted in at cycle %0d",
                       chain, cycle, chain, observed, expected, source);
            end
          end
        end
      end
      #5 scan_clk = 1;
      #5 scan_in = pattern[cycle];
      #15 scan_clk = 0;
      #15;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: depth %0d, %0d cycles compared, %0d mismatches",
               chain, depth[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) failed = failed + 1;
    end
    if (failed != 0) $display("SCAN FAIL %0d chains", failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule

include = "signoff/lokrum_dlc.limits.toml"
design = "design.json"
patience = 4

# clk_g1 and clk_g2 come from the PHY's divider with their rising edges
# aligned, and g1 and g2 time them and clk_link as synchronous clocks
related_clocks = [["clk_g1", "clk_g2"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/6_final.odb"
gds = "build/flow/final/6_final.gds"

# SRAM macros: the kit ships a typical Liberty view only
# The LEFs are run-time copies with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes, all on one layout
[[mode]]
name = "g2"
sdc = ["constraints/g2.sdc", "constraints/test_ports.sdc"]

[[mode]]
name = "g1"
sdc = ["constraints/g1.sdc", "constraints/test_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads at the ports, from the specification
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["ahb_hrdata*", "ahb_hreadyout", "ahb_hresp", "irq"]
load_ff = 25

# Shift budgets, 40% of scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [4.0, 16.0]
output_ns = [0.0, 16.0]

# SRAM address pins
[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1"]
reason = "the kit's Liberty limits these pins to 40 ps, the edge of its table, which no cell can drive over the macro's pin capacitance and wire; the SDC's 1 ns limit holds them instead, and their setup and hold tables are flat"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chained after placement"

# Power and IR drop
# The chip's core ring feeds the met5 straps at the west and east edges of the
# block. The points are those that flow/feed_points.tcl prints (make
# feed-points), at both ends of every strap.
[power]
mode = "g2"
workload = "test=workload"
sources.VDD = [
    ["met5", 1.000, 1447.040], ["met5", 2952.920, 1447.040],
    ["met5", 1.000, 1419.840], ["met5", 2952.920, 1419.840],
    ["met5", 1.000, 1392.640], ["met5", 2952.920, 1392.640],
    ["met5", 1.000, 1365.440], ["met5", 2952.920, 1365.440],
    ["met5", 1.000, 1338.240], ["met5", 2952.920, 1338.240],
    ["met5", 1.000, 1311.040], ["met5", 2952.920, 1311.040],
    ["met5", 1.000, 1283.840], ["met5", 2952.920, 1283.840],
    ["met5", 1.000, 1256.640], ["met5", 2952.920, 1256.640],
    ["met5", 1.000, 1229.440], ["met5", 2952.920, 1229.440],
    ["met5", 1.000, 1202.240], ["met5", 2952.920, 1202.240],
    ["met5", 1.000, 1175.040], ["met5", 2952.920, 1175.040],
    ["met5", 1.000, 1147.840], ["met5", 2952.920, 1147.840],
    ["met5", 1.000, 1120.640], ["met5", 2952.920, 1120.640],
    ["met5", 1.000, 1093.440], ["met5", 2952.920, 1093.440],
    ["met5", 1.000, 1066.240], ["met5", 2952.920, 1066.240],
    ["met5", 1.000, 1039.040], ["met5", 2952.920, 1039.040],
    ["met5", 1.000, 1011.840], ["met5", 2952.920, 1011.840],
    ["met5", 1.000, 984.640], ["met5", 2952.920, 984.640],
    ["met5", 1.000, 957.440], ["met5", 2952.920, 957.440],
    ["met5", 1.000, 930.240], ["met5", 2952.920, 930.240],
    ["met5", 1.000, 903.040], ["met5", 2952.920, 903.040],
    ["met5", 1.000, 875.840], ["met5", 2952.920, 875.840],
    ["met5", 1.000, 848.640], ["met5", 2952.920, 848.640],
    ["met5", 1.000, 821.440], ["met5", 2952.920, 821.440],
    ["met5", 1.000, 794.240], ["met5", 2952.920, 794.240],
    ["met5", 1.000, 767.040], ["met5", 2952.920, 767.040],
    ["met5", 1.000, 739.840], ["met5", 2952.920, 739.840],
    ["met5", 1.000, 712.640], ["met5", 2952.920, 712.640],
    ["met5", 1.000, 685.440], ["met5", 2952.920, 685.440],
    ["met5", 1.000, 658.240], ["met5", 2952.920, 658.240],
    ["met5", 1.000, 631.040], ["met5", 2952.920, 631.040],
    ["met5", 1.000, 603.840], ["met5", 2952.920, 603.840],
    ["met5", 1.000, 576.640], ["met5", 2952.920, 576.640],
    ["met5", 1.000, 549.440], ["met5", 2952.920, 549.440],
    ["met5", 1.000, 522.240], ["met5", 2952.920, 522.240],
    ["met5", 1.000, 495.040], ["met5", 2952.920, 495.040],
    ["met5", 1.000, 467.840], ["met5", 2952.920, 467.840],
    ["met5", 1.000, 440.640], ["met5", 2952.920, 440.640],
    ["met5", 1.000, 413.440], ["met5", 2952.920, 413.440],
    ["met5", 1.000, 386.240], ["met5", 2952.920, 386.240],
    ["met5", 1.000, 359.040], ["met5", 2952.920, 359.040],
    ["met5", 1.000, 331.840], ["met5", 2952.920, 331.840],
    ["met5", 1.000, 304.640], ["met5", 2952.920, 304.640],
    ["met5", 1.000, 277.440], ["met5", 2952.920, 277.440],
    ["met5", 1.000, 250.240], ["met5", 2952.920, 250.240],
    ["met5", 1.000, 223.040], ["met5", 2952.920, 223.040],
    ["met5", 1.000, 195.840], ["met5", 2952.920, 195.840],
    ["met5", 1.000, 168.640], ["met5", 2952.920, 168.640],
    ["met5", 1.000, 141.440], ["met5", 2952.920, 141.440],
    ["met5", 1.000, 114.240], ["met5", 2952.920, 114.240],
    ["met5", 1.000, 87.040], ["met5", 2952.920, 87.040],
    ["met5", 1.000, 59.840], ["met5", 2952.920, 59.840],
    ["met5", 1.000, 32.640], ["met5", 2952.920, 32.640],
]
sources.VSS = [
    ["met5", 1.000, 1460.640], ["met5", 2952.920, 1460.640],
    ["met5", 1.000, 1433.440], ["met5", 2952.920, 1433.440],
    ["met5", 1.000, 1406.240], ["met5", 2952.920, 1406.240],
    ["met5", 1.000, 1379.040], ["met5", 2952.920, 1379.040],
    ["met5", 1.000, 1351.840], ["met5", 2952.920, 1351.840],
    ["met5", 1.000, 1324.640], ["met5", 2952.920, 1324.640],
    ["met5", 1.000, 1297.440], ["met5", 2952.920, 1297.440],
    ["met5", 1.000, 1270.240], ["met5", 2952.920, 1270.240],
    ["met5", 1.000, 1243.040], ["met5", 2952.920, 1243.040],
    ["met5", 1.000, 1215.840], ["met5", 2952.920, 1215.840],
    ["met5", 1.000, 1188.640], ["met5", 2952.920, 1188.640],
    ["met5", 1.000, 1161.440], ["met5", 2952.920, 1161.440],
    ["met5", 1.000, 1134.240], ["met5", 2952.920, 1134.240],
    ["met5", 1.000, 1107.040], ["met5", 2952.920, 1107.040],
    ["met5", 1.000, 1079.840], ["met5", 2952.920, 1079.840],
    ["met5", 1.000, 1052.640], ["met5", 2952.920, 1052.640],
    ["met5", 1.000, 1025.440], ["met5", 2952.920, 1025.440],
    ["met5", 1.000, 998.240], ["met5", 2952.920, 998.240],
    ["met5", 1.000, 971.040], ["met5", 2952.920, 971.040],
    ["met5", 1.000, 943.840], ["met5", 2952.920, 943.840],
    ["met5", 1.000, 916.640], ["met5", 2952.920, 916.640],
    ["met5", 1.000, 889.440], ["met5", 2952.920, 889.440],
    ["met5", 1.000, 862.240], ["met5", 2952.920, 862.240],
    ["met5", 1.000, 835.040], ["met5", 2952.920, 835.040],
    ["met5", 1.000, 807.840], ["met5", 2952.920, 807.840],
    ["met5", 1.000, 780.640], ["met5", 2952.920, 780.640],
    ["met5", 1.000, 753.440], ["met5", 2952.920, 753.440],
    ["met5", 1.000, 726.240], ["met5", 2952.920, 726.240],
    ["met5", 1.000, 699.040], ["met5", 2952.920, 699.040],
    ["met5", 1.000, 671.840], ["met5", 2952.920, 671.840],
    ["met5", 1.000, 644.640], ["met5", 2952.920, 644.640],
    ["met5", 1.000, 617.440], ["met5", 2952.920, 617.440],
    ["met5", 1.000, 590.240], ["met5", 2952.920, 590.240],
    ["met5", 1.000, 563.040], ["met5", 2952.920, 563.040],
    ["met5", 1.000, 535.840], ["met5", 2952.920, 535.840],
    ["met5", 1.000, 508.640], ["met5", 2952.920, 508.640],
    ["met5", 1.000, 481.440], ["met5", 2952.920, 481.440],
    ["met5", 1.000, 454.240], ["met5", 2952.920, 454.240],
    ["met5", 1.000, 427.040], ["met5", 2952.920, 427.040],
    ["met5", 1.000, 399.840], ["met5", 2952.920, 399.840],
    ["met5", 1.000, 372.640], ["met5", 2952.920, 372.640],
    ["met5", 1.000, 345.440], ["met5", 2952.920, 345.440],
    ["met5", 1.000, 318.240], ["met5", 2952.920, 318.240],
    ["met5", 1.000, 291.040], ["met5", 2952.920, 291.040],
    ["met5", 1.000, 263.840], ["met5", 2952.920, 263.840],
    ["met5", 1.000, 236.640], ["met5", 2952.920, 236.640],
    ["met5", 1.000, 209.440], ["met5", 2952.920, 209.440],
    ["met5", 1.000, 182.240], ["met5", 2952.920, 182.240],
    ["met5", 1.000, 155.040], ["met5", 2952.920, 155.040],
    ["met5", 1.000, 127.840], ["met5", 2952.920, 127.840],
    ["met5", 1.000, 100.640], ["met5", 2952.920, 100.640],
    ["met5", 1.000, 73.440], ["met5", 2952.920, 73.440],
    ["met5", 1.000, 46.240], ["met5", 2952.920, 46.240],
    ["met5", 1.000, 19.040], ["met5", 2952.920, 19.040],
]

# Unused inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "every register access is a single word, so burst type and protection are not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-aligned, and a sequential transfer is taken like a non-sequential one"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
         "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]",
         "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "a beat carries its two 24-bit samples in bits 23:0 and 55:32, and the top byte of each half is padding"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit where a chain passes from one clock root to the next"

# Scan outputs
# scan_out carries the last flop of a chain, whatever its clock, and has no
# function in g1 and g2. The output delay that the test-port constraints
# give it against clk_core only keeps the port bounded.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["g2", "g1"]
reason = "scan_out reads the last flop of a scan chain, which has no function while scan_en is 0"

# Resets
# Each reset port reaches only the reset synchronizers of its domains. In
# shift the synchronizers pass the port straight through, but that mode
# holds scan_en at 1 and is not searched.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage"]
modes = ["g2", "g1"]
reason = "core_rst_n asserts asynchronously and is released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_rst.stage"]
modes = ["g2", "g1"]
reason = "hresetn asserts asynchronously and is released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_g1_rst.stage", "u_g2_rst.stage", "u_link_rst.stage", "u_rx_rst.stage"]
modes = ["g2", "g1"]
reason = "phy_rst_n asserts asynchronously and is released through one reset synchronizer in each PHY-side domain"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.frame_gray", "u_ctl_fifo.frame_gray", "u_rx0_fifo.frame_gray", "u_rx1_fifo.frame_gray", "u_rsp_fifo.frame_gray",
        "u_tx_fifo.read_gray", "u_ctl_fifo.read_gray", "u_rx0_fifo.read_gray", "u_rx1_fifo.read_gray", "u_rsp_fifo.read_gray"]
reason = "the committed-frame count and the read pointer of each SRAM FIFO cross as Gray codes, one bit changing at a time"

# The top bit of each Gray pointer equals the binary one, and synthesis keeps one register for both
[[crossing]]
scheme = "synchroniser"
from = ["u_trig_queue.write_gray", "u_trig_queue.read_gray", "u_trig_queue.write_pointer[3]", "u_trig_queue.read_pointer[3]"]
reason = "the trigger queue's write and read pointers cross as Gray codes"

# Carried resets
[[crossing]]
scheme = "synchroniser"
from = ["*.u_reset_bridge.a_request", "*.u_reset_bridge.a_flush", "*.u_reset_bridge.a_done",
        "*.u_reset_bridge.b_request", "*.u_reset_bridge.b_flush", "*.u_reset_bridge.b_done"]
reason = "each reset bridge carries a reset as a request level, answered by a flush level and followed by a done flag"

# Counters and control
[[crossing]]
scheme = "synchroniser"
from = ["*.count_gray"]
reason = "event counts reach the hclk registers as Gray codes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.rate_select", "u_tx_lane.rate_active", "u_ahb_regs.lane_map"]
reason = "the rate request and its status are single bits, and the lane map is written only while no RX frames flow"

# Trigger entries
[[crossing]]
scheme = "qualified"
from = ["u_trig_queue.entry"]
reason = "an entry is read on clk_link only after the synchronized write pointer has passed it, and is held until the read pointer returns"

# Placement stage
source flow/common.tcl
source flow/pins.tcl
read_db $flow_dir/pdn.odb
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# buffer_ports leaves out the clock inputs and the inputs under case
# analysis. clk_g1 and clk_g2 must reach both their root test mux and the
# link mux gate from one buffer, so every such input gets one here.
# clk_g1 and clk_g2 take clkbuf_8, whose slower fall offsets what the link
# mux's NAND pairs leave of the duty-cycle distortion at ss.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach {port cell} {clk_core clkbuf_4 hclk clkbuf_4 clk_g1 clkbuf_8 clk_g2 clkbuf_8 clk_rx clkbuf_4 scan_clk clkbuf_4} {
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell sky130_fd_sc_hd__$cell \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
insert_buffer -net [[[$block findBTerm scan_mode] getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# High-fanout nets
# scan_en and the synchronized resets reach thousands of flops. Buffering
# them by gain before placement spares the timing-driven placer from
# rebuilding their Steiner trees at every repair step. Without it one such
# step had not ended after 17 minutes.
repair_design -pre_placement -buffer_gain 4.0

# Placement keep-outs
# The floorplan gives the eastern part of the core to the carrier
# assemblers and the register side, and the north band and the channel
# between the macro rows to the link units and the FIFO ends. Left free,
# the placer spread the assemblers over the north band and that channel,
# where global routing then overflowed, and clk_core's sinks spanned
# 2.2 mm. A fence does not serve: the global placer takes a region's
# bounding box and counts every fixed cell of the core against it. Soft
# blockages keep global placement out of the middle 80 um of the channel
# and out of the north band west of the eastern column, but for a strip
# under the pins, so that only the eastern column can take the assemblers.
# Repair and legalization may still use them.
set core [$block getCoreArea]
set macros_east 0
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macros_east [expr {max($macros_east, [$box xMax])}]
    lappend macro_rows [list [$box yMin] [$box yMax]]
}
set lower_top [tcl::mathfunc::min {*}[lmap row $macro_rows {lindex $row 1}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap row $macro_rows {lindex $row 0}]]
set upper_top [tcl::mathfunc::max {*}[lmap row $macro_rows {lindex $row 1}]]
set column_x [expr {$macros_east + round(60.0 * $dbu)}]
set channel_margin [expr {($upper_bottom - $lower_top - round(80.0 * $dbu)) / 2}]
set pin_strip [expr {round(180.0 * $dbu)}]
foreach box [list \
    [list [$core xMin] [expr {$lower_top + $channel_margin}] $column_x [expr {$upper_bottom - $channel_margin}]] \
    [list [$core xMin] [expr {$upper_top + round(10.0 * $dbu)}] $column_x [expr {[$core yMax] - $pin_strip}]]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    puts [format "Keep-out: %.1f %.1f %.1f %.1f um" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# SRAM read registers
# A macro drives its read data about 1.4 ns after the falling clock edge,
# so the wrapper's capture register has less than half a period. Each
# register stands just above its dout1 pin on the macro's top edge, fixed
# through global placement so that the placer's own buffering sees it
# there. Left to the placer, the RX lane FIFOs' registers went to the
# eastern column with their readers, 1.7 mm from the pins, and missed setup
# by 1.3 ns once the long nets had their antenna diodes. Moved after global
# placement, they kept the placer's buffer chain out to the eastern column
# and back.
set read_registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*/)read_data\[(\d+)\]\$_} [string map {\\ ""} [$inst getName]] -> wrapper bit]} {
        dict set read_registers $wrapper $bit $inst
    }
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [string range [string map {\\ ""} [$macro getName]] 0 end-[string length u_macro]]
    if {![dict exists $read_registers $wrapper]} { error "no read registers in $wrapper" }
    set y [expr {[[$macro getBBox] yMax] + round(12.0 * $dbu)}]
    dict for {bit inst} [dict get $read_registers $wrapper] {
        set pin [[$macro findITerm "dout1\[$bit\]"] getBBox]
        $inst setLocation [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}] $y
        $inst setPlacementStatus FIRM
    }
    puts [format "Read registers: %d above %s" [dict size [dict get $read_registers $wrapper]] [$macro getName]]
}

# Global placement
# Cells that can break npc.2 beside their neighbours get a site of space.
source flow/npc_padding.tcl
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# The read registers are legalized with the rest
dict for {wrapper registers} $read_registers {
    dict for {bit inst} $registers { $inst setPlacementStatus PLACED }
}

# Clock pins
# The pins stay where the floorplan put them. The port buffer and the root
# test mux stand under each pin, so that the tree starts there, and the link
# mux stands beside the clk_g1 and clk_g2 buffers that feed it. The mean x
# of each domain's sinks is printed beside its pin, since a changed netlist
# can move the sinks away from the fixed pins. clk_g1 and clk_g2 also count
# the clk_link sinks, which they reach through the link mux.
set core [$block getCoreArea]
foreach clock $clock_pins {
    set port [$block findBTerm $clock]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sinks [clock_sinks [$port getNet]]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex [$sink getAvgXY] 1]}]
    }
    puts [format "Clock pin %s at x %.1f um, %d sinks with mean x %.1f um" \
        $clock [expr {$x / $dbu}] [llength $sinks] [expr {$total / [llength $sinks] / $dbu}]]
    set y [expr {[$core yMax] - round(10.0 * $dbu)}]
    set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    foreach inst [list $port_buffer [$block findInst u_${clock}_mux/u_mux] [$block findInst u_${clock}_mux/u_inv]] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
    }
}

# Link mux beside the reference clock pins
set link_x [expr {([lindex [[$block findInst u_clk_g1_mux/u_inv] getLocation] 0] + [lindex [[$block findInst u_clk_g2_mux/u_inv] getLocation] 0]) / 2}]
foreach name {u_gate_g1 u_gate_g2 u_combine u_test_mux/u_func_nand u_test_mux/u_out_nand u_test_mux/u_test_nand u_test_mux/u_mode_inv} {
    set inst [$block findInst u_link_clock/$name]
    $inst setLocation $link_x [expr {[$core yMax] - round(20.0 * $dbu)}]
    $inst setPlacementStatus PLACED
}

# scan_mode tree
# Case analysis holds scan_mode in every mode but shift, so repair_design
# leaves the net alone. Its receivers are the root test muxes under the
# clock pins and the reset synchronizers' bypass.
source flow/buffer_tree.tcl
set scan_mode_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
build_buffer_tree [[[$scan_mode_buffer findITerm X] getNet] getName] sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16 6 300.0

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -max_utilization 70

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage placed

# Clock trees of every domain, built from the placed sinks
# The slow corner is loaded alone, since the tap balance reads a generated
# clock's latency, which mixes the corners of one session.
set corners slow
source flow/common.tcl
source flow/clock_latency.tcl
read_db $flow_dir/stitched.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
source flow/clock_tree.tcl
size_root_drivers

set core [$block getCoreArea]
set clock_core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $clock_tree_dbu}}]
set clock_keepouts [macro_keepouts 10]

# Levels, from the specification's section Clock trees
set settings {
    leaf_count 28 leaf_load 110
    gate_count 12 gate_load 40
    branch_count 0 branch_load 0
    tap_count 24 tap_load 300
    trunk_count 8 trunk_load 350
    root_count 6 spacing 1400 root_reach 3000
}

# scan_mode's port buffer drives a 1.4 mm wire up to the tree that reaches
# the root test muxes, and as a buf_8 it left 1.10 ns of slew there at
# maximum RC on the sixth pass (1.0 allowed). Case analysis holds the net
# in every mode, so timing repair never sees it.
[[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

# clk_link root
# The link mux's output NAND stands beside its functional NAND and drives
# one clkbuf_16 beside it, which drives the tree (review finding R6).
set func_nand [$block findInst u_link_clock/u_test_mux/u_func_nand]
set out_nand [$block findInst u_link_clock/u_test_mux/u_out_nand]
set box [$func_nand getBBox]
$out_nand setLocation [$box xMax] [$box yMin]
set box [$out_nand getBBox]
set link_net [[$out_nand findITerm Y] getNet]
set root_buffer [new_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_link_root_buffer \
    [expr {[$box xMax] / $clock_tree_dbu}] [expr {[$box yMin] / $clock_tree_dbu}]]
set link_root [new_clock_net clk_link_root_net]
foreach iterm [$link_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $link_root
    }
}
[$root_buffer findITerm A] connect $link_net
[$root_buffer findITerm X] connect $link_root

set roots [list clk_link $link_root]
foreach clock {clk_core hclk clk_rx clk_g1 clk_g2} {
    lappend roots $clock [[[$block findInst u_${clock}_mux/u_inv] findITerm Y] getNet]
}
foreach {clock net} $roots {
    build_clock_tree $net $clock $settings
}

# Skew
# The taps are balanced in g2, where clk_link runs at its shorter period.
source flow/npc_padding.tcl
set ::clock_tree_built 1
read_sdc constraints/g2.sdc
foreach clock {clk_core hclk clk_rx clk_link} {
    balance_taps $clock $clock 0.25 0.16 8
}
estimate_parasitics -placement

# Gate enables
# Each store's enable now reaches up to 130 gate clones. Unbuffered, it
# arrived 1.3 ns late at their GATE pins with a 10 ns slew.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
repair_design

source flow/npc_padding.tcl
detailed_placement
check_placement -verbose

global_connect
save_stage trees

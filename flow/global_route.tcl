# Global routing, incremental repair and antenna repair
source flow/common.tcl
source flow/report_timing.tcl
source flow/read_nets.tcl
read_db $flow_dir/cts.odb

# Constraints against the built trees, with the reference registers chosen
# on estimated wires
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
setup_timing

# Layers
# Signals and clocks route on met1 to met4, and met5 carries power only.
# Cell pins crowd met1, so it keeps more of its tracks free for detailed
# routing than the others. Before the eastern fence, the placer's spread
# of the carrier assemblers left 461 overflows in the channel between the
# macro rows with 0.45, 0.35 and 0.1 on met1, met2 and the rest, and 180
# with 0.35, 0.25 and 0.1. After the read scoreboard's result registers
# and this pass's clock and scan_mode buffers, those settings left 68
# single overflows, 66 of them on met3 at 26% use, and 0.05 on met3 and
# met4 still 46. met1, the other horizontal layer, then gives up a little
# of its reserve, and the last few overflows are left to the detailed
# router, which has the derated tracks.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Read nets of the macros' top edges
# The router leaves these nets its only overflow, in the gcell row over a
# macro's top edge, and the repair and antenna steps after the first route
# stop on any overflow that remains (GRT-0232, five RX lane 0 read nets on
# the mended RTL). They stay out of global routing as special nets and get
# straight guides at the end of the stage, as the ECO gives them.
set read_nets {}
foreach {iterm loads} [top_outputs] {
    set net [$iterm getNet]
    $net setSpecial
    lappend read_nets $net
}
puts "GRT: [llength $read_nets] read nets kept out of global routing"

pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
puts "GRT: timing after global routing"
report_clock_timing

# Repair on routed wires
# Cells that repair adds or moves are routed again incrementally. Every
# incremental route keeps any overflow that the first route leaves, as the
# first route does, for the detailed router.
source flow/npc_padding.tcl
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_utilization 70 -verbose
# As after the trees, hold between the link roots and clk_link stays out
# of repair, since this two-corner session mixes clk_link's source latency.
set_false_path -hold -from [get_clocks {clk_g1 clk_g2}] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks {clk_g1 clk_g2}]
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/congestion_repair.rpt

# Antennas
# Each repair round costs a detailed route later, so the margin is generous.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# Design rules with the diodes in
# The diodes load nets that repair had left just under the slew limit, and
# extraction adds more, so this repair keeps a fifth of the limit spare.
# On the first try clk_core ended 1.34 ns short of setup after this step,
# with nothing repairing setup behind it, so repair_timing follows.
estimate_parasitics -global_routing
puts "GRT: timing with the diodes"
report_clock_timing
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_utilization 70 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/congestion_diodes.rpt
check_antennas

# Straight guides for the read nets
foreach net $read_nets { $net clearSpecial }
read_net_grid
set guided 0
foreach {iterm loads} [top_outputs] {
    if {[$iterm getNet] ni $read_nets} continue
    straight_guides $iterm $loads
    incr guided
}
if {$guided != [llength $read_nets]} { error "GRT: $guided of [llength $read_nets] read nets given straight guides" }
puts "GRT: $guided read nets given straight guides"

estimate_parasitics -global_routing
puts "GRT: timing after repair"
report_design_area
report_clock_timing
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3

save_stage grt

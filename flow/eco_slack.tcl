# Slack of one mode at one corner, with only that corner loaded
# With both corners in a session, clk_link's latency mixes them, and hold
# between the link roots and clk_link reads up to 3 ns wrong.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set check $::env(ECO_CHECK)
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(NUM_CORES)

define_corners $corner
if {$corner eq "slow"} {
    read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} { read_liberty $views/$sram.lib }
} else {
    read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} { read_liberty $views/${sram}_fast.lib }
}
set name [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "dout_routed"}]
read_db $flow_dir/$name.odb
read_spef $flow_dir/eco/$name.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Hold: every endpoint within 30 ps of a miss, worst path each
# Setup: the slack at each hold candidate, which bounds the delay it may take
file mkdir $flow_dir/eco/$name
set output [open $flow_dir/eco/$name/${check}_${corner}_$mode.txt w]
if {$check eq "hold"} {
    set margin 0.03
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            puts "ECO: hold at port [get_full_name $pin] left alone, slack [get_property $path slack]"
            continue
        }
        puts $output [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
    }
    puts "ECO: $mode $corner, [llength $paths] hold endpoints within $margin ns"
} else {
    set candidates [split [string trim [read [open $flow_dir/eco/$name/candidates.txt]]] "\n"]
    foreach name $candidates {
        if {$name eq ""} continue
        set slack [get_property [get_pins $name] slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack 1e3 }
        puts $output [format "%s %.4f" $name $slack]
    }
    report_worst_slack -max
}
report_worst_slack -min
close $output

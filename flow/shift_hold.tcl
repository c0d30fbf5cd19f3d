# Hold in shift, a session after the clock trees
# In shift every root runs from scan_clk, so a path that crosses between
# roots in function is timed within one clock. The kit's scan flops check
# D whatever SCE holds, and the first stages of the synchronizers behind
# the later roots missed hold by up to 1.1 ns there. Shift has no
# generated clock, so both corners can be loaded.
source flow/common.tcl
read_db $flow_dir/cts.odb
source $platform/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

global_connect
save_stage cts

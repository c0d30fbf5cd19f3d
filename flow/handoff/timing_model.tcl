# Liberty model of the final layout at one corner (HANDOFF_CORNER) in one mode (HANDOFF_MODE)
source flow/handoff/corner.tcl
set mode $::env(HANDOFF_MODE)

# The model would count the port driver of the SDC into every arc, and the
# top level adds its own drivers. The SDC is therefore read with driving
# cells ignored.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_kept
proc ::sta::set_drive_cell_cmd {args} {}
read_sdc constraints/$mode.sdc
rename ::sta::set_drive_cell_cmd ""
rename ::sta::set_drive_cell_kept ::sta::set_drive_cell_cmd

# The model gives arcs only to clocks that enter at a port, so clk_link, a
# clock generated inside, left the RMMI TX outputs without arcs. Deleting
# it lets the mode's reference clock through the link mux in its place.
foreach clock [get_clocks -quiet -filter is_generated] {
    delete_generated_clock $clock
}

write_timing_model -library_name lokrum_dlc_${corner}_$mode -cell_name lokrum_dlc $::env(HANDOFF_OUT)

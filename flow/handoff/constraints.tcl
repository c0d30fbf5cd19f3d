# Constraints of one mode (HANDOFF_MODE) as read on the final layout at the slow corner
# Port delays count from reference registers that the SDC chooses on the
# built trees, so the written file names those registers.
source flow/handoff/corner.tcl
read_sdc constraints/$::env(HANDOFF_MODE).sdc
if {$::env(HANDOFF_MODE) ne "shift"} {
    read_sdc constraints/test_ports.sdc
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)

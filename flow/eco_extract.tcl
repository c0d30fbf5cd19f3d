# Parasitics of a routed database for the ECO's timing sessions: the one
# with the read nets routed straight (ECO_DB dout_routed), the first ECO
# round's (eco_round1), or the routed stage's (ECO_DB unset)
source flow/common.tcl
set name [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "routed"}]
read_db $flow_dir/$name.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco/$name.spef

# Parasitics of the routed database for the ECO's timing sessions
source flow/common.tcl
read_db $flow_dir/routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco/routed.spef

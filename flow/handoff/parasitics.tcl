# Parasitics of the routed layout (HANDOFF_DB) at one corner, by OpenRCX with the rules in HANDOFF_RULES
set database [file normalize $::env(HANDOFF_DB)]
set rules [file normalize $::env(HANDOFF_RULES)]
set out [file normalize $::env(HANDOFF_OUT)]
read_db $database

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} { error "$database has no routed wires to extract" }

# The extractor leaves a capacitance file in its working folder, so each
# corner runs in a folder of its own beside the output
set work [file rootname $out].work
file mkdir $work
cd $work
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out
cd [file dirname $out]
file delete -force $work

# One corner's Liberty (HANDOFF_CORNER), the final layout (HANDOFF_DB) and its parasitics (HANDOFF_SPEF)
# A session holds one corner alone, because with several loaded a generated
# clock's latency mixes them and every written view took the slow corner's
# clock-to-output.
set corner [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $::env(HANDOFF_CORNER)]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The SRAMs have only a typical view, which stands in at every corner
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(FLOW_DIR)/views/$sram.lib
}

read_db $::env(HANDOFF_DB)

if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    puts "note: no SPEF given, wires estimated from placement"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1

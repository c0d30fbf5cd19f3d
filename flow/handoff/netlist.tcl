# Final netlist of the layout (HANDOFF_DB) without physical-only cells
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Fill, taps, decap and antenna diodes carry no function
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || !$signal} {
        lappend physical $name
    }
}
puts "left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)

# Delay cells at the hold endpoints that the routed database still misses,
# then incremental routing of the nets that they touch. The first round
# reads the routed database with its read nets routed straight
# (eco_dout.tcl). A second round (ECO_ROUND 2) reads the first round's
# routed result with its own extraction and slack, and repairs the design
# rules and hold once more, since the first round's new nets are routed
# only after its repair.
source flow/common.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $flow_dir/[expr {$round == 1 ? "dout_routed" : "eco_round1"}].odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set eco_dir $flow_dir/eco

proc read_slacks {pattern} {
    set slacks [dict create]
    set files [glob -nocomplain $pattern]
    if {[llength $files] != 3} { error "ECO: [llength $files] slack files match $pattern, one a mode wanted" }
    foreach file $files {
        foreach line [split [string trim [read [open $file]]] "\n"] {
            if {$line eq ""} continue
            lassign $line pin slack
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
        }
    }
    return $slacks
}
set slack_dir $eco_dir/[expr {$round == 1 ? "dout_routed" : "eco_round1"}]
set hold_fast [read_slacks $slack_dir/hold_fast_*.txt]
set hold_slow [read_slacks $slack_dir/hold_slow_*.txt]
set setup [read_slacks $slack_dir/setup_*.txt]

# Cells per endpoint
# A dlygate4sd3_1 adds at least 0.33 ns at the fast corner and 0.93 ns at
# the slow one with the early derate, and at most 1.1 ns with its wire at
# the slow corner with the late one. Each endpoint is raised to 80 ps of
# hold slack at both corners where its setup slack keeps 0.5 ns after the
# cells.
set plan {}
foreach pin [lsort -unique [concat [dict keys $hold_fast] [dict keys $hold_slow]]] {
    set wanted 0
    foreach {slacks gain} [list $hold_fast 0.33 $hold_slow 0.93] {
        if {[dict exists $slacks $pin]} {
            set wanted [expr {max($wanted, int(ceil((0.08 - [dict get $slacks $pin]) / $gain)))}]
        }
    }
    set setup_slack [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 0.0}]
    set allowed [expr {int(floor(($setup_slack - 0.5) / 1.1))}]
    set cells [expr {max(0, min($wanted, $allowed))}]
    puts [format "ECO: %s setup %.3f, %d of %d cells" $pin $setup_slack $cells $wanted]
    if {$cells > 0} { lappend plan $pin $cells }
}

# Edits
set locations [dict create]
foreach inst [$block getInsts] { dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set touched [dict create]

global_route -start_incremental -allow_congestion

# Design rules and setup on extracted wires
# The antenna diodes of the last routing rounds and the extracted wires put
# pins over the slew limit that repair had met on estimated wires. New nets
# are estimated, the rest keep their extracted values. The extraction is at
# nominal RC and sign-off's slow corner at maximum RC, which put a flop's
# 760 um net at 1.0006 ns in the fourth pass where this repair, with a
# margin of 10%, had left it: the slew margin is 20%, as at global routing.
set ::clock_tree_built 1
setup_timing
read_spef $eco_dir/[expr {$round == 1 ? "dout_routed" : "eco_round1"}].spef

# The scan clock's nets from its port through buffers and delay cells to the
# clock muxes are data in the flow's constraints, where scan_clk is virtual,
# and the clock tree stage balanced them for shift. Repair leaves them as
# they are: in the fifth pass's first ECO run, a 20% margin put a buf_4 on
# the net into clk_rx's scan delay chain, which came 0.3 ns later at ff and
# left the shift mode's hold at -0.20 ns on crossing synchronizers.
proc scan_clock_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_clk] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|inv|clkinv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}
set scan_clock [scan_clock_nets]
set scan_clock_cells {}
foreach net $scan_clock {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend scan_clock_cells [$iterm getInst] }
    }
}
foreach inst $scan_clock_cells { $inst setDoNotTouch 1 }
puts "ECO: [llength $scan_clock] scan clock nets and [llength $scan_clock_cells] cells driving them kept from repair"

repair_design -slew_margin 20 -cap_margin 10

# Loads near the slew limit on extracted wires
# Repair finds a load over its margin on the extracted wires but judges its
# fix on its own estimate (EST-0027). On the first full run of the designed
# trees it so left 87 pins between 0.8 and 1.14 ns after the second round,
# and sign-off read the control FIFO's din0[11] at 1.026 ns behind a buf_2 on
# 100 fF, which placement estimates put at 0.68 ns. The driver of each load
# over 80% of the limit takes the next drives of its cell, while the load
# still reads over that on the extracted wires.
set_max_transition 0.8 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
source constraints/environment.sdc
set near_limit {}
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+0\.800\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        lappend near_limit $name
    } elseif {[string match "*VIOLATED*" $line]} {
        error "ECO: unread slew check line '$line'"
    }
}
set upsized {}
foreach name $near_limit {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} [[$inst getMaster] getName] -> base drive]} continue
    set sizes {}
    foreach lib_cell [get_lib_cells */${base}_*] {
        if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive} { lappend sizes $size }
    }
    foreach size [lsort -integer -unique $sizes] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < 0.8} break
        replace_cell $cell ${base}_$size
        dict set upsized [get_full_name $cell] ${base}_$size
    }
}
puts "ECO: [llength $near_limit] pins over 0.8 ns on extracted wires, [dict size $upsized] drivers upsized"

if {$round == 1} {
    repair_timing -setup -setup_margin 0.05 -max_utilization 70 -verbose
}
set added 0
foreach {name cells} $plan {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap coordinate [$inst getLocation] {expr {$coordinate / $dbu}}]
    dict set touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
        dict set touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
        incr added
    }
}
puts "ECO: $added delay cells at [expr {[llength $plan] / 2}] endpoints"

# Only new and resized cells move in legalization, and cells within a
# padded neighbour's padding
source flow/padding_neighbours.tcl
set movers [lmap inst [padding_neighbours] {$inst getName}]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || $name in $movers} continue
    if {[dict exists $locations $name] && [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source flow/npc_padding.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Design rules on the legalized placement
# Repair on extracted wires sees the nets that it creates without wires
# (EST-0027), and legalization moves a buffer that it puts over a macro to
# the macro's nearest edge. Release 1.0 so kept a clkbuf_1 at the response
# FIFO's halo edge, 800 um from its load (2.75 ns, 149 fF at ss). Repair
# runs again on placement estimates of the legalized cells, each pass
# followed by legalization of the cells that it added or resized, until a
# pass changes nothing or three have run.
for {set pass 1} {$pass <= 3} {incr pass} {
    set cells [dict create]
    foreach inst [$block getInsts] { dict set cells [$inst getName] [[$inst getMaster] getName] }
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 10
    set changed {}
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend kept $inst
            }
        } else {
            lappend changed $name
        }
    }
    puts "ECO: placement-estimate repair pass $pass changed [llength $changed] cells: [lrange $changed 0 19]"
    if {[llength $changed]} { detailed_placement }
    foreach inst $kept { $inst setPlacementStatus PLACED }
    if {![llength $changed]} break
}
check_placement -verbose

# Nets whose pins were added or moved lose their wires and are routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route \
    -output_drc $eco_dir/route_drc.rpt -verbose 1

# Rerouted long nets can break antenna rules again. The scan clock's nets
# take diodes like any other, so they are free again first: the sixth
# pass's repair stopped on a diode for one of them (ODB-0373).
foreach net $scan_clock { $net setDoNotTouch 0 }
foreach inst $scan_clock_cells { $inst setDoNotTouch 0 }
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route \
        -output_drc $eco_dir/route_drc.rpt -verbose 1
}
# Pins that the passes leave violating get a diode of their own
source flow/antenna_pins.tcl
for {set pin_pass 0} {$pin_pass < 2 && [repair_pin_antennas $eco_dir/antenna_pins.rpt \
        $eco_dir/route_drc.rpt]} {incr pin_pass} {}
check_antennas

global_connect
write_db $flow_dir/[expr {$round == 1 ? "eco_round1" : "eco"}].odb

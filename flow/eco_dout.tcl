# Read nets of the macros' top-edge outputs, routed straight
# The lower row's SRAMs have their outputs on met4 at their top edge, in a
# gcell row that holds the macro's top 0.8 um. The global router gives that
# row no vertical capacity over the macro, so a read net leaves it sideways
# to the macro's end and climbs back to its load 12 to 100 um above the pin;
# release 1.0 kept up to 87.9 fF on RX lane 0's dout1 pins (27.6 allowed).
# Repair, which placed its buffers along that detour, left one load 95 um
# from its pin (28.9 fF on a straight route), and it does not buffer a net
# that a macro drives.
#
# Two steps, on the routed database:
# - an output whose nearest load is over 80 um from the pin (a straight
#   route of about 25 fF at 0.25 fF/um with the load's pin) gets a buf_4 at
#   the pin's x, 12 um over the macro like the read registers, which drives
#   the old loads; only the new cells are legalized, and the global router
#   routes the nets that they touch;
# - each top-edge output net whose global route reaches more than 40 um past
#   the box of its pin and loads (a straight route's gcells reach at most
#   about 28 um past it) loses its wire and guides, and gets guides that go
#   up on met4 from the pin's gcell and across on met3 to each load, and
#   detailed routing routes it inside them.
# A net with more than four loads, antenna diodes aside, is left as it is,
# and the log names it.
source flow/common.tcl
source flow/read_nets.tcl
read_db $flow_dir/routed.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Step 0: buffer chains off the macros' outputs, and one tie cell a load
# The edits run before the global router's incremental mode, whose
# callbacks merge the two nets' global routes at a removed buffer and stop
# (GRT-0703) where the routes of a detoured chain don't meet there. Each
# edited net loses its guides and wire; incremental routing leaves such a
# net unrouted, so step 2 gives it guides of its own.
set locations [dict create]
foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }
set edited {}
proc clear_routing {net} {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]
}
proc is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}
# Buffers, diodes and other loads that a net reaches through buffers
proc buffer_tree {net} {
    set buffers {}
    set diodes {}
    set gates 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                lappend diodes $inst
            } elseif {[is_buffer $inst]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                incr gates
            }
        }
    }
    return [list $buffers $diodes $gates]
}
set removed 0
set chains 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [buffer_tree [$iterm getNet]] buffers diodes gates
        if {![llength $buffers] || $gates > 4} continue
        set names [lmap buffer $buffers {$buffer getName}]
        puts "ECO: [[$iterm getNet] getName] reaches $gates loads through [llength $buffers] buffers and [llength $diodes] diodes, removed: $names"
        foreach diode $diodes { odb::dbInst_destroy $diode }
        remove_buffers {*}$names
        incr removed [llength $names]
        incr chains
        clear_routing [$iterm getNet]
        lappend edited [$iterm getNet]
        lassign [buffer_tree [$iterm getNet]] buffers diodes left
        if {[llength $buffers] || $left != $gates} {
            error "ECO: [[$iterm getNet] getName] still reaches [llength $buffers] buffers and $left of $gates loads"
        }
    }
}
puts "ECO: $removed buffers removed from $chains macro output nets"

# A tie cell that reaches gates over 100 um apart gives way to one tie cell
# beside each gate. The fourth pass had one conb_1 driving three gates up to
# 1,851 um apart and 57 antenna diodes along that net (1.072 ns at ss).
set ties 0
foreach inst [$block getInsts] {
    if {![string match *__conb_1 [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set gates {}
        set diodes {}
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[is_diode [$other getInst]]} { lappend diodes [$other getInst] } else { lappend gates $other }
        }
        if {[llength $gates] < 2 || [llength [$net getBTerms]]} continue
        set gate_xs {}
        set gate_ys {}
        foreach gate $gates {
            lassign [centre $gate] x y
            lappend gate_xs $x
            lappend gate_ys $y
        }
        set dx [expr {[tcl::mathfunc::max {*}$gate_xs] - [tcl::mathfunc::min {*}$gate_xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$gate_ys] - [tcl::mathfunc::min {*}$gate_ys]}]
        if {max($dx, $dy) <= 100 * $dbu} continue
        set port [[$iterm getMTerm] getName]
        puts [format "ECO: tie net %s reaches %d gates over %.0f x %.0f um and %d diodes, one tie cell a gate" \
            [$net getName] [llength $gates] [expr {$dx / $dbu}] [expr {$dy / $dbu}] [llength $diodes]]
        foreach diode $diodes { odb::dbInst_destroy $diode }
        clear_routing $net
        lappend edited $net
        foreach gate [lrange $gates 1 end] {
            incr ties
            set tie [odb::dbInst_create $block [$inst getMaster] tie_split_$ties]
            set tie_net [odb::dbNet_create $block tie_split_net_$ties]
            $gate disconnect
            $gate connect $tie_net
            [$tie findITerm $port] connect $tie_net
            $tie setLocation {*}[[$gate getInst] getLocation]
            $tie setPlacementStatus PLACED
            lappend edited $tie_net
        }
        # The old cell moves beside the first gate
        $inst setLocation {*}[[[lindex $gates 0] getInst] getLocation]
        dict unset locations [$inst getName]
    }
}
puts "ECO: $ties tie cells added"

# The antenna repair names a new diode ANTENNA_<n> from the first n whose
# name is free, counting up as it adds them, and crashes on a name in use
# (it reads the box of the cell that it could not create). The diodes
# removed above leave gaps, so the highest-numbered diodes take their names.
proc close_diode_gaps {} {
    set block [ord::get_db_block]
    set numbers [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> n]} { dict set numbers $n $inst }
    }
    set count [dict size $numbers]
    set free {}
    for {set n 1} {$n <= $count} {incr n} {
        if {![dict exists $numbers $n]} { lappend free $n }
    }
    set high [lsort -integer -decreasing [lmap n [dict keys $numbers] {expr {$n > $count ? $n : [continue]}}]]
    foreach n $free m $high {
        [dict get $numbers $m] rename ANTENNA_$n
    }
    puts "ECO: [llength $free] diodes renamed to close the gaps in ANTENNA_1 to ANTENNA_$count"
}
close_diode_gaps

global_route -start_incremental -allow_congestion

# Step 1: a buffer over the pin for far loads
set buffered 0
foreach {iterm loads} [top_outputs] {
    lassign [centre $iterm] px py
    set nearest ""
    foreach load $loads {
        lassign [centre $load] lx ly
        set length [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$nearest eq "" || $length < $nearest} { set nearest $length }
    }
    if {$nearest <= 80 * $dbu} continue
    set net [$iterm getNet]
    set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$px / $dbu}] [expr {$py / $dbu + 12}]] \
        -buffer_name read_net_buffer -net_name read_net_buffered
    incr buffered
    puts [format "ECO: %s nearest load %.1f um away, buffered over the pin" [$net getName] [expr {$nearest / $dbu}]]
}
source flow/padding_neighbours.tcl
set movers [lmap inst [padding_neighbours] {$inst getName}]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $movers} continue
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source flow/npc_padding.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set touched 0
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
global_route -end_incremental -allow_congestion
puts "ECO: $buffered outputs buffered over their pins, $touched nets routed again"

# Step 2: straight guides for detoured output nets
read_net_grid
set rerouted 0
foreach {iterm loads} [top_outputs] {
    set net [$iterm getNet]
    lassign [centre $iterm] px py
    set gx0 $px
    set gy0 $py
    set gx1 $px
    set gy1 $py
    foreach load $loads {
        lassign [centre $load] lx ly
        set gx0 [expr {min($gx0, $lx)}]
        set gy0 [expr {min($gy0, $ly)}]
        set gx1 [expr {max($gx1, $lx)}]
        set gy1 [expr {max($gy1, $ly)}]
    }
    set direct [expr {($gx1 - $gx0) + ($gy1 - $gy0)}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gx0 [expr {min($gx0, [$box xMin])}]
        set gy0 [expr {min($gy0, [$box yMin])}]
        set gx1 [expr {max($gx1, [$box xMax])}]
        set gy1 [expr {max($gy1, [$box yMax])}]
    }
    set length [expr {($gx1 - $gx0) + ($gy1 - $gy0)}]
    if {[llength [$net getGuides]] && $length < $direct + 40 * $dbu} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    straight_guides $iterm $loads
    incr rerouted
    puts [format "ECO: %s guides span %.1f um against %.1f um for the box of pin and %d loads with diodes" \
        [$net getName] [expr {$length / $dbu}] [expr {$direct / $dbu}] [llength $loads]]
}
puts "ECO: $rerouted read nets given straight guides"

# Edited nets still without guides (the tie nets) get the gcells of their
# pins' box on li1 to met2
set boxed 0
foreach net $edited {
    if {[llength [$net getGuides]]} continue
    set columns {}
    set rows {}
    foreach iterm [$net getITerms] {
        lassign [centre $iterm] x y
        lappend columns [cell_index $xs $x]
        lappend rows [cell_index $ys $y]
    }
    set box [cell_box [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::min {*}$rows] \
        [tcl::mathfunc::max {*}$columns] [tcl::mathfunc::max {*}$rows]]
    odb::dbGuide_create $net [dict get $layer li1] [dict get $layer met1] $box 0
    odb::dbGuide_create $net [dict get $layer met1] [dict get $layer met2] $box 0
    odb::dbGuide_create $net [dict get $layer met2] [dict get $layer met1] $box 0
    incr boxed
}
puts "ECO: $boxed edited nets given the guides of their pins' box"

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/eco/route_drc.rpt -verbose 1
foreach net $edited {
    if {[$net getWire] eq "NULL"} { error "ECO: edited net [$net getName] has no wire after detailed routing" }
}
# Antennas on the new wires are left to the first ECO round's repair
check_antennas
global_connect
save_stage dout_routed

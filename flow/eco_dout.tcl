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
read_db $flow_dir/routed.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Top-edge outputs of the macros: {iterm loads} pairs
proc top_outputs {} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set top [[$inst getBBox] yMax]
        foreach iterm [$inst getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getBBox] yMax] != $top} continue
            # Antenna diodes count as loads for the guides, not for the limit
            set loads {}
            set gates 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                lappend loads $other
                if {![string match *__diode_* [[[$other getInst] getMaster] getName]]} { incr gates }
            }
            if {!$gates || $gates > 4} {
                puts "ECO: [$net getName] has $gates loads, left"
                continue
            }
            lappend outputs $iterm $loads
        }
    }
    return $outputs
}
proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Step 1: a buffer over the pin for far loads
set locations [dict create]
foreach inst [$block getInsts] { dict set locations [$inst getName] [$inst getLocation] }
global_route -start_incremental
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
set locked {}
foreach inst [$block getInsts] {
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
    if {[dict exists $locations [$inst getName]]} continue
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
global_route -end_incremental
puts "ECO: $buffered outputs buffered over their pins, $touched nets routed again"

# Step 2: straight guides for detoured output nets
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
# Index of the gcell column or row that holds a coordinate
proc cell_index {coords v} {
    return [expr {max([lsearch -bisect -integer $coords $v], 0)}]
}
# Box of the gcells from (cx0, cy0) to (cx1, cy1); the last ones end at the die's edge
proc cell_box {cx0 cy0 cx1 cy1} {
    global xs ys die
    set x1 [expr {$cx1 + 1 < [llength $xs] ? [lindex $xs [expr {$cx1 + 1}]] : [$die xMax]}]
    set y1 [expr {$cy1 + 1 < [llength $ys] ? [lindex $ys [expr {$cy1 + 1}]] : [$die yMax]}]
    return [odb::new_Rect [lindex $xs $cx0] [lindex $ys $cy0] $x1 $y1]
}
set layer [dict create]
foreach name {li1 met1 met2 met3 met4} { dict set layer $name [$tech findLayer $name] }
set rerouted 0
foreach {iterm loads} [top_outputs] {
    set net [$iterm getNet]
    lassign [centre $iterm] px py
    set points {}
    set gx0 $px
    set gy0 $py
    set gx1 $px
    set gy1 $py
    foreach load $loads {
        lassign [centre $load] lx ly
        lappend points $lx $ly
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
    if {$length < $direct + 40 * $dbu} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # Up on met4 from the pin's gcell to the highest load's row, across on
    # met3 in each load's row, down to li1 at each load
    set pcx [cell_index $xs $px]
    set pcy [cell_index $ys $py]
    set top $pcy
    foreach {lx ly} $points { set top [expr {max($top, [cell_index $ys $ly])}] }
    odb::dbGuide_create $net [dict get $layer met4] [dict get $layer met3] [cell_box $pcx $pcy $pcx $top] 0
    set cells [dict create]
    foreach {lx ly} $points { dict set cells [list [cell_index $xs $lx] [cell_index $ys $ly]] 1 }
    foreach cell [dict keys $cells] {
        lassign $cell lcx lcy
        odb::dbGuide_create $net [dict get $layer met3] [dict get $layer met4] \
            [cell_box [expr {min($pcx, $lcx)}] $lcy [expr {max($pcx, $lcx)}] $lcy] 0
        odb::dbGuide_create $net [dict get $layer met2] [dict get $layer met3] [cell_box $lcx $lcy $lcx $lcy] 0
        odb::dbGuide_create $net [dict get $layer met1] [dict get $layer met2] [cell_box $lcx $lcy $lcx $lcy] 0
        odb::dbGuide_create $net [dict get $layer li1] [dict get $layer met1] [cell_box $lcx $lcy $lcx $lcy] 0
    }
    incr rerouted
    puts [format "ECO: %s guides span %.1f um against %.1f um for the box of pin and %d loads with diodes" \
        [$net getName] [expr {$length / $dbu}] [expr {$direct / $dbu}] [llength $loads]]
}
puts "ECO: $rerouted read nets given straight guides"

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/eco/route_drc.rpt -verbose 1
# Antennas on the new wires are left to the first ECO round's repair
check_antennas
global_connect
save_stage dout_routed

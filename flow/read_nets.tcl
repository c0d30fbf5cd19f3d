# Read nets of the macros' top-edge outputs
# The lower row's SRAMs have their outputs on met4 at their top edge, in a
# gcell row that holds the macro's top 0.8 um. The global router gives that
# row no vertical capacity over the macro, so a read net leaves it sideways
# to the macro's end and climbs back to its load 12 to 100 um above the pin.
# Such a net gets guides that go up on met4 from the pin's gcell and across
# on met3 to each load, and detailed routing routes it inside them.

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
                puts "Read nets: [$net getName] has $gates loads, left"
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

# Gcell grid and routing layers, once the global router has made the grid
proc read_net_grid {} {
    global xs ys die layer
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set layer [dict create]
    foreach name {li1 met1 met2 met3 met4} { dict set layer $name [[[ord::get_db] getTech] findLayer $name] }
}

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

# Up on met4 from the pin's gcell to the highest load's row, across on met3
# in each load's row, down to li1 at each load
proc straight_guides {iterm loads} {
    global xs ys layer
    set net [$iterm getNet]
    lassign [centre $iterm] px py
    set pcx [cell_index $xs $px]
    set pcy [cell_index $ys $py]
    set top $pcy
    set cells [dict create]
    foreach load $loads {
        lassign [centre $load] lx ly
        set top [expr {max($top, [cell_index $ys $ly])}]
        dict set cells [list [cell_index $xs $lx] [cell_index $ys $ly]] 1
    }
    odb::dbGuide_create $net [dict get $layer met4] [dict get $layer met3] [cell_box $pcx $pcy $pcx $top] 0
    foreach cell [dict keys $cells] {
        lassign $cell lcx lcy
        odb::dbGuide_create $net [dict get $layer met3] [dict get $layer met4] \
            [cell_box [expr {min($pcx, $lcx)}] $lcy [expr {max($pcx, $lcx)}] $lcy] 0
        odb::dbGuide_create $net [dict get $layer met2] [dict get $layer met3] [cell_box $lcx $lcy $lcx $lcy] 0
        odb::dbGuide_create $net [dict get $layer met1] [dict get $layer met2] [cell_box $lcx $lcy $lcx $lcy] 0
        odb::dbGuide_create $net [dict get $layer li1] [dict get $layer met1] [cell_box $lcx $lcy $lcx $lcy] 0
    }
}

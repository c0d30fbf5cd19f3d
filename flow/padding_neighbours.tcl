# Cells that stand within the placement padding of a padded neighbour
#
# The antenna repair of the detailed route stage places its diodes without
# the padding of flow/npc_padding.tcl, and on the layout of 33a638f a diode
# abutted a conb_1. An ECO that locks every unchanged cell before it
# legalizes its own then failed the padding check (DPL-0033). The cells
# returned here stay free in that legalization, so that it moves them out of
# the padding; their nets are then routed again with the others that moved.
proc padding_neighbours {} {
    set block [ord::get_db_block]
    set site [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set padded {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1}
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set free {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] x0 x1 left
            lassign [lindex $cells $i] x2 x3 right
            if {$x2 - $x1 >= $site} continue
            set left_padded [expr {[[$left getMaster] getName] in $padded}]
            set right_padded [expr {[[$right getMaster] getName] in $padded}]
            if {!$left_padded && !$right_padded} continue
            # The cell beside the padded one moves, or the right one of two
            # padded cells
            set mover [expr {$right_padded && !$left_padded ? $left : $right}]
            if {[$mover getPlacementStatus] eq "PLACED"} { lappend free $mover }
        }
    }
    puts "ECO: [llength $free] cells within a padded neighbour's padding stay free: [lrange [lmap inst $free {$inst getName}] 0 9]"
    return $free
}

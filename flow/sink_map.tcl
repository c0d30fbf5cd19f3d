# Clock sinks of the placed database: counts, spread and density by domain
source flow/common.tcl
read_db [expr {[info exists ::env(SINK_DB)] ? $::env(SINK_DB) : "$flow_dir/placed.odb"}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin 300.0

proc center {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set die [$block getDieArea]
puts [format "Die %.1f x %.1f um, bins of %.0f um" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] $bin]

foreach {clock root port} {
    clk_core u_clk_core_mux/u_inv clk_core
    hclk u_hclk_mux/u_inv hclk
    clk_link u_link_clock/u_test_mux/u_out_nand clk_g2
    clk_rx u_clk_rx_mux/u_inv clk_rx
    clk_g1 u_clk_g1_mux/u_inv clk_g1
    clk_g2 u_clk_g2_mux/u_inv clk_g2
} {
    set net [[[$block findInst $root] findITerm Y] getNet]
    set sinks [clock_sinks $net]
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set pin_box [$pin getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

    # Sinks by the gate in front of them, or free
    set by_gate [dict create]
    set macros 0
    set xs {}
    set ys {}
    set far 0.0
    set bins [dict create]
    foreach sink $sinks {
        lassign [center $sink] x y
        lappend xs $x
        lappend ys $y
        set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
        dict incr bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
        if {[[[$sink getInst] getMaster] isBlock]} {
            incr macros
            continue
        }
        set driver [driver_of [$sink getNet]]
        set gate "free"
        if {$driver ne "" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
            set gate [string map {\\ ""} [[$driver getInst] getName]]
        }
        dict lappend by_gate $gate $sink
    }
    set count [llength $sinks]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
    puts ""
    puts [format "%s: %d sinks, %d SRAM pins, pin %s at (%.0f, %.0f)" $clock $count $macros $port $px $py]
    puts [format "  box (%.0f, %.0f) to (%.0f, %.0f), centroid (%.0f, %.0f), farthest %.0f um from the pin" \
        [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] $cx $cy $far]
    set free [expr {[dict exists $by_gate free] ? [llength [dict get $by_gate free]] : 0}]
    puts [format "  %d free registers, %d gates" $free [expr {[dict size $by_gate] - ($free > 0)}]]
    dict for {gate members} $by_gate {
        if {$gate eq "free"} continue
        set gx [lmap m $members {lindex [center $m] 0}]
        set gy [lmap m $members {lindex [center $m] 1}]
        set gx [lsort -real $gx]
        set gy [lsort -real $gy]
        puts [format "  gate %s: %d registers in (%.0f, %.0f) to (%.0f, %.0f)" $gate [llength $members] \
            [lindex $gx 0] [lindex $gy 0] [lindex $gx end] [lindex $gy end]]
    }
    set line "  bins (x y count):"
    foreach key [lsort -dictionary [dict keys $bins]] { append line " ([join $key ,]) [dict get $bins $key]" }
    puts $line
}

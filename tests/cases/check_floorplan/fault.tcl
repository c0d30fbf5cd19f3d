# One deliberate fault (FAULT) in a copy of a good database (GOOD_DB), written to BAD_DB
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]

# The scan input that a net feeds straight or through buffers, and the flop
# that drives a net
proc scan_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            if {[$iterm isInputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}
proc flop_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "Q" && [[$iterm getInst] findITerm SCD] ne "NULL"} { return [$iterm getInst] }
    }
    return ""
}

switch $::env(FAULT) {
    rotated_macro {
        $macro setPlacementStatus PLACED
        $macro setOrient MX
        $macro setPlacementStatus LOCKED
    }
    pin_on_east_edge {
        set pin [lindex [[$block findBTerm hclk] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set die [$block getDieArea]
        odb::dbBox_destroy $box
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - 2000}] $y [$die xMax] [expr {$y + 280}]
    }
    clock_outside_group - clock_inside_bus {
        if {$::env(FAULT) eq "clock_outside_group"} {
            set neighbours {ahb_hsel ahb_haddr[0]}
        } else {
            set neighbours {m_axis_tdata[0] m_axis_tdata[1]}
        }
        set x 0
        foreach name $neighbours {
            set x [expr {$x + [[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] xMin] / 2}]
        }
        set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set width [$box getDX]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
    }
    swapped_north_pins - swapped_bus_bits {
        # Two neighbours in the view's order trade places
        if {$::env(FAULT) eq "swapped_north_pins"} {
            set pair {rmmi_tx_burst rmmi_tx_rate}
        } else {
            set pair {rmmi_tx_data[0] rmmi_tx_data[1]}
        }
        set places {}
        foreach name $pair {
            set pin [lindex [[$block findBTerm $name] getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            lappend places [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
        }
        foreach place $places other [lreverse $places] {
            lassign $place pin layer x0 y0 x1 y1
            set x [lindex $other 2]
            odb::dbBox_create $pin $layer $x $y0 [expr {$x + $x1 - $x0}] $y1
        }
    }
    pin_direction {
        [$block findBTerm rmmi_tx_rate] setIoType INPUT
    }
    cell_in_halo {
        set box [$macro getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {[$box xMax] + 2000}] [$box yMin]
                break
            }
        }
    }
    plain_flop {
        set db [ord::get_db]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1"} {
                set name [$inst getName]
                set location [$inst getLocation]
                set connections {}
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getName] in {CLK D Q} && [$iterm getNet] ne "NULL"} {
                        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
                set flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dfxtp_1] $name]
                foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
                $flop setLocation {*}$location
                $flop setPlacementStatus PLACED
                break
            }
        }
    }
    die_wider {
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 460}] [$die yMax]]
    }
    core_lower {
        set core [$block getCoreArea]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 2720}]]
    }
    pin_moved {
        # One met2 track east, which keeps the order
        set pin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set place [list [expr {[$box xMin] + 460}] [$box yMin] [expr {[$box xMax] + 460}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer {*}$place
    }
    chain_broken - flop_off_chain {
        # A flop fed straight from the flop before it on its chain, and for
        # flop_off_chain one that feeds a scan input itself
        set found ""
        foreach inst [$block getInsts] {
            set scan_in [$inst findITerm SCD]
            if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
            if {[flop_driver [$scan_in getNet]] eq ""} continue
            set next [scan_load [[$inst findITerm Q] getNet]]
            if {$::env(FAULT) eq "flop_off_chain" && $next eq ""} continue
            set found $inst
            break
        }
        if {$found eq ""} { error "no flop follows a flop straight" }
        set previous_net [$scan_in getNet]
        $scan_in disconnect
        if {$::env(FAULT) eq "flop_off_chain"} {
            $next disconnect
            $next connect $previous_net
        }
        puts "Fault: [$inst getName] taken off its chain"
    }
    lockup_missing {
        set latch ""
        foreach inst [$block getInsts] {
            if {[string match scan_lockup_* [$inst getName]]} { set latch $inst }
        }
        if {$latch eq ""} { error "no lockup latch" }
        set input [[$latch findITerm D] getNet]
        set output [[$latch findITerm Q] getNet]
        odb::dbInst_destroy $latch
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
    }
    falling_moved {
        # A falling-edge flop taken out of its place and put behind the first
        # flop of chain 7
        set falling ""
        foreach inst [$block getInsts] {
            if {[$inst findITerm CLK_N] ne "NULL" && [$inst findITerm SCD] ne "NULL"} { set falling $inst }
        }
        if {$falling eq ""} { error "no falling-edge scan flop" }
        set scan_in [$falling findITerm SCD]
        set previous_net [$scan_in getNet]
        set next [scan_load [[$falling findITerm Q] getNet]]
        if {$next eq ""} { error "[$falling getName] feeds no scan input" }
        $next disconnect
        $next connect $previous_net
        set port_buffer [[lindex [[[$block findBTerm "scan_in\[7\]"] getNet] getITerms] 0] getInst]
        set first [[scan_load [[$port_buffer findITerm X] getNet]] getInst]
        set second [scan_load [[$first findITerm Q] getNet]]
        if {$second eq ""} { error "[$first getName] feeds no scan input" }
        $scan_in disconnect
        $scan_in connect [[$first findITerm Q] getNet]
        $second disconnect
        $second connect [[$falling findITerm Q] getNet]
        puts "Fault: [$falling getName] behind [$first getName]"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(BAD_DB)

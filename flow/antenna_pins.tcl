# Antenna diodes at the violating pin itself
# Repair puts its diodes beside the gate's cell. Where the side nearer the
# pin is full they land on the far side, and the router can join them to
# the net above the layer that violates, so they protect nothing there. We
# put a diode at the free site nearest the pin, the other cells held, and
# route its net again from a new global route, since the detailed router
# leaves a new pin of a routed net open.

# Violating pins of a check_antennas report file, as a list of
# {net pin layer} with one entry per pin and layer
proc antenna_violations {report} {
    set found {}
    set net ""
    set pin ""
    set layer ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(\S+\)$} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)$} $line -> layer]} {
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                close $file
                error "antenna pins: violation without net, pin or layer in $report: '$line'"
            }
            if {[lsearch -exact $found [list $net $pin $layer]] < 0} { lappend found [list $net $pin $layer] }
        } elseif {![regexp {^\s*$|^\s+(Partial|Cumulative) area ratio:|^\s+Required ratio:} $line]} {
            close $file
            error "antenna pins: unread line in $report: '$line'"
        }
    }
    close $file
    return $found
}

# One diode at each violating gate pin, its nets routed again; returns the
# number of diodes placed
proc repair_pin_antennas {report drc_report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    file delete $report
    set count [check_antennas -report_file $report]
    if {!$count} { return 0 }
    set placed {}
    set diodes {}
    set new {}
    set nets {}
    foreach violation [antenna_violations $report] {
        lassign $violation net_name pin_name layer
        if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
            error "antenna pins: pin name '$pin_name' has no instance"
        }
        set gate [$block findInst $inst_name]
        if {$gate eq "NULL"} { error "antenna pins: no instance '$inst_name'" }
        set iterm [$gate findITerm $mterm_name]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
            error "antenna pins: '$pin_name' is not on net '$net_name'"
        }
        if {[lsearch -exact $placed $pin_name] >= 0} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set number 0
        while {[$block findInst ANTENNA_PIN_$number] ne "NULL"} { incr number }
        set diode [odb::dbInst_create $block $master ANTENNA_PIN_$number]
        [$diode findITerm DIODE] connect $net
        $diode setOrient [$gate getOrient]
        $diode setLocation $x [lindex [$gate getLocation] 1]
        $diode setPlacementStatus PLACED
        lappend placed $pin_name
        lappend diodes $diode $gate $x
        lappend new $diode
        if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        puts "antenna pins: $pin_name ($layer) on $net_name gets [$diode getName]"
    }
    if {![llength $placed]} { error "antenna pins: $count nets violate, but $report names no violating pin" }
    global_route -start_incremental -allow_congestion

    # Only the new diodes move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set dbu [$block getDbUnitsPerMicron]
    foreach {diode gate x} $diodes {
        lassign [$diode getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - [lindex [$gate getLocation] 1])) / double($dbu)}]
        puts [format "antenna pins: %s at (%.2f, %.2f), %.2f um from its pin" [$diode getName] \
            [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $distance]
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal met1-met4 -clock met3-met4
    detailed_route -output_drc $drc_report -verbose 1
    return [llength $placed]
}

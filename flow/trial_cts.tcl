# Trial clock trees on the placed database, kept apart in build/flow/trial_cts.
# With TRIAL_MODE unset this builds the trees, and with TRIAL_MODE set to g2
# or g1 it reports that mode's clock latencies at the slow corner.
set corners slow
source flow/common.tcl
set trial_dir $flow_dir/trial_cts
file mkdir $trial_dir

# Each clock's root, and the pin from which its delay counts. clk_link counts
# from the pin of the reference clock that the mode selects.
set roots {
    clk_core u_clk_core_mux/u_inv clk_core
    hclk u_hclk_mux/u_inv hclk
    clk_g1 u_clk_g1_mux/u_inv clk_g1
    clk_g2 u_clk_g2_mux/u_inv clk_g2
    clk_link u_link_clock/u_test_mux/u_out_nand reference
    clk_rx u_clk_rx_mux/u_inv clk_rx
}

proc root_net {name} {
    return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

# Flop clock pins reached from a net through buffers alone. The tree
# builder's dummy loads drive nothing.
proc ungated_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(clkbuf|buf)_} [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[regexp {__s?e?df} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend flops $iterm
            }
        }
    }
    return $flops
}

if {![info exists ::env(TRIAL_MODE)]} {
    read_db $flow_dir/placed.odb
    setup_timing
    set block [ord::get_db_block]

    # SRAM clock pins
    # The tree builder gives macros a tree of their own and balances it only
    # coarsely against the registers. Each SRAM clock pin is therefore cut off
    # for the build and then joined to the leaf net of the nearest ungated
    # flop on its clock, which for a read port is one of its own capture
    # registers.
    set sram_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            lappend sram_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }

    # Clock gates
    # The wrapper's sdlclkp_1 drives the trunk of its branch, which for a
    # carrier's payload store reaches 768 flops. Every gate gets the _4 drive
    # here.
    set gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} { $inst swapMaster $gate }
    }

    # Trees
    # The builder moves an inverter that drives a clock net to the middle of
    # its sinks. The root test muxes stay at the pins, fixed for the build.
    set roots_fixed {}
    foreach {clock root pin} $roots {
        set inst [$block findInst $root]
        $inst setPlacementStatus FIRM
        lappend roots_fixed $inst
    }
    set_wire_rc -clock -layer met3
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
        -sink_clustering_enable -repair_clock_nets
    foreach inst $roots_fixed {
        $inst setPlacementStatus PLACED
    }

    # Root buffers
    # Each root test mux ends in a clkinv_2, and the tree builder roots its
    # tree at the centre of the sinks, up to 1,600 um from the pin. The
    # builder leaves a net that a buffer drives alone, so a clkbuf_16 goes
    # in beside each mux once the trees stand, and drives that trunk.
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach {clock root pin} $roots {
        set inst [$block findInst $root]
        lassign [$inst getLocation] x y
        insert_buffer -net [[root_net $root] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${clock}_root_buffer
    }

    # SRAM clock pins back on the register trees
    foreach {iterm root} $sram_clocks {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        foreach flop [ungated_flops $root] {
            lassign [$flop getAvgXY] found flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $flop
                set best $distance
            }
        }
        $iterm connect [$nearest getNet]
        puts [format "SRAM clock %s/%s joins %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [[$nearest getNet] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }

    # Legalization
    source flow/npc_padding.tcl
    detailed_placement
    check_placement -verbose
    write_db $trial_dir/cts.odb
    exit
}

set mode $::env(TRIAL_MODE)
read_db $trial_dir/cts.odb
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tool reports
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

source flow/clock_latency.tcl
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks per clock
# Insertion is the latency of the rising transition at each flop and SRAM
# clock pin, early for the minimum and late for the maximum, with the SDC's
# derates, and the latest flop is also given alone. The spread is that of
# the late latencies, and the distance is from the pin in x plus y.
proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reference [dict get {g2 clk_g2 g1 clk_g1} $mode]
puts [format "\n%-9s %6s %7s %9s %9s %9s %9s %8s  %s" clock sinks macros "min (ns)" "max (ns)" "flops max" "spread" "far (um)" "latest sink"]
foreach {clock root pin} $roots {
    if {$pin eq "reference"} { set pin $reference }
    lassign [pin_center [$block findBTerm $pin]] pin_x pin_y
    set sinks [clock_sinks [root_net $root]]
    set earliest ""
    set latest ""
    set latest_early ""
    set flops_latest 0.0
    set farthest 0
    set macros 0
    foreach sink $sinks {
        set macro [[[$sink getInst] getMaster] isBlock]
        incr macros $macro
        set name [iterm_name $sink]
        set early [latency $name rise min $clock]
        set late [latency $name rise max $clock]
        if {$late eq ""} {
            puts "note: no $clock latency at $name"
            continue
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_name $name
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_name $name
        }
        if {$latest_early eq "" || $late < $latest_early} { set latest_early $late }
        if {!$macro} { set flops_latest [expr {max($flops_latest, $late)}] }
        lassign [$sink getAvgXY] found x y
        set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
    }
    puts [format "%-9s %6d %7d %9.3f %9.3f %9.3f %9.3f %8.0f  %s" $clock [llength $sinks] $macros $earliest $latest \
        $flops_latest [expr {$latest - $latest_early}] $farthest $latest_name]
    dict set walks $clock [list $earliest_name $latest_name]
}

# Stages to the earliest and the latest sink
# Each stage gives the late latency at its output of the transition that
# becomes the sink's rising one, the stage's delay with the wire before it,
# the fanout of the net that it drives and that net's bounding box (x plus
# y). Walking back, the input taken is the one whose latency sets the
# output's.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc report_stages {clock name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    set transition rise
    set stages [list [list "sink $name" [latency $name $transition max] "" ""]]
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / $dbu}]
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list "pin [[lindex [$net getBTerms] 0] getName]" 0.0 $fanout $span]]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set output [latency [iterm_name $driver] $transition max]
        set stages [linsert $stages 0 [list "[$inst getName] ($master)" $output $fanout $span]]
        if {[regexp {__(clkinv|inv|nand|nor|mux2i)} $master]} {
            set transition [dict get {rise fall fall rise} $transition]
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
            set value [latency [iterm_name $candidate] $transition max]
            if {$value eq "" || $value > $output} continue
            if {$input eq "" || $value > $best} {
                set input $candidate
                set best $value
            }
        }
        if {$input eq ""} break
        set iterm $input
    }
    puts "\n$clock, stages to $name"
    puts [format "  %8s %7s %6s %8s" "at (ns)" "delay" fanout "net (um)"]
    set previous 0.0
    foreach stage $stages {
        lassign $stage label time fanout span
        set span [expr {$span eq "" ? "" : [format %.0f $span]}]
        puts [format "  %8.3f %7.3f %6s %8s  %s" $time [expr {$time - $previous}] $fanout $span $label]
        set previous $time
    }
}
foreach {clock names} $walks {
    foreach name $names {
        report_stages $clock $name
    }
}

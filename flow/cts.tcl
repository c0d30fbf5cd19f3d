# Timing repair against the clock trees
source flow/common.tcl
source flow/report_timing.tcl
read_db $flow_dir/trees.odb
setup_timing

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Tree walks
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set feeds_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match *__clkbuf_* [$master getName]] && [[$inst findITerm A] getNet] eq $net} {
                # Dummy loads leave their outputs open
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[$master isSequential]} {
                set feeds_registers 1
            }
        }
        if {$feeds_registers && $net ne $root} { lappend leaves $net }
    }
    return $leaves
}

proc distance {iterm net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} break
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set pin [$iterm getBBox]
    set x1 [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y1 [expr {([$pin yMin] + [$pin yMax]) / 2}]
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc nearest_leaf {iterm leaves} {
    set nearest ""
    foreach leaf $leaves {
        set length [distance $iterm $leaf]
        if {$nearest eq "" || $length < $nearest_length} {
            set nearest $leaf
            set nearest_length $length
        }
    }
    return $nearest
}

# Registers hung on a leaf from elsewhere
# Release 1.0 moved a lockup latch onto a leaf whose buffer stood 580 um
# away, and sign-off read 326 ps of clock slew at tt on the latch (150
# allowed) and up to 200 ps on that leaf's own registers; port registers
# moved to an earlier leaf 400 um away gave 154 ps on theirs. A register
# within 100 um of the leaf buffer joins the leaf. Farther ones, in groups
# of neighbours within 100 um, get a clkbuf_4 of their own at the group's
# centre, driven from the net that drives the leaf buffer, so that they
# arrive about with the leaf and the leaf keeps its short wires. Where wires
# are already estimated, they are estimated again after the moves, since
# insert_buffer stops on the moved pins' stale parasitics (EST-0104).
proc hang_on_leaf {iterms leaf {estimated 0}} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set reach [expr {100 * $dbu}]
    foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set groups {}
    foreach iterm $iterms {
        if {[distance $iterm $leaf] <= $reach} {
            $iterm disconnect
            $iterm connect $leaf
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy members
            if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                lset groups $index [list $gx $gy [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }
    foreach group $groups {
        set members [lindex $group 2]
        set x 0.0
        set y 0.0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix / $dbu / [llength $members]}]
            set y [expr {$y + $iy / $dbu / [llength $members]}]
            $iterm disconnect
            $iterm connect $parent
        }
        if {$estimated} { estimate_parasitics -placement }
        set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 -location [list $x $y] \
            -buffer_name leaf_extension -net_name leaf_extension_net
        puts [format "CTS: %d registers on a clkbuf_4 of their own at (%.1f, %.1f) from %s, beside leaf %s" \
            [llength $members] $x $y [$parent getName] [$leaf getName]]
    }
}

# Every clock pin still on a net
# Two clock gates moved onto one spot once came out of the tree builder
# with one of them unconnected, and no later step reported it.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
            error "CTS: [$inst getName]/[[$iterm getMTerm] getName] has no clock net"
        }
    }
}

# Timing against the trees
# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the trees exist.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc flow/flow.sdc
# Link clock roots
# The timer and the link mux's enables are clocked from the clk_g1 and
# clk_g2 roots, whose small trees arrive well before clk_link's, which
# passes the link mux and a tree of several hundred flops. Their paths into
# clk_link then miss hold. Delay buffers at the two roots bring the median
# register of each root to that of clk_link instead.
#
# With both corners in one session, the generated clk_link takes a source
# latency that mixes them (2.97 ns late and 0.93 ns early on the first
# tree), and the late arrival at the link mux also holds clk_g1's edges. So
# each side is measured at the fast corner alone, as the master clock's
# earliest arrival at its test mux plus the median network delay behind its
# root inverter. The delay cells scale between corners as the tree's
# buffers do, so the slow corner follows.
proc median_network {clock root property} {
    # Registers on clk_link count for clk_g2 too, since it is the master
    set link_registers [dict create]
    if {$clock ne "clk_link"} {
        foreach register [all_registers -clock clk_link -edge_triggered] { dict set link_registers [get_full_name $register] 1 }
    }
    set start [get_property [get_pins $root/Y] $property]
    set delays {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $link_registers [get_full_name $cell]]} continue
        if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
        lappend delays [expr {[get_property $pin $property] - $start}]
    }
    set delays [lsort -real $delays]
    return [lindex $delays [expr {[llength $delays] / 2}]]
}

proc link_gap {clock} {
    # The mux2i and the link mux's functional NAND fall when the reference
    # clock rises
    set link [expr {[get_property [get_pins u_link_clock/u_test_mux/u_func_nand/Y] arrival_min_fall] + \
        [median_network clk_link u_link_clock/u_test_mux/u_out_nand arrival_min_rise]}]
    set root [expr {[get_property [get_pins u_${clock}_mux/u_mux/Y] arrival_min_fall] + \
        [median_network $clock u_${clock}_mux/u_inv arrival_min_rise]}]
    return [expr {$link - $root}]
}

# The wire from the root inverter to the tree's root buffer is long (339 fF
# on the second pass), so a clkbuf_16 beside the inverter drives it, and the
# delay cells go between the inverter and that buffer, each driving one
# input close by. Driving the wire themselves, they gave 2.7 ns of slew.
foreach {clock inverter} {clk_g1 u_clk_g1_mux/u_inv clk_g2 u_clk_g2_mux/u_inv} {
    set driver [$block findInst $inverter]
    set location [lmap coordinate [$driver getLocation] {expr {$coordinate / 1000.0}}]
    set gap [link_gap $clock]
    set added 0
    set step 0.0
    if {$gap > 0.05} {
        insert_buffer -net [[[$driver findITerm Y] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location $location -buffer_name ${clock}_root_drive -net_name ${clock}_root_feed
        estimate_parasitics -placement
        set gap [link_gap $clock]
    }
    while {$gap > 0.05 && $gap > $step / 2 && $added < 20} {
        # The inverter's own net is the one in front of the chain
        insert_buffer -net [[[$driver findITerm Y] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
            -location $location -buffer_name ${clock}_root_delay -net_name ${clock}_root_delayed
        incr added
        estimate_parasitics -placement
        set remaining [link_gap $clock]
        set step [expr {$gap - $remaining}]
        set gap $remaining
    }
    puts [format "CTS: %s root delayed by %d buffers, %.3f ns before clk_link at the fast corner" $clock $added $gap]
}

# Port registers
# Sign-off holds the registers on port paths of each clock to 0.5 ns of
# their mean arrival at the slow corner, and the two RX lanes' input
# registers, on leaves at different depths, spread 0.53 ns from theirs.
# A late one moves to the nearest leaf that arrives near the mean, and the
# early ones get a clkbuf_2 in front of them on their leaf, one for the
# registers that share a leaf. clk_link is left out, since this
# two-corner session mixes its latency.
# Registers reached from a data port through logic, forward from inputs and
# back from outputs
proc port_registers {} {
    set registers [dict create]
    set seen [dict create]
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(rmmi_|s_axis_|m_axis_|trig_|ahb_|irq)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [list [$bterm getNet] [$bterm getIoType]]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net direction
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[$master isSequential] || [$master isBlock]} {
                if {![$master isBlock]} { dict set registers [$inst getName] 1 }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [list $next $direction]
                }
            }
        }
    }
    return $registers
}
set port_registers [port_registers]
foreach root {u_clk_core_mux/u_inv u_hclk_mux/u_inv u_clk_rx_mux/u_inv} {
    set arrivals [dict create]
    foreach sink [clock_sinks [[[$block findInst $root] findITerm Y] getNet]] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
        if {![dict exists $port_registers [$inst getName]]} continue
        dict set arrivals $sink [get_property $pin arrival_max_rise]
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    # Late ones move to the nearest leaf of the same root that arrives
    # within 0.1 ns of the mean
    set leaf_arrivals [dict create]
    dict for {sink arrival} $arrivals { dict lappend leaf_arrivals [$sink getNet] $arrival }
    set good_leaves {}
    dict for {leaf values} $leaf_arrivals {
        set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {abs($leaf_mean - $mean) < 0.1} { lappend good_leaves $leaf }
    }
    set moved 0
    set by_leaf [dict create]
    dict for {sink arrival} $arrivals {
        if {$arrival < $mean + 0.25 || ![llength $good_leaves]} continue
        dict lappend by_leaf [nearest_leaf $sink $good_leaves] $sink
        incr moved
    }
    dict for {leaf sinks} $by_leaf { hang_on_leaf $sinks $leaf 1 }
    estimate_parasitics -placement
    set early [dict create]
    dict for {sink arrival} $arrivals {
        if {$arrival < $mean - 0.25} { dict lappend early [[$sink getNet] getName] $sink }
    }
    dict for {leaf sinks} $early {
        set pins [lmap sink $sinks {get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
        set location [lmap coordinate [[[lindex $sinks 0] getInst] getLocation] {expr {$coordinate / $dbu}}]
        insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
            -buffer_name port_skew_delay -net_name port_skew_delayed
    }
    estimate_parasitics -placement
    set spread 0.0
    set arrivals [dict map {sink arrival} $arrivals {
        get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    foreach arrival [dict values $arrivals] { set spread [expr {max($spread, abs($arrival - $mean))}] }
    puts [format "CTS: %s %d port registers, %d moved to an earlier leaf, %d delayed on %d leaves, %.3f ns from their mean" \
        $root [dict size $arrivals] $moved [llength [concat {*}[dict values $early]]] [dict size $early] $spread]
}

estimate_parasitics -placement

puts "CTS: timing before repair"
report_clock_timing

repair_timing -setup -setup_margin 0.1 -max_utilization 70 -verbose
# Hold between the link roots and clk_link is left to the balance above
# while repair runs, since the mixed source latency of clk_link made those
# paths miss by up to 3 ns here, which sign-off, one corner at a time, does
# not see. Repair stopped on them without end.
set_false_path -hold -from [get_clocks {clk_g1 clk_g2}] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks {clk_g1 clk_g2}]
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20 -verbose

# Hold endpoints that repair left
# Each endpoint still short of hold at the fast corner gets delay cells at
# its own pin, as long as its setup slack allows.
estimate_parasitics -placement
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set short_pins [lmap path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 400 -endpoint_path_count 1] {
    get_property $path endpoint
}]
foreach pin $short_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap coordinate [$inst getLocation] {expr {$coordinate / $dbu}}]
    set added 0
    while {[get_property $pin slack_min] < 0.05 && [get_property $pin slack_max] > 2.0 && $added < 8} {
        insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -location $location \
            -buffer_name hold_delay -net_name hold_delayed
        incr added
    }
    puts [format "CTS: %d delay cells at %s, hold slack %.3f ns" $added [get_full_name $pin] [get_property $pin slack_min]]
}

source flow/npc_padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "CTS: timing after repair"
report_design_area
report_clock_timing

global_connect
save_stage cts

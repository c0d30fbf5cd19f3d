# Clock distribution built from the placed sinks, level by level
#
# Every domain gets the same levels: leaf drivers among their registers, taps
# over groups of leaves, and trunk buffers up to the root. A clock gate with
# more registers than a leaf holds is cloned, one copy a leaf, so gated and
# free registers stand at the same depth. Group sizes and loads come from
# the stage-delay table in the specification's section Clock trees, and the
# groups are found by splitting each level's points in half across their
# longer side until every group fits.

set clock_tree_dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# The test muxes and their output inverters and the clock gates come from
# the RTL at their smallest sizes. Each inverter drives the first trunk
# wires of its tree and takes clkinv_16, which the budget's root stage
# assumes, and its mux takes mux2i_4: a mux2i_2 raised the inverter's large
# input 0.67 ns later for a falling clock edge than for a rising one, which
# an SRAM's read, launched on the falling edge, pays for. Each gate clone
# drives a leaf. The link mux's NAND stages keep their RTL size, which their
# duty-cycle balance rests on.
set test_muxes {u_clk_core_mux u_hclk_mux u_clk_g1_mux u_clk_g2_mux u_clk_rx_mux}

proc size_root_drivers {} {
    global test_muxes
    set block [ord::get_db_block]
    set root_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
    set root_mux [[ord::get_db] findMaster sky130_fd_sc_hd__mux2i_4]
    foreach mux $test_muxes {
        [$block findInst $mux/u_inv] swapMaster $root_inverter
        [$block findInst $mux/u_mux] swapMaster $root_mux
    }
    set gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    foreach inst [$block getInsts] {
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { $inst swapMaster $gate }
    }
}

# Clock wire capacitance as estimate_parasitics takes it (met3), in fF per um
set clock_wire_ff 0.215

# Rectilinear Steiner length over half-perimeter, by pin count
set steiner_factors {1.0 1.0 1.0 1.0 1.08 1.15 1.22 1.28 1.34 1.40 1.45 1.50 1.55 1.59 1.64 1.69 1.73 1.77 1.81 1.85 1.89}

proc steiner_factor {count} {
    global steiner_factors
    if {$count < [llength $steiner_factors]} { return [lindex $steiner_factors $count] }
    return [expr {1.89 + 0.034 * ($count - 20)}]
}

proc iterm_point {iterm} {
    global clock_tree_dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $clock_tree_dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $clock_tree_dbu}]]
}

# Input capacitance of a pin in fF, from the slow Liberty
proc iterm_cap {iterm} {
    global iterm_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists iterm_caps($key)]} {
        set lib_pin [lindex [get_lib_pins */$key] 0]
        if {$lib_pin eq ""} { error "clock tree: no Liberty pin $key" }
        set iterm_caps($key) [expr {1000.0 * [get_property $lib_pin capacitance]}]
    }
    return $iterm_caps($key)
}

# A node is a load pin with its place and capacitance: {iterm x y cap}
proc make_node {iterm} {
    return [list $iterm {*}[iterm_point $iterm] [iterm_cap $iterm]]
}

proc centroid {nodes} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
        set x [expr {$x + [lindex $node 1]}]
        set y [expr {$y + [lindex $node 2]}]
    }
    return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# Load of a driver at (x, y) on the nodes, in fF
proc group_load {nodes x y} {
    global clock_wire_ff
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    set pins 0.0
    foreach node $nodes {
        lassign $node iterm nx ny cap
        set x0 [expr {min($x0, $nx)}]
        set x1 [expr {max($x1, $nx)}]
        set y0 [expr {min($y0, $ny)}]
        set y1 [expr {max($y1, $ny)}]
        set pins [expr {$pins + $cap}]
    }
    set wire [expr {[steiner_factor [expr {[llength $nodes] + 1}]] * ($x1 - $x0 + $y1 - $y0)}]
    return [expr {$pins + $clock_wire_ff * $wire}]
}

# Groups of at most max_count nodes and max_load fF, found by halving across
# the longer side. A group of min_count nodes or fewer is not split again,
# so that levels above the taps halve the count however far apart the
# nodes are; their long edges get repeaters.
proc split_nodes {nodes max_count max_load {min_count 1}} {
    set count [llength $nodes]
    lassign [centroid $nodes] x y
    if {$count <= $min_count || ($count <= $max_count && [group_load $nodes $x $y] <= $max_load)} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $nodes]
    set half [expr {$count / 2}]
    return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_load $min_count] \
        [split_nodes [lrange $sorted $half end] $max_count $max_load $min_count]]
}

# Halving splits by count, so a level whose quarters just miss the load
# ends in eighths, mostly pairs. Two groups whose union still fits
# max_count and max_load then become one, the pair with the smallest
# union load first, until no pair fits.
proc merge_groups {groups max_count max_load} {
    set loads [dict create]
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} { dict set loads $i [lindex $groups $i] }
    set next $count
    set pairs [dict create]
    set keys [dict keys $loads]
    foreach i $keys {
        foreach j $keys {
            if {$j <= $i} continue
            set union [concat [dict get $loads $i] [dict get $loads $j]]
            if {[llength $union] > $max_count} continue
            set load [group_load $union {*}[centroid $union]]
            if {$load <= $max_load} { dict set pairs "$i $j" $load }
        }
    }
    while {[dict size $pairs]} {
        set best ""
        dict for {pair load} $pairs {
            if {$best eq "" || $load < $best_load} {
                set best $pair
                set best_load $load
            }
        }
        lassign $best i j
        set union [concat [dict get $loads $i] [dict get $loads $j]]
        dict unset loads $i
        dict unset loads $j
        foreach pair [dict keys $pairs] {
            if {[lindex $pair 0] in [list $i $j] || [lindex $pair 1] in [list $i $j]} { dict unset pairs $pair }
        }
        foreach k [dict keys $loads] {
            set other [concat $union [dict get $loads $k]]
            if {[llength $other] > $max_count} continue
            set load [group_load $other {*}[centroid $other]]
            if {$load <= $max_load} { dict set pairs "$k $next" $load }
        }
        dict set loads $next $union
        incr next
    }
    return [dict values $loads]
}

# Macro outlines with their halo, which no clock cell may stand in
proc macro_keepouts {halo} {
    global clock_tree_dbu
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / $clock_tree_dbu - $halo}] [expr {[$box yMin] / $clock_tree_dbu - $halo}] \
            [expr {[$box xMax] / $clock_tree_dbu + $halo}] [expr {[$box yMax] / $clock_tree_dbu + $halo}]]
    }
    return $boxes
}

# The nearest point outside every macro keep-out and inside the core
proc free_spot {x y} {
    global clock_keepouts clock_core_box
    lassign $clock_core_box cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + 2), $cx1 - 8)}]
    set y [expr {min(max($y, $cy0 + 2), $cy1 - 4)}]
    foreach box $clock_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - 8}] $y [expr {$x - $x0 + 8}]] [list [expr {$x1 + 1}] $y [expr {$x1 + 1 - $x}]] \
            [list $x [expr {$y0 - 4}] [expr {$y - $y0 + 4}]] [list $x [expr {$y1 + 1}] [expr {$y1 + 1 - $y}]]]
        set best [lindex [lsort -real -index 2 $moves] 0]
        lassign $best x y
    }
    return [list $x $y]
}

proc new_clock_cell {master name x y} {
    global clock_tree_dbu
    set block [ord::get_db_block]
    lassign [free_spot $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $clock_tree_dbu)}] [expr {round($y * $clock_tree_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc attach {nodes net} {
    foreach node $nodes {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A new net from a cell's output to the nodes of a group
proc drive_group {inst output net_name group} {
    set net [new_clock_net $net_name]
    [$inst findITerm $output] connect $net
    attach $group $net
    return $net
}

# One buffer a group, at the group's centroid. Returns the buffers' inputs
# as the nodes of the next level.
proc buffer_level {nodes master max_count max_load prefix {min_count 1} {toward ""}} {
    global clock_tree_counts
    set next {}
    set groups [split_nodes $nodes $max_count $max_load $min_count]
    if {$toward ne ""} {
        # A trunk level with more groups than the root drives adds a level,
        # and a stage, to every path of the domain
        set groups [merge_groups $groups $max_count $max_load]
    }
    foreach group $groups {
        set index [incr clock_tree_counts($prefix)]
        lassign [centroid $group] x y
        if {$toward ne ""} {
            # Trunk buffers stand at the corner of their group nearest the
            # root, so that paths from the root run out and never back
            lassign $toward rx ry
            set xs [lmap node $group {lindex $node 1}]
            set ys [lmap node $group {lindex $node 2}]
            set x [expr {min(max($rx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
            set y [expr {min(max($ry, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        }
        set buffer [new_clock_cell $master ${prefix}_$index $x $y]
        drive_group $buffer X ${prefix}_net_$index $group
        lappend next [make_node [$buffer findITerm A]]
    }
    return $next
}

# Repeaters on every edge of a net longer than spacing um, placed evenly
# along the path that runs in x first
proc repeat_edges {net spacing prefix} {
    global clock_tree_counts
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [iterm_point $driver] x0 y0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_point $iterm] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set stages [expr {int(ceil($length / $spacing))}]
        if {$stages < 2} continue
        set feed $net
        for {set stage 1} {$stage < $stages} {incr stage} {
            # Point at this fraction of the path
            set along [expr {$length * $stage / $stages}]
            set dx [expr {abs($x1 - $x0)}]
            if {$along <= $dx} {
                set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
            }
            set index [incr clock_tree_counts($prefix)]
            set repeater [new_clock_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_$index $x $y]
            [$repeater findITerm A] connect $feed
            set feed [new_clock_net ${prefix}_net_$index]
            [$repeater findITerm X] connect $feed
        }
        $iterm disconnect
        $iterm connect $feed
    }
}

# A root whose edges add up to more than reach um gives each edge a
# clkbuf_16 of its own beside it, the short ones too, so that every path
# keeps one depth. clk_rx's root inverter drove
# six edges of 5.7 mm in all on the sixth pass, at 1.22 ns of slew at
# maximum RC (1.0 allowed).
proc fan_root {net reach prefix} {
    global clock_tree_counts
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [iterm_point $driver] x0 y0
    set total 0.0
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_point $iterm] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set total [expr {$total + $length}]
        lappend far $iterm
    }
    if {$total <= $reach} { return }
    foreach iterm $far {
        set index [incr clock_tree_counts($prefix)]
        set buffer [new_clock_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_$index $x0 $y0]
        drive_group $buffer X ${prefix}_net_$index [list [list $iterm]]
        [$buffer findITerm A] connect $net
    }
    puts [format "Clock tree %s: root edges of %.0f um, %d of them on buffers of their own" $prefix $total [llength $far]]
}

# Clones of a clock gate, one a group of at most max_count registers. The
# gate itself keeps the first group; each clone has its enable, test enable
# and clock. Returns the gates' clock pins as nodes.
proc split_gate {gate max_count max_load} {
    global clock_tree_counts
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        make_node $iterm
    }]
    set groups [split_nodes $loads $max_count $max_load]
    set name [$gate getName]
    set nodes {}
    set first 1
    foreach group $groups {
        lassign [centroid $group] x y
        if {$first} {
            lassign [free_spot $x $y] x y
            $gate setLocation [expr {round($x * $::clock_tree_dbu)}] [expr {round($y * $::clock_tree_dbu)}]
            set first 0
            lappend nodes [make_node [$gate findITerm CLK]]
            continue
        }
        set index [incr clock_tree_counts(gate)]
        set clone [new_clock_cell [[$gate getMaster] getName] ${name}_leaf_$index $x $y]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        drive_group $clone GCLK ${name}_leaf_net_$index $group
        lappend nodes [make_node [$clone findITerm CLK]]
    }
    return $nodes
}

# The distribution of one root net. Settings, as a dict: leaf_count and
# leaf_load for the leaf buffers over registers, branch_count and
# branch_load for the clock gates and branch buffers over leaf buffers,
# tap_count and tap_load, trunk_count and trunk_load, the spacing of
# repeaters on long edges, and the root's reach before it fans out.
proc build_clock_tree {root_net prefix settings} {
    global clock_tree_counts
    dict with settings {}
    set free {}
    set branches {}
    set srams 0
    set gates 0
    set gated 0
    set inverters 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            # SRAM clock pin: a clkbuf_8 of its own at the pin
            lassign [iterm_point $iterm] x y
            set index [incr clock_tree_counts(${prefix}_sram)]
            set buffer [new_clock_cell sky130_fd_sc_hd__clkbuf_8 ${prefix}_sram_$index $x $y]
            drive_group $buffer X ${prefix}_sram_net_$index [list [list $iterm]]
            lappend branches [make_node [$buffer findITerm A]]
            incr srams
        } elseif {[string match *__sdlclkp_* [$master getName]]} {
            # Leaf buffers over the gate's registers, then the gate cloned
            # over the leaf buffers
            set output [[$inst findITerm GCLK] getNet]
            set registers [lmap load [$output getITerms] {
                if {![$load isInputSignal]} continue
                make_node $load
            }]
            incr gated [llength $registers]
            if {$branch_count} {
                set leaves [buffer_level $registers sky130_fd_sc_hd__clkbuf_16 $leaf_count $leaf_load ${prefix}_leaf]
                attach $leaves $output
                lappend branches {*}[split_gate $inst $branch_count $branch_load]
            } else {
                lappend branches {*}[split_gate $inst $gate_count $gate_load]
            }
            incr gates
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend free [make_node $iterm]
        } elseif {[regexp {__(clk)?inv_} [$master getName]]} {
            # The inverter in front of falling-edge registers stands in for
            # their leaf and branch
            lappend branches [make_node $iterm]
            incr inverters
        } else {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] on [$root_net getName] is no clock sink"
        }
    }
    set free_count [llength $free]
    if {$free_count} {
        set leaves [buffer_level $free sky130_fd_sc_hd__clkbuf_16 $leaf_count $leaf_load ${prefix}_leaf]
        if {$branch_count} {
            set leaves [buffer_level $leaves sky130_fd_sc_hd__clkbuf_4 $branch_count $branch_load ${prefix}_branch]
        }
        lappend branches {*}$leaves
    }
    set leaf_total [expr {[info exists clock_tree_counts(${prefix}_leaf)] ? $clock_tree_counts(${prefix}_leaf) : 0}]
    set nodes $branches
    set taps 0
    set trunks 0
    if {[llength $nodes] > 1} {
        set nodes [buffer_level $nodes sky130_fd_sc_hd__clkbuf_16 $tap_count $tap_load ${prefix}_tap]
        set taps [llength $nodes]
    }
    set root_point ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { set root_point [iterm_point $iterm] }
    }
    while {[llength $nodes] > $root_count} {
        set nodes [buffer_level $nodes sky130_fd_sc_hd__clkbuf_16 $trunk_count $trunk_load ${prefix}_trunk 2 $root_point]
        incr trunks
    }
    attach $nodes $root_net
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${prefix}_trunk_net_* [$net getName]] || [string match ${prefix}_tap_net_* [$net getName]]} {
            repeat_edges $net $spacing ${prefix}_repeater
        }
    }
    repeat_edges $root_net $spacing ${prefix}_repeater
    fan_root $root_net $root_reach ${prefix}_root_fan
    set repeaters [expr {[info exists clock_tree_counts(${prefix}_repeater)] ? $clock_tree_counts(${prefix}_repeater) : 0}]
    puts [format "Clock tree %s: %d registers (%d gated, %d gates), %d leaf buffers, %d nodes below the taps, %d SRAM pins, %d inverters, %d taps, %d trunk levels, %d repeaters" \
        $prefix [expr {$free_count + $gated}] $gated $gates $leaf_total [llength $branches] $srams $inverters $taps $trunks $repeaters]
}

# Latest arrival of the clock at the registers below a net
proc latest_below {net clock} {
    set latest ""
    foreach sink [clock_sinks $net] {
        set arrival [latency "[[$sink getInst] getName]/[[$sink getMTerm] getName]" rise max $clock]
        if {$arrival eq ""} continue
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Taps whose registers arrive early get clkbuf_2 cells in front of their
# input, so that the domain's skew comes down without its insertion delay
# going up. A tap takes one cell for each step ns of its lead over the
# latest tap, or one cell where its lead is under a step but at least
# min_lead ns, and the leads are read again on legalized cells after each
# round, until a round adds none; one that still adds cells in its last
# round stops the stage. A cell adds about 0.19 ns at ss (review
# finding C5), so a step of 0.25 ns leaves the target alone, and a
# min_lead a little under 0.19 ns passed it by up to 0.041 ns on the first
# layout balanced so. One round with one cell a step left taps up to 0.44 ns
# early. Needs clocks
# propagated on estimated wires, with one corner loaded, since a generated
# clock's latency mixes the corners of one session.
proc balance_taps {prefix clock step min_lead rounds} {
    global clock_tree_counts
    set block [ord::get_db_block]
    set taps {}
    foreach net [$block getNets] {
        if {[string match ${prefix}_tap_net_* [$net getName]]} { lappend taps $net }
    }
    set target ""
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The tree's cells stand where they were made until they are
        # legalized, and a stack of delay cells read about 0.02 ns a cell
        # early there
        detailed_placement
        estimate_parasitics -placement
        # Arrivals are found only once timing has been updated
        report_worst_slack -max
        set arrivals [dict create]
        foreach net $taps {
            set latest [latest_below $net $clock]
            if {$latest ne ""} { dict set arrivals $net $latest }
        }
        if {![dict size $arrivals]} { error "clock tree: no $clock arrival below the taps of $prefix" }
        if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
        set round_added 0
        set leads {}
        dict for {net latest} $arrivals {
            set lead [expr {$target - $latest}]
            lappend leads $lead
            set count [expr {int($lead / $step)}]
            if {$count < 1 && $lead >= $min_lead} { set count 1 }
            if {$count < 1} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
            }
            lassign [iterm_point [$tap findITerm A]] x y
            for {set index 0} {$index < $count} {incr index} {
                set input [$tap findITerm A]
                set feed [$input getNet]
                set number [incr clock_tree_counts(${prefix}_balance)]
                set delay [new_clock_cell sky130_fd_sc_hd__clkbuf_2 ${prefix}_balance_$number $x $y]
                set delayed [new_clock_net ${prefix}_balance_net_$number]
                $input disconnect
                [$delay findITerm A] connect $feed
                [$delay findITerm X] connect $delayed
                $input connect $delayed
                incr round_added
            }
        }
        puts [format "Clock tree %s: round %d, %d taps, target %.3f ns, leads %.3f to %.3f ns, %d delay cells added" \
            $prefix $round [dict size $arrivals] $target [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $round_added]
        incr added $round_added
        if {!$round_added} break
        if {$round == $rounds} { error "clock tree: $prefix still adds delay cells after $rounds rounds" }
    }
    puts [format "Clock tree %s: %d delay cells in front of the early taps" $prefix $added]
}

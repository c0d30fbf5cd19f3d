# Floorplan and scan targets of a stitched lokrum_dlc database (FLOORPLAN_DB)
# and of the flow's settings (the scripts in FLOORPLAN_FLOW, flow/ unless set)
source flow/pins.tcl
set flow_scripts [expr {[info exists ::env(FLOORPLAN_FLOW)] ? $::env(FLOORPLAN_FLOW) : "flow"}]
set reference_file [expr {[info exists ::env(FLOORPLAN_REFERENCE)] ? $::env(FLOORPLAN_REFERENCE) : "scripts/floorplan_reference.txt"}]

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set failures {}
proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Outline and utilization
# The die is 2:1. Cells, taps and macros start at 46% of the core, and taps,
# repair and the clock tree may add 10 points before routing.
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 2.0) < 0.002} [format "the die is %.4f:1, not 2:1" $ratio]
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
check {$utilization >= 45.5 && $utilization <= 56.0} [format "utilization is %.1f%%, outside 45.5%% to 56%%" $utilization]

# Macros
# Six macros, unrotated, in two rows of three. Each top edge lies 0.8 um
# above a multiple of 6.9 um.
check {[llength $macros] == 6} "[llength $macros] macros, not 6"
foreach macro $macros {
    set name [$macro getName]
    check {[$macro getOrient] eq "R0"} "macro $name is [$macro getOrient], not R0"
    set top [um [[$macro getBBox] yMax]]
    set off [expr {fmod($top - 0.8, 6.9)}]
    check {$off < 0.005 || $off > 6.895} [format "macro %s has its top edge at %.3f um, off the SRAM grid" $name $top]
}
set rows [dict create]
set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
dict set rows lower [lrange $by_height 0 2]
dict set rows upper [lrange $by_height 3 end]
foreach row {upper lower} {
    set members [expr {[dict exists $rows $row] ? [dict get $rows $row] : {}}]
    check {[llength $members] == 3} "the $row row holds [llength $members] macros, not 3"
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        check {$gap >= 59.99} [format "%s and %s are %.1f um apart, under 60 um" [$left getName] [$right getName] $gap]
    }
}
if {[dict exists $rows upper] && [dict exists $rows lower]} {
    set lower_top [tcl::mathfunc::max {*}[lmap macro [dict get $rows lower] {[$macro getBBox] yMax}]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap macro [dict get $rows upper] {[$macro getBBox] yMin}]]
    set channel [um [expr {$upper_bottom - $lower_top}]]
    check {$channel >= 139.99} [format "the middle channel is %.1f um, under 140 um" $channel]
}

# Keep-outs
# A hard blockage covers each macro and its halo, and no cell lies in a
# halo. Soft blockages cover the gaps between macros in each row.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] } else { lappend hard [$blockage getBBox] }
}
proc covers {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { return 1 }
    }
    return 0
}
set halo [expr {round(10.0 * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    check {[covers $hard $x0 $y0 $x1 $y1]} "macro [$macro getName] has no 10 um halo"
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            check 0 "cell [$cell getName] lies in the halo of [$macro getName]"
            break
        }
    }
}
foreach row {upper lower} {
    if {![dict exists $rows $row]} continue
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set y0 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
        set y1 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
        check {[covers $soft [[$left getBBox] xMax] $y0 [[$right getBBox] xMin] $y1]} \
            "no soft blockage covers the gap between [$left getName] and [$right getName]"
    }
}

# Neighbours' view
# Each port of the view faces the block pin of its name and width, and every
# pin is driven from exactly one side. Resets are inputs on both sides, since
# the chip's reset controller drives them.
set shared_inputs {phy_rst_n core_rst_n hresetn}
foreach module $edge_view {
    set neighbour [lindex $module 0]
    foreach port [lindex $module 1] {
        set name [dict get $port name]
        set direction [dict get $port direction]
        set range [dict get $port range]
        set width [expr {[llength $range] ? abs([lindex $range 0] - [lindex $range 1]) + 1 : 1}]
        set bits [ordered_pins [list $name]]
        check {[llength $bits] == $width} "pin $name has [llength $bits] bits on the block and $width on $neighbour"
        set wanted [expr {$direction eq "output" || $name in $shared_inputs ? "INPUT" : "OUTPUT"}]
        set actual [[lindex $bits 0] getIoType]
        check {$actual eq $wanted} "pin $name is [string tolower $actual] on the block and $direction on $neighbour"
    }
}

# Pins
# Every interface pin is on the north edge and every test pin on the south
# edge, on met1 to met4. The north pins keep the order of the view, clock
# pins included, and no clock pin stands inside a bus.
proc edge_pins {pins edge} {
    set die [[ord::get_db_block] getDieArea]
    set placed {}
    foreach bterm $pins {
        set name [$bterm getName]
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} {
            check 0 "pin $name is not placed"
            continue
        }
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        check {$layer in {met1 met2 met3 met4}} "pin $name is on $layer"
        set y [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        check {$y} "pin $name is not on the $edge edge"
        lappend placed [list [$box xMin] $bterm]
    }
    return [lmap pin [lsort -integer -index 0 $placed] {lindex $pin 1}]
}
proc first_out_of_order {actual expected edge} {
    foreach bterm $actual want $expected {
        # An unplaced pin is reported by edge_pins
        if {$bterm eq "" || $want eq ""} return
        if {$bterm ne $want} {
            check 0 "pin [$bterm getName] is out of order on the $edge edge, where [$want getName] belongs"
            return
        }
    }
}

set north [ordered_pins $north_pins]
set south [ordered_pins $south_pins]
set north_sorted [edge_pins $north north]
set group_of [dict create]
set index 0
foreach group $north_groups {
    foreach bterm [ordered_pins $group] { dict set group_of $bterm $index }
    incr index
}
set last_group 0
foreach bterm $north_sorted {
    set group [dict get $group_of $bterm]
    check {$group >= $last_group} "pin [$bterm getName] stands outside its group on the north edge"
    set last_group [expr {max($group, $last_group)}]
}
first_out_of_order $north_sorted $north north
foreach clock $clock_pins {
    set index [lsearch $north_sorted [$block findBTerm $clock]]
    if {$index <= 0 || $index >= [llength $north_sorted] - 1} continue
    set west [bus_name [lindex $north_sorted $index-1]]
    check {$west ne [bus_name [lindex $north_sorted $index+1]]} "clock pin $clock stands inside the bus $west"
}
first_out_of_order [edge_pins $south south] $south south
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    check {$bterm in $north || $bterm in $south} "pin [$bterm getName] is in no edge's order"
}

# Released outline and pins
# The die, the core and every pin's box are those of the released layout,
# which scripts/write_floorplan_reference.tcl wrote down from its placed
# database.
proc box_text {box} {
    return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc box_dbu {numbers} {
    return [lmap value $numbers {expr {round($value * $::dbu)}}]
}
set released_die ""
set released_core ""
set released_pins [dict create]
if {![file readable $reference_file]} {
    check 0 "no released floorplan reference at $reference_file"
} else {
    set file [open $reference_file]
    set number 0
    set number_pattern {-?\d+(?:\.\d+)?}
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[regexp "^(die|core)((?:\\s+$number_pattern){4})\\s*\$" $line -> what numbers]} {
            set released_$what [box_dbu $numbers]
        } elseif {[regexp "^pin\\s+(\\S+)\\s+(\\S+)((?:\\s+$number_pattern){4})\\s*\$" $line -> name layer numbers]} {
            dict set released_pins $name [list $layer [box_dbu $numbers]]
        } else {
            check 0 "$reference_file line $number cannot be read: $line"
        }
    }
    close $file
    check {$released_die ne "" && $released_core ne "" && [dict size $released_pins] > 0} \
        "$reference_file lacks the die, the core or the pins"
}
foreach {what box} [list die $die core $core] {
    set released [set released_$what]
    if {$released eq ""} continue
    set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    check {$actual eq $released} [format "the %s is %s um, not the released %s um" $what [box_text $box] \
        [join [lmap value $released {format %.3f [um $value]}]]]
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![dict size $released_pins]} continue
    set name [$bterm getName]
    if {![dict exists $released_pins $name]} {
        check 0 "pin $name is not in the released layout"
        continue
    }
    lassign [dict get $released_pins $name] layer released
    set actual "none"
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] == 1} {
        set box [lindex $boxes 0]
        set actual [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    if {$actual ne [list $layer $released]} {
        incr moved
        if {$moved <= 10} {
            set place [expr {$actual eq "none" ? "has [llength $boxes] boxes" : "is at [lindex $actual 0] [box_text $box] um"}]
            check 0 "pin $name $place, not at the released $layer [join [lmap value $released {format %.3f [um $value]}]] um"
        }
    }
}
check {$moved <= 10} "[expr {$moved - 10}] more pins are off their released places"
foreach name [dict keys $released_pins] {
    check {[$block findBTerm $name] ne "NULL"} "pin $name of the released layout is missing"
}

# Routing layers
# Signals route on met1 to met4, clocks within them, and met5 carries power
# only. No wire exists before routing, so the layers are read from every
# setting in the flow's scripts. Each script that routes sets its own
# layers, and the routing stages must have them. The routed wires are held
# to met4 by sign-off's routing group.
set layer_order {li1 met1 met2 met3 met4 met5}
proc layer_range_ok {range} {
    if {![regexp {^(\w+)-(\w+)$} $range -> bottom top]} { return 0 }
    set low [lsearch $::layer_order $bottom]
    set high [lsearch $::layer_order $top]
    return [expr {$low >= 1 && $high <= 4 && $high >= $low}]
}
set routing_scripts [dict create]
set layer_settings 0
set script_files {}
set folders [list $flow_scripts]
while {[llength $folders]} {
    set folders [lassign $folders folder]
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $path]} {
            lappend folders $path
        } elseif {[regexp {\.(tcl|sh|mk|py)$} $path]} {
            lappend script_files $path
        }
    }
}
check {[llength $script_files] > 0} "no flow scripts in $flow_scripts"
foreach path $script_files {
    set file [open $path]
    set text [read $file]
    close $file
    set sets_layers 0
    set routes 0
    foreach line [split [regsub -all {\\\n} $text " "] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(global_route|detailed_route)\M} $line]} { set routes 1 }
        if {[regexp {\mset_routing_layers\M(.*)$} $line -> arguments]} {
            set sets_layers 1
            incr layer_settings
            set options [dict create]
            set words [regexp -all -inline {\S+} $arguments]
            if {[llength $words] % 2 || [llength $words] == 0} {
                check 0 "$path: cannot read the routing layers in '[string trim $line]'"
                continue
            }
            foreach {option value} $words { dict set options $option $value }
            if {[lsort [dict keys $options]] ni {-signal {-clock -signal}}} {
                check 0 "$path: cannot read the routing layers in '[string trim $line]'"
                continue
            }
            set signal [dict get $options -signal]
            check {$signal eq "met1-met4"} "$path routes signals on $signal, not met1-met4"
            if {[dict exists $options -clock]} {
                set clock [dict get $options -clock]
                check {[layer_range_ok $clock]} "$path routes clocks on $clock, outside met1 to met4"
            }
        }
        foreach {match option value} [regexp -all -inline -- {-((?:bottom|top|min|max)_routing_layer)\s+(\S+)} $line] {
            incr layer_settings
            set index [lsearch $layer_order $value]
            check {$index >= 1 && $index <= 4} "$path sets -$option $value, outside met1 to met4"
        }
        foreach {match option value} [regexp -all -inline {\m((?:MIN|MAX)_ROUTING_LAYER)\s*[:?]?=\s*(\S+)} $line] {
            incr layer_settings
            set index [lsearch $layer_order $value]
            check {$index >= 1 && $index <= 4} "$path sets $option to $value, outside met1 to met4"
        }
    }
    if {$routes} { dict set routing_scripts [file tail $path] $sets_layers }
    if {$routes && !$sets_layers} { check 0 "$path routes without setting its layers" }
}
foreach stage {global_route.tcl detail_route.tcl eco.tcl} {
    check {[dict exists $routing_scripts $stage]} "$flow_scripts/$stage is missing or does not route"
}
check {$layer_settings > 0} "no routing layers are set in $flow_scripts"

# Scan
# Every flop is a scan flop with its enable on scan_en and stands on one of
# the specification's eight chains, which the stitch stage must be set to
# build. Chain i runs from scan_in[i] to scan_out[i] through buffers, flops
# and lockup latches, and no two chains differ by more than one flop.
set chain_count 8
set stitch_script $flow_scripts/scan_stitch.tcl
set stitch_counts {}
if {[file readable $stitch_script]} {
    set file [open $stitch_script]
    set stitch_counts [regexp -all -inline -line {^\s*set\s+chain_count\s+(\S+)} [read $file]]
    close $file
}
if {[llength $stitch_counts] != 2} {
    check 0 "$stitch_script does not set one chain count"
} else {
    set count [lindex $stitch_counts 1]
    check {$count eq $chain_count} "$stitch_script stitches $count scan chains, not $chain_count"
}
check {[llength [ordered_pins scan_in]] == $chain_count && [llength [ordered_pins scan_out]] == $chain_count} \
    "the block has [llength [ordered_pins scan_in]] scan_in and [llength [ordered_pins scan_out]] scan_out pins, not $chain_count each"

proc driver_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc flop_count {count} { return [expr {$count == 1 ? "1 flop" : "$count flops"}] }
set flops {}
set plain {}
set unenabled {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        if {![regexp {__s(e?)df} $master]} {
            lappend plain "[$cell getName] ($master)"
            continue
        }
        lappend flops $cell
        if {[driver_port [$cell findITerm SCE]] ne "scan_en"} { lappend unenabled [$cell getName] }
    }
}
check {[llength $plain] == 0} "scan replacement missed [flop_count [llength $plain]], among them [join [lrange $plain 0 2] {, }]"
check {[llength $unenabled] == 0} \
    "the scan enable of [flop_count [llength $unenabled]] does not come from scan_en, among them [join [lrange $unenabled 0 2] {, }]"
puts "[llength $flops] scan flops"

# Clock roots in shift
# Every root's test mux passes scan_clk in shift, so a flop's root is the
# cell at which its clock path leaves the scan_clk net, and its edge follows
# from the inversions on that path.
set buffer_cells {__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_}
set scan_clock_nets [dict create]
set scan_clock [$block findBTerm scan_clk]
check {$scan_clock ne "NULL" && [$scan_clock getNet] ne "NULL"} "the block has no scan_clk net"
set nets [expr {$scan_clock ne "NULL" && [$scan_clock getNet] ne "NULL" ? [list [$scan_clock getNet]] : {}}]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $scan_clock_nets [$net getName]]} continue
    dict set scan_clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $buffer_cells [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# Root and inversions of a clock net, or nothing where it does not come
# from scan_clk
proc clock_root {net} {
    global scan_clock_nets buffer_cells clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} { return $clock_roots($name) }
    set clock_roots($name) {}
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inverting 0
        if {[regexp $buffer_cells $master]} {
            set inputs A
        } elseif {[regexp {__(inv|clkinv|clkinvlp)_} $master]} {
            set inputs A
            set inverting 1
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set inputs CLK
        } elseif {[regexp {__mux2(i?)_} $master -> inverted]} {
            set inputs {A0 A1}
            set inverting [expr {$inverted eq "i"}]
        } elseif {[regexp {__(nand|nor|and|or)2_} $master -> function]} {
            set inputs {A B}
            set inverting [expr {$function in {nand nor}}]
        } else {
            continue
        }
        foreach pin $inputs {
            set input [[$inst findITerm $pin] getNet]
            if {$input eq "NULL"} continue
            if {[dict exists $scan_clock_nets [$input getName]]} {
                lappend found [list [$inst getName] $inverting]
            } else {
                set upstream [clock_root $input]
                if {$upstream ne ""} {
                    lappend found [list [lindex $upstream 0] [expr {([lindex $upstream 1] + $inverting) % 2}]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} { set clock_roots($name) [lindex $found 0] }
    return $clock_roots($name)
}

# Root, edge and clock net of a flop
proc flop_clock {flop} {
    global scan_clock_nets
    set pin [$flop findITerm CLK]
    set inverted 0
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
        set inverted 1
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return {} }
    set net [$pin getNet]
    if {[dict exists $scan_clock_nets [$net getName]]} { return [list scan_clk [expr {!$inverted}] $net] }
    set root [clock_root $net]
    if {$root eq ""} { return {} }
    return [list [lindex $root 0] [expr {([lindex $root 1] + $inverted) % 2 == 0}] $net]
}

# Chain elements that a net reaches through buffers: scan inputs of flops,
# latches and scan_out pins
proc chain_loads {net} {
    global buffer_cells
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [regexp {__dlx} $master]} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A" && [regexp $buffer_cells $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

# Chains
# Where a chain passes to another root behind a rising-edge flop, a lockup
# latch (dlxtn) on that flop's clock net must follow it. A falling-edge flop
# must stand right behind a rising-edge flop of its own root, and never at
# the head of a chain.
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_name "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        check 0 "scan chain $chain has no scan_in\[$chain\] net"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set previous ""
    set latch ""
    set faults 0
    set last "scan_in\[$chain\]"
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            check 0 "scan chain $chain ends at $last after $length flops, short of $out_name"
            break
        }
        if {[llength $loads] > 1} {
            check 0 "scan chain $chain branches behind $last to [join [lmap load $loads {[lindex $load 1] getName}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind element
        set name [$element getName]
        if {$kind eq "port"} {
            check {$name eq $out_name} "scan chain $chain ends at $name, not at $out_name"
            if {$name eq $out_name} { lappend lengths $length }
            break
        }
        if {[dict exists $on_chain $name]} {
            check 0 "scan chain $chain reaches $name again, already on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        set fault ""
        if {$kind eq "latch"} {
            if {$previous eq "" || $latch ne ""} {
                set fault "scan chain $chain holds the latch $name behind $last, not behind a flop"
            } elseif {![regexp {__dlxtn_} [[$element getMaster] getName]] ||
                      [[$element findITerm GATE_N] getNet] ne [lindex $previous 3]} {
                set fault "the lockup latch $name of scan chain $chain is not a dlxtn on the clock of [lindex $previous 0]"
            }
            set latch $name
        } else {
            incr length
            set clock [flop_clock $element]
            if {$clock eq ""} {
                set fault "the clock of $name on scan chain $chain does not come from scan_clk in shift"
                set previous ""
            } else {
                lassign $clock root rising clock_net
                set edge [expr {$rising ? "rising" : "falling"}]
                if {$previous eq ""} {
                    if {!$rising && $length == 1} { set fault "scan chain $chain starts at the falling-edge flop $name" }
                } else {
                    lassign $previous previous_name previous_root previous_rising
                    if {!$rising && !($previous_rising && $previous_root eq $root && $latch eq "")} {
                        set fault "the falling-edge flop $name on root $root follows $previous_name on root $previous_root in scan chain $chain, not a rising-edge flop of its own root"
                    } elseif {$rising && $previous_rising && $previous_root ne $root && $latch eq ""} {
                        set fault "scan chain $chain passes from root $previous_root to root $root at $name without a lockup latch"
                    }
                }
                set previous [list $name $root $rising $clock_net]
            }
            set latch ""
        }
        if {$fault ne ""} {
            incr faults
            if {$faults <= 3} { check 0 $fault }
        }
        set last $name
        set net [[$element findITerm Q] getNet]
        if {$net eq "NULL"} {
            check 0 "scan chain $chain ends at the open output of $name"
            break
        }
    }
    check {$faults <= 3} "scan chain $chain has [expr {$faults - 3}] more faults"
}
set off_chain [lmap flop $flops {if {[dict exists $on_chain [$flop getName]]} continue; $flop getName}]
check {[llength $off_chain] == 0} \
    "the chains miss [flop_count [llength $off_chain]], among them [join [lrange $off_chain 0 2] {, }]"
if {[llength $lengths] == $chain_count} {
    puts "scan chains of $lengths flops"
    check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "scan chains are unbalanced: $lengths"
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS floorplan and scan targets"

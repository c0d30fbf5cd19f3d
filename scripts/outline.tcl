# Outline, areas and utilization of a lokrum_dlc database (OUTLINE_DB) against the floorplan's targets
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }
proc area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

set failures {}
proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
check {$die_width > 0 && $die_height > 0} "the database has no die area"
check {$core_width > 0 && $core_height > 0} "the database has no core area"

# Instances
# Logic cells exclude fill, taps, decap and antenna diodes. Utilization
# counts every instance but fill.
set logic_count 0
set logic_area 0.0
set physical_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[regexp {__fill_} $name]} {
        continue
    } elseif {[regexp {__(tapvpwrvgnd|decap|diode)_} $name]} {
        set physical_area [expr {$physical_area + [area $master]}]
    } else {
        incr logic_count
        set logic_area [expr {$logic_area + [area $master]}]
    }
}
check {$logic_count > 0} "the database has no logic cells"
check {$macro_count == 6} "$macro_count macros, not 6"
set cell_area [expr {$logic_area + $physical_area}]
set free_area [expr {$core_area - $macro_area}]
set utilization ""
set utilization_cells ""
if {$core_area > 0 && $free_area > 0} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set utilization_cells [expr {100.0 * $cell_area / $free_area}]
}

# Starting outline
# As the floorplan stage builds it: the synthesized cells and macros at 46%
# of a core twice as wide as it is high, the height in whole rows and the
# width in whole sites, two rows of margin above and below and the die 2:1.
# The netlist is hierarchical, so each module's area is counted once for
# every instance of it.
set row_height 2.72
set site_width 0.46
set target 0.46
set netlist $::env(SYNTH_NETLIST)
set synth_area ""
if {[file readable $netlist]} {
    set modules {}
    set module ""
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\\\S+|[^\s(]+)} $line -> module]} {
            dict set modules $module {}
        } elseif {$module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type]} {
            dict lappend modules $module $type
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        }
    }
    close $file
    proc module_area {name} {
        upvar #0 modules modules module_areas module_areas
        if {[info exists module_areas($name)]} { return $module_areas($name) }
        set total 0.0
        foreach type [dict get $modules $name] {
            if {[dict exists $modules $type]} {
                set total [expr {$total + [module_area $type]}]
            } else {
                set master [[ord::get_db] findMaster $type]
                if {$master eq "NULL"} { error "the netlist's cell $type is in no library" }
                set total [expr {$total + [area $master]}]
            }
        }
        set module_areas($name) $total
        return $total
    }
    set top [$block getName]
    if {[dict exists $modules $top]} {
        set synth_area [module_area $top]
    } else {
        lappend failures "the netlist $netlist has no module $top"
    }
} else {
    lappend failures "no synthesized netlist at $netlist"
}
if {$synth_area ne ""} {
    set start_core_area [expr {$synth_area / $target}]
    set start_height [expr {round(sqrt($start_core_area / 2) / $row_height) * $row_height}]
    set start_width [expr {round($start_core_area / $start_height / $site_width) * $site_width}]
    set margin_y [expr {2 * $row_height}]
    set start_die_height [expr {$start_height + 2 * $margin_y}]
    set start_die_width [expr {2 * $start_die_height}]
    set start_utilization [expr {$core_area > 0 ? 100.0 * $synth_area / $core_area : 0.0}]
}

# Targets
# The die is 2:1, and the synthesized cells and macros fill 46% of the
# core. Rounding the core to whole rows moves that by under 0.1 points, and
# half a point is allowed.
set ratio [expr {$die_height > 0 ? $die_width / $die_height : 0.0}]
check {abs($ratio - 2.0) < 0.002} [format "the die is %.4f:1, not 2:1" $ratio]
if {$synth_area ne ""} {
    check {abs($start_utilization - 46.0) <= 0.5} \
        [format "the synthesized cells and macros fill %.2f%% of the core, not 46%%" $start_utilization]
}

# Table
proc row {label value {target ""}} {
    puts [format "%-38s %-28s %s" $label $value $target]
}
puts ""
puts "Outline of [$block getName] in $::env(OUTLINE_DB)"
puts ""
row Figure Value Target
row "Die width x height (um)" [format "%.2f x %.2f" $die_width $die_height]
row "Die aspect ratio" [format "%.4f:1" $ratio] "2:1"
row "Die area (mm2)" [format "%.4f" [expr {$die_width * $die_height / 1e6}]]
row "Core box (um)" [format "%.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
row "Core width x height (um)" [format "%.2f x %.2f" $core_width $core_height]
row "Core area (mm2)" [format "%.4f" [expr {$core_area / 1e6}]]
row "Logic cells" $logic_count
row "Logic cell area (mm2)" [format "%.4f" [expr {$logic_area / 1e6}]]
row "Taps, decap and diodes (mm2)" [format "%.4f" [expr {$physical_area / 1e6}]]
row "Macros" $macro_count 6
row "Macro area (mm2)" [format "%.4f" [expr {$macro_area / 1e6}]]
if {$utilization ne ""} {
    row "Utilization with macros" [format "%.1f%%" $utilization]
    row "Utilization of the core beside macros" [format "%.1f%%" $utilization_cells]
}
if {$synth_area ne ""} {
    row "Synthesized cells and macros (mm2)" [format "%.4f" [expr {$synth_area / 1e6}]]
    row "Starting utilization on this core" [format "%.2f%%" $start_utilization] "46%"
    row "Core at 46% (um)" [format "%.2f x %.2f" $start_width $start_height]
    row "Die at 46% (um)" [format "%.2f x %.2f" $start_die_width $start_die_height]
}
puts ""

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS outline"

# Clock tree insertion delay and skew of one mode (CLOCK_MODE) at one corner
# (CLOCK_CORNER, slow unless set to typical or fast), judged against the
# limits at the slow corner only. A generated clock's latency mixes the
# corners of one session, so the corner is loaded alone.
set corners [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "slow"}]
set corner_names {slow "ss 1.60 V 100 C" typical "tt 1.80 V 25 C" fast "ff 1.95 V -40 C"}
if {![dict exists $corner_names $corners]} { error "CLOCK_CORNER must be slow, typical or fast, not $corners" }
source flow/common.tcl

set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
read_db $database
set block [ord::get_db_block]

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "from $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement, not extracted"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Arrivals are found only once timing has been updated
report_worst_slack -max
report_worst_slack -min

# Limits
# Insertion and skew in ns, the specification's unless CLOCK_LIMITS replaces
# some, as a dict of clock and {insertion skew}
set limits {
    clk_core {3.5 0.6}
    hclk {3.5 0.6}
    clk_link {4.0 0.6}
    clk_rx {4.0 0.6}
}
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
    set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

# Roots
# Each clock is taken from its root test mux output. clk_link counts from the
# pin of the mode's reference clock, through the link mux.
set reference [dict get {g2 clk_g2 g1 clk_g1} $mode]
set roots [list \
    clk_core u_clk_core_mux/u_inv clk_core \
    hclk u_hclk_mux/u_inv hclk \
    clk_link u_link_clock/u_test_mux/u_out_nand $reference \
    clk_rx u_clk_rx_mux/u_inv clk_rx \
    clk_g1 u_clk_g1_mux/u_inv clk_g1 \
    clk_g2 u_clk_g2_mux/u_inv clk_g2]

source flow/clock_latency.tcl

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Sinks
# Every flop, latch and SRAM clock pin behind the root counts, by the rising
# transition at the pin. Insertion runs from the earliest arrival with the
# early derate to the latest with the late one. Skew is the spread of the
# late arrivals alone, since the tool's own skew also counts the derates
# between early and late.
set failures {}
set rows {}
foreach {clock root pin} $roots {
    set driver [$block findInst $root]
    if {$driver eq "NULL"} {
        lappend failures "$clock: no root $root in the database"
        continue
    }
    set sinks [clock_sinks [[$driver findITerm Y] getNet]]
    set earliest ""
    set latest ""
    set latest_early ""
    set macros 0
    set missing 0
    foreach sink $sinks {
        set name [iterm_name $sink]
        incr macros [[[$sink getInst] getMaster] isBlock]
        set early [latency $name rise min $clock]
        set late [latency $name rise max $clock]
        if {$early eq "" || $late eq ""} {
            incr missing
            if {$missing <= 5} { puts "no $clock latency at [plain $name]" }
            continue
        }
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_name $name
        }
        if {$latest_early eq "" || $late < $latest_early} { set latest_early $late }
    }
    if {![llength $sinks] || $latest eq ""} {
        lappend failures "$clock: no sink with a latency behind $root"
        continue
    }
    if {$missing} {
        lappend failures "$clock: $missing of [llength $sinks] sinks have no latency"
    }
    set skew [expr {$latest - $latest_early}]

    set insertion_limit ""
    set skew_limit ""
    set result "info"
    if {$corners eq "slow" && [dict exists $limits $clock]} {
        lassign [dict get $limits $clock] insertion_limit skew_limit
        set result "met"
        if {$latest > $insertion_limit} {
            lappend failures [format "%s: insertion %.3f ns is over the limit of %.1f ns" $clock $latest $insertion_limit]
            set result "missed"
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s: skew %.3f ns is over the limit of %.1f ns" $clock $skew $skew_limit]
            set result "missed"
        }
        if {$missing} { set result "missed" }
    }
    lappend rows [list $clock $pin [llength $sinks] $macros $earliest $latest $insertion_limit $skew $skew_limit $result $latest_name]
}

# Table
puts ""
puts "Clock trees in $mode at [dict get $corner_names $corners], wires $wires"
puts "Database $database"
puts ""
set format "%-9s %-9s %6s %5s %9s %9s %6s %7s %6s %-7s %s"
puts [format $format clock from sinks SRAM "ins. min" "ins. max" limit skew limit result "latest sink"]
foreach row $rows {
    lassign $row clock pin sinks macros earliest latest insertion_limit skew skew_limit result latest_name
    puts [format $format $clock $pin $sinks $macros [format %.3f $earliest] [format %.3f $latest] \
        $insertion_limit [format %.3f $skew] $skew_limit $result [plain $latest_name]]
}
puts ""
puts "Times in ns, insertion min with the early derate and max with the late one, skew with the late derate alone."

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
if {$corners eq "slow"} {
    puts "PASS clock trees in $mode"
} else {
    puts "Limits are judged at the slow corner only."
}

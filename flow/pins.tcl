# Pin order, west to east on the north edge and on the south edge

# The north edge holds one group for each neighbour in the black-box view of
# the chip, west to east: the PHY's RMMI order, the DSP's stream order, and
# the fabric's bus with its clock and reset. The view's port order is the pin
# order, so the chip and the flow share it.
proc read_edge_view {path} {
    set file [open $path]
    set text [read $file]
    close $file

    # Comments
    # Each comment is replaced by its line breaks, so errors name the right line.
    set plain ""
    set start 0
    while {[regexp -indices -start $start {//|/\*|"} $text match]} {
        set first [lindex $match 0]
        append plain [string range $text $start $first-1]
        switch -- [string range $text {*}$match] {
            "//" {
                set end [string first \n $text $first]
                if {$end < 0} { set end [string length $text] }
            }
            "/*" {
                set end [string first */ $text $first+2]
                if {$end < 0} {
                    error "$path line [expr {[regexp -all \n [string range $text 0 $first]] + 1}]: comment is never closed"
                }
                incr end 2
            }
            default {
                set end [string first \" $text $first+1]
                if {$end < 0} {
                    error "$path line [expr {[regexp -all \n [string range $text 0 $first]] + 1}]: string is never closed"
                }
                incr end
                append plain [string range $text $first $end-1]
                set start $end
                continue
            }
        }
        append plain [regsub -all {[^\n]} [string range $text $first $end-1] ""]
        set start $end
    }
    append plain [string range $text $start end]

    # Tokens with their line numbers
    # An attribute instance becomes one token that lists its names.
    set tokens {}
    set number 0
    foreach line [split $plain \n] {
        incr number
        regsub {^\s*`(timescale|default_nettype|resetall)\M.*} $line "" line
        foreach token [regexp -all -inline {\(\*|\*\)|"[^"]*"|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+|\S} $line] {
            lappend tokens [list $token $number]
        }
    }
    set merged {}
    set attribute ""
    foreach entry $tokens {
        lassign $entry token number
        if {$attribute ne ""} {
            if {$token eq "*)"} {
                lappend merged [list "(* *)" [lindex $attribute 1] [lindex $attribute 0]]
                set attribute ""
            } elseif {[regexp {^[A-Za-z_]} $token] && [lindex $attribute 2] in {"(*" ","}} {
                lset attribute 0 end+1 $token
            }
            if {$attribute ne ""} { lset attribute 2 $token }
        } elseif {$token eq "(*"} {
            set attribute [list {} $number "(*"]
        } else {
            lappend merged $entry
        }
    }
    if {$attribute ne ""} { error "$path line [lindex $attribute 1]: attribute is never closed" }
    set tokens $merged

    # Modules
    # Only ANSI headers with constant ranges and no body are taken. A port
    # without a direction takes the direction and range of the one before it.
    set view {}
    set seen [dict create]
    set i 0
    while {$i < [llength $tokens]} {
        if {[lindex $tokens $i 0] eq "(* *)"} {
            incr i
            continue
        }
        view_take module "module"
        set module [view_take {[A-Za-z_]\w*} "module name"]
        view_take {\(} "'(' after module $module"
        set ports {}
        set direction ""
        while 1 {
            set attributes {}
            while {[lindex $tokens $i 0] eq "(* *)"} {
                lappend attributes {*}[lindex $tokens $i 2]
                incr i
            }
            if {[lindex $tokens $i 0] in {input output}} {
                set direction [view_take {input|output} "direction"]
                if {[lindex $tokens $i 0] in {wire logic reg}} { incr i }
                set range {}
            } elseif {$direction eq ""} {
                view_take {input|output} "direction of the first port of $module"
            }
            if {[lindex $tokens $i 0] eq "\["} {
                incr i
                set msb [view_take {\d+} "constant range"]
                view_take : "':' in a range"
                set lsb [view_take {\d+} "constant range"]
                view_take {\]} "']' closing a range"
                set range [list $msb $lsb]
            }
            set name [view_take {[A-Za-z_]\w*} "port name"]
            set line [lindex $tokens $i-1 1]
            if {[dict exists $seen $name]} {
                error "$path line $line: port $name appears again, after line [dict get $seen $name]"
            }
            dict set seen $name $line
            lappend ports [dict create name $name direction $direction range $range attributes $attributes]
            if {[view_take {,|\)} "',' or ')' after port $name"] eq ")"} break
        }
        view_take {;} "';' after the ports of $module"
        view_take endmodule "endmodule, since $module is a black box,"
        lappend view [list $module $ports]
    }
    if {![llength $view]} { error "$path holds no module" }
    return $view
}

# Next token of the view, which must match pattern
proc view_take {pattern what} {
    upvar tokens tokens i i path path
    if {$i >= [llength $tokens]} { error "$path: $what expected at the end of the file" }
    lassign [lindex $tokens $i] token line
    if {![regexp "^(?:$pattern)\$" $token]} { error "$path line $line: $what expected, found '$token'" }
    incr i
    return $token
}

set edge_view [read_edge_view integration/north_edge.v]
set north_groups [lmap module $edge_view {lmap port [lindex $module 1] {dict get $port name}}]
set north_pins [concat {*}$north_groups]
set south_pins {scan_clk scan_mode scan_en scan_in scan_out}

# Clock pins, each with its port buffer and root test mux placed under it
set clock_pins {clk_g2 clk_g1 clk_rx clk_core hclk}
foreach clock $clock_pins {
    if {$clock ni $north_pins} { error "integration/north_edge.v has no clock pin $clock" }
}

# The block's pins of each name in this order, bus bits from 0 up
proc ordered_pins {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set pin [$bterm getName]
            if {$pin eq $name} {
                lappend bits [list -1 $bterm]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $pin -> bit]} {
                lappend bits [list $bit $bterm]
            }
        }
        if {![llength $bits]} { error "no pin named $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

proc bus_name {bterm} {
    regsub {\[\d+\]$} [$bterm getName] "" name
    return $name
}

# Pins one step apart along an edge from x on, each on its nearest met2 track
proc place_edge {pins y x step} {
    set track_offset 0.23
    set track_pitch 0.46
    foreach bterm $pins {
        set track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name [$bterm getName] -layer met2 -location [list $track $y] -pin_size {0.28 2.0} \
            -force_to_die_boundary -placed_status
        set x [expr {$x + $step}]
    }
}

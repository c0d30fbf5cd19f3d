# Netlist and one corner's SDF for the rate-switch simulation, run by scripts/rate_switch/run.py

set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(RATE_SWITCH_VIEWS)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner $::env(RATE_SWITCH_CORNER)

# Physical views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $views/$sram.lef
}

# This corner alone
# The SRAMs have only a typical view, which stands in at every corner.
read_liberty $::env(RATE_SWITCH_LIBERTY)
foreach sram $srams {
    read_liberty $views/$sram.lib
}

read_db $::env(RATE_SWITCH_ODB)
set block [ord::get_db_block]

# Link mux output
set probe [$block findInst u_link_clock/u_test_mux/u_out_nand]
if {$probe eq "NULL"} {
    puts "RATE-SWITCH: no instance u_link_clock/u_test_mux/u_out_nand in the database"
    exit 1
}
puts "RATE-SWITCH: probe u_link_clock/u_test_mux/u_out_nand ([[$probe getMaster] getName]) drives net [[[$probe findITerm Y] getNet] getName]"

# Tap cells have no logic and are left out of the netlist
if {[info exists ::env(RATE_SWITCH_NETLIST)]} {
    write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(RATE_SWITCH_NETLIST)
}

# Drivers and loads of the ports
# Derates are removed, since the simulation wants this corner's nominal
# delays.
read_sdc constraints/environment.sdc
unset_timing_derate
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Arcs that never switch the link mux output
# SDF keeps one delay per arc and edge, computed from the slowest slew that
# reaches the pin over all its arcs, and case analysis does not take the
# constant arcs out of that slew. The test mode and the scan leg are
# static, and the gate enables change only while their clock is low, so
# these arcs are disabled to leave the clock edges' own slews. The disabled
# arcs get zero delay in the SDF. Each gate's clock input is found from the
# netlist, as the input on the net that the clock's previous stage drives,
# so that the disabled arcs follow the RTL's pin order.
proc clock_input {cell previous} {
    set net [get_nets -of_objects [get_pins $previous]]
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $net]} {
            return [get_property $pin lib_pin_name]
        }
    }
    puts "RATE-SWITCH: no input of $cell is on the net of $previous"
    exit 1
}
proc disable_static {cell clock} {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name ne $clock} {
            set_disable_timing -from $name -to Y [get_cells $cell]
        }
    }
}
set clock_inputs [dict create]
foreach leg {g1 g2} {
    # The port drives its input buffer alone
    set loads [[[$block findBTerm clk_$leg] getNet] getITerms]
    if {[llength $loads] != 1} {
        puts "RATE-SWITCH: clk_$leg drives [llength $loads] pins, where its input buffer alone was expected"
        exit 1
    }
    set buffer [[[lindex $loads 0] getInst] getName]
    dict set clock_inputs u_link_clock/u_gate_$leg [clock_input u_link_clock/u_gate_$leg $buffer/X]
}
dict set clock_inputs u_link_clock/u_test_mux/u_func_nand [clock_input u_link_clock/u_test_mux/u_func_nand u_link_clock/u_combine/Y]
dict set clock_inputs u_link_clock/u_test_mux/u_out_nand [clock_input u_link_clock/u_test_mux/u_out_nand u_link_clock/u_test_mux/u_func_nand/Y]
dict for {cell clock} $clock_inputs {
    puts "RATE-SWITCH: clock input of $cell is $clock"
    disable_static $cell $clock
}

# Commands of the check's bad-input test (tests/cases/rate_switch)
if {[info exists ::env(RATE_SWITCH_EXTRA_TCL)] && $::env(RATE_SWITCH_EXTRA_TCL) ne ""} {
    puts "RATE-SWITCH: sourcing $::env(RATE_SWITCH_EXTRA_TCL)"
    source $::env(RATE_SWITCH_EXTRA_TCL)
}

# Parasitics
if {[info exists ::env(RATE_SWITCH_SPEF)] && $::env(RATE_SWITCH_SPEF) ne ""} {
    read_spef $::env(RATE_SWITCH_SPEF)
    puts "RATE-SWITCH: $corner parasitics from $::env(RATE_SWITCH_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "RATE-SWITCH: $corner parasitics estimated from placement, no SPEF given"
}

write_sdf -no_timestamp -digits 4 $::env(RATE_SWITCH_SDF)

# Rise and fall delays along the link mux path, for the log. A stage on
# the clock's path whose arc has no delay in this session would be
# simulated as a zero-delay stage, so that stops the check.
set zero_arcs 0
proc arc_delays {from to} {
    global zero_arcs
    set edges [get_timing_edges -from [get_pins $from] -to [get_pins $to]]
    if {[llength $edges] == 0} {
        puts "RATE-SWITCH: no arc $from -> $to"
        incr zero_arcs
    }
    foreach edge $edges {
        set rise [get_property $edge delay_max_rise]
        set fall [get_property $edge delay_max_fall]
        puts [format "RATE-SWITCH: arc %s -> %s rise %.4f fall %.4f" $from $to $rise $fall]
        if {$rise <= 0.0 || $fall <= 0.0} {
            puts "RATE-SWITCH: arc $from -> $to on the clock's path has no delay"
            incr zero_arcs
        }
    }
}
foreach leg {g1 g2} {
    set gate u_link_clock/u_gate_$leg
    set input [get_pins -of_objects [get_nets -of_objects [get_pins $gate/[dict get $clock_inputs $gate]]] -filter "direction == output"]
    set buffer [get_cells -of_objects $input]
    arc_delays [get_full_name $buffer]/A [get_full_name $input]
    arc_delays $gate/[dict get $clock_inputs $gate] $gate/Y
}
arc_delays u_link_clock/u_combine/A u_link_clock/u_combine/Y
arc_delays u_link_clock/u_combine/B u_link_clock/u_combine/Y
foreach cell {u_link_clock/u_test_mux/u_func_nand u_link_clock/u_test_mux/u_out_nand} {
    arc_delays $cell/[dict get $clock_inputs $cell] $cell/Y
}

# Root buffer of the tree, beyond the probe
foreach load [get_pins -of_objects [get_nets -of_objects [get_pins u_link_clock/u_test_mux/u_out_nand/Y]] -filter "direction == input"] {
    set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    arc_delays [get_full_name $load] [get_full_name $output]
}
if {$zero_arcs} {
    puts "RATE-SWITCH: $zero_arcs arcs on the clock's path without delay"
    exit 1
}

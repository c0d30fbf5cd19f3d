# Setup shared by the flow's stages

set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(NUM_CORES)

# Corners
# The SRAMs have only a typical view, which stands in at both corners. A
# script that reports clock latencies sets corners to slow alone before it
# sources this file, since a generated clock's latency mixes the corners of
# one session.
if {![info exists corners]} { set corners {slow fast} }
define_corners {*}$corners
if {"slow" in $corners} {
    read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach sram $srams {
        read_liberty -corner slow $views/$sram.lib
    }
}
if {"typical" in $corners} {
    read_liberty -corner typical $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
    foreach sram $srams {
        read_liberty -corner typical $views/$sram.lib
    }
}
if {"fast" in $corners} {
    read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach sram $srams {
        read_liberty -corner fast $views/${sram}_fast.lib
    }
}

proc read_physical_views {} {
    global platform views srams
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach sram $srams {
        read_lef $views/$sram.lef
    }
}

# Constraints, wire parasitics and the cells that repair must not use, once
# the design is loaded. Probe cells carry shapes on every metal, met5
# included, and the lpflow cells belong to other supply domains.
proc setup_timing {} {
    global platform
    read_sdc flow/flow.sdc
    source $platform/setRC.tcl
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}

# Clock pins of flops, latches and SRAMs that a net reaches through buffers,
# inverters, muxes and clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend sinks $iterm
                continue
            }
            set sequential [regexp {__(s?e?df|dl|sdl)} [$master getName]]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {$sequential && ![string match *clkp_* [$master getName]]} {
                if {$clock_pin} { lappend sinks $iterm }
                continue
            }
            if {$sequential && !$clock_pin} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $sinks
}


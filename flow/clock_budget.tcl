# Clock insertion budget of each domain at ss, from the kit's Liberty
# Each domain's path is a chain of its stages, each driving the largest load
# of its level in the built trees, with slews carried from stage to stage.
# The clock port is driven by a buf_4, as sign-off drives it.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Stages as {cell load_fF}, after the port buffer and test mux. The link
# mux's path to its root buffer is two NAND pairs.
set domains {
    clk_core {3.5 {{clkinv_16 317} {clkbuf_16 339} {clkbuf_16 339} {clkbuf_16 279} {clkbuf_16 85}}}
    clk_core_gated {3.5 {{clkinv_16 317} {clkbuf_16 339} {clkbuf_16 339} {clkbuf_16 279} {sdlclkp_4 35}}}
    hclk {3.5 {{clkinv_16 203} {clkbuf_16 303} {clkbuf_16 257} {sdlclkp_4 35}}}
    clk_link {4.0 {{nand2_4 5} {nand2_4 5} {nand2_4 5} {nand2_4 8} {clkbuf_16 277} {clkbuf_16 210} {clkbuf_16 362} {clkbuf_16 287} {clkbuf_16 96}}}
    clk_rx {4.0 {{clkinv_16 511} {clkbuf_16 252} {clkbuf_16 319} {clkbuf_16 268} {clkbuf_16 89}}}
}
set margin 0.3
set derate 1.05

# One chain netlist a domain
set verilog "module budget (input clk, [join [lmap {name spec} $domains {string cat "output q_$name"}] {, }]);\n"
foreach {name spec} $domains {
    lassign $spec limit stages
    append verilog "  wire ${name}_0, ${name}_m;\n"
    if {$name eq "clk_link"} {
        append verilog "  sky130_fd_sc_hd__clkbuf_8 ${name}_port (.A(clk), .X(${name}_m));\n"
    } else {
        append verilog "  sky130_fd_sc_hd__clkbuf_4 ${name}_port (.A(clk), .X(${name}_0));\n"
        append verilog "  sky130_fd_sc_hd__mux2i_4 ${name}_mux (.A0(${name}_0), .A1(1'b0), .S(1'b0), .Y(${name}_m));\n"
    }
    set input ${name}_m
    set index 0
    foreach stage $stages {
        lassign $stage cell load
        incr index
        set output [expr {$index == [llength $stages] ? "q_$name" : "${name}_s$index"}]
        if {$output ne "q_$name"} { append verilog "  wire $output;\n" }
        switch -glob $cell {
            sdlclkp_* { append verilog "  sky130_fd_sc_hd__$cell ${name}_u$index (.CLK($input), .GATE(1'b1), .SCE(1'b1), .GCLK($output));\n" }
            nand2_* { append verilog "  sky130_fd_sc_hd__$cell ${name}_u$index (.A($input), .B(1'b1), .Y($output));\n" }
            clkinv_* { append verilog "  sky130_fd_sc_hd__$cell ${name}_u$index (.A($input), .Y($output));\n" }
            default { append verilog "  sky130_fd_sc_hd__$cell ${name}_u$index (.A($input), .X($output));\n" }
        }
        set input $output
    }
}
append verilog "endmodule\n"
set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_budget_[pid].v]
set channel [open $file w]
puts $channel $verilog
close $channel
read_verilog $file
link_design budget
file delete $file

create_clock -name clk -period 13.333 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [get_ports clk]
set_output_delay 0 -clock clk [all_outputs]
foreach {name spec} $domains {
    lassign $spec limit stages
    set index 0
    foreach stage $stages {
        incr index
        set output [expr {$index == [llength $stages] ? "q_$name" : "${name}_s$index"}]
        set load [expr {[lindex $stage 1] / 1000.0}]
        if {$output eq "q_$name"} { set_load $load [get_ports $output] } else { set_load $load [get_nets $output] }
    }
}
report_checks > /dev/null

# The clock is taken rising at every register, so the edge at each stage
# follows the inversions in front of it
foreach {name spec} $domains {
    lassign $spec limit stages
    set line [format "%-15s" $name]
    set previous 0.0
    set index 0
    set pins [list ${name}_[expr {$name eq "clk_link" ? "port/X" : "mux/Y"}]]
    foreach stage $stages {
        incr index
        set output [dict get {sdlclkp_4 GCLK nand2_4 Y clkinv_16 Y clkbuf_16 X clkbuf_4 X} [lindex $stage 0]]
        lappend pins ${name}_u$index/$output
    }
    set edge [expr {$name eq "clk_link" ? "rise" : "fall"}]
    foreach pin $pins stage [concat {{front 0}} $stages] {
        if {[lindex $stage 0] in {clkinv_16 nand2_4}} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        set arrival [get_property [get_pins $pin] arrival_max_$edge]
        append line [format " %s %.2f" [lindex $stage 0] [expr {$arrival - $previous}]]
        set previous $arrival
    }
    set bound [expr {$limit / $derate - $margin}]
    puts [format "%s | total %.2f, derated %.2f, bound %.2f, limit %.1f" $line $previous [expr {$previous * $derate}] $bound $limit]
}

# Detailed routing
source flow/common.tcl
read_db $flow_dir/grt.odb

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route \
    -output_drc $flow_dir/route_drc.rpt -verbose 1

# Antennas that the global estimate missed
# Diodes go in and only the nets that they touch are routed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route \
        -output_drc $flow_dir/route_drc.rpt -verbose 1
}
# Pins that the passes leave violating get a diode of their own
source flow/antenna_pins.tcl
for {set pin_pass 0} {$pin_pass < 2 && [repair_pin_antennas $flow_dir/antenna_pins.rpt \
        $flow_dir/route_drc.rpt]} {incr pin_pass} {}
check_antennas

save_stage routed

# Scan ports in g1 and g2, read after the mode's own file
# scan_in reaches only the chains' scan inputs, which g1 and g2 do not
# select, and scan_out carries the last flop of a chain, which has no
# function there. Both keep a bound, as every port must.
set_max_delay $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports scan_out*]

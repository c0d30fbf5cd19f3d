# Outline and north pin pitch, fixed at RTL freeze
# The core is the one that the frozen netlist filled at 46% (1,980,639 um2 of
# cells and macros). The floorplan's margins put the die around it, and the
# floorplan stops if they no longer give this die.
set core_width 2937.10
set core_height 1466.08
set outline_die {2953.92 1476.96}

# The north pins stand 5 um apart from x = 13 um, each on its nearest met2
# track, as in the released layout. That leaves the last 470 um of the edge
# free.
set north_pin_x 13.0
set north_pin_pitch 5.0

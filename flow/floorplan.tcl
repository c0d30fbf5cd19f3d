# Floorplan stage
source flow/common.tcl
source flow/pins.tcl

read_physical_views
read_verilog $flow_dir/synth.v
link_design lokrum_dlc
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Outline
# flow/outline.tcl fixes the core at RTL freeze: whole rows and sites, twice
# as wide as it is high, that held the frozen netlist's cells and the macros
# at 46%. The die adds two rows above and below and twice that at the sides,
# so the die is 2:1 as well. The present netlist sets only the utilization.
set row_height 2.72
set site_width 0.46
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
source flow/outline.tcl
set margin_y [expr {2 * $row_height}]
set margin_x [expr {round(2 * $margin_y / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
foreach size [list $die_width $die_height] fixed $outline_die {
    if {round($size * $dbu) != round($fixed * $dbu)} {
        error [format "the margins give a die of %.2f x %.2f um around the fixed core, not %.2f x %.2f um" \
            $die_width $die_height {*}$outline_die]
    }
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Floorplan: cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: starting utilization %.2f%%" [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# Macros
# Two rows of three, unrotated. The upper row holds the TX FIFO and, at its
# east end, the control FIFO. The lower row holds RX lane 1, RX lane 0 and,
# at its east end, the response FIFO. Each macro is found by the FIFO that
# holds it, under either name that the RTL may give the FIFO.
proc find_macro {fifos index} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![[$inst getMaster] isBlock]} continue
        foreach fifo $fifos {
            if {[string first "$fifo/" $name] == 0} { lappend found [$inst getName] }
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] <= $index} { error "no macro $index in $fifos" }
    return [[ord::get_db_block] findInst [lindex $found $index]]
}
set upper_row [list [find_macro u_tx_fifo 0] [find_macro u_tx_fifo 1] [find_macro u_ctl_fifo 0]]
set lower_row [list [find_macro {u_rx1_fifo g_rx[1].u_fifo} 0] [find_macro {u_rx0_fifo g_rx[0].u_fifo} 0] [find_macro u_rsp_fifo 0]]

# Rows of macros start after a 60 um strip on the west edge, with 60 um
# between macros. The lower row stands on a 60 um band of rows, and a 140 um
# channel separates the two rows.
set west_strip 60.0
set macro_gap 60.0
set south_band 60.0
set middle_channel 140.0

# An SRAM routes cleanly over its top edge only if that edge lies 0.8 um
# above a multiple of 6.9 um, so each macro's bottom is raised to the next
# such top.
proc grid_bottom {bottom height} {
    set top [expr {ceil(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {$top - $height}]
}

proc place_row {macros x bottom} {
    global site_width macro_gap
    set top $bottom
    foreach inst $macros {
        set master [$inst getMaster]
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        set x [expr {ceil($x / $site_width) * $site_width}]
        set y [grid_bottom $bottom $height]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        set x [expr {$x + $width + $macro_gap}]
        set top [expr {max($top, $y + $height)}]
    }
    return $top
}
set lower_top [place_row $lower_row [expr {$core_x0 + $west_strip}] [expr {$core_y0 + $south_band}]]
set upper_top [place_row $upper_row [expr {$core_x0 + $west_strip}] [expr {$lower_top + $middle_channel}]]
puts [format "Floorplan: macro rows end at %.2f um, north band %.2f um deep" $upper_top [expr {$core_y1 - $upper_top}]]

# Keep-outs
# A hard halo keeps cells off the macro edges, where the pins are.
set halo 10.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $upper_row $lower_row] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Soft blockages keep global placement out of the gaps between macros and
# the west strip, which carry the read addresses and the RX lane data.
# Repair buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
    global dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
foreach row [list $lower_row $upper_row] {
    set bottom [tcl::mathfunc::min {*}[lmap inst $row {um [[$inst getBBox] yMin]}]]
    set top [tcl::mathfunc::max {*}[lmap inst $row {um [[$inst getBBox] yMax]}]]
    soft_blockage $core_x0 $bottom [um [[[lindex $row 0] getBBox] xMin]] $top
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        soft_blockage [um [[$left getBBox] xMax]] $bottom [um [[$right getBBox] xMin]] $top
    }
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Every interface leaves on the north edge in the view's order, which is the
# PHY's and the DSP's, at the fixed pitch. The test pins face the ring's
# test pads on the south edge, spread over 400 um around its middle. The
# pins therefore follow from the outline and the view alone.
set north [ordered_pins $north_pins]
set north_end [expr {$north_pin_x + ([llength $north] - 1) * $north_pin_pitch}]
if {$north_end > $core_x1} { error [format "the north pins reach %.2f um, past the core" $north_end] }
place_edge $north [expr {$die_height - 1.0}] $north_pin_x $north_pin_pitch
set south [ordered_pins $south_pins]
set south_step [expr {400.0 / [llength $south]}]
place_edge $south 1.0 [expr {$die_width / 2 - 200 + $south_step / 2}] $south_step

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
save_stage floorplan

# the block's abstract in a chip of its own: a die 200 um larger on every side,
# a stand-in macro for the pll in the keep-out, and a few nets from the chip's
# edge to the block and the stand-in, routed by the global and detailed routers
set cases tests/cases
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
read_lef $cases/pll_standin.lef
read_verilog $cases/abstract_trial_chip.v
link_design abstract_trial_chip

# floorplan
# the margin is a multiple of the met2 and met3 pitches (0.46 and 0.68 um), so
# that the block's pins lie on the chip's tracks
set margin [expr {13 * 15.64}]
set block_master [[ord::get_db] findMaster tributary]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set block_width [expr {[$block_master getWidth] / double($unit)}]
set block_height [expr {[$block_master getHeight] / double($unit)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]" \
    -site unithd
make_tracks

# the block, and the stand-in 20 um inside the keep-out's corner
set modulator [[ord::get_db_block] findInst modulator]
$modulator setLocation [expr {round($margin * $unit)}] [expr {round($margin * $unit)}]
$modulator setPlacementStatus FIRM
# on the pitches too, so that its pins are on tracks
set keepout_side [expr {round($block_width / 5 / 0.005) * 0.005}]
set standin_x [expr {$margin + 0.46 * ceil(($block_width - $keepout_side + 20) / 0.46)}]
set standin_y [expr {$margin + 0.68 * ceil(($block_height - $keepout_side + 20) / 0.68)}]
# place_macro snaps a macro to the rows and refuses one inside another's outline
# (MPL-0041), while a LEF outline is a rectangle, so both are placed in the database
set standin [[ord::get_db_block] findInst pll]
$standin setLocation [expr {round($standin_x * $unit)}] [expr {round($standin_y * $unit)}]
$standin setPlacementStatus FIRM
utl::report "block at ($margin, $margin), stand-in at ($standin_x, $standin_y) in a keep-out of [format %.3f $keepout_side] um"

# chip pins opposite each block pin, on tracks
proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}
set x_core [on_track [expr {$margin + 2418.45}] 0.23 0.46]
set x_reference [on_track [expr {$standin_x + 279.91}] 0.23 0.46]
set y_clock [on_track [expr {$standin_y + 300}] 0.34 0.68]
set y_epoch [on_track [expr {$margin + 309.74}] 0.34 0.68]
set y_observation [on_track [expr {$margin + 908.14}] 0.34 0.68]
set x_scan [on_track [expr {$margin + 2416.61}] 0.23 0.46]
set x_dac [on_track [expr {$margin + 1906.93}] 0.23 0.46]
place_pin -pin_name core_clock -layer met2 -location "$x_core $die_height" -pin_size {0.14 1} -force_to_die_boundary
place_pin -pin_name pll_reference -layer met2 -location "$x_reference $die_height" -pin_size {0.14 1} -force_to_die_boundary
place_pin -pin_name pll_clock -layer met3 -location "$die_width $y_clock" -pin_size {1 0.3} -force_to_die_boundary
place_pin -pin_name chip_epoch -layer met3 -location "0 $y_epoch" -pin_size {1 0.3} -force_to_die_boundary
place_pin -pin_name observation_clock -layer met3 -location "$die_width $y_observation" -pin_size {1 0.3} -force_to_die_boundary
place_pin -pin_name scan_en -layer met2 -location "$x_scan $die_height" -pin_size {0.14 1} -force_to_die_boundary
place_pin -pin_name dac_i_0 -layer met2 -location "$x_dac 0" -pin_size {0.14 1} -force_to_die_boundary

# routing
set_routing_layers -signal met1-met5
global_route -verbose
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1
check_antennas

# every net with two pins or more is routed
set routed {}
set open 0
foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        utl::report "net [$net getName] is not routed"
        incr open
    } else {
        lappend routed [$net getName]
    }
}
utl::report "[llength $routed] nets routed, $open not"
report_wire_length -net $routed -detailed_route -global_route
write_def $::env(OUT)/abstract_trial.def

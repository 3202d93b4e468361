read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
source $::env(FLOW_DIR)/common.tcl
read_verilog $::env(NETLIST)
link_design tributary
read_checked_sdc $::env(SDC)
check_constrained

# cell and macro area
# flip-flops are counted as their scan versions, which replace them at the end of
# this stage, and taps at their share of the free core area: one 0.46 um tap for
# every 28 um of row, from tapcell at a distance of 14 um
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    set twin [$db findMaster [string map {__df __sdf} [$master getName]]]
    if {[$master isSequential] && $twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# die and core as frozen at RTL freeze (specification, section "RTL freeze"):
# 3029.88 x 2019.92 um at 3:2, sized then for 45 % starting utilization; the
# outline no longer follows the netlist, and the starting utilization is reported
# at the end of the floorplan stage
# the core's top, 18 um under the die edge, leaves the north macro row with its top
# about 0.8 um above a multiple of 6.9 um, where the router met the SRAM pins cleanly
set width 3029.88
set height 2019.92
set site_width 0.46
set row_height 2.72
set side_margin [expr {40 * $site_width}]
set bottom_margin [expr {7 * $row_height}]
set rows 729
set sites 6506
set core_right [expr {$side_margin + $sites * $site_width}]
set core_top [expr {$bottom_margin + $rows * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $width $height $side_margin $bottom_margin $core_right $core_top]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $width $height] \
    -core_area [list $side_margin $bottom_margin $core_right $core_top]
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

write_db $::env(STAGE_DIR)/init.odb

read_db $::env(STAGE_DIR)/global_route.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4

# decap and fill
# the tie cells' padding keeps logic cells apart from them, but the fill may abut
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

write_db $::env(STAGE_DIR)/tributary.odb

utl::teeFileBegin $::env(STAGE_DIR)/drc.rpt
utl::report "router violations $router_violations"
utl::report "antenna violations $antenna_violations"
utl::teeFileEnd

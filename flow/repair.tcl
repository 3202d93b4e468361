read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
check_tree_constrained

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# electrical
# with the test controls freed, since repair leaves constant nets alone and the
# scan enable nets then kept slews over the limit (0.81 ns at ss on the sixth pass)
estimate_parasitics -placement
free_test_controls
repair_design -slew_margin 30 -cap_margin 20
hold_test_controls

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

write_db $::env(STAGE_DIR)/func.odb

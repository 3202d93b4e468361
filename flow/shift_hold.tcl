read_db $::env(STAGE_DIR)/func.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SHIFT_SDC)
set_wire_parasitics

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# shift paths run from one flip-flop's output to the next one's scan input,
# which func disables, so their hold is repaired with the shift constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tributary.odb

read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)
set_wire_parasitics
free_test_controls

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]

global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.5 -pad_left 1 -pad_right 1

write_db $::env(STAGE_DIR)/global_place.odb

read_db $::env(STAGE_DIR)/stitched.odb
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)
set_wire_parasitics
check_constrained
free_test_controls

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]

# repair
set tie [file rootname [file tail $::env(SLOW_LIB)]]/sky130_fd_sc_hd__conb_1
repair_tie_fanout -separation 5 $tie/LO
repair_tie_fanout -separation 5 $tie/HI

# port buffers
# each port that switches meets a buffer of its own, placed at its pin, so that
# no register or gate inside drives or reads the port's wire directly
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# the margins leave room for the wire that routing adds to the placement's
# estimate (the first pass's extracted slews exceeded the limit on 10,333 pins)
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# legalization
# conb_1 beside some cells breaks the poly spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair against ideal clocks, with the test controls held as in func
hold_test_controls
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tributary.odb

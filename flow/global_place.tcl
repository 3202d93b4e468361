read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)

# wirelength only
# timing-driven placement stays off because each of its virtual repair passes took 12 to
# 13 minutes on paths from the freed test controls, which func holds constant
global_placement -density 0.5 -pad_left 1 -pad_right 1

write_db $::env(STAGE_DIR)/global_place.odb

# parasitics of the routed database, for the repair that follows
# extraction drops the router's patches from the database in memory, so it runs in a
# session of its own that writes no database
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl

define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $::env(RCX_SLOW)
write_spef $::env(STAGE_DIR)/routed_ss.spef
extract_parasitics -ext_model_file $::env(RCX_FAST)
write_spef $::env(STAGE_DIR)/routed_ff.spef

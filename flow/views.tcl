read_db $::env(DATABASE)
set views $::env(VIEWS_DIR)

# timing model and parasitics of one corner
# a session holds one corner only, because with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the chip
if {$::env(VIEW) eq "corner"} {
    set corner $::env(CORNER)
    read_liberty $::env(LIBERTY)
    read_liberty $::env(SRAM_LIB)

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/tributary_$corner.spef
    read_spef $views/tributary_$corner.spef

    # the model SDC has no driving cell, which write_timing_model would add to every arc
    source $::env(FLOW_DIR)/tree_sdc.tcl
    read_tree_sdc $::env(MODEL_SDC)
    write_timing_model -library_name tributary_$corner -cell_name tributary $views/tributary_$corner.lib
}

# constraints of one mode as the final stage times them
# the port budgets count from registers that at_mean_arrival picks on the final
# parasitics, and the written SDC names them, so it needs no sign-off scripts
if {$::env(VIEW) eq "mode"} {
    source $::env(FLOW_DIR)/common.tcl
    source $::env(FLOW_DIR)/tree_sdc.tcl
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
    read_tree_sdc $::env(MODE_SDC)
    write_sdc -no_timestamp $views/tributary_$::env(MODE).sdc
}

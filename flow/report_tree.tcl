read_db $::env(STAGE_DIR)/tributary.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(MODE_SDC)
set_wire_parasitics
if {[info exists ::env(SPEF_SS)]} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
} else {
    estimate_parasitics -placement
}
check_tree_constrained

set reports $::env(STAGE_DIR)/$::env(MODE)
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > ${reports}_setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded > ${reports}_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > ${reports}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt
utl::teeFileBegin ${reports}_summary.rpt
utl::report "$::env(MODE): setup at ss"
report_checks -path_delay max -scenes ss -format slack_only
report_wns -max
report_tns -max
utl::report "$::env(MODE): hold at ss"
report_checks -path_delay min -scenes ss -format slack_only
utl::report "$::env(MODE): hold at ff"
report_checks -path_delay min -scenes ff -format slack_only
report_clock_latency -scenes ss
report_design_area
utl::teeFileEnd

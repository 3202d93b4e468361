read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
global_connect

set stage $::env(STAGE_DIR)
write_db $stage/tributary.odb

# netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage/tributary.v
write_verilog -include_pwr_gnd -remove_cells $physical $stage/tributary_supplies.v

# def for streaming
# the keep-out's routing obstructions are no layout, so they stay in the database only
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $stage/tributary.def

# parasitics
# extraction drops the router's patches, so it runs after the views are written
define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $::env(RCX_SLOW)
write_spef $stage/tributary_ss.spef
extract_parasitics -ext_model_file $::env(RCX_FAST)
write_spef $stage/tributary_ff.spef
read_spef -corner ss $stage/tributary_ss.spef
read_spef -corner ff $stage/tributary_ff.spef

# reports
check_tree_constrained
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $stage/setup_ss.rpt
report_checks -path_delay max -scenes ff -group_path_count 5 > $stage/setup_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 > $stage/hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $stage/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
utl::teeFileBegin $stage/summary.rpt
utl::report "setup at ss"
report_checks -path_delay max -scenes ss -format slack_only
utl::report "setup at ff"
report_checks -path_delay max -scenes ff -format slack_only
report_wns -max
report_tns -max
utl::report "hold at ss"
report_checks -path_delay min -scenes ss -format slack_only
utl::report "hold at ff"
report_checks -path_delay min -scenes ff -format slack_only
report_wns -min
report_tns -min
report_wire_length -detailed_route -summary
report_design_area
utl::teeFileEnd

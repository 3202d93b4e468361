read_db $::env(STAGE_DIR)/tributary.odb
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)
set_wire_parasitics

# supplies
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "unconnected supply pins: [lrange $loose 0 9]"
}

# reports
estimate_parasitics -placement
check_constrained
set reports $::env(STAGE_DIR)
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 > $reports/hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
utl::teeFileBegin $reports/summary.rpt
utl::report "setup at ss"
report_checks -path_delay max -scenes ss -format slack_only
report_wns -max
report_tns -max
utl::report "hold at ss"
report_checks -path_delay min -scenes ss -format slack_only
utl::report "hold at ff"
report_checks -path_delay min -scenes ff -format slack_only
report_design_area
utl::teeFileEnd

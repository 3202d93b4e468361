read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# sram antenna values
# the kit's LEF has none, so the gate areas of the run-time LEF go onto the master
# here, where check_antennas and repair_antennas read them
set lef [open $::env(ANTENNA_LEF)]
set areas [regexp -all -inline {PIN (\S+)\s+DIRECTION INPUT ;\s+ANTENNAGATEAREA ([0-9.]+) ;} [read $lef]]
close $lef
set sram [[ord::get_db] findMaster [file rootname [file tail $::env(ANTENNA_LEF)]]]
if {$sram eq "NULL" || [llength $areas] == 0} {
    error "no antenna gate areas for [file tail $::env(ANTENNA_LEF)]"
}
foreach {match pin area} $areas {
    set mterm [$sram findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        error "$pin is no input of [$sram getName]"
    }
    if {[$mterm hasDefaultAntennaModel]} {
        continue
    }
    $mterm createDefaultAntennaModel
    [$mterm getDefaultAntennaModel] addGateAreaEntry $area
}
utl::report "antenna gate area on [expr {[llength $areas] / 3}] pins of [$sram getName]"

# global route
# adjustments keep met1 and met2 free for pin access and leave the congestion to met3 and met4
# met3 keeps its whole capacity: with 10% held back, the strips beside the SRAMs'
# pin edges, where their drivers are held, ended 50 iterations with 59 overflows
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
pin_access

# trunk rules
# global routing runs with the clock_trunk rule taken off the trunk nets, and the
# rule is back before antenna repair and detailed routing. With the rule on, the
# first route of the release 1.2 placement disabled it on one trunk to reduce
# congestion (GRT-0273), and the route after the slew repair then stopped in its
# maze stage (GRT-0183, heap underflow), also with the rules taken off between the
# two routes
set trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set trunk_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
utl::report "trunk rules taken off for global routing: [dict size $trunk_rules]"

global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
utl::teeFileBegin $::env(STAGE_DIR)/global_route_before_repair.rpt
estimate_parasitics -global_routing
utl::report "setup at ss before repair"
report_checks -path_delay max -scenes ss -format slack_only
utl::report "hold at ff before repair"
report_checks -path_delay min -scenes ff -format slack_only
utl::teeFileEnd

# slew and capacitance with the global route's parasitics
# the placement's estimate left 10,333 extracted slews over the limit in the first
# pass, so slew and capacitance are repaired again on the routes themselves; the
# cells that move are legalized and their nets routed again. Setup and hold wait
# for the extracted parasitics of the repair stage after detailed routing: here
# each move of repair_timing estimates the global routes again, and a trial had not
# finished its first 1,024 moves after 20 minutes.
set_dont_use [get_lib_cells $::env(DONT_USE)]
free_test_controls
repair_design -slew_margin 20 -cap_margin 20
hold_test_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair_design.rpt
check_placement -verbose
dict for {name rule} $trunk_rules {
    [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
}

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
utl::teeFileBegin $::env(STAGE_DIR)/global_route.rpt
utl::report "setup at ss"
report_checks -path_delay max -scenes ss -format slack_only
utl::report "hold at ss"
report_checks -path_delay min -scenes ss -format slack_only
utl::report "hold at ff"
report_checks -path_delay min -scenes ff -format slack_only
report_wire_length -global_route -summary
utl::teeFileEnd
write_db $::env(STAGE_DIR)/global_route.odb

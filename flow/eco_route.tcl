# detailed routing of the repair stage, the antenna count and the fill
# Sourced at the end of eco.tcl, or run alone with ECO_RESUME=1 on the database that
# an earlier attempt saved. A router that has stopped is not run again in the same
# session, so the database is saved as resume.odb, the session ends with status 3 and
# make runs this script again. A pin whose old route lost its access point
# (DRT-1231) costs the nets of its cell their routes. Nets that the router left open
# (DRT-0206) are named on standard output only, which make keeps in the stage's
# session output; they lose their routes and get new global routes here.
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"} {
    set stage $::env(STAGE_DIR)
    read_db $stage/resume.odb
    source $::env(FLOW_DIR)/common.tcl
    source $::env(FLOW_DIR)/tree_sdc.tcl
    read_tree_sdc $::env(SDC)
    set_wire_parasitics
    set_routing_layers -signal met1-met4 -clock met3-met4
    set block [ord::get_db_block]
    global_connect

    # open nets of the last attempt
    set open_nets {}
    if {[file exists $::env(SESSION_OUTPUT)]} {
        set f [open $::env(SESSION_OUTPUT)]
        foreach {match name} [regexp -all -inline -line {^Error: (\S+) [0-9]+ pin not visited} [read $f]] {
            dict set open_nets $name 1
        }
        close $f
    }
    if {[dict size $open_nets] > 0} {
        global_route -start_incremental
        foreach name [dict keys $open_nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "the router left $name open, which is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        utl::report "nets left open by the last attempt, routed again: [join [dict keys $open_nets]]"
    }
}

# trunk rules
# trunk nets keep the clock_trunk rule: eco.tcl takes their routes away in every
# round, so the router routes them afresh with it and repairs no old trunk wire
# (without the rule and with its old wires, the router cut the south-west trunk
# open in the tenth pass and named no error)

proc route_or_resume {stage} {
    global block
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage/route_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    utl::report "detailed routing stopped: $message"
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$log $message"] {
        lappend pins $pin
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0 && ![string match "*DRT-0206*" "$log $message"]} {
        error "detailed routing failed: $message"
    }
    foreach pin $pins {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "detailed routing stopped on $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::report "the nets of [$inst getName] lose their routes (no access point on $pin)"
    }
    write_db $stage/resume.odb
    exit 3
}

route_or_resume $stage
set router_violations [drt::detailed_route_num_drvs]

# antennas
# eco.tcl put diodes on the pins that broke the ratio on the routes before this stage;
# what this route leaves is counted here, and the next round repairs it
set antenna_violations [check_antennas -report_file $stage/antenna.rpt]

# decap and fill
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
check_placement -verbose
global_connect

write_db $stage/tributary.odb

utl::teeFileBegin $stage/drc.rpt
utl::report "router violations $router_violations"
utl::report "antenna violations $antenna_violations"
utl::teeFileEnd

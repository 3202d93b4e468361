# a router that has stopped is not run again in the same session: on a pin without an
# access point (DRT-1231) the database is saved as resume.odb with that cell's nets
# unrouted, and the session ends with status 3. The router names the nets that it
# leaves open on standard output only, so make keeps each session's output and runs
# this script again with ECO_RESUME=1 while the last output names one
set stage $::env(STAGE_DIR)
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
if {$resume} {
    read_db [expr {[file exists $stage/resume.odb] ? "$stage/resume.odb" : "$stage/tributary.odb"}]
} else {
    read_db $::env(PREVIOUS)
}
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_thread_count $::env(THREADS)

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}

# nets to route
set names {}
if {$resume} {
    set f [open $::env(SESSION_OUTPUT)]
    foreach {match name} [regexp -all -inline -line {^Error: (\S+) [0-9]+ pin not visited} [read $f]] {
        lappend names $name
    }
    close $f
    set names [lsort -unique $names]
} else {
    set f [open $::env(NETS)]
    set names [split [string trim [read $f]] "\n"]
    close $f
}
set nets {}
foreach name $names {
    if {$name ne ""} {
        lappend nets [find_net $name]
    }
}

# trunk nets
# the router reworks every net with the clock_trunk rule in a route of changed nets,
# and left the far trunks up to 3.7 times shorter with no message (setup -0.27 ns at
# ss in a trial), so each trunk loses its route and is routed afresh along new
# guides with its rule, as in the release's repair rounds
if {!$resume && [llength $nets] > 0} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $names [$net getName]] < 0} {
            lappend nets $net
        }
    }
}
if {[llength $nets] > 0} {
    global_route -start_incremental
    # the incremental router takes a net that loses its wire or is made in its own
    # session; a net that an earlier stage made has no wire, and was left without
    # guides and unrouted, so it is made again here with the same name and pins
    set routed {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend routed $net
            continue
        }
        set name [$net getName]
        set type [$net getSigType]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        foreach term [concat $iterms $bterms] {
            $term disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach term [concat $iterms $bterms] {
            $term connect $net
        }
        lappend routed $net
    }
    set nets $routed
    # a GCell at an SRAM pin has no capacity on the pin's layer, so a net routed
    # there counts as overflow; the detailed router's count decides
    global_route -end_incremental -allow_congestion -congestion_report_file $stage/congestion.rpt
}
utl::report "nets routed again: [llength $nets]"

set router_violations "not run"
if {[llength $nets] > 0 || [file exists $stage/resume.odb]} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage/route_drc.rpt -verbose 1} message]
    set log "[utl::teeStringEnd] $message"
    set access {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend access $net
            }
        }
    }
    if {[llength $access] > 0} {
        foreach net $access {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::report "no access point on a pin: [llength $access] nets of its cell lose their routes"
        write_db $stage/resume.odb
        exit 3
    }
    if {$failed} {
        error "detailed routing failed: $message"
    }
    file delete $stage/resume.odb
    set router_violations [drt::detailed_route_num_drvs]
    set unrouted {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "[llength $unrouted] nets have no route: [lrange $unrouted 0 9]"
    }
}

set antenna_violations [check_antennas -report_file $stage/antenna.rpt]

# decap and fill in the gaps
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix ECO_FILLER_ {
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

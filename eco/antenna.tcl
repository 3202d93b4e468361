# antennas on the routes that the repair stage added
# The repair stage mends the antennas of the first incremental route, but its own
# buffers' nets are routed afterwards and can break the rule again (release 1.1: one
# net, met2 side-area ratio 1,020 against 400 at a wire buffer's input). Each round
# puts a diode beside each gate pin that check_antennas reports, or a buffer where the
# net has a diode already, legalizes only those cells with every other cell locked,
# and writes the nets to route again; eco/route.tcl then routes them.
set stage $::env(STAGE_DIR)
set round $::env(ROUND)
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set report $stage/antenna_before_$round.rpt
set antenna_nets [check_antennas -report_file $report]
set pins {}
set pin ""
set f [open $report]
foreach line [split [read $f] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^Net:} $line]} {
        set pin ""
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
        dict set pins $pin 1
    }
}
close $f
if {$antenna_nets > 0 && [dict size $pins] == 0} {
    error "check_antennas reports $antenna_nets nets, but no violated pin was read from $report"
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added {}
set changed {}
foreach pin [dict keys $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "antenna pin $pin: no such cell"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode_on_net 0
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            set diode_on_net 1
        }
    }
    dict set changed [$net getName] 1
    if {$diode_on_net} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [sta_pin $iterm] \
            -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
            -buffer_name eco_antenna_r${round}_buffer_ -net_name eco_antenna_r${round}_input_
    } else {
        set diode [odb::dbInst_create $block $diode_master eco_antenna_r${round}_[expr {[llength $added] + 1}]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
    }
    lappend added $pin
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
}
utl::report "antenna nets: $antenna_nets, diodes and buffers added: [llength $added]"

if {[llength $added] > 0} {
    # room beside the new cells: decap and fill within 20 um go, and route.tcl fills again
    set margin [expr {20 * $unit}]
    set new_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_insts $inst
        }
    }
    set fill_removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $new_insts {
            lassign [$cell getLocation] x y
            if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin &&
                [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
                odb::dbInst_destroy $inst
                incr fill_removed
                break
            }
        }
    }
    # only the new cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::report "decap and fill taken out: $fill_removed"
}

set f [open $stage/changed_nets_$round.txt w]
foreach name [dict keys $changed] {
    puts $f $name
}
close $f
global_connect
write_db $stage/antenna_$round.odb

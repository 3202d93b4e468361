# shift runs in a session of its own on the func result, since its constraints replace
# those of func, and repairs only the hold of the scan paths
set stage $::env(STAGE_DIR)
set mode $::env(MODE)
read_db [expr {$mode eq "func" ? $::env(PREVIOUS) : "$stage/func.odb"}]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(MODE_SDC)
set_wire_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc read_lines {path} {
    set f [open $path]
    set lines [split [string trim [read $f]] "\n"]
    close $f
    return $lines
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the cells and registers of the change
set patch_dir $::env(PATCH_DIR)
set new_cells {}
foreach name [read_lines $patch_dir/new_cells.txt] {
    lappend new_cells [$block findInst $name]
}
set registers {}
foreach line [read_lines $patch_dir/registers.txt] {
    lassign [split $line "\t"] kind name
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    lappend registers $inst
}
set data_pins {}
set scan_pins {}
set start_pins {}
foreach inst $registers {
    lappend data_pins [sta_pin [$inst findITerm D]]
    lappend start_pins [sta_pin [$inst findITerm CLK]]
    if {[lsearch -exact $new_cells $inst] >= 0} {
        lappend scan_pins [sta_pin [$inst findITerm SCD]]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_pins [sta_pin $iterm]
            }
        }
    }
}

read_spef -corner ss $stage/routed_ss.spef
read_spef -corner ff $stage/routed_ff.spef

proc report_change {title} {
    global mode data_pins scan_pins start_pins
    utl::report "== $title, $mode"
    foreach corner {ss ff} {
        utl::report "setup at $corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        utl::report "hold at $corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
    if {$mode eq "func"} {
        foreach corner {ss ff} {
            utl::report "setup at $corner into the changed and new registers"
            report_checks -path_delay max -scenes $corner -to $data_pins -group_path_count 10 -endpoint_path_count 1 -format end
            utl::report "hold at $corner into the changed and new registers"
            report_checks -path_delay min -scenes $corner -to $data_pins -group_path_count 10 -endpoint_path_count 1 -format end
            utl::report "setup and hold at $corner from the changed and new registers (DAC ports, AXI read data)"
            report_checks -path_delay max -scenes $corner -from $start_pins -group_path_count 10 -endpoint_path_count 1 -format end
            report_checks -path_delay min -scenes $corner -from $start_pins -group_path_count 10 -endpoint_path_count 1 -format end
        }
        report_checks -path_delay max -scenes ss -to $data_pins -fields {slew cap fanout}
        report_checks -path_delay min -scenes ff -to $data_pins -fields {slew cap fanout}
    } else {
        foreach corner {ss ff} {
            utl::report "hold at $corner into the scan inputs beside the new registers"
            report_checks -path_delay min -scenes $corner -to $scan_pins -group_path_count 10 -endpoint_path_count 1 -format end
        }
        report_checks -path_delay min -scenes ff -to $scan_pins -fields {slew cap fanout}
    }
}

utl::teeFileBegin $stage/repair_$mode.rpt
report_change "routed, before repair"

# the state of every cell, to tell what repair adds or changes
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# antennas on the routed wires
# a diode goes beside each gate pin that the check reports, or a buffer where the
# net has a diode already, since the checker counts no diffusion on a met1 piece that
# the router joined to its diode from above
set antenna_cells 0
if {$mode eq "func"} {
    set antenna_nets [check_antennas -report_file $stage/antenna_routed.rpt]
    set pins {}
    set pin ""
    set f [open $stage/antenna_routed.rpt]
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
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    foreach pin [dict keys $pins] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set diode_on_net 0
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                set diode_on_net 1
            }
        }
        if {$diode_on_net} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -load_pins [sta_pin $iterm] \
                -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
                -buffer_name eco_antenna_buffer_ -net_name eco_antenna_input_
        } else {
            set diode [odb::dbInst_create $block $diode_master eco_antenna_[expr {$antenna_cells + 1}]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect [$iterm getNet]
        }
        incr antenna_cells
    }
    utl::report "antenna nets on the routed wires: $antenna_nets, diodes and buffers added: $antenna_cells"
}

# placement estimates under the extracted parasitics, so that repair judges the
# nets that it adds by their length
estimate_parasitics -placement
read_spef -corner ss $stage/routed_ss.spef
read_spef -corner ff $stage/routed_ff.spef

# slews and capacitances get the release's 10% margin, since the new routes of the
# repaired nets add to their estimate (core_registers.ratio[14] at 0.76 ns of slew at ss
# after a repair without margin); release 1.0's worst slew is 0.544 ns at ss, so no
# old net is within the margin. Setup and hold get none: release 1.0 meets setup at ss
# by 5.7 ps, and a margin would rework its paths
if {$mode eq "func"} {
    free_test_controls
    repair_design -slew_margin 10 -cap_margin 10
    hold_test_controls
    repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
}
repair_timing -hold -hold_margin 0 -skip_buffer_removal

# cells that repair added, resized or rewired
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed_insts $inst
        continue
    }
    lassign [dict get $before $name] master location nets
    if {$master ne [[$inst getMaster] getName] || $nets ne [pin_nets $inst]} {
        lappend changed_insts $inst
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {$removed > 0} {
    error "repair removed $removed cells"
}

# room beside the changed cells, as in the placement stage
set margin [expr {20 * $unit}]
set fill_removed 0
if {[llength $changed_insts] > 0} {
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $changed_insts {
            lassign [$cell getLocation] x y
            if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin &&
                [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
                odb::dbInst_destroy $inst
                incr fill_removed
                break
            }
        }
    }
}

# released cells stay where they are
# a released cell that repair sized up keeps its new size only where that fits at its
# place, and goes back to its old size otherwise, because the frozen placement of the
# release admits no moved cell
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_names $name] || [string match eco_* $name]} {
        continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set fits [expr {[$box xMax] <= [$core xMax]}]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set fits 0
            break
        }
    }
    if {!$fits} {
        set sized [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr reverted
        utl::report "$name back to $old_master, since $sized does not fit at its place"
    }
}
utl::report "released cells sized back: $reverted"

# only added and ECO cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $new_names $name] && ![string match eco_* $name]
        && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $changed_insts] > 0} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of the cells that were added, resized, moved or rewired
set changed {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same 0
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location nets
        set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $nets eq [pin_nets $inst]}]
        if {$location ne [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
            incr moved
        }
    }
    if {!$same} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
}
if {$moved > 0} {
    error "$moved cells that repair did not change moved"
}
utl::report "cells added, resized or rewired: [llength $changed_insts], decap and fill taken out: $fill_removed, nets to route: [dict size $changed]"
utl::teeFileEnd

set f [open $stage/changed_nets.txt [expr {$mode eq "func" ? "w" : "a"}]]
foreach name [dict keys $changed] {
    puts $f $name
}
close $f
global_connect
write_db $stage/$mode.odb

# useful skew on the routed database
# After the four routed rounds, a flip-flop whose data input still misses setup
# at ss, and whose own output paths have time to spare, gets a delay cell in
# front of its clock pin, so that it captures later. On the layout of 17a8fd1
# two endpoints behind one read data bit of cap_obs1 were left:
# adaptation.u_lms_engine.obs_words[52]_reg/D at -0.45 ns and
# adaptation.capture_rdata[116]_reg/D at -0.34 ns on the fourth round's
# extraction, while the paths from them had 1.01 and 5.21 ns to spare, and the
# rounds' sizing and buffering could not mend the 18 wire buffers between the
# SRAM pin and their shared inverter.
# For each such flip-flop the cells below are tried in order, each measured on
# the fourth round's extraction (the new net has no parasitics), and the first
# is kept that leaves at least 0.05 ns of setup at ss on the flip-flop's data
# input and on the paths from it, and at least 0.05 ns of hold at ff on its D
# and SCD inputs. A
# flip-flop that no cell serves is left as it is, and the sign-off shows it.
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set stage $::env(STAGE_DIR)
set block [ord::get_db_block]

read_spef -corner ss $stage/routed_ss.spef
read_spef -corner ff $stage/routed_ff.spef

set delay_cells {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__dlymetal6s2s_1
    sky130_fd_sc_hd__dlymetal6s4s_1
    sky130_fd_sc_hd__dlymetal6s6s_1
}
set margin 0.05

proc worst {paths} {
    set slack ""
    foreach end $paths {
        if {![$end is_check]} continue
        set value [expr {[$end slack] * 1e9}]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}
proc setup_in {inst} {
    return [worst [find_timing_paths -path_delay max -scenes ss -to [get_pins [$inst getName]/D] -group_path_count 1]]
}
proc setup_out {inst} {
    return [worst [find_timing_paths -path_delay max -scenes ss -from [get_pins [$inst getName]/CLK] \
        -group_path_count 1]]
}
proc hold_in {inst} {
    set pins [get_pins [$inst getName]/D]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/SCD]
    }
    return [worst [find_timing_paths -path_delay min -scenes ff -to $pins -group_path_count 1]]
}

# the test controls stay free throughout, so that the scan paths into a
# flip-flop's SCD input count for hold and each measurement needs no new case
# analysis
free_test_controls
utl::teeFileBegin $stage/skew.rpt
set registers {}
foreach end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set pin [sta::sta_to_db_pin [$end pin]]
    if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "D"} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] $inst
    }
}
utl::report "flip-flops whose data input misses setup at ss: [dict size $registers]"

# decap and fill go, as in the rounds, and come back at the end
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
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
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [pin_nets $inst]]
}
global_route -start_incremental

set added {}
set index 0
dict for {name inst} $registers {
    set in_before [setup_in $inst]
    set out_before [setup_out $inst]
    set hold_before [hold_in $inst]
    lassign [$inst getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set cell_name skew_delay_$index
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name $cell_name -net_name skew_clk_$index
    set cell [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
    set cell [[$cell getFirstOutput] getInst]
    set chosen ""
    foreach master $delay_cells {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set in [setup_in $inst]
        set out [setup_out $inst]
        set hold [hold_in $inst]
        utl::report [format "%s with %s: setup in %.3f, out %.3f ns at ss, hold %.3f ns at ff" \
            $name $master $in $out $hold]
        if {$in >= $margin && $out >= $margin && $hold >= $margin} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        # no cell serves: the clock pin goes back to its net, the cell goes
        set input_net [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm X] getNet]
        [$inst findITerm CLK] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        [$inst findITerm CLK] connect $input_net
        utl::warn FLW 16 [format "%s: no delay cell meets setup and hold (setup in %.3f, out %.3f ns, hold %.3f ns before)" \
            $name $in_before $out_before $hold_before]
        continue
    }
    $cell setPlacementStatus PLACED
    lappend added $cell
    utl::report [format "%s: %s in front of its clock pin; setup in %.3f to %.3f ns, out %.3f to %.3f ns at ss, hold %.3f to %.3f ns at ff" \
        $name $chosen $in_before $in $out_before $out $hold_before $hold]
    incr index
}
utl::report "delay cells put in front of clock pins: [llength $added]"
utl::teeFileEnd

# legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the nets of the new cells and of the cells abutting them lose their routes, and
# every trunk net too, as in the rounds (eco.tcl, "trunk nets")
set changed {}
proc mark_nets {inst} {
    global changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach cell $added {
    mark_nets $cell
    set box [$cell getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other getMaster] ne "NULL" && [[$other getMaster] getType] eq "CORE" && $other ne $cell
                && [$other_box yMin] == [$box yMin]
                && [$other_box xMin] <= [$box xMax] && [$other_box xMax] >= [$box xMin]} {
            mark_nets $other
        }
    }
}
if {[llength $added]} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "nets routed again: [dict size $changed]"
global_route -end_incremental -allow_congestion -congestion_report_file $stage/congestion.rpt

global_connect
source $::env(FLOW_DIR)/eco_route.tcl

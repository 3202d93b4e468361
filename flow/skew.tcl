# useful skew on the routed database
# After the four routed rounds, a flip-flop whose data input still misses setup
# at ss in func, and whose own output paths have time to spare, gets delay
# cells in front of its clock pin, so that it captures later. On the layout of
# 17a8fd1 two endpoints behind one read data bit of cap_obs1 were left:
# adaptation.u_lms_engine.obs_words[52]_reg/D at -0.44 ns and
# adaptation.capture_rdata[116]_reg/D at -0.42 ns on the fourth round's
# extraction, while the paths from them had 1.01 and 5.21 ns to spare, and the
# rounds' sizing and buffering could not mend the 18 wire buffers between the
# SRAM pin and their shared inverter.
# For each such flip-flop the chains of cells below are tried in order of
# delay, each measured on the fourth round's extraction (the new nets have no
# parasitics), with the test controls held as in func; the first is kept that
# leaves at least 0.05 ns of setup at ss on the flip-flop's D input and on the
# paths from it. Then, with the test controls free so that the scan paths
# count, the flip-flop's D input must keep 0.05 ns of hold at ff, or its chain
# goes again; and where its SCD input has less, a chain goes in front of SCD
# too, the shortest that gives it 0.05 ns. A flip-flop that no chain serves is
# left as it is, with a warning, and the sign-off shows it.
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

# chains in order of their delay at ss, measured in front of predistorter
# registers on this layout: clkbuf_2 0.14 ns, clkdlybuf4s15_1 0.29 ns,
# clkdlybuf4s25_1 0.43 ns, clkdlybuf4s50_1 0.74 ns
set chains {
    {sky130_fd_sc_hd__clkbuf_2}
    {sky130_fd_sc_hd__clkdlybuf4s15_1}
    {sky130_fd_sc_hd__clkdlybuf4s25_1}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1}
    {sky130_fd_sc_hd__clkdlybuf4s50_1}
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2}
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
    return [expr {$slack eq "" ? 1e3 : $slack}]
}
proc setup_to {pin} {
    return [worst [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin] -group_path_count 1]]
}
proc setup_from {name} {
    return [worst [find_timing_paths -path_delay max -scenes ss -from [get_pins $name/CLK] -group_path_count 1]]
}
proc hold_to {pin} {
    return [worst [find_timing_paths -path_delay min -scenes ff -to [get_pins $pin] -group_path_count 1]]
}

# a chain of cells in front of a pin, and its removal
set cell_index 0
proc add_chain {pin chain} {
    global block cell_index
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set cells {}
    foreach master $chain {
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
            -buffer_name skew_delay_$cell_index -net_name skew_net_$cell_index
        incr cell_index
        set cell [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
        lappend cells [$cell getInst]
    }
    return $cells
}
proc remove_chain {pin cells} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set upstream [[[lindex $cells 0] findITerm A] getNet]
    $iterm disconnect
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    $iterm connect $upstream
}

# the fill goes, as in the rounds, and comes back at the end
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

utl::teeFileBegin $stage/skew.rpt
hold_test_controls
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
utl::report "flip-flops whose D input misses setup at ss in func: [dict size $registers]"

# clock chains, judged in func
set clock_chains {}
dict for {name inst} $registers {
    set in_before [setup_to $name/D]
    set out_before [setup_from $name]
    set kept ""
    foreach chain $chains {
        set cells [add_chain $name/CLK $chain]
        set in [setup_to $name/D]
        set out [setup_from $name]
        utl::report [format "%s, clock chain %s: setup %.3f ns in, %.3f ns out at ss" $name [join $chain +] $in $out]
        if {$in >= $margin && $out >= $margin} {
            set kept $cells
            break
        }
        remove_chain $name/CLK $cells
    }
    if {$kept eq ""} {
        utl::warn FLW 16 [format "%s: no clock chain leaves %.2f ns of setup in and out (%.3f and %.3f ns before)" \
            $name $margin $in_before $out_before]
        continue
    }
    dict set clock_chains $name [list $kept $in_before $in $out_before $out]
}

# hold, with the test controls free
free_test_controls
set added {}
dict for {name record} $clock_chains {
    lassign $record cells in_before in out_before out
    set hold_d [hold_to $name/D]
    if {$hold_d < $margin} {
        remove_chain $name/CLK $cells
        utl::warn FLW 17 [format "%s: its clock chain leaves %.3f ns of hold at ff on D, so it goes" $name $hold_d]
        continue
    }
    lappend added {*}$cells
    set scd_note ""
    set scd [dict get $registers $name]
    if {[$scd findITerm SCD] ne "NULL" && [[$scd findITerm SCD] getNet] ne "NULL"} {
        set hold_scd [hold_to $name/SCD]
        if {$hold_scd < $margin} {
            set scd_cells ""
            foreach chain $chains {
                set trial [add_chain $name/SCD $chain]
                set hold [hold_to $name/SCD]
                set setup [setup_to $name/SCD]
                if {$hold >= $margin && $setup >= $margin} {
                    set scd_cells $trial
                    break
                }
                remove_chain $name/SCD $trial
            }
            if {$scd_cells eq ""} {
                utl::warn FLW 18 [format "%s: no chain gives SCD %.2f ns of hold at ff (%.3f ns)" $name $margin $hold_scd]
            } else {
                lappend added {*}$scd_cells
                set scd_note [format ", SCD hold %.3f to %.3f ns behind %s" $hold_scd $hold \
                    [join [lmap cell $scd_cells {[$cell getMaster] getName}] +]]
            }
        }
    }
    utl::report [format "%s: %s in front of its clock pin; setup at ss %.3f to %.3f ns in, %.3f to %.3f ns out; D hold at ff %.3f ns%s" \
        $name [join [lmap cell $cells {[$cell getMaster] getName}] +] $in_before $in $out_before $out $hold_d $scd_note]
}
hold_test_controls
foreach cell $added {
    $cell setPlacementStatus PLACED
}
utl::report "delay cells added: [llength $added]"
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

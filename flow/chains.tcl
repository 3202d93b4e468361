# serial buffer chains on the routed database
# After the four routed rounds, a path that still misses setup at ss in func
# and runs through a serial chain of ten or more buffers, each driving the next
# alone, gets the chain replaced: its buffers go, and new buffers stand every
# 250 um or less along an L-shaped path from the chain's driver to its loads
# that keeps 5 um clear of every macro, the first 20 um from the driver,
# buf_8 and a buf_12 last.
# On the layout of 17a8fd1 the rounds left two endpoints,
# adaptation.u_lms_engine.obs_words[52]_reg/D (-0.44 ns) and
# adaptation.capture_rdata[116]_reg/D (-0.42 ns), behind one chain of 18 wire
# buffers from cap_obs1's read data pin dout0[20] to the inverter that the pin
# shares among their gates: the buffers stand 45 to 110 um apart, and the first
# four run 200 um east of the pin and back, so that 1.3 mm took 4.6 ns at ss.
# The rounds' timing repair does not remove buffers. Delaying the two
# registers' clocks instead (commits a010dd1 and 2a7aec3) met setup but put
# capture_rdata[116]'s clock at 3.660 ns at ss, beyond the 3.5 ns insertion
# delay and the 0.6 ns skew, and past the SRAM's output hold by 0.026 ns.
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set stage $::env(STAGE_DIR)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

read_spef -corner ss $stage/routed_ss.spef
read_spef -corner ff $stage/routed_ff.spef
hold_test_controls

set min_chain 10
set spacing [expr {250 * $unit}]
set clearance [expr {5 * $unit}]

proc is_diode {iterm} {
    return [string match *diode* [[[$iterm getInst] getMaster] getName]]
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_chain_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master]} {
        return 0
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    return [expr {[llength [loads_of [$output getNet]]] == 1}]
}

# the longest serial chain on each failing path
utl::teeFileBegin $stage/chains.rpt
set chains {}
set failing 0
foreach end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    incr failing
    set run {}
    set best {}
    # a path lists its pins from the endpoint back to the startpoint
    foreach pin [lreverse [[$end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_chain_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
            if {[llength $run] && [[[lindex $run end] findITerm X] getNet] ne [$iterm getNet]} {
                set run {}
            }
            lappend run $inst
            if {[llength $run] > [llength $best]} {
                set best $run
            }
        } else {
            set run {}
        }
    }
    utl::report [format "%s: %.3f ns at ss, longest serial buffer chain %d" \
        [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] [llength $best]]
    if {[llength $best] >= $min_chain} {
        dict set chains [[lindex $best 0] getName] $best
    }
}
utl::report "paths missing setup at ss in func: $failing, chains of $min_chain buffers or more on them: [dict size $chains]"

# an L-shaped path clear of the macros, or none
proc clear_of_macros {x0 y0 x1 y1} {
    global block clearance
    # the first and last 20 um are left out, since a pin on a macro's edge
    # starts there
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    if {$x0 == $x1} {
        set lo [expr {min($y0, $y1) + $margin}]
        set hi [expr {max($y0, $y1) - $margin}]
        set box [list [expr {$x0 - 1}] $lo [expr {$x0 + 1}] $hi]
    } else {
        set lo [expr {min($x0, $x1) + $margin}]
        set hi [expr {max($x0, $x1) - $margin}]
        set box [list $lo [expr {$y0 - 1}] $hi [expr {$y0 + 1}]]
    }
    if {[lindex $box 0] > [lindex $box 2] || [lindex $box 1] > [lindex $box 3]} {
        return 1
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set m [$inst getBBox]
        if {[lindex $box 2] >= [$m xMin] - $clearance && [lindex $box 0] <= [$m xMax] + $clearance
                && [lindex $box 3] >= [$m yMin] - $clearance && [lindex $box 1] <= [$m yMax] + $clearance} {
            return 0
        }
    }
    return 1
}
proc l_path {x0 y0 x1 y1} {
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        lassign $corner cx cy
        if {[clear_of_macros $x0 $y0 $cx $cy] && [clear_of_macros $cx $cy $x1 $y1]} {
            return [list $x0 $y0 $cx $cy $x1 $y1]
        }
    }
    return {}
}
proc point_along {path distance} {
    lassign $path x0 y0 cx cy x1 y1
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    if {$distance <= $first} {
        set f [expr {$first > 0 ? $distance / double($first) : 0}]
        return [list [expr {round($x0 + $f * ($cx - $x0))}] [expr {round($y0 + $f * ($cy - $y0))}]]
    }
    set second [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
    set f [expr {$second > 0 ? ($distance - $first) / double($second) : 0}]
    return [list [expr {round($cx + $f * ($x1 - $cx))}] [expr {round($cy + $f * ($y1 - $cy))}]]
}

# fill goes, as in the rounds, and comes back at the end
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental

set added {}
set kept_nets {}
set index 0
dict for {first chain} $chains {
    set source [[[lindex $chain 0] findITerm A] getNet]
    set sink [[[lindex $chain end] findITerm X] getNet]
    lassign [[$source getFirstOutput] getAvgXY] found x0 y0
    set sx 0.0
    set sy 0.0
    set loads [loads_of $sink]
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x1 [expr {round($sx / [llength $loads])}]
    set y1 [expr {round($sy / [llength $loads])}]
    set path [l_path $x0 $y0 $x1 $y1]
    if {![llength $path]} {
        utl::warn FLW 19 "chain from [[$source getFirstOutput] getInst] ([llength $chain] buffers): no L-shaped path clear of the macros, left"
        continue
    }
    # the first buffer stands beside the driver, since an SRAM output may
    # drive only 27.56 fF (the first try put it 211 um out, and the sign-off
    # read 52.21 fF at ss on dout0[20]); the others share the rest evenly
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set lead [expr {min(20 * $unit, $length / 4)}]
    set rest [expr {$length - $lead}]
    set count [expr {1 + max(1, int(ceil($rest / double($spacing))) - 1)}]

    # the old chain goes, with the diodes on its inner nets
    set inner {}
    foreach inst [lrange $chain 0 end-1] {
        lappend inner [[$inst findITerm X] getNet]
    }
    set old_names [lmap inst $chain {$inst getName}]
    foreach inst $chain {
        odb::dbInst_destroy $inst
    }
    # the diodes of the inner nets go, and those on the driver's net, which
    # stood beside the chain's first buffer and would now lengthen that net
    set diodes 0
    foreach iterm [$source getITerms] {
        if {[is_diode $iterm]} {
            odb::dbInst_destroy [$iterm getInst]
            incr diodes
        }
    }
    foreach net $inner {
        foreach iterm [$net getITerms] {
            if {[is_diode $iterm]} {
                odb::dbInst_destroy [$iterm getInst]
                incr diodes
            }
        }
        odb::dbNet_destroy $net
    }

    # new buffers along the path
    set upstream $source
    for {set i 1} {$i <= $count} {incr i} {
        set master [expr {$i == $count ? "sky130_fd_sc_hd__buf_12" : "sky130_fd_sc_hd__buf_8"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] chain_buffer_$index]
        if {$i == $count} {
            set net $sink
        } else {
            set net [odb::dbNet_create $block chain_net_$index]
        }
        [$inst findITerm A] connect $upstream
        [$inst findITerm X] connect $net
        lassign [point_along $path [expr {$lead + ($i - 1) * $rest / double($count)}]] px py
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        lappend added $inst
        set upstream $net
        incr index
    }
    dict set kept_nets [$source getName] $source
    dict set kept_nets [$sink getName] $sink
    utl::report [format "chain from %s: %d buffers (%s ... %s) and %d diodes replaced by %d buffers along %.0f um (%s corner at %.0f, %.0f um)" \
        [[[$source getFirstOutput] getInst] getName] [llength $chain] [lindex $old_names 0] [lindex $old_names end] \
        $diodes $count [expr {$length / double($unit)}] [expr {[lindex $path 2] == $x0 ? "vertical first" : "horizontal first"}] \
        [expr {[lindex $path 2] / double($unit)}] [expr {[lindex $path 3] / double($unit)}]]
}
utl::report "buffers added: [llength $added]"

# the endpoints again, on the extraction of the old nets (the new nets have no
# parasitics here; the sign-off judges the routed result)
set still 0
foreach end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_check]} {
        incr still
    }
}
utl::report "paths missing setup at ss in func after the change, new nets without parasitics: $still"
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

# the nets of the new cells and of the cells abutting them lose their routes,
# and every trunk net too, as in the rounds (eco.tcl, "trunk nets")
set changed $kept_nets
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

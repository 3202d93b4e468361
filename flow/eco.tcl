# repair on the routed database
# the routed wires' extracted parasitics show the slews, capacitances and hold
# misses that the estimates before routing did not; cells are added and resized,
# only those move, and only their nets are routed again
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

proc report_state {title} {
    utl::report "== $title"
    utl::report "setup at ss"
    report_checks -path_delay max -scenes ss -format slack_only
    utl::report "hold at ss"
    report_checks -path_delay min -scenes ss -format slack_only
    utl::report "hold at ff"
    report_checks -path_delay min -scenes ff -format slack_only
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
}

# clock pins slower than the limit
# sign-off holds each register's clock pin to 150 ps at tt; 0.22 ns at ss is that
# limit with the ratio of the two corners' slews on the first pass's slowest pins
# (0.568 ns at ss for 0.363 ns at tt). Only the drivers of slow pins are sized up:
# a clock buffer added here gave farrow.window_mark a leaf of its own in the second
# pass, 1.2 ns late, whose hold this stage could only judge by a wire-load model.
proc slow_clock_pins {limit} {
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $limit} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $groups
}

set next_size {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}

# nets that the router took round a macro
# repair_design judges a net by its estimate, a Steiner tree through the macros,
# while the router takes it round them. A net whose extracted slew at ss is over
# the repair target and whose global route is more than twice the distance from
# its driver to its farthest load gets a buffer halfway along that route
proc guide_path {net from to} {
    # guides of the net as nodes, joined where they touch on the same or an
    # adjacent layer; the shortest chain from the guide at the driver to the
    # guide at the load, weighted by each guide's length
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set count [llength $boxes]
    if {$count == 0} {
        return {}
    }
    # the guides nearest the driver and the load, since a pin on a GCell's edge
    # may lie just outside the guide that serves it
    set start -1
    set goal -1
    set start_d 1e18
    set goal_d 1e18
    lassign $from fx fy
    lassign $to tx ty
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] level x0 y0 x1 y1
        set d [expr {max($x0 - $fx, $fx - $x1, 0) + max($y0 - $fy, $fy - $y1, 0)}]
        if {$d < $start_d} {
            set start $i
            set start_d $d
        }
        set d [expr {max($x0 - $tx, $tx - $x1, 0) + max($y0 - $ty, $ty - $y1, 0)}]
        if {$d < $goal_d} {
            set goal $i
            set goal_d $d
        }
    }
    # Dijkstra over the guides, a node's cost its longer side
    set dist [lrepeat $count 1e18]
    set prev [lrepeat $count -1]
    set done [lrepeat $count 0]
    lset dist $start 0
    while 1 {
        set best -1
        set best_d 1e18
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && [lindex $dist $i] < $best_d} {
                set best $i
                set best_d [lindex $dist $i]
            }
        }
        if {$best < 0 || $best == $goal} break
        lset done $best 1
        lassign [lindex $boxes $best] level x0 y0 x1 y1
        for {set j 0} {$j < $count} {incr j} {
            if {[lindex $done $j]} continue
            lassign [lindex $boxes $j] l2 a0 b0 a1 b1
            if {abs($l2 - $level) > 1 || $a0 > $x1 || $a1 < $x0 || $b0 > $y1 || $b1 < $y0} continue
            set d [expr {$best_d + max($a1 - $a0, $b1 - $b0)}]
            if {$d < [lindex $dist $j]} {
                lset dist $j $d
                lset prev $j $best
            }
        }
    }
    if {[lindex $dist $goal] >= 1e18} {
        return {}
    }
    set path {}
    for {set i $goal} {$i >= 0} {set i [lindex $prev $i]} {
        set path [linsert $path 0 [lindex $boxes $i]]
    }
    return $path
}

# the point halfway along a chain of guides, walking each guide from the side
# where the chain enters it
proc path_middle {path} {
    set points {}
    foreach box $path {
        lassign $box level x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] ax ay
        lassign [lindex $points $i] bx by
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    set half [expr {$length / 2.0}]
    set walked 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] ax ay
        lassign [lindex $points $i] bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$walked + $step >= $half && $step > 0} {
            set f [expr {($half - $walked) / double($step)}]
            return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}] $length]
        }
        set walked [expr {$walked + $step}]
    }
    lassign [lindex $points end] x y
    return [list $x $y $length]
}

proc detour_nets {target ratio limit limit_ratio} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
            set net [get_nets -of_objects $pin]
            if {$net ne ""} {
                set name [get_full_name $net]
                if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
                    dict set nets $name $slew
                }
            }
        }
    }
    set found {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        # a net on a port is left to the port's own buffer
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] ok dx dy
        set far ""
        set far_d -1
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            lassign [$iterm getAvgXY] ok x y
            set d [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$d > $far_d} {
                set far_d $d
                set far [list $x $y]
            }
        }
        if {$far_d <= 0} continue
        set path [guide_path $net [list $dx $dy] $far]
        if {![llength $path]} {
            utl::warn FLW 13 "$name: over the slew target, but its guides give no path from driver to load"
            continue
        }
        lassign [path_middle $path] mx my length
        utl::report [format "slow net %s: route %.0f um against %.0f um from driver to farthest load" \
            $name [expr {$length / 1000.0}] [expr {$far_d / 1000.0}]]
        if {$length > $ratio * $far_d || ([dict get $nets $name] > $limit && $length > $limit_ratio * $far_d)} {
            lappend found [list $net $loads $mx $my]
        }
    }
    return $found
}

utl::teeFileBegin $stage/eco.rpt
report_state "routed, before repair"

# the state of every cell before repair, to tell the cells that repair adds or
# changes from those that stay
# decap cells are core cells, not spacers, so remove_fillers would leave them and
# the rows full; every decap and fill cell goes, and the fill is placed again at the end
set fill_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_cells
    }
}
utl::report "decap and fill cells taken out: $fill_cells"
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

# scheduled offsets on the routed wires
# the offset stage tunes each SRAM row and the advance group at ss on placement
# estimates, and the routes then move the groups against the register mean by
# different amounts from pass to pass: on the detailed route of the eleventh
# pass the extraction put the north row's clock pins 0.82 to 0.85 ns ahead of
# the clk_core register mean (plan 0.50 ns), cap_obs1's pins 0.60 and 0.68 ns and
# the gain row's 0.50 to 0.65 ns, each row early by a different amount, while
# the tree stage's estimate had them within 0.08 ns of their targets. Here each
# group's mean offset at ss is measured on this round's extraction, and a group
# more than 0.1 ns from its plan gets a trim cell between the clock entry net and
# the group's root, or has the trim cell of an earlier round sized to another
# cell of the table; the next round's extraction measures the group again.
# The trim goes in front of the root, where the entry net is 20 by 43 um and its
# edge 0.27 ns at ss, so that the cell's delay is the table's and its input adds
# no antenna: the twelfth pass put a clkbuf_2 in front of the north row's first
# branching driver at the end of its 435 um trunk, whose wire was then too long
# for the clkbuf_2's small input, and the next round's antenna repair put a
# buf_6 in front of it, which moved the row 0.41 ns where 0.20 ns was meant.
# The last round adds or sizes no cell, as no later round would measure it
source $::env(FLOW_DIR)/clock_offsets.tcl
set parasitics_stale 0
proc group_driver {root} {
    # the first cell below the root that drives more than one load other than diodes
    set inst $root
    while 1 {
        set loads {}
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $inst
        }
        set next [[lindex $loads 0] getInst]
        if {[$next findITerm A] eq "NULL" || [$next getFirstOutput] eq "NULL"} {
            return $inst
        }
        set inst $next
    }
}
proc group_sram_pins {inst} {
    set pins {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {[$load findITerm A] ne "NULL" && [$load getFirstOutput] ne "NULL"} {
            lappend pins {*}[group_sram_pins $load]
        }
    }
    return $pins
}
# delay at ss of a trim cell between the clock entry net and a group root, by
# the root's cell: measured on the extraction of the eleventh pass's detailed
# route, one cell at a time in front of ram1_root (clkinv_16) and advance_root
# (buf_16), with the extracted parasitics on every old net and the placement
# estimate on the new one; the clk_core register mean moved by under 1 ps
set entry_trim_cells {
    sky130_fd_sc_hd__clkinv_16 {
        sky130_fd_sc_hd__buf_16 0.195e-9
        sky130_fd_sc_hd__buf_8 0.227e-9
        sky130_fd_sc_hd__clkbuf_16 0.255e-9
        sky130_fd_sc_hd__clkbuf_8 0.301e-9
        sky130_fd_sc_hd__buf_4 0.350e-9
        sky130_fd_sc_hd__buf_2 0.485e-9
        sky130_fd_sc_hd__dlymetal6s2s_1 0.800e-9
    }
    sky130_fd_sc_hd__buf_16 {
        sky130_fd_sc_hd__buf_16 0.148e-9
        sky130_fd_sc_hd__buf_8 0.153e-9
        sky130_fd_sc_hd__clkbuf_16 0.204e-9
        sky130_fd_sc_hd__clkbuf_8 0.219e-9
        sky130_fd_sc_hd__buf_4 0.219e-9
        sky130_fd_sc_hd__buf_2 0.255e-9
        sky130_fd_sc_hd__dlymetal6s2s_1 0.353e-9
    }
}
set offset_groups {}
set advance_names {}
set advance_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^farrow\.(acc|mu|mu_square)\\?\[[0-9]+\\?\]_reg$|^[a-z]+\.adv_reg$} [$inst getName]]} {
        lappend advance_names [$inst getName]
        lappend advance_pins [$inst findITerm CLK]
    }
}
foreach name {ram0 ram1 ram2} {
    set root [$block findInst ${name}_root]
    if {$root eq "NULL"} {
        error "no ${name}_root in the routed database"
    }
    set driver [group_driver $root]
    lappend offset_groups $name $root [group_sram_pins $driver] 0.50e-9
}
set root [$block findInst advance_root]
if {$root eq "NULL" || [llength $advance_pins] != 65} {
    error "advance group: root [expr {$root eq "NULL" ? "missing" : "found"}], [llength $advance_pins] registers"
}
lappend offset_groups advance $root $advance_pins 0.80e-9
set core_mean [dict get [register_means ss $advance_names] clk_core]
# every group is measured before any cell goes in, since a new cell makes the
# offset procedures estimate the parasitics again from placement
set offsets {}
foreach {name root pins plan} $offset_groups {
    if {[llength $pins] == 0} {
        error "offset group $name has no clock pins below [$root getName]"
    }
    lappend offsets [expr {$core_mean - [mean_arrival $pins clk_core ss]}]
}

# skew on the routed wires
# the tree stage balances the four clk_core regions within 0.35 ns on placement
# estimates; on the detailed route of the eleventh and twelfth passes the
# south-west region, behind three wire buffers on its 2 mm trunk, arrived at a
# mean of 3.40 ns at ss and the north-west and south-east regions at 3.05 and
# 3.01 ns, which spread the registers without an offset from 2.867 to 3.491 ns,
# 0.624 ns against the 0.6 ns target. In each round but the last, a region whose
# earliest register is more than 0.55 ns before the latest register of clk_core
# and clk_cfg, and whose latest register is more than 0.2 ns before that, gets a
# clkbuf_16 behind its root, once: the root then drives only that cell's input,
# and the new cell drives the region's trunk with the edge that the root gave
# it. A cell in front of a region root, at the end of its 2.5 mm trunk, took the
# trunk's slow edge and moved the north-west region 0.62 ns where 0.225 ns had
# been measured without the trunk. One round of the cells behind the roots from
# the twelfth pass's detailed route read a spread of 0.502 ns at ss on the
# extraction of its result and a clk_core mean 0.078 ns later, which the next
# round's offset trims follow.
# The regions and the offset groups are judged on the same extraction at the
# start of each round, so a trim is judged with the region cells of the rounds
# before. The north-east and south-east branches hang on the clock entry net
# beside the group roots, and a trim there takes a root's large input off that
# net: in a trial from the eleventh pass's detailed route, with the region cells
# of the first round only, four trims made the entry net's edge 0.14 ns where it
# had been 0.27 ns at ss, and the north-east region's clkbuf_2 balance cell on it
# moved 0.15 ns earlier, to a spread of 0.632 ns; a later round's region check
# sees that move and gives the region its cell
proc tree_clock_pins {inst} {
    set pins {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$load getName]/CLK"
        } elseif {[$load findITerm A] ne "NULL" && [$load getFirstOutput] ne "NULL"} {
            lappend pins {*}[tree_clock_pins $load]
        }
    }
    return $pins
}
proc insert_behind {driver name} {
    set block [ord::get_db_block]
    set out [[$driver getFirstOutput] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $out
    [$inst findITerm X] connect $net
    lassign [$driver getLocation] x y
    place_at $inst [expr {$x + 8000}] $y
    set ::parasitics_stale 1
    return $inst
}
set region_cells {}
if {[file tail $stage] ne "6_eco4"} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$clock ni {clk_core clk_cfg}} {
            continue
        }
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            if {$inst ni $advance_names} {
                dict set arrivals $inst/[lindex [split [get_full_name $pin] /] end] [dict get $corners ss]
            }
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach region {north_west north_east south_west south_east} {
        set region_root [$block findInst clkbuf_0_clk_core_$region]
        if {$region_root eq "NULL"} {
            error "no root clkbuf_0_clk_core_$region in the routed database"
        }
        set times {}
        foreach pin [tree_clock_pins $region_root] {
            if {[dict exists $arrivals $pin]} {
                lappend times [dict get $arrivals $pin]
            }
        }
        if {[llength $times] == 0} {
            error "region $region: no register below [$region_root getName]"
        }
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set behind [expr {$latest - $early > 0.55e-9 && $latest - $late > 0.20e-9}]
        set placed [expr {[$block findInst ${region}_routed_skew] ne "NULL"}]
        utl::report [format "region %s: %d registers, %.3f to %.3f ns at ss, latest register %.3f ns%s" \
            $region [llength $times] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {$latest * 1e9}] \
            [expr {$placed ? ", has its cell" : ($behind ? ", a clkbuf_16 behind [$region_root getName]" : ", left")}]]
        if {$placed} {
            continue
        }
        if {$behind} {
            lappend region_cells $region_root ${region}_routed_skew
        }
    }
}

# offset trims, decided on this round's measurement
set trims {}
foreach {name root pins plan} $offset_groups offset $offsets {
    set error [expr {$offset - $plan}]
    set root_cell [[$root getMaster] getName]
    if {![dict exists $entry_trim_cells $root_cell]} {
        error "offset group $name: no trim delays for a root of $root_cell"
    }
    set table [dict get $entry_trim_cells $root_cell]
    set trim [$block findInst ${name}_entry_trim]
    set present ""
    set present_delay 0.0
    if {$trim ne "NULL"} {
        set present [[$trim getMaster] getName]
        if {![dict exists $table $present]} {
            error "offset group $name: trim cell [$trim getName] is a $present, which the table does not list"
        }
        set present_delay [dict get $table $present]
    }
    set action "left"
    if {abs($error) > 0.10e-9 && [file tail $stage] ne "6_eco4"} {
        set need [expr {$present_delay + $error}]
        set chosen $present
        set best [expr {abs($error)}]
        foreach {cell delay} $table {
            if {abs($need - $delay) < $best - 0.05e-9} {
                set best [expr {abs($need - $delay)}]
                set chosen $cell
            }
        }
        if {$chosen ne $present} {
            lappend trims $name $root $chosen
            set action [expr {$present eq "" ? "$chosen in front of [$root getName]" : "${name}_entry_trim sized from $present to $chosen"}]
        }
    }
    utl::report [format "offset group %s: %d pins, mean offset %.3f ns at ss against the plan %.2f ns, trim %s, %s" \
        $name [llength $pins] [expr {$offset * 1e9}] [expr {$plan * 1e9}] \
        [expr {$present eq "" ? "none" : $present}] $action]
}
# late groups
# a trim only adds delay in front of a group root, and a group that the routes
# made late stays late: on the trial of 0b2c80b the cap_obs1 row (ram1) came out
# at 0.12 ns against its 0.50 ns plan after three rounds, behind four delay cells
# that the tree stage had put at the far end of its 2 mm trunk. In each round but
# the last, a group more than 0.10 ns later than its plan whose entry trim is
# left has the delay cells between its root and its first branching cell swapped
# for faster cells, one at a time, each swap the one that brings the group
# nearest its plan, measured on this round's extraction (a swap keeps every net,
# so the extracted wires stay valid) until the group is within 0.10 ns of its
# plan or no swap brings it nearer
set faster_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
}
proc chain_cells {root} {
    # the cells from the root's load down to the group's first branching cell
    set cells {}
    set inst $root
    while 1 {
        set loads {}
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $cells
        }
        set next [[lindex $loads 0] getInst]
        if {[$next findITerm A] eq "NULL" || [$next getFirstOutput] eq "NULL"} {
            return $cells
        }
        lappend cells $next
        set inst $next
    }
}
set trimmed_groups [lmap {name root cell} $trims {set name}]
set speed_swaps 0
foreach {name root pins plan} $offset_groups offset $offsets {
    if {[file tail $stage] eq "6_eco4" || $offset - $plan >= -0.10e-9 || $name in $trimmed_groups} {
        continue
    }
    set swaps {}
    for {set step 0} {$step < 12} {incr step} {
        set error [expr {$offset - $plan}]
        if {$error >= -0.10e-9} break
        set best ""
        set best_error [expr {abs($error)}]
        foreach inst [chain_cells $root] {
            set master [[$inst getMaster] getName]
            if {![dict exists $faster_cells $master]} continue
            $inst swapMaster [[ord::get_db] findMaster [dict get $faster_cells $master]]
            set trial [expr {$core_mean - [mean_arrival $pins clk_core ss]}]
            $inst swapMaster [[ord::get_db] findMaster $master]
            if {abs($trial - $plan) < $best_error - 0.01e-9} {
                set best $inst
                set best_error [expr {abs($trial - $plan)}]
                set best_offset $trial
            }
        }
        if {$best eq ""} break
        set from [[$best getMaster] getName]
        $best swapMaster [[ord::get_db] findMaster [dict get $faster_cells $from]]
        lappend swaps "[$best getName] $from to [dict get $faster_cells $from]"
        set offset $best_offset
        incr speed_swaps
    }
    utl::report [format "late offset group %s: %d swaps, mean offset now %.3f ns at ss against the plan %.2f ns%s" \
        $name [llength $swaps] [expr {$offset * 1e9}] [expr {$plan * 1e9}] \
        [expr {[llength $swaps] ? ": [join $swaps {, }]" : ""}]]
}
utl::report "delay cells swapped for faster cells in late offset groups: $speed_swaps"

set offset_cells 0
foreach {name root cell} $trims {
    set trim [$block findInst ${name}_entry_trim]
    if {$trim eq "NULL"} {
        insert_before $root $cell ${name}_entry_trim
    } else {
        $trim swapMaster [[ord::get_db] findMaster $cell]
        set parasitics_stale 1
    }
    incr offset_cells
}
foreach {region_root name} $region_cells {
    insert_behind $region_root $name
}
set parasitics_stale 0
utl::report "offset trims added or sized on the routed wires: $offset_cells, region cells: [expr {[llength $region_cells] / 2}]"

# slow trunks
# the tree stage leaves each trunk to its root and end cells, since the buf_16
# stages that long-wire repair put on the mapper gate's and the south-west
# region's trunks (2 and 3 cells) made those branches 0.4 to 0.55 ns later at
# ss on the placement of 317850c, and the other branches were balanced to them
# (latest register 3.807 ns at the tree stage, against the 3.5 ns limit). In
# each round but the last, a trunk whose far load has more than 0.70 ns of
# extracted slew at ss gets one buf_16 halfway along its route, and its far half
# keeps the trunk rule; the next round measures the regions and groups again.
# A clock net without the rule gets the same buffer when its far load is over
# the 0.75 ns limit, since a driver that the slew rule above cannot size up
# leaves it there: on 8ee406f, ram2_root (clkinv_16) left 0.889 ns on
# ram2_row_driver/A through every round
set trunk_buffers 0
if {[file tail $stage] ne "6_eco4"} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" && [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        set slowest 0.0
        set far ""
        set far_d -1
        lassign [$driver getAvgXY] ok dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads $iterm
            set slew [get_property [sta_pin $iterm] slew_max]
            if {$slew > $slowest} {
                set slowest $slew
            }
            lassign [$iterm getAvgXY] ok x y
            set d [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$d > $far_d} {
                set far_d $d
                set far [list $x $y]
            }
        }
        if {$slowest <= ($rule eq "NULL" ? 0.75 : 0.70) || ![llength $loads]} continue
        set path [guide_path $net [list $dx $dy] $far]
        if {![llength $path]} {
            utl::warn FLW 15 "trunk [$net getName]: [format %.3f $slowest] ns at ss, but its guides give no path"
            continue
        }
        lassign [path_middle $path] mx my length
        # names carry the round, since a half that is still slow gets a buffer
        # of its own in a later round
        set name [$net getName]_trunk_buffer_[file tail $stage]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] $name]
        set far_net [odb::dbNet_create $block [$net getName]_far_[file tail $stage]]
        if {$inst eq "NULL" || $far_net eq "NULL"} {
            error "trunk [$net getName]: $name or its net exists already"
        }
        $far_net setSigType CLOCK
        if {$rule ne "NULL"} {
            $far_net setNonDefaultRule $rule
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $far_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $far_net
        place_at $inst $mx $my
        incr trunk_buffers
        utl::report [format "slow trunk %s: %.3f ns at ss on a %.0f um route, buf_16 halfway" \
            [$net getName] $slowest [expr {$length / 1000.0}]]
    }
}
utl::report "trunks given a buffer halfway: $trunk_buffers"

# antennas on the detailed routes
# repair_antennas on a routed database routes the diodes' nets with a global route of
# its own, after which the detailed router refused the guides (DRT-0352 in the fourth
# pass). Here a diode goes beside each gate pin that check_antennas reports on the
# routed wires, the nets of those pins lose their routes with the other changed nets,
# and the one detailed route of this stage routes them; a diode lifts the side-area
# ratio limit on metal from 400 to over 2,600 in the kit's rules
proc antenna_pins {report} {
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
    return [dict keys $pins]
}
set antenna_nets [check_antennas -report_file $stage/antenna_routed.rpt]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
set antenna_buffers 0
# a pin whose net already has a diode, from global routing or an earlier round,
# gets a buffer beside it instead: on the sixth pass, each of the 11 nets left
# after the second round had a diode beside the pin, and the checker still
# counted no diffusion on the met1 piece at the gate (840 against 400 at
# output_stage.y_i[11]_reg/D, whose net runs 172 um on met1). The buffer takes
# the gate off the long wire, whose piece then ends at the buffer's input, with
# 3.4 times the gate area of a scan flip-flop's D input (0.495 against
# 0.144 um2), so the ratio falls below the limit whatever layer the router
# joins a diode by. A trial of this as a third round on the sixth pass's final
# database took the 11 nets to none and left one new net of that round's own
# slew repair over the limit; in the last round a diode has no later round to
# be checked by, so every pin there gets a buffer
set antenna_buffer_cell sky130_fd_sc_hd__buf_6
set last_round [expr {[file tail $stage] eq "6_eco4"}]
foreach pin [antenna_pins $stage/antenna_routed.rpt] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "antenna report names $pin, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "antenna report names $pin, which is not a connected pin"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set earlier_diode 0
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            set earlier_diode 1
        }
    }
    if {$earlier_diode || $last_round} {
        insert_buffer -buffer_cell $antenna_buffer_cell \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name antenna_buffer_[file tail $stage]_ -net_name antenna_input_[file tail $stage]_
        incr antenna_buffers
        continue
    }
    set diode [odb::dbInst_create $block $diode_master antenna_[file tail $stage]_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
}
utl::report "antenna nets on the routed wires: $antenna_nets, diodes added: $diodes, buffers added: $antenna_buffers"
if {$antenna_nets > 0 && $diodes + $antenna_buffers == 0} {
    error "check_antennas found $antenna_nets nets, but its report names no violated pin"
}

set clock_limit 0.22
set resized 0
set left 0
foreach {net pins} [slow_clock_pins $clock_limit] {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$driver_inst getMaster] getName]
    if {[dict exists $next_size $master]} {
        $driver_inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr resized
    } else {
        utl::warn FLW 12 "[llength $pins] clock pins of $net over $clock_limit ns behind [$driver_inst getName] ($master), which has no larger size"
        incr left
    }
}
utl::report "clock drivers resized for slew: $resized, slow clock nets left: $left"

# clock cell inputs slower than 0.6 ns at ss
# slow_clock_pins judges register clock pins only; on the final layout of
# release 1.2's first run a clkbuf_1 offset cell (ram1_trim1_delay1) drove the
# cap_obs1 row's repeater with 0.77 ns at ss against the 0.75 ns limit. The
# driver of each clock buffer, inverter or gate input over 0.6 ns at ss is
# sized up; the next round measures the offset groups again
set cell_limit 0.6
set cell_resized 0
set cell_left 0
set slow_drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *sdlclkp* [$master getName]])
            || [$inst getFirstOutput] eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $cell_limit} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set slow_drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
}
dict for {name driver_inst} $slow_drivers {
    set master [[$driver_inst getMaster] getName]
    if {[dict exists $next_size $master]} {
        $driver_inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
        incr cell_resized
    } else {
        utl::warn FLW 14 "a clock cell input behind $name ($master) is over $cell_limit ns at ss, and $master has no larger size"
        incr cell_left
    }
}
utl::report "clock cell drivers resized for slew: $cell_resized, left: $cell_left"

# the slew target is the constraints' 0.75 ns limit less repair's 10% margin. On
# the global route of a5e63b4, net6969 (wire6979, a buf_12 above tap 1's gain
# SRAM, to _128188_ below it) ran 1,521 um round the macro against 453 um
# straight, and the eighth pass's final extraction put 0.78 ns of slew on its
# load and the 12 diodes that global routing had added; four rounds of repair
# left it, since the net's estimate runs straight through the macro.
# A net over the limit itself gets the buffer from a route 1.25 times the
# distance: on the final layout of release 1.2's first run, net16032 (a slew
# buffer of the first round above the gain row, driving six reset tree buffers
# above and below it) ran 1,094 um against 730 um, and three rounds of repair
# left 1.25 ns of slew at ss on its loads
set detour_buffers 0
foreach detour [detour_nets 0.675 2.0 0.75 1.25] {
    lassign $detour net loads x y
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name detour_buffer_[file tail $stage]_ -net_name detour_[file tail $stage]_
    incr detour_buffers
}
utl::report "nets round a macro given a buffer halfway along their route: $detour_buffers"

# SRAM outputs near their capacitance limit on the extracted wires
# predistorter.tap[1].gain.u_macro/dout0[0] drove 28.36 fF against its
# 27.56 fF Liberty limit in the sign-off's extraction at ss, in the eighth pass
# and in the run of a5e63b4, while this stage's extraction put it just under the
# limit and four rounds of repair, whose estimate of the net is lighter, left
# it. A macro cannot be sized up, so each SRAM output whose extracted load is
# over 90% of its limit gets a buffer beside it that drives the net's loads
proc sram_outputs_near_limit {share} {
    # the macro's Liberty gives its output buses one limit, in pF
    set f [open $::env(SRAM_LIB)]
    set limits [lsort -unique [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read $f]]]
    close $f
    set limits [lsearch -all -inline -not -regexp $limits {^max_capacitance}]
    if {[llength $limits] != 1} {
        error "$::env(SRAM_LIB): expected one output capacitance limit, found: $limits"
    }
    set limit [expr {[lindex $limits 0] * 1e-12}]
    array set keys {-scene ss}
    set scene [sta::parse_scene_or_default keys]
    set over {}
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        incr count
        if {[$net capacitance $scene max] > $share * $limit} {
            lappend over $pin
        }
    }
    if {$count == 0} {
        error "no connected SRAM output found"
    }
    utl::report [format "SRAM outputs: %d connected, %d over %.0f%% of the %.2f fF limit at ss" \
        $count [llength $over] [expr {$share * 100}] [expr {$limit * 1e15}]]
    return $over
}
set cap_buffers 0
foreach pin [sram_outputs_near_limit 0.9] {
    set iterm [sta::sta_to_db_pin $pin]
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
            lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
    }
    if {[llength [[$iterm getNet] getBTerms]] || ![llength $loads]} {
        error "[get_full_name $pin]: near its capacitance limit on a net with a port or no load"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name output_buffer_[file tail $stage]_ -net_name output_load_[file tail $stage]_
    utl::report "[get_full_name $pin]: buffer beside the pin"
    incr cap_buffers
}
utl::report "SRAM outputs near their capacitance limit given a buffer beside them: $cap_buffers"

# placement estimates under the extracted parasitics, so that the nets that repair
# adds are judged by their length: without them repair judged its new nets by a
# wire-load model and left a clkbuf_1 driving 800 um (2.96 ns of slew on the final
# layout of the run of 00b7ee8). The extraction is read again over the estimates
estimate_parasitics -placement
read_spef -corner ss $stage/routed_ss.spef
read_spef -corner ff $stage/routed_ff.spef

# the test controls are freed while slews and capacitances are repaired, since
# repair leaves constant nets alone: the scan enable nets, constant in func, kept
# 0.92 ns of extracted slew at their scan pins and diodes on the sixth pass
free_test_controls
repair_design -slew_margin 10 -cap_margin 10
hold_test_controls
# setup margin: in the run of the commit a5e63b4 the fourth round's repair ended
# at +0.028 ns on its estimates, and on the working build of that commit the
# extraction of the final layout read -0.02 ns (access_rdata[1]_reg, and the
# recovery check at farrow.acc[11]_reg); the new routes of the nets that a round
# changes cost up to about 0.05 ns against their estimate, so each round repairs
# to 0.08 ns
# the third and fourth rounds only size cells and swap pins: in a trial from the
# eleventh pass's detailed route with the entry trims, the third round's
# rebuffering stopped on RSZ-0074 at farrow.step[0], whose global route in the
# incremental session reached one of its four pins, after its offset trims had
# left 11 endpoints up to 0.042 ns short of the 0.08 ns margin; the buffers of
# the first two rounds (12 and 3 in the twelfth pass) are where rebuffering is
# needed
set setup_moves {}
if {[file tail $stage] in {6_eco3 6_eco4}} {
    set setup_moves {-sequence sizeup,swap}
}
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 0.08 {*}$setup_moves
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal

# legalize only what repair added or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$master eq [[$inst getMaster] getName] && $status ni {LOCKED FIRM COVER}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# routes of the nets whose cells were added, resized, moved or rewired (a pin moved
# to a net that repair added) are taken away, and those nets are routed again
set changed {}
set changed_cells 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same 0
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status nets
        set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
                        && $nets eq [pin_nets $inst]}]
    }
    if {!$same} {
        incr changed_cells
        lappend changed_insts $inst
    }
}

# the router picks pin access for whole runs of abutting cells in a row, so a cell
# that abuts a changed one may lose the access point that its old route ends on
# (DRT-1231): the nets of the cells abutting a changed cell are routed again too
proc row_key {inst} {
    return [[$inst getBBox] yMin]
}
set rows {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        dict lappend rows [row_key $inst] $inst
    }
}
set neighbours {}
foreach inst $changed_insts {
    set box [$inst getBBox]
    if {![dict exists $rows [row_key $inst]]} {
        continue
    }
    foreach other [dict get $rows [row_key $inst]] {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] && [$other_box xMax] >= [$box xMin] && $other ne $inst} {
            dict set neighbours [$other getName] $other
        }
    }
}
proc mark_nets {inst} {
    global changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach inst $changed_insts {
    mark_nets $inst
}
foreach inst [dict values $neighbours] {
    mark_nets $inst
}
# trunk nets
# the router, given a trunk net's old wide wires to repair around changed cells,
# left it open: with the clock_trunk rule it stopped on DRT-0206 (the run of
# 00b7ee8), and without the rule it cut 62 um out of the south-west trunk net15954
# in the first round of the tenth pass and named no error, which the sign-off's
# routing, lvs and parasitics checks then failed. Each round takes every trunk
# net's route away and the router routes it afresh along its guides with its rule,
# as the first detailed route did, so no round repairs an old trunk wire
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set changed [$net getName] $net
        incr trunk_nets
    }
}
utl::report "trunk nets routed again with their rule: $trunk_nets"
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {$removed > 0} {
    error "repair removed $removed cells, whose nets this stage does not route again"
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "cells added, resized, moved or rewired: $changed_cells, cells abutting them: [dict size $neighbours], nets routed again: [dict size $changed]"
# a GCell at an SRAM pin has no capacity on the pin's layer, so a net rerouted there
# counts as overflow and stops the incremental route (GRT-0232 in the fourth pass);
# the detailed router reaches the pin, and its violation count decides
global_route -end_incremental -allow_congestion -congestion_report_file $stage/congestion.rpt
utl::teeFileEnd

global_connect
source $::env(FLOW_DIR)/eco_route.tcl

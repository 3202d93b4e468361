set group_root sky130_fd_sc_hd__buf_16
# the last two are for a clkinv_16's 38 fF input, where clkbuf_1 added 0.52 ns
# at ss and buf_4 0.28 ns
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_4}
set offset_tolerance 0.05e-9

# balance cells and their delay at ss into a tree buffer's input, rounded up
# so that a padded subtree does not pass the latest register
set balance_cells {
    sky130_fd_sc_hd__clkbuf_2 0.30e-9
    sky130_fd_sc_hd__dlymetal6s2s_1 0.40e-9
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.52e-9
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.68e-9
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.00e-9
}
set parasitics_stale 1

# new nets have no parasitics until they are estimated again
proc refresh_parasitics {} {
    if {$::parasitics_stale} {
        estimate_parasitics -placement
        set ::parasitics_stale 0
    }
}

# clock arrival of a pin at one corner, midway between early and late
proc arrival_at {pin clock corner} {
    refresh_parasitics
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [dict get $times $clock $corner]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms clock corner} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival_at [sta_pin $iterm] $clock $corner]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# mean register arrival of each clock, leaving out the given instances
proc register_means {corner skip} {
    refresh_parasitics
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set total 0.0
        set count 0
        dict for {pin corners} $pins {
            if {[[sta::sta_to_db_inst [$pin instance]] getName] in $skip} continue
            set total [expr {$total + [dict get $corners $corner]}]
            incr count
        }
        if {$count} {
            dict set sums $clock [expr {$total / $count}]
        }
    }
    return $sums
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# put a cell between a driver's input and its present net
proc insert_before {driver cell name} {
    set block [ord::get_db_block]
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $upstream
    [$inst findITerm X] connect $net
    $input connect $net
    lassign [$driver getLocation] x y
    place_at $inst [expr {$x - 4000}] $y
    set ::parasitics_stale 1
    return $inst
}

proc remove_before {driver} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set inst [[$net getFirstOutput] getInst]
    set upstream [[$inst findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input connect $upstream
    set ::parasitics_stale 1
}

# an offset group hangs on a root buffer of its own, and the tree builder
# gives it a branch of its own below that buffer
proc start_group {name sinks upstream {master ""}} {
    global group_root
    if {$master eq ""} {
        set master $group_root
    }
    set block [ord::get_db_block]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_root]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$root findITerm A] connect $upstream
    [$root getFirstOutput] connect $net
    set x 0
    set y 0
    foreach iterm $sinks {
        $iterm connect $net
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    place_at $root [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    set ::parasitics_stale 1
    return $net
}

# register arrivals below a clock net, and the buffers and inverters on the way, as
# {arrivals children} with a child {instance arrivals children}
proc subtree {net arrivals} {
    set times {}
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output NULL
        if {[regexp {__(clk)?buf_|__clkdlybuf|__dlymetal|__dlygate} $master]} {
            set output [$inst findITerm X]
        } elseif {[string match *__clkinv_* $master]} {
            set output [$inst findITerm Y]
        } elseif {[string match *sdlclkp* $master]} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lassign [subtree [$output getNet] $arrivals] below grandchildren
            lappend children [list $inst $below $grandchildren]
            lappend times {*}$below
        } elseif {[dict exists $arrivals [$inst getName]/[[$iterm getMTerm] getName]]} {
            lappend times [dict get $arrivals [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [list $times $children]
}

# register clock pin arrivals at one corner, leaving out the given instances
proc register_arrivals {corner skip} {
    refresh_parasitics
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            if {$name ni $skip} {
                dict set arrivals $name/[[[sta::sta_to_db_pin $pin] getMTerm] getName] [dict get $corners $corner]
            }
        }
    }
    return $arrivals
}

# delay cells in front of the highest subtrees whose sinks all fit the window
# below the latest sink, leaving the rest of the tree alone. A subtree that
# needs more than the largest cell takes that one and waits for the next pass.
# No cell goes in front of an inverter: its 38 fF input made a delay cell up
# to 0.26 ns slower than the table, and one region passed the latest sink.
proc balance_tree {net window arrivals prefix} {
    global balance_cells
    lassign [subtree $net $arrivals] times children
    set latest [tcl::mathfunc::max {*}$times]
    set floor [expr {$latest - $window}]
    set count 0
    while {[llength $children]} {
        set children [lassign $children node]
        lassign $node inst below grandchildren
        if {![llength $below] || [tcl::mathfunc::min {*}$below] >= $floor} continue
        set need [expr {$floor - [tcl::mathfunc::min {*}$below]}]
        set room [expr {$latest - [tcl::mathfunc::max {*}$below]}]
        set chosen ""
        foreach {cell delay} $balance_cells {
            if {$delay >= $need && $delay <= $room} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq "" && $need > $delay && $room >= $delay} {
            set chosen $cell
        }
        if {$chosen ne "" && [$inst findITerm A] ne "NULL" && ![string match *__clkinv_* [[$inst getMaster] getName]]} {
            insert_before $inst $chosen ${prefix}_delay$count
            incr count
        } else {
            lappend children {*}$grandchildren
        }
    }
    return $count
}

# the cell that a group root drives, or the root when it drives more than one
proc behind {root} {
    set loads {}
    foreach iterm [[[$root getFirstOutput] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] findITerm A] ne "NULL"} {
        return [lindex $loads 0]
    }
    return $root
}

# delay cells go in front of each cluster's driver, largest first, until its
# sinks arrive within the tolerance of the target; every cluster takes one step
# a round, so parasitics are estimated once a round
proc tune_offsets {clusters corner} {
    global delay_cells offset_tolerance
    for {set round 0} {$round < 16} {incr round} {
        set open 0
        set measured {}
        foreach cluster $clusters {
            if {![dict get $cluster done]} {
                dict set cluster reached [mean_arrival [dict get $cluster sinks] [dict get $cluster clock] $corner]
            }
            lappend measured $cluster
        }
        set tuned {}
        foreach cluster $measured {
            if {[dict get $cluster done]} {
                lappend tuned $cluster
                continue
            }
            set driver [dict get $cluster driver]
            set target [dict get $cluster target]
            set reached [dict get $cluster reached]
            # with the last cell, an overshoot nearer the target than the
            # shortfall before it is kept
            set last [expr {[dict get $cluster level] == [llength $delay_cells] - 1}]
            if {$reached > $target + $offset_tolerance} {
                if {[dict get $cluster added] && $last && $reached - $target < $target - [dict get $cluster before]} {
                    dict set cluster done 1
                } elseif {[dict get $cluster added]} {
                    remove_before $driver
                    dict incr cluster count -1
                    dict set cluster added 0
                    dict incr cluster level
                    incr open
                } else {
                    dict set cluster done 1
                }
            } elseif {$target - $reached > $offset_tolerance && [dict get $cluster level] < [llength $delay_cells]} {
                set cell [lindex $delay_cells [dict get $cluster level]]
                insert_before $driver $cell [dict get $cluster name]_delay[dict get $cluster count]
                dict set cluster before $reached
                dict incr cluster count
                dict set cluster added 1
                incr open
            } else {
                dict set cluster done 1
            }
            lappend tuned $cluster
        }
        set clusters $tuned
        utl::report "offset round $round: $open clusters changed"
        if {!$open} break
    }
    foreach cluster $clusters {
        utl::report [format "%s: %d sinks, %d delay cells, %.3f ns against %.3f ns" \
            [dict get $cluster name] [llength [dict get $cluster sinks]] \
            [dict get $cluster count] [expr {[dict get $cluster reached] * 1e9}] [expr {[dict get $cluster target] * 1e9}]]
    }
}

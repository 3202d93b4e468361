foreach name {DATABASE CORNER LIBERTY SRAM_LIB SDC FLOW_DIR RESULTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {DATABASE LIBERTY SRAM_LIB SDC} {
    if {![file exists $::env($name)]} {
        error "$name: no file $::env($name)"
    }
}

# design, one corner
read_db $::env(DATABASE)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)

# constraints after the tree
# the clk_cfg divider is outside the block, so the generated clock's missing source
# path (STA-1062) is expected. Any other warning stops the report.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line] && ![string match "*STA-1062*" $line]} {
        error "$::env(SDC): $line"
    }
}

# parasitics
# common.tcl also defines the ss and ff corners, so only its wire RC proc is taken from it
# extraction writes its SPEF beside the results and reads it back, so that every arrival
# comes from the same file that is kept
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    if {![file exists $::env(RCX_RULES)]} {
        error "RCX_RULES: no file $::env(RCX_RULES)"
    }
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(RESULTS)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted $::env(RCX_RULES)"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "SPEF: no file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "spef $::env(SPEF)"
} else {
    set common [open $::env(FLOW_DIR)/common.tcl]
    set text [read $common]
    close $common
    if {![regexp {proc set_wire_parasitics \{\} \{.*?\n\}} $text wire_rc]} {
        error "no set_wire_parasitics in $::env(FLOW_DIR)/common.tcl"
    }
    eval $wire_rc
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "estimated placement"
}

set results [open $::env(RESULTS) w]
proc record {args} {
    puts $::results [join $args " "]
}
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# one corner per session, so every arrival has a single value
proc arrival {corners} {
    if {[dict size $corners] != 1} {
        error "arrival at [dict size $corners] corners"
    }
    return [lindex [dict values $corners] 0]
}

record corner $::env(CORNER) [file rootname [file tail $::env(LIBERTY)]]
record parasitics {*}$parasitics

# register arrivals, midway between early and late
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_clock {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set register_clock [get_full_name [$pin instance]] [list $clock [arrival $corners] $pin]
    }
}

# advance group
# synthesis names the adv flip-flop after the unit that its output feeds, so it is
# matched in any unit. ADVANCE_MEMBERS replaces the whole list, to show the report
# failing on a group that matches nothing.
set advance_members {
    acc {^farrow\.acc\[[0-9]+\]_reg$}
    mu {^farrow\.mu\[[0-9]+\]_reg$}
    mu_square {^farrow\.mu_square\[[0-9]+\]_reg$}
    adv {^[a-z_]+\.adv_reg$}
}
if {[info exists ::env(ADVANCE_MEMBERS)] && $::env(ADVANCE_MEMBERS) ne ""} {
    set advance_members $::env(ADVANCE_MEMBERS)
}
set advance {}
foreach {label pattern} $advance_members {
    set count 0
    if {[dict exists $latencies clk_core]} {
        dict for {pin corners} [dict get $latencies clk_core] {
            set name [get_full_name [$pin instance]]
            if {[regexp $pattern $name]} {
                dict set advance $name [arrival $corners]
                incr count
            }
        }
    }
    record pattern advance $label $count
}

# insertion delay
foreach clock {clk_core clk_cfg clk_chip clk_obs} {
    set latest ""
    set count 0
    if {[dict exists $latencies $clock]} {
        dict for {pin corners} [dict get $latencies $clock] {
            set time [arrival $corners]
            if {$latest eq "" || $time > $latest} {
                set latest $time
                set latest_pin [get_full_name $pin]
            }
            incr count
        }
    }
    if {$count} {
        record insertion $clock $count [ns $latest] $latest_pin
    } else {
        record insertion $clock 0
    }
}

# skew groups and the clk_core mean
# clk_cfg is balanced to clk_core, so both form one group
set core_sum 0.0
set core_count 0
foreach {group clocks} {core {clk_core clk_cfg} chip clk_chip obs clk_obs} {
    set count 0
    foreach clock $clocks {
        if {![dict exists $latencies $clock]} continue
        dict for {pin corners} [dict get $latencies $clock] {
            if {[dict exists $advance [get_full_name [$pin instance]]]} continue
            set time [arrival $corners]
            if {!$count || $time < $earliest} {
                set earliest $time
                set earliest_pin [get_full_name $pin]
            }
            if {!$count || $time > $latest} {
                set latest $time
                set latest_pin [get_full_name $pin]
            }
            incr count
            if {$clock eq "clk_core"} {
                set core_sum [expr {$core_sum + $time}]
                incr core_count
            }
        }
    }
    if {$count} {
        record spread $group $count [ns $earliest] $earliest_pin [ns $latest] $latest_pin
    } else {
        record spread $group 0
    }
}
if {$core_count} {
    record mean clk_core $core_count [ns [expr {$core_sum / $core_count}]]
} else {
    record mean clk_core 0
}

# offset members
set rams [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set rams [lsearch -all -inline -glob [lmap ram $rams {get_full_name $ram}] *u_macro]
record pattern ram macros [llength $rams]
set ram_arrival {}
foreach name $rams {
    foreach port {clk0 clk1} {
        set pin [get_pins $name/$port]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times clk_core]} {
            record problem no clk_core arrival at $name/$port
            continue
        }
        set time [arrival [dict get $times clk_core]]
        dict set ram_arrival $name/$port $time
        record member ram $name/$port [ns $time]
    }
}
dict for {name time} $advance {
    record member advance $name [ns $time]
}

# SRAM read data captures
# the SRAM output holds for a fixed time after its own rising edge, and the Liberty view
# has no arc for it, so every register behind the data outputs is paired with the clock
# pin of its port
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set captures {}
set capture_register {}
foreach name $rams {
    foreach port {0 1} {
        set outputs [get_pins $name/dout$port*]
        if {![llength $outputs]} {
            error "$name has no dout$port pins"
        }
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            set end_name [get_full_name $end]
            set register [get_full_name [$end instance]]
            # antenna diodes end the fanout search but hold no data
            if {[string match "sky130_fd_sc_hd__diode*" [get_property [$end instance] ref_name]]} {
                continue
            }
            if {![dict exists $data_pins $end_name] || ![dict exists $register_clock $register]} {
                record problem $end_name behind $name/dout$port is no clocked register input
                continue
            }
            dict lappend captures $end_name $name/clk$port
            dict set capture_register $end_name $register
        }
    }
}

# flip-flop hold time at the corner, the larger of rise and fall
set hold {}
if {[dict size $captures]} {
    set ends [find_timing_paths -path_delay min -to [get_pins [dict keys $captures]] \
        -unique_edges_to_endpoint -endpoint_path_count 2 -group_path_count 1000000]
    foreach end $ends {
        if {![$end is_check]} continue
        set end_name [get_full_name [$end pin]]
        set margin [$end margin]
        if {![dict exists $hold $end_name] || $margin > [dict get $hold $end_name]} {
            dict set hold $end_name $margin
        }
    }
}
set unchecked {}
dict for {end_name sources} $captures {
    lassign [dict get $register_clock [dict get $capture_register $end_name]] clock time
    if {![dict exists $hold $end_name]} {
        record problem no hold check at $end_name
        continue
    }
    foreach source [lsort -unique $sources] {
        if {![dict exists $ram_arrival $source]} {
            dict incr unchecked $source
            continue
        }
        record capture $end_name $clock [ns $time] $source [ns [dict get $ram_arrival $source]] \
            [ns [dict get $hold $end_name]]
    }
}
dict for {source count} $unchecked {
    record problem $count registers behind $source not checked
}

# hold repair cells against the logic cells
set prefix hold
if {[info exists ::env(HOLD_PREFIX)] && $::env(HOLD_PREFIX) ne ""} {
    set prefix $::env(HOLD_PREFIX)
}
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${prefix}\[0-9\]+$" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
record hold_cells $prefix $hold_count [format %.2f $hold_area] [format %.2f $cell_area]

# starting utilization, all instances over the core
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne ""} {
    if {![file exists $::env(FLOORPLAN)]} {
        error "FLOORPLAN: no file $::env(FLOORPLAN)"
    }
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $::env(FLOORPLAN)
    set block [[$floorplan getChip] getBlock]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    record utilization [format %.2f [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]
}

record end
close $results

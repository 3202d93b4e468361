read_db $::env(STAGE_DIR)/tree.odb
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tree_sdc.tcl
read_tree_sdc $::env(SDC)
set_wire_parasitics
source $::env(FLOW_DIR)/clock_offsets.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# offset group members, left without a clock by the tree stage
set ram_sinks {}
set advance_sinks {}
set advance_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend ram_sinks [$inst findITerm clk0] [$inst findITerm clk1]
    } elseif {[regexp {^farrow\.(acc|mu|mu_square)\\?\[[0-9]+\\?\]_reg$|^[a-z]+\.adv_reg$} $name]} {
        lappend advance_sinks [$inst findITerm CLK]
        lappend advance_names $name
    }
}
foreach iterm [concat $ram_sinks $advance_sinks] {
    if {[$iterm getNet] ne "NULL"} {
        error "[[$iterm getInst] getName] is already clocked"
    }
}

# offset branches
# each group root hangs on the near port buffer beside the near region roots, so
# the offsets share the pin's buffer with the tree
set trunk_net [$block findNet clk_core_near]
set advance_net [start_group advance $advance_sinks $trunk_net]
clock_tree_synthesis -clk_nets [list [$advance_net getName]] \
    -root_buf sky130_fd_sc_hd__buf_16 \
    -buf_list {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} \
    -apply_ndr none -dont_use_dummy_load
# clock net repair with no length limit: the tree builder's repair of long
# wires also took the trunks, which run from the roots by the pin since the
# tree stage, and put buf_16 stages on the mapper gate's and the south-west
# region's trunks (2 and 3 cells), which made those branches 0.4 to 0.55 ns
# later at ss on the placement of 317850c; the routed repair rounds give a slow
# trunk one buffer halfway instead. The repair stays in the script, since
# insert_buffer below stops on the estimator's state without it (EST-0104)
repair_clock_nets -max_wire_length 100000

# advance leaves
# the tree builder's H-tree hung five advance registers on one buf_16 leaf
# across 650 um (clknet_3_0__leaf_advance_clk, x 621 to 1275 um on the
# placement of the commit a5e63b4), and the extraction of the eighth pass's
# final layout put 186.8 ps of slew at tt on its far pins against the 150 ps
# limit; the routed repair had no larger driver to give it (FLW-0012). A leaf
# whose sinks span more than 250 um in x is cut at its widest gap, and the far
# part gets a copy of the leaf driver on the same input net, so every register
# keeps the tree's buffer depth; each driver goes to the middle of its part
proc split_leaf {net limit} {
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    if {[llength $sinks] < 2 || [lindex $sinks end 0] - [lindex $sinks 0 0] <= $limit} {
        return 0
    }
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
        set gap [expr {[lindex $sinks $i 0] - [lindex $sinks [expr {$i - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy getFirstOutput] connect $copy_net
    foreach sink [lrange $sinks $cut end] {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $copy_net
    }
    foreach inst [list $driver $copy] part [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]] {
        set xs {}
        set ys {}
        foreach sink $part {
            lappend xs [lindex $sink 0]
            lappend ys [lindex $sink 1]
        }
        place_at $inst [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
    utl::report [format "advance leaf %s: %d sinks over %.0f um cut at a gap of %.0f um" \
        [$net getName] [llength $sinks] [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / 1000.0}] [expr {$widest / 1000.0}]]
    set ::parasitics_stale 1
    return [expr {1 + [split_leaf $net $limit] + [split_leaf $copy_net $limit]}]
}
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_.*_leaf_advance_clk$} [$net getName]]} {
        lappend leaves $net
    }
}
set splits 0
foreach net $leaves {
    incr splits [split_leaf $net 250000]
}
utl::report "advance leaves cut: $splits"

# ram rows
# one ram tree reached the 14 pins through wires of up to 1.5 mm and spread
# them by 0.38 ns at ss, and a buffer stage more made it too late for its
# offset. Each SRAM row gets a root of its own, and each pin a buffer beside
# it that can be delayed alone. With the faster tree the gain row's buffered
# branch came 0.28 ns late for its offset, so the root by the pin and the
# repeater in the row are a pair of inverters, as on the far trunks.
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set ram_rows {}
foreach iterm $ram_sinks {
    dict lappend ram_rows [[[$iterm getInst] getBBox] yMin] $iterm
}
set ram_roots {}
dict for {row sinks} $ram_rows {
    set name ram[llength $ram_roots]
    set net [start_group $name $sinks $trunk_net sky130_fd_sc_hd__clkinv_16]
    lappend ram_roots [[$net getFirstOutput] getInst]
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
        # buf_12, since an SRAM whose pins face the die edge has no row beside
        # them, and its buf_8 leaf legalized 420 um away left 153 ps at tt
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [sta_pin $iterm] \
            -location [list [lindex $xs end] [lindex $ys end]] -buffer_name ram_leaf_buffer -net_name ram_leaf
    }

    # a repeater in the middle of the row, since a root by the pin driving the
    # whole row left 1.6 ns of slew at the far leaves. A row wider than 1 mm is cut
    # in two halves by x, each with a repeater of its own: the gain row's single
    # repeater drove 2.2 mm of wire, and the extraction of the sixth pass's final
    # layout put 0.95 ns of slew on its far leaf (tap 0's clk0), which also made
    # that pin the latest of the group
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list $x $y $iterm]
        }
    }
    set leaves [lsort -integer -index 0 $leaves]
    set span [expr {[lindex $leaves end 0] - [lindex $leaves 0 0]}]
    # The two repeaters hang on a buffer at the middle of the row, so that the
    # root by the pin drives one load at the row as before: with the root driving
    # both repeaters, the north row's west repeater, 2 mm from the root, had
    # 1.53 ns of slew at ss on a routed trial
    # The row driver is an inverter behind a second inverter halfway along the
    # trunk from the pin, which keeps the branch's polarity: on 8ee406f the
    # gain row's row driver was a clkbuf_16 at the end of a 2.6 mm trunk from
    # its root by the pin, with 0.889 ns of slew at ss on its input against the
    # 0.75 ns limit, and the row came 0.14 ns late for its offset with no delay
    # cell in front. On that layout's tree stage, the inverter pair made the
    # gain row's pins 0.127 ns earlier and the row driver's input slew
    # 0.36 ns on placement estimates
    set repeater_input $net
    if {$span > 1000000 && [llength $leaves] > 1} {
        set half [expr {[llength $leaves] / 2}]
        set parts [list "" [lrange $leaves 0 [expr {$half - 1}]] _east [lrange $leaves $half end]]
        set row_x [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2}]
        set row_y [expr {([lindex $leaves 0 1] + [lindex $leaves end 1]) / 2}]
        set pin [[$block findBTerm clk_core] getBBox]
        set trunk_inverter [odb::dbInst_create $block $inverter ${name}_trunk_inverter]
        set trunk [odb::dbNet_create $block ${name}_trunk_half]
        $trunk setSigType CLOCK
        [$trunk_inverter findITerm A] connect $net
        [$trunk_inverter findITerm Y] connect $trunk
        place_at $trunk_inverter [expr {(([$pin xMin] + [$pin xMax]) / 2 + $row_x) / 2}] \
            [expr {([$pin yMin] + $row_y) / 2}]
        set row_driver [odb::dbInst_create $block $inverter ${name}_row_driver]
        set repeater_input [odb::dbNet_create $block ${name}_split]
        $repeater_input setSigType CLOCK
        [$row_driver findITerm A] connect $trunk
        [$row_driver findITerm Y] connect $repeater_input
        place_at $row_driver $row_x $row_y
    } else {
        set parts [list "" $leaves]
    }
    foreach {suffix part} $parts {
        set repeater [odb::dbInst_create $block $inverter ${name}${suffix}_repeater]
        set row_net [odb::dbNet_create $block ${name}${suffix}_row]
        $row_net setSigType CLOCK
        set part_xs {}
        set part_ys {}
        foreach leaf $part {
            lassign $leaf x y iterm
            $iterm disconnect
            $iterm connect $row_net
            lappend part_xs $x
            lappend part_ys $y
        }
        [$repeater findITerm A] connect $repeater_input
        [$repeater findITerm Y] connect $row_net
        place_at $repeater [expr {([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$part_ys] + [tcl::mathfunc::max {*}$part_ys]) / 2}]
    }
    set parasitics_stale 1
}

# group roots by the pin
# the tree builder moves a root to the middle of its sinks; back by the pin
# beside the band roots, each drives a trunk of its own
set pin [[$block findBTerm clk_core] getBBox]
set y [expr {[$pin yMin] - 30000}]
foreach root [concat $ram_roots [$block findInst advance_root]] {
    place_at $root [expr {([$pin xMin] + [$pin xMax]) / 2 - 35000}] $y
    set y [expr {$y - 10000}]
}
detailed_placement
set parasitics_stale 1

# skew
# the band trees spread by 0.55 to 0.62 ns at ss and the pins of a ram row by
# up to 0.3 ns, so early subtrees get a delay cell in front until every sink
# lies within the window
# The window is 0.35 ns: the sixth pass balanced within 0.5 ns on this
# estimate, and the extraction of its final layout spread the clk_core
# registers without an offset by 0.73 ns at ss against the 0.6 ns target
set band_window 0.35e-9
for {set pass 0} {$pass < 3} {incr pass} {
    set added [balance_tree [[$block findBTerm clk_core] getNet] $band_window [register_arrivals ss $advance_names] balance$pass]
    set ram_arrivals {}
    foreach iterm $ram_sinks {
        dict set ram_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [arrival_at [sta_pin $iterm] clk_core ss]
    }
    foreach root $ram_roots {
        incr added [balance_tree [[$root getFirstOutput] getNet] 0.15e-9 $ram_arrivals [$root getName]_balance$pass]
    }
    utl::report "balance pass $pass: $added delay cells"
    detailed_placement
    set parasitics_stale 1
}

# scheduled offsets at ss, and clk_cfg balanced to clk_core
set means [register_means ss $advance_names]
set core_mean [dict get $means clk_core]
utl::report [format "clk_core mean arrival %.3f ns, clk_cfg %.3f ns" [expr {$core_mean * 1e9}] [expr {[dict get $means clk_cfg] * 1e9}]]
set block [ord::get_db_block]
set cfg_sinks {}
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_cfg]] {
    lappend cfg_sinks [sta::sta_to_db_pin $pin]
}
set cfg_buffer [[lindex [[[$block findBTerm clk_cfg] getNet] getITerms] 0] getInst]
set clusters {}
# targets at ss on placement parasitics: the plan plus the bias that the sixth
# pass's extraction of its final layout showed against this stage's estimate.
# The extraction put the register mean 0.24 ns earlier than the estimate
# (3.205 against 3.441 ns), while the ram pins kept their estimated arrival,
# so the ram offsets came out 0.19 ns short on average (0.29 against 0.48 ns,
# tap 0's clk0 apart), the advance group 0.08 ns short (0.74 against 0.82 ns),
# and the clk_cfg registers 0.155 ns later against clk_core than estimated
# (0.388 against 0.233 ns). Each target here is moved by that bias
set ram_target [expr {0.50e-9 + 0.19e-9}]
set advance_target [expr {0.80e-9 + 0.08e-9}]
set cfg_target 0.155e-9
# the delay cells go behind each group root, because a cell in front of it
# takes 11 fF off the port buffer and moved the clk_core mean by 0.08 ns
set groups [list advance $advance_sinks [behind [$block findInst advance_root]] $advance_target clk_core \
    cfg_balance $cfg_sinks $cfg_buffer $cfg_target clk_cfg]
foreach root $ram_roots sinks [dict values $ram_rows] {
    # a target for each row, the plan plus the row's own bias from the ninth
    # pass's extraction (0.196, 0.094 and 0.364 ns), was tried on the tenth
    # pass and spread the 14 pins from 0.226 to 0.833 ns at ss (0.285 to
    # 0.690 ns before); cap_obs1's row moved 0.46 ns where the estimate had
    # moved it 0.18 ns. Every row has the one bias again
    lappend groups [regsub {_root$} [$root getName] {}] $sinks [behind $root] $ram_target clk_core
}
foreach {name sinks driver offset clock} $groups {
    lappend clusters [dict create name $name driver $driver sinks $sinks offset $offset \
        target [expr {$core_mean - $offset}] clock $clock level 0 count 0 added 0 done 0]
}
tune_offsets $clusters ss

# trunk repeaters
# a ram root by the pin drives its trunk of up to 2.6 mm, and where the row's
# delay cells stand at the far end the trunk ends on a delay cell's small input.
# The north row's trunk (1.67 mm from ram0_root to ram0_delay0, a clkbuf_1) took
# 55 antenna diodes at global route, was routed 414 um on met2 and 202 um on met1
# in the tenth pass (met3 and met4 only in the ninth), and the extraction of its
# final layout put 0.78 ns of slew at ss on its 56 load pins. A trunk longer than
# 800 um gets a clkbuf_16 halfway, which halves the wire behind each driver; the
# trims below take the delay it adds off the row's delay cells. A wide row's
# trunk has its inverter halfway already (ram rows above)
set trunk_repeaters 0
foreach root $ram_roots {
    set net [[$root getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    if {[string match *_trunk_inverter [[$load getInst] getName]]} {
        continue
    }
    lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
    lassign [$load getAvgXY] found load_x load_y
    if {abs($load_x - $root_x) + abs($load_y - $root_y) <= 800000} {
        continue
    }
    set name [regsub {_root$} [$root getName] {}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_trunk_repeater]
    set far_net [odb::dbNet_create $block ${name}_trunk]
    $far_net setSigType CLOCK
    $load disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    $load connect $far_net
    place_at $repeater [expr {($root_x + $load_x) / 2}] [expr {($root_y + $load_y) / 2}]
    incr trunk_repeaters
    set parasitics_stale 1
}
utl::report "trunk repeaters: $trunk_repeaters"

# legalization moves the new cells, so the groups are measured and trimmed
# again, up to three times. A group that legalization made late first loses the
# delay cell in front of its driver, since a trim only adds cells (cfg_balance
# went from 3.479 to 3.651 ns against 3.441 ns on the sixth pass)
for {set trim 0} {$trim < 3} {incr trim} {
    detailed_placement
    set parasitics_stale 1
    set core_mean [dict get [register_means ss $advance_names] clk_core]
    set trims {}
    set off 0
    foreach cluster $clusters {
        set target [expr {$core_mean - [dict get $cluster offset]}]
        set reached [mean_arrival [dict get $cluster sinks] [dict get $cluster clock] ss]
        if {abs($reached - $target) > $offset_tolerance} {
            incr off
        }
        set driver [dict get $cluster driver]
        set front [[[$driver findITerm A] getNet] getFirstOutput]
        if {$reached > $target + $offset_tolerance && $front ne "NULL"
                && [regexp {_delay[0-9]+$} [[$front getInst] getName]]} {
            remove_before $driver
        }
        dict set cluster name [dict get $cluster name]_trim$trim
        dict set cluster target $target
        dict set cluster level 0
        dict set cluster count 0
        dict set cluster added 0
        dict set cluster done 0
        lappend trims $cluster
    }
    utl::report "trim $trim: $off groups off their target"
    if {!$off} break
    tune_offsets $trims ss
}

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_cfg clk_chip clk_obs} -scenes ss
set means [register_means ss $advance_names]
utl::report [format "after legalization: clk_core %.3f ns, clk_cfg %.3f ns, ram %.3f ns, advance %.3f ns" \
    [expr {[dict get $means clk_core] * 1e9}] [expr {[dict get $means clk_cfg] * 1e9}] \
    [expr {[mean_arrival $ram_sinks clk_core ss] * 1e9}] [expr {[mean_arrival $advance_sinks clk_core ss] * 1e9}]]

write_db $::env(STAGE_DIR)/tributary.odb

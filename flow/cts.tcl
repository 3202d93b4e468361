read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)
set_wire_parasitics

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# offset groups
# synthesis names the advance flip-flop after one of the units it feeds, and
# their clock pins leave the clk_core net before the tree is built, and are
# hung on earlier points of the finished tree below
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
utl::report "ram group: [llength $ram_sinks] clock pins, advance group: [llength $advance_sinks] registers"
if {[llength $ram_sinks] != 14 || [llength $advance_sinks] != 65} {
    error "offset groups do not match the netlist"
}
foreach iterm [concat $ram_sinks $advance_sinks] {
    $iterm disconnect
}

# regions
# the gain row splits the registers into a north and a south band, and
# x = 1,200 um splits each band into a far west and a near east region. Each
# region and each clock gate gets a tree of its own, whose root sits by the pin
# and drives a trunk of its own.
set gain [[$block findInst "predistorter.tap\\\[1\\\].gain.u_macro"] getBBox]
set split [expr {([$gain yMin] + [$gain yMax]) / 2}]
set column [ord::microns_to_dbu 1200]
set port_net [[$block findBTerm clk_core] getNet]
set regions {north_west {} north_east {} south_west {} south_east {}}
set gates {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        dict set gates [string map {. _} [regsub {\.gate_cell$} [$inst getName] {}]] $iterm
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend regions [expr {$y > $split ? "north" : "south"}]_[expr {$x < $column ? "west" : "east"}] $iterm
}

# inverter pairs
# a far trunk's slew of 0.8 to 1.1 ns cost the buffer at its end 0.35 to
# 0.45 ns at ss. clkinv_16 drives the trunk faster and takes the slow edge at
# the far end better, so the far trunks are driven and ended by inverters.
# An inverter by the pin loads the port buffer with 25 fF more than a buffer,
# so the near regions keep buffers.
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set roots {}
set tree_nets {}
set inverted_nets {}
dict for {region sinks} $regions {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set net [odb::dbNet_create $block clk_core_$region]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    set far [string match *_west $region]
    set root [odb::dbInst_create $block [expr {$far ? $inverter : $buffer}] clk_core_${region}_root]
    [$root findITerm A] connect $port_net
    [$root getFirstOutput] connect $net
    $root setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $root setPlacementStatus PLACED
    lappend roots $root
    lappend tree_nets $net
    if {$far} {
        lappend inverted_nets $net
    }
    utl::report "$region: [llength $sinks] clock pins"
}

# gate roots
# an inverter by each gate takes the trunk's edge and sharpens it for the gate
set gated_nets {}
set gate_ends {}
dict for {gate iterm} $gates {
    set cell [$iterm getInst]
    lappend gated_nets [[$cell findITerm GCLK] getNet]
    set trunk [odb::dbNet_create $block clk_core_$gate]
    $trunk setSigType CLOCK
    set clock [odb::dbNet_create $block clk_core_${gate}_input]
    $clock setSigType CLOCK
    set root [odb::dbInst_create $block $inverter clk_core_${gate}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $trunk
    set end [odb::dbInst_create $block $inverter clk_core_${gate}_end]
    [$end findITerm A] connect $trunk
    [$end findITerm Y] connect $clock
    $iterm disconnect
    $iterm connect $clock
    lappend roots $root
    lappend gate_ends $end $cell
}

# trees
# buf_16 and buf_8 are 0.05 to 0.09 ns faster a stage than clkbuf_16 at ss,
# with rise and fall as close. Clusters of up to 15 sinks over 60 um took a
# level off the largest trees against the builder's own choice of 10 over
# 50 um, and 30 over 100 um left 4,700 clock pins over 150 ps at tt.
set clock_nets [concat $tree_nets $gated_nets]
foreach port {clk_cfg clk_chip clk_obs} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -root_buf sky130_fd_sc_hd__buf_16 \
    -buf_list {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} \
    -sink_clustering_enable -sink_clustering_size 15 -sink_clustering_max_diameter 60 \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# far tree roots
# the root buffer that the tree builder put at the end of each far trunk
# becomes the second inverter of the pair
foreach net $inverted_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        set name [$old getName]
        set output [[$old findITerm X] getNet]
        lassign [$old getLocation] x y
        odb::dbInst_destroy $old
        set new [odb::dbInst_create $block $inverter $name]
        [$new findITerm A] connect $net
        [$new findITerm Y] connect $output
        $new setLocation $x $y
        $new setPlacementStatus PLACED
    }
}

# gates beside their tree roots
# the tree builder leaves a gate where placement put it, and one sat 600 um
# from its tree's root buffer, whose wire cost the sdlclkp_2 1.0 ns at ss. Each
# gate moves beside its root buffer, and its inverter beside the gate.
foreach {end cell} $gate_ends {
    foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    $cell setLocation [expr {$x - 12000}] $y
    $cell setPlacementStatus PLACED
    $end setLocation [expr {$x - 24000}] $y
    $end setPlacementStatus PLACED
}

# leaf buffers
# the tree builder hangs a cluster of one sink straight on a branch buffer, and
# the lowest buffers of the mapper's gate tree drive registers up to 800 um
# apart. Those pins arrived up to 0.2 ns before the rest of their band at ss,
# and 46 of them had over 150 ps of slew at tt, so registers on such a buffer
# get a buf_8 for each group within 60 um of its first pin.
set leaf_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    set sinks {}
    set branches 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {__(clk)?buf_|__clkinv_|sdlclkp} [[[$iterm getInst] getMaster] getName]]} {
            incr branches
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]
    set groups {}
    while {[llength $sinks]} {
        lassign [lindex $sinks 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach sink $sinks {
            lassign $sink iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 60000 && [llength $group] < 15} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set sinks $rest
    }
    if {!$branches && [llength $groups] < 2} continue
    foreach group $groups {
        set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group] / 1000.0}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name ${name}_leaf_buffer -net_name ${name}_leaf
        incr leaf_count
    }
}
utl::report "leaf buffers below branch buffers: $leaf_count"

# roots by the pin
# one trunk from the pin to roots in the bands loaded the port buffer with
# 0.59 pF and put 1.2 ns between it and the band roots at ss, so each root
# sits by the pin and drives a trunk of its own
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - 15000}]
set y [expr {[$pin yMin] - 30000}]
foreach root $roots {
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set y [expr {$y - 10000}]
}

# port buffers
# the SDC's buf_4 driver cannot drive the trunk to the root of each tree, so a
# strong buffer is placed by every clock pin. The tree builder skips a net that
# already has a clock buffer, so they are added after it.
foreach port {clk_core clk_cfg clk_chip clk_obs} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set x [expr {min(max($x, 20.0), [[$block getDieArea] xMax] / 1000.0 - 20.0)}]
    set y [expr {min(max($y, 20.0), [[$block getDieArea] yMax] / 1000.0 - 20.0)}]
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_16 -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_trunk
}

# near port buffer
# with every root on one port buffer it drove 0.39 pF, and its 0.59 ns edge
# cost each branch 0.23 ns at ss, so the near regions and the offset groups
# hang on a second buffer beside it
set port_net [[$block findBTerm clk_core] getNet]
set near_net [odb::dbNet_create $block clk_core_near]
$near_net setSigType CLOCK
set near [odb::dbInst_create $block $buffer clk_core_near_buffer]
[$near findITerm A] connect $port_net
[$near findITerm X] connect $near_net
foreach region {north_east south_east} {
    set input [[$block findInst clk_core_${region}_root] findITerm A]
    $input disconnect
    $input connect $near_net
}
$near setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 - 25000}] [expr {[$pin yMin] - 20000}]
$near setPlacementStatus PLACED

# trunk wiring
# the trunks run up to 3.5 mm from the pin, so they get double width and
# spacing on met3 and met4
create_ndr -name clock_trunk -width {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6} \
    -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
foreach root $roots {
    assign_ndr -ndr clock_trunk -net [[[$root getFirstOutput] getNet] getName]
}

write_db $::env(STAGE_DIR)/tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_cfg clk_chip clk_obs} -scenes ss

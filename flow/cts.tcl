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

# bands
# the gain row splits the registers into a north and a south band, and one
# H-tree over both put branch points inside the row, whose buffers then drove
# sinks on the far side through up to 0.36 pF. Each band gets a tree of its
# own, and each clock gate a root of its own.
set gain [[$block findInst "predistorter.tap\\\[1\\\].gain.u_macro"] getBBox]
set split [expr {([$gain yMin] + [$gain yMax]) / 2}]
set port_net [[$block findBTerm clk_core] getNet]
set bands {north {} south {}}
set gated_nets {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        dict lappend bands [string map {. _} [regsub {\.gate_cell$} [$inst getName] {}]] $iterm
        lappend gated_nets [[$inst findITerm GCLK] getNet]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [expr {$y > $split ? "north" : "south"}] $iterm
}
set roots {}
set tree_nets {}
dict for {band sinks} $bands {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set net [odb::dbNet_create $block clk_core_$band]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] clk_core_${band}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    $root setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $root setPlacementStatus PLACED
    lappend roots $root
    if {$band in {north south}} {
        lappend tree_nets $net
    }
    utl::report "$band: [llength $sinks] clock pins"
}

# trees
# buf_16 and buf_8 are 0.05 to 0.09 ns faster a stage than clkbuf_16 at ss,
# with rise and fall as close
set clock_nets [concat $tree_nets $gated_nets]
foreach port {clk_cfg clk_chip clk_obs} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -root_buf sky130_fd_sc_hd__buf_16 \
    -buf_list {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16} \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# roots by the pin
# one trunk from the pin to roots in the bands loaded the port buffer with
# 0.59 pF and put 1.2 ns between it and the band roots at ss, so each root
# sits by the pin and drives a trunk of its own
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2 - 15000}]
set y [expr {[$pin yMin] - 30000}]
foreach root $roots {
    $root setLocation $x $y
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

# trunk wiring
# the trunks run up to 2.6 mm from the pin, so they get double width and
# spacing on met3 and met4
create_ndr -name clock_trunk -width {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6} \
    -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
foreach root $roots {
    assign_ndr -ndr clock_trunk -net [[[$root findITerm X] getNet] getName]
}

write_db $::env(STAGE_DIR)/tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_cfg clk_chip clk_obs} -scenes ss

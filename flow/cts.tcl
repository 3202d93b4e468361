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

# tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load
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
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_trunk
}

write_db $::env(STAGE_DIR)/tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_cfg clk_chip clk_obs} -scenes ss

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
# the tree builder skips a net that a clock buffer drives, so each group root
# is a plain buffer
set ram_net [start_group ram $ram_sinks clk_core]
set advance_net [start_group advance $advance_sinks clk_core]
clock_tree_synthesis -clk_nets [list [$ram_net getName] [$advance_net getName]] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# the tree builder moves each root to the middle of its sinks; back at the
# clock pin, the root drives the branch's own trunk and the pin's wire stays short
set box [[$block findBTerm clk_core] getBBox]
foreach root {ram_root advance_root} {
    place_at [$block findInst $root] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 20000}]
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
foreach {name sinks driver target clock} [list \
    ram $ram_sinks [$block findInst ram_root] [expr {$core_mean - 0.50e-9}] clk_core \
    advance $advance_sinks [$block findInst advance_root] [expr {$core_mean - 0.80e-9}] clk_core \
    cfg_balance $cfg_sinks $cfg_buffer $core_mean clk_cfg] {
    lappend clusters [dict create name $name driver $driver sinks $sinks target $target clock $clock \
        level 0 count 0 added 0 done 0]
}
tune_offsets $clusters ss

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_cfg clk_chip clk_obs} -scenes ss
set means [register_means ss $advance_names]
utl::report [format "after legalization: clk_core %.3f ns, clk_cfg %.3f ns, ram %.3f ns, advance %.3f ns" \
    [expr {[dict get $means clk_core] * 1e9}] [expr {[dict get $means clk_cfg] * 1e9}] \
    [expr {[mean_arrival $ram_sinks clk_core ss] * 1e9}] [expr {[mean_arrival $advance_sinks clk_core ss] * 1e9}]]

write_db $::env(STAGE_DIR)/tributary.odb

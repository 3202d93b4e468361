read_db $::env(STAGE_DIR)/stitched.odb
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)
set_wire_parasitics
check_constrained
free_test_controls

set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells $::env(DONT_USE)]

# repair
set tie [file rootname [file tail $::env(SLOW_LIB)]]/sky130_fd_sc_hd__conb_1
repair_tie_fanout -separation 5 $tie/LO
repair_tie_fanout -separation 5 $tie/HI

# port buffers
# each port that switches meets a buffer of its own, placed at its pin, so that
# no register or gate inside drives or reads the port's wire directly
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# reset trees
# repair_design strings a reset net of thousands of loads into a serial chain of
# slew buffers, which missed recovery in the second pass, so each net that drives
# more than 100 asynchronous resets gets a buffer tree first: loads are split in
# halves across the longer side of their box down to 24 a buffer, then the buffers
# in groups of 12 a level, each buffer at the centre of its group. A leaf group is
# also split while its box is longer than 400 um, less than an SRAM's height, so
# that no leaf net has to cross a macro row: the release 1.2 placement had one
# with loads below and above the gain row, and global routing stopped on it in
# the route stage (GRT-0183, heap underflow during 3D maze routing)
proc split_by_place {pins size {extent 0}} {
    if {[llength $pins] <= $size && $extent == 0} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set sorted [lsort -integer $xs]
    set width [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set sorted_y [lsort -integer $ys]
    set height [expr {[lindex $sorted_y end] - [lindex $sorted_y 0]}]
    if {[llength $pins] <= $size && max($width, $height) <= $extent} {
        return [list $pins]
    }
    set keys [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -integer -indices $keys]
    set half [expr {[llength $pins] / 2}]
    set lower {}
    set upper {}
    foreach index [lrange $order 0 [expr {$half - 1}]] {
        lappend lower [lindex $pins $index]
    }
    foreach index [lrange $order $half end] {
        lappend upper [lindex $pins $index]
    }
    return [concat [split_by_place $lower $size $extent] [split_by_place $upper $size $extent]]
}

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $pins]
    return [list [expr {$x / $count / $unit}] [expr {$y / $count / $unit}]]
}

set tree_buffers 0
foreach net [get_nets -hierarchical *] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set resets 0
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
            incr resets
        }
    }
    if {$resets <= 100} {
        continue
    }
    set name [get_full_name $net]
    set size 24
    set extent [expr {400 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set cell sky130_fd_sc_hd__buf_8
    while {[llength $loads] > 12} {
        foreach group [split_by_place $loads $size $extent] {
            insert_buffer -buffer_cell $cell -load_pins $group -location [centre $group] \
                -buffer_name reset_buffer_$tree_buffers -net_name reset_tree_$tree_buffers
            incr tree_buffers
        }
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        set size 12
        set extent 0
        set cell sky130_fd_sc_hd__buf_16
    }
    utl::report "reset tree on $name: $resets resets"
}
utl::report "reset tree buffers: $tree_buffers"

# the margins leave room for the wire that routing adds to the placement's
# estimate (the first pass's extracted slews exceeded the limit on 10,333 pins)
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# legalization
# conb_1 beside some cells breaks the poly spacing rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair against ideal clocks, with the test controls held as in func
hold_test_controls
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/tributary.odb

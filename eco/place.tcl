read_db $::env(PREVIOUS)
set stage $::env(STAGE_DIR)
set patch_dir [file dirname $::env(PREVIOUS)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc read_names {path} {
    set f [open $path]
    set names [split [string trim [read $f]] "\n"]
    close $f
    return $names
}

set new_cells {}
foreach name [read_names $patch_dir/new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "new cell $name is not in the patched database"
    }
    lappend new_cells $inst
}

# room for the new cells
# the routed database has its rows full of decap and fill, so those within 20 um of
# a new cell's estimated place go, and the route stage fills the gaps again
set margin [expr {20 * $unit}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach cell $new_cells {
        lassign [$cell getLocation] x y
        if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin &&
            [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
utl::report "decap and fill cells taken out: $fill_removed"

# only the new cells move
set estimates {}
foreach inst $new_cells {
    dict set estimates [$inst getName] [$inst getLocation]
}
set locked {}
set start {}
foreach inst [$block getInsts] {
    if {[dict exists $estimates [$inst getName]]} {
        continue
    }
    dict set start [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# the fill beside the released conb cells has no padding, so the check runs without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
dict for {name location} $start {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved cells of the patched database moved"
}
foreach inst $new_cells {
    lassign [dict get $estimates [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    utl::report [format "%s %s at (%.1f, %.1f) um, %.1f um from its estimate" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}] [expr {(abs($x - $x0) + abs($y - $y0)) / double($unit)}]]
}

global_connect
file copy -force $patch_dir/changed_nets.txt $stage/changed_nets.txt
write_db $stage/tributary.odb

read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)

# wirelength only
# timing-driven placement stays off because each of its virtual repair passes took 12 to
# 13 minutes on paths from the freed test controls, which func holds constant
global_placement -density 0.5 -pad_left 1 -pad_right 1

# sram input drivers
# each register or gate that drives an address, write-mask, data or select pin of an
# SRAM goes just outside the macro edge nearest its pin and is held there while the
# cells are placed again, which draws the logic that feeds it towards the macro too
# (the placer ignores net weights, so a heavier net does not do this)
set block [ord::get_db_block]
set core [$block getCoreArea]
set gap 2000
set anchors {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![regexp {^(addr[01]|wmask0|din0)\[|^(csb0|web0)$} [[$term getMTerm] getName]]} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} {
            continue
        }

        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set best ""
        foreach {left bottom} [list \
                $x [expr {[$box yMin] - $gap - $height}] \
                $x [expr {[$box yMax] + $gap}] \
                [expr {[$box xMin] - $gap - $width}] $y \
                [expr {[$box xMax] + $gap}] $y] {
            if {$left < [$core xMin] || $bottom < [$core yMin] ||
                $left + $width > [$core xMax] || $bottom + $height > [$core yMax]} {
                continue
            }
            set distance [expr {abs($left - $x) + abs($bottom - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left $bottom]
            }
        }
        if {$best ne ""} {
            $driver setLocation [lindex $best 1] [lindex $best 2]
            $driver setPlacementStatus FIRM
            lappend anchors $driver
        }
    }
}

global_placement -density 0.5 -pad_left 1 -pad_right 1
foreach driver $anchors {
    $driver setPlacementStatus PLACED
}

write_db $::env(STAGE_DIR)/global_place.odb

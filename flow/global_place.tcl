read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)

# wirelength only
# timing-driven placement stays off because each of its virtual repair passes took 12 to
# 13 minutes on paths from the freed test controls, which func holds constant
global_placement -density 0.5 -pad_left 1 -pad_right 1

# sram neighbours
# each register or gate that drives an address, write-mask, data or select pin of an
# SRAM, and each flip-flop that its read data loads directly, goes just outside the
# macro edge nearest its pin and is held there while the cells are placed again,
# which draws the logic on its other side towards the macro too (the placer ignores
# net weights, so a heavier net does not do this)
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
        set pin_name [[$term getMTerm] getName]
        if {$net eq "NULL"} {
            continue
        }
        set neighbours {}
        if {[regexp {^(addr[01]|wmask0|din0)\[|^(csb0|web0)$} $pin_name]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![string match *conb* [[[$other getInst] getMaster] getName]]} {
                    lappend neighbours [$other getInst]
                }
            }
        } elseif {[regexp {^dout[01]\[} $pin_name]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                    lappend neighbours [$other getInst]
                }
            }
        }

        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach neighbour $neighbours {
            if {[$neighbour getPlacementStatus] eq "FIRM"} {
                continue
            }
            set width [[$neighbour getMaster] getWidth]
            set height [[$neighbour getMaster] getHeight]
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
                $neighbour setLocation [lindex $best 1] [lindex $best 2]
                $neighbour setPlacementStatus FIRM
                lappend anchors $neighbour
            }
        }
    }
}
utl::report "cells held beside the SRAMs: [llength $anchors]"

global_placement -density 0.5 -pad_left 1 -pad_right 1
foreach driver $anchors {
    $driver setPlacementStatus PLACED
}

write_db $::env(STAGE_DIR)/global_place.odb

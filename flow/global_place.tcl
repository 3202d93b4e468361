read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/common.tcl
read_checked_sdc $::env(SDC)

# sram pin edges
# a soft blockage 12 um deep along the span of each SRAM's signal pins keeps the
# placer's logic out of the strip that the pins' wires enter by
set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set box [$macro getBBox]
    set xs {}
    set ys {}
    foreach term [$macro getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$term getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set left [expr {[tcl::mathfunc::min {*}$xs] - 10000}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + 10000}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set above [llength [lmap y $ys {expr {$y > $middle ? 1 : [continue]}}]]
    if {$above * 2 > [llength $ys]} {
        set strip [odb::dbBlockage_create $block $left [$box yMax] $right [expr {[$box yMax] + 12000}]]
    } else {
        set strip [odb::dbBlockage_create $block $left [expr {[$box yMin] - 12000}] $right [$box yMin]]
    }
    $strip setSoft
}

# wirelength only
# timing-driven placement stays off because each of its virtual repair passes took 12 to
# 13 minutes on paths from the freed test controls, which func holds constant
global_placement -density 0.5 -pad_left 1 -pad_right 1

# sram neighbours
# each register or gate that drives an address, write-mask or select pin of an
# SRAM, and each flip-flop that its read data loads directly or that holds a read
# word behind up to four gates (read_registers below), goes just outside the
# macro edge nearest its pin and is held there while the cells are placed again,
# which draws the logic on its other side towards the macro too (the placer ignores
# net weights, so a heavier net does not do this). Successive cells go one row
# deeper, over eight rows, and the data drivers are left to the placer, because
# all of them in one row beside the pin edges overflowed global routing.
# a flip-flop holds its word when its output comes back to the gate in front of
# its D input, directly or through one more gate
proc holds_word {register gate} {
    foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            if {[$other getName] eq $gate} {
                return 1
            }
            foreach out [$other getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach next [[$out getNet] getITerms] {
                        if {[$next isInputSignal] && [[$next getInst] getName] eq $gate} {
                            return 1
                        }
                    }
                }
            }
        }
    }
    return 0
}

# the registers that a read data pin loads: the cell on the pin itself, or a
# flip-flop behind up to four gates that each drive at most four cells and that
# holds the word (holds_word: a load enable's multiplexer, with an inverter that
# synthesis may share with other loads of the pin). The LMS
# engine's observation words are such registers. The AXI read data registers,
# which take a word for one cycle behind a select's AND, are left to the placer:
# held beside the macros too, their OR across the die into access_rdata missed
# setup by 0.16 ns at ss on a routed trial
proc read_registers {inst levels {path {}}} {
    if {[[$inst getMaster] isSequential]} {
        if {![llength $path] || [holds_word $inst [lindex $path end]]} {
            return [list $inst]
        }
        return {}
    }
    if {$levels == 0} {
        return {}
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    if {[llength $outputs] != 1} {
        return {}
    }
    set loads {}
    foreach iterm [[lindex $outputs 0] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] > 4} {
        return {}
    }
    lappend path [$inst getName]
    set registers {}
    foreach load $loads {
        lappend registers {*}[read_registers $load [expr {$levels - 1}] $path]
    }
    return $registers
}

# a read register that several SRAMs reach (the LMS engine's gain word, loaded
# from whichever gain SRAM its tap reads) is held beside the one of them whose
# centre lies nearest the centre of all of them: held beside the first in the
# database order, tap 0's, the gain word's half-cycle path from tap 2's SRAM ran
# 1.5 mm through 15 wire buffers on the routed trial of 317850c
# (predistorter.tap[2].gain.u_macro/dout0[18] ...
# adaptation.u_lms_engine.gain_data[18]_reg/D, -6.45 ns at ss after a detour of
# the global route, -2.16 ns after two more rounds)
set read_sources {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    foreach term [$macro getITerms] {
        if {[$term getNet] eq "NULL" || ![regexp {^dout[01]\[} [[$term getMTerm] getName]]} {
            continue
        }
        foreach other [[$term getNet] getITerms] {
            if {[$other isInputSignal]} {
                foreach register [read_registers [$other getInst] 4] {
                    dict set read_sources [$register getName] [$macro getName] $macro
                }
            }
        }
    }
}
set read_home {}
set shared_registers 0
dict for {name macros} $read_sources {
    if {[dict size $macros] == 1} {
        dict set read_home $name [lindex [dict keys $macros] 0]
        continue
    }
    incr shared_registers
    set cx 0.0
    set cy 0.0
    dict for {macro_name macro} $macros {
        set box [$macro getBBox]
        set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [dict size $macros]}]
        set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [dict size $macros]}]
    }
    set best ""
    dict for {macro_name macro} $macros {
        set box [$macro getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $macro_name]
        }
    }
    dict set read_home $name [lindex $best 1]
}
utl::report "read registers reached from more than one SRAM: $shared_registers"

# observation words
# an observation word register is loaded from its capture SRAM and read by the
# LMS engine's multiplier in the next cycle. Held beside the SRAM, the word of
# cap_obs1's bank in the south-east corner crossed the die through 16 wire
# buffers into the multiplier's pre-add logic and missed setup at ss by
# 0.158 ns on the second layout of release 1.2, while the words' inputs had
# 2.70 ns to spare. Each word register goes halfway from its place beside the
# SRAM to the centre of its loads in the first placement, 30 um clear of every
# macro, so that the two paths share the distance
proc halfway_to_loads {register x y} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $register} {
                continue
            }
            lassign [[$load getInst] getLocation] lx ly
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
            incr count
        }
    }
    if {!$count} {
        return [list $x $y]
    }
    set hx [expr {round(($x + $sx / $count) / 2)}]
    set hy [expr {round(($y + $sy / $count) / 2)}]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set clear 30000
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set left [expr {[$box xMin] - $clear}]
        set right [expr {[$box xMax] + $clear}]
        set bottom [expr {[$box yMin] - $clear}]
        set top [expr {[$box yMax] + $clear}]
        if {$hx <= $left || $hx >= $right || $hy <= $bottom || $hy >= $top} {
            continue
        }
        set best ""
        foreach {nx ny} [list $left $hy $right $hy $hx $bottom $hx $top] {
            if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} {
                continue
            }
            set d [expr {abs($nx - $hx) + abs($ny - $hy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $nx $ny]
            }
        }
        if {$best ne ""} {
            set hx [lindex $best 1]
            set hy [lindex $best 2]
        }
    }
    return [list $hx $hy]
}
set word_registers 0

set core [$block getCoreArea]
set gap 2000
# read data registers go beyond the 12 um strip, over 16 rows: with them in the
# first eight rows (64 at cap_obs1 alone, AXI read registers included) the strip
# above cap_obs1's pins overflowed global routing by 62
set read_gap 14000
set read_anchors 0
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
        if {[regexp {^(addr[01]|wmask0)\[|^(csb0|web0)$} $pin_name]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && ![string match *conb* [[[$other getInst] getMaster] getName]]} {
                    lappend neighbours [$other getInst]
                }
            }
        } elseif {[regexp {^dout[01]\[} $pin_name]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend neighbours {*}[read_registers [$other getInst] 4]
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
            if {[regexp {^dout} $pin_name] && [dict get $read_home [$neighbour getName]] ne [$macro getName]} {
                continue
            }
            set width [[$neighbour getMaster] getWidth]
            set height [[$neighbour getMaster] getHeight]
            if {[regexp {^dout} $pin_name]} {
                set depth [expr {$read_gap + $read_anchors % 16 * 2720}]
                incr read_anchors
            } else {
                set depth [expr {$gap + [llength $anchors] % 8 * 2720}]
            }
            set best ""
            foreach {left bottom} [list \
                    $x [expr {[$box yMin] - $depth - $height}] \
                    $x [expr {[$box yMax] + $depth}] \
                    [expr {[$box xMin] - $depth - $width}] $y \
                    [expr {[$box xMax] + $depth}] $y] {
                if {$left < [$core xMin] || $bottom < [$core yMin] ||
                    $left + $width > [$core xMax] || $bottom + $height > [$core yMax]} {
                    continue
                }
                set distance [expr {abs($left - $x) + abs($bottom - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $left $bottom]
                }
            }
            if {$best ne "" && [regexp {\.obs_words\\?\[[0-9]+\\?\]_reg$} [$neighbour getName]]} {
                set best [list 0 {*}[halfway_to_loads $neighbour [lindex $best 1] [lindex $best 2]]]
                incr word_registers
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
utl::report "observation word registers held halfway to their loads: $word_registers"

global_placement -density 0.5 -pad_left 1 -pad_right 1
foreach driver $anchors {
    $driver setPlacementStatus PLACED
}

write_db $::env(STAGE_DIR)/global_place.odb

read_db $::env(PREVIOUS)

# supply connections
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed points
# each met5 strap is fed where it meets the west or east die edge, and a supply pin
# marks each point
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set feeds [open $::env(STAGE_DIR)/feeds.txt w]
foreach name {VPWR VGND} type {POWER GROUND} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType $type
    $term setIoType INOUT
    $term setSpecial
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} {
                continue
            }
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} {
                    continue
                }
                set side [expr {$edge == [$die xMin] ? 1 : -1}]
                set depth [expr {$side * [$box getDY]}]
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 [expr {min($edge, $edge + $depth)}] [$box yMin] [expr {max($edge, $edge + $depth)}] [$box yMax]
                $pin setPlacementStatus FIRM
                set x [ord::dbu_to_microns [expr {$edge + $depth / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                puts $feeds [format "%s met5 %.2f %.2f" $name $x $y]
            }
        }
    }
}
close $feeds

foreach net {VPWR VGND} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/tributary.odb

define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ff $::env(SRAM_LIB)

proc read_checked_sdc {path} {
    utl::teeStringBegin
    read_sdc $path
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
        error "$path names objects that do not exist"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[string trim $messages] ne ""} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

# func holds the test controls by case analysis, and placement and repair leave constant
# nets alone, so the controls are freed and timed from clk_core while cells are placed
# and repaired
proc free_test_controls {} {
    set controls [get_ports {scan_en scan_mode scan_in*}]
    unset_case_analysis $controls
    set_input_delay 0 -clock clk_core $controls
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
}

proc set_wire_parasitics {} {
    set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -via mcon -resistance 9.249146e-3
    set_layer_rc -via via -resistance 4.5e-3
    set_layer_rc -via via2 -resistance 3.368786e-3
    set_layer_rc -via via3 -resistance 0.376635e-3
    set_layer_rc -via via4 -resistance 0.00580e-3
    # signal wires: met2's resistance, and 1.5 times its capacitance per micron
    # on the fourth pass's routed database, the 357 endpoints within 0.3 ns of failing
    # at ss read 1.31 ns better on average from this estimate with met2's own
    # 0.136 fF/um than from the extracted wires, and 0.11 ns better with 0.204 fF/um
    # (long nets routed with detours and coupling: 1.36 times the estimated net
    # capacitance at 100 to 300 um, 1.6 times at 300 to 1,000 um); resistance moved
    # the mean by 0.02 ns. Repair before routing then sees the wires it will get
    set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.0435e-04
    set_wire_rc -clock -layer met3
}

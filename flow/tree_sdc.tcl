# with propagated clocks OpenSTA looks for a path from clk_core to the clk_cfg
# port for the generated clock's source latency; the divider sits outside the
# block, so that warning (STA-1062) is expected and the source latency is zero
proc read_tree_sdc {path} {
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $path
    set_propagated_clock [all_clocks]
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-} $line] && ![string match "*STA-1062*" $line]} {
            error "$path: $line"
        }
    }
}

proc check_tree_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[string trim $line] ne "" && ![string match "*STA-1062*" $line]} {
            error "check_setup found unconstrained or unclocked logic: $line"
        }
    }
}

yosys -import

set out $::env(STAGE_DIR)
set cell_lib $::env(SLOW_LIB)
set sram_lib $::env(SRAM_LIB)
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# libraries as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

read_slang --threads $::env(THREADS) --top tributary --ignore-assertions -Wno-undefined-param-override {*}$::env(RTL_FILES)
hierarchy -check -top tributary

# the macro model's simulation parameter has no place in the netlist
setparam -unset VERBOSE t:sky130_sram_2kbyte_1rw1r_32x512_8

# generic synthesis with fast adders and multipliers
synth -flatten -top tributary -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# flip-flops named after their registers
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# delay-oriented mapping
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use -D [expr {$::env(CLOCK_PERIOD) * 1000}]
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/tributary.v

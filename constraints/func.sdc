# clocks
create_clock -name clk_core -period 12.218 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
create_clock -name clk_chip -period 97.751 [get_ports clk_chip]
create_clock -name clk_obs -period 12.218 [get_ports clk_obs]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port electrical
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# the SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell meets
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

source /opt/signoff/sdc.tcl

# clk_core interface
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 5.5 [get_ports {dac_i* dac_q*}]
set_output_delay {*}$core -min 0 [get_ports {dac_i* dac_q*}]

# clk_cfg interface
set cfg [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg -max 11 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 11 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# clk_chip interface
set chip [at_mean_arrival clk_chip]
set_input_delay {*}$chip -max 39 [get_ports chip_*]
set_input_delay {*}$chip -min 0 [get_ports chip_*]

# clk_obs interface
# the ADC forwards clk_obs with its data, so the budget counts from the clock pin
set_input_delay -clock clk_obs -max 6.1 [get_ports {obs_i* obs_q*}]
set_input_delay -clock clk_obs -min 0 [get_ports {obs_i* obs_q*}]

# clock crossings
# clk_chip and clk_obs have no phase relation to clk_core, and every crossing passes a
# Johnson FIFO or a synchronizer. The bound of one clk_core period keeps the FIFO words
# settled before their pointer is seen, and hold has no meaning across the boundary.
foreach {launch capture} {clk_chip clk_core clk_core clk_chip clk_obs clk_core clk_core clk_obs} {
    set_max_delay 12.218 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# reset inputs
# each reset is asserted asynchronously and released through a synchronizer of its
# domain. The input delay only gives the port an arrival, the bound of one clk_core
# period holds the path to the synchronizer, and removal is left to the synchronizer.
foreach {port clock} {rst_core_n clk_core rst_cfg_n clk_cfg rst_chip_n clk_chip rst_obs_n clk_obs} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_max_delay 12.218 -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# scan ports
# the chains carry data only while scan_en is high, which functional operation never
# drives, so the chain inputs are held and the chain outputs are cut
set_case_analysis 0 [get_ports scan_in*]
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_cfg clk_chip clk_obs}
for {set chain 0} {$chain < 9} {incr chain} {
    set_output_delay 0 -clock [lindex $scan_clocks $chain] [get_ports "scan_out\[$chain\]"]
}
set_false_path -to [get_ports scan_out*]

# phase-table reads over the register interface
# core_registers loads table_addr in its IDLE phase only and loads access_rdata
# from the table's read data in its TABLE_READ phase only, which follows TABLE,
# which follows IDLE: the address is held for two clk_core cycles before the read
# data is taken. The setup check moves to the second edge and hold stays at the
# launch edge. Writes into the table (table_addr to the entries) keep one cycle.
set_multicycle_path 2 -setup -from [get_cells {core_registers.table_addr*_reg}] -to [get_cells {access_rdata*_reg}]
set_multicycle_path 1 -hold -from [get_cells {core_registers.table_addr*_reg}] -to [get_cells {access_rdata*_reg}]

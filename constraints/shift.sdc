# clocks
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_cfg -period 40 [get_ports clk_cfg]
create_clock -name clk_chip -period 40 [get_ports clk_chip]
create_clock -name clk_obs -period 40 [get_ports clk_obs]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# shift mode holds scan_en and scan_mode high for the whole test
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# clk_core ports
set core [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set outputs [get_ports {dac_i* dac_q* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max 10 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 10 $outputs
set_output_delay {*}$core -min 0 $outputs

# clk_cfg ports
set cfg [at_mean_arrival clk_cfg]
set inputs [get_ports -filter "direction == input" {rst_cfg_n s_axi_* scan_in[6]}]
set outputs [get_ports -filter "direction == output" {s_axi_* scan_out[6]}]
set_input_delay {*}$cfg -max 10 $inputs
set_input_delay {*}$cfg -min 0 $inputs
set_output_delay {*}$cfg -max 10 $outputs
set_output_delay {*}$cfg -min 0 $outputs

# clk_chip ports
set chip [at_mean_arrival clk_chip]
set inputs [get_ports {rst_chip_n chip_* scan_in[7]}]
set_input_delay {*}$chip -max 10 $inputs
set_input_delay {*}$chip -min 0 $inputs
set_output_delay {*}$chip -max 10 [get_ports {scan_out[7]}]
set_output_delay {*}$chip -min 0 [get_ports {scan_out[7]}]

# clk_obs ports
set obs [at_mean_arrival clk_obs]
set inputs [get_ports {rst_obs_n obs_i* obs_q* scan_in[8]}]
set_input_delay {*}$obs -max 10 $inputs
set_input_delay {*}$obs -min 0 $inputs
set_output_delay {*}$obs -max 10 [get_ports {scan_out[8]}]
set_output_delay {*}$obs -min 0 [get_ports {scan_out[8]}]

# clock crossings
# the tester runs the four shift clocks from one source, but their trees are not
# balanced to each other. Chains never cross domains, so the functional crossings
# keep the bound of one clk_core period and no hold check.
foreach {launch capture} {clk_chip clk_core clk_core clk_chip clk_obs clk_core clk_core clk_obs} {
    set_max_delay 12.218 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# tributary: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling: twice the requirements' 38,000 cells; synthesis gives about 85,000 at three taps

[timing]
max_delay_ns = 12.218              # crossing bound: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.218                 # 81.84 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 24.437                 # synchronous half of clk_core
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 12.218                 # 81.84 MHz, forwarded with the ADC data
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_chip"
modes = ["func"]
period_ns = 97.751                 # 10.23 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 6.1]
against = "pin"                    # clk_obs is forwarded with the data

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 39.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # tester interface, a quarter of the shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"                         # every port in every mode, clocks and resets too
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # each SRAM at full access

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_epoch_latency_cycles"
max = 32

[[goal]]
figure = "epoch_latency_spread_cycles"
value = "bench_max_epoch_latency_cycles - bench_min_epoch_latency_cycles"
max = 0

# outline, fixed at RTL freeze: 3:2 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6120000                      # 3029.88 x 2019.92 um
max = 6120230

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.4999
max = 1.5001

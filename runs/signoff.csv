name,figure,value
tributary,bench_dac_samples_per_cycle,1
tributary,bench_epoch_latency_cycles,30
tributary,cell_area_um2,843199
tributary,core_area_um2,5.93428e+06
tributary,die_area_um2,6.12012e+06
tributary,die_aspect_ratio,1.5
tributary,epoch_latency_spread_cycles,0
tributary,excepted_endpoints,449
tributary,exceptions,12
tributary,hold_slack_ns,0.031655
tributary,max_delays_ns,12.218
tributary,period_ns,12.218
tributary,power_mw,153.021
tributary,setup_slack_ns,-0.093901
tributary,synth_cells,87268
tributary,timed_endpoints,37287
tributary,wire_length_um,4.20023e+06

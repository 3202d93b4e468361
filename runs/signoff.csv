name,figure,value
tributary,bench_dac_samples_per_cycle,1
tributary,bench_epoch_latency_cycles,30
tributary,cell_area_um2,846783
tributary,core_area_um2,5.93428e+06
tributary,die_area_um2,6.12012e+06
tributary,die_aspect_ratio,1.5
tributary,epoch_latency_spread_cycles,0
tributary,excepted_endpoints,455
tributary,exceptions,14
tributary,hold_slack_ns,0.030631
tributary,max_delays_ns,12.218
tributary,multicycles,3
tributary,period_ns,12.218
tributary,power_mw,152.914
tributary,setup_slack_ns,0.005657
tributary,synth_cells,87189
tributary,timed_endpoints,37292
tributary,wire_length_um,4.22538e+06

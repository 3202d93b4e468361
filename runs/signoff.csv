name,figure,value
tributary,bench_dac_samples_per_cycle,1
tributary,bench_epoch_latency_cycles,30
tributary,cell_area_um2,769584
tributary,core_area_um2,5.93428e+06
tributary,die_area_um2,6.12012e+06
tributary,epoch_latency_spread_cycles,0
tributary,excepted_endpoints,377
tributary,exceptions,12
tributary,hold_slack_ns,-0.431722
tributary,max_delays_ns,12.218
tributary,period_ns,12.218
tributary,power_mw,152.333
tributary,setup_slack_ns,-1.58535
tributary,synth_cells,86422
tributary,timed_endpoints,36139
tributary,wire_length_um,3.95355e+06

name,figure,value
tributary,bench_dac_samples_per_cycle,1
tributary,bench_epoch_latency_cycles,30
tributary,cell_area_um2,830136
tributary,core_area_um2,5.93428e+06
tributary,die_area_um2,6.12012e+06
tributary,die_aspect_ratio,1.5
tributary,epoch_latency_spread_cycles,0
tributary,excepted_endpoints,455
tributary,exceptions,14
tributary,hold_slack_ns,0.042138
tributary,max_delays_ns,12.218
tributary,multicycles,3
tributary,period_ns,12.218
tributary,power_mw,152.577
tributary,setup_slack_ns,0.038722
tributary,synth_cells,86871
tributary,timed_endpoints,37011
tributary,wire_length_um,4.11337e+06
tributary-eco,bench_dac_samples_per_cycle,1
tributary-eco,bench_epoch_latency_cycles,30
tributary-eco,cell_area_um2,847258
tributary-eco,core_area_um2,5.93428e+06
tributary-eco,die_area_um2,6.12012e+06
tributary-eco,die_aspect_ratio,1.5
tributary-eco,epoch_latency_spread_cycles,0
tributary-eco,excepted_endpoints,455
tributary-eco,exceptions,14
tributary-eco,hold_slack_ns,0.031355
tributary-eco,max_delays_ns,12.218
tributary-eco,multicycles,3
tributary-eco,period_ns,12.218
tributary-eco,power_mw,152.951
tributary-eco,setup_slack_ns,0.005835
tributary-eco,synth_cells,87079
tributary-eco,timed_endpoints,37307
tributary-eco,wire_length_um,4.23549e+06

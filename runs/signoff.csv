name,figure,value
pimc,bench_adapt_cycles,133
pimc,bench_latency_cycles,22
pimc,bench_sample_cycles,12
pimc,cell_area_um2,14220.2
pimc,core_area_um2,32763.1
pimc,die_area_um2,34391.2
pimc,excepted_endpoints,276
pimc,exceptions,26
pimc,hold_slack_ns,0.009258
pimc,max_delays_ns,1.25
pimc,period_ns,1.25
pimc,power_mw,45.3019
pimc,setup_slack_ns,0.033705
pimc,synth_cells,97201
pimc,timed_endpoints,44202
pimc,wire_length_um,505307
pimc_eco1,bench_adapt_cycles,133
pimc_eco1,bench_latency_cycles,22
pimc_eco1,bench_sample_cycles,12
pimc_eco1,cell_area_um2,14232.7
pimc_eco1,core_area_um2,32763.1
pimc_eco1,die_area_um2,34391.2
pimc_eco1,excepted_endpoints,276
pimc_eco1,exceptions,26
pimc_eco1,hold_slack_ns,0.009651
pimc_eco1,max_delays_ns,1.25
pimc_eco1,period_ns,1.25
pimc_eco1,power_mw,32.7662
pimc_eco1,setup_slack_ns,0.033618
pimc_eco1,synth_cells,97209
pimc_eco1,timed_endpoints,44218
pimc_eco1,wire_length_um,505709
pimc_v2,bench_adapt_cycles,133
pimc_v2,bench_latency_cycles,22
pimc_v2,bench_sample_cycles,12
pimc_v2,cell_area_um2,12557.3
pimc_v2,core_area_um2,29392.7
pimc_v2,die_area_um2,30935.8
pimc_v2,excepted_endpoints,276
pimc_v2,exceptions,26
pimc_v2,hold_slack_ns,0.009838
pimc_v2,max_delays_ns,1.25
pimc_v2,period_ns,1.25
pimc_v2,power_mw,31.8045
pimc_v2,setup_slack_ns,0.024757
pimc_v2,synth_cells,80150
pimc_v2,timed_endpoints,43121
pimc_v2,wire_length_um,483302

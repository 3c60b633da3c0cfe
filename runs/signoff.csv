name,figure,value
pimc,bench_adapt_cycles,133
pimc,bench_latency_cycles,22
pimc,bench_sample_cycles,12
pimc,cell_area_um2,14771.8
pimc,core_area_um2,32887.9
pimc,die_area_um2,34516.9
pimc,excepted_endpoints,276
pimc,exceptions,26
pimc,hold_slack_ns,-0.000321
pimc,max_delays_ns,1.25
pimc,period_ns,1.25
pimc,power_mw,45.6118
pimc,setup_slack_ns,0.003446
pimc,synth_cells,97448
pimc,timed_endpoints,44522
pimc,wire_length_um,503009

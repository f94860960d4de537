name,figure,value
wight_dpd,bench_adapt_cycles,22483
wight_dpd,bench_forward_latency,11
wight_dpd,bench_samples_per_cycle,2
wight_dpd,cell_area_um2,6468.49
wight_dpd,core_area_um2,18785.6
wight_dpd,die_area_um2,19418.3
wight_dpd,excepted_endpoints,328
wight_dpd,exceptions,10
wight_dpd,hold_slack_ns,0.010319
wight_dpd,max_delays_ns,15.8889
wight_dpd,period_ns,0.8889
wight_dpd,power_mw,56.5899
wight_dpd,setup_slack_ns,0.027487
wight_dpd,synth_cells,39908
wight_dpd,timed_endpoints,22038
wight_dpd,wire_length_um,242307
wight_dpd-metal,bench_adapt_cycles,22483
wight_dpd-metal,bench_forward_latency,11
wight_dpd-metal,bench_samples_per_cycle,2
wight_dpd-metal,cell_area_um2,6534.06
wight_dpd-metal,core_area_um2,18785.6
wight_dpd-metal,die_area_um2,19418.3
wight_dpd-metal,excepted_endpoints,328
wight_dpd-metal,exceptions,10
wight_dpd-metal,hold_slack_ns,0.001132
wight_dpd-metal,max_delays_ns,15.8889
wight_dpd-metal,period_ns,0.8889
wight_dpd-metal,power_mw,56.5838
wight_dpd-metal,setup_slack_ns,0.017625
wight_dpd-metal,synth_cells,39843
wight_dpd-metal,timed_endpoints,22046
wight_dpd-metal,wire_length_um,244741
wight_dpd-patch,bench_adapt_cycles,22483
wight_dpd-patch,bench_forward_latency,11
wight_dpd-patch,bench_samples_per_cycle,2
wight_dpd-patch,cell_area_um2,6534.06
wight_dpd-patch,core_area_um2,18785.6
wight_dpd-patch,die_area_um2,19418.3
wight_dpd-patch,excepted_endpoints,328
wight_dpd-patch,exceptions,10
wight_dpd-patch,hold_slack_ns,0.01078
wight_dpd-patch,max_delays_ns,15.8889
wight_dpd-patch,period_ns,0.8889
wight_dpd-patch,power_mw,56.5771
wight_dpd-patch,setup_slack_ns,0.027379
wight_dpd-patch,synth_cells,39986
wight_dpd-patch,timed_endpoints,22038
wight_dpd-patch,wire_length_um,244125
wight_dpd_1_1_2,bench_adapt_cycles,22483
wight_dpd_1_1_2,bench_forward_latency,11
wight_dpd_1_1_2,bench_samples_per_cycle,2
wight_dpd_1_1_2,cell_area_um2,6610.73
wight_dpd_1_1_2,core_area_um2,18785.6
wight_dpd_1_1_2,die_area_um2,19418.3
wight_dpd_1_1_2,excepted_endpoints,328
wight_dpd_1_1_2,exceptions,10
wight_dpd_1_1_2,hold_slack_ns,0.009101
wight_dpd_1_1_2,max_delays_ns,15.8889
wight_dpd_1_1_2,period_ns,0.8889
wight_dpd_1_1_2,power_mw,56.8244
wight_dpd_1_1_2,setup_slack_ns,0.019013
wight_dpd_1_1_2,synth_cells,40002
wight_dpd_1_1_2,timed_endpoints,22038
wight_dpd_1_1_2,wire_length_um,255183

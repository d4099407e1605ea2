name,figure,value
cma_top,bench_cycles_per_sample,48
cma_top,bench_latency_margin_cycles,1533
cma_top,bench_latency_margin_n64_cycles,381
cma_top,bench_power_from_ns,322815
cma_top,bench_power_to_ns,769606
cma_top,cell_area_um2,1.14285e+06
cma_top,core_area_um2,3.62073e+06
cma_top,die_area_um2,3.85437e+06
cma_top,excepted_endpoints,6738
cma_top,exceptions,10
cma_top,hold_slack_ns,0.070617
cma_top,max_delays_ns,57
cma_top,period_ns,7.272
cma_top,power_mw,86.7179
cma_top,setup_slack_ns,0.752593
cma_top,synth_cells,60666
cma_top,timed_endpoints,41853
cma_top,wire_length_um,4.47301e+06

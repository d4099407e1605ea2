name,figure,value
cma_top,bench_cycles_per_sample,72
cma_top,bench_latency_margin_cycles,3045
cma_top,bench_latency_margin_n64_cycles,741
cma_top,bench_power_from_ns,475440
cma_top,bench_power_to_ns,1.14563e+06
cma_top,cell_area_um2,924083
cma_top,core_area_um2,3.22336e+06
cma_top,die_area_um2,3.44411e+06
cma_top,excepted_endpoints,6564
cma_top,exceptions,10
cma_top,hold_slack_ns,0.058966
cma_top,max_delays_ns,57
cma_top,period_ns,7.272
cma_top,power_mw,66.2771
cma_top,setup_slack_ns,0.642936
cma_top,synth_cells,45956
cma_top,timed_endpoints,36813
cma_top,wire_length_um,3.44776e+06

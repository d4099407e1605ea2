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
cma_top,power_mw,68.1851
cma_top,setup_slack_ns,0.642936
cma_top,synth_cells,45956
cma_top,timed_endpoints,36813
cma_top,wire_length_um,3.44776e+06
cma_top_eco,bench_cycles_per_sample,72
cma_top_eco,bench_latency_margin_cycles,3045
cma_top_eco,bench_latency_margin_n64_cycles,741
cma_top_eco,bench_power_from_ns,475440
cma_top_eco,bench_power_to_ns,1.14563e+06
cma_top_eco,cell_area_um2,924769
cma_top_eco,core_area_um2,3.22336e+06
cma_top_eco,die_area_um2,3.44411e+06
cma_top_eco,excepted_endpoints,6564
cma_top_eco,exceptions,10
cma_top_eco,hold_slack_ns,0.058598
cma_top_eco,max_delays_ns,57
cma_top_eco,period_ns,7.272
cma_top_eco,power_mw,68.195
cma_top_eco,setup_slack_ns,0.647769
cma_top_eco,synth_cells,45909
cma_top_eco,timed_endpoints,36813
cma_top_eco,wire_length_um,3.47269e+06
cma_top_fast,bench_cycles_per_sample,72
cma_top_fast,bench_latency_margin_cycles,3045
cma_top_fast,bench_latency_margin_n64_cycles,741
cma_top_fast,bench_power_from_ns,409497
cma_top_fast,bench_power_to_ns,985496
cma_top_fast,cell_area_um2,904776
cma_top_fast,core_area_um2,3.22336e+06
cma_top_fast,die_area_um2,3.44411e+06
cma_top_fast,excepted_endpoints,6698
cma_top_fast,exceptions,10
cma_top_fast,hold_slack_ns,0.082237
cma_top_fast,max_delays_ns,56
cma_top_fast,period_ns,6.25
cma_top_fast,power_mw,53.4084
cma_top_fast,setup_slack_ns,0.303623
cma_top_fast,synth_cells,41846
cma_top_fast,timed_endpoints,37161
cma_top_fast,wire_length_um,3.32422e+06
cma_top_lp,bench_cycles_per_sample,72
cma_top_lp,bench_latency_margin_cycles,3045
cma_top_lp,bench_latency_margin_n64_cycles,741
cma_top_lp,bench_power_from_ns,475440
cma_top_lp,bench_power_to_ns,1.14563e+06
cma_top_lp,cell_area_um2,872458
cma_top_lp,core_area_um2,3.22336e+06
cma_top_lp,die_area_um2,3.44411e+06
cma_top_lp,excepted_endpoints,6636
cma_top_lp,exceptions,10
cma_top_lp,hold_slack_ns,0.042736
cma_top_lp,max_delays_ns,57
cma_top_lp,period_ns,7.272
cma_top_lp,power_mw,44.1764
cma_top_lp,setup_slack_ns,0.446404
cma_top_lp,synth_cells,40036
cma_top_lp,timed_endpoints,37009
cma_top_lp,wire_length_um,3.20313e+06
cma_top_metal,bench_cycles_per_sample,72
cma_top_metal,bench_latency_margin_cycles,3045
cma_top_metal,bench_latency_margin_n64_cycles,741
cma_top_metal,bench_power_from_ns,475440
cma_top_metal,bench_power_to_ns,1.14563e+06
cma_top_metal,cell_area_um2,948828
cma_top_metal,core_area_um2,3.22336e+06
cma_top_metal,die_area_um2,3.44411e+06
cma_top_metal,excepted_endpoints,6564
cma_top_metal,exceptions,10
cma_top_metal,hold_slack_ns,0.058174
cma_top_metal,max_delays_ns,57
cma_top_metal,period_ns,7.272
cma_top_metal,power_mw,68.2099
cma_top_metal,setup_slack_ns,0.647566
cma_top_metal,synth_cells,46138
cma_top_metal,timed_endpoints,36813
cma_top_metal,wire_length_um,3.48516e+06
cma_top_spare,bench_cycles_per_sample,72
cma_top_spare,bench_latency_margin_cycles,3045
cma_top_spare,bench_latency_margin_n64_cycles,741
cma_top_spare,bench_power_from_ns,475440
cma_top_spare,bench_power_to_ns,1.14563e+06
cma_top_spare,cell_area_um2,948828
cma_top_spare,core_area_um2,3.22336e+06
cma_top_spare,die_area_um2,3.44411e+06
cma_top_spare,excepted_endpoints,6564
cma_top_spare,exceptions,10
cma_top_spare,hold_slack_ns,0.058174
cma_top_spare,max_delays_ns,57
cma_top_spare,period_ns,7.272
cma_top_spare,power_mw,68.2098
cma_top_spare,setup_slack_ns,0.647566
cma_top_spare,synth_cells,45909
cma_top_spare,timed_endpoints,36813
cma_top_spare,wire_length_um,3.48462e+06

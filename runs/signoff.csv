name,figure,value
partition_engine,bench_cycles_per_ctu,292
partition_engine,cell_area_um2,1.14209e+06
partition_engine,core_area_um2,3.66611e+06
partition_engine,die_area_um2,3.75062e+06
partition_engine,excepted_endpoints,692
partition_engine,exceptions,18
partition_engine,hold_slack_ns,0.040965
partition_engine,max_delays_ns,58.333
partition_engine,period_ns,8.333
partition_engine,power_mw,49.0557
partition_engine,setup_slack_ns,0.75898
partition_engine,synth_cells,40248
partition_engine,timed_endpoints,49773
partition_engine,wire_length_um,3.77202e+06
partition_engine_eco,bench_cycles_per_ctu,292
partition_engine_eco,cell_area_um2,1.14209e+06
partition_engine_eco,core_area_um2,3.66611e+06
partition_engine_eco,die_area_um2,3.75062e+06
partition_engine_eco,disturbed_share,0.00058876
partition_engine_eco,excepted_endpoints,692
partition_engine_eco,exceptions,18
partition_engine_eco,hold_slack_ns,0.040965
partition_engine_eco,max_delays_ns,58.333
partition_engine_eco,period_ns,8.333
partition_engine_eco,power_mw,49.0549
partition_engine_eco,setup_slack_ns,0.75898
partition_engine_eco,synth_cells,40248
partition_engine_eco,timed_endpoints,49773
partition_engine_eco,wire_length_um,3.76761e+06

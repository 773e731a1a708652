name,figure,value
partition_engine,bench_cycles_per_ctu,292
partition_engine,cell_area_um2,1.15747e+06
partition_engine,core_area_um2,3.66611e+06
partition_engine,die_area_um2,3.75062e+06
partition_engine,excepted_endpoints,692
partition_engine,exceptions,18
partition_engine,hold_slack_ns,0.037322
partition_engine,max_delays_ns,58.333
partition_engine,period_ns,8.333
partition_engine,power_mw,49.917
partition_engine,setup_slack_ns,0.80039
partition_engine,synth_cells,40642
partition_engine,timed_endpoints,49921
partition_engine,wire_length_um,3.78912e+06
partition_engine_133,bench_cycles_per_ctu,292
partition_engine_133,cell_area_um2,1.16203e+06
partition_engine_133,core_area_um2,3.66611e+06
partition_engine_133,die_area_um2,3.75062e+06
partition_engine_133,excepted_endpoints,692
partition_engine_133,exceptions,18
partition_engine_133,hold_slack_ns,0.034365
partition_engine_133,max_delays_ns,57.5
partition_engine_133,period_ns,7.5
partition_engine_133,power_mw,55.2469
partition_engine_133,setup_slack_ns,0.16374
partition_engine_133,synth_cells,40460
partition_engine_133,timed_endpoints,49929
partition_engine_133,wire_length_um,3.92365e+06
partition_engine_133_eco,bench_cycles_per_ctu,292
partition_engine_133_eco,cell_area_um2,1.16203e+06
partition_engine_133_eco,core_area_um2,3.66611e+06
partition_engine_133_eco,die_area_um2,3.75062e+06
partition_engine_133_eco,disturbed_share,0.000556363
partition_engine_133_eco,excepted_endpoints,692
partition_engine_133_eco,exceptions,18
partition_engine_133_eco,hold_slack_ns,0.034365
partition_engine_133_eco,max_delays_ns,57.5
partition_engine_133_eco,period_ns,7.5
partition_engine_133_eco,power_mw,55.2469
partition_engine_133_eco,setup_slack_ns,0.16374
partition_engine_133_eco,synth_cells,40460
partition_engine_133_eco,timed_endpoints,49929
partition_engine_133_eco,wire_length_um,3.92077e+06
partition_engine_a1,bench_cycles_per_ctu,292
partition_engine_a1,cell_area_um2,1.15747e+06
partition_engine_a1,core_area_um2,3.66611e+06
partition_engine_a1,die_area_um2,3.75062e+06
partition_engine_a1,excepted_endpoints,692
partition_engine_a1,exceptions,18
partition_engine_a1,hold_slack_ns,0.037322
partition_engine_a1,max_delays_ns,58.333
partition_engine_a1,metal_only_cells,0
partition_engine_a1,period_ns,8.333
partition_engine_a1,power_mw,49.9177
partition_engine_a1,setup_slack_ns,0.800386
partition_engine_a1,synth_cells,40326
partition_engine_a1,timed_endpoints,49921
partition_engine_a1,wire_length_um,3.79008e+06
partition_engine_c20,bench_cycles_per_ctu,384
partition_engine_c20,cell_area_um2,1.28925e+06
partition_engine_c20,core_area_um2,4.49617e+06
partition_engine_c20,die_area_um2,4.5897e+06
partition_engine_c20,excepted_endpoints,692
partition_engine_c20,exceptions,18
partition_engine_c20,hold_slack_ns,0.05131
partition_engine_c20,max_delays_ns,58.333
partition_engine_c20,period_ns,8.333
partition_engine_c20,power_mw,61.3494
partition_engine_c20,setup_slack_ns,0.672406
partition_engine_c20,synth_cells,43538
partition_engine_c20,timed_endpoints,55713
partition_engine_c20,wire_length_um,4.26455e+06
partition_engine_eco,bench_cycles_per_ctu,292
partition_engine_eco,cell_area_um2,1.15747e+06
partition_engine_eco,core_area_um2,3.66611e+06
partition_engine_eco,die_area_um2,3.75062e+06
partition_engine_eco,disturbed_share,0.00057401
partition_engine_eco,excepted_endpoints,692
partition_engine_eco,exceptions,18
partition_engine_eco,hold_slack_ns,0.037322
partition_engine_eco,max_delays_ns,58.333
partition_engine_eco,period_ns,8.333
partition_engine_eco,power_mw,49.916
partition_engine_eco,setup_slack_ns,0.777947
partition_engine_eco,synth_cells,40642
partition_engine_eco,timed_endpoints,49921
partition_engine_eco,wire_length_um,3.78499e+06
partition_engine_eco_a1,bench_cycles_per_ctu,292
partition_engine_eco_a1,cell_area_um2,1.15747e+06
partition_engine_eco_a1,core_area_um2,3.66611e+06
partition_engine_eco_a1,die_area_um2,3.75062e+06
partition_engine_eco_a1,excepted_endpoints,692
partition_engine_eco_a1,exceptions,18
partition_engine_eco_a1,hold_slack_ns,0.037322
partition_engine_eco_a1,max_delays_ns,58.333
partition_engine_eco_a1,metal_only_cells,0
partition_engine_eco_a1,period_ns,8.333
partition_engine_eco_a1,power_mw,49.9167
partition_engine_eco_a1,setup_slack_ns,0.777947
partition_engine_eco_a1,synth_cells,40326
partition_engine_eco_a1,timed_endpoints,49921
partition_engine_eco_a1,wire_length_um,3.78595e+06

name,figure,value
fringe_engine,bench_loop_latency_cycles,5
fringe_engine,bench_report_latency_cycles,4691
fringe_engine,cell_area_um2,1.16989e+06
fringe_engine,core_area_um2,4.09529e+06
fringe_engine,die_area_um2,4.18528e+06
fringe_engine,excepted_endpoints,16020
fringe_engine,exceptions,11
fringe_engine,hold_slack_ns,0.050383
fringe_engine,max_delays_ns,107.799
fringe_engine,period_ns,8.533
fringe_engine,power_mw,68.7733
fringe_engine,setup_slack_ns,0.305679
fringe_engine,synth_cells,128380
fringe_engine,timed_endpoints,46816
fringe_engine,wire_length_um,3.1982e+06
fringe_engine_eco,bench_loop_latency_cycles,5
fringe_engine_eco,bench_report_latency_cycles,4691
fringe_engine_eco,cell_area_um2,1.17745e+06
fringe_engine_eco,core_area_um2,4.09529e+06
fringe_engine_eco,die_area_um2,4.18528e+06
fringe_engine_eco,excepted_endpoints,16022
fringe_engine_eco,exceptions,11
fringe_engine_eco,hold_slack_ns,0.039191
fringe_engine_eco,max_delays_ns,107.799
fringe_engine_eco,period_ns,8.533
fringe_engine_eco,power_mw,69.5434
fringe_engine_eco,setup_slack_ns,0.132493
fringe_engine_eco,synth_cells,128303
fringe_engine_eco,timed_endpoints,47022
fringe_engine_eco,wire_length_um,3.21299e+06

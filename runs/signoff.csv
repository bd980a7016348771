name,figure,value
adp,bench_user_cycles,8248
adp,cell_area_um2,8274.09
adp,core_area_um2,37047.8
adp,die_area_um2,37901.5
adp,excepted_endpoints,2298
adp,exceptions,14
adp,hold_slack_ns,0.010103
adp,max_delays_ns,28.941
adp,period_ns,0.941
adp,power_mw,66.0161
adp,setup_slack_ns,0.020331
adp,synth_cells,51231
adp,timed_endpoints,36840
adp,wire_length_um,404662
adp_dense,bench_user_cycles,8248
adp_dense,cell_area_um2,8135.17
adp_dense,core_area_um2,27923.6
adp_dense,die_area_um2,28665.4
adp_dense,excepted_endpoints,19364
adp_dense,exceptions,18
adp_dense,hold_slack_ns,0.006683
adp_dense,max_delays_ns,28.941
adp_dense,period_ns,0.941
adp_dense,power_mw,66.027
adp_dense,setup_slack_ns,0.024882
adp_dense,synth_cells,51251
adp_dense,timed_endpoints,63740
adp_dense,wire_length_um,381487
adp_eco,bench_user_cycles,8248
adp_eco,cell_area_um2,8277.21
adp_eco,core_area_um2,37047.8
adp_eco,die_area_um2,37901.5
adp_eco,excepted_endpoints,19364
adp_eco,exceptions,18
adp_eco,hold_slack_ns,0.00828
adp_eco,max_delays_ns,28.941
adp_eco,period_ns,0.941
adp_eco,power_mw,66.1704
adp_eco,setup_slack_ns,0.020331
adp_eco,synth_cells,51251
adp_eco,timed_endpoints,63740
adp_eco,wire_length_um,405015
adp_fast,bench_user_cycles,8248
adp_fast,cell_area_um2,8061.85
adp_fast,core_area_um2,37047.8
adp_fast,die_area_um2,37901.5
adp_fast,excepted_endpoints,19218
adp_fast,exceptions,18
adp_fast,hold_slack_ns,0.00974
adp_fast,max_delays_ns,28.833
adp_fast,period_ns,0.833
adp_fast,power_mw,74.0586
adp_fast,setup_slack_ns,0.013889
adp_fast,synth_cells,50103
adp_fast,timed_endpoints,63658
adp_fast,wire_length_um,392152

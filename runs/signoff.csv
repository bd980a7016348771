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
adp_dense,cell_area_um2,8123
adp_dense,core_area_um2,27923.6
adp_dense,die_area_um2,28665.4
adp_dense,excepted_endpoints,19365
adp_dense,exceptions,18
adp_dense,hold_slack_ns,0.004439
adp_dense,max_delays_ns,28.941
adp_dense,period_ns,0.941
adp_dense,power_mw,65.9125
adp_dense,setup_slack_ns,0.018465
adp_dense,synth_cells,51213
adp_dense,timed_endpoints,63754
adp_dense,wire_length_um,379371
adp_eco,bench_user_cycles,8248
adp_eco,cell_area_um2,8279.14
adp_eco,core_area_um2,37047.8
adp_eco,die_area_um2,37901.5
adp_eco,excepted_endpoints,19365
adp_eco,exceptions,18
adp_eco,hold_slack_ns,0.008283
adp_eco,max_delays_ns,28.941
adp_eco,period_ns,0.941
adp_eco,power_mw,66.1765
adp_eco,setup_slack_ns,0.020333
adp_eco,synth_cells,51213
adp_eco,timed_endpoints,63757
adp_eco,wire_length_um,405181
adp_fast,bench_user_cycles,8248
adp_fast,cell_area_um2,8158.92
adp_fast,core_area_um2,37047.8
adp_fast,die_area_um2,37901.5
adp_fast,excepted_endpoints,19219
adp_fast,exceptions,18
adp_fast,hold_slack_ns,0.009172
adp_fast,max_delays_ns,28.833
adp_fast,period_ns,0.833
adp_fast,power_mw,73.9607
adp_fast,setup_slack_ns,0.015539
adp_fast,synth_cells,50028
adp_fast,timed_endpoints,63687
adp_fast,wire_length_um,394779

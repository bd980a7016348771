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

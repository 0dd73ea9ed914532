name,figure,value
difrx,bench_output_msps,15.0006
difrx,bench_steady_from_ns,116387
difrx,bench_steady_to_ns,869290
difrx,cell_area_um2,755716
difrx,core_area_um2,3.67194e+06
difrx,die_area_um2,3.78982e+06
difrx,excepted_endpoints,16730
difrx,exceptions,16
difrx,hold_slack_ns,0.077861
difrx,max_delays_ns,48
difrx,period_ns,8.333
difrx,power_mw,21.9961
difrx,setup_slack_ns,0.630564
difrx,synth_cells,35104
difrx,timed_endpoints,48576
difrx,wire_length_um,2.31929e+06
difrx_eco,bench_output_msps,15.0006
difrx_eco,bench_steady_from_ns,116387
difrx_eco,bench_steady_to_ns,869290
difrx_eco,cell_area_um2,755716
difrx_eco,core_area_um2,3.67194e+06
difrx_eco,die_area_um2,3.78982e+06
difrx_eco,excepted_endpoints,16730
difrx_eco,exceptions,16
difrx_eco,hold_slack_ns,0.077861
difrx_eco,max_delays_ns,48
difrx_eco,period_ns,8.333
difrx_eco,power_mw,21.9962
difrx_eco,setup_slack_ns,0.630564
difrx_eco,synth_cells,35105
difrx_eco,timed_endpoints,48576
difrx_eco,wire_length_um,2.31939e+06
difrx_m4,bench_output_msps,15.0006
difrx_m4,bench_steady_from_ns,116387
difrx_m4,bench_steady_to_ns,869290
difrx_m4,cell_area_um2,736022
difrx_m4,core_area_um2,3.20432e+06
difrx_m4,die_area_um2,3.31512e+06
difrx_m4,excepted_endpoints,16962
difrx_m4,exceptions,18
difrx_m4,hold_slack_ns,0.06263
difrx_m4,max_delays_ns,48
difrx_m4,multicycles,3
difrx_m4,period_ns,8.333
difrx_m4,power_mw,20.6497
difrx_m4,setup_slack_ns,0.544803
difrx_m4,synth_cells,34841
difrx_m4,timed_endpoints,46799
difrx_m4,wire_length_um,2.10441e+06

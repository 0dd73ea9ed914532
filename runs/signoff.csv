name,figure,value
difrx,bench_output_msps,15.0006
difrx,bench_steady_from_ns,116387
difrx,bench_steady_to_ns,869290
difrx,cell_area_um2,762957
difrx,core_area_um2,3.67194e+06
difrx,die_area_um2,3.78982e+06
difrx,excepted_endpoints,16750
difrx,exceptions,16
difrx,hold_slack_ns,0.071136
difrx,max_delays_ns,48
difrx,period_ns,8.333
difrx,power_mw,22.1791
difrx,setup_slack_ns,0.563429
difrx,synth_cells,35008
difrx,timed_endpoints,48615
difrx,wire_length_um,2.3478e+06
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
difrx_m4,cell_area_um2,735578
difrx_m4,core_area_um2,3.20432e+06
difrx_m4,die_area_um2,3.31512e+06
difrx_m4,excepted_endpoints,16982
difrx_m4,exceptions,18
difrx_m4,hold_slack_ns,0.046973
difrx_m4,max_delays_ns,48
difrx_m4,multicycles,3
difrx_m4,period_ns,8.333
difrx_m4,power_mw,20.8459
difrx_m4,setup_slack_ns,0.558004
difrx_m4,synth_cells,34771
difrx_m4,timed_endpoints,46838
difrx_m4,wire_length_um,2.06895e+06

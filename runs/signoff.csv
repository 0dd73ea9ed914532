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

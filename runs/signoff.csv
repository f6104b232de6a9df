name,figure,value
ifs,bench_solve_latency_cycles,579
ifs,bench_switch_latency_cycles,3731
ifs,cell_area_um2,19251.4
ifs,core_area_um2,43125.9
ifs,die_area_um2,44046.2
ifs,excepted_endpoints,8
ifs,exceptions,6
ifs,hold_slack_ns,0.001419
ifs,max_delays_ns,0.5
ifs,period_ns,1.041
ifs,power_mw,50.1215
ifs,setup_slack_ns,0.02965
ifs,synth_cells,96989
ifs,timed_endpoints,106640
ifs,wire_length_um,876226
ifs_1056,bench_solve_latency_cycles,579
ifs_1056,bench_switch_latency_cycles,3731
ifs_1056,cell_area_um2,20030.8
ifs_1056,core_area_um2,43125.9
ifs_1056,die_area_um2,44046.2
ifs_1056,excepted_endpoints,8
ifs_1056,exceptions,6
ifs_1056,hold_slack_ns,0.001129
ifs_1056,max_delays_ns,0.5
ifs_1056,period_ns,0.947
ifs_1056,power_mw,52.7914
ifs_1056,setup_slack_ns,0.007597
ifs_1056,synth_cells,98659
ifs_1056,timed_endpoints,106640
ifs_1056,wire_length_um,883216
ifs_eco,bench_solve_latency_cycles,579
ifs_eco,bench_switch_latency_cycles,3731
ifs_eco,cell_area_um2,19259
ifs_eco,core_area_um2,43125.9
ifs_eco,die_area_um2,44046.2
ifs_eco,excepted_endpoints,8
ifs_eco,exceptions,6
ifs_eco,hold_slack_ns,0.002955
ifs_eco,max_delays_ns,0.5
ifs_eco,period_ns,1.041
ifs_eco,power_mw,50.1224
ifs_eco,setup_slack_ns,0.02965
ifs_eco,synth_cells,96989
ifs_eco,timed_endpoints,106640
ifs_eco,wire_length_um,876287

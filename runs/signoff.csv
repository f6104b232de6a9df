name,figure,value
ifs,bench_solve_latency_cycles,579
ifs,bench_switch_latency_cycles,3731
ifs,cell_area_um2,19266.3
ifs,core_area_um2,43125.9
ifs,die_area_um2,44046.2
ifs,excepted_endpoints,8
ifs,exceptions,6
ifs,hold_slack_ns,0.006226
ifs,max_delays_ns,0.5
ifs,period_ns,1.041
ifs,power_mw,50.3438
ifs,setup_slack_ns,0.031757
ifs,synth_cells,96989
ifs,timed_endpoints,106640
ifs,wire_length_um,885775
ifs_eco,bench_solve_latency_cycles,579
ifs_eco,bench_switch_latency_cycles,3731
ifs_eco,cell_area_um2,19267.4
ifs_eco,core_area_um2,43125.9
ifs_eco,die_area_um2,44046.2
ifs_eco,excepted_endpoints,8
ifs_eco,exceptions,6
ifs_eco,hold_slack_ns,0.002223
ifs_eco,max_delays_ns,0.5
ifs_eco,period_ns,1.041
ifs_eco,power_mw,50.3446
ifs_eco,setup_slack_ns,0.031759
ifs_eco,synth_cells,96989
ifs_eco,timed_endpoints,106640
ifs_eco,wire_length_um,885790

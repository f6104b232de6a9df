name,figure,value
ifs,bench_solve_latency_cycles,579
ifs,bench_switch_latency_cycles,3731
ifs,cell_area_um2,19343.2
ifs,core_area_um2,43125.9
ifs,die_area_um2,44046.2
ifs,excepted_endpoints,8
ifs,exceptions,6
ifs,hold_slack_ns,0.004393
ifs,max_delays_ns,0.5
ifs,period_ns,1.041
ifs,power_mw,105.02
ifs,setup_slack_ns,0.046904
ifs,synth_cells,97765
ifs,timed_endpoints,106552
ifs,wire_length_um,882774
ifs_eco,bench_solve_latency_cycles,579
ifs_eco,bench_switch_latency_cycles,3731
ifs_eco,cell_area_um2,19504.5
ifs_eco,core_area_um2,43125.9
ifs_eco,die_area_um2,44046.2
ifs_eco,excepted_endpoints,8
ifs_eco,exceptions,6
ifs_eco,hold_slack_ns,0.00589
ifs_eco,max_delays_ns,0.5
ifs_eco,period_ns,1.041
ifs_eco,power_mw,105.026
ifs_eco,setup_slack_ns,0.0469
ifs_eco,synth_cells,97765
ifs_eco,timed_endpoints,106552
ifs_eco,wire_length_um,884003

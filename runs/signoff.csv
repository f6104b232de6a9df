name,figure,value
ifs,bench_solve_latency_cycles,579
ifs,bench_switch_latency_cycles,3731
ifs,cell_area_um2,19372
ifs,core_area_um2,43125.9
ifs,die_area_um2,44046.2
ifs,excepted_endpoints,8
ifs,exceptions,6
ifs,hold_slack_ns,0.002473
ifs,max_delays_ns,0.5
ifs,period_ns,1.041
ifs,power_mw,104.974
ifs,setup_slack_ns,0.042989
ifs,synth_cells,97765
ifs,timed_endpoints,106552
ifs,wire_length_um,885196

name,figure,value
ifs,bench_solve_latency_cycles,566
ifs,bench_switch_latency_cycles,3646
ifs,cell_area_um2,20409.9
ifs,core_area_um2,43125.9
ifs,die_area_um2,44046.2
ifs,excepted_endpoints,8
ifs,exceptions,6
ifs,hold_slack_ns,0.005107
ifs,max_delays_ns,0.5
ifs,period_ns,1.041
ifs,power_mw,51.1417
ifs,setup_slack_ns,0.018045
ifs,synth_cells,105065
ifs,timed_endpoints,113016
ifs,wire_length_um,946980
ifs_1056,bench_solve_latency_cycles,566
ifs_1056,bench_switch_latency_cycles,3682
ifs_1056,cell_area_um2,20573.3
ifs_1056,core_area_um2,43125.9
ifs_1056,die_area_um2,44046.2
ifs_1056,excepted_endpoints,8
ifs_1056,exceptions,6
ifs_1056,hold_slack_ns,0.005059
ifs_1056,max_delays_ns,0.5
ifs_1056,period_ns,0.947
ifs_1056,power_mw,53.5163
ifs_1056,setup_slack_ns,0.004861
ifs_1056,synth_cells,102107
ifs_1056,timed_endpoints,107892
ifs_1056,wire_length_um,883603
ifs_eco,bench_solve_latency_cycles,566
ifs_eco,bench_switch_latency_cycles,3646
ifs_eco,cell_area_um2,20416.7
ifs_eco,core_area_um2,43125.9
ifs_eco,die_area_um2,44046.2
ifs_eco,excepted_endpoints,8
ifs_eco,exceptions,6
ifs_eco,hold_slack_ns,0.001421
ifs_eco,max_delays_ns,0.5
ifs_eco,period_ns,1.041
ifs_eco,power_mw,51.1419
ifs_eco,setup_slack_ns,0.018502
ifs_eco,synth_cells,105065
ifs_eco,timed_endpoints,113016
ifs_eco,wire_length_um,946885
ifs_metal,bench_solve_latency_cycles,566
ifs_metal,bench_switch_latency_cycles,3682
ifs_metal,cell_area_um2,19725.1
ifs_metal,core_area_um2,43125.9
ifs_metal,die_area_um2,44046.2
ifs_metal,excepted_endpoints,8
ifs_metal,exceptions,6
ifs_metal,hold_slack_ns,0.002234
ifs_metal,max_delays_ns,0.5
ifs_metal,period_ns,1.041
ifs_metal,power_mw,50.5106
ifs_metal,setup_slack_ns,0.022369
ifs_metal,synth_cells,100995
ifs_metal,timed_endpoints,107892
ifs_metal,wire_length_um,923757

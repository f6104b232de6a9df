# 1,056 MHz speed grade, under the next stepping's rules from the start, in ps
set clock_period 947
set hold_uncertainty 10
set data_transition 120

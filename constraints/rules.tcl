# 960 MHz base: the specification's rules, in ps
set clock_period 1041
set hold_uncertainty 5
set data_transition 160

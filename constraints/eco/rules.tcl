# 960 MHz ECO revision: the next stepping's hold uncertainty and data-net transition, in ps
set clock_period 1041
set hold_uncertainty 10
set data_transition 120

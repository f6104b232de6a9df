set constraints [file dirname [info script]]

source $constraints/../shift.sdc

# HOLD UNCERTAINTY
# The next stepping's rules: 10 ps within each clock at every corner. The 20 ps allowed
# between the clk and aclk pins still comes on top between the two.
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

# TRANSITION LIMITS
set_max_transition 120 [current_design]
set_max_transition 100 -clock_path [all_clocks]

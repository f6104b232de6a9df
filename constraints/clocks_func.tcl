# CLOCKS
create_clock -name clk -period 1041 [get_ports clk]
create_clock -name aclk -period 2082 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The chip holds the clk and aclk pins within 20 ps of each other in either
# direction, so paths between the two clocks carry that skew on top.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 25 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 25 -from [get_clocks aclk] -to [get_clocks clk]

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

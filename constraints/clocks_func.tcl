# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name aclk -period [expr {2 * $clock_period}] [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The chip holds the clk and aclk pins within 20 ps of each other in either
# direction, so paths between the two clocks carry that skew on top.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 50 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + 20}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + 20}] -from [get_clocks aclk] -to [get_clocks clk]

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

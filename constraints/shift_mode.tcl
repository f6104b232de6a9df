set constraints [file dirname [info script]]

# CLOCKS
# The tester shifts with both clocks in phase at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The 20 ps allowed between the clk and aclk pins holds in shift too.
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

# MODE
# Shift mode holds both scan controls high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source $constraints/boundary.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

set core_inputs [get_ports {step_start step_parity xin_* scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {step_done xout_* scan_out[*]}]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$axi_clock -max 4000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 4000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

source $constraints/resets.tcl

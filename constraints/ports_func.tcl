# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# STEP CONTROL
# step_parity has no budget of its own and is sampled with step_start, so it
# takes the step_start budget.
set step_inputs [get_ports {step_start step_parity}]
set_input_delay {*}$core_clock -max 470 $step_inputs
set_input_delay {*}$core_clock -min 0 $step_inputs
set_output_delay {*}$core_clock -max 420 [get_ports step_done]
set_output_delay {*}$core_clock -min 0 [get_ports step_done]

# EXCHANGE
set_input_delay {*}$core_clock -max 680 [get_ports xin_*]
set_input_delay {*}$core_clock -min 0 [get_ports xin_*]
set_output_delay {*}$core_clock -max 680 [get_ports xout_*]
set_output_delay {*}$core_clock -min 0 [get_ports xout_*]

# AXI4-LITE
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 520 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 520 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]

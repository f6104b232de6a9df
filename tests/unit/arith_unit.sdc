# CLOCK
create_clock -name clk -period 1041 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# PORTS
# Operands come from the lane's own flops, with a short wire in front.
set_input_delay 100 -clock clk [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_output_delay 100 -clock clk [all_outputs]
set_load 4 [all_outputs]

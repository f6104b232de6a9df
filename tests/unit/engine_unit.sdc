# CLOCK
create_clock -name clk -period 1041 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# PORTS
# The engine's neighbours drive and take its ports from their own flops, so a
# port keeps most of the cycle inside the engine.
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
set_load 4 [all_outputs]

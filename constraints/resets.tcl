# RESETS
# rst_n and aresetn are asynchronous at the pins and go only into the first
# stages of their two-flop synchronizers. The bound keeps the wire from the pin
# short, and the hold check is dropped because the inputs have no relation to
# either clock.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

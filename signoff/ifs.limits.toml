# Interface solver, one flat level: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # per rail

[power]
macro_mw = { fakeram7_256x32 = 1.2 }

[routing]
top_layer = "M7"                   # signals on M1 to M7

[timing]
max_slew_ns = 0.160                # data nets; clock nets 100 ps, set in the SDC

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.041                  # 960 MHz core clock

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.082                  # 480 MHz AXI clock, divided from clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.030]    # hold, setup

# PORTS
[[timing.port]]
name = ["xin_*"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["xout_*"]
modes = ["func"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["step_start"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["step_parity"]
modes = ["func"]
input_ns = [0.0, 0.470]            # sampled with step_start

[[timing.port]]
name = ["step_done"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_max_solve_latency_cycles"
max = 600

[[goal]]
figure = "bench_max_switch_latency_cycles"
max = 3800

# OUTLINE
# Fixed at RTL freeze: 256.50 x 171.72 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 44040
max = 44050

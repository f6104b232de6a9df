include = ["signoff/ifs.limits.toml", "signoff/ifs_power.toml", "signoff/ifs_design.toml"]
# The base's design description with the grade's clocks and constraints, which make writes into
# the build folder (flow/grade_design.py), so that the bench, the netlist runs and the workload's
# power run at 0.947 ns.
design = "build/ifs_1056/design.json"

[files]
synth = "build/ifs_1056/synth/ifs.v"
def = "build/ifs_1056/6_final.def"
gds = "build/ifs_1056/6_final.gds"

# MODES
# One source of constraints for every configuration: the grade's folder sets its period and
# rules, and the mode files are shared.
[[mode]]
name = "func"
sdc = ["constraints/1056/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1056/shift.sdc"]

# SPEED GRADE
# 1,056 MHz under the next stepping's rules from the start: 10 ps of hold uncertainty within each
# clock at every corner. The 120 ps data-net limit is the grade's set_max_transition, which the
# slew check reads.
[[timing.clock]]
name = ["clk", "aclk"]
uncertainty_ns = [0.010, 0.030]    # hold, setup

[[goal]]
figure = "period_ns"
max = 0.947

[[goal]]
figure = "period_aclk_ns"
max = 1.894

# Power on the bench's workload run at the grade's period (func, typical corner): release 1.1's
# budget of the block stays as the clock rises.
[[goal]]
figure = "power_mw"
max = 84.0

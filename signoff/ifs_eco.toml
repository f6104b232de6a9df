include = ["signoff/ifs.limits.toml", "signoff/ifs_power.toml", "signoff/ifs_design.toml"]
design = "design.json"

[files]
synth = "build/ifs/synth/ifs.v"
def = "build/ifs_eco/6_final.def"
gds = "build/ifs_eco/6_final.gds"

# MODES
# The revision's constraints read the base's and tighten hold uncertainty and data-net transition.
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# REVISION TARGETS
# The next stepping's rules: 10 ps of hold uncertainty within each clock at every corner. The
# 120 ps data-net limit is the revision's set_max_transition, which the slew check reads.
[[timing.clock]]
name = ["clk", "aclk"]
uncertainty_ns = [0.010, 0.030]    # hold, setup

# FROZEN
[frozen]
start = "build/ifs/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "hold and transition ECO on the routed base: cells are added or resized and a few move, while the clock tree, every register, the banks and the pins stay"

# At most 3% of the base's 117,903 cells (taps and fill left out) may move.
[[goal]]
figure = "cells_moved"
max = 3537

# RELEASE 1.3 TARGETS
# Power on the bench's workload run (func, typical corner) at most release 1.1's budget, in no
# more cell area than the revision had in release 1.2 (19,259.0 um2) and the base's spare-cell
# fabric (93.4 um2).
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "cell_area_um2"
max = 19352.4

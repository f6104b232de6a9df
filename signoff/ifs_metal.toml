include = ["signoff/ifs.limits.toml", "signoff/ifs_power.toml", "signoff/ifs_design.toml"]
# Revision 2's design description, which make writes into the build folder
# (flow/revision_design.py): the revision's define and its copies of the two cases that read the ID.
design = "build/ifs_metal/design.json"

[files]
synth = "build/ifs_metal/synth/ifs.v"
def = "build/ifs_metal/6_final.def"
gds = "build/ifs_metal/6_final.gds"

# MODES
# The ECO revision's constraints: the next stepping's hold uncertainty and data-net transition.
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# REVISION TARGETS
[[timing.clock]]
name = ["clk", "aclk"]
uncertainty_ns = [0.010, 0.030]    # hold, setup

# FROZEN
# A metal-only change of the ECO revision: every cell, fill and taps included, keeps its master
# and place, and the masks below keep every wire, via and fill shape. The fix's route changed
# M1 to M7 and V1 to V6 on its nine nets alone (flow/metal_layers.py against the ECO revision's
# DEF), so the masks that it leaves unchanged are M8, M9, V7 and V8.
[frozen]
start = "build/ifs_eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only functional fix: spare and tie cells are reconnected and only the touched nets are routed again"

# RELEASE 1.3 TARGETS
[[goal]]
figure = "power_mw"
max = 84.0

# The fix adds no cell, so the ECO revision's area goal stands.
[[goal]]
figure = "cell_area_um2"
max = 19352.4

include = ["signoff/ifs.limits.toml", "signoff/ifs_power.toml", "signoff/ifs_design.toml"]
design = "design.json"

[files]
synth = "build/ifs/synth/ifs.v"
def = "build/ifs/6_final.def"
gds = "build/ifs/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RELEASE 1.1 TARGETS
# Power on the bench's workload run (func, typical corner) at least 20% below release 1.0's
# 105.0 mW, in no more cell area than release 1.0's.
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "cell_area_um2"
max = 19343

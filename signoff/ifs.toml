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

# RELEASE 1.2 TARGETS
# Power on the bench's workload run (func, typical corner) at most release 1.1's budget, in no
# more cell area than release 1.1's base (19,266.3 um2).
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "cell_area_um2"
max = 19266.3

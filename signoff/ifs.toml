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

# RELEASE 1.3 TARGETS
# Power on the bench's workload run (func, typical corner) at most release 1.1's budget, in no
# more cell area than release 1.2's base (19,251.4 um2) and the spare-cell fabric (918 cells,
# 93.4 um2), which every layout now carries for metal-only fixes.
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "cell_area_um2"
max = 19344.8

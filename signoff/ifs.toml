include = ["signoff/ifs.limits.toml", "signoff/ifs_power.toml", "signoff/ifs_design.toml"]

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

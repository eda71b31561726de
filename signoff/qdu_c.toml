# The compact derivative: release 2.0's function and bench at 800 MHz on its own outline
include = ["signoff/qdu_c.limits.toml", "signoff/qdu.common.toml"]
design = "design.json"

[files]
synth = "build/qdu_c/synth/qdu.v"
def = "build/qdu_c/6_final.def"
gds = "build/qdu_c/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdu_shift.sdc"]

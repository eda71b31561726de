# The 1 GHz grade, on the same layout as qdu
# Its description is design.json with the core clock at 1.0 ns, which make writes
# (make grade-design), so that the bench and the power workload run at the grade's period.
include = ["signoff/qdu_1g.limits.toml", "signoff/qdu.common.toml"]
design = "build/qdu_1g/design.json"

[files]
synth = "build/qdu/synth/qdu.v"
def = "build/qdu/6_final.def"
gds = "build/qdu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdu_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdu_shift.sdc"]

# The 800 MHz grade: the specification's limits on the layout closed at 1 GHz
include = ["signoff/qdu.limits.toml", "signoff/qdu.common.toml"]
design = "design.json"

[files]
synth = "build/qdu/synth/qdu.v"
def = "build/qdu/6_final.def"
gds = "build/qdu/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdu_shift.sdc"]

# Faults of the STATUS count of IDs in use, which the bench must catch
[[fault]]
patch = "tests/cases/faults/dropped_grants.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/dropped_head.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stuck_grant_bit.patch"
fails = "bench"

# RING_FULL_CYCLES counted only when the waiting sub-group is back in S2, which the
# project's ring full bench must catch
[[fault]]
patch = "tests/cases/faults/ring_full_attempts.patch"
command = "make bench-ring-full"
says = "RING_FULL_CYCLES rose by"

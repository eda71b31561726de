include = ["signoff/qdu.limits.toml", "signoff/qdu.common.toml"]
design = "build/qdu_eco1/source/design.json"

# Release 1.2: the base layout of release 1.1 with STATUS[24:16] counting the IDs
# whose grants wait, made in metal only on the base's spare cells
[files]
synth = "build/qdu_eco1/synth/qdu.v"
def = "build/qdu_eco1/6_final.def"
gds = "build/qdu_eco1/6_final.gds"

# A metal-only change keeps the base layers, the ports and their pins, the outline
# and the clock tree of the base's final layout. The supply mesh on M8 and M9 is
# not touched either.
[frozen]
start = "build/qdu/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9"]

# No cell is added, moved, removed or resized: the change uses spare cells alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Rerouted nets: only those whose pins the change touches. The 9-bit difference
# makes at most 57 new nets (18 operand crossings, 21 inside the adder, 9 status
# inputs and up to 9 sums driven across by a buffer). It moves pins on 28 nets of
# the base (18 operand sources, the core reset and the 9 old status inputs) and
# on the tie nets of the spare groups it draws from, at most one per group (36).
# The detailed router may also move a neighbour's pin access beside a new wire;
# run 21 moved one such net and rerouted 93 in all.
[[goal]]
figure = "nets_rerouted"
max = 121

# Each fault drops a term of the new count or holds one of its bits, and the
# bench must catch it.
[[fault]]
patch = "eco/faults/dropped_grants.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dropped_head.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stuck_grant_bit.patch"
fails = "bench"

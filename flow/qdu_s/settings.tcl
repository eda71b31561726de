# Settings of the sixteen-bank derivative qdu_s, read by the shared stages through [setting]

# Setup repair on extracted wires and threshold recovery
# The part closes at 800 MHz, where the aim is +50 ps at sign-off. The correlations
# on the part's own layout (runs/16-release-4.0-closure.rst) read extraction at most
# 2.1 ps (run 41) and 5.2 ps (run 43, on paths from input ports) more optimistic
# than sign-off on the endpoints within 250 ps of their required time, and about
# 15 ps more pessimistic at the median. The ECO stage therefore repairs setup to the
# aim plus the larger optimism, rounded up, and the recovery keeps the same floor.
set ::part_setting(eco,setup) 56.0
set ::part_setting(recovery,setup) 56.0

# Scan enable tree
# The tree is kept as built, since repairs that do not see its slew left 49 register
# pins at 0.41 ns against the limit of 0.32 ns in run 38.
set ::part_setting(scan_tree,keep) 1

# Spare cells
# Seven lattice columns and five rows over the 238.086 x 159.840 um core give 30
# groups in the standard-cell area, and groups at the centres of four units bring the
# count to release 2.0's 36 (792 cells). The lattice cell's half diagonal is 23.4 um,
# so the reach grows from 20 to 24 um, and the two points that the lattice leaves
# beyond it get a group of their own.
set ::part_setting(spares,pitch_x) 34.0123
set ::part_setting(spares,pitch_y) 31.968
set ::part_setting(spares,reach) 24.0
set ::part_setting(spares,units) {u_csr u_release u_dispatch u_packer}

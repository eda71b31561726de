# Settings of the compact derivative qdu_c, read by the shared stages through [setting]

# Placement
# The rows outside the macros, halos and channels hold the cells at about 61%, so the
# target density sits a few points above it.
set ::part_setting(place,density) 0.66

# Threshold recovery
# The part closes at 800 MHz, where the aim is +50 ps at sign-off, as in release 1.2,
# with 5 ps on top for the extraction's optimism. The correlation on the derivative's
# own layout (runs/14-release-3.0-closure.rst, run 33) read no endpoint within 250 ps
# of its required time more optimistic than sign-off (the nearest +1.7 ps), so the
# floor stays at 55 ps.
set ::part_setting(recovery,setup) 55.0

# Spare cells
# Ten lattice columns and five rows over the 216.216 x 120.960 um core keep every point
# within 16.2 um of a group, and give 32 groups. A fourth group at a unit's centre, the
# packer's, brings the count to release 2.0's 36 groups (792 cells), so that a
# metal-only change made on one part fits the other.
set ::part_setting(spares,pitch_x) 21.6216
set ::part_setting(spares,pitch_y) 24.192
set ::part_setting(spares,units) {u_csr u_release u_dispatch u_packer}

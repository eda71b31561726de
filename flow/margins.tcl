# Repair margins of the layout stages, in ps, on top of the constraints' 8 ps of hold
# and 35 ps of setup uncertainty
#
# Each hold margin follows from the correlation of that stage's wire estimate with
# the sign-off command's timing on the same endpoints of the release 1.0 layout
# (runs/09-correlation.rst), over the endpoints within 40 ps of a hold miss:
#
#   placement estimate    sign-off minus flow slack from -22.1 to +10.7 ps
#   global-route estimate                           from -18.0 to +11.5 ps
#   extraction                                      from  -8.5 to  +9.6 ps
#
# A difference is the sign-off slack minus the flow's. The estimates before
# routing are wrong by more than most hold misses, either way, so the clock tree
# and route stages pad only the ends that miss by more than the estimate can
# overstate a miss (its largest difference, 10.7 and 11.5 ps); padding an end that
# the estimate merely thinks short would add cells that sign-off does not need. The
# ECO stage repairs hold on extracted wires, which read no such endpoint more than
# 8.5 ps more optimistically than sign-off, to that figure and a stated guard of
# 2 ps. The correlations of release 2.0's layout at 1.0 ns and of the derivative's at
# 1.25 ns (runs/14-release-3.0-closure.rst) read extraction at most 5.5 ps optimistic,
# inside the ECO margin. The estimates spread wider there (placement up to 17.1 ps, the
# global route up to 12.6 ps, on scan and memory write pins), so the earlier stages may
# leave a few more ends to the ECO stage, which repairs them on extracted wires.
set ::margin(guard,hold) 2.0
set ::margin(cts,hold) -11.0
set ::margin(route,hold) -12.0
set ::margin(eco,hold) [expr {8.5 + $::margin(guard,hold)}]

# Setup: on the endpoints within 250 ps of their required time, the placement
# estimate read up to 4.1 ps optimistic, the global-route estimate and extraction
# never. The stages before routing keep the margins that closed release 1.0; the
# ECO stage repairs to 5 ps. At 1.0 ns on release 2.0's layout the estimates read up to
# 38.1 ps (placement) and 21.2 ps (global route) optimistic on such endpoints, and
# extraction 4.5 ps; the ECO stage's repair and the recovery floor cover the latter. A part
# may repair to a higher figure in its own settings.
set ::margin(cts,setup) 15.0
set ::margin(route,setup) 10.0
set ::margin(eco,setup) [setting eco,setup 5.0]

# Threshold recovery: a cell goes from LVT to RVT only while the setup slack at SS,
# on extracted wires, stays at or above this floor. The floor is the part's setup aim
# at sign-off, kept because the memories have typical-only views, plus 5 ps for the
# extraction's optimism. Release 2.0's layout closes at 1 GHz with an aim of +20 ps (2%
# of the period), so its floor is 25 ps. Its correlation at 1.0 ns
# (runs/14-release-3.0-closure.rst, run 32) read setup at most 4.5 ps more optimistic
# than sign-off on the endpoints within 250 ps of their required time (paths from the
# grant_ready input), and 1.9 ps on those within 35 ps of the floor. The derivative sets
# its own floor in flow/qdu_c/settings.tcl.
set ::margin(recovery,setup) [setting recovery,setup 25.0]

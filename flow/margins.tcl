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
# 2 ps.
set ::margin(guard,hold) 2.0
set ::margin(cts,hold) -11.0
set ::margin(route,hold) -12.0
set ::margin(eco,hold) [expr {8.5 + $::margin(guard,hold)}]

# Setup: on the endpoints within 250 ps of their required time, the placement
# estimate read up to 4.1 ps optimistic, the global-route estimate and extraction
# never. The stages before routing keep the margins that closed release 1.0; the
# ECO stage repairs to 5 ps.
set ::margin(cts,setup) 15.0
set ::margin(route,setup) 10.0
set ::margin(eco,setup) 5.0

# Threshold recovery: a cell goes from LVT to RVT only while the setup slack at SS,
# on extracted wires, stays at or above this floor. The layout closes at 1 GHz, where
# the aim is +20 ps at sign-off (2% of the period), kept because the memories have
# typical-only views; extraction read no endpoint near that figure more optimistic
# than sign-off, and 5 ps are kept on top.
set ::margin(recovery,setup) [setting recovery,setup 25.0]

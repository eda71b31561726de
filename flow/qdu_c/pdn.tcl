# Power grid of the compact derivative's floorplan stage

# M1 and M2 rails, M5 and M6 straps, and an M7 to M9 mesh whose M9 straps are the
# supply pins. Cut pitches of 78 nm between M6 and M8 and 114 nm between M8 and M9
# keep the via arrays at the deck's cut spacing, which the default arrays break.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 5.4

# M8 and M9 carry no signals, so both repeat at the M7 pitch. A scoreboard bank
# draws about 10 mA through one M7 strap a net, and with M8 every 21.6 um the run
# along M8 to an M9 strap gave most of the block's worst drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross each macro's M4 supply rails at a short pitch, and M6 straps
# collect them. The core grid stops at a macro's outline, and a scoreboard bank is
# narrower than the M7 pitch, so each macro carries up to two M7 pairs of its own
# that reach the M8 mesh; without them four banks dropped 15% in a trial analysis.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.0 -pitch 8.0 -offset 2.0 -number_of_straps 2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen
global_connect

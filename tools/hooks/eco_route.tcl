# ECO route: laypnr's detailed route goes on from the wires that are left. Its
# antenna cure may add repeaters, which a metal-only change must not, so it cures
# antennas with metal bridges alone (-bridge_antennas).
detailed_route \
  -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -bridge_antennas \
  -verbose 1

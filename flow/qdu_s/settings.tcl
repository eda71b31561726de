# Settings of the sixteen-bank derivative qdu_s, read by the shared stages through [setting]

# Threshold recovery
# The part closes at 800 MHz, where the aim is +50 ps at sign-off, with 5 ps on top
# for the extraction's optimism, as for qdu_c.
set ::part_setting(recovery,setup) 55.0

Run 03: pin access at the scoreboard banks
==========================================

The first runs through make, with the floorplan joint fix of run 01, routed
with hundreds of router violations, all at the pin edges of scoreboard banks,
and the final stage stopped because extraction refused the shorts::

    [WARNING DRT-9910] 317 violations are left after 5 rounds; this layout does not close.
    violation type: Short
        srcs: net:_10533_ net:VSS
        bbox = (80.4000, 113.3280) - (80.4250, 113.3520) on Layer M4
    [ERROR RCX-0577] 78 faults of the layout; no parasitics are kept.

The register file's pins are 24 nm squares on its edge, 48 nm from its M4
supply rails, so a pin reached through a via inside the macro shorts to a
rail. Which banks failed depended only on where they stood. Two guesses were
tried and failed: pin edges midway between the core grid's M5 pairs (953
violations on three banks), then pin edges half an M3 pitch off the track
grid (335 violations, bank 3 again). The positions of all the runs then
showed the pattern against the macro grid's M5 pitch of 2.16 um, counted
from the core edge.

======  ====================  ================  =====================
Run     East bank edges (um)  Offset mod 2.16   Pin-edge faults
======  ====================  ================  =====================
01      26.730 to 183.546     0.59 to 1.24      none
03a     80.352                0.43              315
03a     134.028, 187.650      0.11, 0.16        none
03b     78.192 to 186.192     0.43              313, 317, 316
03c     80.406                0.49              332
03c     west bank 2, 64.142   1.50 (its east    2
                              pin edge)
======  ====================  ================  =====================

The floorplan now moves each east bank, by at most half a pitch, so that its
pin edge lies 1.03 um past a pitch line, and each west bank but the first
(flush with the core edge) so that its east pin edge lies 0.8 um past one.
The next run routed with no violation left::

    [INFO DRT-0198] Complete detail routing.
    (build/qdu/reports/route_drc.rpt is empty)

The rule rests on these runs and not on a reading of the macro's access
points, so a change of the macro grid's pitch or of the scoreboard row needs
the same look at the router's report.

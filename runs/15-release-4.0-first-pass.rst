Runs 36 to 40: release 4.0, the sixteen-bank derivative to its first pass
=========================================================================

Release 4.0 adds ``qdu_s``, whose scoreboard is sixteen ``fakeregfile_64x64``
banks, built from the same sources as ``qdu`` with the define
``QDU_SCOREBOARD_BANKS=16``. These runs take it from its first synthesis to a
routed layout with GDS, views and a whole sign-off run, and rebuild the two
released layouts on the new sources. Every run used 8 threads, in a working
tree outside the project's folder, so the sign-off command's ``lock`` check had
no lock beside it and reported N/A; ``signoff lock`` in the project passed on
the same commits. Slack is in ps at SS in the functional mode unless a line
says otherwise.

The eight-bank parts
--------------------

The bank wrapper now picks its register file by depth inside a generate block,
which adds ``gen_ram`` to the names of the eight scoreboard banks. Synthesis of
the eight-bank RTL gave release 3.0's netlists apart from those eight names
(43,946 cells at 1.0 ns for ``qdu``, 42,160 at 1.25 ns for ``qdu_c``, 9,127
registers each). The equivalence checker then proved the new eight-bank RTL
equal to release 3.0's synthesized netlist of ``qdu``, with its eight bank
instances renamed (``make PART=qdu equiv EQUIV_SOURCE=...``, exit 0, 13 boxes
compared at their pins).

Run 37 rebuilt both layouts on their released floorplans and settings. With
the eight names read back as before, ``qdu``'s final DEF gives release 2.0's
fingerprint and ``qdu_c``'s release 3.0's, line for line
(``scripts/check_frozen.py``, which now reads those names, 2,710 names in each
DEF). The sign-off runs gave every figure of the releases:

==================  ==========================  ==========  ==========  ==========
Configuration       Verdict                     Setup       Hold        Power
==================  ==========================  ==========  ==========  ==========
``qdu``             SIGNOFF PASS, 29 passed     +152.1      +7.6        93.50 mW
``qdu_1g``          SIGNOFF PASS, 28 passed     +23.4       +7.6        107.52 mW
``qdu_c``           SIGNOFF PASS, 28 passed     +60.6       +7.6        94.03 mW
==================  ==========================  ==========  ==========  ==========

Every project check passed on both layouts. The mutant check drew the same
four survivors on ``qdu`` as in release 3.0 (28 of 30, 18 of 20).

Run 36: first layout of qdu_s
-----------------------------

The first sixteen-bank RTL synthesized to 55,778 cells, 11,095 of them
registers, against 42,160 for ``qdu_c``. The bank pipelines' registers double
with the banks, and the claims, job decode and read-data selects grow. The
floorplan took its outline from that netlist at 53% and 3:2: 19,950.7 um2 of
cells and macros gave a core of 237.654 x 159.840 um and a die of 241.974 x
164.160 um (39,722 um2). The banks stand in two tiers of eight (the Floorplan
document, section Sixteen-bank derivative).

Placement ended at -37.8 ps on one endpoint, a dispatch path into
``warp_data``, within the 5% of the period that the plan allows there. Global
route left 3,360 gcell edges above the reduced capacity, all with free tracks,
and detailed routing no violation. The sign-off run (``make PART=qdu_s
signoff-part``) passed 26 checks, with setup +40.5 ps and hold +7.8 ps, and
failed two::

   FAIL  goals: bench_scattered_quads_per_cycle ... this run measured no figure
         bench_scattered_quads_per_cycle
   FAIL  record: runs/signoff.csv has no row for qdu_s

The first is the locked testbench's: it has no scattered workload, so the
design's bench never prints the figure. The bank bench measures it instead
(``make PART=qdu_s bench-banks``). Every project check passed.

The bank bench showed 2.754 quads a cycle on seed 1, and 2.658 to 2.994 over
seeds 1 to 20, three below the limit of 2.7. A cycle trace found two steady
states of the plan's dispatch rules (review row S8), and the held reads with a
read ahead went in after their reading (specification, section Sixteen-bank
derivative). With them the seeds give 2.858 to 3.028. The eight-bank netlist
stayed the same byte for byte, and the sixteen-bank one grew to 56,759 cells.
The mutant check of run 36 left a survivor in bank 5's forwarding of a pending
decrement's tag, and the bank bench gained ``+test=forwarding``, which
catches it.

The table gives the frozen RTL's registers (synthesis) and placed cell area
(``make region-area``, run 39 and the rebuilt release 3.0 layout of run 37)
by unit, against ``qdu_c``'s:

==================  ===============  ===============  ===============  ===============
Unit                Registers,       Registers,       Placed cells,    Placed cells,
                    ``qdu_c``        ``qdu_s``        ``qdu_c`` (um2)  ``qdu_s`` (um2)
==================  ===============  ===============  ===============  ===============
Scoreboard          2,641            4,609            2,005.9          4,012.8
Dispatch            2,269            2,283            1,371.4          1,505.3
Input stage         1,899            1,899            1,218.5          1,224.1
Release unit        1,264            1,264            1,115.1          1,102.3
Packer              789              789              697.4            689.7
Registers (CSR)     297              297              212.6            212.3
Other               110              109              353.4            364.1
Total               9,269            11,250           6,974.4          9,110.6
==================  ===============  ===============  ===============  ===============

The scoreboard doubles: each bank keeps its own four stage registers, the
claims are registered per lane, and the job decode and the lanes' selects
span sixteen banks. The dispatch grows by the held reads. The register
counts are the RTL's register bits as synthesis records them, which also
list the bits that it joined or dropped, so they exceed the netlist's
register cells (9,127 and 11,108).

Run 38: the RTL of the freeze
-----------------------------

Run 38 laid out the RTL with the held reads and held the outline that its
netlist gave: 20,022.5 um2 of cells and macros, a core of 4,409 sites by 592
rows (238.086 x 159.840 um) and a die of 242.406 x 164.160 um (39,793 um2),
53.1% at the floorplan. The spare lattice moved with the width to keep 36
groups. Placement ended at -3.0 ps, global route left 1,845 edges above the
reduced capacity with free tracks, and detailed routing no violation. The
sign-off run, with ``--record``, gave setup +69.7 ps and hold +8.7 ps and
failed::

   FAIL  electrical  slew/func/SS: 49 pins over; worst
         u_dispatch.skid_data[1][453]$_DFFE_PP_/SE 0.4096 ns (at most 0.32)
   FAIL  goals       bench_scattered_quads_per_cycle, as in run 36

The 49 pins hang on the scan enable tree. The functional constraints hold
``scan_en`` at 0, so no repair sees that net's slew, and the repairs of the
clock tree stage had sized the tree's buffers down and split one branch with
two ``INVxp33`` cells. The placement stage now keeps the tree as built where a
part asks for it (``scan_tree,keep``), which only ``qdu_s`` does. The mutant
check left two new survivors in the read ahead's rules, which change only the
beats' timing; the bank bench gained ``+test=read_ahead``, with the east link
stopped and restarted, which catches both.

Run 39: first pass on the frozen RTL
------------------------------------

Run 39 rebuilt ``qdu_s`` from placement with the scan enable tree kept, on
the RTL of commit ``a1dc3a9``, and signed it off with ``--record`` (``make
PART=qdu_s signoff-part SIGNOFF_FLAGS=--record``, 33 minutes). Placement ended
at -64.6 ps, 5.2% of the period, on a path from the dispatch's
``flight_pair`` into ``warp_data[325]``, the held reads' data select. The
clock tree stage took it to +50.5 ps, and global route left 1,980 edges above
the reduced capacity, all with free tracks (7% of the die above what detailed
routing can fill, at most 131% at the top edge of quad buffer bank 2).
Detailed routing ended with no violation. The sign-off command passed 26
checks and failed one, the goal that the locked testbench cannot feed::

   FAIL  goals: bench_scattered_quads_per_cycle ... this run measured no figure
   SIGNOFF FAIL qdu_s (not signed off): 26 passed; failed: goals; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The congestion map of run 39's clock tree stage (``doc/qdu_s_congestion.png``,
OpenROAD's global route with five rip-up passes) puts 2,905 of 122,400 gcells
at or above 100%, at most 109.1%, in one stripe at x = 100 to 140 um over the
second quad buffer pair's channel and up to the north pins (the Floorplan
document, section West-to-east routing of qdu_s). The sixty-pass route of the
target's default had not ended after 90 minutes on one core, and was stopped.

Every project check passed: floorplan and tiers, pin order against release
2.0's, Vt mix, clock report, scan shift through all 16 chains, the reset
check on the RTL and on the final netlist, the clock gate runs at sixteen
banks and the views' read-back under the part's name. The eight bank bench
runs pass, with 2.990 quads a cycle on seed 1. ``signoff/pending`` lists the
scattered goal, and ``runs/signoff.csv`` holds the run's figures.

=====================================  ===========  ===========  ===========
Figure                                 Run 36       Run 38       Run 39
=====================================  ===========  ===========  ===========
Synthesized cells                      55,778       56,759       56,759
Placed cells (792 spares)              64,666       66,480       65,788
Cell area                              9,226 um2    9,318 um2    9,252 um2
Die                                    39,722 um2   39,793 um2   39,793 um2
Setup at SS, func                      +40.5        +69.7        +25.6
Hold, worst corner (FF)                +7.8         +8.7         +7.1
Setup at SS, shift                     +6,399       +6,389       +6,328
Slew and capacitance                   pass         49 pins      pass
Power on the workload                  145.3 mW     145.6 mW     145.4 mW
Static IR drop                         1.81%        1.81%        1.81%
Mutants caught (all, control)          28/30 17/20  28/30 16/20  29/30 17/20
Scattered rate, seed 1                 2.754        2.990        2.990
=====================================  ===========  ===========  ===========

Power and IR drop rest on the memories' typical-only views and the stated
macro powers, so they are estimates. Most of the power is the memories'
(122.1 mW of 145.4 in run 39), since sixteen banks each read and write on the
workload. Leakage is 2.72 mW at TT against 1.68 mW for ``qdu``.

The mutant check of run 39 left four survivors, all of the classes that the
testbench notes argue for ``qdu``: the scan mode term of the reset bypass, a
bank group's clock gate enable stuck at 1, and the lost resets of
``slot_refs`` and ``pending_valid``. The sixteen-bank draw holds three of
them among its 20 control mutants, where ``qdu``'s holds two, so 17 of 20
is what the ports can show.

The setup slack fell from run 38's +69.7 ps to +25.6 ps with the tree kept.
The worst path at sign-off runs from ``u_input.cand_valid`` into the enable
of bank group 0's clock gate (+25.6 ps), and the next two from the banks' S1
row registers into the enables of groups 1 and 3 (+25.9 and +26.9 ps). With
sixteen banks each enable ORs the read enables and stage valids of four
banks, where eight banks have two. The aim for the release, +50 ps at
800 MHz, is left to the closure. The die is 39,793 um2,
21% above release 2.0's, against the plan's 36,900 to 37,200 um2 (review row
S4); that is the outline for the die goal.

Run 40: a clean checkout
------------------------

``make release-qdu_s`` from a fresh clone of commit ``c4db48e``, with an empty
build folder and home and the lock beside the clone, rebuilt the platform and
``qdu_s`` from synthesis to GDS and views in 35 minutes. Since
``signoff/pending`` has a row for ``qdu_s``, the target ran without the
release bars::

   SIGNOFF OPEN qdu_s (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks, which the work tree of runs 36 to 39 could not
run or had no row for, passed, and so did every project check. The final DEF
is byte for byte run 39's, with the same figures.

CI
--

``.ci/run`` on commit ``555d722``, in a fresh clone with an empty build
folder and home, passed in 22 minutes 4 seconds, with one other job of one
core on the machine. The mutant checks of both bank counts run side by side
there, and the first CI run, on the commit before, had failed the flow check
of ``qdu_s``, which still expected 13 macros.

What was not run
----------------

The correlation of the flow's slack with the sign-off command's was not run
on ``qdu_s``, so its recovery floor of 55 ps rests on ``qdu_c``'s correlation.
No second floorplan was tried. The Murphi models were run at both bank counts
(``make model``) but leave out the held reads. ``make release`` was not run for
the three other parts from a clean checkout; run 37 rebuilt them in the work
tree.

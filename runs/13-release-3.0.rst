Runs 29 to 31: release 3.0, the compact derivative
==================================================

Release 3.0 adds the compact derivative ``qdu_c``, a second layout of
release 2.0's sources at 800 MHz on an outline of at most 28,000 um2, for
the GPU's cost-down part. Release 2.0's layout stays as it was and is signed
off again as ``qdu`` and ``qdu_1g``. Every run below used 8 threads. Slack is
in ps at SS in the functional mode unless a row says otherwise.

Parts in the flow
-----------------

Every layout target now takes ``PART`` (``qdu`` or ``qdu_c``) and builds in
``build/PART``. The derivative synthesizes against the 800 MHz constraints
and reads its floorplan, grid and settings from ``flow/qdu_c``. The shared
stages take four values through ``[setting]``, each with release 2.0's value
as its default: the placement density, the threshold recovery floor, the
spare lattice pitch and the units that get a spare group at their centre.

Run 29 first rebuilt ``qdu`` with the changed Makefile and shared stages,
and rebuilt it once more after the units of the spare groups became a
setting. Both times its final DEF gave the SHA-256 ``29900ab90a4545c3...``
over 1,497,128 lines, equal to run 27's and run 28's, so no setting moved
release 2.0's layout.
``scripts/check_frozen.py`` now holds every later build of ``qdu`` to that
fingerprint (``tests/cases/frozen/qdu_2.0_final_def.sha256``).

Run 29: the first floorplan
---------------------------

Synthesis at 1.25 ns gave 42,160 cells, 9,127 of them registers (43,946 at
1.0 ns for release 2.0). Its own estimate missed the clock by 26 ps on a
path from the core reset synchronizer, which the layout does not share.

The floorplan is release 2.0's arrangement on 448 rows in place of 536
(the Floorplan document, section Compact derivative, derives it): a die of
220.536 x 125.280 um (27,628.8 um2) with a band of 40.56 um between the
macro rows, where release 2.0 had 64.32 um. With the netlist above the
floorplan's utilization was 63.6%, and placement ran at a target density of
0.66. The spare lattice of release 2.0 (27.0 x 24.12 um) gives five rows on
the shorter core, and its pitch was tried at these values before one was
chosen:

=====================  ======  =====================================
Lattice pitch (um)     Groups  Farthest point from a group (um)
=====================  ======  =====================================
27.0 x 24.192          28      18.4
21.6216 x 24.192       35      16.1
27.0 x 20.16           33      17.0
24.024 x 24.192        33      16.9
19.656 x 24.192        41      15.5
21.6216 x 20.16        41      14.6
24.024 x 20.16         39      15.5
=====================  ======  =====================================

No pitch gave release 2.0's 36 groups, and the count moves by lattice cells
that fall on macros or channels. We took ten columns and five rows
(21.6216 x 24.192 um, 32 lattice groups and three at unit centres) and put a
fourth unit group at the packer's centre, which gives 36 groups and 792
cells, so that a metal-only change fits both parts.

Placed cell area by floorplan region (``make PART=qdu_c region-area`` on
run 29's placed database, without taps, fill and spare cells; the Floorplan
document, section Cell area by region, gives each region's extent and
budget at the target density):

=================  =========  =======  =======
Region             Rows um2   Placed   Density
=================  =========  =======  =======
Band west          2,077      1,295    62.3%
Band middle        2,101      1,261    60.0%
Band east          2,735      1,675    61.3%
North row          1,924      1,094    56.9%
East column north  1,609      1,036    64.4%
East column south  1,002      539      53.8%
Channels           3,500      75       2.1%
=================  =========  =======  =======

Every region stayed under the target density; the east column north of the
band, which holds most of the release unit, was the fullest.

Global routing left 189 gcell edges one track over the router's adjusted
capacity, each with free tracks, against 116 on release 2.0's layout. Most
lie at the pin edges of quad buffer banks 1 and 2 and up their channels, as
in release 2.0. Detailed routing ended with 0 violations. ``doc/qdu_c_congestion.png``
is the congestion map of the same clock tree stage
(``runs/14-release-3.0-closure.rst``). The flow's worst
slack by stage:

======================================  ==========  ==========
Stage                                   Setup       Hold (FF)
======================================  ==========  ==========
Placement, ideal clocks                 +53.6       n/r
Clock tree stage, placement estimate    +42.5       -6.2
Global route, after its repair          +43.5       -7.1
ECO stage, before its repair            +63.5       -9.5
ECO stage, after repair and recovery    +54.5       +10.6
======================================  ==========  ==========

The threshold recovery, with the 800 MHz floor of 55 ps, turned 2,179 of
2,547 LVT cells outside the clock tree to RVT, kept 368 for setup and undid
none.

The sign-off run of ``qdu_c`` on run 29's layout passed every check but
``record``, which had no figures of ``qdu_c`` in ``runs/signoff.csv`` yet::

    SIGNOFF FAIL qdu_c (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The layout therefore closed on its first floorplan, and no second floorplan
was tried.

Run 30: the record
------------------

Run 30 is ``make PART=qdu_c signoff-part SIGNOFF_FLAGS=--record`` on the same
sources, which rebuilt nothing but the pictures. It wrote the rows of
``qdu_c`` into ``runs/signoff.csv`` and ran every project check on the
derivative's layout, in 19 minutes 30 seconds::

    SIGNOFF PASS qdu_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ok   outline            core 216.216 x 120.960 um (448 rows), die 27628.8 um2 (at most 28,000), 1.79:1 west to east
    ok   taps               1844 row segments, each with a tap
    ok   west  517 pins in release 2.0's order
    FIGURE rvt_cell_pct 98.25
    SCAN SHIFT PASS (build/qdu_c/6_final.v)
    CHECK VIEWS PASS
    RESET XCHECK PASS (netlist)

The sign-off figures equal run 29's, since the layout is the same. The mutant
check caught 28 of 30 and 18 of 20 mutants, as for ``qdu``, with the same
four survivors.

Figures
-------

=================================  ===================  ===================
Figure                             ``qdu``, 800 MHz     ``qdu_c``, run 30
                                   (run 27)
=================================  ===================  ===================
Die                                220.5 x 149.0 um     220.5 x 125.3 um
Die area                           32,869 um2           27,629 um2
Utilization, routed                55.1%                65.6%
Setup at SS, func                  +152.1 ps            +60.6 ps
Setup at TT and FF, func           +294.2, +365.5 ps    +218.2, +303.1 ps
Hold, worst corner (FF)            +7.6 ps              +7.6 ps
Shift setup at SS                  +6.45 ns             +6.34 ns
Placed cells (792 spares)          50,079               49,724
Synthesis cells                    43,933               42,147
Cell area                          7,219.5 um2          7,159.6 um2
RVT share (LVT in the tree)        97.3% (471)          98.3% (495)
Power on the workload              93.50 mW             94.03 mW
Leakage at TT                      1.6837 mW            1.6831 mW
IR drop, VSS                       1.25%                1.23%
Wire length                        629,787 um           637,791 um
Worst port-register skew, SS       15.2 ps (warp)       13.9 ps (warp)
=================================  ===================  ===================

``qdu``'s setup at 800 MHz comes from a layout closed at 1 GHz, so its
margin is not a target for the derivative, whose aim was +50 ps at sign-off.
The derivative's worst setup path runs from the scoreboard's hit register of
bank 0 to the wait flag ``u_scoreboard.s2_wait[3]``, and its worst hold
path is a scan path inside the scoreboard at FF. The die is 15.9% smaller
than release 2.0's, with 1.3% more wire, 0.6% more power and the same drop.

Run 30 by mode, corner and unit
-------------------------------

Worst slack in ps from run 30's sign-off run, over every path of each mode
and corner (800 MHz constraints):

=======  ======  =========  ======
Mode     Corner  Setup      Hold
=======  ======  =========  ======
func     SS      +60.6      +30.6
func     TT      +218.2     +19.7
func     FF      +303.1     +7.6
shift    SS      +6,341.1   +30.6
shift    TT      +6,547.3   +19.7
shift    FF      +6,663.6   +7.6
=======  ======  =========  ======

The worst hold, +7.6 ps at FF, is the same in both modes: a scan path inside
the scoreboard, from ``u_scoreboard.gen_bank[3].tag_4[7]`` to the SI pin of
``u_scoreboard.gen_bank[1].row_1[4]``, which the functional mode times too.
On the workload at TT the derivative takes 94.03 mW (memories 74.93,
registers 9.10, logic 6.10, clock tree 3.89) with 1.683 mW of leakage, an
estimate on the memories' typical-only views and stated macro powers.
``scripts/vt_mix.tcl`` on run 30's final DEF counts 48,853 RVT (98.25%), 871
LVT and 0 SLVT cells:

==================================  ======  =====
Unit                                RVT     LVT
==================================  ======  =====
Clock tree                          0       495
Port buffers                        1,939   7
Scan enable tree and scan outputs   539     0
Spare cells                         792     0
``u_apb``                           355     0
Reset synchronizers                 12      0
``u_csr``                           1,489   105
``u_dispatch``                      8,210   7
``u_input``                         7,371   9
``u_packer``                        5,025   24
``u_quad_buffer``                   1,134   2
``u_release``                       8,250   32
``u_scoreboard``                    13,737  190
Total                               48,853  871
==================================  ======  =====

The scoreboard holds about half of the LVT cells outside the clock tree (190
of 376), and the layout's worst setup path, into its wait flag, is its own.

What was not run
----------------

- No second or third floorplan was tried, since the first closed. No
  outline below 27,629 um2 was tried either: the core height is the least
  that stacks the warp table under the scoreboard row in whole eight-row
  blocks, and a narrower core would take its 2.4 um from the east column,
  the fullest region.
- Run 30 left out the CI checks of the placed derivative. ``make
  PART=qdu_c ci-part`` ran them after it, in 2 minutes 49 seconds: the flow
  check passed in both modes, the equivalence check proved the placed
  netlist equal to the RTL (``EQUIVALENT (exit 0)``), the early sign-off
  checks passed (``SIGNOFF PARTIAL qdu_c: 5 passed``) and the floorplan
  check passed.
- The faults of the STATUS count run under ``qdu`` only, since both parts
  share the RTL and the bench.
- The power and IR drop of both parts rest on the memories' typical-only
  views and the stated macro powers, so they are estimates.

Run 31: release from a clean checkout
-------------------------------------

Run 31 is ``make release`` in a fresh clone of the release commit
``7ba5ad2``, with an empty build folder and the lock beside the clone. It
built both layouts, signed off ``qdu`` and ``qdu_1g`` and then ``qdu_c``
with the release bars, and ran every project check on each layout, in 63
minutes 47 seconds::

    SIGNOFF PASS qdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qdu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ok   build/qdu/6_final.def equals release 2.0's final DEF (29900ab90a4545c3)
    SIGNOFF PASS qdu_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check printed its PASS line for both parts, and the record
check found every figure of the three configurations within its bounds of
``runs/signoff.csv``. The derivative's final DEF is byte for byte run 30's.

CI ran ``.ci/run`` in a second fresh clone of the same commit, with an empty
``HOME``, while run 31 shared the machine. It passed in 14 minutes 32
seconds: lock, design, bench, coverage, mutants and faults for ``qdu``, lock,
design and bench for ``qdu_1g`` and ``qdu_c``, the bench faults and clock
gate runs, and for each part synthesis and placement, the flow check, the
equivalence of the placed netlist (``EQUIVALENT (exit 0)`` for both), the
early sign-off checks and the floorplan check.

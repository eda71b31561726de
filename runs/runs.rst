Runs
====

Every run below went from synthesis to a routed layout with 8 threads, on the
netlist of ``OPEN_WARPS`` 4. Setup and hold are the worst slack in ps. Where a
whole sign-off run timed the layout, the figures are the sign-off command's
(setup at SS in the functional mode, hold over SS, TT and FF in both modes).
Otherwise they are the router's own extraction after its last repair (marked
r) or the final stage's report (marked f), and n/r means that the figure
was not read before the next run replaced the layout. Until release 1.1 the
final stage's report timed the design without its wire parasitics
(``09-correlation.rst``), so the figures marked f are of unloaded wires. Overflow counts the
gcell edges that the global router left with no free track. DRC is the
router's count of violations left after detailed routing. Cell area is the
standard-cell area without fill and taps, as the sign-off command counts it.

=====  ==============================  =========  ======  ===  =======  ========  ===  ==========
Run    Change                          Verdict    Setup   TNS  Hold     Overflow  DRC  Cell area
=====  ==============================  =========  ======  ===  =======  ========  ===  ==========
01     first full run                  FAIL       +100    0    -48      0         8    7,026 um2
03a    macro joints of two halos       no GDS     +156 r  0    +10.9 r  0         317  n/r
03b    banks between the M5 pairs      no GDS     n/r     n/r  n/r      0         953  n/r
03c    banks off the M3 grid           no GDS     n/r     n/r  n/r      0         335  n/r
04     banks by macro-grid offset      no run     +233 f  0    -19.8 f  0         2    n/r
05     west banks by offset            FAIL (4)   +152    0    -0.6     0         0    6,991 um2
06     output gates on second stage    stopped    +79 r   0    +10.1 r  0         0    n/r
07     reset bypass from kit cells     FAIL (1)   +136    0    +18.9    0         0    7,261 um2
08     reset pin buffers, margins      PASS       +106    0    +17.3    0         0    7,158 um2
09     clean checkout of 08            PASS       +106    0    +17.3    0         0    7,158 um2
10     clean checkout, interlock run   PASS       +106    0    +17.3    0         0    7,158 um2
11     ID held to its grant, outline   FAIL (1)   +138    0    +16.8    0         0    7,182 um2
12     registered compare, one-pair    FAIL (1)   +91     0    +16.6    0         0    7,183 um2
13     stray check, record written     PASS       +166    0    +11.7    0         0    7,224 um2
14     clean checkout, make release    PASS       +166    0    +11.7    0         0    7,224 um2
15     release commit, make release    PASS       +166    0    +11.7    0         0    7,224 um2
16     1.0 on this machine, signoff    PASS       +166    0    +11.7    0         0    7,224 um2
17     ECO stage, margins, scan order  PART (2)   +60     0    +8.8     n/r       n/r  7,096 um2
18     quad delay cells, missed ends   PART (2)   +63     0    +8.6     n/r       n/r  6,980 um2
19     release 1.1, record written     PASS       +63     0    +8.6     0         0    6,980 um2
20     1.1 release commit, release     PASS       +63     0    +8.6     0         0    6,980 um2
21     spare cells, base level         PASS       +66     0    +8.5     0         0    7,076 um2
21e    STATUS ECO on run 21            FAIL (1)   +67     0    +8.5     n/r       0    7,076 um2
22     base, record written            PASS       +66     0    +8.5     0         0    7,076 um2
22e    ECO, record written             PASS       +67     0    +8.5     n/r       0    7,076 um2
23     1.2 release commit, release     PASS       +66     0    +8.5     0         0    7,076 um2
23e    ECO of run 23                   PASS       +67     0    +8.5     n/r       0    7,076 um2
24     1.2 layout timed at 1.0 ns      no run     -196 f  n/r  +10.5 f  0         0    n/r
25     1 GHz constraints               no run     +40 f   0    +10.6 f  0         0    n/r
26     recovery floor 25 ps            no run     +24 f   0    +10.6 f  0         0    n/r
27     M8, M9 every 10.8 um, record    PASS       +23     0    +7.6     0         0    7,220 um2
28     2.0 release commit, release     PASS       +23     0    +7.6     0         0    7,220 um2
29     derivative, first floorplan     FAIL (1)   +61     0    +7.6     0         0    7,160 um2
30     derivative, record written      PASS       +61     0    +7.6     0         0    7,160 um2
31     3.0 release commit, release     PASS       +61     0    +7.6     0         0    7,160 um2
32     2.0 layout, timing at 1 GHz     PART (8)   +23     0    +7.6     0         0    n/r
33     correlation of run 30           no run     +61     0    +7.6     0         0    7,160 um2
34     comments of margins, settings   no run     +18 f   0    +10.5 f  0         0    7,220 um2
35     3.0 release commit, release     PASS       +61     0    +7.6     0         0    7,160 um2
36     qdu_s, first sixteen-bank RTL   FAIL (2)   +41     0    +7.8     0         0    9,226 um2
37     qdu, qdu_c on 4.0's sources     PASS       +23     0    +7.6     0         0    7,220 um2
38     qdu_s, held reads, outline      FAIL (2)   +70     0    +8.7     0         0    9,318 um2
39     qdu_s, scan tree kept, record   FAIL (1)   +26     0    +7.1     0         0    9,252 um2
40     qdu_s, clean checkout           OPEN (1)   +26     0    +7.1     0         0    9,252 um2
41     qdu_s, early gate enables       PART (2)   +39     0    +8.9     0         0    n/r
42     qdu_s, ECO setup to 53 ps       PART (2)   +54     0    +8.9     0         0    n/r
43     qdu_s, quad banks by word       PART (2)   +61     0    +7.8     0         0    n/r
44     qdu_s, ECO setup to 56 ps       PART (2)   +61     0    +7.8     0         0    9,281 um2
45     qdu_s, bench cases, record      PASS       +61     0    +7.8     0         0    9,281 um2
46     release 4.0 on f2f75c4          PASS (4)   +61     0    +7.6     0         0    9,281 um2
47     4.0 release commit, release     PASS (4)   +61     0    +7.6     0         0    9,281 um2
48     4.1 packer, layouts, record     OPEN (3)   +66     0    +1.9     0         0    9,288 um2
49     4.1 release commit, release     OPEN (3)   +66     0    +1.9     0         0    9,288 um2
50     4.1 documents, release          OPEN (3)   +66     0    +1.9     0         0    9,288 um2
=====  ==============================  =========  ======  ===  =======  ========  ===  ==========

Runs 17, 18 and 41 to 44 ran only the sign-off command's slack and electrical checks
(PART: a partial run, with the number of checks, all passed); their cell area
is the flow's own count, which equals the sign-off command's on the runs that
have both. Run 18 built the layout of run 19 in a scratch copy. Run 16
repeated run 13's figures from a fresh clone with an empty build folder.

Run 01 is also the layout of the first whole sign-off run; its hold figure is
the removal check of the old reset synchronizer in the shift mode. The
sign-off verdict of run 05 failed four checks and run 07 one, as record 04
describes. Runs 11 and 12 failed only the record check, whose figures had
moved with the RTL, and run 13 wrote the new figures. From run 21 each run
signs off two levels: the base layout ``qdu`` and the metal-only ECO
``qdu_eco1`` on it (rows marked e). The ECO routes only the nets it touches
in an incremental global route, whose overflow is not reported (n/r); run
21e failed only the record check, which had no figures for the new level.

From run 24 the layout closes at 1 GHz and is signed off twice: as ``qdu``
against the specification's limits at 800 MHz and as ``qdu_1g`` at 1 GHz.
Setup and TNS are then at 1.0 ns (run 24 timed release 1.2's layout at 1.0 ns
on the flow's extraction; its TNS is -118,567 ps over 1,801 endpoints), and a
PASS is both configurations'. Run 27's setup at 800 MHz is +152.1 ps.

From run 29 a row is the compact derivative ``qdu_c`` at 800 MHz, on its own
layout; release 2.0's layout is rebuilt beside it unchanged (its final DEF
equals run 28's, by ``scripts/check_frozen.py``). Run 29 failed only the
record check, which had no figures of ``qdu_c`` yet, and run 30 wrote them.
Run 31 is ``make release`` from a clean checkout of the release commit; it
signed off ``qdu`` and ``qdu_1g`` on release 2.0's layout as well, with run
28's figures. Run 32 timed release 2.0's layout as ``qdu_1g`` (the timing
checks only), and runs 32 and 33 correlated the flow with sign-off on both
layouts; run 33's figures are run 30's sign-off run. Run 34 rebuilt both
layouts after comments of the margins and the derivative's settings changed;
both final DEFs were byte for byte the earlier ones, and the row gives
``qdu``'s flow figure at 1 GHz. Run 35 is ``make release`` from a clean
checkout of the new release commit, with run 31's verdicts and figures.

Runs 48 and 49 rebuild all three layouts on release 4.1's RTL. Their rows give
``qdu_s``'s figures, and the verdict counts the four configurations: ``qdu``,
``qdu_1g`` and ``qdu_c`` end OPEN on the scattered-rate goal of release 5.0
alone, and ``qdu_s`` passes.

Records:

- ``01-first-full-run.rst``: the first layout and the macro joint fix.
- ``02-first-signoff.rst``: the first whole sign-off run, on run 01, which led
  to the new reset synchronizer and the shift-mode constraints.
- ``03-pin-access.rst``: router shorts at the scoreboard banks' pins and the
  placement rule that cleared them (runs 03a to 05).
- ``04-signoff-close.rst``: the sign-off runs on runs 05 to 08, the warp-slot
  count, and the verdicts of run 08.
- ``05-clean-checkout.rst``: ``make signoff`` from a clean checkout (run 09)
  and the CI run of the same commit.
- ``06-interlock-cases.rst``: ``make signoff`` from a clean checkout after
  the later plan cases, with the new bench run (run 10), and its CI run.
- ``07-closure.rst``: runs 11 and 12 after the closure changes, and the two
  fixes of the one-pair fill that were placed.
- ``08-release.rst``: run 13, which wrote the release figures, the worst
  setup and hold paths, and the release runs 14 and 15 from clean checkouts,
  with the CI run of the release commit.
- ``09-correlation.rst``: run 16, release 1.0 rebuilt from a fresh clone, and the
  correlation of the flow's slack with the sign-off command's on its
  endpoints, from which release 1.1 takes its repair margins
  (``correlation-1.0.txt``).
- ``10-release-1.1.rst``: runs 17 to 20 of release 1.1, the table of 1.0
  against 1.1, the aims, the quad-input, clock tree, scan order and threshold
  trials, and the memory power (``correlation-1.1.txt``).
- ``11-release-1.2.rst``: runs 21 to 23 of release 1.2, the spare cells and
  their placement trial, the STATUS ECO with its cells, rerouted nets, frozen
  check, timing before and after, new paths and the trials of the script.
- ``12-release-2.0.rst``: runs 24 to 28 of release 2.0, the 1.2 layout at
  1.0 ns by endpoint class, the placement trial with the 1 GHz constraints,
  the threshold recovery, the power grid, and both grades' figures.

- ``13-release-3.0.rst``: runs 29 to 31 of release 3.0, the derivative's
  outline, spare lattice trials, flow slack by stage and sign-off, timing by
  mode and corner, power and the Vt mix by unit, release 2.0's layout
  rebuilt unchanged, the release run from a clean checkout and its CI run.
- ``14-release-3.0-closure.rst``: runs 32 to 35, the correlations of the
  flow with sign-off at 1 GHz on release 2.0's layout and at 800 MHz on the
  derivative's (``correlation-2.0.txt``, ``correlation-3.0-qdu_c.txt``), the
  recovery floors, the build folder lock, the derivative's congestion map
  and the release run.

- ``15-release-4.0-first-pass.rst``: runs 36 to 40, the sixteen-bank
  derivative ``qdu_s`` from its first synthesis to a routed layout signed off
  in both modes, its outline, the held reads, the scan enable tree, and
  release 2.0's and 3.0's layouts rebuilt on release 4.0's sources, and
  ``qdu_s`` from a clean checkout.
- ``16-release-4.0-closure.rst``: runs 41 to 47, the closure of ``qdu_s``:
  the bank group clock gate enables, the correlation on its own layout
  (``correlation-4.0-qdu_s.txt``) and the ECO margin and recovery floor
  taken from it, the quad buffer row mirrored by word against the congestion
  stripe, the design's bench with the sixteen-bank cases, the read-hold
  runs, and the release of all four configurations from a clean checkout.
- ``17-release-4.1.rst``: runs 48 and 49, the count of RING_FULL_CYCLES, its
  bench, and the three layouts rebuilt on the mended RTL and released.
- ``18-documents-4.1.rst``: run 50, the interface's statements on closing
  warps, the counters' lag and rule 4, a probe of the counters' lag, and the
  release repeated from a clean checkout on the present machine.

``signoff.csv`` holds the main figures of every configuration from run 48,
which the sign-off command's ``record`` check compares each later run
against. It was written by ``make PART=qdu signoff-part
SIGNOFF_FLAGS=--record``, which runs ``signoff run signoff/qdu.toml
--record`` and then the same for ``signoff/qdu_1g.toml``, and by the same
target with ``PART=qdu_c`` and ``PART=qdu_s``.

Runs 41 to 47: release 4.0, closure of qdu_s and the release
=============================================================

These runs close ``qdu_s`` on the outline that its limits now hold (a die of
39,000 to 40,190 um2) and release all four configurations. Runs 41 to 45 used
8 threads in working trees outside the project's folder, so the sign-off
command's ``lock`` check reported N/A there; runs 46 and 47 ran in clean
checkouts with the lock beside them. Slack is in ps at SS in the functional mode, "flow"
is the layout's own timing on its extracted wires and "sign-off" the sign-off
command's, unless a line says otherwise.

Run 41: bank group clock gate enables
-------------------------------------

Run 39's three worst setup paths (+25.6, +25.9 and +26.9 ps at sign-off) ended
at the enables of the scoreboard bank groups' clock gates. With sixteen banks
each enable ORed four banks' read enables, and a read enable passes the input's
bank-conflict logic (from ``u_input.cand_valid``) or the decrement selection
(from the banks' S1 rows). A gate's enable is due earlier than the flops of
its subtree by the subtree's insertion delay. The RTL change (review row S9)
opens a group's gate for every lane that claims one of its banks and every
waiting decrement of either job entry for one of its banks, terms one or two
gates behind their registers that include every read of the group. It lies in
a sixteen-bank generate branch: the 8-bank netlist was byte for byte the
previous one. At sixteen banks the netlist grew from 56,759 to 56,786 cells.
Every run of the testbench, the bank bench (scattered 2.990 on seed 1, as
before) and the clock gate runs passed, with every gate closed while idle.

======================  =========  =========
Stage (flow)            Run 39     Run 41
======================  =========  =========
Placement               -64.6      -23.9
Clock tree              +50.5      +66.6
Global route            -252.0     -72.0
ECO, before             -0.2       +11.5
ECO, after (final)      +7.6       +11.1
Sign-off setup          +25.6      +39.0
Sign-off hold (FF)      +7.1       +8.9
======================  =========  =========

The enables now meet with +123 ps at sign-off. The worst paths run from a
bank's S2 row into another bank's forwarding hit register (+39.0) and from
the S1 rows and the job entries into the banks' read addresses (+44.9 to
+51.7), through the decrement selection.

Correlation on qdu_s
--------------------

``make PART=qdu_s correlate SIGNOFF_TIMING=...`` on run 41's final database
against its sign-off timing (``electrical,slack``) joined all 25,236 setup
endpoints and 25,232 hold endpoints of the functional mode. On the endpoints
within 250 ps of their required time, extraction read setup at most 2.1 ps
more optimistically than sign-off (a port input) and 14.7 ps more
pessimistically at the median; register to register paths were never
optimistic (+0.9 to +50.3 ps). The global route estimate was pessimistic by
30.9 ps at the median on those endpoints, and the placement estimate spread
from -90.3 to +94.9 ps. Hold on extracted wires at FF, within 40 ps of a miss,
read from -5.3 to +9.9 ps, inside the ECO stage's hold margin of 10.5 ps.

The flow's final +11.1 ps was therefore 28 ps under sign-off's figure, and
the ECO stage, which repaired setup to 5 ps, stopped there. The threshold
recovery's floor of 55 ps was above the flow's slack, so it tried no swap,
which left the RVT share at 87%.

Runs 42 to 44: repair to the aim, quad buffer row
-------------------------------------------------

Run 42 let the part's ECO stage repair setup to the aim plus the measured
optimism (``eco,setup`` of 53 ps in ``flow/qdu_s/settings.tcl``) and set the
recovery floor to the same figure. The repair reached +57.7 ps, the recovery
took 3,249 of 7,667 LVT cells to RVT and stopped at the floor, and after fill
the flow read +51.0 ps. Sign-off read setup +54.3 ps and hold +8.9 ps, and
the RVT share rose from 87.0% to 92.4%.

Run 43 changed the floorplan (review row S10). ``make PART=qdu_s
stripe-nets`` on run 39's global route showed that the congestion stripe at
x = 100 to 140 um held 279.6 mm of guides against 177.1 mm in the window
x = 40 to 80 um, 59.5% of it the scoreboard's and 30.3% the quad buffer's,
and 1.7% from the APB, clock and scan pins and their units. Quad buffer banks
0 and 2 share the low word's write data and read select, and banks 1 and 3
the high word's, while release 2.0's row mirrors 0 beside 1, so every data
net crossed the row over bank 2 on M6. The part's floorplan now mirrors 0
beside 2 and 1 beside 3; positions, channels and pin order stay.

======================================  ===========  ===========  ===========
Figure                                  Run 42       Run 43       Run 44
======================================  ===========  ===========  ===========
Quad buffer row                         0|1, 2|3     0|2, 1|3     0|2, 1|3
ECO margin and recovery floor           53           53           56
Placement                               -23.9        +45.4        +45.4
Clock tree, setup / hold                +66.6 /      +48.8 /      as run 43
                                        -5.2         -8.0
Global route, setup                     -72.0        +41.9        as run 43
Global route edges over reduced         462 left     336          336
capacity                                after
                                        repair
ECO, before                             +11.5        +45.3        +45.3
Recovery: LVT cells to RVT              3,249        2,547        2,646
ECO, after (final)                      +51.0        +51.4        +54.5
Detailed route and ECO reroute          0            0            0
violations
Sign-off setup                          +54.3        +61.4        +61.4
Sign-off hold (FF)                      +8.9         +7.8         +7.8
RVT share                               92.4%        not counted  96.4%
======================================  ===========  ===========  ===========

Run 43's congestion picture of the clock tree stage
(``CONGESTION_ITERATIONS=5``) holds 249 gcells at or above 100%, at most
106.1%, against 2,905 and 109.1% for run 39, and the stripe's guides fell to
193.9 mm (the Floorplan document, section Quad buffer row of qdu_s). The
sign-off worst setup path of runs 43 and 44 runs from an input port
(+61.4 ps), and the worst register path has +64.3 ps.

The correlation on run 43's final database read extraction at most 5.2 ps
more optimistic than sign-off on the endpoints within 250 ps (paths from
input ports; register to register paths at least -0.2 ps), so run 44 set the
ECO margin and the recovery floor to 56 ps, the aim plus that optimism
rounded up. Its repair reached +61.2 ps, the recovery took 2,646 cells to RVT
and stopped at +56.1 ps, and the final flow figure was +54.5 ps. Its stages up
to the clock tree are byte for byte run 43's. ``runs/correlation-4.0-qdu_s.txt``
holds run 43's tables, written by ``make PART=qdu_s correlate``.

Run 44 is the released layout of ``qdu_s``. Its Vt mix by unit
(``scripts/vt_mix.tcl``):

===================  ======  =====  ======
Unit                 RVT     LVT    RVT %
===================  ======  =====  ======
clock tree           0       595    0.0%
ports                1,975   18     99.1%
scan                 578     0      100.0%
spare                792     0      100.0%
u_apb                287     0      100.0%
u_apb_reset_sync     6       0      100.0%
u_core_reset_sync    8       0      100.0%
u_csr                1,585   9      99.4%
u_dispatch           9,698   16     99.8%
u_input              7,497   32     99.6%
u_packer             4,858   11     99.8%
u_quad_buffer        1,037   3      99.7%
u_release            8,177   41     99.5%
u_scoreboard         26,886  1,648  94.2%
all                  63,384  2,373  96.4%
===================  ======  =====  ======

No cell is SLVT. The clock tree's buffers stay LVT as built, and the
scoreboard keeps the most LVT cells, on its forwarding and decrement paths.

Run 45: sign-off of the released layout with the record
-------------------------------------------------------

The design's bench now holds the scattered workload and the sixteen-bank
cases (the Testbench document, section Bank cases), and ``signoff/pending``
is empty. ``make PART=qdu_s signoff-part SIGNOFF_FLAGS=--record`` on run 44's
layout (31 minutes at 8 threads) wrote ``qdu_s``'s rows of
``runs/signoff.csv``; the sign-off command takes ``--record`` and
``--release`` only in separate runs. An excerpt of its output::

  PASS  drc          3 of 3 items passed, 1246 s
  PASS  mutants      2 of 2 items passed, 1326 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... bench_scattered_quads_per_cycle=2.981 synth_cells=56765
    die_area_um2=39793 core_area_um2=38056 cell_area_um2=9281.5
    wire_length_um=7.1619e+05 power_mw=144.65 period_ns=1.25
    setup_slack_ns=0.061372 hold_slack_ns=0.007771 ...
  SIGNOFF PASS qdu_s: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Every project check passed: the floorplan with its tiers and the quad
buffer row in west to east order, the pin order against release 2.0, the Vt
mix, the clock report, scan shift through 16 chains, the reset check on the
RTL and the final netlist, the clock gate runs at sixteen banks and the
views read back under the name ``qdu_s``.

The worst paths of the sign-off timing (``build/signoff/qdu_s/timing``):

=====  ======  ================================  ========================================  =======
Check  Corner  Startpoint                        Endpoint                                  Slack
=====  ======  ================================  ========================================  =======
setup  SS      ``warp_ready`` (input)            ``u_dispatch.output_tag[6]``              +61.4
setup  SS      ``warp_ready`` (input)            ``u_dispatch.output_tag[4]``              +61.6
setup  SS      ``warp_ready`` (input)            ``u_dispatch.output_tag[7]``              +62.2
hold   FF      ``cmpl_id[2]`` (input)            ``u_release.cmpl_held_id[2]``             +7.8
hold   FF      ``u_release.dec_queue[3][10]``    ``u_release.dec_queue[2][3]``             +9.1
hold   FF      ``u_release.pending_entry[19]``   ``u_release.u_table.u_ram``               +9.1
=====  ======  ================================  ========================================  =======

=====================================  ===========  ===========
Figure                                 Run 39       Run 45
=====================================  ===========  ===========
Setup at SS                            +25.6        +61.4
Hold, worst corner (FF)                +7.1         +7.8
Shift setup at SS                      +6.33 ns     +6.19 ns
Synthesized cells                      56,738       56,765
Placed cells                           65,788       65,757
Cell area                              9,252 um2    9,281 um2
Wire length                            834,842 um   716,192 um
RVT share                              87.0%        96.4%
Power on the workload                  145.4 mW     144.6 mW
Leakage at TT                          2.72 mW      2.72 mW
IR drop                                1.81%        1.81%
Scattered rate                         none         2.981
Mutants (with the bank bench)          29/30,       29/30,
                                       17/20        18/20
Coverage, lines and branches           100%, 100%   100%, 100%
=====================================  ===========  ===========

The quad buffer runs with a model whose read data become unknown at every
write (``make read-hold`` and ``make PART=qdu_s read-hold`` on this bench)
passed all 12 runs at eight banks and failed 11 at sixteen, all but
``+test=workload``, each on "holds an unknown quad" (the integration notes,
section Quad buffer read data).

Run 46: the release from a clean checkout
-----------------------------------------

A fresh clone of the release commit ``f2f75c4`` (tag ``v4.0``) in the
project's parent folder, with the lock beside it, an empty build folder and
an empty home, ran ``make release NUM_THREADS=8`` in 76 minutes. It built
the three layouts one after another at 8 threads, in about 18 minutes with
the views and pictures, then signed off ``qdu`` and
``qdu_1g`` in one lane and ``qdu_c`` and ``qdu_s`` in the other, at 7
threads each; the machine's memory in use, sampled every 15 s, peaked at 29,477 MiB. The verdicts::

  SIGNOFF PASS qdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS qdu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each run had the release bars (the lock, goals and record checks passed in
each), and every project check passed on each layout: the floorplan check,
the frozen checks (``qdu``'s final DEF gives release 2.0's fingerprint and
``qdu_c``'s release 3.0's; ``qdu_s``'s pins keep release 2.0's order), the
Vt mix (97.28%, 98.25% and 96.39% RVT), the clock report, scan shift, the
reset checks, the clock gate runs and the views. ``qdu_s``'s final DEF is
byte for byte run 44's, and its figures are run 45's.

========================  ==========  ==========  ==========  ==========
Figure                    ``qdu``     ``qdu_1g``  ``qdu_c``   ``qdu_s``
========================  ==========  ==========  ==========  ==========
Setup at SS               +152.1      +23.4       +60.6       +61.4
Hold, worst corner        +7.6        +7.6        +7.6        +7.8
Power on the workload     93.50 mW    107.52 mW   94.03 mW    144.65 mW
Mutants, all              28/30       28/30       28/30       29/30
Mutants, control          18/20       18/20       18/20       18/20
Coverage, lines           100%        100%        100%        100%
Coverage, branches        100%        100%        100%        100%
Scattered rate            0.818       0.818       0.818       2.981
========================  ==========  ==========  ==========  ==========

With the release bars the mutant and coverage checks read the design's bench
alone. The survivors are the scan-mode term of the core reset bypass and the
lost resets of ``slot_refs`` and ``pending_valid`` in every configuration,
and the stuck enable of bank group 3's clock gate at eight banks (the
Testbench document argues each).

Run 47: the release again, on the stamp fix
-------------------------------------------

CI failed on the commits that followed run 46 (exit 2 after 837 s): in ``make
ci``, the parts' checks and the simulator's runs go side by side as
sub-makes, and each checks the platform's content stamp. Each wrote its hash
to the same ``setup.sha.new``, compared it with the stamp and removed it, so
a second sub-make found the file gone and stopped on ``mv: cannot stat
'build/hash/setup.sha.new'``. ``make release`` has the same race between its
two lanes, which run 46 did not meet. Commit ``78b9e7d`` writes each stamp's
hash to a file of its own (``mktemp``) and replaces the stamp by one rename,
and reads the platform's file lists only once the platform exists (the
exported equivalence job had printed "couldn't read file" before the
platform was built). Six sub-makes checking the stamp at once, 20 times:
34 of the 120 failed with the old stamp and none with the new one. The stamp's
hash is computed from the same inputs in the same way as before.

A fresh clone of ``78b9e7d`` (tag ``v4.0``, moved from ``f2f75c4``, which
had not left this machine) in the project's parent folder, with the lock
beside it, an empty build folder and an empty home, ran ``make release
NUM_THREADS=8`` in 72 minutes (memory in use peaked at 31,808 MiB, sampled
every 15 s)::

  SIGNOFF PASS qdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS qdu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each with the release bars (lock, goals and record passed in each), every
project check passing on each layout, ``qdu``'s final DEF giving release
2.0's fingerprint and ``qdu_c``'s release 3.0's. Every figure that the
sign-off command printed equals run 46's, mutants (28/30 and 18/20 on the
8-bank parts, 29/30 and 18/20 on ``qdu_s``) and coverage (100% of lines and
branches on each) included. Run 44's and run 46's ``qdu_s`` DEFs were no
longer on the machine, so the byte comparison was not repeated; run 47's
DEF was written as ``qdu_s``'s release 4.0 fingerprint
(``tests/cases/frozen/qdu_s_4.0_final_def.sha256``), which
``scripts/check_frozen.py`` has checked for ``qdu_s`` since. That check
passed on run 47's DEF and failed on an earlier ``qdu_s`` DEF from the first
pass.

CI
--

``.ci/run`` in a fresh clone of ``c84ea2e`` with an empty home passed in
20 min 12 s, 6 minutes of it in the simulator's bench faults and clock gate
runs before the three parts' checks, which then ran side by side. With those
runs moved beside the parts' checks, ``.ci/run`` in a fresh clone of
``5d1215b`` passed in 14 min 43 s on this machine, with no other job
running.

CI failed once on the commits after run 46, on the stamp race above.
``.ci/run`` in a fresh clone of ``78b9e7d`` with an empty home passed in
12 min 38 s (758 s) on this machine, with no other job running.

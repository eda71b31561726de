Runs 32 to 35: correlations at both grades, the build folder lock, release 3.0 again
====================================================================================

Release 3.0 (``runs/13-release-3.0.rst``) left two findings of the release 2.0
review open: the margin correlation of the flow with sign-off had been made at
1.25 ns on release 1.0's layout only, though release 2.0's recovery floor rests
on it, and the derivative's floor had been set without a correlation of its
own layout. It also left sign-off and the layout stages free to run on one
build folder at once. The runs below close those items and end with a new
release run. Every run used 8 threads for the layout and the sign-off command;
the correlation sessions ran 3 side by side with 2 threads each. Slack is in
ps.

Run 32: release 2.0's layout at 1.0 ns
--------------------------------------

``build/qdu`` held release 2.0's layout, rebuilt by run 31's sources (its
final DEF passed ``scripts/check_frozen.py``: SHA-256 ``29900ab90a4545c3``).
Run 32 is ``signoff run signoff/qdu_1g.toml --only timing --out
build/signoff/qdu_1g.timing`` on it, which timed both modes at SS, TT and FF
in 11 minutes and gave run 27's figures::

    figures: period_ns=1 setup_slack_ns=0.023405 hold_slack_ns=0.007591 timed_endpoints=41343 ...
    SIGNOFF PARTIAL qdu_1g (not signed off): 8 passed; not run: ...

``make correlate SIGNOFF_TIMING=build/signoff/qdu_1g.timing/timing`` then
wrote the twelve endpoint tables of ``runs/09-correlation.rst`` on
``build/qdu/6_final.odb`` with the 1 GHz functional constraints, which the
layout closes against, and the shift constraints, and joined them with run
32's timing facts. Every endpoint was in both tables. The whole output is
``runs/correlation-2.0.txt``.

Run 33: the derivative's layout at 1.25 ns
------------------------------------------

``make PART=qdu_c correlate`` did the same on ``build/qdu_c/6_final.odb``,
run 30's layout, with the 800 MHz constraints and the timing facts of run
30's sign-off (``build/signoff/qdu_c/timing``). Every endpoint was in both
tables. The whole output is ``runs/correlation-3.0-qdu_c.txt``.

Hold at FF
----------

Sign-off minus flow slack on the endpoints under 40 ps of flow hold slack,
all classes, functional mode. A negative figure means that the flow read the
endpoint more optimistically than sign-off. The shift mode gives the same
minima.

==============  ========================  ========================  ========================
View            1.0 at 1.25 ns (run 16)   2.0 at 1.0 ns (run 32)    ``qdu_c`` (run 33)
==============  ========================  ========================  ========================
placement       -22.1 .. +10.7            -17.1 .. +21.2            -10.9 .. +30.8
global route    -18.0 .. +11.5            -11.6 .. +16.6            -12.6 .. +23.2
extraction      -8.5 .. +9.6              -5.4 .. +10.5             -5.5 .. +9.3
==============  ========================  ========================  ========================

The most optimistic endpoints, with the flow's and sign-off's slack:

- 2.0, placement: ``u_scoreboard.gen_bank[0].value_3[43]`` SI from
  ``scan_in[0]``, 35.4 against 18.4 (-17.1); global route:
  ``u_scoreboard.job_bank[0][0]`` SI, 38.0 against 26.4 (-11.6);
  extraction: a memory write pin, -5.4.
- ``qdu_c``, placement: ``u_scoreboard.gen_bank[4].value_3[47]`` SI from
  ``scan_in[7]``, 29.3 against 18.4 (-10.9); global route:
  ``u_scoreboard.gen_bank[5].row_1[3]`` SI, 38.0 against 25.5 (-12.6), and
  the warp table's write pin ``wd_in[118]``, 30.2 against 18.2 (-12.0);
  extraction: a memory write pin, -5.5.

Extraction stays inside the ECO stage's 10.5 ps margin (8.5 ps and 2 ps of
guard) on both layouts, so the margin that decides sign-off hold stands.
The estimates before routing spread differently. At 1 GHz the placement
estimate read scan ends up to 17.1 ps optimistic, past the clock tree stage's
11 ps, and on the derivative the global-route estimate read 12.6 ps, past the
route stage's 12 ps. Those stages pad only ends that miss by more than their
margin, so such an end can reach the ECO stage unrepaired, where the
extracted wires decide it. No margin was changed: release 2.0's layout must
stay as it is, and on both layouts sign-off read +7.6 ps of hold at FF.

Setup at SS
-----------

Sign-off minus flow slack in the functional mode, on the endpoints under
250 ps of flow slack, and on those within 35 ps of the recovery floor (under
60 ps for 2.0, under 90 ps for ``qdu_c``, from ``scripts/correlate.py
--near``):

==============  ========================  ========================  ========================
View            1.0 at 1.25 ns (run 16)   2.0 at 1.0 ns (run 32)    ``qdu_c`` (run 33)
==============  ========================  ========================  ========================
placement       -4.1 .. +94.6             -38.1 .. +110.1           -51.8 .. +81.1
global route    +6.4 .. +107.5            -21.2 .. +152.3           -7.1 .. +191.6
extraction      +0.1 .. +42.0             -4.5 .. +48.0             +1.7 .. +45.5
extraction,     -                         -1.9 .. +48.0             +3.9 .. +45.5
near the floor
==============  ========================  ========================  ========================

On release 2.0's layout the extraction read four paths from the
``grant_ready`` input 3.0 to 4.5 ps more optimistically than sign-off, all
with at least 79 ps of slack; near the floor the worst was -1.9 ps (a port
input) and -1.6 ps (register to register). On the derivative the extraction
never read an endpoint under 250 ps more optimistically than sign-off; the
nearest are the ``warp_valid`` output (+1.7) and the worst path of the
layout, into ``u_scoreboard.s2_wait[3]`` (flow +56.7, sign-off +60.6). The
worst flow slack after the recovery was +22.9 ps at 1 GHz (sign-off +23.4)
and +53.1 ps on the derivative (sign-off +60.6).

The placement and global-route estimates at 1 GHz read register paths up to
38 ps optimistic, against 4 ps at 1.25 ns, because the repairs on those
estimates leave far more paths within 250 ps of the shorter clock. Those
stages keep their setup margins; the ECO stage repairs on extracted wires.

Recovery floors
---------------

The floor of the threshold recovery is the part's setup aim at sign-off,
kept because the memories have typical-only views, and 5 ps for the
extraction's optimism (``flow/margins.tcl``):

=========  ========  ===========================  =====================  =======
Part       Aim       Extraction's worst optimism  Worst optimism near    Floor
                     under 250 ps                 the floor
=========  ========  ===========================  =====================  =======
``qdu``    +20 ps    4.5 ps                       1.9 ps                 25 ps
``qdu_c``  +50 ps    none (+1.7 ps)               none (+3.9 ps)         55 ps
=========  ========  ===========================  =====================  =======

Both floors stand: the 5 ps cover the largest optimism found on either
layout. Release 2.0's floor had rested on release 1.0's correlation at
1.25 ns; the correlation at 1.0 ns confirms it with 0.5 ps to spare under
250 ps and 3.1 ps near the floor. The derivative's floor was set in run 29,
before its layout existed, from the same rule at 800 MHz; run 33 measured
its layout afterwards and found no optimism, so the floor was not changed and
no layout was rebuilt for it. The derivative's aim of +50 ps is the project's
aim at 800 MHz since release 1.2, not a limit; its sign-off limit is +20 ps,
as for ``qdu``. ``flow/margins.tcl`` and ``flow/qdu_c/settings.tcl`` now cite
these runs.

Build folder lock
-----------------

Release 2.0 recorded a sign-off run that read the DEF and GDS of two layouts,
because a layout stage ran in the same folder while it read. Synthesis, each
layout stage, the GDS merge and the views now run under
``scripts/folder_lock.sh write build/PART``, and each ``signoff run`` of
``make signoff`` and ``make early`` under ``scripts/folder_lock.sh read
build/PART``: writers share the folder, a reader holds it alone, and the
command that comes second is refused at once with exit status 75 and a line
that names the holder. Both ways were seen to fail on ``build/qdu_c``
(``scripts/README.rst``, section Seen to fail)::

    folder_lock: refused: a layout stage holds build/qdu_c (write 22906 ... sleep 15); 'signoff run signoff/qdu_c.toml --early ...' was not run
    folder_lock: refused: a sign-off run holds build/qdu_c (read 23510 ... sleep 8); '... flow/views.tcl' was not run

Timing runs of ``signoff run --only`` with an ``--out`` of their own, such
as run 32, are not wrapped, and the lock does not order two writers.

The derivative's congestion map
-------------------------------

.. image:: ../doc/qdu_c_congestion.png
   :width: 600
   :alt: Global-route congestion of the derivative's clock tree stage, 50% to 100%

``make PART=qdu_c congestion-picture`` draws the global-route congestion of
the derivative's clock tree stage (run 30's ``4_cts.odb``, which run 34
rebuilt equal): the router writes the stage as DEF, and OpenROAD, whose
global route can write a heat map where the flow's router cannot, routes it
again with the route stage's layers and capacity adjustments and draws the
usage of each gcell (``flow/congestion_picture.tcl``). The picture is
``doc/qdu_c_congestion.png``; its scale starts at 50%. That route took 22
minutes on one core, against 9 s for the flow's router, so the target is not
part of ``make signoff``, and its routes differ from the flow's: OpenROAD
ended with no overflow on any layer (42.7% of the resources used), where the
flow's global route in run 29 left 189 gcell edges one track over the
adjusted capacity (``runs/13-release-3.0.rst``).

Of 84,534 gcells, the mean usage is 80.6%, 31,255 are at 90% or more and
3,027 are full; 1,645 of the full ones lie in the band between the macro
rows, whose 27,406 gcells average 86.3%. The hottest part of the band runs
from about x = 52 um, over the west edge of scoreboard bank 1, to about
x = 128 um, over the east edge of bank 2, where the flow's overflow markers
stand near x = 53 and x = 124 um; 90 of the flow's 172 markers fall on a
gcell of the map, and 88 of those are at 90% or more. Other full areas lie
over scoreboard bank 4 and in the north-east corner above the east column.
The lower parts of the two channels between the south macros and the gaps
of the north row are the coolest. The macros read high because their
obstructions take the lower layers' capacity. Detailed routing cleared
every edge (0 violations in run 29), so no floorplan change followed.

Found on the way
----------------

- ``make grade-design`` wrote the functional constraints of the part being
  built into ``build/qdu_1g/design.json``. A first make with
  ``PART=qdu_c`` therefore gave the 1 GHz grade the 800 MHz file, and run 32's
  timing run noted that its flow constraints were
  ``constraints/qdu_func.sdc``. The timing itself reads the configuration's
  modes, so run 32's figures stand; the description now always names
  ``constraints/qdu_1g_func.sdc``. Run 31 built the description with
  ``PART=qdu`` and was not affected.

Run 35: release from a clean checkout
-------------------------------------

Run 35 is ``make release`` in a fresh clone of the release commit
``cb04182``, with an empty build folder, an empty ``HOME`` and the lock
beside the clone. It built both layouts, signed off ``qdu`` and ``qdu_1g``
and then ``qdu_c`` with the release bars, and ran every project check on
each layout, in 54 minutes 30 seconds, with make's exit status 0::

    SIGNOFF PASS qdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qdu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ok   build/qdu/6_final.def equals release 2.0's final DEF (29900ab90a4545c3)
    SIGNOFF PASS qdu_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check printed its PASS line for both parts (floorplan, frozen
layout and pin order, Vt mix, clock report, scan shift on 16 chains, reset
check on RTL and netlists, clock gates, view read-back), and the record
check found every figure of the three configurations within its bounds of
``runs/signoff.csv``. The derivative's final DEF is byte for byte run 30's
(SHA-256 ``96ed9d8c62c20180``), and its sign-off figures are run 30's:
setup +60.6 ps at SS, hold +7.6 ps, 94.03 mW, 7,159.6 um2 of cells, 42,147
synthesis cells. The mutant check caught 28 of 30 and 18 of 20 in all three
configurations, with the same four survivors. Every layout stage and sign-off run
went through the build folder lock, and none was refused.

After run 35, ``.ci/run`` ran in a second fresh clone of the same commit with
an empty environment and ``HOME``, alone on the machine. It passed in 11
minutes 24 seconds: lock, design, bench, coverage, mutants and faults for
``qdu``, lock, design and bench for ``qdu_1g`` and ``qdu_c``, the bench
faults and clock gate runs, and for each part synthesis and placement, the
flow check, the equivalence of the placed netlist (``EQUIVALENT (exit 0)``
for both), the early sign-off checks, whose sign-off runs now go through the
build folder lock, and the floorplan check.

What was not run
----------------

- The TT corner was not correlated, as in run 16.
- Only the worst path to each endpoint is compared. The global-route view is
  a global route of the final netlist, not of the route stage's own netlist.

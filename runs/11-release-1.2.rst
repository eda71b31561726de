Runs 21 to 23: release 1.2, spare cells and the STATUS ECO
==========================================================

Release 1.2 puts spare cells into the base layers of the released block and
makes its first functional change on them in metal only. The base level
``qdu`` keeps release 1.1's RTL, testbench, constraints, outline, pins,
macros and power grid, and adds the spare groups in the placement stage
(``flow/spares.tcl``, derived in the floorplan document, section Spare
cells). The ECO level ``qdu_eco1`` is the script ``eco/status_count.tcl`` on
the base's final database: STATUS[24:16] counts every ID opened whose grant
has not been taken (review row R22, the Kythira-QDU interface, section
Registers). Every run below used 8 threads.

Spare cells
-----------

36 groups of 22 cells, 792 in all (36 of them tie cells), stand on a lattice
of 27.0 x 24.12 um with one group by each of the configuration, release and
dispatch units. No point of the standard-cell area is more than 18.4 um from
a group, and no group spreads more than 2.4 um from its anchor
(``reports/spares.rpt``). The repairs and the clock tree left every spare in
place and unsized, and the reorder of the scan chains now skips dont_touch
cells, since it removed buffers that drive nothing.

The first form of the step put the groups on legal sites right after the
first global placement and locked them, so that the timing-driven placement
would work around them. The layout then lost setup: 14.1 ps at global route
and 40.7 ps before the ECO stage's repair, against 54.6 and 78.5 ps in run
19. The locked groups stood in the middle of the band's densest logic, and
the scoreboard's paths went round them. The groups now take free sites after
the legal placement, so that nothing else moves:

=====================================  ==========  ==========  ==========
Flow's worst setup at SS (ps)          Run 19      Locked      Free sites
=====================================  ==========  ==========  ==========
Clock tree stage                       87.7        72.5        71.1
Global route, after its repair         54.6        14.1        37.7
Before the ECO stage's repair          78.5        40.7        65.0
Final                                  54.8        40.2        53.9
=====================================  ==========  ==========  ==========

With 65 ps before the ECO stage, the threshold recovery swapped 1,317 LVT
cells to RVT at its 55 ps floor (2,584 in run 19), so the base keeps more
LVT cells than release 1.1.

Base level against release 1.1
------------------------------

``make cell-kinds`` on the run 21 layout counts 181 hold cells (15 at the
clock tree stage, 166 in the ECO stage). The sign-off command's figures:

=================================  ===============  ===============
Figure                             1.1 (run 19)     1.2 base (run 21)
=================================  ===============  ===============
Placed cells                       47,696           48,570 (792 spare)
Cell area                          6,979.7 um2      7,076.4 um2
Utilization                        54.3%            54.6%
Vt mix, RVT share                  98.2%            95.7% (2,093 LVT)
Leakage at TT                      1.6828 mW        1.6839 mW
Power on the workload              94.45 mW         94.51 mW
Setup at SS, func                  +63.5 ps         +65.8 ps
Hold, worst corner (FF)            +8.6 ps          +8.5 ps
IR drop                            2.711%           2.711%
Wire length                        615,882 um       616,245 um
=================================  ===============  ===============

The ECO
-------

The patch ``eco/1_status_rtl.patch`` takes the IDs in use as the ring head,
which counts every warp opened, less the low nine bits of the GRANTS
counter. Both wrap at 512 and at most 256 IDs are in use, so the difference
is exact. The ring tail of 1.1 would not do, even with the waiting grants
added: an ID decided ahead of an older warp stays between the tail and the
head until every older warp is decided, so a waiting grant for it would be
counted twice.

The script finds the 27 registers by name and the core reset by tracing from
the reset synchronizer's bypass cell, frees the status register's D pins,
and builds the difference from spares. The ring head and the grant count lie
about 100 um apart, with the status bits between them, so every operand bit
crosses to the adder behind a spare inverter or buffer by its source, the
seven full adders stay in two neighbouring groups by the middle of the 27
registers, each status bit gets a spare NOR2 with the core reset by its
register, and a sum more than 25 um from its register crosses behind a spare
buffer. The full adders' outputs are inverted, so the stages alternate
between true and inverted operands. ``reports/eco_changes.rpt`` lists every
cell; bit 8 took these:

.. code-block:: text

   bit 8: spare_g27_buffer0 (BUFx2_ASAP7_75t_R), spare_g30_buffer1 (BUFx2_ASAP7_75t_R),
   spare_g27_xor20 (XOR2xp5_ASAP7_75t_R), spare_g27_xnor20 (XNOR2xp5_ASAP7_75t_R),
   spare_g34_nor20 (NOR2xp67_ASAP7_75t_R)

It connected 46 spare cells from 11 groups (7 full adders, 12 inverters,
14 buffers, 9 NOR2, 2 XOR2, one XNOR2 and one NAND2), took bit 0 of the ring
head from a base inverter that already carried it, and left 22 cells of the
old difference without a load, where they stay. It destroyed the wires of
the 92 nets whose pins it changed (53 new nets, the 9 old D nets, 18 operand
sources, the core reset net and the tie nets of the 11 groups), routed them in an incremental global route and a
detailed route that cures antennas with metal alone, extracted, and checked
the new paths before writing the database. The sign-off command counts 93
rerouted nets: the 92, and ``_36861_``, whose pin access the detailed router
moved by 36 nm beside a new wire.

The frozen check of run 21::

    PASS  frozen       8 of 8 items passed, 188 s
    ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
    clock_tree 0 changes; base_layers 0 changes; layer/M8 0 changes; layer/M9 0 changes
    PASS  goals        10 of 10 items passed, 0 s
    cells_added 0 (at most 0); cells_moved 0 (at most 0); cells_removed 0 (at most 0);
    cells_resized 0 (at most 0); nets_rerouted 93 (at most 121)

Timing before and after, the sign-off command's worst slack in ps:

=======  ======  ==========  ==========  ==========  ==========
Mode     Corner  Setup base  Setup ECO   Hold base   Hold ECO
=======  ======  ==========  ==========  ==========  ==========
func     SS      +65.8       +66.6       +32.6       +32.6
func     TT      +274.7      +274.0      +17.9       +17.9
func     FF      +344.9      +345.1      +8.5        +8.5
shift    SS      +6,343.3    +6,343.2    +32.6       +32.6
shift    TT      +6,548.8    +6,548.8    +17.9       +17.9
shift    FF      +6,663.6    +6,663.7    +8.5        +8.5
=======  ======  ==========  ==========  ==========  ==========

The new paths end at the status register's D pins. Their worst setup slack
is +77.7 ps at SS (+464.6 at TT, +677.9 at FF), from ``ring_head[0]``
through the carry chain to ``ids_in_use_status[7]``, and their worst hold
slack +91.7 ps at FF (+134.7 at TT, +208.8 at SS), from ``ring_head[6]`` to
``ids_in_use_status[6]``. The flow's own extraction gave +72.6 and +95.7 ps.
The worst hold of the level stays the base's +8.5 ps at FF, which the ECO did
not touch, and no repair was needed.

Trials of the ECO script
------------------------

Each trial ran the script on the base's final database, some 10 seconds,
and judged the flow's extraction at SS:

=====================================================  ==================
Trial                                                  New paths, setup
=====================================================  ==================
Reuse each status bit's own reset gate                 stopped
Two full adders a group, nearest spare to the pins     -236.7 ps
Four a group, chain nearest the last adder             -23.4 ps
Operand repeaters by their registers                   +83.6 ps
Operands from the best-slack source, NOR2 halfway      -1.0 ps
NOR2 by the register, buffer by the sum (kept)         +72.6 ps
=====================================================  ==================

Synthesis gave the status bits four different reset forms (a NOR2 with the
active-high reset, an AND2 with the active-low one, an AO33, and an
inverter pair behind a NOR2), so the script builds its own reset gates. With
two full adders a group the carry chain spread over five groups. With four,
the operands reached the adder on the registers' own weak outputs over 50
um. Repeaters by the registers met timing on the new paths (+83.6 ps), but
the repeater on ``ring_head[0]`` added a pin and 15 um of wire to a packer
path that runs from it to ``older[3][1]``, and the level's worst setup fell
from +53.9 to +37.4 ps. The script now takes an operand from the register's
own net only where the base leaves it 75 ps of slack, and else from an
inverter or buffer on it with the most slack. Putting each NOR2 halfway
between the sum and its register left the weak adder output driving half
the wire, and scarce NOR2s near the adder pushed one gate 28 um away; the
kept form puts the NOR2 by its register and a buffer by the sum.

Runs
----

Run 21 was ``make signoff`` on commit ``eba3c88`` with the later CI change,
in the working folder. It built the base, then the ECO, and signed off both
in 49 minutes. The base gave ``SIGNOFF PASS qdu: 29 passed``, its figures
within the record check's bounds of run 19's. The ECO level passed every
check but the record, which had no figures for it::

    PASS  faults       3 of 3 items passed, 55 s
    SIGNOFF FAIL qdu_eco1 (not signed off): 30 passed; failed: record;
    not applicable: antenna, rebuilt, levels

Every project check passed on both layouts (floorplan, Vt mix, clock report,
scan shift through the 16 chains, reset check on RTL and netlist, clock
gates, view read-back). A change of the tool hooks in the middle of the run
made make rebuild the base layout while the project checks ran; the
rebuilt layout equals the signed-off one, as run 22 shows.

Run 22 was ``make signoff SIGNOFF_FLAGS=--record`` in the working folder,
after the documents and a change of the ECO script that left its result as
it was (the same cells, nets and slack). It rebuilt no stage and took 37
minutes, and it wrote both levels' figures into ``runs/signoff.csv``; every
figure equals run 21's::

    SIGNOFF PASS qdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qdu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every project check passed on both layouts.

Run 23 was ``make release`` in a fresh clone of the release commit
``635a7a7``, with an empty build folder and the lock beside it, on 8
threads. It rebuilt the platform, both syntheses, the base layout and the
ECO, and signed off both levels with the release bars in 41 minutes; make
exited 0::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 124 s
    PASS  faults       3 of 3 items passed, 49 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every project check passed on both layouts (floorplan, Vt mix, clock report,
scan shift, reset check on RTL and netlist, clock gates, view read-back),
and every figure of both levels equals run 22's; only the bench's run time
differs.

``.ci/run`` passed on ``635a7a7`` in another fresh clone with an empty home
folder in 10 minutes 27 seconds. Beside the base's checks it built the
patched copy and ran the sign-off command on the ECO level's lock, design,
bench, mutants and faults::

    PASS  mutants      2 of 2 items passed, 159 s
    PASS  faults       3 of 3 items passed, 44 s
    SIGNOFF PARTIAL qdu_eco1 (not signed off): 5 passed; not run: coverage, gatesim, ...

Power and the workload
----------------------

The ECO level reports 93.50 mW on the workload against the base's 94.51 mW.
The figures are not comparable: the release 1.2 bench reads STATUS every
four APB cycles in every run, which lengthens ``+test=workload`` from 4,036
to 4,153 ns, and its energy rose from 381.5 to 388.3 nJ. Both rest on the
memories' typical-only views and are estimates.

Tests of the new count
----------------------

The release 1.2 bench judges every STATUS read in every run against the
interface's bounds and checks 256 in case a of ``+test=grants``
(``tb/README.rst``, section Release 1.2). The sign-off command's mutant check
on the patched copy caught 28 of 30 and 18 of 20, with the survivors of 1.1
(8, 15, 95 and 100); its draw put no mutant on the new count. The three
faults in ``signoff/qdu_eco1.toml`` therefore drop the grant term, drop the
ring head and hold bit 0 of the grant term, and its faults check caught all
three in runs 21 and 22 (``PASS faults 3 of 3``).

What is not covered
-------------------

- The three-edge lag after a grant is not checked by the bench, and how soon
  an ID counts after its warp opens only by ``+test=registers``
  (``tb/README.rst``, section Release 1.2).
- The equivalence and RTL checks prove the ECO netlist against the patched
  RTL in functional mode only; scan on the ECO level rests on the scan shift
  simulation, whose chains the ECO does not touch.
- The spare groups' own cells are not tested: their inputs are tied and no
  output is read.

Runs 13 and 14: the release layout and the release run
=======================================================

Run 13 was ``make signoff`` with the sign-off command's ``--record`` on
commit ``4436e01``, in the working folder, with 8 threads. It built the
layout of the final RTL, with the stray check of review row R26, and wrote
``runs/signoff.csv``. Run 14 is ``make release`` from a clean checkout of the
release commit, which judges the same figures with the release bars.

Run 13
------

The sign-off command passed every check, and the record check wrote the new
figures instead of comparing them::

    PASS  slack        36 of 36 items passed, 389 s
    PASS  gatesim      22 of 22 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed: floorplan, Vt mix (``VT MIX PASS``, 93.27%
RVT), port-register clocks, scan shift through 16 chains, the four-state
reset check on the RTL and the netlist, and the clock gate runs. The
read-back of the views ran with the constraint views from the new
OpenROAD session, as below.

=======================  ===========  ===========
Figure                   Run 12       Run 13
=======================  ===========  ===========
Setup slack, func SS     +91.1 ps     +166.3 ps
Hold slack, worst (FF)   +16.6 ps     +11.7 ps
Cells after synthesis    42,506       42,126
Placed cells             51,668       51,880
Cell area                7,183.0 um2  7,223.5 um2
Utilization, routed      55.0%        55.1%
IR drop (estimate)       2.70%        2.71%
Power (estimate)         94.6 mW      94.6 mW
Fill latency             6            6
One-pair fill            not run      7
Queued one-pair fill     not run      9
Mutants caught           28 of 30     27 of 30
=======================  ===========  ===========

The mutant check drew a new mutant in the packer, whose text had changed,
and it survived: ``~existing_ok`` stuck at 1 in the forced close. A new case
of ``+test=overlap`` fills all four slots and sends a group that fits the
oldest warp, but the mutant passes it too. Every placement into an open warp
fills and closes that warp, and so counts every older warp as closed, so the
forced close of the oldest warp repeats a close that happens anyway. The
testbench notes argue it, and a model-checker comparison of the two packers
did not finish in 8 minutes.

Worst setup path
----------------

At SS in the functional mode the worst path is the carry of a 32-bit event
counter in the register unit, from bit 0 to bit 31 of RING_FULL_CYCLES::

    Startpoint: u_csr.ring_full_count[0]$_SDFF_PP0_
    Endpoint: u_csr.ring_full_count[31]$_SDFF_PP0_
         0.1919 ^ u_csr.ring_full_count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         0.2992 v u_csr.ring_full_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         0.4042 ^ _57557_/Y (AND3x1_ASAP7_75t_R)
         ...       (16 more AND gates of the carry chain)
         1.1728 ^ remap7128/Y (XOR2xp5_ASAP7_75t_R)
         1.2076 ^ u_csr.ring_full_count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
         1.3739   data required time
         0.1663   slack (MET)

The carry chain of 18 AND gates and an XOR, all RVT, limits it. The next worst paths are
the other counters (+166 to +181 ps). For more margin the counters could
count in two registered halves, with the upper half taking a registered
carry, since a read follows the events by a few cycles anyway, or the chain
could be built from LVT cells. The packer's placement loop, the risk that
the requirements name, is no longer among the worst paths.

Worst hold path
---------------

At FF the worst hold path is a quad input into its port register::

    Startpoint: quad_data[164] (input port clocked by core_clk)
    Endpoint: u_input.west_data[164]$_DFF_P_
         0.0981   input external delay at the reference register's clock
         0.1208 v input4738/Y (HB1xp67_ASAP7_75t_R)
         0.1401 v hold7982/Y (HB1xp67_ASAP7_75t_R)
         0.1401   data arrival time
         0.1141   clock at u_input.west_data[164]$_DFF_P_/CLK
         0.1284   data required time (8 ps uncertainty, 6 ps hold time)
         0.0117   slack (MET)

The port budgets count from the mean clock arrival of the core registers,
and the west port registers are clocked 16 ps after the reference register
at FF, so a zero minimum input delay leaves little room. The other worst
hold paths are the same kind of quad input (+11.9 to +12.2 ps). More margin
would come from a hold margin of 20 ps in the flow's repair, one more delay
cell on each quad input, or from moving the west port registers to an
earlier branch of the tree.

Run 14
------

Run 14 was ``make release`` in a fresh clone of commit ``4c9e0d4``, with its
build folder empty and the lock beside it, with 8 threads. It rebuilt the
platform, synthesis and every layout stage, the GDS, views and pictures,
then ran the sign-off command with ``--release`` and the project's checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 588 s
    PASS  gatesim      22 of 22 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1740 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run, with no check left unrun. Every
figure of the record equalled run 13's: setup +166.3 ps at SS, hold +11.7 ps
at FF, 7,223.5 um2 of cells, 94.6 mW, and the bench figures 6, 7, 9, 3 and
4.0. The layout of the same RTL and scripts at 8 threads repeats exactly.
The mutant check caught 27 of 30 and 18 of 20, with the five survivors
that the testbench notes argue.

The project's checks printed, in order::

    info utilization 53.2% at the floorplan, 54.3% now (53.0% when the outline was set)
    ok   outline            216.216 x 144.720 um (216.216 x 144.720 held), 1.49:1 west to east
    floorplan check passed
    VT MIX PASS
    CLOCK REPORT DONE
    SCAN SHIFT PASS (build/qdu/6_final.v)
    RESET XCHECK PASS (rtl)
    CLOCK GATES PASS
    CHECK VIEWS PASS
    RESET XCHECK PASS (netlist)

``make release`` ended with exit status 0. The utilization that the floorplan
check reports counts cells, taps and macros over the core, and the sign-off
command's 55.1% counts the routed design with its own rule.

The commits after ``4c9e0d4`` change only documents and run records, which
no stage of the build reads. The release commit itself was run again from a
clean checkout, as the next section records.

Run 15
------

Run 15 was ``make release`` in a fresh clone of the release commit
``b456a31``, with its build folder empty, the lock beside
it and 8 threads. It differs from run 14 only in documents and run records,
and it gave the same result::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    floorplan check passed
    VT MIX PASS
    SCAN SHIFT PASS (build/qdu/6_final.v)
    RESET XCHECK PASS (rtl)
    CLOCK GATES PASS
    CHECK VIEWS PASS
    RESET XCHECK PASS (netlist)

``make release`` ended with exit status 0, and every recorded figure equalled
run 13's. ``.ci/run`` passed in another fresh clone of the same commit, with
an empty ``HOME``, in 13 minutes 48 seconds, while run 15 shared the machine:
lock, design, bench, coverage and mutants, ``BENCH FAULTS PASS``, ``CLOCK
GATES PASS``, synthesis to placement with the flow check in both modes, the
equivalence proof of the placed netlist (``EQUIVALENT``), the early sign-off
run on the placed DEF and the floorplan check.

Not checked
-----------

The memories are black boxes in DRC and LVS and have typical views only, so
power, IR drop and the paths through them are estimates. Equivalence covers
the functional mode only. The held-write fix of the one-pair fill was not
routed. The fifth surviving mutant is argued, not proved.

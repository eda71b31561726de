Run 10: make signoff after the interlock cases
==============================================

Four later cases against the plan (review rows R17 to R20) changed the
interface, the specification, both Murphi models and the testbench, and left
``rtl/``, the constraints and the flow alone. The bench gained pixel accesses
in its shader array model, the tag rule check and the run
``+test=interlock``, and ``make bench-faults`` runs the excluded readings.
Run 10 is ``make signoff`` from a fresh clone of commit ``bd87b04`` with an
empty build folder and the default 8 threads. It ended with exit 0 after
about 34 minutes.

The layout is run 08's again. Every figure of the ``record`` check matched
``runs/signoff.csv`` within its band, and the figures below are equal to
run 08's to the last digit that the sign-off report gives.

=======================  ===========  ===========
Figure                   Run 08       Run 10
=======================  ===========  ===========
Setup slack at SS        +105.5 ps    +105.5 ps
Hold slack, worst        +17.3 ps     +17.3 ps
Placed cells             51,169       51,169
Cell area                7,157.6 um2  7,157.6 um2
IR drop                  2.70%        2.70%
Power on the workload    94.3 mW      94.3 mW
Bench runs               9            10
=======================  ===========  ===========

The sign-off command's verdicts, as it printed them (times in seconds from
the start of the run)::

    N/A   lock         (no lock beside the clone, so nothing was compared)
    PASS  placement    4 of 4 items passed, 45 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  bench        14 of 14 items passed, 333 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  gatesim      20 of 20 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1584 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other 17 checks passed as in run 09. No lock stood beside that clone,
so the lock check had nothing to compare and was not applicable in this
run. The lock check
passed in the CI run of the same commit below, and in the bench run made
from the working copy before the commit.

The project's own checks printed, in order::

    floorplan check passed
    VT MIX PASS
    SCAN SHIFT PASS (build/qdu/6_final.v)
    RESET XCHECK PASS (rtl)
    RESET XCHECK PASS (netlist)

The mutant check kept the same four survivors as run 08 (28 of 30 and 18 of
20 caught), so the new run killed no mutant that the nine runs had missed.

The same commit passed ``.ci/run`` in a second fresh clone, inside the work
folder and with an empty ``HOME``, in 11 minutes 7 seconds: lock, design,
bench, coverage and mutants passed, ``make bench-faults`` ended with
``BENCH FAULTS PASS``, and synthesis to placement, the placed design's
constraint, macro and supply check in both modes, the equivalence proof of
the placed netlist, the early sign-off run on the placed DEF and the
floorplan check all passed.

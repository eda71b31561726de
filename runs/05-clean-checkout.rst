Run 09: make signoff from a clean checkout
==========================================

A fresh clone of commit ``7b3001d`` with an empty build folder ran
``make signoff`` with the default 8 threads. It rebuilt the reduced platform,
synthesis, every layout stage, the GDS and the hand-off views, then ran the
sign-off command and the project's own checks, and ended with exit 0 after
about 33 minutes. The layout is run 08's: the ``record`` check found all 18
figures of ``runs/signoff.csv`` within its 2% band. The verdicts, as the
sign-off command printed them::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  crossings    5 of 5 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 350 s
    PASS  electrical   13 of 13 items passed, 350 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  bench        13 of 13 items passed, 613 s
    PASS  macros       15 of 15 items passed, 672 s
    PASS  coverage     3 of 3 items passed, 751 s
    PASS  rtl          6 of 6 items passed, 768 s
    PASS  power        4 of 4 items passed, 879 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  gatesim      18 of 18 items passed, 1116 s
    PASS  constrained  19 of 19 items passed, 1271 s
    PASS  clocks       16 of 16 items passed, 1271 s
    PASS  exceptions   3 of 3 items passed, 1271 s
    PASS  sdc          21 of 21 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1539 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed, in order::

    floorplan check passed
    VT MIX PASS
    SCAN SHIFT PASS (build/qdu/6_final.v)
    RESET XCHECK PASS (rtl)
    RESET XCHECK PASS (netlist)

The clock report on the port registers ran too; its figures are in the
README. The same commit passed ``.ci/run`` in a second fresh clone in about
15 minutes: lock, design, bench, coverage and mutants, synthesis to
placement, the placed design's constraint, macro and supply check in both
modes, the equivalence proof of the placed netlist, the early sign-off run
on the placed DEF and the floorplan check.

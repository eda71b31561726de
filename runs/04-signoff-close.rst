Run 04: closing the sign-off run
================================

Runs 05 to 08 are whole sign-off runs on layouts that routed with no router
violation left. Each found a few faults, and each fault was mended in the RTL,
the constraints or the flow before the next.

Run 05. 24 checks passed. The crossing check still found the core reset pin
at 1,498 flops, because synthesis had merged the scan-mode bypass of the
reset with the output gates into a consensus term. The scan outputs had no
port buffer, the functional constraints timed ``scan_in`` without a budget
in the configuration, and hold missed by 0.6 ps at the fast corner::

    fail hold/func/FF: -0.000634 ns (at least 0), quad_data[0] to u_input.west_data[0]$_DFF_P_/D

The output gates now take the synchronizer's second stage, the scan outputs
get a buffer each, the scan ports get their functional budget, and the hold
margins rose.

Run 06 (stopped early). The consensus term was in the bypass multiplexer
itself, so the pin still reached 1,478 flops. The bypass is now an inverter
and an AO22 of the kit, instantiated in the RTL and kept as written.

Run 07. 27 checks passed; the crossing check passed. Only one item failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_rst_n, core_rst_n

buffer_ports leaves out a net that reaches the kept bypass cells, so the
placement stage now buffers the two reset pins by hand. Run 07 also showed
the cost of the larger hold margins of run 06: 52,534 placed cells against
48,487 in run 05, almost all of the difference hold buffers. The clock-tree
and route stages went back to 12 and 10 ps, and the post-route repair on
extracted wires keeps 15 ps.

Run 08 is the run that ``runs/signoff.csv`` records. It ended in
``SIGNOFF PASS qdu: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The verdict of each check, as the sign-off command
printed it (``signoff run signoff/qdu.toml -j 12 --record``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  bench        13 of 13 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    5 of 5 items passed, 158 s
    PASS  macros       15 of 15 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  gatesim      18 of 18 items passed, 458 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  rtl          6 of 6 items passed, 683 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 955 s
    PASS  clocks       16 of 16 items passed, 1016 s
    PASS  constrained  19 of 19 items passed, 1016 s
    PASS  exceptions   3 of 3 items passed, 1016 s
    PASS  sdc          21 of 21 items passed, 1022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 08 holds 51,169 placed cells, 6.6% over the planned 48,000 and 2,682
more than run 05. Its logs show 1,000 hold buffers from the clock-tree stage
and 2,579 from the route stage's repairs (19, 582 and 1,978 in its three
rounds), most of them in the post-route repair at its 15 ps margin.

=======================  =========  =========  =========
Figure                   Run 05     Run 07     Run 08
=======================  =========  =========  =========
Setup slack, SS (ps)     +152       +136       +106
Hold slack (ps)          -0.6       +18.9      +17.3
Placed cells             48,487     52,534     51,169
Utilization              54.5%      55.2%      54.9%
Power (mW)               93.9       94.4       94.3
IR drop                  2.70%      2.70%      2.70%
Checks failed            4          1          0
=======================  =========  =========  =========

Warp slots. Synthesis with the current RTL gave 40,198 cells at
``OPEN_WARPS`` 3, 41,623 at 4, 42,473 at 5 and 44,459 at 6 (scratch
syntheses at the slow corner, 8,939 to 9,500 registers). Routed at 4, the
block holds about 1.19 placed cells per synthesized cell, so 3 would give
about 47,700 placed cells and 4 gave 48,487 in run 05 and 51,169 in run 08. Both lie within 2% of
the planned 48,000; the block stays at the planned 4, which the workload run
measures at 4.0 quads a cycle, and 3 was not routed.

Hand-off figures of run 08. Worst slack by mode and corner, in ps, from the
sign-off command's timing (extracted parasitics, propagated clocks, 5% OCV,
10% on the memories)::

    mode   corner   setup     hold
    func   SS       +105.5    +45.9
    func   TT       +274.6    +29.5
    func   FF       +344.0    +17.3
    shift  SS      +6336.2    +45.9
    shift  TT      +6545.1    +29.5
    shift  FF      +6661.6    +17.3

Threshold-voltage breakdown of the standard cells, from
``scripts/vt_mix.tcl`` on ``build/qdu/6_final.def`` (taps, fill, decaps and
macros left out)::

    flavour     cells  percent
    RVT         49327   96.40%
    LVT          1842    3.60%
    SLVT            0    0.00%
    total       51169

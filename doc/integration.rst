=============================
Kythira-QDU integration notes
=============================

Kythira-QDU is the fragment quad dispatcher of one graphics cluster, and the
GPU carries eight of them. It is a hard block, ``qdu``, closed flat on ASAP7
with RVT and LVT cells only. Quads enter from the rasterizer on its west edge,
warps leave for the shader-core array and completions and grants cross on its
east edge, and the APB link, clocks, resets and scan sit on its north edge.

As in release 2.0, ``qdu`` is one layout, closed at 1 GHz and handed over
for two speed grades. The 800 MHz grade goes through sign-off as ``qdu``
against the specification's limits (``signoff/qdu.toml`` with
``constraints/qdu_func.sdc``), and the 1 GHz grade as ``qdu_1g``
(``signoff/qdu_1g.toml`` with ``constraints/qdu_1g_func.sdc``). Pins, pin
order, outline, macro placement and the spare cell lattice are release
1.2's, and the power grid is release 2.0's (section Pins). The STATUS count
that release 1.2 made as a metal-only ECO stands in the RTL (section STATUS
below), so there is no ECO level. Release 1.2 stays buildable from commit
``635a7a7``.

Two derivatives of the same RTL ship beside it, the compact ``qdu_c`` for
the GPU's cost-down part at 800 MHz (from release 3.0) and the sixteen-bank
``qdu_s`` (from release 4.0). Their function, ports, resets, links,
registers and latency are those of these notes. Their die, pin positions,
timing, power and views are their own (sections Compact derivative and
Sixteen-bank derivative).

Release 4.1 changes one counter. RING_FULL_CYCLES (0x028) now counts every
core cycle in which a new warp waits for its ID, because the ring is full or
the next ID's grant waits at the grant port. Release 4.0 counted only the
cycles in which a replay brought the waiting sub-group back to placement,
one in four, so the same wait now counts about four times as many cycles.
STALL_CYCLES is unchanged. The Kythira-QDU interface, section Registers,
gives the definition. Because the RTL changed, every part ships a new layout
and new views, built by the same flow on the same outline, pins and macro
placement as before. The views of earlier releases must be replaced, since
they describe the old netlist.

Every figure of release 4.1 in these notes comes from run 48, which built
the three layouts and ran ``make PART=qdu signoff-part
SIGNOFF_FLAGS=--record``, and the same with ``PART=qdu_c`` and
``PART=qdu_s`` (see ``runs/``). On ``qdu`` it gave ``SIGNOFF OPEN
qdu (not signed off): 28 passed; open: goals`` and ``SIGNOFF OPEN qdu_1g
(not signed off): 27 passed; open: goals``, and every project check passed.
Run 49, ``make release`` from a clean checkout of the release commit,
rebuilt the three layouts byte for byte and gave the same figures. The open
item is release 5.0's goal of 2.1 scattered quads a cycle, which
the limits carry and ``signoff/pending`` lists against 0.818 on the design's
bench. Release 4.1 does not take it up, and every other limit is met. The
timing, power and IR-drop figures rest on the memories' typical-only views,
so they are estimates wherever a path or a current passes through a memory.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    220.536 x 149.040 um (32,869 um2), origin at the
                       south-west corner
Core                   216.216 x 144.720 um, 2.16 um inside the die on each side
Macros                 4 ``fakeram7_64x256``, 8 ``fakeregfile_128x64``, 1
                       ``fakeram_256x128``
Cells                  49,230 placed standard cells, 792 of them spare cells
                       in 36 groups, 7,143.8 um2 of cell area, 54.8% of the
                       core with the macros and taps
Wiring                 630,570 um of signal wire, 0 router violations
Supplies               ``VDD`` 0.7 V nominal (0.63 V at SS) and ``VSS``, on M9
Layers                 signals M1 to M7, M8 and M9 supply only
=====================  ==========================================================

Clocks and resets
=================

============== ==============================================================
Pin            Use
============== ==============================================================
``core_clk``   Core clock in functional mode, 800 MHz (``qdu``) or 1 GHz
               (``qdu_1g``), and 100 MHz in scan shift
``apb_clk``    APB clock, 100 MHz, asynchronous to ``core_clk``
``core_rst_n`` The cluster's core reset, active low, at least four core cycles
``apb_rst_n``  The APB reset, active low, at least four APB cycles
``scan_mode``  1 in scan test, 0 in functional mode
``scan_en``    1 in scan shift, 0 in functional mode
============== ==============================================================

Each reset has its own synchronizer inside the block, so both may be
asserted and released at any time, as long as each pulse lasts at least four
cycles of its own clock. ``core_rst_n`` must be the same reset that the
rasterizer and the shader array of the cluster get. A core reset alone
forces ``quad_ready``, ``warp_valid``, ``grant_valid`` and ``cmpl_credit`` low
from the moment it asserts and discards every quad, warp, completion and
grant in flight. After it the partner holds four completion credits again,
and ``quad_ready`` stays low for at least 128 core cycles while the
scoreboard is cleared and the configuration is sent again. The APB link keeps
working through a core reset, and its accesses end with ``apb_pslverr`` while
the core is seen in reset. An APB reset alone forces ``apb_pready`` low,
returns TIMEOUT to 0x040 and leaves the quad, warp, completion and grant
links running without a stall. The Kythira-QDU interface, section Resets at
the ports, gives the exact outcomes.

Links
=====

Quad link. The rasterizer offers up to four 128-bit quads on ``quad_valid``
and ``quad_data``, and the block takes them at an edge where ``quad_ready``
and any lane valid are 1. ``quad_ready`` is a register that does not depend
on ``quad_valid``. See the Kythira-QDU interface, sections Quad format and
Quad input.

Warp link. Each warp leaves as two 512-bit beats on ``warp_valid`` and
``warp_ready``, with ``warp_id``, ``warp_last``, ``warp_qvalid`` and
``warp_wait``. A beat holds until taken, and ``warp_ready`` may be low at any
time. See the Kythira-QDU interface, section Warp output.

Completion link. The shader array returns one completion per warp on
``cmpl_valid`` and ``cmpl_id``, only while it holds one of its four credits,
and the block returns each credit as a one-cycle ``cmpl_credit`` pulse. See
the Kythira-QDU interface, section Completion input.

Grant link. The block offers one grant per completed warp on
``grant_valid`` and ``grant_id``, which holds until ``grant_ready`` takes it,
and grants for one pixel leave in primitive order. See the Kythira-QDU
interface, sections Grant output and Ordering at the ports.

APB link. An APB4 target with 12 address bits and wait states, since every
access crosses to the core clock. ``apb_pslverr`` marks an access refused
because of a core reset, and nothing was performed then. See the Kythira-QDU
interface, section Registers.

Scan. Sixteen chains from ``scan_in[c]`` to ``scan_out[c]``, chains 0 to 14
in the core domain and chain 15 in the APB domain. In functional mode
``scan_mode`` and ``scan_en`` must be 0.

Pins
====

Quads enter on the west edge, warps, completions and grants use the east
edge, and the APB link, clocks, resets and scan sit on the north edge. The
south edge has no signal pin. The floorplan script writes the full pin
order, with each pin's layer and position, to ``build/qdu/pin_order.txt``,
and ``make pin-order`` copies it to ``doc/pin_order.txt``, where the order
of the released layout is kept. It is unchanged from release 1.2. Each
line gives the edge, the layer, the position in um and the port, with west
and east positions measured from the south end and north positions from the
west end. Pins alternate between M4 and M6 on the west and east edges and
between M5 and M7 on the north edge.

West edge. Lanes 0 to 3 run from south to north over the logic band, each
lane's ``quad_valid`` bit below its 128 ``quad_data`` bits in ascending
order, and ``quad_ready`` at the north end.

East edge. The grant and completion group sits at the south, beside the
warp table, in the order ``grant_ready``, ``grant_valid``, ``grant_id[0]`` to
``grant_id[7]``, ``cmpl_credit``, ``cmpl_valid`` and ``cmpl_id[0]`` to
``cmpl_id[7]``. Above it the warp link runs from south to north:
``warp_ready``, ``warp_valid``, ``warp_last``, ``warp_id``, ``warp_qvalid``,
``warp_wait`` and then ``warp_data`` slots 0 to 3 in ascending bit order.

North edge. Each scan pair ``scan_in[c]``, ``scan_out[c]`` for chains 0 to
14 sits above the strip of the block that its chain covers, with the strips
numbered from west to east. ``core_rst_n``, ``core_clk``, ``scan_mode`` and
``scan_en`` sit at the centre, where the clock tree starts. The APB group
sits one strip west of them: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
``apb_pprot``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, then
``scan_in[15]`` and ``scan_out[15]``.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, extended to
the block edge. From release 2.0 the M8 and M9 straps both run in pairs of
``VDD`` and ``VSS`` every 10.8 um, 1.6 um wide, where release 1.2 had M8
every 21.6 um and M9 every 43.2 um. The floorplan document, section Power
grid, derives the grid. M8 and M9 carry power only, and signals stay on M2
to M7.

The sign-off command takes the static IR drop on the workload at the typical
corner (0.7 V), fed with ideal supplies at the M9 pin shapes. The limit of
3% a rail counts from the cluster's bumps, so the cluster keeps the rest for
its own grid above the M9 pins. Release 1.2's notes gave its drop at SS and
0.63 V, but it was taken at the typical corner as well.

=======  ===============  ==================================
Grade    IR drop          Left to the cluster above the pins
=======  ===============  ==================================
800 MHz  1.25% (8.7 mV)   1.75% (12.3 mV)
1 GHz    1.43% (10.0 mV)  1.57% (11.0 mV)
=======  ===============  ==================================

The figures are estimates, because each memory's current is what its
typical Liberty view gives on the workload plus the stated 4, 3 or 2 mW for
a warp table, buffer or scoreboard macro.

Timing
======

Each link's budget is the time that the partner may use outside the block,
in ps, counted from the mean clock arrival at the block's port registers.
It covers the link's signals in both directions. Each core link keeps its
share of the core period at both grades, and the minimum delays are 0.
Inputs are driven by a ``BUFx4`` cell and outputs carry 5 fF.

=========================  ==================================  =====  =======  =====
Link                       Signals                             Share  800 MHz  1 GHz
=========================  ==================================  =====  =======  =====
Quad input                 ``quad_valid``, ``quad_data``,      40%    500      400
                           ``quad_ready``
Warp output                ``warp_*``, ``warp_ready``          50%    625      500
Completion input           ``cmpl_valid``, ``cmpl_id``,        50%    625      500
                           ``cmpl_credit``
Grant output               ``grant_valid``, ``grant_id``,      44.8%  560      448
                           ``grant_ready``
APB                        ``apb_*``, on ``apb_clk``                  4,000    4,000
=========================  ==================================  =====  =======  =====

The scan ports carry no data in functional mode, so chains 0 to 14 keep
625 ps there at both grades and chain 15 the APB link's 4,000 ps.

The sign-off command timed the routed layout with its own extraction, 5%
OCV, 35 ps of setup and 8 ps of hold uncertainty, one corner a session,
once for each grade. The worst slack in ps, over every path of the mode:

=======  ======  ================  ================  ================
Mode     Corner  Setup, 800 MHz    Setup, 1 GHz      Hold, both
=======  ======  ================  ================  ================
func     SS      +171.9            +29.2             +29.9
func     TT      +315.5            +190.5            +18.3
func     FF      +381.2            +249.3            +8.6
shift    SS      +6,475.7          +6,475.7          +29.9
shift    TT      +6,638.8          +6,638.8          +18.3
shift    FF      +6,731.3          +6,731.3          +8.6
=======  ======  ================  ================  ================

The functional mode runs ``core_clk`` at the grade's frequency and
``apb_clk`` at 100 MHz, and the shift mode both at 100 MHz, so hold and the
shift mode give the same figures at both grades. SS is 0.63 V and 100 C, TT
0.70 V and 25 C, FF 0.77 V and 0 C. Paths through the memories use their
typical view with a 10% derate, so they are estimates. The worst setup path
at 1 GHz runs from ``u_scoreboard.gen_bank[7].hit_1[1]`` to
``u_scoreboard.s2_full[2]``. The worst hold path, at FF, is a scan path
from the ``scan_in[2]`` input to the SI pin of
``u_scoreboard.gen_bank[1].value_3[60]``, which the functional mode still
times.

The sign-off command places the mean core clock arrival at the port
registers 197.3 ps after the pin at SS and 114.6 ps at FF. It gives 13.6 ps
of clock skew, 7.7 ps of skew over the port registers and a clock slew of
25.6 ps. The project's clock report (``scripts/clock_report.tcl``, at SS
with the 1 GHz constraints) reads the flow's own extraction and takes each
register's latest arrival with the constraints' late derate:

=====  ==============  =========  =========
Link   Port registers  Mean (ps)  Skew (ps)
=====  ==============  =========  =========
quad   518             214.5      7.0
warp   1,594           214.9      8.8
cmpl   11              214.2      4.6
grant  50              211.2      6.5
apb    85              62.3       1.4
=====  ==============  =========  =========

The cluster balances the partners' registers to those arrivals.
``runs/12-release-2.0.rst`` records how the layout was closed at 1 GHz.

Threshold voltage and power
===========================

Run 48's layout holds 46,224 RVT (93.9%), 3,006 LVT and 0 SLVT standard
cells (``scripts/vt_mix.tcl`` on the routed DEF). The count includes the
spare cells, which are all RVT, and leaves out fill and taps. 493 of the LVT
cells are the clock tree's buffers and gates. A combinational cell counts
with the unit whose register, memory or port its output reaches first.

=================================  ======  =====
Unit                               RVT     LVT
=================================  ======  =====
Clock tree                         0       493
Ports                              1,581   74
Scan                               556     0
Spare cells                        792     0
``u_apb``                          354     0
Reset synchronizers                12      2
``u_csr``                          1,548   0
``u_dispatch``                     8,255   327
``u_input``                        7,308   134
``u_packer``                       4,953   34
``u_quad_buffer``                  824     14
``u_release``                      7,639   178
``u_scoreboard``                   12,402  1,750
Total                              46,224  3,006
=================================  ======  =====

The power on the workload at TT, in mW, is an estimate at both grades:

=========================  =======  =======
Figure                     800 MHz  1 GHz
=========================  =======  =======
Total                      93.47    107.48
Memories                   74.91    84.45
Registers                  9.18     11.40
Logic                      5.47     6.77
Clock tree                 3.91     4.86
Internal, of the total     52.01    64.15
Switching, of the total    7.78     9.65
Leakage, of the total      1.685    1.685
=========================  =======  =======

The workload is ``+test=workload``, four quads a cycle with no overlap, run
at the grade's period (4,153 ns at 800 MHz, 3,403 ns at 1 GHz). The bench is
release 1.2's, which also reads STATUS every four APB cycles. The memories'
figure is the sum of two parts. The sign-off command's power analysis gives
each memory what its typical Liberty view yields on the workload's activity
(42.9 mW for the 13 memories at 800 MHz and 52.4 mW at 1 GHz), and adds the
static power that the specification states for each memory, 4 mW for the
warp table, 3 mW for each quad buffer bank and 2 mW for each scoreboard
bank, 32 mW in all. The internal, switching and leakage rows leave that
32 mW out. Neither part is a measured figure. Release 1.2 gave 94.51 mW
with a leakage of 1.6839 mW at its base level, whose bench ran 4,036 ns
without the STATUS reads, and 93.5 mW at its ECO level on the present
bench. Release 1.0's notes gave the memories' power as the stated static
power alone, which was wrong.

Latency
=======

Latencies are counted in core cycles from the port register at one edge to
the port register at the other, with every partner ready. They are the same
at both grades.

===============================================  =======  ==========
Case                                             Cycles   Limit
===============================================  =======  ==========
Fill, warp from consecutive groups               6        8
Fill, warp from groups n and n+2 (one pair)      7        8
Fill, the warp queued behind a one-pair warp     9        none, contention
Completion to grant, warp without wait           3        7
===============================================  =======  ==========

A one-pair warp whose input pauses for one cycle takes 8, so the 1 GHz
grade's limits hold the one-pair figure at 7. The queued warp takes up to 10
with pauses, so the rasterizer's queue for this cluster must cover 10 cycles
of fill latency in that case. A waiting warp is granted with the same
latency once every older warp has been granted, and a chain of waiting
warps is granted one every three cycles. The block takes four quads a cycle
at both grades.

The table's figures are those of the design's bench (``+test=latency``) in
run 48, and run 50 gave the same. The 8 and 10 edges with pauses
were seen only in throwaway builds of the bench (the testbench notes,
section One-pair fill). The pace of one grant every three cycles follows
from the release pipeline (the specification, section Release) and is not
measured by the bench.

Hand-off views
==============

One set of views serves both grades. ``make gds views`` builds them under
``build/qdu`` after synthesis and the layout stages. The timing models are
written one corner a session from the routed database and its extracted
parasitics, and they hold no clock period. OpenROAD writes the constraint
views one mode a session from the netlist and SPEF views, a functional view
for each grade and one shift view. ``make check-views`` reads every view
back, and ``make signoff`` runs it after the sign-off command.

Every view names its part's cell, so that a cluster can read the views of
several parts at once. ``qdu``'s views name the cell ``qdu``, and its GDS,
netlist and SPEF views are the flow's own files. A derivative's views name
its own cell, ``qdu_c`` or ``qdu_s``, and all of them stand in its
``views`` folder, where the GDS, netlist and SPEF are copies of the flow's
files with the cell renamed. The flow's databases and files keep the name
``qdu``, which the sign-off command reads. In the table ``PART`` stands for
the derivative's name.

===============  ===========================  ===========================  ===========  ======================================
View             ``qdu``, in ``build/qdu``    ``qdu_c`` and ``qdu_s``, in  Make target  Read back with
                                              ``build/PART``
===============  ===========================  ===========================  ===========  ======================================
GDS              ``6_final.gds``              ``views/PART.gds``           ``gds``      the sign-off command's DRC and LVS
                                                                                        (``6_final.gds``), ``check-views``:
                                                                                        top cell
LEF (abstract)   ``views/qdu.lef``            ``views/PART.lef``           ``views``    ``check-views``: macro, size and pins
                                                                                        against the routed DEF
Liberty          ``views/qdu_ss.lib``,        ``views/PART_ss.lib``,       ``views``    ``check-views``: library and cell,
                 ``qdu_tt.lib``,              ``PART_tt.lib``,                          read, with every port as a pin
                 ``qdu_ff.lib``               ``PART_ff.lib``
Netlist          ``6_final.v``                ``views/PART.v``             ``final``,   the sign-off command's equivalence,
                                                                           ``views``    gate-level bench runs and LVS
                                                                                        (``6_final.v``), ``check-views``:
                                                                                        module, ports and instances
SPEF             ``6_final.spef``             ``views/PART.spef``          ``final``,   ``check-views``: design, and with the
                                                                           ``views``    SDC views (the sign-off command
                                                                                        extracts its own)
SDC, 800 MHz     ``views/qdu_func.sdc``       ``views/PART_func.sdc``      ``views``    ``check-views``: ``current_design``,
                                                                                        same worst setup, hold and TNS as
                                                                                        the constraints, port paths within
                                                                                        2 ps
SDC, 1 GHz       ``views/qdu_1g_func.sdc``    none                         ``views``    ``check-views``, as the 800 MHz one
SDC, shift       ``views/qdu_shift.sdc``      ``views/PART_shift.sdc``     ``views``    ``check-views``, as the 800 MHz one
SDC, models      ``views/qdu.sdc``            ``views/PART.sdc``           ``views``    ``check-views``: ``current_design``
===============  ===========================  ===========================  ===========  ======================================

Inside each file the name stands as the GDS's top cell, the LEF's macro, the
Liberty library (``qdu_c_ss`` and so on) and its cell, the netlist's module,
the SPEF's ``*DESIGN`` and the SDC's ``current_design``. For a derivative
``make gds`` also writes the GDS copy, and ``make views`` the netlist and
SPEF copies. ``check-views`` holds each copy to the flow's file, which it
must equal apart from the name.

In run 48 OpenROAD's own timing of the flow's SPEF at SS gave the same
worst slack from each constraint view as from its constraints:

=====================  ============  =========
View                   Setup (ps)    Hold (ps)
=====================  ============  =========
``qdu_func.sdc``       +169.86       +31.41
``qdu_1g_func.sdc``    +24.88        +31.41
``qdu_shift.sdc``      +6,468.50     +31.41
=====================  ============  =========

The mode views stand alone: they source no other file and name no file
outside the view. The models' SDC is the 1 GHz functional constraints
without their boundary driving cell, the form that the timing models were
written from, so that the cluster's own drivers count instead. The
constraints by mode stand in ``constraints/``, with the budgets of section
Timing.

Quad buffer read data
=====================

Every part needs the quad buffer macro (``fakeram7_64x256``) to keep its
read data on its outputs after a read until the next read of that macro.
The kit ships only an empty stub of this macro, so the condition comes from
the project's model (the Kythira-QDU specification, section Memories), and
the macro that is built must meet it. The 8-bank parts use less of it than
``qdu_s``, but one macro serves every part, so the requirement is stated for
all of them.

The ``read-hold`` runs (``make read-hold``, with ``PART=qdu_s`` for sixteen
banks) run every run of the design's bench with a model whose read data
become unknown at every write of the macro. A second model makes them
unknown at every edge without a read, and a third only after a write to the
row last read. With the first model, 11 of the 12 runs fail at sixteen
banks (all but ``+test=workload``) and all 12 pass at eight. The behaviours
that depend on the hold are these:

========================================  ==========  ========================================
Behaviour                                 Parts       What fails without the hold
========================================  ==========  ========================================
A half read ahead and sent in a later     ``qdu_s``   ``+test=overlap``: a warp slot holds an
cycle without a read                                  unknown quad; also limits, random_wide,
                                                      resets, registers, interlock, grants,
                                                      scattered
The second half of a one-group warp       ``qdu_s``   ``+test=random +seed=1`` and latency
sent from the first half's read
The next warp's sub-group of the same     ``qdu_s``   ``+test=random_resets +seed=3``
group sent from the previous warp's
read
Each beat taken at the first edge after   all parts   nothing: the output register takes the
its read, also where that edge writes                 data at that edge, before the macro's
the pair                                              outputs change
========================================  ==========  ========================================

With writes to other rows of a pair and idle cycles between the read and
the beat, ``qdu_s`` needs the data to hold across both. No beat of any run
was sent after a write to the row that it read, so a macro that keeps its
read data except after a write to the same row also serves. The 8-bank
parts pass every run with each model, and rely only on the macro's
clock-to-output delay at the edge after a read, which its timing view
gives. The warp table's macro needs no hold in any part. A macro that
drives the written word onto its outputs, as the kit's models of some
other RAMs do, fails ``qdu_s``'s runs.

Compact derivative
==================

``qdu_c`` goes through sign-off against its own limits
(``signoff/qdu_c.toml`` with ``constraints/qdu_func.sdc`` and
``constraints/qdu_shift.sdc``), which state
its die in place of the specification's 3:2 shape and 53% utilization and
keep every other target. Its figures come from run 48, ``make PART=qdu_c
signoff-part SIGNOFF_FLAGS=--record``, which gave ``SIGNOFF OPEN qdu_c (not
signed off): 27 passed; open: goals`` with every project check passing. The
open item is release 5.0's scattered goal, as for ``qdu``. As for ``qdu``,
figures through the memories are estimates.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    220.536 x 125.280 um (27,629 um2), origin at the
                       south-west corner
Core                   216.216 x 120.960 um, 2.16 um inside the die on each side
Macros                 the same 13 at release 2.0's x positions; the scoreboard
                       row flush with the new north edge
Cells                  48,667 placed standard cells, 792 of them spare cells
                       in 36 groups, 7,114.1 um2 of cell area, 65.4% of the
                       core with the macros and taps
Wiring                 629,417 um of signal wire, 0 router violations
Layers                 signals M1 to M7, M8 and M9 supply only
=====================  ==========================================================

Every signal pin sits on release 2.0's edge and in release 2.0's order along
it, and ``scripts/check_frozen.py`` checks the final DEF against
``doc/pin_order.txt``. The positions follow the shorter outline, and
``doc/qdu_c_pin_order.txt`` lists each pin's layer and position. The north
pins keep their x positions on the new north edge. On the west edge 401
quad pins alternate between M4 and M6 over the band, 0.096 um apart, and the
other 116 use M6 alone, 0.128 um apart, 58 beside quad buffer bank 0 (42.5 to
49.8 um) and 58 beside scoreboard bank 0 (88.6 to 95.9 um). The east pins
alternate between M4 and M6, 0.096 um apart. The supply pins are the M9
straps at release 2.0's x positions and pitch, shortened to the new height.

The static IR drop on the 800 MHz workload is 1.12% (7.86 mV) on VDD and
1.23% (8.63 mV) on VSS, both at scoreboard bank 0 in the north-west corner,
which leaves the cluster 1.77% (12.4 mV) above the pins. The worst slack in
ps at 800 MHz, over every path of the mode:

=======  ======  =========  ======
Mode     Corner  Setup      Hold
=======  ======  =========  ======
func     SS      +64.8      +20.4
func     TT      +248.4     +9.7
func     FF      +328.8     +2.3
shift    SS      +6,461.9   +20.4
shift    TT      +6,623.4   +9.7
shift    FF      +6,703.8   +2.3
=======  ======  =========  ======

The worst setup path at SS is the event counters' carry, from
``u_csr.grants_count[2]`` to ``u_csr.grants_count[31]``, and the next ones
are the scoreboard's read-modify-write, from
``u_scoreboard.gen_bank[0].hit_1[0]`` to ``u_scoreboard.s2_full[2]``
(+65.2 ps) and into the wait flag ``u_scoreboard.s2_wait[3]`` (+66.0 ps).
``warp_ready`` into the dispatch's registers has +90.1 ps. The worst hold
path, at FF, is a scan path from the ``scan_in[0]`` input to the SI pin of
``u_scoreboard.gen_bank[0].value_3[54]``, which the functional mode still
times, and the completion and grant inputs into the release unit follow
at +3.1 to +3.8 ps.

The sign-off command places the mean core clock arrival at the port
registers 212.2 ps after the pin at SS and 122.3 ps at FF, with a clock
skew of 22.5 ps over the tree and 12.9 ps at the port registers. The
project's clock report (at SS, with the 800 MHz constraints) gives:

======  ==============  =========  =========
Link    Port registers  Mean (ps)  Skew (ps)
======  ==============  =========  =========
quad    518             225.3      15.8
warp    1,594           232.5      23.7
cmpl    11              234.0      16.6
grant   50              241.6      16.6
apb     85              60.7       1.5
======  ==============  =========  =========

The layout holds 47,898 RVT (98.42%), 769 LVT and 0 SLVT standard cells
(``scripts/vt_mix.tcl`` on the routed DEF of run 48), counted as for
``qdu``. Its synthesis ran against the 800 MHz constraints, and the
threshold recovery kept 55 ps of setup at the flow's extraction.

==================================  ======  =====
Unit                                RVT     LVT
==================================  ======  =====
Clock tree                          0       549
Port buffers                        1,880   0
Scan enable tree and scan outputs   538     0
Spare cells                         792     0
``u_apb``                           339     0
Reset synchronizers                 13      0
``u_csr``                           1,543   32
``u_dispatch``                      7,856   6
``u_input``                         7,463   8
``u_packer``                        4,984   9
``u_quad_buffer``                   1,068   0
``u_release``                       7,841   5
``u_scoreboard``                    13,581  160
Total                               47,898  769
==================================  ======  =====

On the workload it takes 93.60 mW at TT (memories 74.92, registers 9.15,
logic 5.88, clock tree 3.65), with 1.683 mW of leakage, an estimate on the
same terms as ``qdu``'s.

The derivative's views stand in ``build/qdu_c/views`` under its own name,
as section Hand-off views gives them (``qdu_c.gds``, the abstract
``qdu_c.lef``, ``qdu_c_ss.lib``, ``qdu_c_tt.lib``, ``qdu_c_ff.lib``,
``qdu_c.v``, ``qdu_c.spef``, ``qdu_c_func.sdc``, ``qdu_c_shift.sdc`` and
``qdu_c.sdc``), and each of them names the cell ``qdu_c``. ``make
PART=qdu_c gds views`` builds them, and ``make PART=qdu_c check-views``
reads them back as for ``qdu``. The timing models and ``qdu_c.sdc`` come
from the 800 MHz constraints, and there is no 1 GHz view. A cluster can read
them beside ``qdu``'s views.

In run 48 OpenROAD's own timing of the flow's SPEF at SS gave the same worst
slack from each constraint view as from its constraints:

=====================  ============  ============
View                   Setup (ps)    Hold (ps)
=====================  ============  ============
``qdu_c_func.sdc``     +55.43        +24.94
``qdu_c_shift.sdc``    +6,454.89     +24.96
=====================  ============  ============

Sixteen-bank derivative
=======================

``qdu_s`` has ``qdu``'s ports, pin order, register map, reset behaviour,
latencies and link budgets, so it can take ``qdu``'s place in a cluster.
After a core reset its scoreboard clear takes 128 cycles, as in ``qdu``, so
``quad_ready`` rises at the same edge. It signs off as ``signoff/qdu_s.toml``
with ``constraints/qdu_func.sdc`` and ``constraints/qdu_shift.sdc`` at
800 MHz, with its own limits, which hold its die between 39,000 and
40,190 um2. Its figures come from run 48, ``make PART=qdu_s signoff-part
SIGNOFF_FLAGS=--record``, which gave ``SIGNOFF PASS qdu_s: 28 passed`` with
every project check passing. Those through the memories are estimates.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    242.406 x 164.160 um (39,793 um2), origin at the
                       south-west corner, against 220.536 x 149.040 um for
                       ``qdu``
Core                   238.086 x 159.840 um, 2.16 um inside the die on each side
Macros                 21: the quad buffer row (banks mirrored by word) and the
                       warp table at release 2.0's positions, and 16
                       ``fakeregfile_64x64`` in two tiers along the north edge,
                       in place of ``qdu``'s eight ``fakeregfile_128x64``
Cells                  65,847 placed cells, 792 of them spare cells in 36
                       groups, 9,288 um2 of cell area
Wiring                 735,667 um of signal wire, 0 router violations
Layers                 signals M1 to M7, M8 and M9 supply only
=====================  ==========================================================

Every signal pin sits on release 2.0's edge and in release 2.0's order
along it (``scripts/check_frozen.py``), and ``doc/qdu_s_pin_order.txt``
gives each pin's layer and position on the larger outline. The supply pins
are the M9 straps at release 2.0's pitch over the wider die. The static IR
drop on the 800 MHz workload is 1.81% (12.7 mV), against 1.25% for ``qdu``,
and the workload takes 144.6 mW, 121.9 mW of it in the sixteen banks and the
other memories (93.5 mW and 74.9 mW in ``qdu``), with 2.72 mW of
leakage. The worst slack in ps:

=======  ======  =========  ======
Mode     Corner  Setup      Hold
=======  ======  =========  ======
func     SS      +65.7      +17.0
func     TT      +231.7     +8.8
func     FF      +318.4     +1.9
shift    SS      +6,432.8   +17.0
shift    TT      +6,606.7   +8.8
shift    FF      +6,693.4   +1.9
=======  ======  =========  ======

The worst setup path at SS is the scoreboard's read-modify-write, from
``u_scoreboard.gen_bank[12].hit_1[0]`` to ``u_scoreboard.s2_full[1]``
(+65.7 ps), and the worst from the ``warp_ready`` input into the dispatch's
skid buffer has +73.5 ps, within the port's budget. The worst hold paths at
FF run from ``cmpl_id`` and ``grant_ready`` into the release unit (+1.9 to
+2.6 ps), and the worst inside the block, from ``u_input.west_data[48]``
into the write data of quad buffer bank 0, has +8.1 ps. Of the standard
cells 95.2% are RVT and none SLVT, the scoreboard keeping the most LVT cells
(92.0% RVT):

===================  ======  =====  ======
Unit                 RVT     LVT    RVT %
===================  ======  =====  ======
clock tree           0       707    0.0%
ports                2,001   5      99.8%
scan                 579     0      100.0%
spare                792     0      100.0%
u_apb                313     0      100.0%
u_apb_reset_sync     6       0      100.0%
u_core_reset_sync    6       0      100.0%
u_csr                1,559   25     98.4%
u_dispatch           9,103   14     99.8%
u_input              7,616   46     99.4%
u_packer             4,916   31     99.4%
u_quad_buffer        894     11     98.8%
u_release            8,238   43     99.5%
u_scoreboard         26,630  2,312  92.0%
===================  ======  =====  ======

The hand-off of ``qdu_s`` stands in ``build/qdu_s`` after ``make
PART=qdu_s signoff-part``, or ``make release``, under the cell name
``qdu_s`` (section Hand-off views):

=============================  ==================================================
Item                           Where
=============================  ==================================================
GDS, LEF, Liberty (SS, TT,     ``build/qdu_s/views/qdu_s.gds``, ``qdu_s.lef``,
FF), netlist, SPEF             ``qdu_s_ss.lib``, ``qdu_s_tt.lib``,
                               ``qdu_s_ff.lib``, ``qdu_s.v``, ``qdu_s.spef``
Constraint views               ``build/qdu_s/views/qdu_s_func.sdc``,
                               ``qdu_s_shift.sdc``, ``qdu_s.sdc``
Sign-off timing, worst paths   ``build/signoff/qdu_s/timing/MODE/CORNER/``
                               (``setup.rpt``, ``hold.rpt``)
Vt mix by unit                 the table above, ``scripts/vt_mix.tcl``
Pin order                      ``doc/qdu_s_pin_order.txt``
Pictures                       ``doc/qdu_s_layout.png``, ``doc/qdu_s_floorplan.png``,
                               ``doc/qdu_s_congestion.png``
Run records                    ``runs/15-release-4.0-first-pass.rst``,
                               ``runs/16-release-4.0-closure.rst``, the ``qdu_s``
                               rows of ``runs/signoff.csv``
=============================  ==================================================

Against ``qdu`` the part differs in outline (21% more die, 1.49:1 in place
of 1.48:1 on a taller and wider rectangle), in its macros (21 in place of
13, with 48 mW of stated macro power against 32 mW) and in power and IR
drop. It needs the quad buffer's read data to hold across writes and idle
cycles (section Quad buffer read data). Its scattered rate is 2.981 quads a
cycle on the design's bench in run 48, against 0.818 for ``qdu``. Release
4.0's bank bench gave 2.858 to 3.028 over seeds 1 to 20 (runs 36 to 40),
which run 48 did not repeat.

STATUS
======

STATUS[24:16] counts every warp ID that has been opened since the last core
reset and whose grant has not been taken at the grant port, 0 to 256. It
reads 0 from the end of a core reset until the first warp opens, and an APB
reset does not touch it. The field lags the ports within the bounds that
the interface gives under Registers and is exact at idle, where it equals
WARPS_OUT less GRANTS modulo 512. Software that waits for the field to
reach 0 before it writes TIMEOUT or stops the core clock sees the block
drained only when no grant waits.
Release 1.1 and earlier counted only the IDs from the oldest warp whose
grant was not decided to the newest opened, so they left out IDs whose
grants waited at the grant port. The Kythira-QDU interface, section
Registers, is the reference.

Limits the partners keep
========================

- The shader array sends a completion only while it holds a credit. It
  starts with four after each core reset and sends one completion per warp,
  after taking both beats of that warp.
- The rasterizer numbers tags for each cluster on its own, one more for
  every primitive that sends the cluster a covered quad. The block needs
  each covered quad's tag to equal the last one or lie 1 to 2047 ahead
  of it, modulo 4096 (the Kythira-QDU interface, section Quad input).
- The shader array lets a quad with its ``warp_wait`` bit set access its
  pixels only after it has taken the grant of every warp received before
  that quad's warp, and completes a warp only after all of the warp's
  pixel accesses have finished (section Pixel access of the same document).
- The block's ``core_rst_n`` is the cluster's core reset, which also resets
  the rasterizer and the shader array, so that no warp sent before a reset
  completes after it.
- The APB master abandons an access on its own reset and accepts any number
  of wait states.

The shader array may hold any number of warps and keep ``grant_ready`` low
for any time. A warp ID opens again only after its grant has been taken, and
with all 256 IDs held no warp leaves until a grant is taken. The block
cannot see whether the partners keep the rules above, so pixel order rests
on them.

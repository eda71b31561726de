=============================
Kythira-QDU integration notes
=============================

Kythira-QDU is the fragment quad dispatcher of one graphics cluster, and the
GPU carries eight of them. It is a hard block, ``qdu``, closed flat on ASAP7
with RVT and LVT cells only. Quads enter from the rasterizer on its west edge,
warps leave for the shader-core array and completions and grants cross on its
east edge, and the APB link, clocks, resets and scan sit on its north edge.

Every figure in these notes comes from run 22, ``make signoff`` with the
record written (see ``runs/``), which gave ``SIGNOFF PASS`` at both levels.
The block is handed over as the level ``qdu_eco1``, the layout of release
1.2: the base layout ``qdu`` with spare cells in its base layers, and a
metal-only ECO on them that changes STATUS[24:16] (section STATUS in release
1.2 below). Function, pins, outline and power grid are release 1.0's
otherwise. The timing, power and IR-drop figures rest on the memories'
typical-only views, so they are estimates wherever a path or a current
passes through a memory.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    220.536 x 149.040 um (32,869 um2), origin at the
                       south-west corner
Core                   216.216 x 144.720 um, 2.16 um inside the die on each side
Macros                 4 ``fakeram7_64x256``, 8 ``fakeregfile_128x64``, 1
                       ``fakeram_256x128``
Cells                  48,570 placed standard cells, 792 of them spare cells
                       in 36 groups, 54.6% of the core with the macros and
                       taps
Supplies               ``VDD`` 0.7 V nominal (0.63 V at SS) and ``VSS``, on M9
Layers                 signals M1 to M7, M8 and M9 supply only
=====================  ==========================================================

Clocks and resets
=================

============== ==============================================================
Pin            Use
============== ==============================================================
``core_clk``   Core clock, 800 MHz in functional mode, 100 MHz in scan shift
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
south edge has no signal pin. The floorplan script writes the full pin order, with each pin's layer and
position, to ``build/qdu/pin_order.txt``, and ``make pin-order`` copies it to
``doc/pin_order.txt``, where the order of the signed-off layout is kept. Each line gives the edge, the
layer, the position in um and the port, with west and east positions
measured from the south end and north positions from the west end. Pins
alternate between M4 and M6 on the west and east edges and between M5 and
M7 on the north edge.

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

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide in
pairs every 43.2 um, extended to the block edge. M8 and M9 carry power only,
and signals stay on M2 to M7. The static IR drop within the block is
2.71% (19.0 mV) at SS, fed with ideal supplies at the M9 strap shapes,
against a limit of 3% a rail. The limit counts from the cluster's bumps, so
the cluster keeps at most 0.29% (1.8 mV at 0.63 V) for its own
grid above the M9 pins. The figure is an estimate, because each memory's
current is what its typical Liberty view gives on the workload plus the
stated 4, 3 or 2 mW for a warp table, buffer or scoreboard macro.

Timing
======

The sign-off command timed the routed layout with its own extraction, 5%
OCV, 35 ps of setup and 8 ps of hold uncertainty, one corner a session. The
worst slack in ps, over every path of the mode:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +66.6       +32.6
func     TT      +274.0      +17.9
func     FF      +345.1      +8.5
shift    SS      +6,343.2    +32.6
shift    TT      +6,548.8    +17.9
shift    FF      +6,663.7    +8.5
=======  ======  ==========  ==========

The functional mode runs ``core_clk`` at 800 MHz and ``apb_clk`` at 100 MHz,
and the shift mode both at 100 MHz. SS is 0.63 V and 100 C, TT 0.70 V and 25
C, FF 0.77 V and 0 C. Paths through the memories use their typical view with
a 10% derate, so they are estimates. The core clock reaches the registers
189 ps after the pin at SS and 109 ps at FF, with 13 ps of skew.
The port registers of the four core links are clocked at means of 201 to
204 ps after the pin at SS and 116 to 118 ps at FF, each within 12.4 ps of
its link's mean at SS and 11.6 ps at FF, and the APB registers at 60.5 ps at
SS (``scripts/clock_report.tcl``). The cluster balances the partners'
registers to those arrivals. The ECO's new paths end at the status
register and keep +77.7 ps of setup at SS and +91.7 ps of hold at FF; the
release record, ``runs/11-release-1.2.rst``, gives them and the timing of
the base beside the ECO's.

Threshold voltage and power
===========================

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Vt mix                 46,477 RVT (95.7%), 2,093 LVT, 0 SLVT
                       standard cells, the spare cells (all RVT) included;
                       fill and taps left out. 478 of the LVT cells drive
                       the clock tree (its buffers and gates)
Power on the workload  93.5 mW at TT, estimate: memories 74.9, registers 9.1,
                       logic 5.7 and clock tree 3.8 mW; leakage 1.68 mW of
                       the total
=====================  ==========================================================

The workload is ``+test=workload``, four quads a cycle with no overlap. The
release 1.2 bench also reads STATUS every four APB cycles, which lengthens
the run from 4,036 to 4,153 ns, so its average power is not comparable with
release 1.1's 94.4 mW (its energy rose from 381.5 to 388.3 nJ). The
memories' 74.9 mW is the sum of two parts. The sign-off command's power
analysis gives each memory what its typical Liberty view yields on the
workload's activity, 42.9 mW for the 13 memories (nearly all of it
internal power of their clock and access arcs, with 1.7 mW of Liberty
leakage), and adds the static power that the specification states
for each memory, 4 mW for the warp table, 3 mW for each quad buffer bank and
2 mW for each scoreboard bank, 32 mW in all. Neither part is a measured
figure. Release 1.0's notes gave the memories' power as the stated static
power alone, which was wrong.

Latency
=======

Latencies are counted in core cycles from the port register at one edge to
the port register at the other, with every partner ready.

===============================================  =======  ==========
Case                                             Cycles   Limit
===============================================  =======  ==========
Fill, warp from consecutive groups               6        8
Fill, warp from groups n and n+2 (one pair)      7        8
Fill, the warp queued behind a one-pair warp     9        none, contention
Completion to grant, warp without wait           3        7
===============================================  =======  ==========

A one-pair warp whose input pauses for one cycle takes 8. The queued warp
takes up to 10 with pauses, so the rasterizer's queue for this cluster must
cover 10 cycles of fill latency in that case. A waiting warp is granted
with the same latency once every older warp has been granted, and a chain of
waiting warps is granted one every three cycles.

Hand-off views
==============

The views of release 1.2 are the ECO level's. ``make gds views
LEVEL=qdu_eco1`` builds them after ``make eco1``, which runs synthesis, the
base's layout stages and the ECO script first; without ``LEVEL`` the same
targets build the base's views under ``build/qdu``. The timing models are
written one corner a session from the routed database and its extracted
parasitics, and the constraint views one mode a session. ``make check-views`` reads the views back, and
``make signoff`` runs it after the sign-off command.

===============  ==========================================  =============  ======================================
View             File                                        Make target    Read back with
===============  ==========================================  =============  ======================================
GDS              ``build/qdu_eco1/6_final.gds``              ``gds``        the sign-off command's DRC and LVS
LEF (abstract)   ``build/qdu_eco1/views/qdu.lef``            ``views``      ``check-views``: size and pins
                                                                            against the routed DEF
Liberty          ``build/qdu_eco1/views/qdu_ss.lib``,        ``views``      ``check-views``: read, with every
                 ``qdu_tt.lib``, ``qdu_ff.lib``                             port as a pin
Netlist          ``build/qdu_eco1/6_final.v``                ``final``      the sign-off command's equivalence,
                                                                            gate-level bench runs and LVS
SPEF             ``build/qdu_eco1/6_final.spef``             ``final``      ``check-views``, with both SDC views;
                                                                            the sign-off command extracts its own
SDC, functional  ``build/qdu_eco1/views/qdu_func.sdc``       ``views``      ``check-views``: same worst setup,
                                                                            hold and TNS as the constraints
SDC, shift       ``build/qdu_eco1/views/qdu_shift.sdc``      ``views``      ``check-views``, as the functional one
SDC, models      ``build/qdu_eco1/views/qdu.sdc``            ``views``      not read back
===============  ==========================================  =============  ======================================

The two mode views are written from the routed database and stand alone:
they source no other file and name no file outside the view. The models'
SDC is the functional constraints without their boundary driving cell, the
form that the timing models were written from, so that the cluster's own
drivers count instead. The constraints by mode stand in ``constraints/``.
They assume these external delays on each link's own clock: 500 ps on the
quad input, 625 ps on the warp output and the completion input, 560 ps on
the grant output and 4.0 ns each way on the APB link.

STATUS in release 1.2
=====================

From release 1.2, STATUS[24:16] counts every warp ID that has been opened
since the last core reset and whose grant has not been taken at the grant
port, 0 to 256. Releases 1.0 and 1.1 read the IDs from the oldest warp whose
grant was not decided to the newest opened: they left out IDs whose grants
waited at the grant port (256 warps held with five grants waiting read 251)
and counted an ID granted ahead of an older warp until every older warp had
been decided. Software that waits for the field to reach 0 before it writes
TIMEOUT or stops the core clock now sees the block drained only when no
grant waits. The field follows the ports by a few core cycles and is exact
at idle, where it equals WARPS_OUT less GRANTS modulo 512; the Kythira-QDU
interface, section Registers, gives the lags and the behaviour around each
reset. No other register or port changed.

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

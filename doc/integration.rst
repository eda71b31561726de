=============================
Kythira-QDU integration notes
=============================

Kythira-QDU is the fragment quad dispatcher of one graphics cluster, and the
GPU carries eight of them. It is a hard block, ``qdu``, closed flat on ASAP7
with RVT and LVT cells only. Quads enter from the rasterizer on its west edge,
warps leave for the shader-core array and completions and grants cross on its
east edge, and the APB link, clocks, resets and scan sit on its north edge.

Every figure in these notes comes from a run recorded in ``runs/``, and a
figure that no run has made yet is not given. In the first full layout run
the core is 215.2 x 142.6 um and the die 219.5 x 146.9 um, with 13 SRAM
macros and 40,850 cells from synthesis. The block is not yet signed off, and
``signoff/pending`` lists each check that is still open. Timing, power and
IR-drop figures for the cluster follow from the sign-off run.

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

The floorplan script writes the full pin order, with each pin's layer and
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
and signals stay on M2 to M7. The static IR-drop limit of 3% a rail counts
from the M9 pins down, so the cluster must keep its own share of the drop
above them.

Hand-off views
==============

``make gds views`` builds every view from a checkout, running synthesis and
the layout stages first. The Liberty models are written one corner a session from the routed
database and its extracted parasitics.

===============  ==========================================  =============
View             File                                        Make target
===============  ==========================================  =============
GDS              ``build/qdu/6_final.gds``                   ``gds``
LEF (abstract)   ``build/qdu/views/qdu.lef``                 ``views``
Liberty          ``build/qdu/views/qdu_ss.lib``,             ``views``
                 ``qdu_tt.lib``, ``qdu_ff.lib``
Netlist          ``build/qdu/6_final.v``                     ``final``
SPEF             ``build/qdu/6_final.spef``                  ``final``
SDC              ``build/qdu/views/qdu.sdc``                 ``views``
===============  ==========================================  =============

The SDC is the functional constraints without their boundary driving cell,
so that the cluster's own drivers count instead. ``make views`` also writes
each mode's full constraints from the routed database as a standalone view,
``build/qdu/views/qdu_func.sdc`` and ``qdu_shift.sdc``. The constraints by mode
(functional and scan shift) stand in ``constraints/``. They assume these
external delays on each link's own clock: 500 ps on the quad input, 625 ps on
the warp output and the completion input, 560 ps on the grant output and
4.0 ns each way on the APB link.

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

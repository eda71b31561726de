Floorplan
=========

The block is a rectangle of about 3:2 with its long side running west to east. Quads
enter on the west edge, warps leave and completions and grants cross on the east edge,
and the APB link, clocks, resets and scan pins sit on the north edge. The quad buffer
forms a row of macros along the south edge and the scoreboard a row along the north
edge. Between them a logic band about 60 um tall carries both 512-bit buses from west
to east. The floorplan stage (``flow/floorplan.tcl``) computes every position below
from the outline and the macro sizes, and finds macros and ports by query.
The compact derivative ``qdu_c`` keeps this arrangement on a shorter outline
of its own (section Compact derivative).

.. image:: floorplan.png
   :width: 100%
   :alt: Floorplan of qdu with its macros, cell area, pins and M9 straps

The picture shows the routed layout of run 22, the layout of release 1.2,
without its signal wiring. Release 2.0 keeps its outline and signal pin
order. ``make picture`` draws the picture from ``build/qdu/6_final.def`` with
``flow/floorplan_picture.py`` into ``build/qdu/floorplan.png``, and ``make
doc-pictures`` copies it here. Each macro carries its instance name, and each
group of pins is marked outside the edge that it sits on.

Outline
-------

The outline was set by 53% starting utilization of the netlist signed off in run 08:
the standard cells after scan insertion, the well taps and the 13 macros. The macro
area is fixed:

=================================  =====  =============  ==========
Macro                              Count  Size (um)      Area (um2)
=================================  =====  =============  ==========
fakeram7_64x256 (quad buffer)      4      33.25 x 46.80  6,224
fakeregfile_128x64 (scoreboard)    8      8.36 x 33.60   2,247
fakeram_256x128 (warp table)       1      16.72 x 84.00  1,404
Total                              13                    9,876
=================================  =====  =============  ==========

The taps take their width (0.108 um) per 25 um of each row, about 0.43% of the core.
The core area was therefore the cell area plus 9,876 um2, divided by 0.53 less 0.0043,
with the row count rounded to a multiple of eight (2.16 um), so that the core height is
a whole number of M4 tracks and the north macros keep their pins on track. That gave
4,004 sites by 536 rows, a core of 216.216 x 144.720 um and a die of 220.536 x 149.040
um (32,869 um2), 2.16 um larger than the core on each side.

From the RTL freeze on, the outline is held at that size, since the die area is a
limit of the specification (32,200 to 33,200 um2). A new netlist now changes the
utilization, which the floorplan stage records and ``scripts/check_floorplan.tcl``
reports, and the outline stays. The run records give the utilization of each run.

Macro rows and channels
-----------------------

Every macro has its signal pins on its west edge on M4 and blocks M1 to M4. A macro
placed ``MY`` has its pins on its east edge. Each pair is placed ``MY`` then ``R0``
from west to east, so that both pin edges face one channel between them.

The quad buffer banks 0 and 1 form the first pair, flush with the west and south core
edges, and banks 2 and 3 the second. Each quad buffer channel is 20 um wide. The warp
table stands south-east, ``MY``, with its pins facing east into a column of at least
20 um that holds the release unit and the east port registers. Spare width opens a
gap between the pairs and before the table once it gives two gaps of 16.2 um or more.
Otherwise each of those two joints is as wide as the two 1 um keep-out halos, which
holds no row, and the rest widens the east column. Macros a few nanometres apart
break the metal spacing of their edge obstructions, which the router reported in
run 01. With the current netlist the joints are 2.0 um and the east column is
about 22 um wide.

The scoreboard forms four bank groups along the north edge, banks 2g and 2g+1 in group
g, each pair facing a 16.2 um channel that opens south to the band, where the group's
read-modify-write and bypass registers sit. Group 0 is flush with the west edge and
group 3 ends where the east column begins, and the groups are evenly spaced between,
with gaps of about 19 um. Every macro is flush with a core edge, faces another macro
across a joint that the halos cover, or leaves at least 14 um, since shorter rows
beside a macro get no tap.

Each scoreboard bank but the first is moved by less than 1.08 um so that its pin
edge lies at a set offset from the lines of the macro grid's 2.16 um M5 pitch
(1.03 um for an east bank, 0.8 um for a west bank). The register file's pins are
24 nm squares 48 nm from its M4 supply rails, and banks at some offsets left about
300 router shorts each at their pins. The offsets come from the runs recorded in
``runs/``, not from a reading of the macro's access points. Rows keep a 1 um
halo from every macro.

A soft placement blockage covers each channel, so that global placement keeps logic
at the channel mouths and leaves the channel for the pin wires. Legalization can still
put the hold and repair buffers of the macro pins there (about five an input, since
the fakeram inputs need 50 ps of hold).

Pins
----

Pins alternate between two layers on each edge, M4 and M6 on the west and east, M5
and M7 on the north, so that each layer sees twice the pin step. Each edge is a list of
groups, each group centred on its logic and pushed along where it would overlap its
neighbour. The stage writes the full order, with layer and position, to
``build/qdu/pin_order.txt`` for the cluster integrator.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order (west and east edges from south to north, north edge from west to east)
     - Step and span
   * - West
     - For each lane L from 0 to 3, ``quad_valid[L]`` and then ``quad_data`` bits 128L
       to 128L+127, and ``quad_ready`` last
     - 0.12 um, over the band
   * - East
     - ``grant_ready``, ``grant_valid``, ``grant_id[0:7]``, ``cmpl_credit``,
       ``cmpl_valid``, ``cmpl_id[0:7]``
     - 0.12 um, beside the release unit south of the band
   * - East
     - ``warp_ready``, ``warp_valid``, ``warp_last``, ``warp_id[0:7]``,
       ``warp_qvalid[0:3]``, ``warp_wait[0:3]``, ``warp_data[0:511]``
     - 0.12 um, over the band
   * - North
     - ``scan_in[c]`` and ``scan_out[c]`` above the strip of chain c (0 to 14), the
       APB group (``apb_clk``, ``apb_rst_n``, the APB signals, ``scan_in[15]``,
       ``scan_out[15]``) one strip west of the centre, and ``core_rst_n``,
       ``core_clk``, ``scan_mode`` and ``scan_en`` at the centre
     - 0.144 um

The core clock enters at the middle of the north edge, so the tree starts from the
centre of the block. Signals and pins use M2 to M7 (M1 holds only the cells' own
pins). M8 and M9 carry the supply alone.

Power grid
----------

========  ============  =========  ================================================
Layer     Width (um)    Pitch      Use
========  ============  =========  ================================================
M1, M2    0.018         row        rails along the cell rows
M5        0.12          5.4 um     core straps, joined to the rails
M6        0.288         5.4 um     core straps
M7        0.544         10.8 um    mesh
M8        1.6           10.8 um    mesh
M9        1.6           10.8 um    mesh, the block's supply pins
========  ============  =========  ================================================

Each pitch holds one VDD and one VSS strap. Over each macro a grid of its own
crosses the macro's M4 supply rails with M5 straps (0.12 um every 2.16 um),
collects them on M6 (0.288 um every 5.4 um) and carries up to two M7 pairs (0.544 um,
8 um apart) up to the M8 mesh. The core grid stops at a macro's outline, and a
scoreboard bank is narrower than the M7 pitch, so without the macros' own M7 straps
four scoreboard banks dropped 15% in an early analysis. The via arrays between M6 and
M8 use a cut pitch of 78 nm and those between M8 and M9 one of 114 nm, because the
default arrays break the cut spacing rules.

The memories draw most of the current. On the 1 GHz workload the block takes about
107.5 mW, 84.4 mW of it in the 13 macros. A scoreboard bank takes 6.7 mW (9.6 mA at
0.7 V) on 8.36 by 33.6 um. It carries one M7 strap of each net, and all that the bank
draws passes where that strap meets M8. The sign-off command gives M8 the same
0.401 ohm a square as M7, so a 1.6 um M8 strap has 0.25 ohm/um.

Release 1.2's grid ran M8 every 21.6 um and M9 every 43.2 um. A scoreboard bank's M7
strap then met two M8 straps of its net, and the nearest M9 strap of that net could
lie 21.6 um away along M8. On release 1.2's routed layout the 1 GHz workload dropped
3.05% (21.4 mV) on VSS and 3.01% on VDD, both at scoreboard banks, against the limit
of 3%. We repeated the sign-off command's analysis with one group of layers made
nearly ideal. Without the resistance of M8 and its vias to M9 the worst drop fell to
8.5 mV on VSS, so M8 held about two thirds of it. An ideal M7 gave 14.8 mV, ideal M5
and M6 12.3 mV, and ideal M1 to M4 17.7 mV.

M8 and M9 carry no signals, so from release 2.0 both repeat at the M7 pitch of
10.8 um, with the strap widths and cut pitches unchanged. A scoreboard bank meets
three M8 straps of each net, and no point lies more than 5.4 um of M8 from an M9
strap of its net. The denser M8 gives most of the gain. Each row below is the 1 GHz
workload on release 1.2's routed layout with its M8 and M9 straps rebuilt. The first
and last rows are sign-off runs, and the others repeat its solver with the same
instance powers.

========  ========  ======  ======
M8 pitch  M9 pitch  VDD     VSS
========  ========  ======  ======
21.6 um   43.2 um   3.01%   3.05%
21.6 um   21.6 um   2.96%   2.69%
10.8 um   43.2 um   2.07%   2.11%
10.8 um   21.6 um   2.04%   1.89%
10.8 um   10.8 um   1.43%   1.24%
========  ========  ======  ======

=========  ========  ====================  ===================
Grade      Power     Release 1.2's grid    This grid
=========  ========  ====================  ===================
800 MHz    93.5 mW   2.66% (18.6 mV)       1.25% (8.7 mV)
1 GHz      107.5 mW  3.05% (21.4 mV)       1.43% (10.0 mV)
=========  ========  ====================  ===================

The worst point is now scoreboard bank 0 in the north-west corner, which has no M9
strap to its west. Its 10 mV is spread over the layers: making M8, M7, M5 and M6, or
M1 to M4 ideal removes 3.3, 2.6, 2.9 and 1.3 mV. The straps on M7 and below are
release 1.2's, so the grid takes no signal track. A few M7 strap ends at the edges of
the macro rows move by up to 1.4 um to meet the new M8 straps. The drop is static, at
the typical corner (0.7 V), fed with ideal supplies along the M9 straps. It is an
estimate, because the memories' power comes from their typical-only views plus 4 mW
for the table, 3 mW for each quad buffer bank and 2 mW for each scoreboard bank. The
margin below the limit covers the power that later timing repair adds and the
cluster's share of the drop above the M9 pins. The release 2.0 run record gives the
drop of the released layout.

Scan chains
-----------

The floorplan stage swaps each plain flop for the scan flop of the same clock edge
and drive (``DFFHQNx1`` to ``SDFHx1`` and so on) and ties its scan enable to
``scan_en``. The design has no flop with an asynchronous reset, so this takes every
flop, the two stages of each reset synchronizer included. After a first global
placement the placement stage (``flow/place.tcl``) stitches 16 chains by location:

- Chains 0 to 14 hold the core-domain flops, cut into 15 equal parts by x. Each chain
  runs south down the west half of its strip and back north up the east half, so it
  starts and ends near its pins on the north edge.
- Chain 15 holds the APB-domain flops on their own, so no chain crosses a clock and no
  lockup latch is needed.
- Each synchronizer first stage, that of a reset synchronizer too, goes into its
  chain just ahead of its own second stage, so that no chain ends on it and the shift
  path repeats the synchronizer's path.
- ``scan_en`` drives a buffer tree built by location, with groups of at most 24 loads
  per buffer and the port driving eight buffers or fewer.

With the trial netlist the core chains hold 585 or 586 flops each and the APB chain
83. The tree has 546 buffers on three levels.

Once the clock tree is built, the clock tree stage (``flow/scan_order.tcl``) orders
each chain again by clock arrival. A chain keeps its flops, its first and its last
flop; the flops between them go latest clock first, in bins of 5 ps of arrival at SS,
and by location within a bin, alternating south and north. A shift path then runs
from a later or equal clock to an earlier one except within a bin, so it needs no hold
delay cells; in release 1.0 scan inputs took 2,242 of the 3,499 hold cells. A
synchronizer's first stage stays just ahead of its second stage, buffers and
inverter pairs that the placement's repair had put on a chain's link are dropped
from it, and a chain whose traced length differs from the placement stage's report
stops the stage. ``runs/10-release-1.1.rst`` gives the figures.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a functional fix
after release can be made in metal only. Release 1.2 made its STATUS change on
them. Release 2.0 builds that change from the RTL and keeps the spare cells, on
the same lattice, for the next metal change. The changes that we expect on this
block are counts, compares and selects on registers that already exist: IDs and
ring pointers are 9 bits wide, and the status and counter registers sit in the
configuration unit. A group is sized for that work, with buffers and a delay
cell to mend slew and hold on the new wires, since a metal-only change can use
no other cells:

======================  =====  ==========================================
Cell                    Count  For
======================  =====  ==========================================
``INVx2``               3      senses, and repeaters on long operand wires
``NAND2xp5``            2      compare and carry terms
``NOR2xp67``            2      compare terms, synchronous reset gates
``XOR2xp5``             1      sums and compares
``XNOR2xp5``            1      sums and compares
``AOI21xp5``            1      carry and enable terms
``OAI21xp5``            1      carry and enable terms
``AOI22xp5``            1      two-way select with an inverted output
``AO22x1``              1      two-way select (the kit has no 2:1 mux)
``HAxp5``               1      counter bits
``FAx1``                4      adder and counter bits
``BUFx2``               2      repeaters and slew repair
``HB1xp67``             1      hold repair
``TIELOx1``             1      ties every input of the group low
======================  =====  ==========================================

Four full adders a group is more than a plain mix would hold. In the first
trial of the release 1.2 ECO, with two full adders a group, the 9-bit
difference spread its carry chain over five groups and missed setup at SS by
237 ps; with four, the seven stages take two neighbouring groups
(``runs/11-release-1.2.rst``).

The groups stand on a lattice of 27.0 x 24.12 um, eight columns by six rows
over the 216.2 x 144.7 um core, so that no point of a lattice cell is more than
18.1 um from its centre. Each lattice cell that holds standard-cell area (the
row segments outside the channels' soft blockages) gets one group at the point
of that area nearest its centre. A point of the standard-cell area left more
than 20 um from every group would get a group of its own; with this floorplan
there is none, and the farthest point, sampled every 2 um along every fourth
row, lies 18.4 um from a group. Three more groups stand at the placed centres of
the configuration and status unit, the release unit and the dispatch stage,
which a register change most likely touches. That makes 36 groups of 22 cells,
792 cells in all (about 1.6% of the placed cells).

The placement stage adds them (``flow/spares.tcl``) once the cells are legally
placed, before the clock tree. It finds the rows, channels and anchors by query,
and each cell of a group takes the free sites nearest its anchor within eight
rows; no group spreads more than 2.4 um from its anchor. Every input is tied to
the group's tie cell and no output is connected. The cells are locked and
dont_touch, so the clock tree and the repairs work around them and neither size
nor remove them, and ``reports/spares.rpt`` lists the groups. The scan reorder
after the clock tree removes buffers that drive nothing, and it skips
dont_touch cells for this reason. The sign-off command's structure and
equivalence checks and the equivalence proof in CI accept the unconnected
outputs without an entry. There are no spare flops: a flop would add a sink to
the clock tree, which a metal-only change keeps as it is, and it would need a
place in a scan chain.

Placement and its checks
------------------------

Global placement runs at a target density of 0.60 with signals on M2 to M7, first
plainly for the chain order, then incrementally, timing-driven and routability-driven.
Every port that switches gets a buffer beside its pin. Those of the quad inputs are the
largest delay cell, ``HB4xp67``, since a quad input has no minimum delay and its
register needs 15 to 30 ps of hold delay at FF; release 1.0 used a buffer there and
added one to three hold cells behind it.
Design repair, legalization, an annealing pass and a second repair follow. With the
trial netlist, placement took under a minute on eight threads. At SS at the 800 MHz
period, with 35 ps of setup uncertainty and the 5% derate, the worst setup slack was
+89 ps with ideal clocks. The worst paths were the dispatch's ``warp_data`` registers behind the
``flight_tag`` and ``read_pair`` selects. Global routing of that placement gave no
overflow. The tightest spot was at the pin edge of quad buffer bank 1, and the slack
with routed wire estimates fell to -74 ps (-504 ps in all). The clock tree stage repairs
setup timing.

``scripts/check_floorplan.tcl`` holds each part's placed design and the flow's
settings to the floorplan and scan targets. It takes the part from ``PART``,
as make sets it (``qdu`` when unset), and judges the outline by part. For
``qdu`` it holds release 2.0's core of 216.216 x 144.720 um at about 3:2. For
``qdu_c`` the core must have release 2.0's width, a height of whole eight-row
blocks and its long side west to east, and the die must be at most 28,000 um2.
The other rules are common to both parts: macro keep-outs and overlaps, a tap
cell in every row segment, macro orientation, pin sides and layers, the 16
chains traced port to port through any repair buffers, each within one clock
and none ending on a synchronizer stage, and the routing layers. The keep-out
rule looks at a macro's west and east sides only (flush with the core edge, a
joint under both halos, or at least 14 um). The rows in a gap north or south
of a macro take their length from what lies west and east of them, so the taps
rule judges those rows directly, in place of the former rule on north and
south gaps. The derivative's joint of 3.36 um above the warp table would have
failed that rule, although its rows run the full width of the core and hold
taps. The check also reports the utilization recorded at the floorplan and the
placed utilization. CI runs it with the router on each part's ``3_place.odb``.
On run 29 it passed for ``qdu_c``, with a die of 27,628.8 um2 and 1,844 row
segments, each with a tap. Given the floorplan database instead, which has no
chains yet, it fails, and that is the quickest way to see it fail: run the
same command with ``PLACED_DB=build/qdu/2_floorplan.odb`` in the environment,
beside ``PART``, ``RESULTS_DIR``, ``FLOW_DIR``, ``PLATFORM_DIR`` and
``SDC_FUNC`` as the make flow sets them.

Compact derivative
------------------

The compact derivative ``qdu_c`` is a second layout of the same RTL for the
GPU's cost-down part, synthesized separately and closed at 800 MHz on a
smaller outline. It keeps release 2.0's macro arrangement, channels, signal
pin order and power grid, and only the core height changes. Its floorplan,
grid and settings are ``flow/qdu_c/floorplan.tcl``, ``flow/qdu_c/pdn.tcl`` and
``flow/qdu_c/settings.tcl``. Only the build in ``build/qdu_c`` reads them, and
release 2.0's layout does not move. ``make PART=qdu_c`` with a layout target
builds it. Run 29 is its first layout, and the figures in this section come
from run 29 unless the text names another source. Run 30 signed off the same
layout, and ``make PART=qdu_c doc-pictures`` drew it:

.. image:: qdu_c_floorplan.png
   :width: 100%
   :alt: Floorplan of qdu_c with its macros, cell area, spare groups, pins and M9 straps

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The south macro row sets the width. It holds the two quad buffer pairs with
their channels and the warp table, and the east column follows it. The joints
between the pairs and before the table are the two 1 um keep-out halos,
rounded up to whole sites, as in release 2.0.

=================================================  ==========
South row, as placed in run 29                     Width (um)
=================================================  ==========
Quad buffer banks, 4 x 33.25                       133.000
Quad buffer channels, 2 x 19.994                   39.988
Joints, 2 x 2.066                                  4.132
Warp table                                         16.720
East column, at least                              19.980
Needed                                             213.820
Core, 4,004 sites of 0.054 um (release 2.0's)      216.216
=================================================  ==========

The core keeps release 2.0's width, and the 2.4 um to spare widen the east
column to 22.4 um (from 196.0 um to the core's east edge). A core narrower by
those 2.4 um would save about 300 um2 of die, all of it from the east column.
That column holds the release unit and the east port buffers and is already
the fullest region (section Cell area by region), and at 20 um its rows north
of the band would hold about 72% instead of 64.4%. At 4,004 sites each macro
and each north pin keeps release 2.0's position, the scoreboard banks keep the
pin offsets that the earlier routing runs found free of shorts (section Macro
rows and channels), and both buses stay as long as in release 2.0.

The height comes from the east end, where the warp table stands on the south
edge under the east bank of scoreboard group 3. The table and the scoreboard
row must stack with both halos between them. The core height is a whole number
of eight-row blocks (2.16 um, or 45 M4 tracks), as in release 2.0, so that the
north macros keep their pins on track.

=================================================  ===========
Stack at the east end                              Height (um)
=================================================  ===========
Warp table, flush with the south edge              84.00
Halo of the table                                  1.00
Halo of the scoreboard row                         1.00
Scoreboard bank, flush with the north edge         33.60
Needed                                             119.60
55 blocks of eight rows                            118.80
56 blocks of eight rows (448 rows)                 120.96
=================================================  ===========

Fifty-five blocks fall 0.8 um short, which makes 448 rows the least height.
The table's top edge then lies at 86.16 um and the scoreboard row's south edge
at 89.52 um, a joint of 3.36 um. The four rows that fit between the two halos
run the full width of the core and carry taps. The band between the macro rows
runs from 48.96 to 89.52 um, 40.56 um tall against release 2.0's 64.32 um.

With the usual margin of 2.16 um (eight rows) on each side, the core of
216.216 x 120.960 um gives a die of 220.536 x 125.280 um, or 27,628.8 um2. The
specification's bound for this part is a die of at most 28,000 um2 with its
long side west to east, in place of the 3:2 shape and the 53% starting
utilization that bind ``qdu``. The die meets it with 371 um2 to spare and is
16% smaller than release 2.0's 32,869 um2. A 3:2 outline cannot hold this
macro row below about 32,000 um2, since a 213.8 um wide core would need about
142.5 um of height.

=======================================  =================  =================
Figure                                   Release 2.0        ``qdu_c``, run 29
=======================================  =================  =================
Core (um)                                216.216 x 144.720  216.216 x 120.960
Rows                                     536                448
Die (um)                                 220.536 x 149.040  220.536 x 125.280
Die area (um2)                           32,869             27,629
Band between the macro rows (um)         64.32              40.56
Utilization at the floorplan             53.7%              63.6%
Utilization after placement              55.0%              65.2%
Placement target density                 0.60               0.66
=======================================  =================  =================

Utilization counts cells, taps and macros over the core. Release 2.0's
utilization comes from its netlist closed for 1 GHz, which has about 130 um2
more standard cells than the derivative's (53.0% when run 08 set the outline).

Cell area by region
~~~~~~~~~~~~~~~~~~~

``scripts/region_area.tcl`` measures the placed standard-cell area, without
taps, fill and spare cells, by region and by unit. It finds the macros by
query and derives the regions from their positions:

=====================  =====================================================
Region                 Extent
=====================  =====================================================
Band west              the band from the core's west edge to scoreboard
                       bank 2 (55.08 um)
Band middle            the band from scoreboard bank 2 to bank 4 (109.08 um)
Band east              the band from scoreboard bank 4 to the east column,
                       with the rows over the warp table
North row              the rows between the scoreboard groups
East column north      the east column from the band's south edge up
East column south      the east column beside the warp table
Channels               the six channels between the banks of a pair
=====================  =====================================================

The budget is the row area of a region at the placement target density of
0.66. Density is the placed cell area over the row area.

=================  =========  ========  =======  =======  =================
Region             Rows       Budget    Placed   Density  Release 2.0
                   (um2)      (um2)     (um2)             placed (density)
=================  =========  ========  =======  =======  =================
Band west          2,077      1,371     1,295    62.3%    1,366 (40.9%)
Band middle        2,101      1,386     1,261    60.0%    1,436 (42.5%)
Band east          2,735      1,805     1,675    61.3%    2,396 (49.9%)
North row          1,924      1,270     1,094    56.9%    604 (31.4%)
East column north  1,609      1,062     1,036    64.4%    925 (43.2%)
East column south  1,002      661       539      53.8%    308 (30.7%)
Outside channels   11,447     7,555     6,900    60.3%    7,035 (42.4%)
Channels           3,500      none      75       2.1%     66 (1.9%)
=================  =========  ========  =======  =======  =================

The units that the placement put in each region are these, with their placed
area in um2:

=================  ===========================================================
Region             Largest units in run 29
=================  ===========================================================
Band west          input stage 995, scoreboard 156, quad buffer 54
Band middle        scoreboard 962, input stage 171, dispatch 77
Band east          dispatch 629, packer 553, release 312
North row          scoreboard 650, configuration and status 208, packer 101
East column north  release 771, dispatch 107, port buffers 67
East column south  dispatch 498, port buffers 22, release 14
Channels           dispatch 38, scoreboard 35
=================  ===========================================================

The input stage sits west and the scoreboard's pipelines in the middle of the
band and between the groups, next to the channel mouths. The packer, dispatch
and release sit east. All regions stay under the budget, and the east column
north of the band's south edge, which holds the release unit, is the fullest
at 64.4%. The band lost 40% of its rows against release 2.0 (6,912 against
11,518 um2). The placer took up the difference between the scoreboard groups,
where the cells grew from 604 to 1,094 um2, and in the east column beside the
warp table (308 to 539 um2). The taps (122 um2) and the spare cells (82 um2)
take a further 1.8% of the rows outside the channels. The channels hold only
the hold and repair buffers that legalization puts at the macro pins.

=====================================  ==========  ===========
Unit                                   Run 29      Release 2.0
                                       (um2)       (um2)
=====================================  ==========  ===========
Scoreboard (``u_scoreboard``)          2,005.9     2,057.0
Dispatch (``u_dispatch``)              1,371.4     1,425.1
Input stage (``u_input``)              1,218.5     1,231.9
Release (``u_release``)                1,115.1     1,113.8
Packer (``u_packer``)                  697.4       704.3
Configuration and status (``u_csr``)   212.6       216.0
Port buffers                           170.6       173.4
Quad buffer (``u_quad_buffer``)        81.2        77.5
APB interface (``u_apb``)              50.9        50.5
Scan enable tree and scan outputs      48.6        49.6
Reset synchronizers                    2.1         2.1
Total                                  6,974.4     7,101.1
=====================================  ==========  ===========

A cell counts with the unit in its instance name. Synthesis leaves most gates
without a hierarchical name, and such a gate counts with the unit of the first
named cell that its output reaches. Port buffers and the scan enable tree are
counted apart. Release 2.0's columns come from its placed database in
``build/qdu``, built by the same flow (its final DEF matches run 28's).

The script runs in the router as the layout stages do, with ``PLATFORM_DIR``,
``RESULTS_DIR`` and ``FLOW_DIR`` (and ``PART_DIR`` for the derivative) set as
make sets them. It reads ``3_place.odb`` from the results folder, or the
database that ``PLACED_DB`` names, prints the two tables and a total line, and
exits with an error when it cannot read the database. It is a measuring aid,
not a check.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Each signal pin stays on release 2.0's edge and at its place in release 2.0's
order along that edge, and the cluster's wiring to the block keeps its order.
Only the positions follow the new outline. ``scripts/check_frozen.py qdu_c``
holds the final DEF to the order of ``doc/pin_order.txt``. On run 29's final
DEF it found the 517 west, 551 east and 126 north pins in that order.
``make PART=qdu_c pin-order`` writes the derivative's list, with layer and
position, to ``doc/qdu_c_pin_order.txt`` for the cluster integrator.

The 517 quad pins (four lanes of a valid and 128 data bits, and
``quad_ready``) need more than the band. Between the halos of the corner
macros the band is 38.56 um tall, which takes 401 pins at 0.096 um. They
alternate between M4 and M6, and each layer sees one pin in 0.192 um (four M4
tracks or three M6 tracks). Beside the band, quad buffer bank 0 and scoreboard
bank 0 block M1 to M4. The other 116 pins therefore use M6 alone, which passes
over the macros. They sit on alternate M6 tracks (0.128 um), 58 below the band
and 58 above it.

============================  ====  ===============  =========  ======
Group (run 29)                Pins  Span (um)        Step (um)  Layers
============================  ====  ===============  =========  ======
West, beside quad buffer 0    58    42.54 to 49.83   0.128      M6
West, band                    401   50.04 to 88.44   0.096      M4, M6
West, beside scoreboard 0     58    88.62 to 95.91   0.128      M6
East, grants and completions  20    24.65 to 26.47   0.096      M4, M6
East, warps                   531   43.80 to 94.68   0.096      M4, M6
North                         126   9.30 to 211.24   0.144      M5, M7
============================  ====  ===============  =========  ======

Release 2.0 placed the west and east pins about 0.12 um apart, all within its
taller band. The east edge keeps its layers in the derivative. The warp group
(51 um) is taller than the band, but the east column holds no macro and M4
stays free along the whole edge. The north pins keep release 2.0's positions,
since the core width is the same.

West-to-east routing
~~~~~~~~~~~~~~~~~~~~

Both 512-bit buses cross the block from west to east. In ASAP7, M2, M4 and M6
run west to east, and M3, M5 and M7 north to south. The macros block M1 to M4,
so over a macro only M6 carries wires west to east, between the straps of the
macro's grid. The table counts the west-to-east tracks that a north-south cut
through quad buffer bank 0 and scoreboard bank 1 (x = 30 um) crosses on run
29's track grid. A cut through bank 2 and scoreboard bank 4 gives the same
counts. A track counts as under a strap where a wire on it would come within
the layer's spacing of a supply strap or rail.

===========================  ===========  =====  ======  ============  =====
Part of the cut              Height (um)  Layer  Tracks  Under straps  Free
===========================  ===========  =====  ======  ============  =====
Over the two macros          80.40        M6     1,256   180           1,076
Band                         40.56        M6     634     84            550
Band                         40.56        M4     845     0             845
Band                         40.56        M2     1,051   142 (rails)   909
M4 and M6                                                              2,471
All three layers                                                       3,380
===========================  ===========  =====  ======  ============  =====

M2 has seven tracks in each 0.27 um row, one of them on the supply rail. The
two buses need 1,024 tracks at the cut, 41% of the free M4 and M6 tracks (30%
with M2, which mostly serves the cells' pins). The band alone offers 1,395
free M4 and M6 tracks, which the buses would fill to 73% beside the logic of
the band. The buses therefore need the M6 tracks over the macros as well.

Global routing of run 29 left 189 gcell edges above the capacity that the
router keeps after its reduction by layer, each by one track. All of them
still had free tracks, so none was over its real track count. Release 2.0's
layout had 116 such edges at the same step. After the repair at the route
stage, the second global route left 184 edges, with at most three tracks on
one edge. Its congestion report (``build/qdu_c/reports/congestion.rpt``) lists
172 entries, 161 of them on west-to-east layers. Of these, 155 lie within 4 um
of the pin edges of quad buffer banks 1 and 2, over the macros' edges and up
their channels into the band to about 73 um. They gather at the banks' pins
rather than along the cut, and release 2.0's report shows the same two places
(87 of its 105 entries). Detailed routing of run 29 ended with no violations.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/qdu_c/pdn.tcl`` builds release 2.0's grid (section Power grid) with the
same layers, widths, pitches and via cut pitches, and the same grid over each
macro. Over the shorter core the M8 mesh has 11 straps of each net instead of
13. The M9 straps, which run north to south and form the supply pins, keep
their number (20 of each net) and their positions. The M6 straps take 84 of
the band's M6 tracks at the cut and 180 of those over the macros. They stay at
release 2.0's pitch while global routing leaves room for the buses, and the
straps over the macros are the ones to revisit if it does not, since the buses
can use only M6 there.

The workload is release 2.0's at 800 MHz, and the macro powers are the same.
On run 29's layout the sign-off run took 94.0 mW on the workload and found a
worst static drop of 1.12% (7.86 mV) on VDD and 1.23% (8.63 mV) on VSS, both at
scoreboard bank 0 in the north-west corner, against the specification's 3% a
rail. Release 2.0's layout drops 1.25% at the same place on its 93.5 mW, so the
shorter grid costs nothing measurable, and the M6 straps keep their pitch.

As for release 2.0, the memories' power comes from their typical-only views,
so the drop is an estimate.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 2.0's group of 22 cells and its count of 36
groups, 792 cells in all, so that a metal-only change made on one part finds
the same cells on the other. The lattice follows the shorter core
(``flow/qdu_c/settings.tcl``). It has ten columns and five rows of 21.6216 x
24.192 um, whose half diagonal is 16.2 um. Of the 50 lattice cells, 32 hold
standard-cell area and get a group, and the other 18 lie over macros and
channels. No sampled point was left beyond the 20 um reach, so no group was
added for cover. Groups at the placed centres of the configuration and status
unit, the release unit and the dispatch stage follow as in release 2.0, and a
fourth at the packer's centre brings the count to 36.

========================================  =====================  ===========================
Spare lattice                             Release 2.0            ``qdu_c``, run 29
========================================  =====================  ===========================
Core (um)                                 216.216 x 144.720      216.216 x 120.960
Lattice (um)                              8 x 6 of 27.0 x 24.12  10 x 5 of 21.6216 x 24.192
Half diagonal (um)                        18.1                   16.2
Groups on the lattice                     33                     32
Groups at unit centres                    3                      4 (``u_packer`` added)
Groups and cells                          36 and 792             36 and 792
Farthest sampled point from a group (um)  18.4                   16.1
========================================  =====================  ===========================

In run 29 no group spreads more than 4.0 um from its anchor
(``build/qdu_c/reports/spares.rpt``).

Sixteen-bank derivative
-----------------------

The derivative ``qdu_s`` holds the scoreboard in sixteen ``fakeregfile_64x64``
banks (8.36 x 28.00 um) in place of eight 128 x 64 banks (8.36 x 33.60 um). Its
floorplan, settings and spare lattice are ``flow/qdu_s/floorplan.tcl`` and
``flow/qdu_s/settings.tcl``, which only the build in ``build/qdu_s`` reads. It
takes release 2.0's grid from ``flow/pdn.tcl`` unchanged. The figures in this
section come from run 39, the derivative's first full layout on the frozen
RTL, unless the text names another source; run 44 is the released layout. ``make PART=qdu_s doc-pictures`` drew it:

.. image:: qdu_s_floorplan.png
   :width: 100%
   :alt: Floorplan of qdu_s with its two tiers of scoreboard banks, cell area, spare groups, pins and M9 straps

Outline of qdu_s
~~~~~~~~~~~~~~~~

The part's own synthesis sets the outline, as the specification's 53%
starting utilization and 3:2 shape ask. After the scan flops were swapped in,
the frozen RTL's netlist held 20,022.5 um2 of cells and macros (11,374 um2 of
macros and 8,648.3 um2 of cells, before taps). At 53% that asks for a core of
37,778 um2, and a 3:2 rectangle of that area is 238.05 um wide. The width is
rounded up to whole sites and the height up to whole blocks of eight rows, as
for the other parts, so that the macros keep their pins on the M4 tracks.
``flow/qdu_s/floorplan.tcl`` holds the result, 4,409 sites by 592 rows, so
that a later netlist changes the utilization and not the outline.

=================================================  =================
Outline, run 38                                    Figure
=================================================  =================
Cells and macros after the scan swap               20,022.5 um2
Core at 53%                                        37,778 um2
Core width, 4,409 sites of 0.054 um                238.086 um
Core height, 592 rows (74 blocks of eight)         159.840 um
Aspect                                             1.49:1
Die, with 2.16 um margins                          242.406 x 164.160 um
Die area                                           39,793.4 um2
Utilization at the floorplan, taps included        53.1%
=================================================  =================

The die is 21.1% larger than release 2.0's 32,869 um2, where the plan
expected 12 to 13%. The macros add 1,499 um2, but the synthesized netlist has
56,759 cells against 43,946 for ``qdu`` at 1 GHz and 42,160 for ``qdu_c``,
because every bank carries its own read-modify-write stage registers and the
registered claims, the job decode and the read-data selects grow with the
bank count. The cell area by unit is in the table under Cell area of qdu_s.
Run 36 took its outline from the first sixteen-bank netlist (4,401 sites, a
die of 39,722 um2), and run 38 from the frozen one.

Macro tiers and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The south row has release 2.0's positions: two quad buffer pairs with their
20 um channels and the warp table, placed from the west edge, so the east
column starts at 196.0 um as in release 2.0 and is 44.2 um wide. From run 43
the banks are mirrored by word, bank 0 beside bank 2 and bank 1 beside bank
3, where release 2.0 mirrors 0 beside 1 (section Quad buffer row of qdu_s). Every register
file has its pins on one side edge, so one channel can serve only the two
banks of a mirrored pair. Sixteen banks in one row would need eight
channels, which at 16.2 um make a row of about 264 um, wider than the 194 um
west of the east column. The banks therefore stand in two tiers of eight
along the north edge. Each tier has release 2.0's four mirrored pairs at
release 2.0's x positions, and the channels of the two tiers line up, so
each bank group (banks 4g to 4g+3) is one column of four banks whose pins all
face one channel that opens south into the band.

The bank is 28.00 um tall, which is not a whole number of M4 tracks (48 nm),
and its pins lie 12 nm above a multiple of 48 nm from its lower edge. Each
tier's lower edge is therefore put on a multiple of 48 nm from the die's
origin, the upper tier 32 nm below the north edge and the lower tier 2.00 um
below it, the two keep-out halos. The tiers take 58.03 um, and the band
between the south row and the lower tier runs from 48.96 to 103.97 um, 55.0 um
tall. The warp table's top edge lies at 86.16 um, 17.8 um below the lower tier.

A column carries four banks' signals to the band: 64 read data, 64 write
data, 12 address and 2 enable bits a bank, 568 in all, with the 64 write mask
pins of each bank tied at the pins and the gated clock. They leave the
column on the vertical layers, M3, M5 and M7 in the channel and M5 and M7
over the banks, whose macros block M1 to M4.

=============================================  ======  ==========================
Vertical tracks at a column's mouth            Tracks  After the router's
                                                       reduction by layer
=============================================  ======  ==========================
Channel, 16.2 um: M3 (0.036 um)                450     315
Channel: M5 (0.048 um), less 3 grid straps     325     260
Channel: M7 (0.064 um), less 1.5 grid straps   238     190
Over the two banks, 16.72 um: M5 less the      286     229
macro grid's pairs at 2.16 um
Over the two banks: M7 less their own straps   220     176
Column                                         1,519   1,170
=============================================  ======  ==========================

The 568 signals take 49% of the column's tracks after the reduction, about
the share that release 2.0's channels carry (two banks' 284 signals in a
16.2 um channel beside two banks). The channel keeps release 2.0's 16.2 um,
the least width whose rows, 14.2 um after the halos, get taps, and is not
widened. The 19.8 um between two columns hold standard-cell rows in both
tiers, which the placement fills with the scoreboard's logic, so that the
read-modify-write of each column sits beside its mouth. A soft blockage keeps
global placement out of each tier's channel, as in the other parts.

West-to-east routing of qdu_s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A north-south cut at x = 30 um crosses quad buffer bank 0 (46.80 um), the band
(55.0 um) and scoreboard banks 0 and 2 (56.0 um). Over the macros only M6 runs
west to east. The counts below are taken from the layer pitches, with each M6
strap pair of the grids (5.4 um pitch) taking about 12 tracks and each row's
M2 rail one.

===========================  ===========  =====  ======  ============  =====
Part of the cut              Height (um)  Layer  Tracks  Under straps  Free
===========================  ===========  =====  ======  ============  =====
Over the three macros        102.80       M6     1,606   228           1,378
Band                         55.01        M6     859     122           737
Band                         55.01        M4     1,146   0             1,146
Band                         55.01        M2     1,426   204 (rails)   1,222
M4 and M6                                                              3,261
===========================  ===========  =====  ======  ============  =====

The two buses need 1,024 tracks, 31% of the free M4 and M6 tracks, against 41%
in ``qdu_c``, since the band is 14 um taller. Global routing of run 39, with
release 2.0's quad buffer row, left
1,980 gcell edges above the capacity that the router keeps after its
reduction by layer, all with free tracks, against 189 in ``qdu_c`` (3,360 in
run 36, before the held reads). The router's report puts 7% of the die above
what detailed routing can fill, at most 131% near (119.7, 45.6) um, the top
edge of quad buffer bank 2, where the bank's pins and both buses meet.
Detailed routing of run 39 ended with no violations.

``make PART=qdu_s congestion-picture CONGESTION_ITERATIONS=5`` draws
OpenROAD's global route of run 39's clock tree stage, with five rip-up passes
in place of sixty, which on this layout ran for over an hour on one core.
Of its 122,400 gcells the mean is 73.3% full and 2,905 are at or above 100%
(at most 109.1%), 93% of them between x = 100 and 140 um. They form one
stripe from the south edge, over the east half of quad buffer bank 2 and the
channel of the second pair, where both banks' pins face each other, up
through the band to scoreboard column 2 and the clock, reset and scan pins at
the middle of the north edge.

Quad buffer row of qdu_s
~~~~~~~~~~~~~~~~~~~~~~~~

``make PART=qdu_s stripe-nets`` lists the nets whose global route guides
cross a window, by unit. On run 39's global route the stripe (x = 100 to
140 um, the full height) held 279.6 mm of guides against 177.1 mm in the
window x = 40 to 80 um. The scoreboard's nets were 59.5% of it and the quad
buffer's 30.3%, and the APB, clock and scan pins' nets with the APB and
configuration units 1.7%, so the pins are not the cause. Of the picture's
2,905 hot gcells 1,413 lay over quad buffer bank 2 and 933 in the band.

Quad buffer banks 0 and 2 hold the low word of every slot and banks 1 and 3
the high word, so each two share 256 write data bits and a read select of
256 bits, while banks 0 and 1 (and 2 and 3) share only their enables and
address. With release 2.0's row, 0 beside 1, the selects sat at the second
pair's channel, banks 0 and 1 sent their read data east over bank 2 on M6,
the only horizontal layer free over a macro, and a cut at x = 115 um over
bank 2 crossed 496 nets. ``flow/qdu_s/floorplan.tcl`` therefore mirrors bank
0 beside bank 2 and bank 1 beside bank 3. The positions, channels and pins
stay, and the pin order file is unchanged. The column widths are not the
cause: column 2's channel averaged 57.7% with 4 hot gcells.

=========================================  ==============  ==============
Figure                                     Run 39          Run 43
=========================================  ==============  ==============
Setup after placement                      -64.6 ps        +45.4 ps
Setup after the clock tree (flow)          +50.5 ps        +48.8 ps
Global route edges over reduced capacity   1,980           336
Router's crowding warning                  7% of the die,  none
                                           131% at most
Picture: gcells at or above 100%           2,905           249
Picture: largest gcell                     109.1%          106.1%
Stripe's global route guides               279.6 mm        193.9 mm
Detailed route violations at the end       0               0
=========================================  ==============  ==============

Run 43's figures in the stripe and the picture are those of run 44, whose
stages up to the clock tree are byte for byte run 43's. In the picture of run
43's clock tree stage (``CONGESTION_ITERATIONS=5``) the mean gcell is 71.0%
full. Of the 249 gcells at or above 100%, 174 lie between x = 100 and 120 um,
121 of them in the band over the scoreboard's logic, and 39 over the warp
table's column at x = 180 to 200 um:

.. image:: qdu_s_congestion.png
   :width: 100%
   :alt: Global-route congestion of qdu_s's clock tree stage, run 43

Cell area of qdu_s
~~~~~~~~~~~~~~~~~~

``make PART=qdu_s region-area`` counts each column of the two tiers as one
bank pair, so the regions are those of the other parts. The placement target
density is release 2.0's 0.60.

=================  =========  =======  =======  ======================================
Region             Rows       Placed   Density  Largest units (um2), run 39
                   (um2)      (um2)
=================  =========  =======  =======  ======================================
Band west          2,849      1,154    40.5%    input stage 747, scoreboard 285
Band middle        2,888      1,469    50.9%    scoreboard 756, input stage 477
Band east          4,002      2,015    50.4%    scoreboard 1,364, dispatch 373
North row          3,320      1,480    44.6%    scoreboard 1,202, configuration 207
East column north  4,943      2,172    43.9%    release 810, packer 650, dispatch 305
East column south  2,030      672      33.1%    dispatch 618
Channels           4,817      148      3.1%     scoreboard 107, dispatch 36
=================  =========  =======  =======  ======================================

The scoreboard has 4,013 um2 of placed cells, 44% of the block's 9,111 um2
(run 39's placed database), and most of it lies in the band below the tiers
and in the rows between the columns.

Power grid and spare cells of qdu_s
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 2.0's, over the larger core. The limits count 2 mW for
each 64 x 64 bank, as for a 128 x 64, so the macros come to 48 mW of stated
power against 32 mW in ``qdu``. Run 39's sign-off took 145.4 mW on the
workload, 122.1 mW of it in the memories, and found a worst static drop of
1.81% (12.7 mV), within the 3% a rail. These figures rest
on the memories' typical-only views and the stated macro powers, so they are
estimates.

The spare groups keep release 2.0's mix of 22 cells and its count of 36
groups. A lattice of seven columns and five rows over the larger core
(34.0123 x 31.968 um) puts 30 groups in the standard-cell area, and groups at
the placed centres of the configuration and status unit, the release unit,
the dispatch stage and the packer bring the count to 34. Its cells' half
diagonal is 23.4 um, above the 20 um reach of the other parts, so the reach is
24 um for this part, and the two sampled points beyond it get a group each,
which makes 36 groups and 792 cells. The farthest sampled point lies 23.5 um
from a group.

Floorplan
=========

The block is a rectangle of about 3:2 with its long side running west to east. Quads
enter on the west edge, warps leave and completions and grants cross on the east edge,
and the APB link, clocks, resets and scan pins sit on the north edge. The quad buffer
forms a row of macros along the south edge and the scoreboard a row along the north
edge. Between them a logic band about 60 um tall carries both 512-bit buses from west
to east. The floorplan stage (``flow/floorplan.tcl``) computes every position below
from the outline and the macro sizes, and finds macros and ports by query.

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
``scan_en``. The reset synchronizer flops keep their asynchronous reset and stay plain.
After a first global placement the placement stage (``flow/place.tcl``) stitches 16
chains by location:

- Chains 0 to 14 hold the core-domain flops, cut into 15 equal parts by x. Each chain
  runs south down the west half of its strip and back north up the east half, so it
  starts and ends near its pins on the north edge.
- Chain 15 holds the APB-domain flops on their own, so no chain crosses a clock and no
  lockup latch is needed.
- Each synchronizer first stage goes into its chain just ahead of its own second
  stage, so that no chain ends on it and the shift path repeats the synchronizer's
  path.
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

``scripts/check_floorplan.tcl`` holds the placed design and the flow's settings to the
floorplan and scan targets: the held outline (it reports the utilization recorded at
the floorplan and the placed utilization), macro keep-outs and overlaps, macro orientation, pin sides and layers, the
16 chains traced port to port through any repair buffers, each within one clock and
none ending on a synchronizer stage, and the routing layers. CI runs it with the
router on ``build/qdu/3_place.odb``. Given the floorplan database instead, which has
no chains yet, it fails, and that is the quickest way to see it fail: run the same
command with ``PLACED_DB=build/qdu/2_floorplan.odb`` in the environment, beside
``RESULTS_DIR``, ``FLOW_DIR``, ``PLATFORM_DIR`` and ``SDC_FUNC`` as the make flow sets
them.

Runs 24 to 28: release 2.0, the 1 GHz grade
============================================

Release 2.0 closes the block again at 1 GHz, on release 1.2's outline, pin
order, macro placement and spare lattice, with release 1.2's function in the
sources. The one layout is signed off as ``qdu`` against the
specification's limits at 800 MHz and as ``qdu_1g`` against the 1 GHz
grade's. Every run below used 8 threads. Slack is in ps at SS in the
functional mode unless a row says otherwise.

The 1.2 layout at 1.0 ns
------------------------

Run 24 rebuilt release 1.2's base layout from commit ``763aa69`` (the
STATUS change was an ECO on it then, which touched 93 nets) and timed its
final database at 1.0 ns with the 1 GHz constraints, on the flow's own
extraction (``scripts/endpoint_slack.tcl``, then
``scripts/endpoint_classes.py`` with bounds of 0, 20 and 100 ps). At 1.25 ns
the same extraction gave +53.9 ps. At 1.0 ns 1,801 of 20,753 endpoints
failed, the worst by 196.2 ps. By the unit that starts the worst path to an
endpoint and the unit that ends it:

======================  ========================  =========  =====  ======
Start                   End                       Endpoints  < 0    Worst
======================  ========================  =========  =====  ======
scoreboard              scoreboard                4,051      137    -196.2
scoreboard              packer                    233        33     -194.0
packer                  packer                    1,180      15     -193.9
configuration (events)  event counters            129        36     -193.5
event counters          event counters            224        18     -192.5
dispatch                dispatch                  2,255      108    -191.9
release                 release                   2,123      941    -188.3
packer                  release                   88         84     -173.9
input                   scoreboard                269        13     -144.3
input                   input                     2,861      100    -121.8
packer                  quad buffer macros        28         28     -119.8
scoreboard              scoreboard bank macros    638        62     -111.0
packer                  dispatch                  758        177    -103.0
release                 scoreboard                485        24     -74.1
release                 warp table macro          131        7      -63.6
reset synchronizer      output ports              3          3      -53.5
dispatch                warp_data ports           512        2      -1.9
======================  ========================  =========  =====  ======

Paths that start at a macro are not the worst path to any endpoint, so a
second session timed them on their own (worst slack from and to each
memory):

=====================  ============  ============
Memory                 From (read)   To (write)
=====================  ============  ============
Quad buffer            +75.9         -119.8
Scoreboard banks       -17.0         -111.0
Warp table             +110.2        -63.6
=====================  ============  ============

The quad buffer's read into the east warp register had 75.9 ps to spare,
so the macro paths do not decide the grade on this layout. Every class missed
by about the same 190 ps, which is what 250 ps less period leaves of a layout
closed at 1.25 ns with a threshold recovery floor of 55 ps: the recovery had
turned every cell back to RVT that the 1.25 ns paths did not need, and
synthesis had built the counters' carry and the release unit's wide
decisions for area. The worst paths are plain logic on RVT cells, such as
the release unit's path from ``ring_tail[1]`` to ``id_state[154]``, 21 cells
and 1,108 ps from clock to D, and the dispatch's ``flight_tag[4]`` to
``warp_data[1]``, where 480 ps go to the buffer tree of a lane's valid bit
over its 128 data bits.

The placement trial
-------------------

Run 25 took the same RTL and flow with only the constraints changed:
synthesis and every layout stage read the 1 GHz constraints. Synthesis
called the clock out of reach by its own estimate (517 ps short, with its
latest path in the scoreboard's job queue) and gave 43,946 cells against
42,139 at 1.25 ns. The layout closed at every stage:

=====================================  ==========  ==========
Flow's worst setup at SS (ps)          Run 24      Run 25
=====================================  ==========  ==========
Period                                 1.25 ns     1.0 ns
Placement, before any timing repair    n/r         -5.0
Clock tree stage                       +71.1       +58.7
Global route, after its repair         +37.7       +28.0
Before the ECO stage's repair          +65.0       +39.9
Final                                  +53.9       +39.6
=====================================  ==========  ==========

So no RTL change was needed for any class: with the period set, synthesis
and the repairs put LVT cells and faster structures on the paths that the
1.2 layout had left on RVT. The clock tree stage stopped once in this run,
because the scan reorder did not follow a chain link through a clock
inverter cell (``CKINVDC``) that synthesis now put on a register output. The
reorder and the floorplan check now follow those cells as they follow
buffers and inverters.

The threshold recovery
----------------------

Run 25's ECO stage tried no swap, since its floor was still 1.2's 55 ps.
Run 26 set the floor for 1 GHz to 25 ps (the aim of +20 ps at sign-off and
5 ps of guard, ``flow/margins.tcl``), on release 1.2's grid. The recovery
swapped 2,221 of 4,812 LVT cells outside the clock tree to RVT, kept 963 for
setup and undid 1,628 whose drivers then missed the floor. Run 27 is the
same flow with the power grid of section Power grid. Its routing differs, and
its recovery swapped 3,144 of 4,027 and undid none:

=====================================  ===========  ==========  ===========
Figure                                 Run 25       Run 26      Run 27
=====================================  ===========  ==========  ===========
Placed cells (792 spare)               50,135       50,135      50,079
LVT cells (in the clock tree)          5,352 (533)  3,131       1,362 (471)
RVT share                              89.3%        93.8%       97.3%
Flow's setup before the recovery       +39.9        +39.9       +44.3
Flow's final setup                     +39.6        +24.2       +18.2
=====================================  ===========  ==========  ===========

The final stage extracts again after fill, which read run 27's worst path
6 ps below the ECO stage's last figure (+24.4); the sign-off command's timing
of the same layout is given below.

A sign-off run of ``qdu_1g`` between runs 26 and 27 read the DEF of run 27
and the GDS of run 26, because make rebuilt the layout under it when the
grid's script changed while the GDS stayed. Its figures mix two layouts
(setup +30.3 ps, IR drop 3.04%, the figure of release 1.2's grid that the
GDS still had), so it is not counted. We found it by the file dates, and now
keep scripts that a stage reads unchanged while a run reads its results.

On run 27's layout at 1.0 ns no class of the first table has an endpoint
under 20 ps on the flow's extraction. The event counters end with 90.5 ps
to spare, so they keep one 32-bit incrementer each and no counter is split
(review row G4). The macro paths:

=====================  ============  ============
Memory                 From (read)   To (write)
=====================  ============  ============
Quad buffer            +137.4        +24.7
Scoreboard banks       +64.6         +24.5
Warp table             +219.8        +26.7
=====================  ============  ============

Power grid
----------

On release 1.2's routed layout the 1 GHz workload dropped 3.05% on VSS and
3.01% on VDD (limit 3%), both at the scoreboard banks along the north edge.
A scoreboard bank draws about 9.6 mA of each supply through one M7 strap of
each net, and release 1.2 ran M8 every 21.6 um and M9 every 43.2 um. With
one group of layers at a time made nearly ideal, M8 and its vias to M9 held
about two thirds of the drop. Run 27's grid runs both M8 and M9 every
10.8 um with the same widths and cut pitches, and no layer below M8 changed.
The floorplan document, section Power grid, gives the trials and the
derivation. On the same 1.2 layout the drop fell to 1.43% at 1 GHz and 1.25%
at 800 MHz. Run 27's own layout gave the same figures:

=========  ===========  ================
Grade      Power        Worst rail
=========  ===========  ================
800 MHz    93.50 mW     1.25% (8.7 mV)
1 GHz      107.52 mW    1.43% (10.0 mV)
=========  ===========  ================

Run 27: both grades signed off
------------------------------

Run 27 was ``make signoff SIGNOFF_FLAGS=--record`` in the working folder on
the sources of commit ``05953e0``. It rebuilt the layout, ran the sign-off
command as ``qdu`` and as ``qdu_1g``, wrote both configurations' figures
into ``runs/signoff.csv`` and ran every project check once, in 41 minutes::

    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS qdu_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks printed ``floorplan check passed``, ``VT MIX PASS``,
``CLOCK REPORT DONE``, ``SCAN SHIFT PASS`` (16 chains), ``RESET XCHECK
PASS`` on the RTL and on the final netlist, ``CLOCK GATES PASS`` and
``CHECK VIEWS PASS``. The sign-off command's worst slack in ps, setup and
hold, one corner a session:

=======  ======  ==============  ==============  ==========
Mode     Corner  Setup, 800 MHz  Setup, 1 GHz    Hold
=======  ======  ==============  ==============  ==========
func     SS      +152.1          +23.4           +28.9
func     TT      +294.2          +169.2          +18.8
func     FF      +365.5          +239.7          +7.6
shift    SS      +6,446.9        +6,446.9        +28.9
shift    TT      +6,621.2        +6,621.2        +18.8
shift    FF      +6,717.5        +6,717.5        +7.6
=======  ======  ==============  ==============  ==========

The worst setup path at 1 GHz runs from ``u_scoreboard.gen_bank[7].hit_1[0]``
to ``u_scoreboard.s2_full[3]``, the saturation check of the scoreboard's
read-modify-write. The worst hold path, +7.6 ps at FF, ends on a scan input
pin (``u_dispatch.warp_data[252]`` to the SI pin of
``u_packer.gen_slot[1].cov_q[1][0][1]``), which the functional mode still
times. Clock latency is 208.9 ps at SS, skew 16.6 ps, and the port
registers lie within 8.1 ps of their link's mean.

Power on the bench's workload at TT, estimates because the memories' power
is their typical views plus the specification's stated static power:

==========================  ============  ============  ============
Figure                      1.2 (run 22)  800 MHz       1 GHz
==========================  ============  ============  ============
Total                       93.50 mW      93.50 mW      107.52 mW
Memories                    n/r           74.91 mW      84.44 mW
Clock                       n/r           3.85 mW       4.79 mW
Leakage                     1.6839 mW     1.6837 mW     1.6837 mW
==========================  ============  ============  ============

Release 1.2's column is the ECO level ``qdu_eco1``, which ran the same bench
(it reads STATUS every four APB cycles). Leakage moved little because the
memories set it; the standard cells' share fell with the higher RVT share.

The Vt mix by unit (``scripts/vt_mix.tcl``, a combinational cell counted with
the unit whose register, memory or port its output reaches first):

===================  ========  ======  ========
Unit                 RVT       LVT     RVT
===================  ========  ======  ========
Clock tree           0         471     0.0%
Port buffers         1,657     2       99.9%
Scan                 533       0       100.0%
Spare cells          792       0       100.0%
APB target           347       0       100.0%
Reset synchronizers  13        0       100.0%
Registers            1,583     0       100.0%
Dispatch             8,729     34      99.6%
Input stage          7,420     54      99.3%
Packer               5,143     13      99.7%
Quad buffer          1,042     11      99.0%
Release unit         7,935     108     98.7%
Scoreboard           13,523    669     95.3%
All                  48,717    1,362   97.3%
===================  ========  ======  ========

Latencies held in cycles at both grades: fill 6, one-pair fill 7, queued
one-pair fill 9 (contention), grant 3, and four quads a cycle. The mutant
check caught 28 of 30 and 18 of 20 at both grades, the same four survivors
as release 1.2 (bank group 3's gate enable and three reset pins), and the
three STATUS faults were caught. ``doc/pin_order.txt`` is unchanged from
release 1.2.

Run 28: the release commit
--------------------------

Run 28 was ``make release`` in a fresh clone of the release commit
``05953e0``, with an empty build folder, an empty ``HOME`` and the lock
beside it, on 8 threads. It rebuilt the layout from the sources, ran the
sign-off command with its release bars as ``qdu`` and as ``qdu_1g``, and
every project check, in 38 minutes 32 seconds::

    SIGNOFF PASS qdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS qdu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed for both, and every figure equals run 27's (setup
+152.1 and +23.4 ps, hold +7.6 ps, 93.50 and 107.52 mW, 7,219.5 um2 of
cells). The project's checks printed the same lines as in run 27. The
commits after ``05953e0`` change only documents and run records.

``.ci/run`` passed on ``05953e0`` in another fresh clone with an empty
``HOME`` in 9 minutes 27 seconds: lock (not applicable there, with no lock
beside the clone), design, bench, coverage, mutants and the three STATUS
faults for ``qdu``; design and bench for ``qdu_1g``; the bench's negative
cases, the clock gate runs, synthesis and placement with the flow check,
equivalence of the placed netlist, the early checks of both configurations
and the floorplan check.

What was not checked
--------------------

- The memories' timing and power views are typical only, so the paths
  through them, power and IR drop are estimates, at both grades.
- Equivalence and the RTL check compare functional mode only.
- The correlation of the flow's margins with sign-off (``09-correlation.rst``)
  was made on release 1.0's layout at 1.25 ns and was not repeated at 1 GHz.
  The recovery floor keeps 5 ps over the aim, and sign-off read run 27's
  worst setup 5.2 ps better than the flow's final report.
- The first table classes endpoints by the worst path into each. A class
  whose paths are all second worst at their endpoints does not show there,
  which is why the macro paths were timed on their own.

Runs 17 to 20: release 1.1, hold cells and leakage on the 1.0 outline
=====================================================================

Release 1.1 keeps release 1.0's function, constraints, outline, pin order,
macro placement and power grid, and changes only how the layout repairs
hold, where the repair on routed wires runs, and which threshold flavour the
cells take. The RTL, testbench and bench runs are those of 1.0. Every run
below went from the unchanged synthesis netlist to a routed layout with 8
threads unless it says otherwise.

What changed
------------

- The route stage ends at the routed database. The repair on extracted wires
  is the ECO stage (``flow/eco.tcl``, ``make eco``, ``5_eco.odb``), which can
  be run again from the routed database alone; it repairs hold, setup, slew
  and capacitance, then recovers threshold voltage, then places fill.
- Each stage's margins come from the correlation of its view of the wires
  with sign-off (``runs/09-correlation.rst``, ``flow/margins.tcl``): the
  clock tree and route stages pad only ends that miss hold by more than their
  estimate can be wrong, and the ECO stage repairs to 10.5 ps on extracted
  wires.
- The ECO stage's hold repair pads only the ends that miss its margin. The
  router's repair otherwise also pads ends that meet it: in a scratch layout
  with the delay-cell port buffers it put one delay cell on each of 1,139
  ends, where 93 were under the margin.
- Each quad input's port buffer is the largest delay cell, ``HB4xp67``.
- Once the clock tree is built, each scan chain is ordered by clock arrival
  (``flow/scan_order.tcl``).
- LVT cells outside the clock tree go to RVT while setup on extracted wires
  keeps 55 ps (``flow/vt_recovery.tcl``).

Runs
----

Run 17 laid out the flow of commit ``bc6e25d`` without the delay-cell port
buffers and with the first form of the ECO hook, which also padded ends that
met the margin, in the working folder. It placed 49,510 cells, 1,620 of them
hold cells, all added by the ECO stage on 558 ends. ``signoff run --only slack,electrical`` read
+59.8 ps of setup at SS and +8.8 ps of hold at FF and passed both checks.

Run 18 laid out the flow of commit ``bc6e25d`` in a scratch copy, in the
form that run 19 then repeated: 47,696 placed cells and 147 hold cells. The
sign-off command's slack and electrical checks passed with +63.5 ps of
setup and +8.6 ps of hold, the figures that run 19 gave.

Run 19 was ``make signoff`` with the sign-off command's ``--record`` on
commit ``bc6e25d``, in the working folder with 8 threads; it rebuilt every
stage from placement on, since the stages' inputs had changed. It took 24
minutes 35 seconds::

    PASS  slack        36 of 36 items passed, 167 s
    PASS  gatesim      22 of 22 items passed, 742 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 939 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the routed database of run 19 the ECO stage found, on extracted wires,
no slew, capacitance or fanout violation and +78.5 ps of setup, and 93
ends under its 10.5 ps hold margin, the worst at -3.0 ps (``eco_before.rpt``
and an endpoint table of the routed database; the repair's own extraction
counted 91). Its repair added 96 hold cells in two rounds and
routed them; the final extraction read +10.57 ps of hold and, after the
threshold recovery and fill, +54.0 ps of setup (``eco_after.rpt``).

Every project check passed: ``floorplan check passed``, ``VT MIX PASS``
(98.16% RVT), ``CLOCK REPORT DONE``, ``SCAN SHIFT PASS`` through the 16
reordered chains, ``RESET XCHECK PASS`` on the RTL and the netlist,
``CLOCK GATES PASS`` and ``CHECK VIEWS PASS``; ``make`` ended with exit
status 0. The mutant check caught 28 of 30 and 18 of 20. Its survivors are
four of release 1.0's five (8, 15, 95 and 100); the fifth, the forced close
of the packer with ``~existing_ok`` stuck at 1 (number 28), which release
1.0's runs 13 to 15 left surviving and the testbench notes argue by hand, is
now reported as proved equivalent, as it was in run 16 on 1.0's layout.

Run 20 is ``make release`` from a clean checkout of the release commit,
recorded below.

Release 1.0 against 1.1
-----------------------

Release 1.0 is run 16, the same layout as run 13. Placed cells by kind come
from ``make cell-kinds`` on each stage's database (``scripts/cell_kinds.sh``,
by the names that the flow's steps give); the other figures from the sign-off
command's report of each run. The hold cells of 1.0's last stage were added by
the route stage's repair on extracted wires, those of 1.1 by the ECO stage.

========================================  ====================  ====================
Figure                                    1.0 (run 16)          1.1 (run 19)
========================================  ====================  ====================
Placed cells                              51,880                47,696
  logic (synthesis and rebuilt cones)     42,345                41,951
  repair buffers (setup, slew, fanout)    3,846                 3,414
  hold cells, clock tree stage            947                   32
  hold cells, global routes               467                   19
  hold cells, extracted wires             2,085                 96
  clock-tree buffers                      469                   467
  port buffers                            1,147                 1,147
  scan enable tree and output gates       574                   570
Cell area                                 7,223.5 um2           6,979.7 um2
Utilization, routed                       55.1%                 54.3%
Vt mix (RVT / LVT / SLVT)                 48,389 / 3,491 / 0    46,818 / 878 / 0
RVT share                                 93.3%                 98.2%
Leakage at TT, whole block                1.6855 mW             1.6828 mW
  of it standard cells                    9.8 uW                7.1 uW
Power on the workload at TT               94.569 mW             94.446 mW
  registers / logic / clock tree          9.07 / 5.92 / 3.80    9.13 / 5.72 / 3.83
  memories                                75.77 mW              75.77 mW
Setup, func SS / TT / FF                  +166.3 / +310.2 /     +63.5 / +234.3 /
                                          +376.4 ps             +318.3 ps
Setup, shift SS / TT / FF                 +6,344.2 / +6,549.4   +6,340.0 / +6,546.7
                                          / +6,663.8 ps         / +6,662.4 ps
Hold, func and shift SS / TT / FF         +37.2 / +22.0 /       +38.3 / +21.1 /
                                          +11.7 ps              +8.6 ps
Wire length                               599,320 um            615,882 um
Vias                                      589,420               575,452
Clock latency at SS, skew                 183.6 ps, 22.9 ps     192.4 ps, 25.3 ps
Static IR drop                            2.713% (18.99 mV)     2.711% (18.98 mV)
Die, pins                                 32,869 um2, 1,196     32,869 um2, 1,196
Fill, one-pair, queued one-pair, grant    6, 7, 9, 3 cycles     6, 7, 9, 3 cycles
Quads a cycle                             4.0                   4.0
========================================  ====================  ====================

The cells that 1.1 saves are hold cells: 3,499 in 1.0 against 147. In 1.0,
2,242 of them sat on scan inputs, 610 on quad inputs and the rest on register
and memory inputs. In 1.1, 92 sit on scan inputs (28 of them on the paths
from the ``scan_in`` pins) and none on a quad input.

Aims
----

====================================  ==================  ===============================
Aim                                   1.1 (run 19)        Met
====================================  ==================  ===============================
At most 49,500 placed cells           47,696              yes
Leakage below 1.0's 1.69 mW           1.6828 mW           yes, by 2.7 uW: the memories'
                                                          Liberty leakage is 1.6757 mW of
                                                          it in both releases
Workload power below 1.0's 94.57 mW   94.446 mW           yes, by 0.12 mW
RVT share at least 93.3%              98.2%               yes
Setup at SS at least +50 ps           +63.5 ps            yes
Hold at least 0, every corner, both   +8.6 ps worst (FF)  yes
modes
Other figures of 1.0 held             die, pins, IR drop  yes; the wire is 2.8% longer,
                                      2.711%, latencies,  from the scan order
                                      4.0 quads a cycle
====================================  ==================  ===============================

Leakage and power move little because the memories set them: their Liberty
views give 43.77 mW on the workload (1.68 mW of it leakage) and the
specification states 32 mW more, so 75.77 mW of the 94.45 mW is the
memories' in both releases. The standard cells' leakage fell by 28%, from
9.8 to 7.1 uW, with 2,613 fewer LVT cells.

Margins on the 1.1 layout
-------------------------

``make correlate`` after run 19 (``runs/correlation-1.1.txt``) checks the
margins on the new layout. On the endpoints under 40 ps of hold slack in the
flow's extraction, sign-off read at most 5.2 ps less (a memory pin), inside
the 8.5 ps that the ECO margin allows for; the flow's worst hold was
+10.6 ps and sign-off's +8.6 ps. On the endpoints under 250 ps of setup
slack, the extraction read one quad input 3.0 ps more optimistically than
sign-off, where on 1.0 it had never read setup optimistically there; the
threshold recovery's 5 ps of guard covered it, and sign-off read +63.5 ps
where the flow read +54.0 ps.

Quad-input hold
---------------

Each quad input comes with no minimum input delay into its port register, and
the constraints count the budget from the register nearest the mean clock
arrival. At FF the quad port registers were clocked 7.2 ps after that mean
on average in 1.0 and up to 15.4 ps after it (``scripts/clock_report.tcl``:
110.6 to 122.2 ps against a mean of 106.8 ps), and 7.8 and 10.4 ps after it
in 1.1 (115.3 to 122.1 against 111.7 ps). With 8 ps of hold uncertainty and
the flop's hold time, each input needs 15 to 30 ps of delay between pin and
register at FF.

Three changes of the clock tree were tried at the clock tree stage, before
any hold repair, reading the worst quad-input hold slack on the placement
estimate (``build/qdu/reports/cts_quad_inputs.rpt``). The first three rows
ran the clock tree stage alone, with 4 threads, on run 18's placement; the
last ran it with 6 threads on run 17's placement, which has 1.0's port
buffers, against the same stage with 8 threads and the skew limit of 30 ps:

=========================================  ==================  ==========================
Trial                                      Worst quad hold     Cost
=========================================  ==================  ==========================
Tree as built, delay-cell port buffers     +19.0 ps            latest register 224.7 ps
                                                               at SS; 31 hold cells at
                                                               this stage
Quad port registers' own leaves hung one   +12.9 ps            latest register 238.5 ps
level up (``CTS_BRANCH_TRIAL=ports``)                          at SS, a quad port register
Memory clock pins one level up             +13.8 ps            latest register 244.5 ps;
(``CTS_BRANCH_TRIAL=memories``)                                790 hold cells
Tree skew limit 15 ps in place of 30,      -13.5 ps (-14.3 ps  tree latency 262.8 to
with 1.0's port buffers                    with 30 ps)         269.8 ps
=========================================  ==================  ==========================

Hanging a leaf up a level adds its load and a long wire to the upper net,
which reaches the west edge only through the tree's trunk, so the port
registers and half the tree came later, not earlier. Only 12 of the 50
leaves that clock quad port registers clock nothing else; the other 38 are
shared. A tighter skew limit lengthened the whole tree and barely moved the
port registers. The tree stays as the tree builder makes it. The two
branch trials ran from ``flow/branches.tcl`` behind ``CTS_BRANCH_TRIAL`` in
``flow/cts.tcl`` at commit bc6e25d; release 1.2 removed both from the flow.

The delay is therefore given where the input meets the block. The port
buffer that every input gets is the largest delay cell: with 1.0's port
buffer (``BUFx4``, which the repairs sized to ``HB1xp67`` on most pins by
the end of the flow), the worst quad input read -14.3 ps before hold repair;
with ``HB3xp67`` +5.0 ps and with ``HB4xp67`` +19.0 ps (these two from the
place and clock tree stages with 4 threads). The cost of the cells between
the quad pins and their registers, from ``make quad-input-cost``
(``scripts/quad_input_cost.py``) on the final netlist and the sign-off
command's power by instance:

====================  ==========================================  ==========================================
                      1.0 (run 16)                                1.1 (run 19)
====================  ==========================================  ==========================================
Port buffers          516: 487 HB1xp67, 21 HB2xp67, 6 HB3xp67,    516 HB4xp67; 52.66 um2, 0.114 mW
                      2 BUFx2; 30.60 um2, 0.115 mW
Cells behind them     610 hold cells (601 HB1xp67, 9 HB2xp67);    48 BUFx2 (44 of the slew repair, 4 of the
                      35.71 um2, 0.035 mW                         setup repair); 3.50 um2, 0.017 mW
Together              1,126 cells, 66.31 um2, 0.150 mW            564 cells, 56.16 um2, 0.131 mW
====================  ==========================================  ==========================================

``HB4xp67`` drives weakly, so 44 of the longer pin-to-register wires took a
slew buffer. The four ``quad_valid`` pins feed logic before a register and
are counted the same way up to that logic.

Scan order
----------

A shift path from a flop with an early clock to one with a late clock needs
hold delay. The chains are stitched by location before the tree exists, so
in 1.0 2,242 hold cells sat on scan inputs. Three orders were laid out with
the rest of the 1.1 flow and timed by the sign-off command (slack,
electrical, routing and power checks, all passed); the two scratch copies
ran the layout with 6 threads:

==============================================  ======  =====  ==========  =========  ======  ======
Order                                           Placed  Hold   Wire        Power      Setup   Hold
                                                cells   cells              (mW)       (ps)    (ps)
==============================================  ======  =====  ==========  =========  ======  ======
Location, as placed (scratch copy)              48,055  285    594,060 um  94.442     +65.9   +8.5
Clock arrival, location order kept in a bin     47,762  186    598,013 um  94.551     +66.5   +8.7
(scratch copy)
Clock arrival, by y in a bin, alternating       47,696  147    615,882 um  94.446     +63.5   +8.6
(run 19, the flow)
==============================================  ======  =====  ==========  =========  ======  ======

With the new margins, location order alone already needs only 229 hold
cells at the ECO stage. Ordering by clock arrival saves 359 more cells and
57 um2, at 2.8% more wire, since within a bin a chain goes by y across both
halves of its strip. The flow keeps the last order, which has the fewest cells and the least cell
area; the three differ by 0.11 mW of power, within what the activity of the
scan nets moves.

Leakage and downsizing
----------------------

The threshold recovery took 2,584 of the 2,987 LVT cells outside the clock
tree to RVT and kept 403, where the setup slack on extracted wires would
have fallen under 55 ps; it stopped at +55.3 ps (from +78.5 ps after the
ECO repair). The 475 LVT cells that drive the clock tree stay as built: the tree
buffers are LVT so that its insertion delay stays short, and a swap there
would move the skew that the hold repair has just settled. The two flavours
of a cell share their layout, so no wire moved.

Downsizing was left to the repairs' own sizing, which sizes cells down as
well as up at the clock tree and route stages. A power recovery of the
router's repair on global routes, with a 75 ps setup margin, was tried in a
scratch copy and taken back by the repair itself, since the worst setup
slack on global routes was already 54.6 ps. With the setup slack at the
recovery's floor after the swaps, no slack is left for downsizing on
extracted wires.

Worst paths
-----------

At SS in the functional mode the worst setup path runs from a scoreboard hit
register behind bank group 3's clock gate, through the hit count's adders,
to ``u_scoreboard.s2_full[1]``, with +63.5 ps::

    Startpoint: u_scoreboard.gen_bank[7].hit_1[0]$_SDFF_PP0_ (clock at 205.2 ps)
    Endpoint:   u_scoreboard.s2_full[1]$_DFF_P_              (clock at 176.4 ps)
        0.2989 v hit_1[0]/QN (SDFHx2_ASAP7_75t_L)
        0.5871 v _53331_/CON (FAx1_ASAP7_75t_R)      ... four full adders
        1.1131 v _66630_/Y (AND4x2_ASAP7_75t_L)
        1.3044 ^ s2_full[1]/D                        data arrival time
        1.3678                                       data required time
        0.0635                                       slack (MET)

The register behind the clock gate is clocked 29 ps after the endpoint, and
five of the path's cells are LVT, kept so by the threshold recovery. In 1.0
this endpoint had +218.5 ps. The recovery spent the slack down to its floor
across many paths: the next endpoints are within 7 ps (the scoreboard's
``s2_wait`` and ``s2_full``, the dispatch's skid count and warp data, the
release unit's decision count), and 114 endpoints have under 80 ps.

At FF the worst hold path is a write data input of the warp table memory,
with +8.6 ps in both modes::

    Startpoint: u_release.pending_entry[56]$_DFFE_PP_ (clock at 106.1 ps)
    Endpoint:   u_release.u_table.u_ram wd_in[56]     (clock at 125.0 ps)
        0.1789   data arrival time, through one inverter
        0.1703   data required time (8 ps uncertainty, 50 ps memory hold time)
        0.0086   slack (MET)

The memory's own leaf clocks it 19 ps after the register, and its 50 ps hold
time asks for more delay than a register's. The flow's extraction read this
end at +11.0 ps, 2.4 ps more than sign-off, inside the ECO margin's
allowance of 8.5 ps; it read the setup path above at +56.0 ps.

Memory power
------------

The sign-off command's 75.77 mW for the memories is the sum of two parts.
Its power analysis gives each memory what its typical Liberty view yields on
the workload's activity: 43.77 mW for the 13 memories, of which 41.76 mW is
the internal power of their clock and access arcs, 0.34 mW the switching of
their pins and 1.68 mW their Liberty leakage (0.129 mW each). To that it
adds the static power that the specification states for each memory
(``[power]`` in the limits): 4 mW for the warp table, 3 mW for each of the
four quad buffer banks and 2 mW for each of the eight scoreboard banks, 32
mW in all. The IR-drop check draws each memory's current from the same sum,
for example 5.36 mW for a quad buffer bank (2.36 mW from Liberty and 3 mW
stated). Release 1.0's integration notes called the memories' power the
stated static power alone, which was wrong; the notes now give the sum.

Run 20
------

Run 20 was ``make release`` in a fresh clone of the release commit
``0894392``, with its build folder empty, the lock beside it and 8 threads.
It rebuilt the platform, synthesis, every layout stage, the GDS, views and
pictures, then ran the sign-off command with its release bars and the
project's checks, in 24 minutes 37 seconds::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  gatesim      22 of 22 items passed, 699 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    floorplan check passed
    VT MIX PASS
    CLOCK REPORT DONE
    SCAN SHIFT PASS (build/qdu/6_final.v)
    RESET XCHECK PASS (rtl)
    CLOCK GATES PASS
    CHECK VIEWS PASS
    RESET XCHECK PASS (netlist)

The report marks it as a release run with no check left unrun, and every
figure of its report equals run 19's. ``make release`` ended with exit status
0. Commits after ``0894392`` change only documents and run records.

``.ci/run`` then passed in another fresh clone of ``0894392``, with an empty
``HOME``, in 8 minutes 20 seconds: lock, design, bench, coverage and mutants
(28 of 30 and 18 of 20), ``BENCH FAULTS PASS``, ``CLOCK GATES PASS``,
synthesis to placement with the flow check in both modes, the equivalence
proof of the placed netlist (``EQUIVALENT``), the early sign-off run on the
placed DEF and ``floorplan check passed``.

Not checked
-----------

The memories are black boxes with typical-only views, so power, IR drop and
the paths through them remain estimates. The correlation covers SS and FF,
not TT. The scan order, clock tree and port-buffer trials were run once
each, in scratch copies, with the thread counts given above; their figures
come from those runs alone.

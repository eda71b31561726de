Run 16 and the correlation of the flow's slack with sign-off
============================================================

Release 1.1 sets each layout stage's repair margins from how far that stage's
view of the wires stands from the sign-off command's timing, measured on the
same endpoints of the release 1.0 layout. This record gives the run that made
that layout on the present machine, the tables, and the margins taken from
them (``flow/margins.tcl``).

Run 16
------

Run 16 was ``make signoff`` in a fresh clone of commit ``c3bc300`` (release
1.0 and its documents), with the lock beside it, an empty build folder and 8
threads. It took 28 minutes 15 seconds and gave::

    PASS  slack        36 of 36 items passed, 444 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed and ``make`` ended with exit status 0. The figures
equal run 13's: setup +166.3 ps at SS, hold +11.7 ps at FF, 51,880 placed
cells, 7,223.5 um2 of cells, 94.57 mW and 1.686 mW of leakage. The mutant
check differed: it drew the same mutants and caught 28 of 30, where run 13
caught 27, because it reported the packer's forced-close mutant (number 28)
as proved equivalent instead of surviving.

Method
------

``make correlate`` ran in that clone, after run 16, with the ``Makefile`` and
``scripts/`` of commit ``bc6e25d`` checked out over it; the flow, constraints
and layout of release 1.0 were not touched. It writes twelve endpoint tables
with ``scripts/endpoint_slack.tcl``, one session each, on the final database
(``6_final.odb``): the functional and shift modes, setup at SS and hold at FF,
and three views of the wires:

- ``placement``: the placement estimate that the clock tree stage repairs on;
- ``global_route``: a global route of the final netlist with the route
  stage's layer settings, and its estimate, which the route stage repairs on;
- ``extraction``: the flow's own extraction of the routed wires, read back
  from a SPEF file, which the ECO stage repairs on.

Each table has one line per endpoint with the startpoint of its worst path
and its slack. ``scripts/correlate.py`` joins it by endpoint pin with the
sign-off command's timing facts of the same mode and corner
(``build/signoff/qdu/timing/MODE/CORNER/sta.tsv``), and prints, for all
endpoints and by class, the flow's and sign-off's worst slack and the spread
of the difference, sign-off slack minus flow slack. A negative difference
means that the flow read the endpoint more optimistically than sign-off.
Every endpoint was in both tables (``--fail-on-unmatched`` passed). The
classes go by the endpoint and its worst path's startpoint: port inputs
(startpoint an input port), output ports, scan (an SI or SE pin, or a scan
port), memory pins (either end on a memory), clock-gate enables (an ICG
input), and register to register for the rest.

Each table is printed twice: over all endpoints, and over the endpoints that
a margin decides, those with less than 40 ps of hold or 250 ps of setup
slack in the flow's view. The whole output, 300 lines, is
``runs/correlation-1.0.txt``. ``correlate.py`` was seen to fail on a bad
input: a table with a line that is not a table row stops it with
``unparsed line`` and exit status 1, and ``--fail-on-unmatched`` with a
table cut to 50 endpoints ends with ``some endpoints are in one table only``
and exit status 1.

The final stage's own report
----------------------------

Release 1.0's final stage wrote ``final_timing.rpt`` with hold -11.28 ps and
setup +229.35 ps, where sign-off read +11.7 and +166.3 ps. The router's
``extract_parasitics`` does not hand its result to the timer, so that report
timed the design without wire parasitics; a session that extracts and reads
the SPEF back reads +17.8 and +155.0 ps on the same database. The final
stage and every script of release 1.1 read the SPEF back.

Hold at FF
----------

Functional mode, all endpoints, extraction::

    class                   ends    flow worst  sign-off worst  diff min  diff p1   median   diff p99  diff max
    all                     20662   +17.8       +11.7           -10.9     -6.1      -0.6     +16.3     +22.3
    port input              636     +17.8       +11.7           -8.5      -8.0      -5.1     +9.3      +9.6
    output port             575     +52.4       +68.5           -2.0      +0.6      +15.4    +19.3     +21.6
    register to register    8489    +23.9       +23.7           -5.9      -3.4      -0.6     +12.3     +22.3
    scan                    9127    +18.2       +17.3           -7.7      -2.7      -0.5     +0.2      +3.9
    memory pins             1827    +28.5       +26.5           -10.9     -7.6      -2.6     +4.7      +7.5
    clock-gate enable       8       +135.4      +133.7          -3.7      -3.7      -1.3     +2.9      +2.9

The endpoints under 40 ps of flow slack, by the view of the wires (all
classes together, then the two widest classes)::

    view            ends    diff min  diff p1   median   diff p99  diff max
    placement       10517   -22.1     -12.1     -0.4     +3.9      +10.7
    global route    10473   -18.0     -11.1     -0.5     +4.4      +11.5
    extraction      10529   -8.5      -6.3      -0.5     +0.3      +9.6

    extraction, port input     550  -8.5  -8.0  -5.3  +9.3  +9.6
    extraction, scan          8244  -6.7  -1.9  -0.5  +0.1  +2.4
    extraction, memory pins    551  -5.5  -4.5  -2.0  -0.2  +7.2
    extraction, reg to reg    1184  -3.1  -2.0  -0.6  +7.5  +8.8
    placement, port input      436 -22.1 -19.9  -8.7  +8.6  +9.0
    placement, scan           8334 -17.6  -4.4  -0.3  +2.9  +9.8

The shift mode gives the same figures within 0.1 ps, except on a few scan
endpoints that the flow reads more pessimistically than sign-off (largest
differences +17.5 ps with extraction and +22.0 ps with the global-route
estimate).

- Extraction reads hold at most 8.5 ps more optimistically than sign-off on
  the endpoints that a margin decides, and 6.7 ps outside the port inputs.
  The port inputs differ most because their budgets count from the register
  nearest the mean clock arrival, which the constraints pick when they are
  read. The flow's stages, and these tables, read them before any wire is
  timed, and the router's timer then took ``u_csr.quads_in_event[0]`` (clock
  at 102.1 ps at FF once the SPEF is read), where sign-off took
  ``u_release.dec_queue[2][90]`` (98.1 ps on its early path). Read again
  after the SPEF, the constraints give ``u_dispatch.queue_warp[2][42]``
  (98.0 ps), and the worst quad input reads +14.5 ps instead of +18.6 ps,
  against sign-off's +11.7 ps. The flow was not changed for this: the margins
  below belong to the flow as it reads its constraints.
- The placement and global-route estimates spread from about -20 to +11 ps
  on those endpoints, wider than most hold misses that they would repair, in
  both directions.

Setup at SS
-----------

Functional mode, the endpoints under 250 ps of flow slack::

    view            ends    flow worst  sign-off worst  diff min  diff p1   median   diff p99  diff max
    placement       2403    +135.0      +166.3          -4.1      +1.9      +18.3    +72.1     +94.6
    global route    3093    +121.7      +166.3          +6.4      +13.7     +31.1    +78.8     +107.5
    extraction      2190    +155.0      +166.3          +0.1      +2.0      +6.5     +34.5     +42.0

Over all endpoints the extraction's differences run from -9.3 ps (a port
input, in a class whose worst slack is +179.7 ps) to +45.0 ps. No shift-mode endpoint has less
than 6.3 ns of setup slack.

Margins and why each stage repairs what it repairs
--------------------------------------------------

``flow/margins.tcl`` holds the margins, on top of the constraints' 8 ps of
hold and 35 ps of setup uncertainty:

=============  ===========  ===========  =============================================
Stage          Hold margin  Setup margin Wires it repairs on, and why
=============  ===========  ===========  =============================================
Clock tree     -11 ps       15 ps        Placement estimate. It can overstate a hold miss
                                         by up to 10.7 ps, so only ends that miss by
                                         more than 11 ps are sure to miss at sign-off;
                                         the rest wait for real wires. Setup keeps
                                         release 1.0's margin.
Route          -12 ps       10 ps        Global-route estimate, which can overstate a
                                         hold miss by 11.5 ps; the same rule.
ECO            +10.5 ps     5 ps         Extraction, which reads hold no more than
                                         8.5 ps more optimistically than sign-off on
                                         the ends a margin decides; 2 ps of guard on
                                         top. It never read setup more optimistically
                                         there.
Threshold      -            floor 55 ps  Extraction. An LVT cell goes to RVT only while
recovery                                 setup stays at 55 ps: the specification's aim
                                         of +50 ps at sign-off and 5 ps of guard.
=============  ===========  ===========  =============================================

Release 1.0 padded hold on every view, with margins set by hand on top of
the uncertainty (12, 10 and 15 ps), and its hold buffers came in at each
stage: 947 at the clock tree, 467 on global routes and 2,085 on extracted
wires (``make cell-kinds`` on run 16's stage databases). Release 1.1 pads
almost all of its hold on extracted wires; ``runs/10-release-1.1.rst`` gives
what each stage added and what sign-off then read.

Not covered
-----------

The TT corner was not correlated (its hold slack was +22.0 ps in release
1.0, twice FF's). Only the worst path to each endpoint is compared. The
global-route view comes from a global route of the final netlist, with its
hold and repair buffers, not of the route stage's own netlist. The
correlation belongs to release 1.0's clock tree and extraction: a change to
either calls for a new one, and ``make correlate`` after a whole sign-off run
gives it.

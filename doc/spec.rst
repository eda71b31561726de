=========================
Kythira-QDU specification
=========================

Kythira-QDU is the fragment quad dispatcher of one graphics cluster. It sits
between the rasterizer and the shader-core array, takes up to four 128-bit
quads a cycle from the west, packs them into 32-thread warps of eight quads
and sends each warp east as two 512-bit beats. A per-pixel scoreboard marks
every quad that overlaps an older quad of another primitive still in flight,
and the release unit returns one grant per completed warp, so that for any one
pixel the grants leave in primitive order. The GPU carries eight of these
blocks, one per cluster.

The block is closed flat on ASAP7 with RVT and LVT cells only. From release
3.0 it ships as two parts built from one set of sources (section Parts).
Release 2.0's layout ships in two speed grades, with the core clock at
800 MHz or at 1 GHz, and a compact derivative runs at 800 MHz on a smaller
outline. The synthesis of the first full layout run gave 40,850 cells,
9,124 of them registers, beside 13 SRAM macros. Ports, formats, link
protocols and registers are given in the Kythira-QDU interface document,
which is the reference for verification.
This document describes how the block works and why its sizes are what they
are.

Operation
=========

A group of up to four quads is taken from the west port when ``quad_ready``
is high. Lane 0 is the oldest quad of the group. The input stage writes the
payloads into the quad buffer and sends each quad's position, coverage and
primitive tag to the scoreboard. The scoreboard holds, for every pixel of a
64 x 64-pixel window, the tag of the newest quad in flight there and a count
of the quads in flight. A quad that finds an older quad of another primitive
on one of its covered pixels is held, which means it leaves with its wait
flag set. Either way it increments the counts of its covered pixels and
writes its own tag.

The packer keeps ``OPEN_WARPS`` warps open (4 in this build) and places each
group, or each part of a group, into one half of one open warp. A warp never
holds two quads at the same scoreboard position. A warp closes when both
halves are used, when it has been open for the programmed timeout, when a
younger warp closes, or, as the oldest open warp, when a sub-group needs a
new warp and all ``OPEN_WARPS`` slots are taken. The dispatch stage then
writes the warp's entry into the in-flight warp table and sends its two
beats east.

The shader array shades each warp and accesses its pixels. A quad without
the wait flag may access them at once, and a held quad only after every
older warp has been granted. When all of a warp's accesses are done, the
shader array returns a completion. The release unit reads the warp's table
entry and decides the grant. A warp with no held quad is granted at once. A
warp with a held quad is granted only when every older warp has been
granted. Granting a warp decrements the counts of its quads' pixels, so the
scoreboard lets a pixel go only after its last access has finished.

As an example, take two triangles A (tag 10) and B (tag 11) that share the
quad at column 100, row 40. A's quad arrives first, finds count 0 and is
placed with its wait flag clear. The pixel now holds count 1 and tag 10.
B's quad arrives a few cycles later, finds count 1 with tag 10, which differs
from its own, and is held. It goes into the most recently opened warp. The
shader array may shade B's warp at once, but B's quad writes the pixel only
after A's warp has been granted, which follows A's write. B's warp then
completes and is granted, and only its decrement frees the pixel for a third
triangle.

Clocks, resets and modes
========================

============  ===================================================  ==============
Clock         Functional mode ``func``                             Mode ``shift``
============  ===================================================  ==============
``core_clk``  800 MHz or 1 GHz by grade, uncertainty 35 ps setup,  100 MHz
              8 ps hold
``apb_clk``   100 MHz, asynchronous to ``core_clk``                100 MHz
============  ===================================================  ==============

Both clocks keep their names in both modes. In ``func``, ``scan_en`` and
``scan_mode`` are 0, and in ``shift`` both are 1. The two domains meet in
one place only, the register crossing described under Resets.

Each domain has its own active-low reset (``core_rst_n``, ``apb_rst_n``).
A two-flop synchronizer of its own clock samples the pin as data, so the
domain's logic enters and leaves reset two edges after the pin falls and
rises, and no flop ever sees the pin change between clock edges. Every other
register takes a synchronous reset from that synchronizer's output, because
no ASAP7 scan flop has an asynchronous reset. Data registers that need no
reset get none. A reset pin must be held low for at least four cycles of its
own clock, so that the synchronizer is sure to see it. The four core
handshake outputs (``quad_ready``, ``warp_valid``, ``grant_valid`` and
``cmpl_credit``) and ``apb_pready`` are the AND of their register with both
the pin and the synchronizer output of their domain. They fall as soon as
the pin asserts and stay low until the logic has left reset, so no port
takes a transfer while the logic behind it is in reset.

Parts
=====

Both parts have the same function and are built from the same RTL,
reference model, testbench and design description (``design.json``, with
``OPEN_WARPS`` at 4). Each part is laid out in its own build folder
(``build/qdu`` and ``build/qdu_c``).

===========  ==========================  =========  ======================  ==================
Part         Layout                      Closed at  Die (um)                Sign-off
===========  ==========================  =========  ======================  ==================
``qdu``      Release 2.0's, unchanged    1 GHz      220.536 x 149.040,      ``qdu``,
                                                    32,869 um2, 3:2         ``qdu_1g``
``qdu_c``    Compact derivative          800 MHz    220.536 x 125.280,      ``qdu_c``
                                                    27,629 um2, 1.8:1
===========  ==========================  =========  ======================  ==================

``qdu`` carries every target of this specification on release 2.0's
layout, and ships in the two grades described under Speed grades.

``qdu_c`` serves the GPU's cost-down part, which carries eight blocks at
800 MHz and whose die cost follows the block's area. It is synthesized on
its own against the 800 MHz constraints, since a netlist closed for 1 GHz
carries LVT cells and sizing that this part does not need. It keeps the
scan plan (16 chains), the eight clock gates and the spare cell mix (36
groups, 792 cells), so that a metal-only change can be made on both
parts. Its outline replaces the 3:2 shape and the 53% starting
utilization that bind ``qdu`` (section Outline), and every other target
of this specification binds it. It signs off as configuration ``qdu_c``
with the modes ``func`` and ``shift``, the clocks ``core_clk`` and
``apb_clk`` and the port prefixes of ``qdu``. Its threshold recovery floor
is 55 ps, the aim of +50 ps at sign-off at 800 MHz plus the 5 ps that
extraction needs.

The derivative's floorplan, power grid and flow settings lie in
``flow/qdu_c``, which only its own build reads. The stages that both
parts share take a part's values through settings whose defaults are
release 2.0's, so no change made for the derivative moves release 2.0's
layout.

Speed grades
============

Release 2.0's layout ships in two grades. The 800 MHz grade is held to
the specification's limits and signs off as ``qdu``. The 1 GHz grade serves
a faster grade of the GPU and signs off as ``qdu_1g`` against limits of its
own. Both sign-off configurations read the same netlist and routed layout,
and share the modes, the clock names and the port prefixes. Only the core
period of ``func`` differs. Synthesis and every layout stage work against
the 1 GHz constraints. The outline and the signal pin order are those of
the 800 MHz block.

The setup uncertainty stays 35 ps and the hold uncertainty 8 ps at both
grades, because jitter and margin do not scale with the period. The APB
clock and the shift clock stay at 100 MHz.

The rasterizer and the shader array run on the same core clock as the
block, so each core link keeps the share of the core period that it has at
800 MHz, and the APB link keeps its 4.0 ns. The table under Port budgets
gives the shares and what they leave inside the block at both grades, and
the Kythira-QDU interface, section Timing at the ports, gives the budgets
outside in ps. The functional constraints take the core period from one
variable and derive the link budgets from it. The 1 GHz grade's file sets
the period to 1,000 ps and reads the 800 MHz grade's file, so the grades
share every other line. The scan ports keep 625 ps in ``func`` at both
grades, since they carry no data there.

Latencies count in core cycles, because the partners' queue depths count in
cycles. The fill and release figures below hold at both grades, and the
1 GHz grade adds no pipeline stage (see Fill path). The packer loop stays
in one cycle, with its compares made a cycle ahead. The event counters stay
plain 32-bit counters, since synthesis builds their carry fast enough for
1 GHz. No counter is split into registered halves, so a read never returns
a value that the counter did not hold.

The threshold recovery of the layout turns an LVT cell back to RVT only
while the setup slack at SS on extracted wires stays at 25 ps or more. That
floor is the aim at sign-off at 1 GHz, +20 ps (2% of the period, kept
because the memory views are typical only), plus 5 ps.

Sixteen-bank derivative
=======================

Small primitives give groups whose four quads lie far apart. The input
sends the longest prefix of a group whose lanes fall in different banks, and
every sub-group takes a whole warp half, so a group that splits costs rate.
With quads at independent random positions, eight banks split a group into
1.66 sub-groups on average and sixteen banks into 1.35. The derivative
``qdu_s`` builds the scoreboard from sixteen ``fakeregfile_64x64`` banks,
which hold the same 1,024 entries of 64 bits as the eight 128 x 64 banks. It
has ``qdu``'s ports, pin order, register map, latencies and ordering rules,
so it can replace ``qdu`` in the cluster.

The bank count is the top parameter ``SCOREBOARD_BANKS``. Its default comes
from the define ``QDU_SCOREBOARD_BANKS``, which is 8 unless the part's
design description or synthesis sets it to 16. Every unit takes the count
from the top, and no module is copied for the derivative.

=====================  ==============================  ======================
Item                   8 banks (``qdu``, ``qdu_c``)    16 banks (``qdu_s``)
=====================  ==============================  ======================
Bank of index          ``{y[0], x[1:0]}``              ``{y[1:0], x[1:0]}``
Row in the bank        ``{y[4:1], x[4:2]}``            ``{y[4:2], x[4:2]}``
Macro                  ``fakeregfile_128x64``          ``fakeregfile_64x64``
Bank groups (gates)    4 of 2 banks                    4 of 4 banks
Post-reset clear       128 cycles                      128 cycles, every row twice
Quad-buffer reads      one read a beat                 held slots, read ahead
=====================  ==============================  ======================

Here x and y are the quad position bits of the scoreboard index
``{y[4:0], x[4:0]}``. Four quads in a row, four in a column and a 2 x 2
block at any alignment fall in four different banks with sixteen banks.
Bank group g holds banks 4g to 4g+3, which stand in one column of the
floorplan, and each group has its own clock gate, so the block keeps eight
clock gates. The clear writes all 64 rows of every bank in parallel, twice
over, so it takes 128 cycles as with eight banks. ``quad_ready`` then rises at
the same edge after a core reset in every part, which the testbench's
reference model requires and which keeps the part a drop-in for ``qdu``.

The input's bank-conflict logic, each lane's read-data select, the write
ports and the release's decrement scheduler cover all sixteen banks. A
decrement whose bank is claimed by the input waits in the release's job
queue and starts in a later cycle, as with eight banks. With sixteen banks
both of the scoreboard's job entries start decrements in the same cycle,
the older job taking first pick of each bank, and the quads that the
younger job has started are carried over when the older one leaves. Taking
decrements from the head job alone finished 0.405 jobs a cycle on
scattered input, fewer than the input opens, and the ring filled. The
tag-half counters still count a job's quads when it leaves, so they can
read high for longer, never low. The select of each
lane's read data grows from 8 to 16 inputs. It is driven by a one-hot bank
register that is written when the lane claims its bank, so the select is
settled early in the read cycle and the forwarding mux stays the last stage
before the wait logic.

A split group can fill one warp on its own: its first sub-group opens a warp
in half 0 and its second sub-group fills half 1. Both halves then point to
the same quad-buffer slot, one pair word with two lane masks. Eight banks
read that slot twice, and because a pair is free of writes only every other
cycle under back-to-back input, the second read waits. A cycle model of the
plan's rules gave 2.55 quads a cycle on scattered input with sixteen banks
this way, and 2.96 when the second half is sent from the first read.

With sixteen banks the dispatch keeps, for each pair, the slot of its last
read, whose word the pair's outputs still hold (section Memories). A half
whose slot is still held is sent without a read, which covers the second
half of a one-group warp. A cycle whose beat needs no read uses the port to
read ahead, for the other half of the head or for half 0 of the next warp in
the dispatch queue, so that a later write to that half's pair costs no
beat. A read ahead never goes to a pair that is written in that cycle or
whose held half is still to be sent, and the quad buffer's read data follow
the pair of the beat in flight. A write into the held slot clears the
record. Some read of the pair always comes between the last beat of a slot
and the next write into it, so the clear only guards the slot allocation.
Each beat sent, read or not, releases its slot reference. The beats carry
exactly what a read each would give, so only the timing changes at the
ports, and the latencies stay 6, 7 and 3 cycles.

Without the read ahead, the rules have two steady states on scattered input.
In one the dispatch queue stays full, about 15% of warps wait a cycle for a
pair that is written, all four packer slots hold closed warps, and a
sub-group that needs a new warp is replayed. Over bank bench seeds 1 to 20 that
gave 2.658 to 2.994 quads a cycle, three seeds below the limit of 2.7. With
the held reads and the read ahead the same seeds give 2.858 to 3.028
(``make PART=qdu_s bench-banks``), and the design's bench, on seed 4,
2.981. The eight-bank parts keep
release 2.0's dispatch, and the README lists the held reads as a later
change for them.

Units and pipeline
==================

==================  ==========================================================
Unit                Function and storage
==================  ==========================================================
Input stage         West register, group queue, sub-group selection, replay and
                    slot allocation, with the quad buffer (4 x
                    ``fakeram7_64x256``)
Overlap scoreboard  Input and release read-modify-write pipelines,
                    forwarding, wait flags, limits and clear, in 8 x
                    ``fakeregfile_128x64`` (1R1W)
Warp packer         Open warp slots, placement, close and timeout, warp IDs
Dispatch stage      Dispatch queue, beat reads, east beat queue, table write
Release unit        Completion FIFO and credits, per-ID state, grants,
                    decrement jobs, with the in-flight warp table (1 x
                    ``fakeram_256x128``)
Registers           APB4 target, configuration, register crossing, counters
==================  ==========================================================

Edges are counted as ``core_clk`` rising edges after the port register has
captured the transfer (edge 0). Cycle t lies between edge t and edge t+1.

Fill path
---------

The fill path runs from the west port register to the east port register.
The table shows the group that fills a warp, with no contention.

====  =========================================================================
Edge  Registered at this edge
====  =========================================================================
0     West register holds the group. With the candidate register empty,
      the group goes to the scoreboard straight from the west register in
      cycle 0, and its row compares against pending scoreboard updates are
      made then.
1     Quad-buffer write into this group's slot. Scoreboard read address
      sampled by the banks. S1 lane registers. In cycle 1 the packer
      compares the lanes against the slots after sub-group n-2 and against
      the sub-group in S2.
2     S2 holds the forwarded entry, the wait flag, the limit checks and the
      new entry value of every lane. In cycle 2 the packer corrects its
      compares by the placement registered at edge 2.
3     S3 holds the placement. The warp that became full is marked closed.
      In cycle 3 it is offered to the empty dispatch queue, is the head,
      requests its table write and starts its first half read.
4     Scoreboard write of the placed lanes. Table write taken unless a
      write is still pending and the table is read in cycle 3 (the ID is
      now SENT). The warp
      enters the dispatch queue. First half's read address sampled.
5     First beat in the east register. Second half's read address sampled,
      which needs the table write taken at edge 4 or earlier.
6     Second beat in the east register with ``warp_last``.
====  =========================================================================

The requirement is the east register by edge 8. A warp filled by consecutive
groups leaves two edges of it unused, but the worst case below takes all
eight. The next warp's beats follow at edges 7 and 8, so the east port
carries one beat a cycle. Each read needs its pair free of a write in its
cycle, and a pair is written at most every other cycle because consecutive
groups alternate pairs. When the halves come from consecutive groups under
back-to-back input, the group in the west register at edge 3 belongs to the
pair of half 0, so half 1 is read first in cycle 3 and half 0 follows in
cycle 4.

The second read waits a cycle when its pair is written in cycle 4. With the
halves in two pairs the second beat then reaches the east register at edge 7.
Both halves sit in one pair when they come from groups n and n+2. Under
back-to-back input that pair is written in cycles 0, 2 and 4, so the reads go
in cycles 3 and 5 and the second beat arrives at edge 7. If the input pauses
for one cycle before group n+3 or n+4, group n+4 is in the west register at
edge 3. The pair is then written in cycles 3 and 5, the reads go in cycles 4
and 6, and the second beat arrives at edge 8. This is the worst case without
contention. The input that fills one warp from groups n and n+2 also fills a
second warp from n+1 and n+3, which waits for the first warp's reads and
whose second beat arrives 9 edges after n+3, or 10 with a pause. That warp
has a warp ahead of it, so we count it as contention.

The fill path therefore has no cycle to spare. The worst fill without
contention already takes 8 edges, one more than the one-pair figure that
the testbench measures (7). No stage may be added between the west and east
registers unless a cycle is removed on the same path. The limits of
``qdu_1g`` and ``qdu_c`` bound the one-pair figure at 7, so that a stage
added there fails their sign-off even though every measured figure would
still lie within 8.

Release path
------------

====  =========================================================================
Edge  Registered at this edge
====  =========================================================================
0     Completion port register.
1     The completion passes the empty completion FIFO. Table read address
      sampled. ``cmpl_credit`` is high in cycle 1.
2     Table data and per-ID state registered, and the decision made. The ID
      becomes FREE (granted) or DONE (waiting), the decrement job of a
      granted warp is queued, and a completion is dropped as stray unless
      its ID was SENT both in cycle 0, when it was read, and in cycle 1.
      The state is sampled in both cycles, because a table write taken at
      edge 1 makes the ID SENT in cycle 1 for a warp that has not left.
3     Grant register (``grant_valid``).
====  =========================================================================

The requirement is a grant by edge 7, so four edges are spare. They are not
used, because the partners' queue depths fix both latencies and a stage added
later could not be absorbed.

Input stage
-----------

Each accepted group gets a 7-bit sequence number. Bit 0 is its write pair,
bits 6:1 its slot in that pair and bits 2:0 its entry in the eight-entry
group queue, so no other allocation state is kept. The group stays in the
queue until every lane is placed.

``quad_ready`` is a register. It is 1 when the post-reset clear is done and
the configuration has arrived, when at most six accepted groups, the west
group included, are not completely placed, and when the next two buffer
slots are free. Two are needed because a group may arrive in the cycle in
which ``quad_ready`` falls.

A candidate register holds the group being sent to the scoreboard. When it
is empty the west group is read directly. Each cycle the input sends the
longest prefix of the
group's unplaced lanes, in lane order and skipping invalid lanes, whose banks
are all different. The rest follows as its own sub-group, so no two lanes of
one sub-group share a bank or an entry. A lane claims its bank whenever it
could be read in that cycle. The bank-conflict logic decides only which
lanes are read, while data routing and decrement selection use the claim.

When the first lane of a sub-group stalls (a limit at S2, or no room at
placement), the stall is registered at edge r+2 of its read at r. In that
cycle the reads made at r+1 and r+2 are dropped with their pending updates,
nothing is sent while the candidate register reloads from the queue, and the
stalled lane is read again at r+4. The lanes before it are placed. A lane
stalled on a limit replays every four cycles until the count drops, and each
replay cycle counts in STALL_CYCLES.

Quad buffer
-----------

Banks 0 and 1 form pair 0, banks 2 and 3 form pair 1. Each accepted group
takes one slot (a 6-bit address) in one pair, with lanes 0 and 1 in the even
bank's 256-bit word (lane 0 in bits [127:0]) and lanes 2 and 3 in the odd
bank's word. The write pair alternates with each accepted group, not with
each cycle, so two consecutive groups always sit in opposite pairs. A pair is
written at the edge after the west register holds a group for it, and a
write wins over a read of the same pair, so the dispatch reads a pair only in
a cycle in which it is not written.

Each slot has a counter, which is 1 while its group is not completely placed,
plus 1 for each placed half that has not been sent, less 1 for each beat
sent. With eight banks every beat is read when it is sent. The slot is free
at 0.

Scoreboard
----------

The scoreboard index of a quad is its position modulo 32 x 32 quads, as
given in the Kythira-QDU interface, section Quad format. The bank is
``{y[0], x[1:0]}`` and the row in the bank is ``{y[4:1], x[4:2]}``, so four
quads in a row, or a 2 x 2 block at any alignment, fall in four different
banks. A 64-bit entry holds a 12-bit tag and a 4-bit count for each of the
quad's four pixels, pixel p in bits [16p+15:16p] with the count on top.

Both pipelines read at edge r, register at r+1 and write at r+3. The input
places at r+2 and writes placed lanes only. The release starts a decrement
only in a bank that no lane claims in that cycle, at most one per bank, and
never for an entry that the input read at the previous edge, because that
input update is still speculative. So the two pipelines never write one bank
at one edge.

Up to three updates to one entry can be pending when it is read, and the
regfile returns the old word when a row is read on the edge it is written.
Every pending update from either pipeline, including the one written on the
read edge, is therefore forwarded as a delta. The count is the macro's count
plus the pending increments less the pending decrements, and the tag is that
of the newest pending increment, or else the macro's. The row compares are
made in the cycle in which the lane is sent, and registered. Whether the updates that will sit in
the second and fourth stages at the read are still valid is known then, so
it is folded into those compares. Only the third-stage update, whose
placement lands on the read edge, is qualified in the read cycle. The
forwarding mux therefore comes last, right before the wait logic.

A lane replayed on the count limit reads its bank at least every other edge,
which can keep out the decrement that it waits for. Replays after a full ring
do the same to the decrements of younger warps, which must leave the
decrement queue before the completion of the oldest warp can be read. So the
guard does not look at why the input is busy. When decrements wait and none
could start for two cycles, the input sends nothing until one starts, for
two cycles at most. Decrement jobs wait in two entries. Each quad's bank,
and which earlier quads of the job share it, is decoded when the job
arrives, and each bank takes the first ready quad of the job.

The tag-half counters add placed covered quads one cycle late and remove
them one cycle after their decrement job leaves the scoreboard, so a counter
can read high for a cycle but never low. Their empty flags are registered.
The check runs in the placement cycle in lane order, and a lane stalls if it
starts the other half while that half is not empty.

After a core reset the scoreboard writes zero into all 128 rows of all eight
banks in parallel, with every bank group's clock enabled, in 128 cycles
before ``quad_ready`` can rise, since the macros have no reset and would
otherwise keep stale counts.

Packer
------

A slot holds one open warp, with its ID, its remaining life and two halves.
A half holds one sub-group with its buffer pair and slot, lane mask, wait
flags and, per lane, the index, coverage and tag half. A warp opens with
half 0, and the next sub-group placed in it takes half 1, which fills and
closes it. Placement puts all lanes of a sub-group into one half as follows:

- If any lane is held, only the most recently opened warp can take it, and
  only while it is open, has a free half and holds no quad with the index of
  any lane. Otherwise a new warp opens.
- If no lane is held, it goes into the oldest open warp that has a free half
  and no quad with the index of any lane. Otherwise a new warp opens.
- A new warp needs a free slot and a free warp ID. Without them the
  sub-group is replayed. If every slot is taken, the oldest open warp is
  closed at once so that its slot frees up.

A new warp takes the ID ``ring_head + open_valid``. ``open_valid`` is a
registered pulse in the cycle after the opening, with ``ring_head`` showing
that ID, and the head increments at the next edge. The ring is full when this
allocation pointer is 256 ahead of the release unit's tail.

A sub-group that can place only into a new warp and finds the ring full, or
the next ID's grant waiting at the grant port, waits for that ID. It comes
back to S2 only with each replay, so the packer keeps the wait in a register
that each attempt sets or clears. RING_FULL_CYCLES counts every cycle of the
wait in which the ID is still not free, and STALL_CYCLES the replays.

A free slot keeps loading the core copy of TIMEOUT, so a warp uses the value
from the cycle before it opened and closes after that many cycles open. A
warp counts as closed as soon as any younger warp is closed. The oldest
occupied slot offers itself to the dispatch queue once it is closed, straight
from the slot registers, so warps leave in ring order, one per cycle. A full
warp is closed at edge 3 of its last group and enters the dispatch queue at
edge 4. With the queue empty it is already the dispatch head in cycle 3.

The position compares for sub-group n are made in its S1 cycle against the
slots after sub-group n-2 and against the sub-group in S2, and registered.
In the S2 cycle they are corrected by the placement registered at the edge
before. This keeps the compares out of the placement loop, which is the
block's critical loop.

Dispatch
--------

The dispatch queue holds four closed warps in ring order. A warp that the
packer offers while the queue is empty is the head in the cycle of the offer,
and it enters the queue at the next edge with its table write and reads as
far as they went. For the head the dispatch requests the table write and
starts at most one half read a cycle. With sixteen banks it may also read
ahead (section Sixteen-bank derivative). Half 0 goes first unless its pair is
written in that cycle. An unused half needs no read and leaves as a beat
with ``warp_qvalid`` 0, zero data and ``warp_wait`` 0.

The table write of an offered warp can be taken at the edge after the warp
closes. A warp closes at the second edge after the cycle in which it opened
at the earliest, and its ID becomes OPEN at that same edge, so the write
always finds the ID OPEN.
The half sent second carries ``warp_last`` and starts only once the table
write was taken at an earlier edge. The shader array completes a warp only
after both beats, so a completion never finds its ID still OPEN. One warp is
sent at a time, so its two beats are back to back.

The east port is an output register with a two-entry skid queue. A beat read
starts only while the register, the queue and the read in flight hold at
most two beats, and ``warp_ready`` drives only the enables of the register
and the queue. This gives one beat a cycle with ``warp_ready`` held high and
loses nothing when it falls.

Release
-------

The completion register feeds a four-entry FIFO, which is bypassed when
empty. Each completion taken from it returns one credit, strays included.
A table read for a DONE ID at the tail wins over a completion. A read is
made only while the grant queue and the reads and decisions in flight come
to fewer than five, and the decrement queue and the reads in flight to fewer
than four.

The table has one port. A table entry holds eight quads, quad q = 4 x half +
lane in bits [15q+14:15q] as ``{epoch, coverage[3:0], index[9:0]}``, with
coverage 0 for an empty lane, and the warp's wait bit in bit 120. Bits 127:121
are 0. Reads have priority. The dispatch write is taken when no write is
pending or no read is made in that cycle, and a pending write enters the
table in the first cycle without a read. A read whose ID the pending write
holds, including a write taken at the read edge, takes the pending entry.

Each warp ID has one of four states: FREE, OPEN (allocated by the packer),
SENT (table entry written) and DONE (completed with its wait bit set, waiting
for its turn). The tail is the oldest ID that is not FREE. It advances by one
at the edge after it finds a FREE ID. When it sits on a DONE ID in cycle T,
the table is read again and ``grant_valid`` rises at edge T+3, so a chain of
waiting warps is granted one every three cycles.

Granting frees the ID at the decision, pushes the grant into the grant queue
(the decision register, a four-entry skid and the output register) and queues
the table entry as a decrement job (four entries). A full grant queue stops
reads, so completions wait in their FIFO and credits stop returning. The
tail moves past the freed ID at once, so a chain of waiting warps keeps its
pace of one grant every three cycles. But the grant may still wait at the
port, and if the packer opened the ID again the shader array would receive a
warp with an ID whose grant it has not yet taken. So the packer opens no
warp while the ID that it would open next (``ring_head + open_valid``) sits
in one of the six places of the grant queue. The ID may be opened again once
the shader array has taken its grant (``grant_valid`` and ``grant_ready`` at
one edge).

The compare is registered, because ``ring_head`` would otherwise travel to
the release unit and back into the placement loop's last gate. In each
cycle the release unit compares both IDs that the packer may want in the
next cycle, ``ring_head + open_valid`` and one more, with the grant queue,
registers both results, and ``open_valid`` picks one. A grant taken at an
edge therefore blocks its ID for one more cycle. An ID decided at an edge
is missing from the compare for the cycle after it, but it was SENT or
DONE until that edge, so the tail has not passed it and the ring counts as
full for that ID.

Ordering rules
==============

These rules make the interlock correct. They are requirements on the RTL
and are checked by the message model and the pipeline model.

O1. Wait flag.
   For each covered pixel, a quad is held when the count is 2 or more, or
   when it is 1 and the stored tag differs from the quad's own. The second
   case lets two quads of one primitive share an entry (positions 64 pixels
   apart alias) without a false wait. One such pixel is enough to hold the
   quad. The lanes of one group are resolved in lane order, so a later
   lane sees an earlier lane's update. A quad with coverage 0 is never held
   and changes nothing in the scoreboard.

O2. Warp ring.
   Warp IDs come from a ring of 256 in opening order, so ring order is
   opening order. The ring is full when the allocation pointer is 256 ahead
   of the tail, and a warp then cannot open. The tail passes an ID at its
   grant decision, but the ID opens again only after its grant has been
   taken at the port, so the shader array never receives an ID that it
   still holds.

O3. Placement.
   A held quad goes only into the most recently opened warp, as stated
   under Packer. A quad that is not held may go into any open warp. No warp
   holds two quads with one scoreboard index.

O4. Ring-order dispatch.
   Warps are dispatched in ring order. Closing a warp closes every older
   open warp first. So the oldest ungranted warp is always either in the
   shader array or next to be sent, and the shader array can hold it
   whatever its room.

O5. Grants.
   A completed warp whose wait bit is clear is granted at once. A warp with
   its wait bit set is granted only when every older warp in ring order has
   been granted, that is when its ID is the tail. Otherwise it becomes DONE
   and is granted after a fresh table read when the tail reaches it.

O6. Decrement after grant.
   The counts of a warp are decremented after its grant is decided, never
   at completion.

O7. Count saturation.
   A covered pixel whose count is already 15 stalls the lane, which is
   replayed until a release brings the count down. Counts therefore never
   exceed 15 and never wrap. The starvation guard under Scoreboard lets
   that release through.

O8. Tag halves.
   The tag space is split in two halves by bit 11. Two 12-bit counters hold
   the placed, undecremented quads of each half. The block remembers the half
   of the last placed quad, and a quad of the other half stalls while that
   half's counter is not zero. So two equal 12-bit tags in flight always
   belong to one primitive, as long as the rasterizer numbers the tags for
   this cluster alone, so that a covered quad's tag never lies 2048 or more
   ahead of the last one (the Kythira-QDU interface, section Quad input).
   Tags numbered for the whole GPU can skip a half, and a tag can then come
   back without a change of half. Quads with coverage 0 are neither counted
   nor stalled and do not change the remembered half.

O9. Timeout minimum.
   A timeout of 0 is not allowed. It is stored and read back as 1, so an
   open warp always closes.

O10. Scoreboard bandwidth.
   The input and the release each need up to four read-modify-writes a
   cycle. Input claims take priority. The release starts a warp's eight
   decrements in whatever bank order avoids the claimed banks, and the
   input holds back when no waiting decrement has started for two cycles.
   The table's port carries one dispatch write and one release read every
   two cycles at the sustained rate.

O11. Pixel access.
   The shader array lets a held quad access its pixels only after it has
   taken the grant of every older warp, and returns a warp's completion only
   after all of the warp's accesses. With O5 and O6 this puts the accesses
   to each pixel in primitive order, and the scoreboard keeps a pixel until
   its last access is done. The rule binds the partner and is given in the
   Kythira-QDU interface, section Pixel access.

Protocol models
===============

Two Murphi models, run by ``make model`` outside CI, check these rules at the
smallest sizes at which requests meet on one entry, one warp and one ID.
``make model-faults`` builds each again with one rule switched back to an
earlier form and passes only when the expected counterexample appears.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Model
     - Covers and size
     - Result
   * - Message model
     - Quads, warps, completions and grants between the rasterizer, the
       block and a shader array of finite room, one step per rule. 4 quads
       over 3 positions (0 and 2 share entry 0), 2 primitives, 2 open warps
       of two halves, a ring of 3 IDs, a shader array with room for 2
       warps, 1 completion credit, a grant queue of 1 and a count limit of
       3 standing for 15, with the shader array's pixel accesses as steps of
       their own. Checks ownership, counts and tags, per-pixel grant and
       access order, placement (O1 to O5, O11) and that every quad can still
       be granted.
     - 50,725 states in about 1 s. Switches ``r3-close-alone`` (a warp is
       never sent), ``id-free-at-decision`` (the shader array receives
       an ID that it still holds), ``access-after-grant`` (a pixel is
       accessed out of primitive order) and ``held-waits-own-grant`` (a held
       warp never completes).
   * - Pipeline model
     - The input and release read-modify-write pipelines edge by edge, with
       forwarding, placement, stalls and replay. 3 quads, 2 lanes, 4
       entries at quad positions (0, 0), (0, 1), (2, 0) and (4, 0), whose
       banks follow the bank count (``BANKS``, 8 or 16), 3 pending stages
       in each pipeline, 1 release decrement path, 2 open warps, a ring of
       3 and a count limit of 3. Checks the forwarded count and tag at
       every read, the wait flag, the counts with both pipelines empty,
       that no warp holds one entry twice and that no bank is written
       twice at one edge, by the two pipelines or by two input lanes (O1,
       O3, O6, O10).
     - 914,171 states in about 3 minutes at 8 banks and 860,747 at 16, and
       684,683 and 671,279 with a ring of 2, where a placement stall behind
       a pending decrement can occur. Switches ``r1-forward-one``,
       ``r1-forward-two`` and ``r6-write-before-placement`` (forwarded count
       differs), ``r7-stale-compares`` (a warp holds one entry twice) and
       ``decrement-after-input-read`` (a count stays one too high), at 8
       banks.

Both models leave out the tag-half rule and tag wrap, coverage of more than
one pixel, coverage 0 and invalid lanes, the quad buffer and beat order, the
warp table and its single port, stray completions, resets and configuration.
A warp may close at any time, which stands for every timeout. The pipeline
model was cut from four quads to three to finish within five minutes.

The bank count enters only the pipeline model. The message model places one
quad and decrements one warp per step, so it has no lanes or bank ports, and
which of its positions share an entry depends only on the 64 x 64-pixel
window, so it runs once. With sixteen banks the pipeline model's entries 0
and 3 share bank 0 in rows 0 and 8 and entry 2 moves to bank 8, so its
16-bank runs check the split of a group on one bank, a decrement held off
while the input reads another row of its bank, and a decrement that starts
beside a read of two lanes, which the 8-bank entries cannot reach. Neither
model has the lanes' read-data select, the bank groups and their clock
gates, the clear, more than one decrement start in a cycle or the single
read of a one-group warp. With
three quads its count limit of 3 is never reached, so limit stalls and the
starvation guard are not checked there, and the count-limit cases rest on
the message model and ``+test=limits``.

The message model keeps an ID until the shader array takes its grant, as
the block does. The ``id-free-at-decision`` switch frees it at the decision
instead, and its counterexample is a shader array that receives an ID it
still holds. ``+test=grants`` runs the same case at full size.

Verification
============

The self-checking testbench drives every port through models of the
rasterizer, the shader array and an APB master, and checks every output
against a transaction-level reference model, as described in the Testbench
document. Each run is selected by plusargs.

=================================  ==========================================
Run                                Content
=================================  ==========================================
``+test=workload``                 Four quads a cycle with no overlap, gives
                                   ``quads_per_cycle`` and the activity
``+test=latency``                  Fill and grant latency, group spacings 1
                                   to 3, a short group in a stream, a warp
                                   from groups n and n+2 in one buffer pair;
                                   a split group filling one warp, the read
                                   ahead with the east link stopped and
                                   restarted
``+test=overlap``                  Overlapping sprites, aliasing, updates 1
                                   to 3 groups apart, groups n and n+2,
                                   releases against input reads, full slots;
                                   a conflict at each bank bit, forwarding
                                   of a pending decrement
``+test=limits``                   Count 15, tag halves, full ring, stopped
                                   east link, TIMEOUT 0, a partner with room
                                   for two warps; a count limit with replay
                                   and tag-half turns in every bank
``+test=random +seed=1``           Random traffic in an 8 x 8 quad window
``+test=random_wide +seed=2``      Random traffic in a 24 x 6 quad window
``+test=random_resets +seed=3``    Random traffic with resets of either
                                   domain
``+test=resets``                   Each reset alone in mid-traffic and at
                                   every phase of an APB access, with an
                                   access in the first cycle after it; each
                                   reset alone in traffic over all banks
``+test=registers``                Every register, strobes, unknown
                                   addresses, PSLVERR in a core reset
``+test=interlock``                A decrement against a dropped input
                                   update, pixel access against a grant,
                                   replays on a full ring against
                                   decrements, a full lap of tags at one
                                   port
``+test=grants``                   ``grant_ready`` low while the ring wraps
                                   with 256 warps held, then completions at
                                   every edge against table writes
``+test=scattered +seed=4``        Scattered workload: a new primitive each
                                   group, positions in a random order of the
                                   window's 1,024, gives
                                   ``scattered_quads_per_cycle``
=================================  ==========================================

The testbench runs at either bank count, through ``design.json`` for eight
banks and ``qdu_s``'s description for sixteen. Its reference model checks
transactions at the ports, which do not depend on the bank count, so it
takes none; its one check that does, ``quad_ready`` low for 128 cycles after
a core reset, set the sixteen-bank clear (review row S5). The cases after
the semicolons above, and the scattered run, come with release 4.0, and
each states its expectation for the bank count. The scattered run fails
below 2.7 quads a cycle at sixteen banks and only prints the figure at
eight. The bank bench (``tb/qdu_bank_tb.sv``, ``make bench-banks``) runs
the same scattered workload over seeds 1 to 20, for its spread.

The shader array model of the bench accesses pixels by the rule of O11 in
every run and checks the access order of each screen pixel. The reference
model checks the tag rule of the interface on every quad. ``make
bench-faults`` runs the wrong readings of both rules and needs each to fail
on its own check. ``make clock-gates`` runs every run again with a probe in
each clock gate cell and requires no gated edge while the gate's unit is
idle.

======================  ======  ====================  ====================
Figure                  Result  Target                Run
======================  ======  ====================  ====================
Quads per cycle         4.000   at least 4            ``+test=workload``
Fill latency (cycles)   6       at most 8             ``+test=latency``
One-pair fill (cycles)  7       at most 8, and 7 for  ``+test=latency``
                                ``qdu_1g`` and
                                ``qdu_c``
Queued one-pair fill    9       none                  ``+test=latency``
Grant latency (cycles)  3       at most 7             ``+test=latency``
Scattered rate          2.981   at least 2.7 for      ``+test=scattered``
                        at 16,  ``qdu_s``
                        0.818
                        at 8
======================  ======  ====================  ====================

Every run passes with the core clock at 1.25 ns and at 1.0 ns, with the
figures above at both periods.

Memories
========

======================  =====  =============  ===========  ==========
Macro                   Count  Size (um)      Use          Power each
======================  =====  =============  ===========  ==========
``fakeram7_64x256``     4      33.25 x 46.80  quad buffer  3 mW
``fakeregfile_128x64``  8      8.36 x 33.60   scoreboard   2 mW
``fakeregfile_64x64``   16     8.36 x 28.00   scoreboard   2 mW
``fakeram_256x128``     1      16.72 x 84.00  warp table   4 mW
======================  =====  =============  ===========  ==========

``qdu_s`` has sixteen 64 x 64 register files in place of the eight 128 x 64
ones, so 21 macros in all. The limits count 2 mW for the smaller macro too.

All are synchronous. Read data appear after the edge that samples the
read address and hold until the next read, also across writes. A regfile
read at the edge that writes the same row returns the old word. Contents
start unknown. The available macro views are abstract and typical only, so
every timing figure that rests on them is an estimate. Each macro sits
behind its wrapper (``qdu_quad_buffer_bank``, ``qdu_scoreboard_bank``,
``qdu_warp_table_ram``), and its instance is ``u_ram`` inside the wrapper.
The scoreboard wrapper picks the register file by its depth in a generate
block, so there the instance is ``gen_ram.u_ram``.

The kit ships no behavioural model of ``fakeram7_64x256``, only an empty
stub, and the project's model defines the hold of the read data. The
``read-hold`` runs (``make read-hold``, ``tests/read_hold``) replace the
model with one whose read data become unknown at every write, or at every
edge without a read, and run every run of the design's bench. At sixteen
banks the dispatch sends a beat without a new read in three cases: the half
read ahead, the second half of a one-group warp from the first half's read,
and the next warp's sub-group of the same group from the previous warp's
read. Each may follow writes to other rows of the pair and idle cycles, so
``qdu_s`` needs the read data to hold until the next read of the macro,
across writes and idle cycles. No beat was sent after a write to the row that
it read. The 8-bank parts take every beat's data at the first edge after its
read, also where that edge writes the pair, so they need the data only past
that edge, as the macro's clock-to-output delay gives. Their runs pass with
either model, and the warp table's macro needs no hold in any part. The kit's
models of some other RAMs load the written word onto the outputs, and with
such a macro ``qdu_s``'s runs fail. The hold is therefore a condition on the
quad buffer macro that is built, and the integration notes state it for
every part.

Resets
======

Core reset alone
----------------

A core reset empties every queue, warp, ID and counter of the core domain.
``core_rst_n`` is the cluster's core reset, so the rasterizer and the shader
array reset with it, and no warp sent before the reset completes after it.
Both ends of the completion link restart with four credits held by the
partner and none held by the block. The scoreboard is cleared. The core copy
of TIMEOUT returns to 0x040, ``need_config`` rises, and ``quad_ready`` stays
low until the clear is done and the APB side has sent TIMEOUT again. A
completion whose ID is not SENT (after a reset, every ID) is dropped and
counted in STRAY_CMPL.

APB reset alone
---------------

An APB reset forces ``apb_pready`` low and returns the APB side, with the
master copy of TIMEOUT, to its reset values. An access in flight is
performed exactly once if its request had been seen by the core, and
otherwise not at all. The APB master is reset with ``apb_rst_n`` and abandons
it. The APB side then sends TIMEOUT (0x040) to the core copy. Core traffic
goes on without a stall, and the core copy keeps its old value until the new
one arrives.

Register crossing
-----------------

Every APB access crosses to the core through a four-phase level handshake.
The APB side takes an access in its setup phase if it has seen ``xack`` low
and neither a resend nor a core reset is pending. It raises ``xreq`` with
``xaddr``, ``xwrite``, ``xwdata``, ``xstrb`` and ``xresend`` held in
registers without reset. ``xresend`` marks the internal TIMEOUT write that
refreshes the core copy. The core performs a request once, on the rising edge
of its synchronized ``xreq``, and raises ``xack``. ``xrdata`` has no reset
and is loaded only when a read is performed. The APB side gives
``apb_pready`` when it sees the synchronized ``xack`` and waits for ``xack``
to fall before the next request. The master copy of TIMEOUT changes only on
a write that ends OKAY. The APB side synchronizes ``~xack``, so until that
synchronizer has refilled after an APB reset the acknowledge counts as high.

``need_config`` is a core register that is 1 from a core reset until the
resend arrives. While it is 1 the core performs only a request marked
``xresend`` and drops any other request that rises, without an acknowledge.
The APB side sends TIMEOUT first after an APB reset, and whenever it sees
``need_config`` with the core out of reset, while waiting accesses get wait
states. A resend is never given up. An access ends with ``PSLVERR`` at once
when the APB side sees the core in reset, and after wait states when it gives
up because it sees the core in reset, or sees ``need_config`` rise, before
any acknowledge. The second case covers a core reset too short to be seen
directly.

The races between the handshake and the two resets resolve as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - APB reset in the idle or setup phase
     - Nothing is performed. TIMEOUT returns to 0x040 and the resend
       follows.
   * - APB reset while ``xreq`` is up and not yet seen by the core
     - ``xreq`` falls. The core either never sees it or sees one rise and
       performs it exactly once. Its acknowledge is ignored.
   * - APB reset after the core performed the access, before or after
       ``apb_pready``
     - Performed once. TIMEOUT still becomes 0x040, because the resend
       follows.
   * - Acknowledge of a request cut by an APB reset
     - It falls within four core cycles. The APB side can start no request
       until its reset releases and its acknowledge synchronizer refills,
       at least three APB cycles, which is longer.
   * - Core reset before the core saw the request
     - After the reset the request looks like a new rise, but
       ``need_config`` is 1, so it is dropped. The access ends with
       ``PSLVERR`` and nothing was performed.
   * - Core reset after the perform, before the APB side saw ``xack``
     - ``xack`` is reset and the core does not perform again. The access
       ends with ``PSLVERR``, or OKAY if the acknowledge was caught first.
       The reset wiped any effect, and the resend restores the master
       value.
   * - Core reset after ``apb_pready``, before ``xack`` fell
     - ``xack`` is cleared. No new rise follows because ``xreq`` is low.
   * - Core reset too short to be seen in the APB domain
     - ``need_config`` stays 1 until the resend arrives. An access in
       flight ends with ``PSLVERR`` and the resend follows.
   * - Core reset during the resend
     - The resend stays up and is performed after the reset. Accesses that
       arrive meanwhile end with ``PSLVERR`` while the core is seen in
       reset.
   * - ``xack`` rising after ``PSLVERR``
     - Cannot happen for an access.
   * - Access in the first cycle after a core reset ends
     - ``PSLVERR`` for about two to three APB cycles, while the APB side
       still sees the core in reset. After that the access waits for the
       resend and then completes.
   * - Access in the first cycle after an APB reset ends
     - Waits for the acknowledge synchronizer to refill and for the resend,
       then completes.
   * - Both resets together
     - TIMEOUT is 0x040 afterwards on both sides.

The core reset indication itself crosses to the APB side through a
synchronizer.

Scan and clock gating
=====================

The block has full scan in 16 chains, with separate chains per clock
domain. No chain ends on a synchronizer's first stage. ``scan_mode`` bypasses both reset
synchronizers so that the reset pins drive the resets directly, and
``scan_en`` drives the test enable of every clock gate. In the RTL
``scan_out`` is 0 and ``scan_in`` is unused. The layout flow swaps the flops
for scan flops, stitches the chains by location and, once the clock tree is
built, orders each chain by clock arrival, as described in the Floorplan
document, section Scan chains.

There are eight clock gates (``ICGx1_ASAP7_75t_R``). Each open-warp slot has
one, enabled while the slot is written. Each scoreboard bank group (banks 2g
and 2g+1) has one on both banks' clocks and the group's per-bank write
registers, enabled while the group is read, written or cleared.

With sixteen banks the group's gate (banks 4g to 4g+3) opens one step
earlier in the logic. Its enable takes every lane that claims a bank of the
group, whether or not the bank-conflict logic lets it read, and every
decrement of either job entry that waits for a bank of the group, together
with the stage valids and the clear. These terms lie one or two gates behind
their registers, and they include every read of the group. A read enable
itself passes the conflict logic and the decrement selection, and came too
late for a gate whose subtree's insertion delay makes its enable due early
(run 39: the three worst setup paths, +25.6 to +26.9 ps, ended at these
enables). The gates stay closed while the scoreboard is idle, as the clock
gate runs show at both counts.

Floorplan and clocking
======================

The Floorplan document gives the placement, pins, power grid and scan
stitching as the scripts build them. The sizes come from the following.

Outline
-------

The outline is the cell area after scan plus the macro area, at 53%
utilization (cells, taps and macros over the core), in a 3:2 rectangle with
the long side west to east. The macros add up to 9,876 um2 (4 x 33.25 x
46.80, 8 x 8.36 x 33.60 and 1 x 16.72 x 84.00). In the first full layout
run the core is 215.2 x 142.6 um (ratio 1.51, 53.0% at the floorplan) and
the die 219.5 x 146.9 um. Every
1,000 um2 of cells moves the width by about 6.6 um. From the RTL freeze on
the floorplan holds the outline of run 08, and both grades keep it (the
Floorplan document, section Outline).

The compact derivative has an outline of its own, with a die of at most
28,000 um2 and the long side west to east. It keeps release 2.0's macro
arrangement and core width (4,004 sites). The south macro row is about
214 um wide, so no 3:2 outline below about 32,000 um2 holds it. The warp
table (84 um) stands under the scoreboard row (33.6 um) with both 1 um
halos between them, and the least core height in whole eight-row blocks
that holds this stack is 448 rows. That gives a core of 216.216 x
120.960 um and the die given under Parts. The cell rows outside the
macros, halos and channels are then planned at about 61%, and the
derivative places at a target density of 0.66 (the Floorplan document,
section Compact derivative).

Placement
---------

The quad buffer is a row along the south edge, each pair mirrored (``MY``
then ``R0``) so that both banks' pins face one channel. The scoreboard is
four bank groups along the north edge, each a mirrored pair around a
channel that opens south, with the group's read-modify-write and bypass
registers at the channel mouth. The band between the rows, about 60 um
tall (about 40 um in the derivative), carries both 512-bit buses west to
east, with the input stage at the west edge, the packer in the middle, and
dispatch and release at the east end.
The warp table stands at the south-east with its pins facing the release
unit in the east column, and the east edge stays free of macros for its
pins.

Pins
----

The quad pins (517) are on the west edge, warp, completion and grant pins
(551) on the east edge, and APB, clocks, resets and scan (126) on the north
edge, each group centred on its logic. West and east pins alternate between
M4 and M6, north pins between M5 and M7. Signals route on M2 to M7, and M8
and M9 carry power only.

The derivative keeps every signal pin on the same edge and in the same
order along it as release 2.0, with positions that follow its outline.
Its band, 38.5 um between the macros' halos, is too short for the 517
quad pins at a step of 0.096 um, and the corner macros block M4 beside
it. The 401 west pins that fit in the band alternate between M4 and M6,
and the other 116 use M6 alone, half
beside quad-buffer bank 0 and half beside scoreboard bank 0. Over the
macros only M6 runs west to east, so both buses use M4 and M6 in the band
and M6 over the macros.

Power grid and IR drop
----------------------

========  ==========  =========  ====================================
Layer     Width (um)  Pitch      Use
========  ==========  =========  ====================================
M1, M2    0.018       row        rails
M5        0.12        5.4 um     core straps
M6        0.288       5.4 um     core straps
M7        0.544       10.8 um    mesh
M8        1.6         10.8 um    mesh
M9        1.6         10.8 um    mesh and the block's supply pins
========  ==========  =========  ====================================

Each macro carries its own M5 and M6 straps and up to two M7 pairs that
reach the M8 mesh. The limit of 3% a rail applies from the M9 pins down,
and the cluster carries its own share above them. The sign-off command
takes the drop at the typical corner (0.7 V, so 3% is 21 mV) with the
workload's power. The macros draw 32 mW of static power together (4 mW for
the table, 3 mW for each quad-buffer bank and 2 mW for each scoreboard
bank) beside what their views give for the workload. Release 1.2's grid,
with M8 every 21.6 um and M9 every 43.2 um, dropped 3.05% on the 1 GHz
workload, most of it along M8 from the scoreboard banks, so release 2.0
runs both at the M7 pitch. The floorplan document, section Power grid,
derives the grid. The derivative uses the same layers, widths and
pitches, and the same limit of 3% a rail.

Clock tree
----------

The core clock enters at the middle of the north edge. Its tree drives the
9,124 registers, the 13 macros and the eight clock gates on RVT and LVT
buffers. The port registers of each edge sit near their pins, and the port
budgets count from the mean clock arrival at the port registers, so the
tree's insertion delay does not eat the budgets. The APB clock drives a
small tree in the north register block. In ``shift`` both trees carry the
100 MHz shift clock.

Sizes and margins
=================

Cells and flops
---------------

The synthesis of the first full layout run gave 40,850 cells with 9,124
registers, about 5,200 of them in the fill path, and 15,520 um2 with the macros. The plan had counted
7,800 flops. Each open-warp slot carries about 330 flops and, with its
compare logic, an estimated 2,500 cells, so ``OPEN_WARPS`` within 3 to 6
moves the count by that step. The sign-off limit allows 96,000 cells.

Clock budget after a macro
--------------------------

The macro clock-to-output is 218 ps in the typical view and 240 ps with its
10% derate for the slow corner.

==============================================  ============  ============
Item                                            800 MHz (ps)  1 GHz (ps)
==============================================  ============  ============
Period                                          1,250         1,000
Setup uncertainty                               -35           -35
Macro clock-to-output with derate               -240          -240
Capture setup, estimate                         -30           -30
OCV of 5% on unshared clock paths, estimate     -25           -25
Left for logic and wire                         about 920     about 670
==============================================  ============  ============

We plan 900 ps at 800 MHz. Three paths use it: quad-buffer data through the
pair mux to the east register (up to 200 um of wire), scoreboard data
through the forwarding mux and wait logic to S2, and table data to the grant
decision. At 1 GHz the same paths get about 670 ps and must still meet in
their present cycles. LVT cells do not speed up the macro or the wire, so
these paths, and not the register-to-register logic, decide the grade. The
first of them had +89 ps at placement at 1.25 ns (the Floorplan document,
section Placement and its checks), which is about -160 ps at 1.0 ns. They
may use LVT down to the specification's 30% RVT floor, repeaters, macro
placement where a path report calls for it and logic restructured at its
cause, but no further cycle.

Port budgets
------------

Every port is registered inside the block. The outside budget (the
Kythira-QDU interface, section Timing at the ports) and the 35 ps of setup
uncertainty come off the period, and the rest is ours.

=====================  =======  ============  ==========  ==========================
Port                   Outside  Inside at     Inside at   Inside path
                                800 MHz (ps)  1 GHz (ps)
=====================  =======  ============  ==========  ==========================
Quad input             40%      715           565         Pin to west register
Warp output            50%      590           465         East register to pin
``warp_ready``         50%      590           465         Enable of 530 registers
Completion input       50%      590           465         Pin to completion register
Grant output           44.8%    655           517         Grant register to pin
``grant_ready``        44.8%    655           517         Enable of the grant queue
APB, on ``apb_clk``    4.0 ns   5,965         5,965       Pin to APB registers
Any port in ``shift``  3.0 ns   6,965         6,965       Scan and mode pins
=====================  =======  ============  ==========  ==========================

The figures left inside exclude setup or clock-to-output. The tightest is
``warp_ready``, whose fanout needs a buffer tree placed at the east edge.
Input hold is checked with a zero minimum delay.

RTL freeze
==========

The RTL was frozen at commit ``8bca655``, whose layout signed off in run 08
(see the run records). A later change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, and goes through the
same review as the plan. Since the freeze the RTL changed for review rows
R14, R16, R21 and R26, and release 1.0 signs off the result in run 13. Coverage of lines and branches runs in CI from the
freeze on.

Release 1.2 changed the RTL once more, for review row R22: the status
register's IDs in use became the ring head less the low nine bits of the
grant counter, so that IDs whose grants wait at the grant port count (the
Kythira-QDU interface, section Registers). Release 1.2 made that change in
metal only, on spare cells. From release 2.0 it stands in ``rtl/``, the
reference model and the testbench, and the layout is built from those
sources. Release 2.0 adds no pipeline stage and splits no counter (review
rows G1 and G4). Release 3.0 changes nothing in ``rtl/``, since the
compact derivative is a second layout of the same sources.

Release 4.0 changed the RTL for the sixteen-bank derivative. The bank count
became a top parameter, the scoreboard, input stage and dispatch take it,
and the sixteen-bank build gained the two-entry decrement scheduler, the
registered claim select and the held reads (review rows S2, S6 and S8). The
eight-bank build synthesizes to release 3.0's netlist apart from the names
of its eight scoreboard banks. The RTL of both bank counts is frozen at
commit ``a1dc3a9``, whose layout of ``qdu_s`` is run 39 (the run records),
with the outline that its netlist gave held in ``flow/qdu_s/floorplan.tcl``.
Later changes to ``rtl/`` again need a reason from a report, a review or a
failing test.

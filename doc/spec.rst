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

The block is closed flat as one level, ``qdu``, on ASAP7 with RVT and LVT
cells only, at 800 MHz. It holds about 48,000 placed cells (an estimate until
the first synthesis) and 13 SRAM macros. Ports, formats, link protocols and
registers are given in the Kythira-QDU interface document, which is the
reference for verification. This document describes how the block works and
why its sizes are what they are.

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
halves are used, when it has been open for the programmed timeout, or when a
younger warp closes. The dispatch stage then writes the warp's entry into the
in-flight warp table and sends its two beats east.

When the shader array has finished the unordered part of a warp it returns a
completion. The release unit reads the warp's table entry and decides the
grant. A warp with no held quad is granted at once. A warp with a held quad
is granted only when every older warp has been granted. Granting a warp
decrements the counts of its quads' pixels.

As an example, take two triangles A (tag 10) and B (tag 11) that share the
quad at column 100, row 40. A's quad arrives first, finds count 0 and is
placed with its wait flag clear. The pixel now holds count 1 and tag 10.
B's quad arrives a few cycles later, finds count 1 with tag 10, which differs
from its own, and is held. It goes into the most recently opened warp. If B's
warp completes first, its grant waits until A's warp has been granted.

Clocks, resets and modes
========================

============  ===========================================  ==============
Clock         Functional mode ``func``                     Mode ``shift``
============  ===========================================  ==============
``core_clk``  800 MHz, uncertainty 35 ps setup, 8 ps hold  100 MHz
``apb_clk``   100 MHz, asynchronous to ``core_clk``        100 MHz
============  ===========================================  ==============

Both clocks keep their names in both modes. In ``func``, ``scan_en`` and
``scan_mode`` are 0, and in ``shift`` both are 1. The two domains meet in
one place only, the register crossing described under Resets.

Each domain has its own active-low reset (``core_rst_n``, ``apb_rst_n``)
with its own reset synchronizer, which asserts asynchronously and releases
after two edges of its clock. Every other register takes a synchronous reset
from that synchronizer's output, because no ASAP7 scan flop has an
asynchronous reset. Data registers that need no reset get none. The four core
handshake outputs (``quad_ready``, ``warp_valid``, ``grant_valid`` and
``cmpl_credit``) and ``apb_pready`` are the AND of their register with the
synchronizer output of their domain, so they fall as soon as the reset
asserts and no port takes a transfer while the logic behind it is in reset.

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
0     West register holds the group and its lane valids. The scoreboard index
      compares against pending updates are made in cycle 0.
1     Quad-buffer write into this group's pair. Scoreboard read address sampled
      by the banks. S1 lane registers. The packer compares the lanes against
      the slot state after group n-2 in cycle 1.
2     S2 holds the forwarded entry, the wait flag, the limit checks and the new
      entry value of every lane. The packer corrects its compares for group n-1
      in cycle 2.
3     S3 holds the placement. The warp that became full is marked closed.
4     Scoreboard write of the placed lanes. The closed warp enters the dispatch
      queue and requests its table write.
5     Table write accepted (the ID is now SENT). First beat's read address
      sampled by the pair that is not written at this edge.
6     First beat in the east register. Second beat's read address sampled.
7     Second beat in the east register with ``warp_last``.
====  =========================================================================

The requirement is the east register by edge 8, so one edge is spare. The
bound assumes that the two halves of the warp sit in different quad-buffer
pairs, which is the case whenever they come from consecutive groups. When a
warp's halves come from groups n and n+2, both sit in one pair. Under
back-to-back input that pair is written at every other edge, so the second
read waits one edge and the second beat can reach the register at edge 9.
We count this as contention for the quad-buffer port, like a scoreboard bank
conflict.

Release path
------------

====  =========================================================================
Edge  Registered at this edge
====  =========================================================================
0     Completion port register.
1     Table read address sampled. The completion passes the empty completion
      FIFO, and a pending dispatch write yields.
2     Table data and per-ID state registered, grant decision made.
3     Grant register (``grant_valid``). The decrement job is queued and its
      reads start in the following cycles.
====  =========================================================================

The requirement is a grant by edge 7, so four edges are spare. They are not
used, because the partners' queue depths fix both latencies and a stage added
later could not be absorbed.

Quad buffer
-----------

Banks 0 and 1 form pair 0, banks 2 and 3 form pair 1. Each accepted group
takes one slot (a 6-bit address) in one pair, with lanes 0 and 1 in the even
bank's 256-bit word (lane 0 in bits [127:0]) and lanes 2 and 3 in the odd
bank's word. The write pair alternates with each accepted group, not with
each cycle, so two consecutive groups always sit in opposite pairs. In any
cycle the dispatch reads the pair that is not being written. Each pair has 64
slots, allocated in ring order. A slot is free again once every lane of its
group has been placed and every beat that refers to it has been read. When
the next slot of the next pair is busy, ``quad_ready`` falls.

Scoreboard
----------

The scoreboard index of a quad is its position modulo 32 x 32 quads, as
given in the Kythira-QDU interface, section Quad format. The bank is
``{y[0], x[1:0]}`` and the row in the bank is ``{y[4:1], x[4:2]}``, so four
quads in a row, or a 2 x 2 block at any alignment, fall in four different
banks. A 64-bit entry holds a 12-bit tag
and a 4-bit count for each of the quad's four pixels.

The input stage sends, each cycle, the longest prefix of the oldest
unplaced lanes whose banks are all different, skipping invalid lanes. The
rest of the group follows as its own sub-group. So no two lanes of one
sub-group ever share a bank or an entry.

Both pipelines read at edge r and write at edge r+3. The input pipeline
writes placed lanes only. A release decrement is started only in a bank that
the input does not read at that edge, at most one per bank, and never for an
entry that the input read at the previous edge, because that input update is
still speculative. So the two pipelines never write one bank at one edge. A
replayed lane can read one bank at every other edge for as long as it stalls,
which would starve the decrement that it waits for. When decrements are
waiting and none has started for two cycles, the input therefore sends
nothing until one starts, which frees the bank and, one edge later, the
entry.

Up to three updates to one entry can be pending when it is read, and the
regfile returns the old word when a row is read on the edge it is written.
Every pending update from either pipeline, including the one written on the
read edge, is therefore forwarded. Forwarding works on deltas. The count is
the macro's count plus the pending input updates covering the pixel minus the
pending release updates covering it, and the tag is that of the newest
pending input update covering the pixel, or else the macro's. The index
compares are made in the cycle before the read and registered, so the
forwarding mux comes last, right before the wait logic.

When the first lane of a sub-group stalls (a limit at S2, or no room at
placement), that lane and every later lane and group are replayed from their
scoreboard read, in order. Their pending updates are dropped, never written
and never forwarded again. The lanes before it are placed.

After a core reset the scoreboard writes zero into all 128 rows of all eight
banks in parallel (128 cycles) before ``quad_ready`` can rise, since the
macros have no reset and would otherwise keep stale counts.

Packer
------

A slot holds one open warp, with its ID, its age and two halves. A half
holds one sub-group with its buffer pair and slot, lane mask, wait flags and,
per lane, the index, coverage and tag half. Placement puts all lanes of a
sub-group into one half as follows:

- If any lane is held, only the most recently opened warp can take it, and
  only while it is open, has a free half and holds no quad with the index of
  any lane. Otherwise a new warp opens.
- If no lane is held, it goes into the oldest open warp that has a free half
  and no quad with the index of any lane. Otherwise a new warp opens.
- A new warp needs a free slot and a free warp ID. Without them the
  sub-group is replayed, and if every slot is taken the oldest open warp is
  closed so that its slot frees up.

The position compares for group n are made in its S1 cycle against the slot
state after group n-2 and registered. In the S2 cycle they are corrected for
group n-1 by compares of n's lanes against n-1's lanes, also made in S1. This
keeps the compares out of the placement loop, which is the block's critical
loop. Closed warps move to the dispatch queue oldest first, one per cycle.

Dispatch and release
--------------------

The dispatch queue holds four closed warps in ring order. For the warp at
its head the dispatch requests the table write and reads the used halves,
one per cycle, each in a cycle in which its pair is not written, in either
order. An unused half is sent as an empty beat without a read. The second
beat is not read before the table write has been accepted. The shader array
completes a warp only after both beats, so a completion never finds its ID
still OPEN. The east
port is an output register with a two-entry skid queue, and a read starts
only while the register, the queue and the reads in flight hold at most two
beats. This gives one beat a cycle with ``warp_ready`` held high and loses
nothing when it falls.

The table has one port. Reads have priority, a pending write waits in one
register, and a read of the same ID takes the pending entry. A table entry
holds eight quads, quad q = 4 x half + lane in bits [15q+14:15q] as
``{epoch, coverage[3:0], index[9:0]}``, with coverage 0 for an empty lane,
and the warp's wait bit in bit 120. That is 121 of 128 bits.

Each warp ID has one of four states: FREE, OPEN (allocated by the packer),
SENT (table entry written) and DONE (completed with its wait bit set, waiting
for its turn). The tail is the oldest ID that is not FREE, and it advances
over FREE IDs by at most one per cycle. The completion register feeds a
four-entry FIFO, and each entry that leaves it returns one credit.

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
   opening order. The ring is full when the head is 256 ahead of the tail,
   and a warp then cannot open.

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
   The counts of a warp are decremented when its grant is given, never at
   completion. The release pipeline keeps completions in order.

O7. Count saturation.
   A covered pixel whose count is already 15 stalls the lane, which is
   replayed in lane order until a release brings the count down. Counts
   therefore never exceed 15 and never wrap.

O8. Tag halves.
   The tag space is split in two halves by bit 11. Two 12-bit counters hold
   the placed, undecremented quads of each half. The block remembers the half
   of the last placed quad, and a quad of the other half stalls while that
   half's counter is not zero. So two equal 12-bit tags in flight always
   belong to one primitive. Quads with coverage 0 are neither counted nor
   stalled and do not change the remembered half.

O9. Timeout minimum.
   A timeout of 0 is not allowed. It is stored and read back as 1, so an
   open warp always closes.

O10. Scoreboard bandwidth.
   The input and the release each need up to four read-modify-writes a
   cycle. Input reads take priority. The release starts a warp's eight
   decrements in whatever bank order avoids the input's banks, and the
   input holds back when no waiting decrement has started for two cycles.
   The table's port carries one dispatch write and one release read every
   two cycles at the sustained rate.

The message model covers quads, warps, completions and grants with a shader
array of finite room, and checks grant order per pixel (O1, O5, O8),
placement (O3) and freedom from deadlock (O4). The pipeline model follows the
scoreboard cycle by cycle, with its tables, forwarding, stalls and replay,
and checks that the counts equal the quads in flight (O6, O7, O10). Each
counterexample becomes a testbench case.

Memories
========

======================  =====  =============  ===========  ==========
Macro                   Count  Size (um)      Use          Power each
======================  =====  =============  ===========  ==========
``fakeram7_64x256``     4      33.25 x 46.80  quad buffer  3 mW
``fakeregfile_128x64``  8      8.36 x 33.60   scoreboard   2 mW
``fakeram_256x128``     1      16.72 x 84.00  warp table   4 mW
======================  =====  =============  ===========  ==========

All three are synchronous. Read data appear after the edge that samples the
read address and hold until the next read. A regfile read at the edge that
writes the same row returns the old word. Contents start unknown. The
available macro views are abstract and typical only, so every timing figure
that rests on them is an estimate. Each macro sits behind its wrapper
(``qdu_quad_buffer_bank``, ``qdu_scoreboard_bank``, ``qdu_warp_table_ram``),
and its instance is ``u_ram`` inside the wrapper.

Resets
======

Core reset alone
----------------

A core reset empties every queue, warp, ID and counter of the core domain.
``core_rst_n`` is the cluster's core reset, so the rasterizer and the shader
array reset with it, and no warp sent before the reset completes after it.
Both ends of the completion link restart with four credits held by the
partner and none held by the block. The scoreboard is cleared. The core copy
of the configuration returns to its reset value and ``quad_ready`` stays low
until the APB side has sent the configuration again. A completion whose ID is
not SENT (after a reset, every ID) is dropped and counted in STRAY_CMPL.

APB reset alone
---------------

An APB reset returns the APB registers to their reset values. An access in
flight is performed exactly once if its request had crossed, and otherwise
not at all. The APB master is reset with ``apb_rst_n`` and abandons it. The
APB side then sends its reset value of TIMEOUT to the core copy. Core traffic
goes on without a stall, and the core copy keeps its old value until the new
one arrives.

Register crossing
-----------------

Every APB access crosses to the core through a four-phase level handshake.
The APB side raises ``xreq`` with address, write flag, data, strobes and a
configuration flag held in registers without reset. The core performs the
access once when its synchronized ``xreq`` is high and ``xack`` is low, then
raises ``xack`` with the read data held. The APB side completes the access
with ``PREADY`` when its synchronized ``xack`` rises, drops ``xreq``, and
raises no new request until it has seen ``xack`` low. The core flag
``need_config`` is 1 from a core reset until a configuration write arrives.
While it is 1 the core performs only a request with the configuration flag
and leaves every other request unanswered. The APB side sends the
configuration (TIMEOUT with the flag) whenever it sees ``need_config`` high,
ahead of any waiting access.

The races between the handshake and the two resets resolve as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Core reset while the APB side waits for ``xack``
     - The APB side sees the synchronized core reset or ``need_config``,
       ends the access with ``PSLVERR``, and drops ``xreq``. Whatever the
       core did before the reset was cleared by it.
   * - Core reset too short for the APB side to see it
     - ``need_config`` stays 1 until the configuration arrives, so it is
       always seen. A request still high after the reset is left unanswered
       and ends with ``PSLVERR``.
   * - ``xack`` would rise after the APB side gave up
     - It cannot. After a core reset the core answers nothing without the
       configuration flag, and the configuration is sent only after the old
       request has been dropped.
   * - Core performs, raises ``xack``, then resets before the APB side sees
       it
     - The access ends with ``PSLVERR``. The reset cleared the write, the
       master copy was not updated, and the resend restores the old value.
   * - APB reset after the core performed the access
     - The core keeps the result and drops ``xack`` when it sees ``xreq``
       low, which the reset holds for at least two APB cycles.
   * - First request after an APB reset
     - Raised only after two APB cycles with the synchronized ``xack`` low,
       so a stale acknowledge is never taken for a new one.
   * - Access that starts during either reset or in the first cycle after
     - Given in the Kythira-QDU interface, section Resets at the ports.

The core reset indication itself crosses to the APB side through a
synchronizer, and the read-data holder has no reset.

Scan and clock gating
=====================

The block has full scan in 16 chains, with separate chains per clock
domain. No chain ends on a synchronizer's first stage, and the reset
synchronizer flops are not on a chain. ``scan_mode`` bypasses both reset
synchronizers so that the reset pins drive the resets directly, and
``scan_en`` drives the test enable of every clock gate. In the RTL
``scan_out`` is 0 and ``scan_in`` is unused. The layout flow swaps the flops
for scan flops and stitches the chains by location.

There are eight clock gates (``ICGx1_ASAP7_75t_R``). Each open-warp slot has
one, enabled while the slot is written. Each scoreboard bank group (banks 2g
and 2g+1) has one on both banks' clocks and the group's per-bank write
registers, enabled while the group is read, written or cleared.

Floorplan and clocking
======================

Outline
-------

The outline is the cell area after scan plus the macro area, at 53%
utilization (cells, taps and macros over the core), in a 3:2 rectangle with
the long side west to east. The macros add up as follows.

=================  ==========
Macros             Area (um2)
=================  ==========
4 x 33.25 x 46.80  6,224.4
8 x 8.36 x 33.60   2,247.2
1 x 16.72 x 84.00  1,404.5
Total              9,876.1
=================  ==========

With an estimated 6,000 um2 of cells the core is (6,000 + 9,876) / 0.53 =
29,955 um2, which at 3:2 gives 212 x 141 um. Every 1,000 um2 of cells moves
the width by about 6.6 um. The outline is recomputed from the first
synthesis and then frozen.

Placement
---------

The quad buffer is a row along the south edge, flush with the core edge,
since rows shorter than 14 um beside a macro get no tap. Each pair is
mirrored (``MY`` then ``R0``), so that the left-edge pins of both banks face
one channel that opens north. The scoreboard is four bank groups along the
north edge, each a mirrored pair around a channel that opens south, with the
group's read-modify-write and bypass registers at the channel mouth. The
quad-buffer row is 46.8 um tall and the scoreboard row 33.6 um, which leaves
a logic band of about 60 um between them. The band carries both 512-bit
buses west to east, with the input stage at the west edge, the packer in the
middle, and dispatch and release at the east end.

The warp table stands at the south-east, mirrored so that its pins face the
release unit. It is 84 um tall and reaches into the band up to about 84 um
from the south edge, so the east end of the warp bus passes north of it,
through the 23 um between its top and the scoreboard row. The east edge stays
free of macros for its pins. All macro positions are derived in the scripts
from the die size and the macro sizes, and the macros are found by master
name.

Pins
----

The quad pins (517) are on the west edge. Warp, completion and grant pins
(551) are on the east edge. APB, clocks, resets and scan (126) are on the
north edge, centred on their logic. On a 141-um edge, 551 pins on M4 and M6
use well under half of the horizontal tracks. Signals route on M1
to M7. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M7 to M9 mesh whose
M9 straps are the block's supply pins. The limit of 3% a rail (18.9 mV at
0.63 V) applies from those pins down, and the cluster carries its own share
above them. The macros draw 4 mW for the table, 3 mW for each quad-buffer
bank and 2 mW for each scoreboard bank, 32 mW and 50.8 mA together. The cells
draw an estimated 20 mW. The densest load is a scoreboard bank at 11.3 uA/um2
against 3.1 for a quad-buffer bank, 4.5 for the table and an assumed 3.2 for
the densest cells.

==================  ================  ==========
Layer               Strap width (um)  Pitch (um)
==================  ================  ==========
M1, M2 rails        0.018             0.54
M5, M6 over cells   0.12, 0.288       10.8
M5, M6 over macros  0.12, 0.288       2.16, 4.32
M7, M8              0.288, 1.0        10.8
M9 (supply pins)    1.0               21.6
==================  ================  ==========

We estimate each layer's drop as a strap fed from both ends under uniform
load, with the kit's layer resistances and M8 and M9 taken at M7's
resistance per square. The last two columns are these estimates, for the
densest cells and for a scoreboard bank.

==============================  =============  ==========  ===============
Part of the path                Allotted (mV)  Cells (mV)  Scoreboard (mV)
==============================  =============  ==========  ===============
Rails and their vias to M5      4.0            1.6         none
M5 and M6                       5.0            2.6         1.2
M7 and M8 to the M9 pins        6.0            1.5         5.3
Margin for vias and macro pins  3.9
Total                           18.9           5.7         6.5
==============================  =============  ==========  ===============

The grid analysis at sign-off replaces these estimates.

Clock tree
----------

The core clock enters at the north edge. Its tree drives about 7,800 flops,
the 13 macros and the eight clock gates on RVT and LVT buffers. The port
registers of each edge sit near their pins, and the port budgets count from
the mean clock arrival at the port registers, so the tree's insertion delay
does not eat the budgets. The APB clock drives a small tree in the north
register block. In ``shift`` both trees carry the 100 MHz shift clock.

Sizes and margins
=================

Cells and flops
---------------

At ``OPEN_WARPS`` = 4 we count about 7,800 flops, broken down as follows.

=============================================  ===========
Part                                           Flops
=============================================  ===========
West register                                  516
Scoreboard pipelines                           1,600
Packer                                         1,300
Dispatch                                       1,100
Release, with its ring, DONE and wait vectors  1,200
Input stage, registers and crossing            about 2,100
=============================================  ===========

As scan flops (0.36 um2 each) they take about 2,800 um2. With an estimated
40,000 other cells at an average of 0.08 um2, the cell area is about
6,000 um2. Each open-warp slot carries about 330 flops and, with its compare
logic, an estimated 2,500 cells. The design is built at 4 slots, the cells
are counted at the first synthesis, and ``OPEN_WARPS`` is then set within 3
to 6 to come nearest 48,000 placed cells. The sign-off limit allows 96,000.

Clock budget after a macro
--------------------------

The macro clock-to-output is 218 ps in the typical view and 240 ps with its
10% derate for the slow corner.

==========================================================  =========
Item                                                        ps
==========================================================  =========
Period                                                      1,250
Setup uncertainty                                           -35
Macro clock-to-output with derate                           -240
Capture setup, estimate                                     -30
OCV of 5% on unshared clock paths, estimate                 -25
Left for logic and wire                                     about 920
==========================================================  =========

We plan 900 ps. Three paths use it: quad-buffer data through the pair mux to
the east register (up to 200 um of wire), scoreboard data through the
forwarding mux and wait logic to S2, and table data to the grant decision.

Port budgets
------------

Every port is registered inside the block. The external delay comes off the
period, and the rest is ours.

=====================  ============  ===========  ==========================
Port                   Outside (ps)  Inside (ps)  Inside path
=====================  ============  ===========  ==========================
Quad input             500           715          Pin to west register
Warp output            625           590          East register to pin
``warp_ready``         625           590          Enable of 530 registers
Completion input       625           590          Pin to completion register
Grant output           560           655          Grant register to pin
``grant_ready``        560           655          Enable of the grant queue
APB, on ``apb_clk``    4,000         5,965        Pin to APB registers
Any port in ``shift``  3,000         6,965        Scan and mode pins
=====================  ============  ===========  ==========================

The figures left inside exclude setup or clock-to-output. The tightest is
``warp_ready``, whose fanout needs a buffer tree placed at the east edge.
Input hold is checked with a zero minimum delay.

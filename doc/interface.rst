=====================
Kythira-QDU interface
=====================

This document gives what is seen at the ports and registers of ``qdu``, fully
enough to verify the block from it. How the block works inside is given in
the Kythira-QDU specification.

Ports
=====

Every output comes from a register. ``quad_ready``, ``warp_valid``,
``grant_valid``, ``cmpl_credit`` and ``apb_pready`` are also forced low from
the moment their domain's reset asserts. Every input goes straight to a
register, except ``warp_ready`` and ``grant_ready``, which also enable their
output registers.

===============  ===  =====  =====  ===========================================
Port             Dir  Width  Clock  Meaning
===============  ===  =====  =====  ===========================================
``core_clk``     in   1             Core clock, 800 MHz, or 1 GHz in the
                                    1 GHz grade
``core_rst_n``   in   1      async  Core reset, active low, held low for
                                    at least four core cycles
``apb_clk``      in   1             APB clock, 100 MHz, asynchronous to
                                    ``core_clk``
``apb_rst_n``    in   1      async  APB reset, active low, held low for
                                    at least four APB cycles
``scan_en``      in   1             Scan shift enable, 0 in functional mode
``scan_mode``    in   1             Scan test mode, 0 in functional mode
``scan_in``      in   16            Scan chain inputs
``scan_out``     out  16            Scan chain outputs
``quad_valid``   in   4      core   Lane valid, lane 0 oldest
``quad_data``    in   512    core   Lane L in bits [128L+127:128L]
``quad_ready``   out  1      core   The block takes the group at an edge where
                                    ``quad_ready`` and any ``quad_valid`` bit
                                    are 1
``warp_valid``   out  1      core   Beat valid
``warp_ready``   in   1      core   The partner takes the beat at an edge where
                                    both are 1
``warp_data``    out  512    core   Four quads, slot L in bits [128L+127:128L]
``warp_id``      out  8      core   Warp ID
``warp_last``    out  1      core   Second beat of the warp
``warp_qvalid``  out  4      core   Slot L holds a quad
``warp_wait``    out  4      core   Slot L's quad was held
``cmpl_valid``   in   1      core   One completion, for warp ``cmpl_id``
``cmpl_id``      in   8      core   Completed warp ID
``cmpl_credit``  out  1      core   One-cycle pulse that returns one completion
                                    credit
``grant_valid``  out  1      core   Grant valid
``grant_id``     out  8      core   Granted warp ID
``grant_ready``  in   1      core   The partner takes the grant at an edge
                                    where both are 1
``apb_psel``     in   1      apb    APB4 select
``apb_penable``  in   1      apb    APB4 enable
``apb_pwrite``   in   1      apb    APB4 write
``apb_paddr``    in   12     apb    Byte address, bits [1:0] ignored
``apb_pwdata``   in   32     apb    Write data
``apb_pstrb``    in   4      apb    Byte strobes of a write
``apb_pprot``    in   3      apb    Ignored
``apb_prdata``   out  32     apb    Read data
``apb_pready``   out  1      apb    Access complete
``apb_pslverr``  out  1      apb    Access refused because of a core reset
===============  ===  =====  =====  ===========================================

Timing at the ports
===================

The block ships as one layout in two speed grades, with ``core_clk`` at
800 MHz (1.25 ns) or at 1 GHz (1.0 ns). ``apb_clk`` runs at 100 MHz in both.
A link's budget is the time that the partner may use outside the block, in
each direction, counted from the mean clock arrival at the block's port
registers. Each core link has a fixed share of the core period.

==================  =====  =====  ============  ==========
Link                Clock  Share  800 MHz (ps)  1 GHz (ps)
==================  =====  =====  ============  ==========
Quad input          core   40%    500           400
Warp output         core   50%    625           500
Completion input    core   50%    625           500
Grant output        core   44.8%  560           448
APB                 apb           4,000         4,000
==================  =====  =====  ============  ==========

The budget of a link covers its signals in both directions, so
``quad_ready``, ``warp_ready``, ``cmpl_credit`` and ``grant_ready`` have the
budget of their link. Latencies in this document count core edges, so
they hold at both grades.

Quad format
===========

========  =====================================================================
Bits      Field
========  =====================================================================
[12:0]    ``x``, quad column (a quad is 2 x 2 pixels)
[25:13]   ``y``, quad row
[29:26]   Coverage, bit p for pixel p = 2 dy + dx (0 top-left, 1 top-right, 2
          bottom-left, 3 bottom-right)
[41:30]   Tag, the 12-bit primitive sequence tag
[73:42]   Attribute pointer
[127:74]  Rasterizer data, carried unchanged
========  =====================================================================

The scoreboard index of a quad is ``{y[4:0], x[4:0]}``. Two quads with one
index share the scoreboard entry, so the ordering rules below treat pixel p
of every quad with that index as one scoreboard pixel. Quads 64 pixels apart
in either direction alias in this way.

Quad input
==========

The rasterizer offers a group of up to four quads on ``quad_valid`` and
``quad_data``. The block takes it at an edge where ``quad_ready`` is 1 and at
least one ``quad_valid`` bit is 1. Any pattern of lane valids is legal, holes
included, and a lane whose valid is 0 is ignored. ``quad_ready`` is a
register that does not depend on ``quad_valid``, so the rasterizer may change
or withdraw a group that has not been taken.

``quad_ready`` is 1 when the scoreboard clear after a core reset is done,
TIMEOUT has been sent to the core since that reset, at most six taken groups
(the newest included) are not yet completely placed in warps, and the next
two quad-buffer slots are free. A stall on a count limit, a tag half, a
full ring or an ID whose grant waits at the grant port leaves groups
unplaced. Because ``quad_ready`` is registered from the cycle before, it
falls at the edge after a seventh taken group waits unplaced, and that edge
can still take an eighth. Up to eight groups can wait, which the group
queue holds.

A quad with coverage 0 is legal. It is packed and sent like any other and is
never held. It takes no part in the scoreboard, but still counts for the
bank split and for the rule that a warp holds no two quads with one
scoreboard index.

Tags are numbered for each cluster on its own. Every primitive that sends
this block at least one covered quad takes the tag after that of the last
such primitive, modulo 4096, and all its quads carry that tag. The block
relies on less than that: the tag of a covered quad must equal the tag of
the covered quad before it, which means the same primitive, or lie 1 to 2047
ahead of it modulo 4096. A tag can then come back only after the tags have
passed through the other half of the tag space, and rule 6 of the ordering
at the ports makes that change of half wait for every quad of the last lap,
so equal tags in flight always belong to one primitive. A tag numbered for
the whole GPU does not meet this rule. When a whole half of the tag space
sends no quad to this cluster, a tag comes back without a change of half,
and a quad of a new primitive is not held behind an older quad with the
same tag. Coverage-0 quads may carry any tag.

Warp output
===========

Every warp leaves as exactly two beats, which are taken one after the other
with no beat of another warp between them. Both carry the warp's
``warp_id``, and the second carries ``warp_last``. Each beat holds one half
of the warp. Which half leaves first carries no meaning.

===============  ==============================================================
Field            Content of a beat
===============  ==============================================================
``warp_data``    Slot L holds the quad that arrived in lane L of its group
``warp_qvalid``  Slot L holds a quad of this warp. Slots with 0 carry zero
                 data
``warp_wait``    Slot L's quad was held. Bits of empty slots are 0
``warp_id``      The warp's ID
``warp_last``    1 on the second beat of the warp
===============  ==============================================================

A beat offered with ``warp_valid`` holds every field until the edge that
takes it. While ``warp_valid`` is low, ``warp_id``, ``warp_last``,
``warp_qvalid`` and ``warp_wait`` hold the last beat's values, and they are
0 after a core reset. ``warp_data`` has no reset and is unknown until the
first beat. Each valid quad taken at the west leaves in exactly one slot of
exactly one beat, with its 128 bits unchanged. The quads of one group may
leave in two warps. A beat may be empty (``warp_qvalid`` 0) when its warp
closed with one half used. A warp never holds two quads with one scoreboard
index.

Warps leave in ID order. The first warp after a core reset has ID 0, and
each later warp has the next ID modulo 256. An ID is used again only after
the grant of its last warp has been taken at the grant port, so the shader
array never receives a warp whose ID it still holds, however long it keeps
``grant_ready`` low. With all 256 IDs held, no further warp leaves until a
grant is taken.

A warp closes when both halves are used, when it has been open for TIMEOUT
core cycles, when a younger warp closes, or, when every warp slot is taken
and a sub-group needs a new warp, as the oldest open warp. A slot stays
taken until its warp enters the dispatch queue, so a warp that fills in the
same cycle still holds its slot. The timeout of a warp is the value that the
core copy of TIMEOUT held in the cycle before the warp opened, that is the
cycle in which its first sub-group was placed. For the group that fills a
warp, with no back-pressure and no warp ahead of it, the second beat is in
the east register 6 or 7 edges after the group was in the west register,
against a limit of 8, provided the warp's table write was not held back by a
completion's table read. It takes 8 edges only when the warp's two halves
come from groups an even number apart (such as n and n+2) and the group in
the west register 3 edges after the filling group is an even number of
groups after it, which needs a pause in the input. A warp with a warp ahead
of it waits for that warp's reads. The input that fills one warp from groups
n and n+2 also fills a second from n+1 and n+3, which waits behind the first
and takes up to 9 edges under one group a cycle, and up to 10 with pauses.
We count that as contention for the quad-buffer port. A warp closed by
timeout leaves with the same pipeline delay after it closes. With
``warp_ready`` held high the port sends one beat a cycle.

Completion input
================

The shader array returns a completion as a one-cycle ``cmpl_valid`` with the
warp's ``cmpl_id``, after it has taken both beats of that warp and
finished the warp's pixel accesses (section Pixel access). It may send
one only while it holds a credit, and each completion uses one. After a core
reset the partner holds four credits and the block holds none to return.
The block pulses ``cmpl_credit`` for one cycle for each completion it has
removed from its queue, stray ones included, so every completion earns back
exactly one credit. With the queue empty the pulse is registered at the
edge after the one that took the completion. A completion sent without a credit
breaks the protocol, and the block's behaviour is then not specified. The
shader array must send no completion before the third core edge after
``core_rst_n`` rises. The block's logic leaves reset two edges after the
pin rises, and a completion taken earlier is lost with its credit.

A warp is in flight from the edge at which the block writes its table entry,
which is at least one edge before its first beat is offered. For a warp with
no warp ahead of it, that is 4 edges after the group that fills it was in the
west register. With its queue empty, the block reads a completion in the
cycle after the edge that took it. A completion
whose ID was not in flight when the block read it from its queue, or in the
cycle after, is dropped as stray. A completion sent after the entry was
written but before the shader array took both beats breaks the protocol, and
the warp may then be granted early.

Pixel access
============

The block never sees the render target. It orders the shader array's
accesses to it only when the shader array keeps these rules:

- A quad whose ``warp_wait`` bit is 0 may access its pixels as soon as its
  beat has been taken.
- A quad whose ``warp_wait`` bit is 1 may access its pixels once the grant
  of every warp that the shader array took before its own warp has been
  taken at the grant port. Grants taken before its own warp arrived count.
- The shader array sends a warp's completion only after every pixel access
  of that warp has finished.

So a grant tells the shader array that the warp's accesses are done, and the
block decrements the warp's counts only after them. Rule 8 of the ordering at
the ports follows. A held quad must not wait for its own warp's grant, since
a held warp is granted only after its completion. Nor may a warp complete
before its accesses and access after its grant, because a quad that arrives
after that grant finds its pixels free, is not held, and can reach a pixel
before the granted warp.

Grant output
============

The block offers one grant per completed warp on ``grant_valid`` and
``grant_id``, which hold until taken. For a warp whose ``warp_wait`` bits are
all 0, ``grant_valid`` rises 3 edges after the completion was in the
completion register, against a limit of 7, when the grant queue and the
table port are free. A warp with a wait bit set gets the same latency when
every older warp has already been granted. Otherwise it waits, and when its
turn comes a chain of such warps is granted one every three cycles. The
grant queue holds five grants. When it is full the block stops taking
completions from its queue, so credits stop returning.

Ordering at the ports
=====================

These rules are what a checker tests. Older means taken earlier at the west
port, or in a lower lane of the same group. Rules 3 to 5 are judged at the
edge at which the scoreboard reads the quad. That edge is no earlier than
the one that takes it and comes before its beat is offered.

1. Grant order. For two quads of different tags that cover one scoreboard
   pixel, the grant of the older quad's warp is taken before the grant of
   the younger quad's warp. Two such quads are never in one warp.
2. Wait order. A warp with any ``warp_wait`` bit set is granted only after
   every older warp has been granted. A warp with no bit set is granted as
   soon as its completion has been read, in completion order.
3. Must hold. A quad is held when one of its scoreboard pixels is covered
   by an older quad of another tag whose warp has not completed, or by two
   older quads of any tag whose warps have not completed.
4. May hold. A quad may also be held when two or more older quads cover one
   of its scoreboard pixels and have not had their counts decremented,
   whatever their tags, or when the only such older quad has completed
   but its decrement has not yet been applied. A warp's decrements are
   applied after its grant is decided, which may be before the grant is
   taken at the port.
5. Never held. A quad is never held when every older quad covering one of
   its scoreboard pixels has had its counts decremented.
6. Tag halves. A covered quad whose tag bit 11 differs from that of the
   last placed covered quad waits until every placed quad with its bit 11
   has been decremented. This affects only when quads are taken, never the
   wait flags.
7. Count limit. At most 15 undecremented quads cover one scoreboard pixel.
   A further quad waits, and the input stalls behind it.
8. Pixel order. With tags numbered as under Quad input and a shader array
   that keeps the rules under Pixel access, two quads of different
   primitives that cover one pixel access it in the order in which the
   block took them.

Registers
=========

The APB4 target has 4-byte registers. Each access crosses to the core clock
and back, so it takes wait states. A plain access takes three with the core
at 800 MHz, and the first access after both resets about ten, but the number
is not fixed. ``apb_pready`` is low in the access phase until the access
completes. Unknown addresses read 0 and ignore writes, without an error.
Writes honour ``apb_pstrb``, and ``apb_pprot`` is ignored.

======  ================  ======  ==========  =================================
Offset  Name              Access  Reset       Meaning
======  ================  ======  ==========  =================================
0x000   ID                RO      0x51445530  Block identifier
0x004   TIMEOUT           RW      0x040       [11:0] warp timeout in core
                                              cycles. A write that would store
                                              0 stores 1, which then reads back
0x008   STATUS            RO      0           [0] fill path ready (cleared and
                                              configured), [10:8] open warps,
                                              [24:16] IDs in use, 0 to 256
0x010   QUADS_IN          RO      0           Quads taken at the west port
0x014   WARPS_OUT         RO      0           Warps sent (second beat taken)
0x018   GRANTS            RO      0           Grants taken
0x01C   HELD_QUADS        RO      0           Quads placed with the wait flag
0x020   STRAY_CMPL        RO      0           Completions dropped because their
                                              ID was not in flight
0x024   STALL_CYCLES      RO      0           Cycles in which a sub-group was
                                              replayed
0x028   RING_FULL_CYCLES  RO      0           Cycles in which a warp could not
                                              open for want of an ID, or
                                              because the next ID's grant
                                              waits at the grant port
======  ================  ======  ==========  =================================

Unused bits read 0. The counters are 32 bits wide, wrap, and reset with the
core domain. Each event is registered once and then counted, so the
counters lag the ports:

- QUADS_IN, WARPS_OUT and GRANTS count a transfer at the second core edge
  after the edge that makes it.
- STRAY_CMPL counts a stray completion at the third core edge after the
  edge that registers its ``cmpl_credit`` pulse.
- HELD_QUADS counts a held quad no later than the edge at which its beat is
  first offered.
- STALL_CYCLES and RING_FULL_CYCLES count a cycle no later than the second
  core edge after the edge that ends it.

STATUS[0] and STATUS[10:8] show the fill path's and the packer's state up to
two core edges late, and STATUS[24:16] keeps the bounds given below. A read
at idle is therefore exact. A TIMEOUT write changes the core copy in the
core cycle in which it is performed and applies to every warp that opens
after it. Warps already open keep their own timeout. Reads of TIMEOUT return
the core copy. The APB side keeps a master copy, which changes only on a
write that ends OKAY and is sent to the core after either reset.

The IDs in use, STATUS[24:16], are the warps opened since the last core
reset whose grant has not been taken at the grant port. The block forms the
field as the warps opened less the grants taken, both modulo 512, in a
register of its own. An ID counts from shortly after its warp opens, and at
the latest from the edge before the warp's first beat is offered. It no
longer counts from the third edge after the edge that takes its grant. A
warp that is open, or closed and not yet sent, therefore counts before it is
seen at the warp port. With the quad
input idle and every warp sent, the field equals the warps sent less the
grants taken, as WARPS_OUT and GRANTS give them modulo 512, and it reads 256
while the shader array holds every ID with its grants waiting. The field
reads 0 from the end of a core reset until the first warp opens, and an
access performed during a core reset is refused as described below. An APB
reset does not touch it.

Release 1.1 read the field as the IDs from the oldest warp whose grant was
not decided to the newest opened, which left out IDs whose grants waited at
the grant port (251 with 256 warps held and five grants waiting).

An access ends with ``apb_pslverr`` 1 only because of a core reset, and then
nothing was performed. It ends so without a wait state when the APB side
sees the core in reset as the access starts, and after wait states when the
core reset comes, or has been too short to be seen directly, before the
access was acknowledged. ``apb_prdata`` is then unspecified.

Resets at the ports
===================

A core reset forces ``quad_ready``, ``warp_valid``, ``grant_valid`` and
``cmpl_credit`` low from the moment ``core_rst_n`` falls. Every beat, grant
and completion in flight is discarded, and the partners are reset with the
block. After the reset ends, ``quad_ready`` rises no sooner than 128 core
cycles later, after the scoreboard has been cleared and TIMEOUT has been
sent again from the APB side. The counters read 0, the core copy of TIMEOUT
is the master copy again, the first warp has ID 0, and the partner holds
four credits. The core logic leaves reset two edges after ``core_rst_n``
rises, and the shader array must send no completion before the third edge.
The APB port goes on. Accesses end with ``apb_pslverr`` while the APB side
sees the core in reset, and then wait for the resend.

An APB reset forces ``apb_pready`` low from the moment ``apb_rst_n`` falls
and returns the master copy of TIMEOUT to 0x040, which the APB side then
sends to the core. The core ports go on without a stall, and the core uses
the old timeout until the new one arrives.

Part qdu_s
==========

The derivative ``qdu_s`` has every port, register, budget and rule of this
document, with two differences that follow from its sixteen scoreboard
banks.

- The bank of a scoreboard index is ``{y[1:0], x[1:0]}`` in ``qdu_s`` and
  ``{y[0], x[1:0]}`` in the other parts. Lanes of one group are sent in one
  sub-group only while their banks differ (see Collisions), so the quads of
  a group are split less often, and fewer warps leave with an empty slot.
- A half whose quads the quad buffer still holds from an earlier read is
  sent without a new read, and a free cycle reads ahead for the next half.
  So when a group is split and its two sub-groups fill one warp, both beats
  are offered in consecutive cycles, even while the rasterizer sends a group
  every cycle, when no other warp is being sent just ahead of it. A write
  to a pair also delays fewer beats. The beats carry what they carry in
  the other parts, and only their timing differs.

Collisions
==========

The table gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Input read and release decrement on one scoreboard bank at one edge
     - The input reads. The decrement goes at a later edge into a free
       bank. Counts stay exact. When no waiting decrement has started for
       two cycles, the input holds back for up to two cycles until one
       starts, so a decrement is never starved. Whether a quad taken soon
       after a grant sees that grant's decrement is free, within rule 4 of
       the ordering at the ports.
   * - Input read and release decrement on one entry at nearby edges
     - A decrement is not started at the edge after an input read of the
       same entry. Every other pairing is forwarded, so both updates count.
       Nothing is seen at the ports beyond the ordering rules.
   * - Two lanes of one group on one bank or one scoreboard position
     - The later lane is sent in a later cycle, in lane order, and sees
       the earlier lane's update. Two quads with one index never share a
       warp. With nothing else in flight there, the later lane is held
       exactly when its tag differs from the earlier lane's.
   * - Dispatch table write and release table read at one edge
     - The read goes first and the write waits in a register. A read of
       the same ID takes the waiting entry. A warp's second beat starts
       only after its write has been taken. Only latency changes.
   * - Quad-buffer write and beat read on one pair at one edge
     - The write goes first and the read waits a cycle. Only latency
       changes. In ``qdu_s`` a half whose slot the pair's outputs still
       hold from an earlier read leaves in that cycle without a read.
   * - Completion for an ID that is not in flight when the block reads it
       from its queue (its table entry not yet written, already granted or
       already completed)
     - Dropped without a grant or a decrement. STRAY_CMPL counts it and
       its credit is returned. A completion that waits in the queue while
       its ID is written for a new warp completes that warp.
   * - Completion just after a core reset
     - The shader array sends no completion before the third core edge
       after ``core_rst_n`` rises. One taken earlier is lost with its
       credit.
   * - Second completion for a warp that waits for its turn
     - Dropped and counted as stray. The warp is granted once.
   * - Waiting warp reaches its turn while a completion arrives
     - The waiting warp's table read goes first, and the completion waits
       in its queue.
   * - Full grant queue and a waiting completion
     - The completion stays in the queue and its credit is withheld until
       the grant queue has room.
   * - ``warp_ready`` low with beats in flight
     - The beats wait in the skid queue and nothing is lost.
   * - A new warp would take an ID whose last grant has not been taken
     - The warp does not open until that grant is taken, and the cycles
       count in RING_FULL_CYCLES.
   * - TIMEOUT write while warps are open
     - Open warps keep the timeout they opened with. Warps that open after
       the write is performed use the new value.
   * - APB access in flight when the core reset asserts
     - Ends with ``apb_pslverr`` 1 and nothing performed, or OKAY if the
       acknowledge was seen first. Whatever the access wrote was wiped by
       the reset, and TIMEOUT's core copy becomes the master copy again.
   * - APB access that starts during a core reset
     - Ends with ``apb_pslverr`` 1, without a wait state, and nothing
       performed.
   * - APB access that starts in the first APB cycle after a core reset
     - Ends with ``apb_pslverr`` 1 and nothing performed while the APB
       side still sees the core in reset, for about two to three APB
       cycles. Later it waits until TIMEOUT has been sent again, is
       performed and ends OKAY. A read that ends OKAY returns values from
       after the reset.
   * - APB access in flight when the APB reset asserts
     - The master is reset and abandons it. It was performed exactly once
       if the core had seen its request, and otherwise not at all. TIMEOUT
       becomes 0x040 on both sides either way.
   * - APB access that starts during an APB reset
     - Not taken. ``apb_pready`` stays low.
   * - APB access that starts in the first APB cycle after an APB reset
     - Taken once the APB side leaves its synchronized reset, whether it
       is first seen in its setup or its access phase. It waits until the
       acknowledge synchronizer has refilled and TIMEOUT (0x040) has been
       sent to the core, is performed once and ends OKAY.

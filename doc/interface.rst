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
``core_clk``     in   1             Core clock, 800 MHz
``core_rst_n``   in   1      async  Core reset, active low, asserted
                                    asynchronously
``apb_clk``      in   1             APB clock, 100 MHz, asynchronous to
                                    ``core_clk``
``apb_rst_n``    in   1      async  APB reset, active low, asserted
                                    asynchronously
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

A quad with coverage 0 is legal. It is packed and sent like any other but
takes no part in the scoreboard and is never held. The rasterizer must send
tags that increase modulo 4096 in primitive order, so that equal tags mean
one primitive.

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
takes it. Each valid quad taken at the west leaves in exactly one slot of
exactly one beat, with its 128 bits unchanged. The quads of one group may
leave in two warps. A beat may be empty (``warp_qvalid`` 0) when its warp
closed with one half used. A warp never holds two quads with one scoreboard
index.

Warps leave in ID order. The first warp after a core reset has ID 0, and
each later warp has the next ID modulo 256. At most 256 warps are between
their first beat and their grant at any time.

A warp closes when both halves are used, when it has been open for TIMEOUT
core cycles, or when a younger warp closes. For the group that fills a warp,
with no back-pressure, the second beat is in the east register 7 edges after
the group was in the west register, against a limit of 8, provided the
warp's two halves came from two consecutive groups. A warp closed by timeout
leaves with the same pipeline delay after it closes.

Completion input
================

The shader array returns a completion as a one-cycle ``cmpl_valid`` with the
warp's ``cmpl_id``, after it has taken both beats of that warp. It may send
one only while it holds a credit, and each completion uses one. After a core
reset the partner holds four credits and the block holds none to return.
The block pulses ``cmpl_credit`` for one cycle for each completion it has
removed from its queue, stray ones included, so every completion earns back
exactly one credit. A completion sent without a credit breaks the protocol,
and the block's behaviour is then not specified.

Grant output
============

The block offers one grant per completed warp on ``grant_valid`` and
``grant_id``, which hold until taken. For a warp whose ``warp_wait`` bits are
all 0, the grant is in the grant register 3 edges after the completion was
in the completion register, against a limit of 7, when the grant queue and
the table port are free. A warp with a wait bit set gets the same latency
when every older warp has already been granted. When the grant queue is full
the block stops taking completions from its queue, so credits stop
returning.

Ordering at the ports
=====================

These rules are what a checker tests. Older means taken earlier at the west
port, or in a lower lane of the same group.

1. Grant order. For two quads of different tags that cover one scoreboard
   pixel, the grant of the older quad's warp is taken before the grant of
   the younger quad's warp. Two such quads are never in one warp.
2. Wait order. A warp with any ``warp_wait`` bit set is granted only after
   every older warp has been granted. A warp with no bit set is granted as
   soon as its completion has been read, in completion order.
3. Must hold. A quad is held when an older quad of another tag covers one
   of its scoreboard pixels and that older quad's warp has not been granted.
4. May hold. A quad may also be held when two or more older quads cover one
   of its scoreboard pixels and have not had their counts decremented,
   whatever their tags, or when the only such older quad has been granted
   but its decrement has not yet been applied. Decrements are applied after
   the grant is given.
5. Never held. A quad is never held when every older quad covering one of
   its scoreboard pixels has had its counts decremented.
6. Tag halves. A covered quad whose tag bit 11 differs from that of the
   last placed covered quad waits until every placed quad with its bit 11
   has been decremented. This affects only when quads are taken, never the
   wait flags.
7. Count limit. At most 15 undecremented quads cover one scoreboard pixel.
   A further quad waits, and the input stalls behind it.

Registers
=========

The APB4 target has 4-byte registers. Accesses take wait states, because
each one crosses to the core clock and back. ``apb_pready`` is low in the
access phase until the access completes, and the number of wait states is
not fixed. Unknown addresses read 0 and ignore writes, without an error.
Writes honour ``apb_pstrb``. ``apb_pprot`` is ignored.

======  ================  ======  ==========  =================================
Offset  Name              Access  Reset       Meaning
======  ================  ======  ==========  =================================
0x000   ID                RO      0x51445530  Block identifier
0x004   TIMEOUT           RW      0x040       [11:0] warp timeout in core
                                              cycles. A write that would store
                                              0 stores 1, which then reads back
0x008   STATUS            RO                  [0] fill path ready (cleared and
                                              configured), [10:8] open warps,
                                              [24:16] IDs in use
0x010   QUADS_IN          RO      0           Quads taken at the west port
0x014   WARPS_OUT         RO      0           Warps sent (second beat taken)
0x018   GRANTS            RO      0           Grants taken
0x01C   HELD_QUADS        RO      0           Quads placed with the wait flag
0x020   STRAY_CMPL        RO      0           Completions dropped because their
                                              ID was not in flight
0x024   STALL_CYCLES      RO      0           Cycles in which a sub-group was
                                              replayed
0x028   RING_FULL_CYCLES  RO      0           Cycles in which a warp could not
                                              open for want of an ID
======  ================  ======  ==========  =================================

Unused bits read 0. The counters are 32 bits wide, wrap, and reset with the
core domain. A read returns the value at the core cycle in which the access
is performed. A TIMEOUT write takes effect in that cycle, and open warps
compare their age with the new value from then on, so a warp older than the
new timeout closes at once. Reads of TIMEOUT return the core copy.

Resets at the ports
===================

A core reset forces ``quad_ready``, ``warp_valid``, ``grant_valid`` and
``cmpl_credit`` low from the moment ``core_rst_n`` falls. Every beat, grant
and completion in flight is discarded, and the partners are reset with the
block. After the reset ends, ``quad_ready`` rises no sooner than 128 core
cycles later, after the scoreboard has been cleared and TIMEOUT has been
sent again from the APB side. The counters read 0, the first warp has ID 0,
and the partner holds four credits.

An APB reset forces ``apb_pready`` low and returns TIMEOUT to 0x040, which
the APB side then sends to the core. The core ports go on without a stall,
and the core uses the old timeout until the new one arrives.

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
       two cycles, the input holds back until one starts, so a decrement is
       never starved.
       Whether a quad taken soon after a grant sees that grant's decrement
       is free, within rule 4 of the ordering at the ports.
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
     - The read goes first and the write waits one cycle in a register. A
       read of the same ID takes the waiting entry. A warp's second beat
       leaves only after its write has been accepted. Only latency changes.
   * - Completion for an ID that is not in flight (never sent, already
       granted, already completed, or from before a core reset)
     - Dropped without a grant or a decrement. STRAY_CMPL counts it and
       its credit is returned.
   * - Second completion for a warp that waits for its turn
     - Dropped and counted as stray. The warp is granted once.
   * - Full grant queue and a waiting completion
     - The completion stays in the queue and its credit is withheld until
       the grant queue has room.
   * - ``warp_ready`` low with beats in flight
     - The beats wait in the skid queue and nothing is lost.
   * - TIMEOUT write while warps are open
     - Open warps use the new value from the cycle the write is performed.
   * - APB access in flight when the core reset asserts
     - Ends with ``apb_pslverr`` 1 and nothing performed. ``apb_prdata``
       is unspecified.
   * - APB access that starts during a core reset
     - Ends with ``apb_pslverr`` 1 and nothing performed.
   * - APB access that starts in the first APB cycle after a core reset
     - Either ends with ``apb_pslverr`` 1 and nothing performed, or waits
       until TIMEOUT has been sent again and is then performed and ends
       OKAY. Both are correct. A read that ends OKAY returns values from
       after the reset.
   * - APB access in flight when the APB reset asserts
     - The master is reset and abandons it. It was performed once if its
       request had crossed to the core, and otherwise not at all.
   * - APB access that starts during an APB reset
     - Not taken. ``apb_pready`` stays low.
   * - APB access that starts in the first APB cycle after an APB reset
     - Taken once the APB side leaves its synchronized reset, whether it
       is first seen in its setup or its access phase. It waits until
       TIMEOUT (0x040) has been sent to the core, is performed once and
       ends OKAY.

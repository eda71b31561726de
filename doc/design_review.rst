=========================
Kythira-QDU design review
=========================

Faults found in the plan before design work (R1 to R10) and since, each with
the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group n reads entry E at edge 1 and writes it at edge 4. Group n+3
       reads E at edge 4, gets the old word and misses n's quad, so it is not
       held and the count loses one. The same gap exists between a decrement
       and an increment.
     - high
     - Every pending update from either pipeline, including the one written
       on the read edge, is forwarded as a delta.
     - Pipeline model. +test=overlap with one entry updated 1, 2 and 3
       cycles apart for every pairing, and aliased decrements from two
       warps.
   * - R2
     - Two groups of one warp arrive two cycles apart and, with the write
       pair chosen by cycle parity, land in one pair. The second beat reaches
       the east register at edge 9. A short group misaligns every later warp
       and halves the rate.
     - high
     - The write pair alternates per accepted group, the dispatch reads the
       free pair, one group per beat, beats in either order.
     - +test=latency with group spacings of 1, 2 and 3. +test=workload with
       a short group in the stream.
   * - R3
     - Four slots, timeout 256, room for 32 warps. Warp A opens with one
       quad and every later quad is held into newer warps. They fill the
       shader array, their grants wait behind A, and A is never sent.
     - high
     - Ring-order dispatch. Closing a warp closes every older open warp
       first.
     - Message model (deadlock). +test=limits with a small partner room and
       overlapping sprites.
   * - R4
     - Warps 40 to 47 are in the shader array at a core reset. Completion 43
       then reads a stale table entry and grants a warp that does not exist,
       and credits are lost or doubled.
     - high
     - The partners reset with the core and restart with four credits. A
       completion for an ID that is not in flight is dropped and counted.
     - +test=resets with a core reset in mid-traffic. +test=random with
       stray completion IDs.
   * - R5
     - Fifteen sprites cover one pixel at a core reset. After it the first
       quad there reads count 15 and waits forever. At power-up the rows are
       unknown.
     - high
     - All 128 rows of the eight banks are cleared after a core reset with
       ``quad_ready`` low.
     - +test=resets after saturating one pixel. The four-state reset
       simulation.
   * - R6
     - All slots are open and lane 0 at position P stalls for want of a new
       warp, but its count was already written and forwarded. On replay P
       ends one above its quads in flight and saturates after fifteen
       stalls.
     - high
     - Counts are written after placement, for placed lanes only. A stalled
       lane replays with every later lane and group.
     - Pipeline model with stalls. +test=limits stalling on a full set of
       slots with overlaps.
   * - R7
     - Compares made against the state two groups old miss group n-2. A held
       quad at P joins the newest warp, which already holds n-2's quad at P.
     - high
     - Compares registered against the state after n-2 and corrected for
       n-1.
     - +test=overlap with one position in groups n and n+2. An assertion in
       every run that no warp holds one index twice.
   * - R8
     - ``core_rst_n`` falls 0.4 ns after an edge. ``quad_ready`` stays 1
       for one more edge and the rasterizer retires a group that the block
       drops.
     - medium
     - The handshake outputs are forced low by the reset synchronizer's
       asynchronously asserted output.
     - +test=resets with the reset asserted between edges and traffic on
       every link.
   * - R9
     - The packer read the timeout from APB flops every core cycle, so a
       write from 0x100 to 0x0FF could be sampled as 0x000.
     - medium
     - A core copy loaded through the register crossing and reloaded after
       either reset.
     - Clock-domain crossing check at sign-off. +test=resets with an APB
       reset in mid-traffic. +test=registers with a timeout write during
       traffic.
   * - R10
     - An APB reset cancelled an access that the core had performed, a
       toggle handshake made a phantom write on reset, and a core reset could
       end an access OKAY with cleared read data.
     - medium
     - Four-phase level handshake. A request that has crossed takes effect.
       The read-data holder has no reset. ``PSLVERR`` only when no
       acknowledge was seen.
     - +test=resets with a reset of each domain at every phase of an APB
       access.
   * - R11
     - Completions arrive every cycle and win the table port, so warp 41's
       table write waits while its beats leave. Its completion finds the ID
       still OPEN and is dropped, 41 is never granted, and the ring fills.
     - high
     - A warp's second beat is read only after its table write has been
       accepted, and completions follow both beats.
     - +test=random with completions at the full credit rate and a short
       shader latency.
   * - R12
     - A TIMEOUT write waits for its acknowledge when a 2.5-ns core reset
       occurs. The APB side ends it with ``PSLVERR``, but the core leaves
       reset with the request still high and performs the write.
     - medium
     - After a core reset the core answers only the configuration request
       until the configuration has arrived. ``PSLVERR`` also follows a seen
       ``need_config``.
     - +test=resets with core resets of 1 to 3 cycles at every phase of an
       APB write.
   * - R13
     - Sixteen primitives cover one pixel in bank 0. The last quad stalls at
       count 15 and its replay reads bank 0 at every other edge. The
       decrement that would free the pixel may never start, and the block
       livelocks.
     - high
     - When no waiting decrement has started for two cycles, the input
       holds back until one starts.
     - Pipeline model (progress). +test=limits with saturation and replay in
       one bank.
   * - R14
     - Groups n and n+2 fill one warp under back-to-back input. Both halves
       sit in one pair, which is written at every other edge, so the second
       beat reaches the east register at edge 9.
     - low
     - None in the design. The limit of 8 edges is stated for halves from
       consecutive groups, and a one-pair warp counts as port contention.
     - +test=latency reports both cases.
   * - R15
     - The APB reset asserts in the cycle in which ``apb_pready`` is 1, and
       the access completes while the logic behind the port is in reset. An
       access whose setup phase falls in the synchronizer's release is first
       seen in its access phase and would never complete.
     - low
     - ``apb_pready`` is forced low like the core handshake outputs. The APB
       side starts an access on ``apb_psel`` whether or not ``apb_penable``
       is already high.
     - +test=resets with an access in the first APB cycle after the reset.

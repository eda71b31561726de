=========================
Kythira-QDU design review
=========================

Faults found in the plan before design work (R1 to R10), in the design
since (R11 to R16), in a later reading of the plan with the design
built (R17 to R20), in the closure after the first sign-off (R21 to
R26), in the plan of the 1 GHz grade of release 2.0 (G1 to G5) and in
release 2.0 as released (G6 and G7), and in
the plan of the compact derivative of release 3.0 (D1 to D5), in the
plan of the sixteen-bank derivative of release 4.0 (S1 to S4) and in its
first layout and bench runs (S5 to S8) and its closure (S9 and S10), each with the case that shows it. The changes of R14 and R16 were
each read again, with only the requirements, the specification and the
change, before they were routed. R21, R22 and R26 and the second warp of R14
came from those readings. The later cases were
each run on the design as it stood. Testbench runs are named
by their plusargs, and model runs by the fault switch whose counterexample
shows the fault. Rows G1 to G5 come from a reading of the release 2.0 plan
with the requirements, both limits files and the documents and run records
of release 1.2. Each was fixed in the plan before the work on the grade.
Rows G6 and G7 come from a later reading of release 2.0 as released, and
were closed in release 3.0.
Rows D1 to D5 come from a reading of the release 3.0 plan, which then
aimed at a 2:1 outline of 26,300 um2, with the requirements, the macro
abstracts and the floorplan document, integration notes and run records
of release 2.0. Each was fixed in the plan before the derivative was
laid out, and their layout figures come from run 29, which built both
parts to the final database.
Rows S1 to S4 come from a reading of the release 4.0 plan with the
requirements and small cycle models of the plan's rules, and were fixed
in the plan before the RTL. Rows S5 to S8 were found by the testbench, the
bank bench and cycle traces of the sixteen-bank RTL, and their figures
come from run 36, the derivative's first full layout. Rows S9 and S10
come from the timing and congestion reports of run 39, the layout of
the RTL freeze, and their figures from runs 41 and 43.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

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
     - Pipeline model, with switches ``r1-forward-one`` and
       ``r1-forward-two``. +test=overlap with one entry updated 1, 2 and 3
       groups apart in every lane pairing, releases of an entry 0 to 12
       cycles before an input read, and two releases 0 to 3 cycles apart.
   * - R2
     - Two groups of one warp arrive two cycles apart and, with the write
       pair chosen by cycle parity, land in one pair. The second beat reaches
       the east register at edge 9. A short group misaligns every later warp
       and halves the rate.
     - high
     - The write pair alternates per accepted group, the dispatch reads a
       pair that is not written, one half per beat, halves in either order.
     - +test=latency with group spacings of 1, 2 and 3 in either pair, and
       a stream with a three-quad group that must keep one group a cycle.
       +test=workload for the rate.
   * - R3
     - Four slots, timeout 256, room for 32 warps. Warp A opens with one
       quad and every later quad is held into newer warps. They fill the
       shader array, their grants wait behind A, and A is never sent.
     - high
     - Ring-order dispatch. Closing a warp closes every older open warp
       first.
     - Message model (liveness), with switch ``r3-close-alone``.
       +test=limits with a partner that has room for two warps under 60
       overlapping sprites.
   * - R4
     - Warps 40 to 47 are in the shader array at a core reset. Completion 43
       then reads a stale table entry and grants a warp that does not exist,
       and credits are lost or doubled.
     - high
     - The partners reset with the core and restart with four credits. A
       completion for an ID that is not in flight is dropped and counted.
     - +test=resets with a core reset in mid-traffic and stray completions
       for IDs from before it, sent three cycles after the reset ends.
       +test=random with stray completion IDs.
   * - R5
     - Fifteen sprites cover one pixel at a core reset. After it the first
       quad there reads count 15 and waits forever. At power-up the rows are
       unknown.
     - high
     - All 128 rows of the eight banks are cleared after a core reset with
       ``quad_ready`` low.
     - +test=resets with a reset after saturating one pixel. The four-state
       reset check.
   * - R6
     - All slots are open and lane 0 at position P stalls for want of a new
       warp, but its count was already written and forwarded. On replay P
       ends one above its quads in flight and saturates after fifteen
       stalls.
     - high
     - Counts are written after placement, for placed lanes only. A stalled
       lane replays with every later lane and group.
     - Pipeline model, with switch ``r6-write-before-placement``.
       +test=overlap with four open slots on one position and a fifth group.
   * - R7
     - Compares made against the state two groups old miss group n-2. A held
       quad at P joins the newest warp, which already holds n-2's quad at P.
     - high
     - Compares registered against the slots after n-2 and against n-1,
       then corrected by n-1's placement.
     - Pipeline model, with switch ``r7-stale-compares``. +test=overlap with
       one position in groups n and n+2 while n's warp is the newest. An
       assertion in every run that no warp holds one index twice.
   * - R8
     - ``core_rst_n`` falls 0.4 ns after an edge. ``quad_ready`` stays 1
       for one more edge and the rasterizer retires a group that the block
       drops.
     - medium
     - The handshake outputs are forced low by the reset pin itself and
       held low by the synchronized reset until the logic leaves reset.
     - +test=resets with the reset asserted between edges at four phases
       and traffic on every link. The four-state reset check.
   * - R9
     - The packer read the timeout from APB flops every core cycle, so a
       write from 0x100 to 0x0FF could be sampled as 0x000.
     - medium
     - A core copy written through the register crossing and sent again
       after either reset.
     - +test=resets with TIMEOUT rewritten between 0x100 and 0x0FF while
       warps fill slowly, and an APB reset in a full-rate stream. The
       crossing check at sign-off, which has not run yet because it needs
       the final netlist.
   * - R10
     - An APB reset cancelled an access that the core had performed, a
       toggle handshake made a phantom write on reset, and a core reset could
       end an access OKAY with cleared read data.
     - medium
     - Four-phase level handshake. A request that the core has seen takes
       effect. The read-data holder has no reset. ``PSLVERR`` only when no
       acknowledge was seen.
     - +test=resets with a reset of each domain at 16 points of a TIMEOUT
       write and of an ID read, each followed by an access in the first
       cycle after the reset. +test=random_resets.
   * - R11
     - Completions arrive every cycle and win the table port, so warp 41's
       table write waits while its beats leave. Its completion finds the ID
       still OPEN and is dropped as stray, 41 is never granted, and the ring
       fills.
     - high
     - The half sent second is read only after the table write was taken at
       an earlier edge, and completions follow both beats.
     - +test=grants case b, in which a completion arrives at every edge
       for 163 edges while eight warps are sent, so the table port is
       contested at every edge. STRAY_CMPL must not move and every warp
       must be granted. A dispatch that sends the second half before its
       table write is taken fails it, and the fault script runs the
       partner's early completion on it.
   * - R12
     - A TIMEOUT write waits for its acknowledge when a 2.5-ns core reset
       occurs. The APB side ends it with ``PSLVERR``, but the core leaves
       reset with the request still high and performs the write.
     - medium
     - After a core reset the core performs only the resend until it has
       arrived. ``PSLVERR`` also follows a seen ``need_config``.
     - +test=resets with core resets of 2.4 and 30.4 core cycles at 16
       points of a TIMEOUT write.
   * - R13
     - Sixteen primitives cover one pixel in bank 0. The last quad stalls at
       count 15 and its replay reads bank 0 at least every other edge. The
       decrement that would free the pixel never starts, and the block
       livelocks.
     - high
     - When decrements wait and none could start for two cycles, the input
       sends nothing for up to two cycles until one starts.
     - +test=limits with fifteen quads on one pixel and a sixteenth that
       stalls until a release. The pipeline model never reaches its count
       limit with three quads, so it does not cover this case.
   * - R14
     - Groups n and n+2 fill one warp under back-to-back input. Both halves
       sit in one pair, which is written at every other edge, so the second
       beat reaches the east register at edge 9.
     - low
     - A warp offered to the empty dispatch queue is the head in the cycle
       of the offer, so its first half is read before its pair is written
       again. The beats of a one-pair warp reach the east register at
       edges 5 and 7, and those of a warp from consecutive groups at 5 and
       6. A one-pair warp whose input pauses for one cycle takes 8. The
       same input fills a second warp from groups n+1 and n+3, which waits
       for the first warp's reads and takes up to 9 edges, or 10 with
       pauses (it was 11). The interface counts that as contention. A
       holding register for one deferred write also gave 7, for 521 more
       registers, and was not taken (record of runs 11 and 12).
     - +test=latency, whose one-pair case prints
       ``fill_latency_one_pair_cycles`` (7, and 9 before the change) and
       fails above 8, and prints the queued second warp's figure.
   * - R15
     - The APB reset asserts in the cycle in which ``apb_pready`` is 1, and
       the access completes while the logic behind the port is in reset. An
       access whose setup phase falls in the synchronizer's release is first
       seen in its access phase and would never complete.
     - low
     - ``apb_pready`` is forced low by the APB reset pin and by the APB
       synchronized reset.
       The APB side starts an access on ``apb_psel`` whether or not
       ``apb_penable`` is already high.
     - +test=resets, which asserts the APB reset 0.05, 0.5 and 0.95 of a
       cycle into the cycle of ``apb_pready`` during a TIMEOUT write and
       an ID read, each followed by an access in the first APB cycle after
       the reset. A copy without ``apb_pready`` forced low by the pin
       failed it, and so did one that starts an access only while
       ``apb_penable`` is low.
   * - R16
     - The grant of warp 7 is decided and its ID freed, but ``grant_ready``
       is low and the grant waits in the grant queue. The ring wraps, ID 7
       opens again and its new warp reaches a shader array that still holds
       the old warp 7, so the next grant for ID 7 is ambiguous.
     - medium
     - The tail still passes an ID at its grant decision, but the packer
       opens it again only after its grant is taken. The release unit
       compares the next ID with the six places of the grant queue (see
       R21). The interface no longer limits the shader array to 240 warps.
     - Message model, whose switch ``id-free-at-decision`` gives the
       counterexample. +test=grants case a, with 256 warps held and
       ``grant_ready`` low for 400 cycles. The shader array model fails on
       any ID that it still holds, in every run. The release unit, packer
       and top of commit ``c9b2454`` fail it.
   * - R17
     - Entry E holds one quad of primitive A. A quad of primitive B reads E
       and stalls at placement, and at the next edge the decrement of A's
       quad reads E and forwards B's update. The stall drops B's update but
       the decrement writes it back. Unless B's replay happens to rewrite E
       at that same edge, E keeps one count with nothing in flight, and each
       repeat adds one more until E saturates.
     - high
     - Already in the design. A decrement does not read an entry at the edge
       after an input read of it. Every other pending update is forwarded,
       and the one whose placement lands on the read edge is qualified by it.
     - Pipeline model with a ring of 2, and its switch
       ``decrement-after-input-read``. +test=interlock case a, with A's
       completion released at 16 offsets around the read of a quad that
       keeps replaying on one entry, 16 times each, and then a probe that
       must not be held. A scoreboard without the rule fails it.
   * - R18
     - The plan gives no point at which a held warp may access its pixels.
       If it waits for its own grant it never completes, because it is
       granted only after its completion, and the ring stops. If it
       completes first and writes after its grant, a quad that arrives after
       the grant finds the count at 0, is not held, and can write the pixel
       before the granted warp.
     - high
     - A partner rule in the interface. A held quad accesses its pixels once
       the grant of every older warp has been taken, and a warp completes
       only after all its accesses, so its decrement follows its last
       access. The RTL is unchanged.
     - Message model with accesses as steps, and its switches
       ``access-after-grant`` and ``held-waits-own-grant``. The bench's
       shader array accesses pixels by the rule in every run and checks
       pixel order. +test=interlock case b with three primitives on one
       pixel, and the fault script, which runs both wrong readings on it and
       needs each to fail.
   * - R19
     - The ring is full behind a slow oldest warp, and the input replays
       groups on even quad rows, which read banks 0 to 3 in three cycles of
       four. The decrements of younger granted warps need those banks. The
       free cycle does not help when the replays read the decrements' own
       rows, since a decrement never reads an entry at the edge after an
       input read of it. The decrements fill their queue and stop the table
       reads, so the oldest warp's completion is never read and the ring
       stays full.
     - high
     - Already in the design. The guard of R13 looks only at whether a
       waiting decrement has started for two cycles, whatever stalls the
       input, and then holds the input back for up to two cycles.
     - +test=interlock case c, with the partner holding the oldest of 256
       warps, the younger ones completing at once, and replays on banks 0 to
       3 that read the rows of the waiting decrements. The oldest warp must
       be granted within 166 cycles of its release, and was within 19. A
       scoreboard without the guard never grants it.
   * - R20
     - A quad of tag 0x010 on pixel P sits in a slow warp. Primitives 0x800
       to 0xFFF send nothing to this cluster, so the tags come back to 0x010
       for a new primitive without a change of half. Its quad on P finds
       count 1 and an equal tag and is not held.
     - high
     - Tags are numbered for each cluster, and a covered quad's tag equals
       the last one or lies 1 to 2047 ahead of it. A tag can then return
       only through the other half, whose change waits for the last lap.
       The RTL is unchanged.
     - +test=interlock case d, with a full lap of tags at one port while
       the quad on P waits. The bench checks the tag rule on every quad. The
       fault script runs the lap with one half left out, which must fail on
       the tag rule, and on the wait flag with the tag rule check off.
   * - R21
     - The compare of R16 takes ``ring_head`` from the packer through an
       incrementer to the release unit and back into the gate that decides
       ``go`` in the placement loop. A trial placement of the two units
       gave that path 807 ps to the gate, against 440 to 520 ps for the
       loop's own inputs, and -46 ps at the register.
     - medium
     - Both IDs that the packer may want in the next cycle are compared a
       cycle ahead and registered, and ``open_valid`` picks one. A grant
       taken at an edge holds its ID one more cycle. The term of the
       decision register stays, since an ID decided at an edge would
       otherwise be missing for one cycle after the tail passes it.
     - +test=grants on the registered compare. Without the decision
       register's term it fails on a duplicate warp ID 53 at cycle 3,174.
       The reading's own harness, which the repository does not keep,
       held ``grant_ready`` low for 4,000 cycles, took grants rarely and
       at random, reset the core with 256 warps held and checked at every
       edge that no ID with a waiting grant opened, in 16 runs without an
       error. Routed in run 12.
   * - R22
     - With 256 warps held by the shader array, STATUS reads 251 IDs in
       use, because five IDs with waiting grants have passed the tail.
     - low
     - Release 1.1 defined the field as the IDs from the oldest warp whose
       grant is not decided to the newest opened. The field now counts the
       warps opened less the grants taken. Release 1.2 made the change in
       metal only, on spare cells, and from release 2.0 it stands in the
       RTL.
     - +test=grants case a checks that the field reads 256 with 256 warps
       held, and every run judges every STATUS read against the
       interface's bounds. The sign-off command's fault check plants three
       faults of the count, and the bench must fail on each. First routed
       and signed off at release 1.2 (``runs/11-release-1.2.rst``).
   * - R23
     - A clock gate whose enable sticks at 1 changes nothing at the ports,
       so the enable of bank group 3's gate stuck at 1 survived the mutant
       check, and no run showed that any gate closes.
     - medium
     - None in the design. Each gate's edges are counted, through a probe
       bound into each gate cell, and none may come while its unit is
       idle. The sign-off bench may not look inside the design, so the
       mutant check still lists this survivor.
     - ``make clock-gates`` (in CI and ``make signoff``), on every bench
       run and a 128-cycle idle stretch at its end. Copies with bank group
       3's or slot 1's enable tied to 1 fail it.
   * - R24
     - The floorplan derived the outline from each netlist at 53%, so a
       change of the RTL moved the die, which is now a limit of the
       specification (32,200 to 33,200 um2).
     - low
     - The floorplan holds run 08's outline, 4,004 sites by 536 rows
       (die 32,869 um2), and reports the utilization that results.
     - ``scripts/check_floorplan.tcl`` holds the outline to that size, and
       the sign-off run's goal check judges the die area.
   * - R25
     - The record of run 10 quoted a sign-off line that named a folder
       outside the checkout.
     - low
     - The record says that no lock stood beside that clone.
     - None; text only.
   * - R26
     - The shader array sends a completion for the ID of a warp that is
       filling and has not left. It is read in the cycle in which the
       warp's table write is taken, so the lookup one cycle later finds the
       ID SENT and grants the warp before its beats have left. The genuine
       completion is then dropped as stray.
     - low
     - The release unit samples the ID's state in the read cycle too, and
       a completion is stray unless its ID was SENT in both cycles, as the
       release path states. The interface says from which edge a warp is
       in flight.
     - +test=grants case c, with such a completion taken 0 to 3 edges
       after the filling group. The release unit before the change fails
       it at 3 edges, by a grant offered before the shader array took both
       beats.
   * - G1
     - The plan took the fill path to have two cycles to spare. A warp
       whose halves come from groups n and n+2, with a pause of one cycle
       in the input, already takes 8 edges, and the bench times that warp
       only back to back (7). A stage added between the scoreboard read
       and the east register would make the paused case 9 while every
       bench figure stayed within 8.
     - high
     - No stage is added to the fill path unless a cycle is removed on the
       same path. Release 2.0 adds none, and the fill figures stay 6, 7
       and 9 cycles at both grades.
     - The goal of ``qdu_1g`` on ``bench_fill_latency_one_pair_cycles``,
       at most 7 (the bench gives 7).
   * - G2
     - The bench runs every plusarg set at the first clock's period of the
       design description, and the power check needs the workload at the
       constraints' period. With ``design.json`` at 1.25 ns the power and
       IR drop of ``qdu_1g`` would be 800 MHz figures or fail, and at
       1.0 ns the power check of ``qdu`` would fail instead.
     - high
     - ``qdu_1g`` has a description of its own, ``design.json`` with
       ``core_clk`` at 1.0 ns and the grade's constraints, which make
       writes (``make grade-design``).
     - The design, bench and power checks of ``qdu_1g`` in the release
       run. CI runs its design and bench checks.
   * - G3
     - The plan sized the 1 GHz gap from register paths and named the
       counters as the paths to fix. After a macro's 240 ps clock to output
       about 670 ps is left at 1.0 ns (920 at 1.25 ns), and the dispatch's
       quad-buffer read to the east warp register, +89 ps at placement at
       1.25 ns, is about -160 ps at 1.0 ns. LVT cells speed neither the
       macro nor the wire.
     - high
     - The 1.2 layout is timed at 1.0 ns by endpoint class before any RTL
       work, and the macro paths are met in their present cycles with LVT
       cells down to the 30% RVT floor, repeaters, macro placement where a
       path report calls for it and logic restructured at its cause.
     - ``runs/12-release-2.0.rst``, sections on the 1.2 layout at 1.0 ns
       and the placement trials.
   * - G4
     - A counter split into halves, whose upper half takes a registered
       carry, reads 65,536 low in the cycle after the lower half wraps. The
       workload never reaches a 16-bit wrap, so no run would catch it.
     - medium
     - No counter is split. The event counters stay plain 32-bit counters,
       whose carry synthesis builds fast enough for 1 GHz, so a read
       always returns a value that the counter held.
     - The endpoint table by class in ``runs/12-release-2.0.rst``, which
       shows the counter endpoints, and the setup check of ``qdu_1g``.
   * - G5
     - The lock now holds the bench and limits of release 2.0, which the
       commits of releases 1.2 (``635a7a7``), 1.1 (``0894392``) and 1.0
       (``b456a31``) lack, so ``make release`` at any of them fails at the
       lock check.
     - medium
     - An earlier release is signed off at its own commit with no lock
       beside the clone, or with the lock that stood at its release.
     - The README's notes on rebuilding earlier releases.
   * - G6
     - The margin correlation of the flow with sign-off was made at
       1.25 ns on release 1.0's layout and not repeated at 1 GHz, though
       release 2.0's recovery floor of 25 ps, its setup aim of 20 ps and
       5 ps for the extraction's optimism, rests on it. Had the extraction
       read setup more than 5 ps optimistic near the floor at 1 GHz, the
       recovery could have left paths under the aim at sign-off.
     - medium
     - The correlation was repeated on release 2.0's layout at 1.0 ns, and
       made on the derivative's layout at 1.25 ns. The extraction read
       setup at most 4.5 ps optimistic within 250 ps of the required time
       (1.9 ps within 35 ps of the floor) at 1 GHz, and never on the
       derivative, so both floors stand; hold stayed inside the ECO margin.
     - Runs 32 and 33 (``runs/14-release-3.0-closure.rst``,
       ``runs/correlation-2.0.txt``, ``runs/correlation-3.0-qdu_c.txt``).
   * - G7
     - Release 2.0's worst hold, +7.6 ps at FF, ends on a scan input pin
       and is timed in the functional mode too, so a reader of the
       integration notes could take it for a functional path or look for
       it in the shift mode only.
     - low
     - The integration notes give, for each part, the worst hold's corner,
       mode and path.
     - The integration notes, sections Timing and Compact derivative, from
       runs 27 and 30.
   * - D1
     - The plan drew a 2:1 outline of 26,300 um2, a die of about 229 x
       115 um with a core of about 225 x 110 um. The scoreboard row (33.6
       um tall) then starts about 76.6 um above the south core edge, but
       the warp table (84 um) with its two 1 um keep-out halos needs 86 um,
       so the two collide. Beside the table there is no room either, since
       the four bank groups with their 16.2 um tap gaps need about 180 um
       of width and only about 176 um lie west of the table's halo.
     - high
     - The derivative keeps release 2.0's macro arrangement and core width
       (4,004 sites), with the table under the scoreboard row. The
       floorplan takes the least core height in whole eight-row blocks
       that stacks the two with both halos between them. That is 448 rows,
       a core of 216.216 x 120.960 um and a die of 220.536 x 125.280 um
       (27,629 um2), with 3.4 um between the table and the scoreboard row.
     - ``scripts/check_floorplan.tcl`` with ``PART=qdu_c``, which holds
       release 2.0's core width, a core height in whole eight-row blocks,
       the long side west to east, a die of at most 28,000 um2 and every
       macro keep-out (in run 29, 27,629 um2 at 1.79:1). The derivation
       in the Floorplan document, section Compact derivative, and in
       ``flow/qdu_c/floorplan.tcl``, which stops when the table comes
       within two halos of the scoreboard row.
   * - D2
     - The plan routed both 512-bit buses west to east on M5 and M7, which
       run north to south in ASAP7. Over the macros only M6 runs west to
       east, and at a cut through the quad-buffer row the buses need about
       1,024 tracks. On the west edge the 517 quad pins need about 50 um
       at the band's pin step of 0.096 um, the band between the macros'
       halos is 38.5 um, and the corner macros block M4 beside it.
     - high
     - The buses use M4 and M6 in the band and M6 alone over the macros,
       around the M6 straps, which keep release 2.0's pitch. In the band
       the west pins alternate between M4 and M6 (401 pins), and the 116
       that do not fit use M6 alone at 0.128 um, 58 beside quad-buffer
       bank 0 and 58 beside scoreboard bank 0.
     - Global route of run 29, in which 189 gcell edges went one track
       above the router's adjusted capacity, each with free tracks left
       (116 on release 2.0's layout), and detailed routing ended with 0
       violations. The routing check in the sign-off of ``qdu_c``.
   * - D3
     - At 26,300 um2 about 9,900 um2 of rows remain outside the macros,
       halos and channels (16,400 um2 in release 2.0), so the 7,180 um2 of
       cells and taps would sit at 72%, and the units in the band west of
       the table would need 108% of its rows. At the flow's placement
       density of 0.60 the same arrangement needs about 28,300 um2.
     - high
     - The target is 28,000 um2, 15% below release 2.0's 32,869 um2, with
       the rows planned at about 61%. The derivative places at a density
       of 0.66 (``flow/qdu_c/settings.tcl``), and the Floorplan document,
       section Compact derivative, budgets the cell area by region.
     - The placement of run 29, at 63.6% utilization at the floorplan and
       65.2% placed (cells, taps and macros over the core), every region
       under its budget and the fullest at 64.4%. The goal on
       ``die_area_um2`` in the limits of ``qdu_c``, at most 28,000 um2.
   * - D4
     - The specification's outline is a rectangle of about 3:2 at 53%
       starting utilization. The south macro row is about 214 um wide, so
       no 3:2 outline below about 32,000 um2 holds it. The plan said only
       that the other targets bind the derivative, so no target bound its
       outline.
     - medium
     - The locked limits of ``qdu_c`` bound its die at 28,000 um2, and the
       specification (sections Parts and Outline) states the derivative's
       outline and shape as its own in place of the 3:2 shape and the 53%.
       ``qdu`` and ``qdu_1g`` keep every requirement on release 2.0's
       layout.
     - The die goal of ``qdu_c``. The sign-off of ``qdu`` on the unchanged
       layout.
   * - D5
     - ``make release`` applied the release bars to every configuration,
       so a derivative released with a row in ``signoff/pending`` would
       fail and stop the re-signing of release 2.0 with it. A script that
       both parts share, changed for the derivative (a placement density
       of 0.66 in place of 0.60, for example), would also rebuild release
       2.0's layout differently, and the sign-off record check, which
       allows 2% against ``runs/signoff.csv``, could pass the moved layout.
     - medium
     - ``make release`` runs ``release-qdu`` and ``release-qdu_c``, and
       each applies the release bars unless ``signoff/pending`` has a row
       for that part (for ``qdu``, also for ``qdu_1g``). The derivative's
       floorplan, grid and settings are in ``flow/qdu_c``, which only its
       build in ``build/qdu_c`` reads, and the shared stages read a part's
       values through a setting whose default is release 2.0's.
       ``scripts/check_frozen.py`` compares the final DEF of ``qdu`` with a
       SHA-256 fingerprint of release 2.0's from run 28
       (``tests/cases/frozen``), leaving out comment lines that carry a
       date.
     - That check, in ``make signoff`` and ``make release``. Run 29
       rebuilt ``qdu`` with the changed scripts and gave the same
       fingerprint, and so did runs 31 and 35, ``make release`` from a
       clean checkout, which applied the release bars to both parts.
   * - S1
     - Every bank's pins lie on one side edge, so one channel serves at
       most the two banks of a mirrored pair. Sixteen banks in one north
       row need eight channels, and with release 2.0's 16.2 um channels
       that row is about 264 um wide, against about 194 um between the
       west edge and the east column. The widest channel that fits is
       9.4 um, below the 14 um that a row needs for a tap.
     - high
     - Two tiers of eight banks along the north edge, each tier release
       2.0's four mirrored pairs at their x positions, with the channels
       lined up into four columns of four banks that open south. Each
       column is one bank group, and the rows between the columns hold
       the scoreboard's logic. The tiers take 58 um, and the band keeps
       55 um.
     - ``scripts/check_floorplan.tcl`` with ``PART=qdu_s`` (the ``tiers``
       line: 16 banks in 4 columns, pins facing the channels). The
       channel's track count in the Floorplan document, section Macro
       tiers and channels. Run 36: global route with every gcell edge
       inside its free tracks and detailed routing with no violation.
   * - S2
     - When both halves of a warp come from one split group, both beats
       lie in one quad-buffer pair, which a group written every cycle
       leaves free only every other cycle. The warp then leaves in three
       or four cycles instead of two (group banks 5, 9, 5, 12, split at
       lane 2: beats at edges 8 and 10 instead of 7 and 8). A cycle model
       gives 2.55 quads a cycle with sixteen banks, below the plan's bar.
     - high
     - With sixteen banks the dispatch reads such a warp's slot once and
       sends the second beat from the same read data with the second
       half's lane mask and wait flags. The eight-bank parts keep release
       2.0's dispatch.
     - ``+test=split_fill`` of the bank bench (both beats in consecutive
       cycles under one group a cycle) and ``+test=scattered``.
   * - S3
     - Read alone, the plan issues a warp's eight decrements in the two
       cycles after its grant. On scattered traffic 41% of warps cannot,
       while avoiding the input's banks.
     - low
     - The release's decrement jobs wait in the scoreboard's two job
       entries and start in later cycles. See also S6.
     - The bench's release queue probe on ``+test=scattered`` (29 waiting
       quad decrements at most with sixteen banks, 33 with eight).
   * - S4
     - A 229 x 153 um core at 53% holds release 2.0's cell area with
       nothing for the wider bank logic.
     - low
     - The outline is taken from the part's own synthesis, and held once
       the RTL is frozen.
     - The outline's derivation in the Floorplan document, section
       Outline of qdu_s, and the die goal once it joins the limits. Run
       36: 55,778 synthesized cells, 19,950.7 um2 of cells and macros
       after the scan swap, a die of 241.974 x 164.160 um (39,722 um2),
       above the plan's 36,900 to 37,200 um2.
   * - S5
     - The testbench's reference model requires ``quad_ready`` to stay low
       for at least 128 cycles after a core reset, and its minimum-reset
       case checks the same. With the plan's 64-cycle clear for sixteen
       banks, every run of the testbench failed at power-on (``quad_ready
       rose 65 cycles after core reset``).
     - high
     - The clear keeps its 128 cycles at sixteen banks and writes every
       row twice, so ``quad_ready`` rises at the same edge in every part
       and ``qdu_s`` stays a drop-in for ``qdu``. The interface states no
       difference in reset timing.
     - Every run of the testbench at sixteen banks (``signoff run
       signoff/qdu_s.toml``, run 36) and ``scripts/reset_xcheck.sh`` on
       the RTL with the define (``quad_ready`` at cycle 131).
   * - S6
     - With sixteen banks and decrements taken from the head job only, the
       scoreboard finished 0.405 jobs a cycle on scattered traffic, while
       the input opened about 0.5 warps a cycle. The warps in flight rose
       to 254 and the scattered rate fell to 2.248 quads a cycle, then to
       0.996 once the ring was full.
     - high
     - With sixteen banks both job entries start decrements in the same
       cycle, the older job taking first pick of each bank, and the quads
       that the younger job started are carried over when the older
       leaves. The eight-bank parts keep release 2.0's scheduler.
     - ``+test=scattered`` of the bank bench at sixteen banks (warps in
       flight stay at 3).
   * - S7
     - The plan's cycle model gave 2.08 quads a cycle on scattered traffic
       with eight banks. The bench gives 0.800: the release path grants
       about 0.30 warps a cycle with eight banks, the ring fills, positions
       come back while their quads are in flight, and held warps are
       granted one after another.
     - low
     - None for ``qdu`` and ``qdu_c``, whose layouts are released. The
       figure is recorded, and S6's scheduler is listed as a later change
       for them.
     - ``make bench-banks`` on ``qdu`` (``+test=scattered``, 0.800).
   * - S8
     - The scattered rate at sixteen banks depends on the order of the
       positions: over seeds 1 to 20 it ranged from 2.658 to 2.994, and
       seeds 2, 9 and 15 fell below the limit of 2.7. A cycle trace shows
       two steady states of the plan's rules. In one the dispatch queue
       stays full, about 15% of warps wait a cycle for a pair that is
       written, and the packer replays for want of a free slot.
     - medium
     - With sixteen banks the dispatch keeps the slot that each pair's
       outputs hold, sends a held half without a read and reads ahead in
       a cycle whose beat needs none (specification, section Sixteen-bank
       derivative). The change was read again, with the requirements,
       the interface and the specification, and worked through slot
       reuse, reads against writes, resets, a stopped east link, timeouts
       and one-pair warps; no fault at the ports was found. Two terms
       that never acted were removed. It rests on the macro outputs
       holding across writes, which the specification's Memories section
       states as a condition on the macro.
     - ``+test=scattered +seed=N`` of the bank bench: 2.858 to 3.028 over
       seeds 1 to 20. Every run of the testbench at both bank counts, and
       the eight-bank netlist byte for byte as before.
   * - S9
     - The bank groups' clock gate enables held the three worst setup
       paths of run 39 (+25.6 to +26.9 ps at SS against the aim of +50).
       Each enable ORed four banks' read enables, which pass the input's
       bank-conflict logic and the decrement selection, and a gate's
       enable is due earlier than its subtree's flops by the subtree's
       insertion delay.
     - medium
     - With sixteen banks a group's gate opens for every lane that claims
       one of its banks and every waiting decrement of either job entry
       for one of its banks, terms one or two gates behind their
       registers that include every read of the group. The eight-bank
       gates keep their enables, and the eight-bank netlist is byte for
       byte as before.
     - Run 41: the enables at +123 ps at sign-off, setup +39.0 ps, now
       on the forwarding compare and the decrement read address. The
       clock gate runs at both counts (every gate closed while idle), and
       every run of the testbench and the bank bench at sixteen banks.
   * - S10
     - Run 39's global route overflowed in a stripe at x = 100 to 140 um,
       from the quad buffer row up to the north pins (up to 131% at the
       top edge of quad buffer bank 2). The nets across it were mostly
       the scoreboard's and the quad buffer's, and the APB, clock and scan
       pins' nets were 1.7% of its wire (``make stripe-nets``). Quad
       buffer banks 0 and 2 share the low word's write data and read
       select, and banks 1 and 3 the high word's, but the row mirrored 0
       beside 1 and 2 beside 3, as in release 2.0, so every data net
       crossed the row over bank 2 on M6.
     - medium
     - ``qdu_s``'s floorplan mirrors bank 0 beside bank 2 and bank 1
       beside bank 3; banks 0 and 1 share only enables and address. The
       eight-bank parts keep release 2.0's row, since their layouts are
       released.
     - Run 43: the congestion picture's gcells at or above 100% fell from
       2,905 to 249 (largest 106.1%), the global route's edges over the
       reduced capacity from 1,980 to 336, the stripe's global route wire
       from 280 mm to 194 mm, and setup after placement from -64.6 to
       +45.4 ps.

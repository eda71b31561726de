Draft: fill latency of a warp from one quad-buffer pair (review row R14)
=========================================================================

This record is a draft. Its runs went through placement only, with 4 threads,
in a build folder outside the checkout, and none of them is entered in the
table of runs.

Cause
-----

The write pair of the quad buffer alternates with each accepted group, so a
warp whose halves come from groups n and n+2 has both halves in one pair.
Under back-to-back input that pair takes a group in cycles 0, 2, 4 and 6
after the filling group was in the west register, and a write went ahead of
a read of its pair. The dispatch became the warp's head in cycle 4, could
read only in cycles 5 and 7, and the second beat reached the east register at
edge 9, one edge over the requirement of 8.

Two fixes were built and placed:

- Held write (branch ``r14-hold``, commit ``1cbe028``). A read wins over the
  write of its pair, and the write waits in a holding register of one group
  (512 data bits, slot and pair). A held write gives way to one more read at
  most, so both halves are read in cycles 4 and 5. Consecutive groups
  alternate pairs, so one register is enough, and a write is in the macro by
  edge 3, two edges before the first read of its slot can be sampled.
- Head from the offer (branch ``r14``, commit ``7843df0``). A warp that the
  packer offers while the dispatch queue is empty is the head in the cycle of
  the offer, cycle 3, and enters the queue at the next edge with its reads as
  far as they went. The first half of a one-pair warp is then read in cycle 3,
  before its pair is written again in cycle 4, and the second in cycle 5. The
  table write is taken one edge earlier, at edge 4, and still finds its ID
  OPEN.

Results
-------

Latencies are in core cycles from the west register to the east register of
the warp's second beat, from a throwaway bench test that sends a group,
a second group on the same scoreboard entries and then a stream of groups,
in both buffer pairs. The consecutive-group figure is ``+test=latency``.
Main's synthesis is of commit ``039dc71`` in the same build folder. Main's
placed figures are run 10's, whose RTL lacks the change of review row R16,
which synthesis puts at 25 cells fewer and 5 um2 less.

=========================================  ===========  ===========  ============
Figure                                     Main         Held write   Head from
                                                                     offer
=========================================  ===========  ===========  ============
One-pair warp, back-to-back input          9            7            7
One-pair warp, one-cycle pause after n+2   8            7            8
One-pair warp, groups every other cycle    8            7            7
Consecutive groups (``+test=latency``)     7            7            6
Quads per cycle (``+test=workload``)       4.000        4.000        4.000
Cells after synthesis                      41,611       42,340       42,312
Registers                                  9,124        9,645        9,124
Synthesis area with macros (um2)           15,561.0     15,912.2     15,575.2
Synthesis slack estimate (ps)              -28          -22          -35
Die (um)                                   220.5 x      222.5 x      220.8 x
                                           149.0        151.2        149.0
Die area (um2)                             32,869       33,639       32,909
Movable area at placement (um2)            6,915.6      7,262.8      6,956.1
Placed WNS / TNS at SS (ps)                +26.0 / 0    +55.1 / 0    +8.1 / 0
Worst path into a quad-buffer macro (ps)   +314.6       +149.7       +135.2
=========================================  ===========  ===========  ============

The synthesis lines of the two fixes::

    held write:      [FLOW-040] 42340 cells, 9645 of them registers, area 15912.2; the clock of 1250 ps is missed by 22 ps
    head from offer: [FLOW-040] 42312 cells, 9124 of them registers, area 15575.2; the clock of 1250 ps is missed by 35 ps

Both placements passed the constraint, macro and supply check in both modes
and the floorplan check. The head from the offer also passed the early
sign-off run on its placed DEF (``SIGNOFF PARTIAL``, 5 passed).

The held write gives 7 cycles in every case without contention, but its 521
registers raise the cell area by about 350 um2, and the floorplan at 53%
utilization then gives a die of 33,639 um2. That is above the locked outline
goal of 33,200 um2, so this fix is not taken.

The head from the offer adds no register and 14 um2, and its die stays within
the goal. Its worst case without contention is 8 cycles, for a one-pair warp
when a pause in the input puts group n+4 in the west register at edge 3. Its
new paths, from the packer's slot registers through the dispatch head, have
135 ps at placement into the quad-buffer address, 143 ps into the release
unit's ID states and 208 ps into the warp table. The worst placed path is
the unchanged one from ``flight_tag`` to ``warp_data``, which had +26 ps in
run 10, more than +99 ps with the held write (it is not among that run's ten
worst) and +8 ps here, so that path moves with the placement by more than
either change. The placement loop's worst path (``open_valid`` to the
scoreboard's ``p3_valid``) has 95 ps.

Not checked
-----------

Clock tree, routing, sign-off timing at both corners, hold, IR drop and power
were not run for either fix, nor equivalence, coverage, mutants or the
Murphi models. The held write adds 521 registers clocked every cycle, whose
power was not measured. The bench has no permanent one-pair case yet, and
the figure of ``+test=latency`` that ``runs/signoff.csv`` records (7) becomes
6 with the head from the offer. One run of ``+test=random_resets`` (seed 9)
fails with the head from the offer on a counter read that began before a core
reset, took the acknowledge first and returned the old count, which the
bench then compared against the count after the reset. The interface allows
that outcome, and main passes the same seed only because its traffic timing
differs.

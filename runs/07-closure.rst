Runs 11 and 12: warp IDs held until their grant is taken, the one-pair fill
===========================================================================

After the first sign-off the closure items changed the RTL three times. A
warp ID is now opened again only after its grant is taken (review row R16,
registered in R21), the dispatch takes a warp offered to its empty queue as
the head in that cycle (R14), and a completion is stray unless its ID was
SENT when it was read (R26). The floorplan now holds the signed-off outline
(R24). Both runs went from synthesis to a routed layout with 8 threads.

Run 11
------

Run 11 built commit ``039dc71`` with the held outline, with the first form of
the R16 compare, which was not registered, and ran the sign-off command on
it. Every check passed except ``record``, because the setup slack had moved
by more than 2% of the period from run 08's figure::

    FAIL  record       17 of 18 items passed, 0 s
        setup_slack_ns   0.13816, recorded as 0.10554 (within 0.025)

The worst setup path at SS started at ``u_packer.open_valid`` and ran
through the new compare into the placement loop, with +138 ps. A reading of
the change with only the requirements, the specification and the change
found the same path at the top of a placement of the two units alone
(review row R21), so the compare was registered before run 12.

One-pair fill
-------------

The write pair of the quad buffer alternates with each accepted group, so a
warp whose halves come from groups n and n+2 has both halves in one pair.
Under back-to-back input that pair takes a group at every other edge, a
write goes ahead of a read of its pair, and the second beat reached the east
register at edge 9. Two fixes were built and placed with 4 threads in a
scratch folder, from commit ``039dc71``, before the outline was held:

- Held write. A read wins over the write of its pair, and the write waits in
  a holding register of one group (512 data bits, slot and pair).
- Head from the offer. A warp that the packer offers while the dispatch
  queue is empty is the head in the cycle of the offer, so the first half of
  a one-pair warp is read before its pair is written again.

=========================================  ===========  ===========  ============
Figure                                     Before       Held write   Head from
                                                                     offer
=========================================  ===========  ===========  ============
One-pair warp, back-to-back input          9            7            7
One-pair warp, one-cycle pause after n+2   8            7            8
Consecutive groups (``+test=latency``)     7            7            6
Quads per cycle (``+test=workload``)       4.000        4.000        4.000
Cells after synthesis                      41,611       42,340       42,312
Registers                                  9,124        9,645        9,124
Placed WNS / TNS at SS (ps)                +26.0 / 0    +55.1 / 0    +8.1 / 0
=========================================  ===========  ===========  ============

The "Before" placement figure is run 10's. The held write gives 7 cycles in
every case, but it adds 521 registers that are clocked every cycle and about
350 um2 of cells. The head from the offer adds no register and 14 um2, so it
was taken. Its worst placed path was the unchanged one from ``flight_tag``
to ``warp_data``, which moves with the placement by more than either change.
A second reading found that the same input fills a second warp from groups
n+1 and n+3, which waits behind the first and takes 9 edges (11 before). The
interface counts it as contention, and ``+test=latency`` prints it as
``fill_latency_queued_one_pair_cycles``.

Run 12
------

Run 12 was ``make signoff`` in a fresh clone of commit ``a8ef589``, with the
registered compare, the head from the offer and the new views and pictures.
Every check passed except ``record``::

    FAIL  record       15 of 18 items passed, 0 s
        bench_fill_latency_cycles   6, recorded as 7 (within 0.14)
        synth_cells                 42506, recorded as 41623 (within 832)
        wire_length_um              6.0187e+05, recorded as 5.8958e+05 (within 1.18e+04)
    SIGNOFF FAIL qdu (not signed off): 28 passed; failed: record; ...

=======================  ===========  ===========  ===========
Figure                   Run 08       Run 11       Run 12
=======================  ===========  ===========  ===========
Setup slack at SS        +105.5 ps    +138.2 ps    +91.1 ps
Hold slack, worst        +17.3 ps     +16.8 ps     +16.6 ps
Cells after synthesis    41,623       41,598       42,506
Placed cells             51,169       51,456       51,668
Cell area                7,157.6 um2  7,181.5 um2  7,183.0 um2
Utilization, routed      54.9%        55.0%        55.0%
Die area                 32,869 um2   32,869 um2   32,869 um2
IR drop (estimate)       2.70%        2.70%        2.70%
Power (estimate)         94.3 mW      94.4 mW      94.6 mW
Fill latency             7            7            6
=======================  ===========  ===========  ===========

The layout of run 12 lacks the stray check of R26, which changed the
release unit afterwards, and its bench lacked the grants run. Both are in
the release run, which records the new figures.

Not checked
-----------

The held write was not routed, and its power was not measured. Equivalence,
coverage and mutants ran in runs 11 and 12 on their own RTL only. The
registered compare rests on +test=grants and on the reading's own harness,
which the repository does not keep (review row R21).

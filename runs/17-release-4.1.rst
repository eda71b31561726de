Runs 48 and 49: release 4.1, RING_FULL_CYCLES and the rebuilt layouts
======================================================================

Release 4.1 mends one counter and rebuilds every layout on the mended RTL with the
unchanged flow. Run 48 built the three layouts at 8 threads in the project's folder and
signed each off with the record written. Run 49 is ``make release`` from a clean
checkout of the release commit. Slack is in ps and comes from the sign-off command.
The limits of the eight-bank configurations now carry release 5.0's scattered-rate goal,
which ``signoff/pending`` lists, so those configurations end OPEN.

RING_FULL_CYCLES
----------------

The interface defines RING_FULL_CYCLES as the cycles in which a warp could not open for
want of an ID, or because the next ID's grant waits at the grant port. With every ID held
by the shader array and one more group taken, the counter rose once every four cycles.
The packer formed the event only in a cycle in which the waiting sub-group stood in S2
and asked for a new warp. A stalled sub-group is replayed and comes back to S2 every
fourth cycle, so the counter counted the replays, exactly as STALL_CYCLES does.

The packer now keeps the wait in a register (``id_wait``) that each attempt in S2 sets
or clears and that holds between attempts, and the event is that register while the ID
is still in flight or its grant still waits at the port. The wait can end between two
replays, so the count stops when the ID frees, not when the replay lands. The change is
one flop and a few gates, and STALL_CYCLES is untouched.

The design's bench is locked, so the test is a bench of its own,
``tb/qdu_ring_full_tb.sv`` (``make bench-ring-full``, at sixteen banks with
``PART=qdu_s``). It reads both counters about 888 core cycles apart during a wait with
the ring full (``ring_full``) and during one for a grant held at the port after the ring
has wrapped (``grant_held``):

==================  ==============================  ==============================
Counter             Release 4.0 packer              Release 4.1 packer
==================  ==============================  ==============================
RING_FULL_CYCLES    rose 222 in 888 cycles (FAIL)   rose 888 in 888 cycles
STALL_CYCLES        rose 222 in 888 cycles          rose 222 in 888 cycles
==================  ==============================  ==============================

Both cases gave these figures at both bank counts. The release 4.0 packer is kept as
``tests/cases/faults/ring_full_attempts.patch``, a fault of ``signoff/qdu.toml`` whose
command is the bench; the sign-off command's faults check passed with it (4 of 4, the
bench failing with ``RING_FULL_CYCLES rose by 222``). The design's 12 bench runs passed
unchanged at eight banks before the layouts were started.

Run 48: the layouts on release 4.1's sources
--------------------------------------------

The comments on the scan swap and the synchronizer stitching were corrected in the same
release (the reset synchronizers' stages are scan flops on the chains, as the placement
log's ``synchronizer first stages: 6`` shows), so every stage ran again from synthesis.
``make PART=X gds views picture NUM_THREADS=8`` took 4 minutes for ``qdu``, 4 for
``qdu_c`` and 5 for ``qdu_s``. ``make PART=X signoff-part SIGNOFF_FLAGS=--record`` then
ran in two lanes at 7 threads (``qdu`` with ``qdu_1g``; ``qdu_c`` then ``qdu_s``), 35 and
42 minutes::

  SIGNOFF OPEN qdu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF OPEN qdu_1g (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN qdu_c (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS qdu_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the scattered-rate goal of at least 2.1 quads a cycle that the
limits of the eight-bank configurations now carry for release 5.0 (0.818, listed in
``signoff/pending``). Every project check passed on each part: floorplan, frozen
fingerprint (written from these DEFs), Vt mix, clock report, scan shift through all 16
chains, the four-state reset check on RTL and netlist, the clock gate runs, the ring full
bench and the views.

Each cell gives the recorded run's figure, then run 48's.

==================  ====================  ====================  ====================  ====================
Figure              ``qdu``               ``qdu_1g``            ``qdu_c``             ``qdu_s``
==================  ====================  ====================  ====================  ====================
Setup, SS           +152.1, +171.9        +23.4, +29.2          +60.6, +64.8          +61.4, +65.7
Hold, FF            +7.6, +8.6            +7.6, +8.6            +7.6, +2.3            +7.8, +1.9
Power (mW)          93.5, 93.5            107.5, 107.5          94.0, 93.6            144.6, 144.6
Cell area (um2)     7,219.5, 7,143.8      7,219.5, 7,143.8      7,159.6, 7,114.1      9,281.5, 9,288.1
Wire (um)           629,787, 630,570      629,787, 630,570      637,791, 629,417      716,192, 735,667
Synthesized cells   43,933, 43,759        43,933, 43,759        42,147, 42,085        56,765, 56,622
RVT share           97.3%, 93.9%          97.3%, 93.9%          98.3%, 98.4%          96.4%, 95.2%
==================  ====================  ====================  ====================  ====================

The earlier figures are those of the recorded runs (27 for ``qdu`` and ``qdu_1g``, 30 for
``qdu_c``, 45 for ``qdu_s``). The worst setup paths now run from a scoreboard hit
register into ``u_scoreboard.s2_full`` (``qdu_1g`` and ``qdu_s``) and along the 32-bit
grant counter of the registers (``qdu_c``). The ECO stage's threshold recovery stopped at
its floors on its own extraction (25.5 ps for ``qdu`` at 1 GHz, 55.2 for ``qdu_c``, 56.1
for ``qdu_s``), so the RVT share moved with the new placements.

Hold at FF is thinner on the derivatives: +2.3 ps in ``qdu_c`` from ``scan_in[0]`` into
the first flop of chain 0, and +1.9 ps in ``qdu_s`` from ``cmpl_id[5]`` into
``u_release.cmpl_held_id[5]``. Both are input port paths, timed with the constraints'
minimum input delay of 0 and 8 ps of hold uncertainty, and both pass. The ECO stage
read the worst hold as +10.6 ps on its own extraction in every part, and release 4.0's
correlation on ``qdu_s`` found up to 9.9 ps between the two at FF, which these paths come
close to. The hold margin was not changed for this release.

Mutants and coverage (sign-off command, design's bench alone): 28 of 30 and 18 of 20 on
``qdu``, ``qdu_1g`` and ``qdu_c``, 29 of 30 and 18 of 20 on ``qdu_s``; 100% of lines and
branches on each (926 lines and 344 branches at eight banks, 1,008 and 369 at sixteen).
The survivors are numbers 9, 15, 95 and 100 of the eight-bank draw and 8, 96 and 101 of
the sixteen-bank draw, the same as release 4.0's, which the testbench notes argue: the
scan-mode term of the reset bypass, bank group 3's gate enable stuck at 1 at eight
banks, and the lost resets of ``slot_refs`` and ``pending_valid``. Run 49 drew the same.

Run 49: the release from a clean checkout
-----------------------------------------

A fresh clone of ``4a33609`` (tag ``v4.1``) in the project's parent folder, with the
lock beside it, an empty build folder and an empty home, ran ``make release
NUM_THREADS=8`` in 58 minutes (memory in use peaked at 27,488 MiB, sampled every 15 s)::

  SIGNOFF OPEN qdu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF OPEN qdu_1g (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN qdu_c (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` lists ``qdu``, ``qdu_1g`` and ``qdu_c``, so ``make release`` ran them
without the release bars, and ``qdu_s`` with them. The lock and the record passed in all
four. Every project check passed on the three layouts, the ring full bench among them at
both bank counts. The three final DEFs were byte for byte run 48's, so the fingerprints
held, and every figure of the four reports equals run 48's.

CI
--

``.ci/run`` in a fresh clone of ``df1a0a7`` (the release commit with the documents of this
record) with an empty home passed in 11 min 27 s (687 s) on this machine, with no other
job running. Its ring full bench runs passed at both bank counts with the figures above.

What was not run
----------------

The ring full bench holds one waiting group behind one ID. A wait with several groups
queued, a wait that ends and starts again, and a full grant queue at the port are not
run. The bench was not built in Verilator at sixteen banks, and its four-state runs were
not made. The congestion picture and correlation were not redone for the new layouts,
since the flow and the outlines are unchanged.

Run 50: release 4.1's documents and the release on the present machine
=======================================================================

After release 4.1 the interface gained three statements and the README's Release 4.1
section was cut to what the release does. None of it changes the design. The packer's
header comment changed with it, so run 50 repeated ``make release`` from a clean
checkout to show that the layouts and figures stand. The machine in use now replaced
the one of runs 48 and 49, with the same tools and the same thread counts.

The documents
-------------

- Warp output: the fourth reason a warp closes, as the oldest open warp when every
  slot is taken and a sub-group needs a new warp, and that a slot stays taken until its
  warp enters the dispatch queue. This is ``force_close`` in ``rtl/qdu_packer.sv``,
  which closes the oldest open slot when a sub-group fits no open warp and no slot is
  free, and ``slot_valid``, which clears only when the warp leaves for the dispatch
  queue. The specification's overview and the packer's header comment now name the
  same reason.
- Registers: the counters' lag in core edges in place of "a few core cycles", read
  from the event registers of the units and the event and counter registers of
  ``rtl/qdu_csr.sv``:

  ==================  =======================================  ================================
  Counter             Event register                           Counted
  ==================  =======================================  ================================
  QUADS_IN            west register valid bits (input stage)   2nd edge after the taking edge
  WARPS_OUT           ``ev_warp_sent`` (dispatch)              2nd edge after the last beat
  GRANTS              ``ev_grant`` (release)                   2nd edge after the grant
  STRAY_CMPL          ``ev_stray`` (release), one edge after   3rd edge after the edge that
                      the edge that registers ``cmpl_credit``  registers ``cmpl_credit``
  HELD_QUADS          ``placed_held_q`` (packer, S3)           by the first offer of the beat
  STALL_CYCLES        ``replay_valid`` (packer)                edge after the cycle's end
  RING_FULL_CYCLES    ``ev_ring_full`` (packer)                2nd edge after the cycle's end
  ==================  =======================================  ================================

- Rule 4: a quad may be held when its only older quad of another tag on a scoreboard
  pixel has completed (was: has been granted) and not yet been decremented. Rules 3 and
  5 leave that case open, and the block holds such a quad while the older warp waits
  for its grant.
- The integration notes now point at the interface for the lag of STATUS[24:16] and say
  where the Latency section's figures come from.

Synthesis of ``qdu`` (``make synth NUM_THREADS=4``) before and after the comment change
gave netlists that are byte for byte equal; the comment keeps the file's line count.

The counters' lag: a probe
--------------------------

No committed bench checks the lag in traffic: the design's bench compares the counters
with its model at idle and checks that a read in traffic never falls. A throwaway probe,
bound into ``qdu`` and not committed, checked the table above at every core edge of the
design's twelve bench runs (the ``bench.plusargs`` of ``design.json``) at eight and at
sixteen banks. For QUADS_IN, WARPS_OUT, GRANTS and STALL_CYCLES it required the exact
count that the table gives, for STRAY_CMPL a rise of one with a ``cmpl_credit`` pulse
registered three edges before, and for HELD_QUADS a count at least equal to the held
quads of every beat offered so far.

==========  ===================  =========  ===============  =====================
Banks       Edges checked        Strays     Beats with held  Held beats counted at
                                            quads            the offering edge
==========  ===================  =========  ===============  =====================
8           299,483              209        17,673           15
16          308,922              197        12,774           9
==========  ===================  =========  ===============  =====================

All 24 runs passed their bench and the probe with no failure. The HELD_QUADS bound is
met exactly in the beats of the last column, so it cannot be moved an edge earlier. The
probe was seen to fail with every expectation moved one edge (QUADS_IN, WARPS_OUT,
GRANTS, STALL_CYCLES and STRAY_CMPL one edge earlier, HELD_QUADS one edge before the
offer): ``+test=grants`` failed the first five, and ``+test=scattered +seed=4`` failed
HELD_QUADS on its 6 beats counted at the offering edge. RING_FULL_CYCLES and STATUS[0]
and STATUS[10:8] were read from the RTL and not probed.

Run 50: the release from a clean checkout
-----------------------------------------

A fresh clone of ``83fe22a`` in the project's parent folder, with the lock beside it, an
empty build folder and an empty home, ran ``make release NUM_THREADS=8`` in 88 minutes
(5,277 s; memory in use peaked at 31,099 MiB, sampled every 15 s)::

  SIGNOFF OPEN qdu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF OPEN qdu_1g (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN qdu_c (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qdu_s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdicts are run 49's. The only open item is the scattered-rate goal that
``signoff/pending`` lists for the eight-bank configurations. The three final DEFs have
the release 4.1 fingerprints that ``scripts/check_frozen.py`` holds them to, so they are
byte for byte run 48's, every project check passed, and the 19 figures of each
configuration that ``runs/signoff.csv`` records are equal to run 48's. The latency
figures of the design's bench (``+test=latency``) were fill 6, one-pair 7, queued
one-pair 9 and grant 3 cycles at both bank counts. Run 49 took 58 minutes on the
earlier machine, so this machine is slower by about half.

CI
--

``.ci/run`` in a fresh clone of ``83fe22a`` with an empty home, and no other job running,
passed in 1,065 s (17 min 45 s), against 687 s for ``df1a0a7`` on the earlier machine.
Its ring full bench runs passed at both bank counts. The same run on ``a77e30a``, which
adds this record and the README's and integration notes' changes, passed in 833 s
(13 min 53 s).

What was not run
----------------

The probe is not part of the project, so its checks do not repeat in CI or in
``make release``. No layout was built other than run 50's, and the congestion picture
and the correlation were not redone.

Release 1.0 build
=================

Release 1.0 is commit ``45557fb``. It was built in a fresh clone of the repository, with
``build/`` a link to an empty folder, by one uninterrupted call:

.. code-block:: text

   make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--release

The call built every level from its sources, the frozen design and the suppression ECO, judged
each level by a whole sign-off run at the release bars (``signoff run --release``), and ran the
own checks on both hierarchies and the IR budgets. ``make handoff`` and ``make handoff HANDOFF=eco``
followed in the same folder. A release run compares its main figures with ``runs/signoff.csv``,
which the earlier release build below recorded, and fails on any open item.

Results
-------

The build started at 04:35 and every level had its routed database and GDS 14 minutes later. The
partitions' runs took four jobs each and the top's eight, once the partitions' runs had ended. The
whole call took 10,112 s (2 h 49 min) at a peak of 11.7 GB, and make ended with status 2 because
the tops fail at the release bars.

.. code-block:: text

   SIGNOFF PASS vote_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS verifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vote_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL eggplant_fpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eggplant_fpd_eco (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

====================  ================  ==============================================================
Level                 Verdict           Main figures
====================  ================  ==============================================================
``vote_tile``         SIGNOFF PASS      setup +16.0 ps, hold +12.3 ps, 25.72 mW, IR 0.27%, mutants
                                        26 of 30 and 19 of 20, coverage 99.2% lines, 98.0% branches,
                                        record equal to the earlier build; 3,521 s, 6.1 GB
``verifier``          SIGNOFF PASS      setup +33.1 ps, hold +13.2 ps, 34.92 mW, IR 0.44%, mutants
                                        27 of 30 and 16 of 20, coverage 98.7%, 98.1%; 3,686 s, 7.4 GB
``vote_tile_eco``     SIGNOFF PASS      setup +14.8 ps, hold +12.8 ps, 3.15% changed, frozen outline,
                                        pins, pin order and placement, gate level with
                                        ``+expect=s2``, mutants 27 of 30 and 19 of 20; 3,467 s, 6.4 GB
``eggplant_fpd``      SIGNOFF FAIL      29 passed, failed: mutants alone (25 of 30, the five survivors
                                        proved unreachable, a ``tool:`` row); setup +49.2 ps, hold
                                        +14.5 ps, 146.2 mW with the partitions, IR 0.70%, DRC clean
                                        on 324 windows, LVS, levels, goals and record pass; bench
                                        31.5 s; 3,286 s at 8 jobs, 11.7 GB
``eggplant_fpd_eco``  SIGNOFF FAIL      29 passed, failed: mutants alone (25 of 30 of its own draw, the
                                        five survivors proved unreachable, a ``tool:`` row); setup
                                        +49.2 ps, hold +14.5 ps, 146.3 mW, IR 0.70%, DRC clean, levels
                                        pass on the ECO tile's run, record passes; bench 25.5 s;
                                        5,854 s at 4 jobs, 11.4 GB
====================  ================  ==============================================================

Both partitions and the ECO tile pass at the release bars, and every recorded figure equals the
earlier build's. The tops fail at the release bars on their mutants alone. Each stays open in
``signoff/pending`` as a ``tool:`` row, and a release run fails on any open item. The survivors
are proved unreachable by ``make formal``, which runs in CI.

In the ECO top's draw the survivors are the same five units' mutants (4, 9, 17, 26 and 30). The
frozen top's draw is not the one of the earlier build. There, mutant 10 (tile 1 bank 3
forward saturation) survived; here the check's own proof, which stops after 20 CPU seconds,
decided it and drew mutant 30 (the sequencer's ``pos_repeaters_empty`` stuck at 1) in its place.
That draw can therefore change with the machine's load. Mutant 30 is the survivor that the top with
the ECO tile showed in the earlier build, and the ``pos_drain`` proofs now cover it. The
peak-sort survivor of that draw (``u_tile3.u_peak_sort.out_distance[22]`` stuck at 1) is now
caught by the ``word_peaks`` frame of the synthetic run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2312 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 4 (all): rtl/vote_tile/vote_tile_tracker.sv:108: ... second_high_wins stuck at 1
           note: survivor 9 (all): rtl/vote_tile/vote_tile_positions.sv:171: ... final_track
           note: survivor 16 (all): rtl/top/top_stream_repeater.sv:38: g_seg_stream[2].u_repeater.skid_valid ...
           note: survivor 25 (all): rtl/vote_tile/vote_tile_segments.sv:63: ... u_tile1.u_segments.slot
           note: survivor 30 (all): rtl/top/eggplant_fpd.sv:223: u_sequencer.pos_repeaters_empty stuck at 1

Own checks on the release layouts:

==================================  ===============================================================
Check                               Result
==================================  ===============================================================
Flat timing, frozen hierarchy       PASS: setup +14.4 ps (func, SS), hold +13.8 ps (FF); shift
                                    +788.4 ps and +13.8 ps
Flat timing, ECO hierarchy          PASS: setup +14.5 ps, hold +13.7 ps; shift +788.4 ps, +13.7 ps
Scan shift, frozen                  PASS: tile 2 chains (7,327 flops), verifier 2 (10,402), top 12
                                    chains (44,701 flops) through the partitions
Scan shift, ECO                     PASS: tile 2 chains (7,317 flops), top 12 chains (44,661)
Four-state run                      PASS on both hierarchies: no control output unknown after reset
Floorplan targets and bad cases     PASS, and every bad case fails as it must
IR budgets                          PASS: top 0.70% against its share of 1%; stacked 0.97% over a
                                    tile and 1.14% over the verifier against 3%; 0.97% over the
                                    ECO tile
==================================  ===============================================================

``make handoff`` (50 s) and ``make handoff HANDOFF=eco`` (60 s) then wrote the hand-off views of
both hierarchies from the same layouts, 17 files each with their manifests, and laid nothing out
again.

CI (``bash .ci/run``) on a fresh clone of ``45557fb`` with an empty HOME: 8 passed, 0 failed, in
885 s while the tops' runs went on. Its lock check had no locked reference beside that clone and
was not applicable there. CI then ran on ``b25ea2a``, the commit that records this build, with
the lock compared: 8 passed, 0 failed, in 1,134 s.

Earlier release build
---------------------

The first release build, of the design of commit ``4db46a7``, wrote ``runs/signoff.csv`` with
``--record``. It was not one run at one commit. It stopped once at the partitions' scan stitching,
because make passed the top's scan chains on to the partitions' layouts (fixed in ``885f652`` by
private target variables), and once at the top's pictures, which lost the blocks' abstracts
(``4204a29``). Its top then failed one slew item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 806 s
         fail slew/func/SS: 1 pins over; worst remap4494/B 0.3323 ns (at most 0.32)

That net runs 195 um from a BUFx8 in the south band over tile 1 to the channel under the
verifier, where no repeater can stand. The route stage now drives every net of 150 um or more
from a BUFx24 (125 buffers, ``12de03e``). The ECO tile's first run then missed its mutants (25 of
30), and the frame ``wrap_tie`` caught the two survivors that act only on the wrapped arm of the
peak rule. The levels of that build gave the figures of the table above, to the digit.

Open
----

- The tops' mutants rows, as above: ``tool:`` rows, since no input can reach a survivor.
- Thin symbols at 30 and 45 degrees (``signoff/pending``, design review rows S7, S8, T1 to T8).
- One assumption of the ``pos_drain`` proofs is not proved: a verification starts only after the
  frame's segments pulse.
- The top's boundary hold buffers (about 2,800) were not cut at their cause
  (``runs/hold_budgets.rst``).

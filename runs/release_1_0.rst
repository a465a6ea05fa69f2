Release 1.0 build
=================

Release 1.0 is the design of commit ``4db46a7``, built from an empty build folder by
``make -k -j4 signoff`` and judged by a whole sign-off run of every level, the frozen design and
the suppression ECO, with flat timing, the scan shift, the four-state run and the floorplan
targets on both hierarchies. The build ran in a fresh clone of the repository, beside the working
tree, with ``build/`` a link to its own folder. The runs were made with ``--record``, and
``runs/signoff.csv`` holds their figures.

How the build went
------------------

The first start (commit ``42df867``) stopped after 61 s at the partitions' scan stitching
(``no port scan_in[10]``). make passes a target's variables on to its prerequisites, and a clean
build reached the partitions' layouts through the top's floorplan, so the partitions were placed
with the top's scan chains. The top's stage settings became private (``885f652``), and the build
started again from an empty folder at 23:13.

Every level then reached its routed database and GDS in 12 minutes. The tile's final DEF and GDS
are byte-identical to the frozen tile of run 6, so the suppression ECO, whose frozen table names
the tile's cells, applied unchanged. The verifier was rebuilt on its new minimum input delay.

The pictures of the top's stages then failed: make hides a private pattern variable from the
matching target itself, so they lost the blocks' abstracts, and make skipped the top's run and
the own checks that wait for its layout (fixed in ``4204a29``). The top's run that followed
failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 806 s
         fail slew/func/SS: 1 pins over; worst remap4494/B 0.3323 ns (at most 0.32)

The net runs 195 um from a BUFx8 in the south band over tile 1 to the channel under the
verifier (2.8 kOhm, 54 fF in the sign-off's extraction), where no repeater can stand. The
router's own extraction kept it under the limit, so its repair left it. The route stage now
drives every net that spans 150 um or more from a BUFx24 (125 buffers, ``12de03e``), and
``--only electrical,slack`` on that top passed (setup +49.2 ps, hold +14.5 ps) before the top was
built again in the release folder, to the same DEF.

The ECO tile's first run failed its mutants alone (25 of 30, bar 26). Survivors 2 and 24 act
only on the wrapped arm of the peak rule, two bins from a tie across the 180-degree wrap. The
frame ``wrap_tie`` catches both (``c97ce79``, 27 of 30 in an own run of the check), and the ECO
tile and the top with it were judged again at ``4db46a7``. The frozen levels' runs are of
``885f652`` to ``12de03e``; the commits after them change only the flow of the top's route stage,
the top's pictures, one test frame and the pending list, and every level's layout is the one
that the release folder holds.

The hand-off views (``make handoff``, and ``HANDOFF=eco``) were written at ``4db46a7``. That make
call named two threads, which the stage keys count, so it laid out the partitions and the ECO
again; the tile's DEF and GDS, the verifier's GDS and the ECO's DEF came out byte-identical.

Results
-------

====================  ================  ==============================================================
Level                 Verdict           Main figures
====================  ================  ==============================================================
``vote_tile``         SIGNOFF PASS      setup +16.0 ps, hold +12.3 ps, 25.72 mW, IR 0.27%, mutants
                                        26 of 30 and 19 of 20, coverage 99.2% lines, 98.0% branches;
                                        3,849 s, 6.1 GB
``verifier``          SIGNOFF PASS      setup +33.1 ps, hold +13.2 ps, 34.92 mW, IR 0.44%, mutants
                                        27 of 30 and 16 of 20, coverage 98.7%, 98.1%, cell area
                                        7,375.8 um2 (7,463.1 before); 3,800 s, 7.4 GB
``eggplant_fpd``      SIGNOFF OPEN      28 passed, open: mutants (25 of 30, the five survivors proved
                                        unreachable, a ``tool:`` row); setup +49.2 ps, hold +14.5 ps,
                                        146.2 mW with the partitions, IR 0.70%, DRC clean on 324
                                        windows, LVS, levels and goals pass; 6,849 s, 11.5 GB
``vote_tile_eco``     SIGNOFF PASS      setup +14.8 ps, hold +12.8 ps, 3.15% changed, frozen outline,
                                        pins and SRAMs, gate level with ``+expect=s2``, mutants 27 of 30
                                        and 19 of 20; 3,790 s, 6.4 GB
``eggplant_fpd_eco``  SIGNOFF OPEN      28 passed, open: mutants (24 of 30 of its own draw: four
                                        survivors proved unreachable, two new ones not analysed);
                                        setup +49.2 ps, hold +14.5 ps, 146.3 mW, IR 0.70%, DRC clean,
                                        levels pass on the ECO tile's run; 3,083 s at 10 jobs, 11.8 GB
====================  ================  ==============================================================

Own checks on the release layouts (``make own-checks``, 658 s):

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
==================================  ===============================================================

The IR budget of the frozen hierarchy passes: the top reads 0.70% against its share of 1%, and the
levels stacked on one rail 0.97% over a tile and 1.14% over the verifier, against 3%; with the ECO
tile, 0.97% over a tile (``make eco-ir-budget``).

CI (``bash .ci/run``) passed in a fresh clone of ``4204a29`` with an empty HOME: 8 passed,
0 failed, in 1,878 s on the loaded machine.

Not run
-------

``signoff run --release`` was not run on any level. A release run compares every figure with the
record and fails on any open item, so it needs a recorded run of the same commit first, and the
whole runs above took the time that it would have needed. The tops would fail it in any case, on
the mutants rows of ``signoff/pending``.

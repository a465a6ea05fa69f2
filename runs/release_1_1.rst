Release 1.1: the recording build
================================

The figures of release 1.1 were recorded first, as its plan asks, by one uninterrupted call in a
fresh clone of commit ``c44837a``, with ``build/`` a link to an empty folder:

.. code-block:: text

   make -k -j4 signoff THREADS=4

The call built every level from its sources, the frozen design and the suppression ECO on the new
tile, ran each level's whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``, and ran
the own checks and the IR budgets. It took 5,510 s at a peak of 11.5 GB. The release build itself, at
the release bars from an empty folder at the release commit, has not been run: this build is not
clean enough to be released, as below.

Results
-------

.. code-block:: text

   SIGNOFF PASS vote_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL verifier (not signed off): 27 passed; failed: goals
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL eggplant_fpd (not signed off): 24 passed; failed: slack, electrical, levels, goals; open: mutants
   SIGNOFF FAIL eggplant_fpd_eco (not signed off): 24 passed; failed: slack, electrical, levels, goals; open: mutants

======  ==================  ==========================================================================
Run     Level               Result
======  ==================  ==========================================================================
59      ``vote_tile``       PASS: setup +19.2 ps, hold +3.9 ps, 25.67 mW, IR 0.27%, mutants and
                            coverage pass; 1,843 s, 6.1 GB
60      ``verifier``        FAIL on the goal ``power_mw``: 35.12 mW against 34.92 mW; setup
                            +47.5 ps, hold +3.4 ps, IR 0.36%, every other check passes; 1,837 s, 7.4 GB
61      ``vote_tile_eco``   PASS: setup +11.9 ps, hold +3.9 ps, 25.72 mW, 4.14% changed, gate-level
                            runs with ``+expect=s2``; 1,786 s, 6.4 GB
62      ``eggplant_fpd``    FAIL: hold -3.7 ps at FF on 15 paths from tile 1's ring outputs, the port
                            ``cand_ready`` without a buffer, the verifier's failed run (levels) and
                            146.33 mW against 146.20 mW; setup +44.4 ps, IR 0.71%, DRC and LVS pass,
                            mutants open as in release 1.0; 1,865 s, 11.5 GB
63      eggplant_fpd_eco    FAIL on the same four checks, hold -7.3 ps, 146.54 mW against 146.33 mW;
                            3,354 s, 11.2 GB
======  ==================  ==========================================================================

Own checks: scan shift through every chain passes on both hierarchies, the four-state run passes, the
floorplan targets and their bad cases pass, and the IR budgets pass (0.97% stacked over a tile and
1.07% over the verifier against 3%). Flat timing failed on both hierarchies before timing anything,
because it counted the spare cells' 1,938 open outputs among the drivers without parasitics (2,014
against its bound of 500). With the spare outputs counted apart (``ac48c41``), the same layouts time
at setup +13.5 ps and hold -2.3 ps at FF, on the top's own path from ``edge_first``.

Hold buffers and figures
------------------------

Hold buffers are counted by ``make cell-counts`` from the final DEFs, and the area is the cells'
outline. Release 1.0's figures are those of its release build and of the same commit built again
(runs 51 to 53); power is the sign-off's on the workload.

==============  ===========  ================  =============  ===========  ==========  ===========
Level           Build        Hold buffers      Their area     Cell area    Power       Setup / hold
==============  ===========  ================  =============  ===========  ==========  ===========
vote_tile       1.0          846               73.6 um2       6,046 um2    25.72 mW    +16.0 / +12.3
vote_tile       run 59       143               12.8 um2       6,023 um2    25.67 mW    +19.2 / +3.9
verifier        1.0          1,448             128.0 um2      7,376 um2    34.92 mW    +33.1 / +13.2
verifier        run 60       541               42.4 um2       7,334 um2    35.12 mW    +47.5 / +3.4
top             1.0          3,886             279.5 um2      3,493 um2    146.20 mW   +49.2 / +14.5
top             run 62       253               17.4 um2       3,348 um2    146.33 mW   +44.4 / -3.7
vote_tile_eco   1.0          848               73.8 um2       6,108 um2    25.75 mW    +14.8 / +12.8
vote_tile_eco   run 61       189               16.9 um2       6,090 um2    25.72 mW    +11.9 / +3.9
chip            1.0          8,718             .              .            .           .
chip            run 59-62    1,366             .              .            .           .
==============  ===========  ================  =============  ===========  ==========  ===========

The chip's row counts each tile four times. Spare cells are not among the hold buffers or counted in
them: 380 in each tile, 437 in the verifier and 209 in the top (cell area includes them).

After the build
---------------

Two of the top's misses were cut at their cause on the same partitions (run 64, the router's and the
sign-off's timing groups, and flat timing):

- Hold. ``make hold-compare`` on run 62's layouts finds the router's extraction of the aligned top up
  to 16.4 ps more optimistic than the sign-off's (99th percentile +15.2 ps), against 5.6 ps in release
  1.0. On the failing path the sign-off reads the capture clock 17 ps later: the trunk
  ``clkbuf_2_0__f_clk`` alone takes 67.7 ps there against the router's 56.8 ps. The top's margins
  are now 18 ps at global route and 17 ps on extracted wires, by the same rule as before.
- ``cand_ready``. The placement's setup repair had rebuilt its port buffer into the result queue's
  logic. The top now keeps its port buffers through every repair.

==========================  ====================  ===================
Figure                      Run 62                Run 64
==========================  ====================  ===================
Top, sign-off setup / hold  +44.4 / -3.7 ps       +27.0 / +15.6 ps
Electrical                  FAIL, ``cand_ready``  PASS
Flat timing setup / hold    +13.5 / -2.3 ps       +13.5 / +5.5 ps
Top's hold buffers          253                   905
Chip's hold buffers         1,366                 2,018
==========================  ====================  ===================

A whole sign-off run of run 64's top (run 65, 8 jobs, in a folder without the partitions' own runs)
passed 26 checks, slack, electrical, DRC, LVS and IR among them, with its mutants open as before. Its
levels, its power goal and its record failed because no run of the partitions stood beside it, so
its power (8.60 mW) counts the top's own cells alone.

The verifier's and the top's power goals stay open (``signoff/pending``): per instance, the clocked
spare flops and the clock tree branches that reach them add 0.15 mW to the verifier, while the hold
buffers that went away drew under 0.001 mW. The top with the ECO tile was not run on run 64's top.

The second recording build
--------------------------

Once runs 64 and 66 to 73 had closed what the first build left open (``runs/release_1_1_closing.rst``),
the figures were recorded again, by one uninterrupted call of ``make -k -j4 signoff THREADS=4`` from an
empty folder in a fresh clone at commit ``bb1b129``, in 6,033 s. Every layout came out as in run 72,
with the same figures where compared: the cell counts, the top's final-stage gaps and input changes,
and flat timing.

======  ==================  ==========================================================================
Run     Level               Result
======  ==================  ==========================================================================
74      vote_tile           SIGNOFF PASS, 28 passed; setup +17.5 ps, hold +3.9 ps, 25.625 mW, 1,947 s
75      verifier            SIGNOFF PASS, 28 passed; setup +31.8 ps, hold +4.2 ps, 34.889 mW, 1,918 s
76      vote_tile_eco       SIGNOFF PASS, 29 passed; 3.72% changed, setup +17.3 ps, hold +0.4 ps, 25.665 mW
77      eggplant_fpd        SIGNOFF OPEN on mutants alone (25 of 30, the ``tool:`` row); 28 passed;
                            setup +52.5 ps, hold +16.6 ps, 145.99 mW with the partitions, 2,103 s
78      eggplant_fpd_eco    SIGNOFF OPEN on mutants alone (25 of 30, the ``tool:`` row); 28 passed;
                            setup +52.5 ps, hold +16.3 ps, 146.15 mW with the partitions, 3,756 s
======  ==================  ==========================================================================

Own checks of the same build: flat timing passes at +17.1 ps setup (SS) and +5.1 ps hold (FF), the
scan shift through every chain and the four-state run pass on both hierarchies, and so do the IR
budgets. The mutant check of the top, tried again with the sign-off of version 1.6d, still counts the
same five survivors, which ``make formal`` proves unreachable, so both tops stay open on their
``tool:`` rows only.

Excerpt of run 77:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 385 s
   PASS  power        4 of 4 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  ir           2 of 2 items passed, 801 s
   OPEN  mutants      1 of 2 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 2095 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN eggplant_fpd (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==============  ===========  ================  =============  ===========  ==========  ===========
Level           Build        Hold buffers      Their area     Cell area    Power       Setup / hold
==============  ===========  ================  =============  ===========  ==========  ===========
vote_tile       1.0          846               73.6 um2       6,046 um2    25.72 mW    +16.0 / +12.3
vote_tile       run 74       150               13.3 um2       6,020 um2    25.63 mW    +17.5 / +3.9
verifier        1.0          1,448             128.0 um2      7,376 um2    34.92 mW    +33.1 / +13.2
verifier        run 75       402               30.9 um2       7,295 um2    34.89 mW    +31.8 / +4.2
top             1.0          3,886             279.5 um2      3,493 um2    146.20 mW   +49.2 / +14.5
top             run 77       910               62.0 um2       3,356 um2    145.99 mW   +52.5 / +16.6
vote_tile_eco   1.0          848               73.8 um2       6,108 um2    25.75 mW    +14.8 / +12.8
vote_tile_eco   run 76       154               13.6 um2       6,090 um2    25.67 mW    +17.3 / +0.4
chip            1.0          8,718             .              .            .           .
chip            runs 74-77   1,912             .              .            .           .
==============  ===========  ================  =============  ===========  ==========  ===========

Spare cells are counted apart: 380 in each tile, 437 in the verifier and 266 in the top.

The release build
-----------------

The release build ran from an empty folder in a fresh clone at the release commit ``986ac1d``, whose
design files are those of ``bb1b129``, with ``make -k -j4 signoff THREADS=4 SIGNOFF_FLAGS=--release``:
every level judged at the release bars, where nothing may stay open, and against the figures that
the second recording build wrote to ``runs/signoff.csv``. Every figure came out as recorded.

======  ==================  ==========================================================================
Run     Level               Result
======  ==================  ==========================================================================
79      vote_tile           SIGNOFF PASS, 29 passed, record included; 2,081 s
80      verifier            SIGNOFF PASS, 29 passed, record included; 2,020 s
81      vote_tile_eco       SIGNOFF PASS, 30 passed, record included; 3.72% changed; 1,995 s
82      eggplant_fpd        SIGNOFF FAIL on mutants alone (25 of 30, the ``tool:`` row, which the
                            release bars do not let stay open); 29 passed, record included; 2,038 s
83      eggplant_fpd_eco    SIGNOFF FAIL on mutants alone, as run 82; 29 passed, record included;
                            146.15 mW; 3,692 s
======  ==================  ==========================================================================

The tops fail at the release bars on the same rows as release 1.0's release build (runs 45 and 46):
the five survivors of each draw, which ``make formal`` proves unreachable.

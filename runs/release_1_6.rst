Release 1.6: short periods and held port buffers
=================================================

Release 1.6 changes the verifier's period rule after RTL freeze, for clean symbols with periods of 2 to
4 bins that release 1.5's centroid rule sized wrong and release 1.4's largest-lag rule sized right. It
also holds every level's port buffers out of the repairs, since release 1.5's verifier failed sign-off
on a port buffer that the setup repair had removed. The machine of release 1.5 was replaced, so every
level was built again from an empty build folder, stage by stage, with the runs below.

RTL change after freeze
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Failure
     - Repair
   * - Period unit (verifier)
     - At p0 of 2 to 4 bins a peak of R is one or two lags wide, and the three-lag centroid took in the
       valley or the next multiple's peak. 18 x 18 with 4.5 px modules at ``pos_shift`` 2 counted a
       multiple too many (period 28 for 36, sized 24 x 24), and 20 x 20 with 2 px modules at 37 degrees
       read p0 as 4.4 bins (18 x 18). The wide search's later peaks replaced a true p0 of 4 bins whose
       2-bin modules raise R(1) to the wide swing (44 x 44 at 70 degrees sized 10 x 10). Release 1.5
       sized 66 symbols of the untilted family and 30 of the 2 px family wrong that release 1.4 sized
       right.
     - A p0 of 4 or less is taken as it is and its multiples are read at the first largest R of
       c - 1 .. c + 1, as in release 1.4, with the period held at 2 bins or more; the wide search's later
       peaks need R(1) above twice the narrow swing (``doc/plan.rst``, sections Autocorrelation and
       period, Refinement through multiples).

The twelve symbols of the failure's table (``tests/cases/short_period_drawing.py``) are frames of
``test=periods``. At the design's ports the set failed on release 1.5's RTL (``scripts/bench.sh
test=periods`` with ``BENCH_RTL`` naming release 1.5's ``verifier_period.sv``)::

   run test=periods,set=periods                 FAIL
       ERROR at 279916.500 ns, cycle 279917: candidate record 51 of cands.hex: expected 8304809050530882c7d37d382c7d37d3 got 83038070686b0882c7d37d382c7d37d3

and passes on the new RTL (17.0 s). The twelve table tests and both family tests of
``tests/unit/test_short_periods.py`` fail on release 1.5's model (14 of 16), and the period unit's
benches fail on release 1.5's unit (``make unit-benches-verifier UNIT_REPLACE=...``): the directed bench
on seven cases, the comparison bench on its short-period sides.

Sizes in the model
------------------

======================================================================  ===========  ===========  ===========
Set                                                                     Release 1.4  Release 1.5  Release 1.6
======================================================================  ===========  ===========  ===========
The failure's table, 12 symbols                                         12           0            12
Untilted family: 4.0 to 5.0 px, ``pos_shift`` 2, 1,056 symbols          383          326          392
2 px family: 0 to 89 degrees, ``pos_shift`` 0, 2,160 symbols            1,480        1,463        1,489
Thin set, 308 symbols (``tests/unit/thin_set.py``)                      274          307          307
The review's thin case: 64 lattice and 256 drawn placements             320          320          320
``swing_sample.py``: 16,000 symbols from seed 1000                      12,438       12,558       12,553
======================================================================  ===========  ===========  ===========

No symbol of either family that release 1.4 sized right is sized wrong (``python3
tests/unit/short_periods.py``). Against release 1.5 the sample loses 8 and gains 3, short periods that
release 1.5's centroid read right (for example seed 1402, 12 x 12 with 5.79 px modules at 326.8 degrees);
against release 1.4 it loses none. The bound on R(1) lies between the largest R(1) of a 2 px family side
that a later peak would spoil, 12 at R(0) = 34, on the bound and kept out by the strict test, and the
smallest of the thin set's two ripple sides, 10 over a bound of 8. It was set on these sets.

The period unit keeps its cycle counts: the comparison bench matches the model on 14,181 sides, 5,204 of
them from the short-period symbols, at most 1,253 cycles a side. The verifier synthesizes to 41,964
cells (release 1.5: 41,716).

Port buffers
------------

Release 1.5's verifier failed its electrical item ``port_buffers`` because placement's setup repair had
taken out the buffer that ``buffer_ports`` put on ``rst_n``. Every placement now marks those buffers
``dont_touch``. That also barred their sizing, and the tile's ``rst_n`` paths, which the repair had
shortened by removing that port's buffer, fell to +4.1 ps at sign-off (a BUFx2 ahead of a BUFx6f); the
ECO tile on that layout missed by 2.5 ps there. After each setup repair a pass that only sizes now runs
with every other cell held (12 of 228 port buffers sized on the tile's placement, ``rst_n``'s to
BUFx6f). The partitions' final stages and the tops check that every buffered port meets a buffer.

At the top the stitch had bypassed the port buffers of its own chains' scan inputs, which synthesis
leaves open, and the routed partition inputs came too soon for the final stage's check once the verifier
changed. The stitch now drives each chain's first flop from a buffer at the scan input, and the top's
routed rounds put a held BUFx2 ahead of any partition input that changes less than 2 ps past the check's
least (two of the verifier's inputs in run 196).

Runs
----

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
182, tile, port buffers held       Stopped at the final stage's port check (commit ``76237de``):
                                   four inputs met a hold repair's delay buffer ahead of their
                                   held buffer, which leaves the port on a buffer. The check
                                   now asks for a buffer, not the held one.
183, tile                          Routed (commit ``937e173``). Its sign-off run read setup
                                   +4.1 ps on ``rst_n`` paths, and was stopped.
184, ECO tile on run 183           Its sign-off run failed ``frozen`` (the exceptions named
                                   the last layout's cells) and setup by 2.5 ps on ``rst_n``.
185, verifier                      Routed: setup +7.0 ps, hold +5.3 ps on the final stage's
                                   extraction, the worst path into ``sts_line_data[7]``
                                   through a held BUFx2.
186 to 188, top                    Placement stopped when the stitch disconnected a held buffer
                                   (ODB-0370), then on ``scan_in[10]`` and ``scan_in[11]``
                                   meeting no buffer; detailed route stopped when the long-net
                                   plan gave a held buffer its strong drive (ODB-0368).
192, tile                          Routed (commit ``f2afd8b``): setup +8.6 ps, hold +5.3 ps on
                                   the final stage's extraction; 38,291 placed cells, 260 hold
                                   buffers; port buffers sized 13, 2 and 7 at placement, tree
                                   and global route.
193, ECO tile on run 192           Routed: setup +6.2 ps, hold +5.3 ps; 250 frozen cells
                                   removed and 29 moved, named anew in the ``[frozen]`` table.
194, verifier                      Routed (commit ``f2afd8b``): setup +19.1 ps, hold +6.1 ps;
                                   48,141 placed cells, 459 hold buffers, 24 port buffers
                                   sized; starting utilization 52.99% (``make checks``).
195, top                           Routed on runs 192 and 194: setup +37.5 ps, hold +3.5 ps.
                                   The final stage stopped: the verifier's ``ctl_pass2`` changed
                                   38.9 ps after its reference clock at FF, against 40 ps.
196, top                           Routed (commit ``d09e849``): the routed rounds padded
                                   ``cfg_cy[2]`` and ``ctl_pass2``; setup +37.5 ps, hold +3.5 ps
                                   on the final stage's extraction; 135 hold buffers. Clock
                                   gaps at FF: tiles -3.5 to -1.9 ps, verifier -0.2 ps (SS:
                                   tiles +8.8 to +26.7 ps, verifier -0.2 ps). Earliest input
                                   change after the reference clock at FF: tiles 30.0 ps and
                                   more against 25.0 ps, verifier 42.8 ps against 40.0 ps.
=================================  ===========================================================

Runs 189 to 191 are the sign-off runs of runs 183 to 185, stopped when the flow changed.

Sign-off of the release
-----------------------

Runs 197 to 203 are whole sign-off runs of the layouts of runs 192 to 196, started level by level
with the targets of ``make signoff`` (``signoff-vote_tile``, ``signoff-verifier``,
``signoff-vote_tile_eco``, ``signoff-eggplant_fpd`` and ``signoff-eggplant_fpd_eco``), the partitions
and the ECO tile at four jobs side by side, then the top at eight beside the ECO top at four. The ECO
tile's run 199 is at commit ``3829b9f``, and runs 200 to 203 at ``e70f953``. ``make handoff`` and
``make handoff HANDOFF=eco`` then wrote the hand-off views of both hierarchies from the same layouts. Runs 197
and 198, at commit ``d09e849``, failed only their power goals; the goals' rows went into
``signoff/pending`` (commit ``e70f953``), and runs 200 and 201 judged the same layouts again.

==============  ====  ==================  ==========  =====  ===========  ===============================
Level           Run   Setup / hold (ps)   Power (mW)  IR     Mutants      Verdict
==============  ====  ==================  ==========  =====  ===========  ===============================
vote_tile       197   +17.5 / +4.2        25.646      0.36%  27/30 19/20  SIGNOFF FAIL (goals)
verifier        198   +27.4 / +3.4        34.950      0.40%  27/30 15/20  SIGNOFF FAIL (goals)
vote_tile_eco   199   +12.3 / +4.2        25.656      0.36%  27/30 19/20  SIGNOFF PASS, 3.79% changed
vote_tile       200   +17.5 / +4.2        25.646      0.36%  27/30 19/20  SIGNOFF OPEN (goals)
verifier        201   +27.4 / +3.4        34.950      0.40%  27/30 15/20  SIGNOFF OPEN (goals)
eggplant_fpd    202   +45.5 / +3.6        146.185     0.70%  25/30 19/20  SIGNOFF OPEN (mutants, levels, goals)
eggplant_fpd    203   +45.5 / +3.6        146.228     0.70%  25/30 19/20  SIGNOFF OPEN (mutants, levels, goals)
 with ECO tile
==============  ====  ==================  ==========  =====  ===========  ===============================

.. code-block:: text

   SIGNOFF OPEN vote_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN verifier (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eggplant_fpd (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN eggplant_fpd_eco (not signed off): 26 passed; open: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The verifier now passes its electrical group, ``port_buffers`` among its items, and so does every other
level. What stays open is the goal of release 1.1's workload power::

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 25.646 (at most 25.625)
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 34.95 (at most 34.889)
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 146.19 (at most 145.99)

The tile's RTL did not change, and its release 1.3 layout gave 25.611 mW. By the runs' own split, the
flops take 8.80 mW of the tile's power and the clock tree 3.18 mW, the 227 held port buffers 0.09 uW,
and the verifier's 786 held port buffers 0.84 uW. So the rise lies in where the new placements put the
flops and the trees, not in the buffers; the SLVT logic's leakage is 27 uW in the tile and 69 uW in the
verifier, too little to win the difference back by threshold swaps alone. No repair of the power was
tried. The top's own cells take 8.65 mW (146.19 less four tiles and the verifier); its figure is over
because the partitions' are. The rows stand as in releases 1.1 to 1.3, which listed the same goals.

The top is open on its levels, since the partitions are open, and on its mutants: this draw's five
survivors are those of release 1.0's draw (a tracker's ``second_high_wins``, ``final_track``'s reset,
the repeater's skid flag, the segment sender's slot and the sequencer's ``pos_repeaters_empty``), each
proved unreachable by ``make formal``, so every mutant that an input can reach is caught. The run
printed the pending row's earlier text, which named release 1.5's draw; the row now names this one.
Its port skew is 6.4 ps against 50 ps, and its mean clock arrival at the port registers is 541.5,
423.7 and 355.1 ps for ``clk`` and 68.0, 49.9 and 39.6 ps for ``reg_clk`` at SS, TT and FF.
``make ir-budget`` on runs 200 to 202: top 0.704% against 1%, 1.061% over a tile and 1.100% over the
verifier against 3%. ``make eco-ir-budget`` on runs 199, 201 and 203 gives the same figures. The ECO top's draw has the same five survivors as the top's, and its power, 146.23 mW against 146.15 mW, sums the ECO tile's 25.656 mW, which meets its own goal of 25.666 mW, and the verifier's. The ECO top's run took 4,492 s and 11.0 GB at four jobs, the top's 2,588 s and 11.1 GB at eight. ``runs/signoff.csv`` holds the figures that the runs recorded.

Own checks of the same layouts (``make own-checks``), all passing:

- flat timing, frozen hierarchy: func setup +13.3 ps at SS, hold +3.7 ps at FF, shift setup
  +790.6 ps; with the ECO tile: func setup +8.5 ps, hold +3.7 ps;
- scan shift through every chain of every level (12 chains, 44,700 flops in the frozen hierarchy and
  44,660 with the ECO tile);
- the four-state run, the floorplan targets (tile 53.91%, verifier 52.99%) and their bad cases, the
  budget check and its bad inputs;
- SLVT share of the final netlists: tile 6.43%, verifier 10.25%, top 4.34%, chip 7.06%; with the ECO
  tile (7.50%) 7.79%.

Hold buffers (``make cell-counts``): tile 260, verifier 459, top 135, so 1,634 in the chip against the
own goal of 1,500, missed (release 1.5: 1,842).

No ECO or metal-change script became obsolete: the suppression ECO runs again on the new tile layout
(``runs/vote_tile_eco.rst``), and the project has no ECO or metal change on the verifier or the top.

Not run, and weak points
------------------------

- One call of ``make -k -j4 signoff``: the same targets were started level by level, with the partition
  runs repeated once the power rows were listed. A release build at the release bars
  (``SIGNOFF_FLAGS=--release``) was not run.
- CI on the landing commit, which starts when the release lands. CI (``bash .ci/run``) passed on
  ``e70f953``, which has the same RTL, flow, tests and constraints: 8 passed, 0 failed, in 1,678 s with four
  threads beside the tops' sign-off runs.
- The power goals of the tile, the verifier and the tops, missed and open (above).
- The own goal of 1,500 hold buffers in the chip, missed (1,634).
- The verifier's spares come to 0.96% of its placed cells, under the plan's aim of 1%, and its starting
  utilization lies 0.01 points inside the floorplan target's tolerance.
- The bound on R(1) at twice the narrow swing lies 0.02 of R(0) from the nearest side of each kind that
  it was set on, and a side between them has no case. The sample of 16,000 symbols loses 8 that release
  1.5 sized right and gains 3.
- The families keep 664 and 671 symbols sized wrong, and the thin set one, which remain failures of the
  requirement.
- The period unit's comment above ``PERIOD_KEEP_FIRST`` still says that L stands at p0's centroid, which
  for a short p0 is 16 p0; it was left, since an edit of the RTL lays the verifier out again.
- The verifier's control-logic survivors are those of release 1.5, the period unit's ``half`` among them
  (unreachable, as release 1.5's record sets out; the short path takes its half width from the same
  ``lag``).
- The top's FF timing model, written without the driver and with ideal input transitions, reads its
  worst hold at -1.6 ps in the hand-off's view session; with the sign-off's driver the top meets hold
  by +3.6 ps.
- The unit benches' weak points of release 1.3 stand (``runs/release_1_3.rst``).

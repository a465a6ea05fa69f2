Release 1.5: the period rule's centroid
=======================================

Release 1.5 changes the verifier's period rule after RTL freeze, for clean thin symbols at 20 to 60
degrees that release 1.4 sized wrong with ``size_valid`` set. The tile's RTL and layout do not change.
The verifier and the top were laid out again in release 1.4's build folder, stage by stage from the
stages whose inputs changed (runs 156 to 159, 175 and 176), and every level was judged by its whole
sign-off run, the release's being runs 177 to 181.

RTL change after freeze
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Failure
     - Repair
   * - Period unit (verifier)
     - At one-pixel position bins the hits of a thin edge tilted by t lie 1/cos(t) bins apart, so R is
       sampled on a comb that splits every peak. The rule took p0 at the largest R of its region and
       each multiple at the largest R of c - 1 .. c + 1, so a p0 a bin off put the next window 2 bins
       off and the true multiples outside it. Of the thin set (square symbols under 336 px at 5 to 10
       px modules and 20, 30, 45 and 60 degrees, 308 symbols, ``tests/unit/thin_set.py``) 34 were
       sized wrong, for example 22 x 22 with 8 px modules at 45 degrees as 20 x 20 (periods 272 for
       256), and 22 x 22 with 10 px modules at 60 degrees as 48 x 16 (a ripple period of 24).
     - Each peak is read as the centroid of R - thr + 1 over a window of 3/8 of p0 either side, in
       sixteenths of a bin; a multiple stands only with its centroid more than half a period past the
       last; the refinement stops at M = 31; and where R(1) reaches the wide swing the wide search
       tries its later peaks and takes the first with a multiple (``doc/plan.rst``, sections
       Autocorrelation and period, Refinement through multiples). The module count becomes
       floor(512 (len + 1) M / L16).

The ten symbols of the failure's table, the two ripple symbols and one whose wide search's first peak
stands alone are frames of ``test=periods``. At the design's ports the periods set failed on release
1.4's RTL (``scripts/bench.sh test=periods`` in a scratch worktree of commit ``458ac23`` with release
1.4's ``verifier_period.sv`` and ``verifier_divider.sv``)::

   run test=periods,set=periods                 FAIL    4.8 s
       ERROR at 19795.500 ns, cycle 19796: candidate record 2 of cands.hex: expected 810800f85053087ec7ec8138138137ed got 810801005053087ec7ec8138138137ed
       ERROR at 49036.500 ns, cycle 49037: candidate record 7 of cands.hex: expected 022860000002208077c07b98007ff7ba got 023000000002208077c07b98007ff7ba

The unit tests of the ten symbols, the set test and the two ripple symbols fail on release 1.4's model
(274 of 308 sized right there), as do the period unit's bench cases of the ten sides.

Sizes in the model
------------------

================================================================  ===========  ============
Set                                                               Release 1.4  Release 1.5
================================================================  ===========  ============
Thin set, 308 symbols (``tests/unit/thin_set.py``)                274          307
The review's thin case: 64 lattice and 256 drawn placements       320          320
``size_sweep.py``: 5 to 10 px, 20 to 60 degrees, solid_frac 11    535 of 576   546 of 576
``size_sweep.py``: untilted, 1 to 8 px (11 module sizes)          224 of 264   224 of 264
``size_sweep.py``: 1 to 3 px at 1, -2 and 5 degrees               248 of 360   248 of 360
``swing_sample.py``: 16,000 symbols from seed 1000                12,438       12,558
================================================================  ===========  ============

No symbol of the size sweeps is lost. On the sample, the centroid rule sizes 122 symbols right that
the largest-lag rule sized wrong and loses 2 (``swing_sample.py --largest-lag``): seed 9700 (24 x 24
with 2.3 px modules at 260 degrees, now a period of 4.625 bins for 4.6 on one side, where the other
side's arm is 2 bins short) and seed 16685 (20 x 20 with 1.85 px modules at 330 degrees, a side with
ten dark modules of 1.85 bins read as 4.0 bins for 3.7). Both are short periods of few modules whose
old size came from a period as far off.

The one symbol of the thin set still sized wrong is 10 x 10 with 5 px modules at 45 degrees: each
dashed side holds 16 hits, so no accumulator cell passes the floor of 16, and with no dashed line there
is no period. It is a strict expected failure in ``tests/unit/test_thin_symbols.py``. The period
still reads up to a bin off on some thin symbols that are sized right: 304 for 320 at 12 x 12 with
10 px modules at 60 degrees, 272 for 288 at 14 x 14 with 9 px modules at 45 degrees, and 328 for 320 on
the review's thin diagonal (its strict expected failure stays).

Period unit
-----------

The centroid is built without a multiplier: the window is read from its top lag down at 2 cycles a
lag, each lag adding the weight above it to the moment, and 32 T / W is divided in 11 steps. The
divider widens to a 25-bit dividend and an 11-bit divisor for the module count. The comparison bench
``verifier_period_model_tb`` runs 8,977 sides that ``tests/cases/period_sides.py`` writes from the model
(thin symbols, sample symbols and random R arrays), matches every one, and takes at most 1,253 cycles
a side; it failed on a faulty copy of the unit (4,160 of 8,977 sides). A scratch run of the same bench
on 31,514 sides (the 308 set, 2,000 sample symbols and 20,000 random arrays, 2,839 of them trying later
peaks) matched too.

The verifier synthesizes to 41,608 cells and 10,437 registers (release 1.4: 40,025 and 10,243), a
starting utilization of 52.9% on the frozen core.

Runs
----

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
156, verifier, centroid at p0 / 4  Stopped at the clock tree when the refinement's stop at
                                   M = 31 was added.
157, verifier, stop at M = 31      Stopped at placement when the window grew to 3/8 of p0 and
                                   the wide search's later peaks were added.
158, verifier, release 1.5 RTL     Routed on the frozen core (commit ``0b2c4cd``): setup
                                   +24.6 ps, hold +5.6 ps on the final stage's extraction, no
                                   gcell edge short of raw tracks, 0 markers; 41,608 cells at
                                   synthesis (-41.4 ps before repair, on a memory's write data
                                   and on the period unit's window bounds), 574 hold buffers
                                   (release 1.4: 686).
159, top                           Routed on run 158's views: setup +47.1 ps, hold +3.4 ps on
                                   the final stage's extraction, 131 hold buffers (release
                                   1.4: 97). Clock gaps at FF: tiles -4.0 to -0.5 ps, verifier
                                   -3.6 ps (SS: tiles +8.8 to +17.2 ps, verifier -14.6 ps).
                                   Earliest input change after the reference clock at FF:
                                   tiles 33.2 ps (tile 0) and more against 25.0 ps, verifier
                                   44.4 ps against 40.0 ps.
160 to 164                         Whole runs at commit ``458ac23``. Tile and ECO tile: SIGNOFF
                                   PASS. Verifier: SIGNOFF FAIL on mutants, 25 of 30 against a
                                   bar of 26; the top and the ECO top were stopped when the
                                   bench changed.
165 to 169                         Whole runs at commit ``7dc7580``, with the ripple and
                                   wide-peak frames. Tile, ECO tile and verifier SIGNOFF PASS
                                   (verifier 26 of 30, setup +48.8 ps, hold +4.7 ps,
                                   34.848 mW). Top: SIGNOFF OPEN on mutants alone, +51.7 ps,
                                   +3.1 ps, 145.972 mW, 25 of 30 caught; the ECO top was stopped
                                   when a frame joined the bench for the verifier's survivor that
                                   was left.
170 to 174                         Whole runs at commit ``f79f41d``, stopped when CI found run
                                   158's verifier placed at a starting utilization of 53.03%,
                                   over the floorplan target of 52% +- 1 point.
175, verifier, final RTL           Routed (commit ``376718c``, the centroid's division in place on
                                   its moment register): setup +26.8 ps, hold +5.3 ps on the
                                   final stage's extraction, 0 markers; 41,716 cells at
                                   synthesis, starting utilization 52.95%.
176, top                           Routed on run 175's views: setup +22.6 ps, hold +3.4 ps on
                                   the final stage's extraction. Clock gaps at FF: tiles -3.8
                                   to -3.6 ps, verifier -0.0 ps (SS: tiles +20.8 to +31.4 ps,
                                   verifier -18.1 ps). Earliest input change after the reference
                                   clock at FF: tiles 34.4 ps (tile 0) and more against 25.0 ps,
                                   verifier 45.8 ps against 40.0 ps.
=================================  ===========================================================

Run 158's verifier started at 53.03% of its frozen core (CI's floorplan check, ``make checks``): the
period unit's centroid had grown the verifier from 40,025 to 41,608 cells at synthesis. The outline is
fixed at freeze and the tolerance is the floorplan target's, so neither moved. The division of the
centroid now works in place on the moment register, which drops 38 flops and their load mux, and run
175 starts at 52.95%, 0.05 points inside the tolerance. The comparison bench gives the same results and
cycles on both versions.

Run 161's survivors in the period unit were the wide search's two paths: R(1)'s test set in reset and
held (survivor 25), and every wide peak taken as a later one (survivor 29). No frame of the project's
bench took either path at the ports. The two ripple symbols and 10 x 10 with 7 px modules at 60 degrees
joined ``test=periods`` (commit ``7dc7580``), and a scratch build of the bench failed with each path
broken by hand (``ripple_reach`` held low: frames 25 and 26 sized 36 x 12 and 48 x 16; ``later_region``
set at the second search: frame 27 sized 48 x 16). Run 166 still had survivor 25, which holds R(1)'s
test high, not low: with the test always true the later peaks are tried on every side. The 52 x 52
symbol with 1.62 px modules at 304.7 degrees, whose p0 of 3 bins stands because R(1) stays low, joined
the set (commit ``7b3bed9``); in the model that mutant reads it as 14 x 14.

The period unit's ``half`` loaded in every state but the window's first (survivor 92 of the control
draw) changes nothing that can be seen: ``half`` follows p0 through ``lag``, which holds still through
the refinement, and the first window's bounds are taken from the same function of ``lag`` directly. It
is a survivor that no input can reach; the control draw passes without it (15 of 20 against 14).

The ECO top is release 1.5's top with the ECO tile merged in (``make eco-top``); the ECO tile is
release 1.3's, on the unchanged tile. No ECO or metal-change script became obsolete with this layout:
the suppression ECO still runs on the tile, which did not change, and the project has no ECO or metal
change on the verifier or the top.

Sign-off of the release
-----------------------

Runs 177 to 181 are one call of ``make -k -j4 signoff`` at commit ``376718c`` (the tops read the pending
list of ``2ed903f``). The layouts were up to date in the build folder, so it judged the tile of run 127,
the ECO tile of run 131, the verifier of run 175 and the top of run 176, the partitions and the ECO tile
at four jobs side by side, then the top at eight and the ECO top at four.

==============  ====  ==================  ==========  =====  ===========  ===============================
Level           Run   Setup / hold (ps)   Power (mW)  IR     Mutants      Verdict
==============  ====  ==================  ==========  =====  ===========  ===============================
vote_tile       177   +19.4 / +6.3        25.611      0.28%  27/30 19/20  SIGNOFF PASS
verifier        178   +33.4 / +3.8        34.849      0.43%  27/30 15/20  SIGNOFF FAIL (electrical)
vote_tile_eco   179   +10.7 / +6.3        25.619      0.28%  27/30 19/20  SIGNOFF PASS, 3.80% changed
eggplant_fpd    180   +22.8 / +3.3        145.982     0.70%  25/30 19/20  SIGNOFF FAIL (levels), OPEN (mutants)
eggplant_fpd    181   .                   .           .      .            had not ended
 with ECO tile
==============  ====  ==================  ==========  =====  ===========  ===============================

.. code-block:: text

   SIGNOFF PASS vote_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL verifier (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL eggplant_fpd (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The verifier fails one item of its electrical group, and so is not signed off::

   FAIL  electrical   12 of 13 items passed, 768 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Placement puts a buffer on every input (``buffer_ports``), and the setup repair right after it
(``repair_timing -setup``, which removed 870 buffers in run 175) took out the one on ``rst_n``, which
then drives the D pin of the reset synchronizer's first flop. Run 158's placement had kept it, and its
sign-off runs passed this item; nothing in the flow holds the port buffers, so whether one survives
depends on the placement. The repair is to keep the port buffers out of the setup repair's removal
(``set_dont_touch`` on the instances that ``buffer_ports`` adds, in ``flow/partition/place.tcl``) and
to lay out the verifier and the top again. It was found when the sign-off of run 178 ended, with too
little of the session left for a new layout and its sign-off runs, so it is not in this release: the
item stays open, and the verifier is not signed off in release 1.5.

The top fails its check of the levels on that verdict alone (``fail verifier: build/signoff/verifier/report.json
says FAIL``) and is open on its mutants, the ``tool:`` row of earlier releases; every other group
passes. Its power, 145.982 mW, meets release 1.1's figure of 145.992 mW by 0.010 mW, its port skew is
11.2 ps against 50 ps, and its mean clock arrival at the port registers is 543.0, 426.0 and 358.4 ps for
``clk`` and 66.7, 48.9 and 39.0 ps for ``reg_clk`` at SS, TT and FF. Summed from the runs, the IR drop
stacks to 0.99% over a tile and 1.14% over the verifier against 3%; ``make ir-budget`` waits for the
ECO top's run, which had not ended when the release landed (it had passed 25 groups, all it had
finished). Power met each other level's goal: release 1.1's figures of 25.625, 34.889 and 25.666 mW.
``runs/signoff.csv`` holds the figures that runs 177 to 180 recorded.

Own checks of the same layouts (``make own-checks`` within the same call), all passing:

- flat timing, frozen hierarchy: func setup +15.1 ps at SS, hold +3.6 ps at FF, shift setup
  +783.2 ps; with the ECO tile: func setup +5.9 ps, hold +5.1 ps;
- scan shift through every chain of every level, frozen and with the ECO tile (12 chains, 44,699
  flops in the frozen hierarchy);
- the four-state run, the floorplan targets and their bad cases, the budget check and its bad inputs;
- SLVT share of the final netlists: tile 5.80%, verifier 7.47%, top 8.21%, chip 6.38%; with the ECO
  tile (6.86%) 7.12%.

Hold buffers (``make cell-counts``): tile 276, verifier 609, top 129, so 1,842 in the chip against the
own goal of 1,500, missed as in release 1.4 (1,887). Spare cells: the verifier's 437 in 23 groups reach
every core point within 24.4 um, and the top's 323 in 17 groups within 55.0 um along the axes.

Mutant survivors
----------------

- Tile and ECO tile: as in release 1.4, a position queue's data bit (``out_data[7]`` stuck at 0), the
  matcher's idle flag, a dispatch credit's low bit and the scan unit's ``word_valid`` reset value.
- Verifier (run 178): a histogram bank's grant, the size snap's ``error_valid`` reset, a position
  lane's empty flag, and in the control draw the period unit's ``half`` (unreachable, above), a pairing
  line register, the control's ``hist_in_use`` condition, the size snap's index bit 1 and ``hist_dirty``
  stuck at 0. Release 1.4's survivor in the period unit's ``first_lag`` is not in this draw.
- Top (run 180): four survivors proved unreachable by ``make formal`` (the tracker's merge into
  interval 1, ``final_track``'s reset value, the segment repeater's skid flag, the segment sender's
  slot reset), and the tile bank's forwarded count (``u_tile1.g_bank[3].u_bank.forward_count``, bit 6
  inverted in its all-ones test), which an input can reach: the project's bench misses it and the
  tile's unit benches catch it. In release 1.4 it was in the ECO top's draw alone.

Not run, and weak points
------------------------

- The verifier's electrical item (above): the port buffer on ``rst_n`` removed by the setup repair.
  Not repaired in this release.
- A build from an empty folder, a release build at the release bars (``SIGNOFF_FLAGS=--release``) and
  ``make handoff`` in full.
- CI on the landing commit. CI (``bash .ci/run``) passed on ``2ed903f``, which differs from it in
  documents and run records alone, in a fresh clone with an empty HOME: 8 passed, 0 failed, in 1,706 s
  with four threads beside the sign-off runs. The same at ``f79f41d`` had failed the floorplan check on
  run 158's verifier (53.03%).
- The mutant survivors above that the project's bench misses, among them the tile bank's forwarded
  count, which the tile's unit benches catch.
- The own goal of 1,500 hold buffers in the chip, missed (1,842).
- The verifier meets its power goal by 0.040 mW and the tile by 0.014 mW; the verifier starts at
  52.95% of its core against a tolerance that ends at 53%.
- The thin set's one symbol sized wrong, 10 x 10 with 5 px modules at 45 degrees, remains a failure of
  the requirement, and some thin symbols sized right read their period up to a bin off. The centroid
  rule was chosen on the thin set, the review's case and the sample, so they are not a fair judge of it.
- The gen_cases.py frame budget (``CANDIDATE_CYCLES``, 5,500 cycles an L) only feeds the script's
  printed estimate; with the autocorrelation's five rounds over the 512 bins (about 2,600 cycles a side) and up to 1,253 for the period, an L
  can take about 7,700 cycles. The bench's own watchdogs are far above that.
- The unit benches' weak points of release 1.3 stand (``runs/release_1_3.rst``).

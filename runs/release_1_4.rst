Release 1.4: the period rule's second search
============================================

Release 1.4 changes the verifier's period rule after RTL freeze, for the design review's thin case
(second review of the plan, case 2: the 10 x 10 symbol at 45 degrees with 10-pixel modules, drawn on
the pixel lattice through each side's start). The tile's RTL and layout do not change. The verifier and
both tops were first laid out again in the build folder of release 1.3, stage by stage from the stages
whose inputs changed (runs 143 to 146). The release build, runs 151 to 155, is then one call of
``make -k -j4 signoff`` from an empty folder at commit ``91b7294``, which laid out every level again
from the committed files and judged each by its whole sign-off run.

RTL change after freeze
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Failure
     - Repair
   * - Period unit (verifier)
     - At ``solid_frac`` 11 the review's case was sized wrong at 38 of its 64 quarter-pixel placements in
       the four diagonal orientations: 12 x 12 (12), 64 x 64 (12), 16 x 48 or 48 x 16 (14). The pixel
       ripple rises 7/36 of R(0) at lag 3 on one dashed side and dips 6/36 under lag 17 inside the true
       peak on the other, at or over the swing of 3/16 R(0) (6 at R(0) = 36), so p0 read 3 or 17 bins
       for 20.
     - When the first search's p0 lies under lag 32, has no multiple and R(2 p0 + 2) is under the
       threshold too, a second search with a swing of R(0) / 4 is made; its peak stands with a multiple
       of its own or at twice p0 or beyond (``doc/plan.rst``, section Autocorrelation and period).
       ``test=periods`` (eight lattice placements), tests/unit (all 64 placements and the 256
       eighth-pixel placements of the model's drawing) and the period unit's bench fail on release
       1.3's RTL and model and pass on this release's.

The design review, row S7, gives the attempts that missed: a single swing of R(0) / 4 (laid out as run
143) lost clean short periods of low contrast, a second search whose peak needs a multiple left 41 of
256 placements of the model's drawing wrong, and the second search without the look at 2 p0 + 2 lost a
22 x 22 symbol with 1.95 px modules at 61 degrees (its layout, run 144, was stopped at global routing
when the rule changed). On ``tests/unit/swing_sample.py``'s 16,000 symbols from seed 1000 the rule
gains 49 sizes over release 1.3's single search and loses none.

At the design's ports the bench checked all 64 placements once: in a scratch copy of commit ``fcadf68``
whose ``tests/cases/gen_cases.py`` lists all 64 in ``THIN_PLACEMENTS``, ``scripts/bench.sh test=periods``
passed on this release's RTL, with 65 frames sized 10 x 10 against the drawing (the 64 placements and
the model's own drawing) and periods within a bin of 320, in 22.9 s for its 70 frames. The committed
periods set keeps eight of the placements, which keeps the bench's runs short.

The verifier synthesizes to 40,025 cells and 10,243 registers (release 1.3: 40,109 and 10,234); the
period unit's state takes 5 bits.

Runs
----

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
143, verifier, single wide swing   Routed on the frozen core: setup +26.6 ps, hold +5.8 ps on the
                                   final stage's extraction. Superseded: the rule lost the 40 x 40
                                   symbol with 1.75 px modules at 5 degrees.
144, verifier, second search       Stopped at global routing when the look at 2 p0 + 2 was added.
145, verifier, release 1.4 RTL     Routed on the frozen core: setup +27.7 ps, hold +5.5 ps on the
                                   final stage's extraction, 0 overflow, 0 markers; 686 hold
                                   buffers (release 1.3: 580).
146, top                           Routed in one attempt of the whole-stage alignment: tiles -3.8
                                   to -0.3 ps and the verifier -1.3 ps at FF (SS: tiles +10.7 to
                                   +20.1 ps, verifier +1.4 ps), setup +52.5 ps and hold +3.2 ps on
                                   the final stage's extraction, 97 hold buffers. Earliest input
                                   change after the reference clock at FF: tiles 31.0 ps (tile 2)
                                   and more against 25.0 ps, verifier 47.8 ps against 40.0 ps.
147, verifier sign-off             Whole run on run 145: SIGNOFF PASS, setup +33.8 ps, hold
                                   +2.0 ps, 34.608 mW. Superseded: a mutant of the look past the
                                   first window survived the bench, and the 22 x 22 frame with
                                   1.95 px modules at 61 degrees, which catches it, joined
                                   ``test=periods`` after the run.
148, 149, top and ECO top          Whole runs stopped when the bench changed.
150, verifier sign-off             Whole run on the new bench; it had passed every group up to
                                   ``ir`` when the machine stopped, and did not end.
=================================  ===========================================================

The ECO top is release 1.4's top with the ECO tile merged in (``make eco-top``); the ECO tile is
release 1.3's, on the unchanged tile. No ECO or metal-change script became obsolete with this layout:
the suppression ECO still runs on the tile, which did not change.

The release build
-----------------

Runs 151 to 155 are one call of ``make -k -j4 signoff`` from an empty folder at commit ``91b7294``.
It laid out every level from the committed files, and its final stages give the figures of runs 127
(tile: setup +12.3 ps, hold +5.3 ps), 131 (ECO tile: +1.5 ps, +4.3 ps), 145 (verifier: +27.7 ps,
+5.5 ps) and 146 (top: +52.5 ps, +3.2 ps, the same clock gaps and input changes) on the router's or the
final stage's extraction; the DEFs of those runs were not kept, so the layouts were compared by these
figures and not shape by shape. Each level was judged by its whole sign-off run, the partitions and the
ECO tile at four jobs side by side, then the top at eight and the ECO top at four.

==============  ====  ==================  ==========  =====  ===========  ===============================
Level           Run   Setup / hold (ps)   Power (mW)  IR     Mutants      Verdict
==============  ====  ==================  ==========  =====  ===========  ===============================
vote_tile       151   +19.4 / +6.3        25.617      0.28%  27/30 19/20  SIGNOFF PASS
verifier        152   +33.8 / +2.0        34.608      0.43%  27/30 15/20  SIGNOFF PASS
vote_tile_eco   153   +10.7 / +6.3        25.625      0.28%  27/30 19/20  SIGNOFF PASS, 3.80% changed
eggplant_fpd    154   +51.0 / +2.6        145.765     0.70%  25/30 19/20  SIGNOFF OPEN (mutants)
eggplant_fpd    155   +51.0 / +2.6        145.797     0.70%  25/30 19/20  SIGNOFF OPEN (mutants)
 with ECO tile
==============  ====  ==================  ==========  =====  ===========  ===============================

.. code-block:: text

   SIGNOFF PASS vote_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS verifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eggplant_fpd (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN eggplant_fpd_eco (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Power met each level's goal: release 1.1's figures of 25.625, 34.889, 25.666, 145.992 and 146.154 mW.
The verifier's hold of +2.0 ps is at FF, into a memory of the histogram banks; release 1.3's verifier
had +4.1 ps. The top's port skew is 13.6 ps at SS and 18.5 ps at FF against 50 ps, and the stacked IR
drop (``make ir-budget``, ``make eco-ir-budget``) is 0.98% over a tile and 1.12% over the verifier
against 3%, in both hierarchies. ``runs/signoff.csv`` holds the figures that these runs recorded.

Own checks of the same build (``make own-checks``), all passing:

- flat timing, frozen hierarchy: func setup +15.1 ps at SS, hold +2.5 ps at FF, shift setup
  +790.7 ps; with the ECO tile: func setup +5.9 ps, hold +2.5 ps;
- scan shift through every chain of every level, frozen and with the ECO tile (12 chains, 44,542
  flops in the frozen hierarchy);
- the four-state run, the floorplan targets and their bad cases, the budget check and its bad inputs;
- SLVT share of the final netlists: tile 5.80%, verifier 8.24%, top 5.56%, chip 6.28%; with the ECO
  tile (6.86%) 7.02%.

Hold buffers (``make cell-counts``): tile 276, verifier 686, top 97, so 1,887 in the chip against the
own goal of 1,500, missed as in release 1.3 (1,800).

Mutant survivors
----------------

- Tile and ECO tile: as in release 1.3, a position queue's data bit (``out_data[7]`` stuck at 0), the
  matcher's idle flag, a dispatch credit's low bit and the scan unit's ``word_valid`` reset value.
- Verifier (run 152): as in release 1.3, a histogram bank's grant, the size snap's ``error_valid``
  reset, a position lane's empty flag, a pairing line register, the control's ``hist_in_use``
  condition, the size snap's index bit 1 and ``hist_dirty`` stuck at 0; release 1.3's survivor in the
  size snap's cost bit 0 is not among them. New in this release's draw: the period unit's
  ``first_lag`` loaded in every state while ``window_reached`` is low, and not only at the end of the
  look past the first window. The project's bench misses it; the period unit's bench catches it (two
  of its 30 cases fail on that faulty copy: the wide peak short of twice p0, below and past lag 32).
- Top (run 154): the five survivors of release 1.3, each proved unreachable by ``make formal``.
- ECO top (run 155): four of those survivors, and bit 6 inverted in the all-ones test of a tile bank's
  saturating increment of its forwarded byte count (``u_tile1.g_bank[3].u_bank.forward_count``). An
  input can reach it, since it changes a count only where a forwarded byte reaches 191 votes or
  saturates. The project's bench misses it; the tile's unit benches catch it (four of five benches fail
  on that faulty copy). A probe with the same fault in the inner increment of the bank's double
  increment of ``selected_count`` passed all five of the tile's unit benches, so that path has no test
  at a count of 191 either. Run 155 printed the pending row's earlier text, which named the sequencer's
  ``pos_repeaters_empty`` as the fifth survivor; the row now names the draw's own.

Not run, and weak points
------------------------

- CI on the landing commit. CI (``bash .ci/run``) passed on ``fcadf68``, which differs from it in
  documents alone, in a fresh clone with an empty HOME: 8 passed, 0 failed, in 682 s.
- A release build at the release bars (``SIGNOFF_FLAGS=--release``), and ``make handoff`` in full.
- The mutant survivors above that the project's bench misses.
- The own goal of 1,500 hold buffers in the chip, missed (1,887).
- The tile meets its power goal by 0.008 mW, and the verifier its hold by 2.0 ps at FF.
- The thin diagonal's period reads up to a bin long at ``solid_frac`` 11, and ``size_sweep.py`` sizes
  41 of 576 thin symbols at 20 to 60 degrees wrong (design review row S7, pending row
  ``thin_symbols``). The second search was chosen on the sets that measure it, so they are not a fair
  judge of it.
- The unit benches' weak points of release 1.3 stand (``runs/release_1_3.rst``).

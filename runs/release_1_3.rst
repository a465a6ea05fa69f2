Release 1.3: repairs in one new layout
======================================

Release 1.3 repairs four functions that failing tests found after RTL freeze, derates the memories'
timing checks as the partitions' constraints state, and measures the SLVT share on the delivered
netlists. Every level was laid out twice. The first layouts (runs 114 to 126) missed three goals, and the
second (runs 127 to 142) pins the partitions' frozen outlines, builds the tile's tree without reading
the data paths and clocks the ECO's new registers from their nearest leaves. The layouts were built in
one build folder, stage by stage, and not from an empty folder, and the runs below name what was judged
on them.

RTL changes after freeze
------------------------

Each change has a testbench run that fails on the RTL of release 1.2 and passes on this release's.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Failure
     - Repair
   * - Register port (top)
     - A read cut by a short core reset between the core's acknowledge and ``reg_ack`` returned the
       value from before the reset, and a core reset changed ``reg_ack`` and ``reg_rdata`` between
       ``reg_clk`` edges through the port's output gating.
     - The acknowledge flop samples the ``reg_clk`` copy of the core reset, the state machine and request
       level take it through a two-flop synchronizer, and the core side waits for the request level to
       fall after its reset. ``test=reset_core`` sweeps the reset over the access and over the
       acknowledge cycle.
   * - Line table (verifier)
     - A LINE_C read in the two cycles after a record was stored returned the new record's fields with
       the old solid bit (0x80000000 where A's word is 0x808287C4 and B's 0x00000000 in ``test=line_update``).
     - The solid bit is judged in the cycle that stores the record, so the whole record changes at one
       edge. ``test=line_update`` and the line-table unit bench.
   * - Period unit (verifier)
     - The refinement drifted past the end of short dashed sides, and the module count fell on a half
       module (18 to 24 modules at 2 px read 20 to 26).
     - The refinement stops where the window's largest R falls below the threshold, and an arm's length
       counts both end bins. ``test=periods``.
   * - Period unit (verifier)
     - At one-pixel bins the ripple of a thin diagonal arm was taken as the period (10 x 10 at 45 degrees
       read 64 x 64).
     - Every threshold crossing of the first-peak search must move R by 3/16 of R(0). ``test=periods``
       sizes the case 10 x 10; its period reads 328 sixteenths for 320 (``signoff/pending``, row
       ``thin_symbols``).

The tile's RTL does not change.

Memories' checks and SLVT share
-------------------------------

The partitions' constraints derated the memories' access by 10% but left their setup and hold checks
at the library's 50.0 ps, since ``set_timing_derate -cell_delay`` reaches delay arcs only. They now
also take ``-late -cell_check 1.10`` and ``-early -cell_check 1.10``, which make both checks 55.0 ps,
and flat timing applies the same derates to the memories in the flat netlist.

``make slvt-final`` and ``make eco-slvt-final`` read the routed netlists:

==============  ======================  =======================
Netlist         First layout (run 118)  Second layout (run 132)
==============  ======================  =======================
vote_tile       6.40%                   5.80%
verifier        7.37%                   4.88%
eggplant_fpd    5.73%                   7.81%
Chip            6.54%                   5.80%
ECO tile        7.36%                   6.86%
Chip with ECO   7.21%                   6.55%
==============  ======================  =======================

Flow changes the new layout needed
----------------------------------

- Spares. The tile placed with the derates reached 25.5 um from its nearest spare group, over its 25 um,
  because the farthest-point spread leaves groups on the core's edge. Each spread group now moves to the
  middle of the points that it serves while that shortens the reach: tile 21.2 um, verifier 24.2 um,
  top 54.0 um along the axes (17 groups; 65.0 um before).
- Scan enable limits. Case analysis holds the scan enable constant, and the router's timer then reads its
  nets' slew as ideal. The verifier's first layout failed the sign-off's electrical check on eleven pins
  of one routed scan enable net, 441 ps against 320 ps. The partitions and the ECO now repair slew and
  load with the enable released, and check them again on their routed extraction.
- ECO placement. The ECO's new cones gathered where the peak test was already 83% full, and its route
  ended with 769 markers. A site of padding on each side of a new cell closed the route with none.
- ECO repair. The new cones reached routing 402 ps short; the repair on global routes was taken back
  for the hold of frozen paths, and the routed repair made no round. It now takes a round for any gain,
  which closed setup in two or three rounds.
- Top alignment. On the sign-off's extraction the routed gaps of the tiles moved from the placement's
  estimate by -16 to +22 ps between builds, depending on the tree and the number of stages, beyond the
  flavour trim's reach. The routed stage now adds or takes off whole stages next to a partition's clock
  pin, routes them and trims again.

Runs
----

================================  ===========================================================
Run                               Result
================================  ===========================================================
114, top, targets -21 / -13 ps    Trim stopped: tiles at -32.9 to -35.6 ps at FF on the sign-off's
                                  extraction, the boundary registers read 20.7 ps later than on the
                                  router's extraction.
115, top, targets +12 / -4 ps     Trim stopped: tiles 0 and 1 ended 2.0 and 0.9 ps late.
116, top, register port RTL       Alignment stopped: the tree left tile 0 3.8 ps before its target.
117, top, lead 60 / 90 ps         Trim stopped: tiles at +24.0 to +29.1 ps at FF with 6 and 7 stages.
118, top, whole stages moved      Routed: two stages off each tile, one more off tile 3; tiles -4.0 to
                                  -2.4 ps, verifier -1.8 ps at FF. Final stage +25.8 / +3.7 ps.
================================  ===========================================================

The tile's power on the workload rose from 25.625 to 25.778 mW, all but 0.006 mW of it in the clock
(3.175 to 3.322 mW). Release 1.2's tile, built again on this machine, has 178 clock buffers and an inner
clock latency of 136 ps (run 123). This release's tile has 199 and 157 ps. Built without the checks'
derate it has 197 buffers and 135 ps (run 124), without the spares' move 209 buffers (run 125), and
without the early repairs of the enable's limits 201 buffers (run 126). The derate lengthens the tree,
and the buffer count moves by about ten with any change of placement. No attempt reduced the tree.

Sign-off of the first layout
----------------------------

The whole sign-off runs were made from the committed scripts on run 118's layouts, at four jobs each,
three side by side, and the top's at three jobs beside them.

================  ==================================================================================
Run               Result
================  ==================================================================================
119, tile         Every group passes but goals: setup +28.6 ps, hold +4.0 ps, power 25.795 mW against
                  the goal of 25.625 mW.
120, verifier     Every group passes but goals: setup +39.2 ps, hold +4.3 ps, power 34.682 mW against
                  34.889 mW, met; die area 24,542 um2 against at least 24,580 um2.
121, ECO tile     Every group passes but goals: setup +17.3 ps, hold +4.0 ps, 3.74% of the tile's
                  cells changed, power 25.853 mW against 25.666 mW.
122, top          Lock to gate-level simulation passed (slack: setup +25.9 ps, hold +3.8 ps); mutants,
                  DRC and goals had not ended when the release landed.
================  ==================================================================================

.. code-block:: text

   SIGNOFF FAIL vote_tile (not signed off): 27 passed; failed: goals
           fail power_mw: 25.795 (at most 25.625)
   SIGNOFF FAIL verifier (not signed off): 27 passed; failed: goals
           fail die_area_um2/min: 24542 (at least 24580)
   SIGNOFF FAIL vote_tile_eco (not signed off): 28 passed; failed: goals
           fail power_mw: 25.853 (at most 25.666)

The verifier's floorplan derives its outline from the synthesized area, and the repaired units gave
134.46 um for the 134.676 um of RTL freeze. The goal on the die area caught that, and the top of the
first layout stands around the narrower verifier.

Second layout
-------------

Three changes, each for one of the goals that the first layout missed, and one for a check that the
ECO then failed:

- Outlines. The floorplan takes each partition's core as fixed at RTL freeze (81.594 x 180.360 um and
  132.516 x 180.360 um) and only checks that the synthesized area fits it. The verifier's die is
  134.676 x 182.520 um again (24,581 um2), at 51.9% starting utilization, and the top is laid out on
  its freeze bounding box of 350.568 x 448.740 um.
- The tile's tree. Read with the data paths, the builder cut the tile's 7,403 registers into 180
  clusters of about 46. Neither ``-max_slew 75`` nor ``-sink_clustering_size 64``, with or without a
  diameter of 50 um, moved that (180 or 181 leaves in each trial). Built without the data paths, as the top's
  tree is, the clusters fill to about 52 (163 leaves), and the tree has 175 buffers. The tile's clock
  took 3.153 mW against 3.322 mW, and its power came to 25.617 mW, under the goal of 25.625 mW. Its
  inner latency grew from 234 to 268 ps at SS, and the skew at its registers from 7.5 to 13.6 ps.
- The ECO's clock leaves. On that tile the ECO failed the clock slew at TT on two of its new scan
  flops, 64.3 ps against 60 ps, and took 25.675 mW against its goal of 25.666 mW. The patch had hung
  each new register on a leaf chosen by its sibling in the scan chain, while the register lands at the
  middle of its data cells: tail bit 27 stood 16 um outside its leaf's cluster, and the 24 new
  registers' leaf wires took about 0.05 mW (runs 130 and 135). Each new register is now clocked from the leaf buffer
  nearest to where it was legalized, within the most registers that a frozen leaf drives (64).
- Scan trace. The verifier's repairs put a clock inverter (``CKINVDCx20``) between two flops of
  chain 0, and the scan shift check's trace stopped there, though the chain shifts end to end. The
  trace now follows clock inverters, and the check's good case carries one, which the old trace fails.

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
127, tile, tree without timing     Routed: setup +12.3 ps, hold +5.3 ps. Sign-off groups power,
                                   slack, electrical and clocks alone: 25.617 mW, setup +19.4 ps,
                                   hold +6.3 ps, clock slew 43.3 ps at TT.
128, verifier, frozen core         Routed: die 134.676 x 182.520 um, setup +29.3 ps, hold +5.1 ps.
129, verifier                      Whole sign-off: every check passes, goals fail only because the
                                   pending row of the outline had nothing left to cover.
130, ECO tile on run 127           Sign-off stopped after its power group: clock slew 64.3 ps at
                                   TT on two new flops, 25.675 mW.
131, ECO tile, nearest leaves      Routed: setup +1.5 ps, hold +4.3 ps on the router's extraction.
132, top                           Routed in one attempt of the whole-stage alignment: tiles -4.0 to
                                   -3.3 ps and the verifier -0.1 ps at FF, setup +58.0 ps and hold
                                   +3.2 ps on the final stage's extraction.
140, tile without check derates    Routed with the memories' ``-cell_check`` derates taken out of
                                   its constraints, as a probe of the hold buffers: 289 hold buffers
                                   (run 127: 276) and 198 clock buffers; setup +11.7 ps, hold
                                   +5.3 ps on the final stage's extraction.
141, tile without limit repairs    Routed with the scan enable's slew and load repairs taken out:
                                   298 hold buffers, 195 clock buffers; setup +18.7 ps, hold
                                   +5.8 ps.
142, tile without the spare move   Routed with the spread spare groups left where the farthest-point
                                   spread puts them (reach 25.1 um, so with a limit of 27 um): 256
                                   hold buffers, 197 clock buffers; setup +23.0 ps, hold +5.4 ps.
=================================  ===========================================================

Runs 140 to 142 each take one of release 1.3's flow changes out of the tile. None of them brings the
hold buffers near release 1.2's 150: 289 without the check derates, 298 without the scan enable's
limit repairs and 256 without the spare move, against 276 in run 127. The tree built without the data
paths also moves with the placement: the same option gave 195 to 198 clock buffers there against 175
in run 127. The tile meets its power goal by 0.008 mW, so a new placement of the tile can
miss it again.

The tile's first whole sign-off run on run 127 was stopped at its coverage group, once the pending
rows of the power goals were found to need removing, and is not numbered.

Sign-off of the second layout
-----------------------------

The whole runs 133 to 135 went side by side at four jobs each, and the tops' runs 136 to 139 two at a
time at eight and seven jobs.

================  ==================================================================================
Run               Result
================  ==================================================================================
133, verifier     PASS: setup +40.8 ps, hold +4.1 ps, power 34.658 mW against 34.889 mW, die area
                  24,581 um2; 2,141 s, 7.3 GB.
134, tile         PASS: setup +19.4 ps, hold +6.3 ps, power 25.617 mW against 25.625 mW; 2,528 s,
                  6.1 GB.
135, ECO tile     PASS: setup +10.7 ps, hold +6.3 ps, power 25.625 mW against 25.666 mW, 3.80% of
                  the tile's 38,430 placed cells changed; 2,570 s, 6.5 GB.
136, top          FAIL on goals alone: the tops' power rows were taken off the pending list after
                  the run had read it, and the run asks for that. Setup +57.4 ps, hold +3.2 ps,
                  145.82 mW against 145.992 mW; 2,532 s, 11.1 GB.
137, ECO top      FAIL on goals alone, as run 136: setup +57.4 ps, hold +3.5 ps, 145.85 mW against
                  146.154 mW; 2,773 s, 11.5 GB.
138, top          OPEN on mutants alone, the ``tool:`` row: 25 of 30 caught against a bar of 26, the
                  five survivors as in release 1.2. Setup +57.4 ps, hold +3.2 ps, IR 0.70%, power
                  145.82 mW against 145.992 mW; 2,414 s, 11.2 GB.
139, ECO top      OPEN on mutants alone, as run 138. Setup +57.4 ps, hold +3.5 ps, IR 0.70%, power
                  145.85 mW against 146.154 mW; 2,782 s, 11.9 GB.
================  ==================================================================================

.. code-block:: text

   SIGNOFF PASS verifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vote_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN eggplant_fpd (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN eggplant_fpd_eco (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the second layout
-------------------------------

================================  ===========================================================
Check                             Result
================================  ===========================================================
Flat timing, frozen hierarchy     PASS: func setup +15.1 ps at SS, hold +3.2 ps at FF; shift
                                  setup +788.6 ps, hold +3.2 ps.
Flat timing, ECO hierarchy        PASS: func setup +5.9 ps at SS, hold +3.3 ps at FF; shift
                                  setup +788.6 ps, hold +3.3 ps.
Scan shift                        PASS on the tile, the verifier and the top, and on the ECO
                                  tile and the top with it: every chain shifts as traced (the
                                  verifier's chains 5,117 flops each).
Four-state run                    PASS on both hierarchies: no control signal unknown after reset.
Budget check                      PASS: 12 partition, mode and corner pairs within 0.01 ps; its
                                  test fails all four bad inputs.
Floorplan targets                 PASS at every level, and on their bad cases.
IR budgets                        PASS: top 0.70% against 1%, tile 0.28% and verifier 0.29%
                                  against 2%, stacked 0.98% against 3%; the same with the
                                  ECO tile.
================================  ===========================================================

Not run, and weak points
------------------------

- A build from an empty folder.
- The own checks ran on the layouts of runs 127 to 132 before the tops' sign-off, with three check
  jobs, and the scan shift of the verifier and the top again after the trace's fix.
- The mutant checks passed with survivors that no test answers yet. Tile and ECO tile: a position
  queue's data bit (``out_data[7]`` stuck at 0), the matcher's idle flag, a dispatch credit's low bit
  and the scan unit's ``word_valid`` reset value. Verifier: a histogram bank's grant, the size snap's
  ``error_valid`` reset and cost bit 0, a position lane's empty flag, a pairing line register, the
  control's ``hist_in_use`` condition, the size snap's index bit 1 and ``hist_dirty`` stuck at 0.
- The own goal of 1,500 hold buffers in the chip is missed: 1,800, with four tiles of 276, the
  verifier's 580 and the top's 116, against release 1.2's 150, 402 and 150. The tile of the first
  layout had 291. Taking out the check derates, the scan enable's limit repairs or the spare move
  alone left 289, 298 and 256 (runs 140 to 142), so no one of them is the cause. The cause was not
  traced.
- The tile meets its power goal by 0.008 mW (25.617 against 25.625 mW), and its clock buffer count
  moves with the placement (175 in run 127, 195 to 198 in runs 140 to 142 with the same tree options).
- The unit benches (``make unit-benches``) run one level after another. The partition bench of the
  verifier passes on the line table from before this release, which only the line-table bench
  catches. The crossing, sequencer and tile benches exit 0 when they fail, so the scripts judge them
  by their lines, and the sequencer's stand-ins clear their error counts at every core reset. The
  crossing bench passes two-state and reads X on ``reg_rdata`` at its start in a four-state run.
- ``test=line_update`` found the old line table's mixed word at one delay of 61 (94 cycles), and the
  bench's twelve runs take 34.6 s of the 40 s that the sign-off allows them.
- The ECO tile's setup slack is +10.7 ps, and the router's extraction read +1.5 ps on the same layout.


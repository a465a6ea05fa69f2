Release 1.3: repairs in one new layout
======================================

Release 1.3 repairs four functions that failing tests found after RTL freeze, derates the memories'
timing checks as the partitions' constraints state, and measures the SLVT share on the delivered
netlists. Every level was laid out again. The layouts were built in one build folder, stage by stage,
and not from an empty folder, and the runs below name what was judged on them.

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

``make slvt-final`` and ``make eco-slvt-final`` read the routed netlists (run 118's layouts):

==============  ============
Netlist         SLVT share
==============  ============
vote_tile       6.40%
verifier        7.37%
eggplant_fpd    5.73%
Chip            6.54%
ECO tile        7.36%
Chip with ECO   7.21%
==============  ============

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

Sign-off
--------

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
134.46 um for the 134.676 um of RTL freeze. The goal on the die area catches that; the outline was not
pinned in this release, and the top was laid out around the narrower verifier.

Not run, and weak points
------------------------

- The top's sign-off with the ECO tile, the end of run 122, the own checks (flat timing in both modes,
  scan shift, the four-state run, the budget check, the stacked IR budgets), a build from an empty
  folder and CI on this commit.
- The mutant checks of runs 119 to 121 passed with survivors that no test answers yet: a position
  queue's data bit in the tile, and the verifier's bank grant and size-snap error reset.
- The top's route stage sources ``trim.tcl``, ``repeaters.tcl`` and ``extract.tcl``, which its stage key
  does not list, so a change to them alone does not redo the stage.
- The unit benches of the register crossing and of the line table have no make target. The crossing
  bench passes two-state and reads X on ``reg_rdata`` at its start in a four-state run.
- ``test=line_update`` found the old line table's mixed word at one delay of 61 (94 cycles), and the
  bench's twelve runs take 34.6 s of the 40 s that the sign-off allows them.

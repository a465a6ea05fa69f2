==========================
Eggplant-FPD design review
==========================

Before design work the plan was reviewed against the requirements by working concrete cases through it.
The cases covered ordinary operation, limits, errors and mode changes, and the budgets of area, pins, timing, clocks and power.
Only faults that could be shown with a failing case were kept.
Rows R1 to R14 come from the review of the plan, rows S1 to S6 from a second review of the amended plan, and rows S7 and S8 from the thin-symbol cases that S2 left open.
The later sections hold the reviews of the two-bin sums tried for S7 and of the suppression ECO.
You find every fix in the Eggplant-FPD plan.

The table names the check that must show each fix holds.
Bench runs are named by their ``test=`` argument, model unit tests are in ``tests/unit``, and flow runs are named by their stage.
The status names the check that passed, or says why the row is still open.

.. list-table:: Review result
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A dashed side has an outer edge only on its dark modules, so its histogram repeats every two modules. Taking that period as one module turned a 24 x 24 symbol with 8 px modules into 12 x 12.
     - high
     - The module count is twice the arm length over the period, both in position bins. S3 keeps this with a finer period.
     - test=frames with symbols of known size (10 x 10, 24 x 24, 64 x 64, 16 x 48) against the model, tests/unit
     - passed: test=frames (10 x 10, 24 x 24, 64 x 64, 16 x 48 match the model and the true size), tests/unit
   * - R2
     - A run that followed successive matches in raster order broke on every row of a symbol tilted by 3 to 10 degrees, where successive matches on a line lie 11 to 39 px apart. Thick or one-module-wide solid sides broke even without tilt.
     - high
     - The run is an interval of t along the line, and any match within the gap of the interval extends it. S1 adds the second interval.
     - tests/unit, test=frames at plus and minus 1, 10 and 30 degrees and with two-pixel edges, each giving full-length segments
     - passed: test=frames and tests/unit
   * - R3
     - With 0.6 ns of outside delay on each partition port, 0.37 ns inside at both ends and a 0.30 ns wire between the pins missed flat timing by 70 ps while every level passed alone.
     - high
     - 0.7 ns of outside delay, which leaves 0.27 ns inside. A wire from pin to pin stays under 0.35 ns or gets a repeater register.
     - flat timing with extracted parasitics at SS and FF in both modes
     - passed: flat timing of the routed levels, +14.4 ps setup at SS and +11.7 ps hold at FF, both modes
   * - R4
     - A core reset alone in mid-frame, or a lost marker, left the sequencer either waiting for a pass-two record forever or one pass out of step for every later frame.
     - high
     - After a reset or a marker that does not fit, the sequencer drops records until the first record of a pass one and counts the discarded passes in DISCARDS. S6 adds the flush.
     - test=reset_core (rst_n alone in pass one and in pass two, source running), test=markers (dropped last marker, pass two first), each recovering on the next frame with DISCARDS read
     - passed: test=reset_core, test=markers
   * - R5
     - The register handshake had no return to zero, so a request completed on the acknowledge of the access before it. Writes were lost and reads came back one access late.
     - medium
     - A state machine on ``reg_clk`` gives a one-cycle ``reg_ack`` with the read data captured at it, and takes no new request until the synchronized acknowledge has fallen.
     - test=registers (back-to-back reads and writes to different addresses, with and without an idle cycle), test=reset_reg and test=reset_core (each reset alone in mid-access, then an access in the first cycle after it)
     - passed: test=registers, test=reset_reg, test=reset_core
   * - R6
     - The configuration was copied at the next frame's first record while the verifier was still finishing the previous frame, which takes thousands of cycles and has no limit while ``cand_ready`` is low.
     - medium
     - Each unit copies the configuration when it starts its own part of a frame. S5 replaces this with one snapshot.
     - test=config_during_verify (a write during verification with ``cand_ready`` held low, the frame in flight keeping its settings), test=backpressure
     - passed: test=config_during_verify
   * - R7
     - With line l in bank l >> 2, a doubled peak in slots 0 and 1 sent two single-port updates per edge to one bank, so pass two took 4 cycles per edge against the target of 3.
     - medium
     - Line 8k + slot is stored in bank ``slot``, with round-robin among the tiles. The throughput figure is the slower of the two passes.
     - test=workload (doubled peaks, every edge in one tile, ``worst_cycles_per_edge`` at most 3.0), test=backpressure
     - passed: test=workload, 3.000 cycles per edge
   * - R8
     - The period could not be told from the shoulder of the lag-0 peak at lag 2, and a true period of 2 could not be a maximum without R(1).
     - medium
     - R is computed from lag 0 to 64. The first-maximum rule chosen for this row was later replaced by the fall-fraction rule of S2.
     - tests/unit (periods 2, 3, 8 and 64, and a spread edge profile), test=frames with the smallest module
     - passed: tests/unit
   * - R9
     - The band along the notch could not reach tile 0, and since M7 runs north to south, about 370 east-west nets fell into one 12 um channel, 80 to 87% of its tracks.
     - medium
     - Top logic sits in a band along the south edge under the tile row and in a band along the notch. Tile pins are split between the south and north edges. Every channel stays under 60% of its tracks.
     - global route without overflow, with the first floorplan's track count per channel in its run record
     - passed: 58.5% of tracks in the busiest channel at the first floorplan; global route of the top with no edge over its raw tracks
   * - R10
     - The size of the wider suppression was not shown. Plus or minus two bins adds about 42 comparators at 8 counts per cycle, 850 to 1,450 cells against a budget of 1,100.
     - medium
     - A separable sliding-maximum peak test, with 4 counts per cycle as an option. Both windows are synthesized at the trial netlist, and the test is restructured before freeze if the difference exceeds 4% of the tile.
     - trial synthesis of both windows, with the cell difference in the run record
     - passed: trial synthesis, 1.2% to 2.6% more cells at two distance bins
   * - R11
     - Sign-off adds the counted SRAM power to the Liberty power, which exceeds 5 mW for a 1R1W SRAM clocked every cycle, so the grid shares were sized for about a quarter of the current that is counted.
     - medium
     - Every SRAM clock is gated by its enables, and the grid is sized for the sum. IR figures that rest on typical-only views are marked as estimates.
     - sign-off power and IR-drop checks at every level, with the run named beside each figure
     - passed: the top's whole sign-off run drops 0.70% against its 1% share with the partitions' power from their own runs, with the M7 to M9 mesh at a 5.4 um pitch; the tile drops 0.27% and the verifier 0.43% against 2% (``runs/top_signoff.rst``)
   * - R12
     - Offsets of 12 bits signed overflow for an edge more than 2,047 px from the centre, so an edge in an image corner voted at the wrong distance.
     - low
     - The offsets for rho and t are 13 bits signed.
     - tests/unit, test=frames with edges in the image corners and a centre away from the middle
     - passed: tests/unit, test=frames
   * - R13
     - Cell limits at twice the estimate let a level pass the size check at up to three times its estimate.
     - medium
     - None. The ceiling is loose on purpose, because synthesis settings alone move the count by about half. The size is held by comparing the synthesized count with the estimate at every review and by the utilization targets.
     - trial synthesis, with the cell count of every level in each run record
     - no change: cell counts in the run records
   * - R14
     - The target of 3 cycles per edge rules out 2 vote lanes, which the requirements allow.
     - low
     - None. The target stands, so ``VOTE_LANES`` stays between 3 and 8.
     - test=workload, as R7
     - no change: VOTE_LANES is 3
   * - S1
     - On a shallow line rising to the right, raster order visits the line from its far end back, one row at a time. The first match of each row lies a whole row's span away from the open interval, so a single interval closed and restarted on every row.
     - high
     - Each tracker holds two open intervals, which merge when they come within the gap of each other. When a third run starts, the interval with the smaller run is offered to the best record and reopened.
     - tests/unit (tracker cases), test=frames with near-horizontal lines at both slopes
     - passed: tests/unit, test=frames
   * - S2
     - The first local maximum of R after lag 0 can come from pixel ripple on the falling shoulder of R(0), which gives a period of a few bins on a side whose true period is much longer.
     - high
     - Fall-fraction rule. R must first fall below R(0) * fall_frac / 16, and the period is the first largest R in the following region at or above that threshold.
     - tests/unit (ripple on the shoulder, spread edge profiles), test=frames
     - passed for the ripple cases of S7 (tests/unit, test=periods). Open: a thin arm at 45 degrees is not solid at the reset configuration (S8, a strict expected failure in tests/unit)
   * - S3
     - A period in whole bins is too coarse for large symbols. A 64 x 64 symbol with a period of 7.5 bins can read as 7, which gives about 69 modules and snaps to 72.
     - medium
     - Refinement through multiples. The centroid of R over a window near each multiple of the period is found in turn up to lag 64, and the period is L16 / M in sixteenths of a bin.
     - tests/unit (fractional periods), test=frames with symbols of known size
     - passed: test=frames (24 x 24 at 4.25 px modules), tests/unit
   * - S4
     - An edge can match up to 8 peaks of its tile. One position unit at one match per cycle then needs up to 8 cycles per edge in pass two, against the target of 3.
     - medium
     - Three position units per tile take up to 3 matches per cycle, never two of one slot in a cycle, and keep edge order within each slot.
     - test=workload (``worst_cycles_per_edge`` at most 3.0 in both passes)
     - passed: test=workload, and the tile's unit bench at 8 matches per edge (2.97 cycles per edge)
   * - S5
     - The units copied the configuration at different times, the tiles at the first record of pass one and the verifier at the first segment record. A CENTER write during pass two then reached only the verifier, whose dashed-side test used another centre than the tiles' distances, so no dashed side matched.
     - medium
     - The top takes one snapshot at the first record of pass one. It drives the tiles for the whole frame, and the verifier copies it on ``ctl_pass2``.
     - test=config_during_verify, test=registers
     - passed: test=config_during_verify
   * - S6
     - Recovery from a marker error left the abandoned frame's votes in the accumulators and its positions in the histograms, so the next frame started on top of them and could show false peaks and periods.
     - medium
     - On a marker error the queues are flushed, the tiles empty their peak lists and trackers and clear their accumulators, and the verifier clears its histograms if pass two had started. ``edge_ready`` stays low meanwhile.
     - test=markers, test=reset_core
     - passed: test=markers, test=reset_core
   * - S7
     - At one-pixel position bins (``pos_shift`` 0) a thin edge tilted by t from the nearest axis gives one hit per step of its major axis, so its hits lie 1/cos(t) bins apart (1.15 at 30 degrees, 1.41 at 45) and leave empty bins inside every dark module. R falls below the threshold at lag 1 and is back above it at lag 2 (30 degrees, 9.3/16 against 8/16) or lag 3 (45 degrees, 9.4/16). A 14 x 14 symbol with 6 px modules reads as 16 x 48 or 120 x 120, and 16 x 16 and 24 x 24 with 10 px modules read as 144 x 144.
     - high
     - Every crossing of the fall threshold must also move R by a swing (plan, section Autocorrelation and period), so that the ripple neither ends a peak region nor starts one. The first search's swing is 3/16 of R(0). When its p0 lies under lag 32, has no multiple and R is under the threshold at 2 p0 + 2 too, a second search with a swing of R(0) / 4 is made, and its first peak stands with a multiple of its own or at twice p0 or beyond; where R(1) lies above twice the narrow swing its later peaks are tried in turn and the first with a multiple stands. A peak at p0 of 5 or more is read as the centroid of R - thr + 1 over a window of 3/8 of p0 either side, not at its largest R, because the comb of the hits splits each peak of R and puts its largest R up to a bin from the true lag; a p0 of 4 or less, whose peaks are one or two lags wide, is read at its largest R with the period held at 2 bins or more (plan, section Refinement through multiples). Three attempts missed before the single swing of 3/16: a reset ``fall_frac`` of 5, 6 or 7 sizes these cases but each loses thin symbols that 8 sizes right, and 9 or 10 is worse, because the shoulder's revival reaches the true peak's height. Two-bin sums at every position shift remove periods of 2 and 3 bins. Two-bin sums at one-pixel bins alone size all four cases and 178 of 225 thin symbols against 148, but the review of the sums below shows untilted symbols with modules under 2 px losing their size (row T1), so they are not in the RTL. The single swing of 3/16 sized the second review's case 2 (the 10 x 10 symbol at 45 degrees drawn on the pixel lattice) at 26 of its 64 quarter-pixel placements, and three attempts missed before the second search: a single swing of R(0) / 4 lost clean short periods of low contrast (the 40 x 40 symbol with 1.75 px modules at 5 degrees), a second search whose peak needs a multiple left 41 of 256 placements of the model's drawing wrong, and the second search without the look at 2 p0 + 2 lost a 22 x 22 symbol with 1.95 px modules at 61 degrees. Windows of a quarter of p0 either side missed the top of flat peaks (18 x 18 with 6 px modules at 45 degrees), and two ripple symbols needed the wide search's later peaks. Centroids at every p0, with later peaks wherever R(1) reached R(0) / 4 (release 1.5), sized wrong clean symbols with periods of 2 to 4 bins that the largest-lag rule sized right: 66 of the untilted family and 30 of the 2 px family below.
     - tests/unit (test_r2_thin_thirty_degree_sizes, test_diagonal_at_reset_fall_fraction, test_thin_diagonal_10x10_sizes, test_thin_lattice_review_case_as_given, test_thin_lattice_sizes_at_every_quarter_pixel, test_thin_drawing_sizes_at_every_eighth_pixel, test_review_sides_find_the_true_period, test_look_past_the_window_keeps_a_short_period, test_thin_22x22_sizes_through_the_look, test_short_periods.py with the twelve short-period symbols of the table in tests/cases/short_period_drawing.py and its two families, test_thin_symbols.py with the thin set of 308 square symbols under 336 px at 5 to 10 px modules and 20, 30, 45 and 60 degrees, the ripple and attempt tests, show_ripple.py, size_sweep.py, swing_sample.py, thin_set.py, short_periods.py), test=periods (eight lattice placements, the 22 x 22 symbol with 1.95 px modules at 61 degrees, ten split-peak symbols, two ripple symbols and one wide-peak symbol of the thin set, the twelve short-period symbols), verifier_period_tb (thin diagonal, the review's two thin sides, the second search's cases, the gate on R(1), periods of 2 and 3 bins, the ten split-peak sides, three short-period sides), verifier_period_model_tb (14,181 sides against the model, 5,204 of them from the short-period symbols)
     - passed for the four cases, at ``solid_frac`` 11 for the 10 x 10 symbol at 45 degrees at all 64 quarter-pixel placements of case 2 and all 256 eighth-pixel placements of the model's drawing, and for 307 of the 308 symbols of the thin set (release 1.4: 274). Open: 10 x 10 with 5 px modules at 45 degrees, whose dashed sides hold 16 hits each and pass no accumulator floor, so no dashed line and no period (a strict expected failure); the thin diagonal's period reads up to a bin long (328 for 320, a strict expected failure), and some thin symbols sized right read a period up to a bin off (304 for 320 at 12 x 12 with 10 px modules at 60 degrees). size_sweep.py at 5 to 10 px modules and tilts of 20, 30, 45 and 60 degrees with ``solid_frac`` 11 sizes 546 of 576 symbols (release 1.4: 535, none lost), and the untilted and slightly tilted sets keep their sizes. Of the short-period families, one hit a pixel of length at the reset configuration, the untilted family (4.0 to 5.0 px modules at ``pos_shift`` 2, every square size, at 0, 90, 180 and 270 degrees) has 392 of 1,056 sized right and the 2 px family (``pos_shift`` 0, every square size, 0 to 89 degrees) 1,489 of 2,160; the largest-lag rule sized 383 and 1,480, and none of those is lost. The other 664 and 671 symbols of the two families are sized wrong and remain a failure of the requirement; ``short_periods.py --wrong`` lists them. On swing_sample.py's 16,000 symbols from seed 1000 the rule sizes 12,553 right, 115 more than the largest-lag rule and none fewer. The rule was chosen on the thin set, the review's case, the two families and these samples, so they are not a fair judge of it; the bound on R(1) in particular lies 0.02 of R(0) from the nearest side of each kind.
   * - S8
     - A thin arm at 45 degrees holds 0.71 edges per position bin (run x 16 / length = 11.4), under the reset ``solid_frac`` of 12, so no L is found at the reset configuration.
     - medium
     - None yet. A reset ``solid_frac`` of 11 (16 x cos 45 degrees = 11.3) leaves every candidate of the three case sets unchanged, but it changes a register's reset value after RTL freeze and was not carried through the levels.
     - tests/unit (test_diagonal_sizes_at_reset)
     - open: strict expected failure in tests/unit

Parts checked and found sound
=============================

These parts were worked through and showed no fault:

* The accumulator mapping (bank, word and byte).
* The 9-bin vote schedule of 3 cycles.
* The forwarding of back-to-back votes.
* The scan's bank schedule with the ring read-ahead.
* The wrap mirror (0, 255 - d) with reversed words and bytes.
* The plateau rule across tiles and across the wrap.
* The clears of 128 and 256 cycles.
* The tile and verifier utilization of 54% and 52%.
* The pin density on the tile edges.
* The SRAM read-modify-write path.
* The ring latency.
* The top port budgets of 400 ps, 550 ps and 2.5 ns.
* Scan shift at 100 MHz.

The kit does not give the SRAMs' behaviour when a read meets a write to the same word.
The tile therefore forwards on the word address byte by byte, and the memory model returns X for the bytes written in the same cycle, so any use of those bytes shows in simulation.


Review of the two-bin sums
==========================

The fourth attempt at S7 correlates the two-bin sums s[n] = min(h[n-1] + h[n], 255), with h[-1] = 0, in place of h[n] at ``pos_shift`` 0.
Because it changes the method, it was reviewed on its own, against the model with and without the sums on the same histograms.
Rows T1 and T2 are the reason that the sums are not in the RTL.

.. list-table:: Review of the two-bin sums
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - Untilted symbols and small tilts with modules under 2 px lose a right size. A 64 x 64 symbol with 1.75 px modules at 0 degrees sizes 64 x 64 on the bins and 12 x 12 on the sums. The dashed side 1,1,0,1,1,0,0 (period 3.5 bins) sums to 1,2,1,1,2,1,0, which keeps R above R(0) x 8 / 16 up to lag 19. Of 60 frames with 1, 1.25 and 1.75 px modules and 24 to 144 modules, 20 went from right to wrong or no size and none gained.
     - high
     - Apply the sums only where a tilted thin edge can leave holes, gated on the dashed side's angle bin, with the gate chosen on frames outside the tuning set, these included.
     - a model unit test expecting 64 x 64 for the case above
   * - T2
     - Thick edges at small modules lose a right size. A 44 x 44 symbol with 2 px modules at 30 degrees and edges 2 px thick sizes 44 x 44 on the bins and 12 x 36 on the sums. Of 210 frames with thick edges, 4 went from right to wrong and none gained.
     - medium
     - The gate of T1 removes the small tilts. The cases at 30 and 45 degrees need a test for empty bins inside the dark runs, or an accepted miss.
     - 210 frames with edges 2 and 3 px thick
   * - T3
     - Saturation at 255 flattens R. Dark bins of 200 and light bins of 40 with a period of 10 give no period on the saturated sums.
     - low
     - A sum saturates only when more than 127 matched edges fall in one one-pixel bin, which needs a ``dist_shift`` of 6 or 7. The interface would have to state this limit.
     - a direct histogram unit test
   * - T4
     - A floor under the dashed side doubles the period. Dark bins of 4 and light bins of 1 over 14 periods give a period of 10 on the bins and 20 on the sums, which halves the module count.
     - low
     - The gate of T1 limits the exposure. Frames with data modules inside the dashed side's band are needed first.
     - a direct histogram unit test
   * - T5
     - Three RTL mutants of the sums (no saturation, saturation to 8'h7F, and the sample after bin 511 not held at zero) pass the verifier's unit bench, which has no side with a sum above 255 or hits in bin 511.
     - medium
     - Directed frames at ``pos_shift`` 0 with bins of 200 and 40 and with hits in bin 511, and ``pos_shift`` 0 and 1 drawn more often.
     - the verifier's unit bench
   * - T6
     - Five model mutants of the sums pass tests/unit, because the tests use their own copies of the sums.
     - medium
     - Unit tests on the model's own sums, covering saturation and the first and last bins.
     - tests/unit
   * - T7
     - The change adds a 3-bit input to the hardened verifier after RTL freeze.
     - medium
     - Decode ``pos_shift`` = 0 in the top and send one bit, and lay out and sign off the verifier and the top again.
     - the verifier's and the top's sign-off runs
   * - T8
     - This one does not come from the sums. Refinement through multiples goes on past the end of a short dashed side, where R is zero, and the first largest R then falls at the lowest lag. A period of 8 over 5 periods gives 7.5, and a period of 6 over 5 periods gives 5.06, on the bins and on the sums alike. It was not shown in a frame.
     - low
     - Stop the refinement where R in the window falls below the threshold.
     - a direct histogram unit test

The review found the sums sound where they were meant to act. The RTL's sample timing matches the model, including the first sample and the zero after bin 511, and a dashed side still takes 5 rounds of 521 cycles. On 476 frames at 17 angles that the sums were not tuned on, 50 sizes were gained and none lost, and on another 500 frames at 0, 90 and small tilts, whose grid missed the 1.25 and 1.75 px modules of T1, the sizes were the same both ways. The 225 thin symbols that first supported the sums had been used to choose them, so they were not a fair judge.


Review of the suppression ECO
=============================

The ECO that widens the peak suppression to plus or minus two distance bins was read against the specification's ECO section and the plan by working cases through its RTL, its patch and its record.
The RTL, the ring schedule, the outline, the pins and the SRAMs held.
The rows name what the checks and the record missed.

.. list-table:: Review of the suppression ECO
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - E1
     - No frame needs the bytes held two bins across a word edge. A mutant that zeroes the count two bins ahead of word position 7 passed every run with ``+expect=s2``, and one that drops the held byte two bins behind word position 0 failed only on one random synthetic frame.
     - medium
     - A directed frame in which a count at word position 7 loses to a higher count two bins ahead in the next word, and a count at word position 0 loses to an equal count two bins behind in the previous word (tiles 0, 1 and 3).
     - test=frames with ``+expect=s2`` (frame held_bytes), and the two mutants
     - fixed: both mutants fail on frame held_bytes
   * - E2
     - No run with ``+expect=s2`` puts three peaks in one word, since the synthetic clusters lie 2 bins apart and merge under the wider window. Mutants that drop the third of three peaks in a word, or reverse the peak sort's order on equal counts, passed.
     - medium
     - A directed frame with three peaks in one word at distances 120, 123 and 126, with tied and ranked counts.
     - test=frames with ``+expect=s2`` (frame three_peaks_in_word), and the two mutants
     - fixed: both mutants fail on frame three_peaks_in_word
   * - E3
     - The changed-instance figure counted added, removed and resized cells only, so the 22 cells that legalization moved were left out. Kept cells with a pin on a new net were not counted either (1,128 in the first ECO).
     - medium
     - Moved cells now count (1,212 cells, 3.15% of the tightened ECO). Kept cells with a pin on a new net are given beside the figure (840). Counted with them the change reaches 5.34%, so the record states both readings.
     - goals and frozen in the ECO's sign-off run, the ECO record
     - fixed in the goal and the record
   * - E4
     - The frozen exceptions covered 30,641 of the tile's 38,446 cells by pattern, every input buffer among them, so a rebuild that moved other cells would still have passed.
     - low
     - The exceptions name each of the 279 removed and moved cells as the frozen check lists them, and no memory, port or pin.
     - frozen in the ECO's sign-off run
     - fixed
   * - E5
     - The reason of the inserted scan ports had been replaced by the frozen table's reason.
     - low
     - The scan ports' reason is restored.
     - reading the ECO's sign-off configuration
     - fixed
   * - E6
     - The record said that removing the fourth peak group changed the inversion of the scan chains. Only chain 0's length changed (3,664 to 3,654 flops), and the parity of each chain's inverting stages stayed.
     - low
     - The record is corrected.
     - scan shift on the ECO tile and on the top with it
     - fixed

The fourth peak group is not needed at two bins. Peaks within two bins of each other in one column exclude each other, so of the eight counts of a word each group of neighbours (positions 0 to 2, 3 to 5, and 6 and 7) holds at most one peak.
The tracker and the verifier see fewer doubled peaks, and in the model no frame of the case sets loses a finder L at two bins.


Review of the hold budgets, clock alignment and spare cells
===========================================================

Release 1.1 changes the hold repair margins per estimate, gives the partitions minimum outside delays, builds the top's clock tree with a lead and aligns each partition by delay stages, and adds spare cell groups to every level.
These changes were read against the specification and the plan (sections Hold budgets and margins, and Spare cells) and the integration guide (sections Spare cells and Partition budgets).
The budgets were recomputed at SS and FF in both modes, and the cases were worked through the constraints, the flow scripts and the scan and count checks.
The built top of run 57 (its placement, alignment and final logs, and its flat timing, which meets setup by +5.4 ps at SS as the plan records) was read where a figure had to be checked.
The top, the frozen tile and the ECO tile rebuilt from the same scripts during the review were read too, with read-only probes that list cells and time the flat design at FF. These builds have no run number.

.. list-table:: Review of the hold budgets, clock alignment and spare cells
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - H1
     - The verifier ends 19.7 ps ahead of its boundary registers at FF in run 57 and 14.5 ps ahead in the top rebuilt from the same scripts during the review (final stage, ``balance: ff u_verifier``), against the 10 ps on which the output budget of -10 ps and the integration guide rely. The alignment leaves any partition between 6 ps below the target of -18 ps and one stage above that, and the routed clock wires then close the gap by 7 to 15 ps by the plan's own figures, so a routed gap anywhere from -17 ps to +3 ps passes. The verifier took no stage in either build (-23.6 and -23.4 ps on the placement's estimate), and its gap closed by 3.9 ps in run 57 and 8.9 ps in the rebuild. Recomputed with the gap of run 57, the top needs a verifier output held 5.9 ps hold + 8 ps uncertainty + 19.7 ps - 5 ps path = 28.6 ps after the verifier's clock, and 23.4 ps with the rebuild's gap, while the budget holds it only 10 + 8 = 18 ps. No path fails today, because every register-driven output changes over 40 ps after the clock (flat hold at FF +5.9 ps in run 57).
     - medium
     - A target for each partition from its own routed closure (about -8 ps for the verifier), or an output budget of -25 ps for the verifier with the integration guide changed to match. The closure of 7 to 12 ps in the alignment script's comment and 7 to 15 ps in the plan both need the measured figures.
     - flat timing at FF in both modes, and the final stage's balance lines of the next top build
     - fixed: each partition has its own target on the placement's estimate (tiles -15 ps, verifier -7 ps) from the routed closure measured in run 64 and the tops before it, and the plan gives the measured closures. The final stage now judges a partition behind its boundary registers by its earliest input change against its minimum input delay (row H2). In run 72 the verifier ends 7.5 ps and the tiles 5.9 to 13.1 ps behind their boundary registers at FF, none ahead, their inputs change 41.9 ps or more after their clock against the 33 ps that the tile's budget and allowance ask (by the final stage's measure, which row H10 finds 11.7 to 16.8 ps later than the partitions' constraints count), and flat hold at FF holds in both modes (+5.1 ps). The routed closure moved from 11.7 to 27.6 ps at the tiles between runs 70 and 72, which the plan records as untraced
   * - H2
     - The balance check only prints. In run 57 the alignment stage's report read ``balance: MISS ... up to 23.6 ps ..., limit 15.0 ps`` and the final stage's ``MISS ... up to 19.7 ps``, and the flow went on to GDS. The rebuilt top's alignment stage reported a miss of 23.4 ps and went on in the same way. The limit of 15 ps is also looser than the 10 ps on which the budgets rely. The partition budgets rest on this balance, so a top that breaks it is handed off without a failure.
     - medium
     - The final stage must stop when ``report_block_balance`` finds a gap over ``TOP_BLOCK_BALANCE``, and the check must be seen to fail once on a bad case (run 57's database is one).
     - the top's final stage on run 57's database, which must then fail
     - fixed: the final stage stops, and removes its database, when a partition stands more than ``TOP_BLOCK_BALANCE`` (now 10 ps, the skew on which the output budget rests) ahead of its boundary registers at FF, or when a partition's earliest input change comes less than 13 ps after its minimum input delay. Run 66, the final stage on run 64's database (verifier 16.5 ps ahead), stopped on the first, since run 57's database is no longer kept, and run 73, run 72's database with a tile budget of 35 ps, on the second. The alignment stage's balance lines on the placement's estimate only print, and its own check is the window below (row H3)
   * - H3
     - The minimum input delays allow 5 ps for the movement of the top's tree between builds, but the alignment accepts any gap from 6 ps below its target up to one stage above that point. The stage is 12 ps in the settings (``TOP_ALIGN_STEP``) and 13.7 to 13.9 ps as built (in run 57 tile 0 went from -54.7 to -13.1 ps with 3 stages, tile 3 from -51.1 to -23.8 ps with 2). In run 57 tile 3 took one stage fewer than the others, so the tiles landed 10.7 ps apart on the placement's estimate and 8.7 to 9.6 ps apart once routed. The top rebuilt from the same scripts during the review moved tile 3 from -7.8 to -2.5 ps at FF, 5.3 ps later, and tile 1 from +1.0 to -4.9 ps. Tile 3 can land up to 13.6 ps later than run 57 within the window, and the routed closure adds its own spread of 8 ps. The earliest change of 34.9 ps was taken at tile 1, and no tile's own figure was recorded, so the margin left at a tile that moves late is not known. In the rebuilt top, flat timing at FF in ``func`` still holds every register-driven partition input by +19.6 ps or more (tile 2, 3.2 ps late, is the worst), so no path fails yet. The loop also never checks for an overshoot above the target, and the plan's window of half a stage (12 ps) is 6 ps in the script.
     - low
     - Derive the allowance from the alignment's window and the closure spread (about 20 ps), or align with a finer stage, and record the earliest change of every tile instance. Check the gap after the last stage against the target on both sides.
     - flat timing at FF with the tile's budget, after a top build that lands a tile at the late edge of the window
     - fixed: after whole BUFx8 stages the last two stages take the buffer, of ten low-threshold buffers, that brings the gap nearest the target, and the stage stops if a partition ends over 3 ps from its target on either side. In run 72 every partition ends within 0.7 ps of its target on the placement's estimate. The final stage prints each partition's earliest input change at FF, and stops where one is under its budget and allowance (row H2): 41.9 to 60.4 ps at the tiles and 51.7 ps at the verifier in run 72, against budgets of 20 and 35 ps
   * - H4
     - The plan's gaps do not match the builds. Its table gives the tiles +12.6 to +18.6 ps at SS, one paragraph says 13 to 19 ps and the next 13 to 34 ps, and the table names no run. Run 57's final stage gives the tiles +11.3 to +31.2 ps and the verifier -38.6 ps at SS, and the top rebuilt from the same scripts gives the tiles -0.5 to +15.6 ps and the verifier -46.4 ps, so the SS gaps swing by up to 25 ps between builds. At FF run 57 gives the verifier -19.7 ps against the table's -9.9 ps. The 20 ps setup margin was derived from the 11 to 14 ps that the flat mean clock moved. Recomputed from run 57's gaps, weighted by the registers of each level, the mean moves about 8 ps, so the margin still covers it there (flat setup +5.4 ps at SS).
     - low
     - Replace the table with the figures of the run that the release uses, name that run, and state the SS range once.
     - reading the plan against the final stage's balance lines
     - fixed: the table names run 58 and its figures, and the SS range is stated once
   * - H5
     - The plan cites the hold comparison as run 47 in a record of hold margins that does not exist, and run 47 in the table of runs is the electrical group of run 45. The record of release 1.1 holds the comparison as runs 51 to 53. The table of runs ends at run 50, without runs 51 to 57, and run 57, which the plan cites for the setup margin, has no record. The global route margins (8, 9 and 8 ps) add 90th percentiles against the extraction (2.9, 3.6 and 1.2 ps) that neither the plan's table nor the record shows, so they cannot be recomputed from the table.
     - low
     - Cite runs 51 to 53 and the record Hold at its causes for release 1.1, add runs 51 to 57 to the table of runs, and add the 90th percentiles to the plan's table.
     - reading the plan, the record and the table of runs
     - fixed: the plan cites runs 51 to 53 and gives the 90th percentiles, and the table of runs holds runs 51 to 58
   * - H6
     - The top's limit of 110 um lets a fix lie up to 107.1 um from its nearest group (run 57), farther than a spare can drive. A ``BUFx2`` or ``INVx2`` has about 3.2 kohm at SS (the slope of its delay against load in the kit's SS view, where the ``BUFx8`` gives the plan's 0.83 kohm). By the plan's slew estimate for the top's wires (section Sizes and margins, r = 15 ohm/um, c = 0.27 fF/um, k = 1.65), it reaches 20 + 205 + 78 = 303 ps over 108 um, against the 224 ps that the top's repairs keep. It keeps 224 ps only up to about 83 um and meets the 320 ps limit only up to about 113 um, which a route that turns once exceeds. A metal-only fix has no repeater but another spare.
     - low
     - Set the top's limit from what a spare can drive (about 80 um) and add spread groups to meet it, or give the top's groups a stronger buffer.
     - the top's placement line ``spares: ... farthest core point`` against a limit derived from the drive
     - fixed: the top's limit is 80 um, from what a spare BUFx2 drives within the 224 ps that the repairs keep (about 83 um), and 14 groups (3 at units, 11 spread) place every free core point within 73.4 um of a group after legalizing (run 72)
   * - H7
     - The ECO's route stage clears ``dont_touch`` on every instance and on every wired net after its own repair, the spares and their tie nets included, and then runs the routed repair. On the ECO database built from the tile with spares, that repair gave the spares' inputs ties of their own (``Tie cells held too many pins or too much wire: added 911``). Read from the two databases, the ECO tile holds 1,080 cells named ``spare_*`` against the frozen tile's 380 (200 more ``TIEHIx1`` and 500 more ``TIELOx1``), none of its 1,040 spares other than flops keeps ``dont_touch``, none of the 40 tie nets does, and 84 and 85 spares were moved in the two ECO builds made during the review. The integration guide promises 380 spares a tile, each group on two ties, and spares that a repair leaves alone, and the tile that ships is the ECO tile.
     - high
     - Clear only the ``dont_touch`` that the ECO's route stage set itself, so that the spares and their tie nets keep theirs through the routed repair. Count the spares on the ECO tile as the placement stage does.
     - a count of ``spare_*`` cells and their ``dont_touch`` on the ECO's final database, and the ECO's sign-off run
     - fixed: the route stage releases only the cells and nets that it held itself; the ECO tile of run 58 holds the frozen tile's 380 spares and adds 1,069 cells against 1,771
   * - H8
     - The ECO's sign-off configuration does not follow the tile of release 1.1. Its port table keeps ``input_ns = [0.0, 0.7]``, while the tile's constraints now set a minimum input delay of 20 ps, and the sign-off takes the constraint's minimum only at or below the table's first figure. Its frozen exceptions name the cells of the earlier tile. On the later of the two ECO databases built at release 1.1, 406 removed or moved cells fall outside them (85 of them spares), and 21 of the 279 names match no cell of the frozen tile. By the goal's own formula that ECO changes 1,767 added + 256 removed + 167 resized + 366 moved = 2,556 cells, 6.6% of 38,446, against the specification's 5% (the earlier build 2,543). Without the spare ties and moves of H7 it is 1,771 cells (4.6%).
     - high
     - Give the ECO's port table the tile's minimum of 20 ps, fix H7, and name the exceptions again from the frozen check on the rebuilt ECO. If the count stays over 5%, the ECO must start from the release 1.0 tile, whose scripts it was frozen with.
     - the ECO's sign-off run (frozen, goals and timing ports)
     - fixed: the port table takes 20 ps, ``scripts/eco/frozen_except.py`` names the 256 removed and 81 moved cells, and the frozen check passes with 4.14% changed of 38,025 cells (run 58)
   * - H9
     - The integration guide says that each partition gives 700 ps of outside delay to every input and output in ``func`` and that every partition port is registered inside its partition. The verifier's line table read passes the verifier without a register, and its constraints give ``sts_line_addr`` and ``sts_line_data`` 350 ps each. An integrator who budgets from the guide gives each side of the read 700 ps where it has 350 ps, and the read then cannot close in one cycle.
     - low
     - State the line table read and its 350 ps in the guide's partition budgets.
     - reading the guide against the verifier's constraints
     - fixed: the guide gives the line table read and its 350 ps

These parts were worked through and found sound:

* The sign of every minimum delay. An input delay of +20 ps (tile) or +35 ps (verifier) lets the input change no earlier than that after the partition's mean clock, and an output delay of -10 ps asks the output to hold 10 ps after it. Both constraint files match the plan and the integration guide, with 0 ps on the tile index, the scan ports and the line table's data. ``rst_n`` comes from the top's reset synchronizer and ``res_ready`` from a register of the result queue, so both are register-driven as their budgets assume.
* The input budgets at SS. With the tiles 31 ps late at SS in run 57, the top's paths into the tiles still hold by +45.3 ps or more in flat timing, because the top's clock to output doubles at SS. At FF the worst crossing is a tile output into a ring link register (+15.5 ps).
* The margin arithmetic. 4.1, 5.0 and 5.6 ps round up to 5, 5 and 6 ps, and 5 + 2.9, 5 + 3.6 and 6 + 1.2 ps round up to 8, 9 and 8 ps. The Makefile passes each margin to the stage that reads its estimate, every repair takes ``LAYOUT_HOLD_OPTIONS``, and each stage key holds the margin it reads.
* The lead views. The copies lengthen both clock tree arcs of each view by the lead and stop on any other count, and only the tree stage reads them, so the alignment measures against the true views. A partition that the tree leaves late stops the alignment stage with an error.
* The sign-off's port tables of the tile and the verifier. Their minimums of 20 ps and 35 ps bound the constraints' minimums from above, as the sign-off reads them, and the line table's entry matches its 350 ps.
* The spare groups. A group holds 19 cells, the ties hold 11 and 29 pins, the flops and the clock gate take ``clk`` from a leaf, and every spare but the flops is ``dont_touch``. The scan checks count an unused spare flop apart and count a connected one as a scan flop that must be on a chain, and the cell counts keep spares apart from hold buffers. The integration guide's queries find one group without its neighbours (``spare_grid1_*`` does not match ``grid10``), and the ECO's patch keeps cells with open outputs, so the spares survive it. The shares of 1.02%, 1.01% and 1.05% follow from the counts. The frozen tile rebuilt during the review holds 380 spares at 1.02%, and all 340 spares other than flops and all 40 tie nets keep ``dont_touch``.


Review of the alignment trim, the final stage's check and the x4 flops
======================================================================

Release 1.1's late changes give each partition its own alignment target with a trim of the last two stages, stop the top's final stage on a partition too far ahead or on inputs that change too soon, raise the top's setup margin to 45 ps, spread 14 spare groups at the top within 80 um, and keep the SDFHx4 out of the partitions' repairs.
These changes were read against the specification, the plan (sections Hold budgets and margins, Spare cells and Release 1.1), the integration guide (section Partition budgets), rows H1 to H9 above and the run records of runs 66 to 78.
The layouts, logs and sign-off reports of the second recording build (runs 74 to 78, commit ``bb1b129``) were read where a figure had to be checked.
Three read-only probes ran on that build with two threads: flat timing at FF in ``func`` with the paths through each partition's earliest input, the top's aligned database of run 77 with each of the ten trim cells tried in memory on the last two stages of ``u_verifier`` and ``u_tile3``, and the distance from every free core point of the top's placement to its nearest spare group.
No layout was built again.

.. list-table:: Review of the alignment trim, the final stage's check and the x4 flops
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - H10
     - The final stage's input check does not measure what the partitions' constraints assume. It counts the change from the partition pin's early clock arrival plus the view's ``min_clock_tree_path``. The tile's sign-off launches its inputs 20 ps after the early clock at the reference register that ``at_mean_arrival`` picks (127.2 ps inside the pin at FF in run 74), and captures on the late clock, so the top must be read from the pin's late arrival less the common-path credit. At tile 1 in run 77 the pin's clock arrives at 188.4 ps early and 213.1 ps late with 8.4 ps of credit, and the view gives 122.8 ps where the reference register has 127.5 ps. The effective input delay is the budget plus the flat hold slack less the tile's own slack at the same end. At ``ctl_clear`` that is 20 + 19.6 - 14.6 = 25.1 ps, where the check reads 41.9 ps. The check overstates the change by 16.7, 16.8, 15.2 and 12.4 ps at tiles 0 to 3 (``cfg_gap[2]`` 30.7 against 47.4 ps, ``cfg_pos_shift[0]`` 32.9 against 48.1 ps, ``ring_prev_in_data[4]`` 48.0 against 60.4 ps) and by 11.7 ps at the verifier (``cfg_cy[11]`` 40.0 against 51.7 ps). Its allowance takes off only 8 ps for this, so at its limit of 33 ps tiles 0 to 2 may change up to 3.8 ps sooner than the 20 ps with which the tile was signed off, and the tile's own input hold is as thin as +4.4 ps (``ring_prev_in_data[51]``). So run 77 keeps 5.1 ps over the budget at tile 1's ``ctl_clear`` and 5.0 ps at the verifier's ``cfg_cy[11]``, where the check's figures stand 21.9 and 16.7 ps over them. The other tile inputs among the ten worst flat hold crossings keep 8.8 ps or more. No path fails, and flat hold at FF is +5.1 ps.
     - medium
     - Measure the change as the budgets do, from the pin's late arrival less the common-path credit, plus the early latency of the partition's reference register. The derivation of the 20 ps and 35 ps in the plan (section Partition budgets) uses the same measure, so its 8 ps of reconvergence credit must be replaced by the measured difference, and the allowance derived again.
     - the final stage on run 77's database, which must read about 25 ps at tile 1, and a bad case that must stop it
     - fixed: each partition's build writes the register that its constraints take as reference and that register's early latency at FF against the clock slew, and the final stage counts the change from it, on the pin's late clock less the timer's credit for the launching register, with an allowance of 5 ps for the tree's movement alone. On release 1.1's top (run 77's layout) it reads 26.0, 21.1, 28.4 and 39.9 ps at tiles 0 to 3 and 35.5 ps at the verifier, and a flat timing probe gives the same measure within 0.7 ps. At ``ctl_clear`` that is 21.1 ps, not the 25.1 ps above, since the budget plus the flat slack less the tile's own slack also counts how much slower the tile's own path and hold time are behind the top's real edges than in the tile's sign-off (about 4 ps). On release 1.1's top the derivation gives budgets of 15 ps and 30 ps, under the constraints' 20 ps and 35 ps, and the stage stops there at tile 1 and the verifier (run 97); with 15 and 30 ps it passes (run 95), and with a tile budget of 35 ps it stops at all four tiles (run 96). Release 1.2's routed trim keeps every partition 0 to 4 ps ahead of its boundary registers at FF, and its top reads 29.6 ps at tile 1 and 45.3 ps at the verifier (run 93), which allow 20 ps and 40 ps, so the constraints' budgets stand
   * - H11
     - A partition that the tree leaves between 3 and 6.8 ps before its target stops the alignment stage. It takes no whole stage, because the loop stops within half a stage, so there is nothing to trim, and the window of 3 ps then fails. Adding a stage cannot mend it. The fastest of the ten cells, as the last stage of ``u_tile3`` in run 77, still adds about 9 ps at FF (BUFx12f and BUFx6f, 4.4 ps less than a BUFx8), so a verifier left at -11 ps against its target of -7 ps would end about 5 ps late with one stage. A partition that takes a single whole stage and lands 6.5 to 6.8 ps short of its target stops the stage too, since the slowest cell adds 3.5 ps as a tile's last stage where 3.8 ps are needed. The stage stops with an error, so no wrong top is handed off. No build has shown it, since run 77's tree left the tiles 54 to 58 ps and the verifier 25 ps before their targets.
     - low
     - Make the tree stage stop, or lengthen its lead, when a partition stands less than a whole stage before its alignment target, since the alignment can only add delay.
     - the tree stage's balance lines of each top build
     - fixed: the alignment stage stops before any stage where a partition stands less than one and a half stages (20.4 ps) before its target, so that it takes at least two stages, which the trim and the routed trim need. Run 91 is the stage on run 90's tree with the verifier's target at -50 ps, and it stopped on the verifier 4.4 ps before its target. Every build since run 86 left each partition 41 ps or more before its target
   * - H12
     - The window is checked before ``detailed_placement``, which legalizes the new stages, and nothing checks it after. In run 77 the gaps moved by up to 0.9 ps there (``u_tile0`` from -14.7 to -13.8 ps, ``u_verifier`` from -6.9 to -6.2 ps), so a partition that ended 2.5 ps from its target can leave the window unnoticed. The 0.7 ps that row H3 gives for run 72 comes from the lines before legalizing.
     - low
     - Check the window on the gaps after ``detailed_placement``, as the balance lines that close the stage print them.
     - the alignment stage's last balance lines
     - fixed: the stage checks the window again on the gaps after ``detailed_placement`` and stops outside it. Legalizing moved the gaps by 0.3 to 1.2 ps in run 93. Run 92 is the stage on run 90's tree with a window of 0.6 ps, which every partition met before legalizing, and it stopped on ``u_tile1`` at +0.7 ps once legalized
   * - H13
     - The top's spare limit of 80 um comes from the wire length that a spare BUFx2 can drive (about 83 um, row H6), but the placement measures the straight-line distance to the nearest group's centre. A route runs along the axes. In run 77's placement the point (160.1, 252.3) um lies 66.3 um from its nearest group in a straight line, well inside the limit, but 93.2 um along the axes from each of its two nearest groups (``grid7`` and ``grid3``). Of the 24,046 free core points on the report's 1 um grid, 591 lie more than 83 um from every group along the axes (group centres taken from the cells' placed origins, within about 1 um). By the plan's slew estimate (section Sizes and margins, as in row H6) a BUFx2 reaches about 255 ps over 93 um, against the 224 ps that the top's repairs keep and under the limit of 320 ps.
     - low
     - Measure the distance along the axes in ``spare_distances`` and in the spreading of the groups, and add groups until every free core point lies within 80 um of one.
     - the top's placement line ``spares: ... farthest core point``, measured along the axes
     - fixed: ``spare_distance`` measures along the axes where ``SPARE_METRIC`` is ``axes``, as at the top, both in the spreading of the groups and in the report. Spread so, 14 groups reach 79.0 um, 16 reach 78.0 um and 17 reach 65.0 um of every free core point on run 84's placement, and the top places 17, whose legalized reach is 64.0 um along the axes (run 85 and later). Run 94 is the report on run 93's placement with a limit of 50 um, which stopped at 64.0 um, and with the limit of 80 um, which passed. The partitions keep the straight line, since their limits of 25 and 30 um lie far inside a spare's drive
   * - H14
     - The records give three counts of the tile's x4 flops made x3. The global route log of run 74 reads ``flops: 84 SDFHx4 made SDFHx3 ahead of global route``, as the commit and the record of run 72 say. The comment in ``flow/settings.mk`` and the closing record's causes give 79, and the plan (section Workload power of release 1.1) gives 74. The comment in ``flow/top/top.mk`` says that 14 groups lie within 71.4 um of every free core point before legalizing, where run 77's placement log reads 73.4 um.
     - low
     - Give 84 and 73.4 um, each with its run.
     - reading the plan, the records and the settings against the logs of runs 74 and 77
     - fixed: the plan, the closing record and the settings' comments give 84 (runs 72 and 74) and 73.4 um (run 77)

These parts were worked through and found sound:

* The trim's slews and skew. Each of the ten cells as the last stage keeps the clock slew at the partition pin between 7.2 and 15.6 ps at FF on the estimate, and the routed BUFx4 at ``u_tile0`` drives its pin at 14.1 ps. The top's sign-off passes its slew and skew checks (run 77).
* The trim's reach. As the last stage the ten cells span 7.9 ps at ``u_tile3`` and 8.4 ps at ``u_verifier``, so two stages cover the half stage on either side less the window. With one whole stage the verifier just reaches the early edge, since its last stage as a BUFx4 adds 3.84 ps against the 3.8 ps needed, while at a tile the BUFx4 adds 3.5 ps (row H11). Note that the trim chooses at FF alone, and a slow cell moves the SS gap about twice as far as the FF gap (BUFx4 as ``u_tile3``'s last stage gives +4.1 ps at FF and +9.9 ps at SS against a BUFx12).
* The cost of a partition behind its boundary registers. At SS the tiles stand 30.7 to 47.4 ps behind in run 77, and the worst flat setup across a partition pin is still +95.8 ps (a ring output of ``u_tile0`` into its link register). The top's own timing reads the partitions' views with their real clocks, so its repairs see the lateness.
* The setup margin. Weighted by clock sinks (7,367 in each tile, 10,448 in the verifier and 4,950 at the top), run 77's SS gaps put the flat mean 28.6 ps late, as the plan's 29 ps for run 72, inside the 45 ps margin, and flat setup at SS is +17.1 ps.
* The x4 swap. The SDFHx3 is 1.458 um wide against 1.674 um and keeps its origin, so every cell stays legal. The global route's repair takes the tile from -73.1 ps to met, and the tile passes sign-off with hold +3.9 ps (run 74). The tile, the verifier and the ECO tile hold no SDFHx4, and the top keeps 7, which no change bars, since it is no partition.
* The ECO's frozen list. The check allows 286 changes, the 256 removed and 30 moved cells, and passes, and 1,128 added, 256 removed, 0 resized and 30 moved cells give 3.72% of 38,053 (run 76).
* The run records. The final stage's gaps and input changes in the plan are run 77's, and the chip's hold buffers add up to 1,912 (4 x 150 + 402 + 910). The workload power of every level and the ECO's figures match the sign-off reports.
* The ahead side of the final stage. It reads no partition ahead of its boundary registers at FF in run 77, and it stopped run 66 on a verifier 16.5 ps ahead.


Review of release 1.2's correlation, alignment, margins and budgets
===================================================================

Release 1.2 extracts the routed top as the sign-off does and repairs again on that extraction, derives the top's margins from it, aligns the partitions by LVT stages and a routed trim of their threshold flavours, counts the partitions' input change as their constraints count it, hands off resolved partition budgets, and places 17 spare groups at the top measured along the axes.
These changes (commits ``9f5d317`` to ``d10ead0``) were read against the specification, the plan (sections Hold budgets and margins, Partition budgets, Clock alignment of the partitions and Spare cells), the integration guide (sections on the partition budgets), rows H10 to H14 above and the records of runs 84 to 97.
The layouts and logs of run 93 and its sign-off timing run (slack group) were read, and run 87's correlation tables were compared again with run 87's sign-off reports.
Three read-only probes ran on run 93's top with two threads: every stage of each partition set to SLVT, LVT and RVT in turn on the routed stage's extraction, the hold slack at the partitions' inputs at SS and FF on the final extraction, and the top's functional constraints written before and after the second read.
No layout was built again, and the recording build of the same commit had not reached the top.

.. list-table:: Review of release 1.2's correlation, alignment, margins and budgets
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - H15
     - The routed trim can move a tile only 3.4 to 4.2 ps earlier, and the tiles' target leaves no room for that. In run 93 the tiles' routed gaps at FF with LVT stages are +2.2, +2.0, +1.3 and +0.3 ps, all above the window of -4 to 0 ps, so every tile takes SLVT on all four stages. With every stage SLVT they reach -2.0, -2.2, -2.6 and -3.1 ps, which is the earliest the trim can go. A tile whose LVT gap lands 2.0 ps (tile 0) to 3.1 ps (tile 3) later than in run 93 cannot enter the window, and the plan records the tiles' routed gaps moving by up to 5.7 ps between builds of the same scripts (runs 82, 84 and 85). ``trim_alignment`` then only prints ``ends ... outside the window`` and the routed stage saves its database. Nothing checks the late side before the final stage, which stops only when the input change falls under its least. Tile 1 reads 29.6 ps against its least of 25 ps at -2.2 ps, so it passes up to 2.4 ps behind its boundary registers with the window broken, and a later tile 1 stops the build after routing. The plan's sentence that every build ends inside its window does not hold, and the tiles' SS gaps (+0.3 to +10.1 ps) cannot come down further, since the stages are already all SLVT.
     - medium
     - Lower the tiles' target by about 3 ps, so that the routed gap with LVT stages lands inside the window and the trim can move either way. Make the routed stage stop when a partition ends outside its window.
     - the routed stage's trim lines of the next top build, and the routed stage on a database whose window is moved 3 ps earlier, which must stop
     - fixed: the tiles' target is -21 ps, and the routed stage stops where a partition ends outside its window. In run 98 the tiles' routed gaps with LVT stages are -3.1 to -0.1 ps, inside the window, and the trim ends them at -3.9 to -3.5 ps. Run 99 is the routed stage on run 98's global route with the tiles' window moved to -12 to -8 ps, and it stopped on ``u_tile0`` 2.5 ps outside it
   * - H16
     - The margin of the rounds on the sign-off's extraction (3 ps) is said to cover port paths whose budgets count from one reference register for both corners. The data does not show that. In run 87 the worst optimism of the final stage's extraction against the sign-off (+2.3 ps) lies on all 80 compared inputs ``seg_data[*]`` of the verifier, from +2.28 to +2.31 ps, for example ``u_verifier/seg_data[90]`` at 41.34 against 39.03 ps. The chip's port paths differ by at most +1.34 ps (``edge_data[29]`` into ``u_edge_input.skid_record[37]``). In run 93 the same pins read within 0.04 ps of the sign-off (``seg_data[64]`` 30.20 against 30.17 ps), so the cause of the 2.3 ps at the verifier's pins is not known. Those pins take no hold repair before routing (``leave_partition_hold_to_routing``), so an offset there of this size is the one the rounds must cover.
     - low
     - Trace the offset at the verifier's inputs in run 87 (which view or clock slew each timer read there), and state the margin's cause in the plan (section Correlation of the top's timing) and in ``flow/top/top.mk`` from what the comparison shows.
     - ``make correlation-compare`` on release 1.2's top. The correlation folder of the copied build still holds run 87's tables, and its key names run 87's sign-off.
     - open: the plan and ``flow/top/top.mk`` now give the figure as measured on the verifier's inputs and say that its cause was not traced; the margin stays 3 ps, the worst figure rounded up
   * - H17
     - The rounds on the sign-off's extraction repair setup to a margin of 0 ps and run no design repair or antenna check after their own detailed routing, where the router's own repair does both in every round. After the last round ``still short after 3 rounds`` only prints, and the stage saves its database. The plan's setup margin of 15 ps keeps up to 4.4 ps for the flat mean clock coming later than the top's own at SS. So a chip input path that a round repairs to 0 ps would miss flat setup by up to 4.4 ps, and a hold buffer that a round adds on a long top net is not checked for slew or antennas before the sign-off. No build has exercised a round's repair: in run 93 the first round read setup +48.8 ps and hold 3.7 ps and added no cell.
     - low
     - Repair setup in the rounds to the top's margin less the router's extraction's optimism (10 ps), repair the design and check antennas after each round as the router's own repair does, and stop the stage when the rounds end short.
     - a routed stage whose rounds must repair, such as one with the router's own hold margin set to 0 ps
     - fixed: the rounds repair slew and load, repair setup to 5 ps (the flat mean clock's spread, since the router's extraction's part of the top's margin is covered by reading the sign-off's extraction itself), mend antennas after their own routing, and stop the stage when they end short. In run 98 round 1 added 4 cells and took hold from +2.7 to +3.4 ps. Run 100 is the routed stage with a hold margin of 50 ps and no rounds, and it stopped
   * - H18
     - The check added for H11 admits a partition that the tree leaves 20.4 to 20.7 ps before its target. The limit is one and a half stages of 13.6 ps (20.4 ps), but the loop stops adding stages once the gap is within half a stage, and a BUFx8 stage adds 13.7 to 13.9 ps as built (row H3). Such a partition takes one stage and is left 6.5 to 6.8 ps short of its target, where the slowest trim cell adds 3.5 ps (row H11), so the alignment stage stops with the window error that H11 describes. It would also leave the routed trim one stage to work on. No build has shown it, since run 93's tree left the tiles 51.8 to 56.8 ps and the verifier 41.4 ps before their targets.
     - low
     - Require two whole stages, for example a start at least one and a half stages plus 0.5 ps before the target, or count the stages that the loop would insert.
     - the alignment stage's ``align:`` lines of each top build
     - fixed: the stage asks for two whole stages (27.2 ps) before the target. Every build since run 86 left each partition 41 ps or more before its target, and run 91 stops as before
   * - H19
     - The documents do not follow release 1.2 in three places. The plan's section Spare cells still gives the top 3 + 11 = 14 groups, 266 spares (1.23%), 73.4 um in a straight line (run 77) and row H13 as open, while run 93's placement holds 3 + 14 = 17 groups and 323 spares, 1.60% of 20,157 function cells, with the farthest free point 64.0 um from a group along the axes. The table of runs lists the final-stage runs on release 1.1's top as runs 84 to 86, which the plan, the README and their record call runs 95 to 97, and the record still names ``Run 85`` for the run that stopped at all four tiles. Runs 84, 85, 87, 89, 90 and 93, which the plan, the Makefile and the commits cite for release 1.2's top, have no row and no record, so the plan's spread of the flat mean "in runs 86 to 93" names a run that the table gives to the input check. Rows H11 to H13 above still read open, though the changes claim them fixed.
     - low
     - Give the spare table and text the figures of run 93, number the runs once, add rows and a record for release 1.2's top runs, and update rows H11 to H13 with the runs that show them fixed.
     - reading the plan, the table of runs and the records against the logs of run 93
     - fixed: the plan's spare table and text give run 93's figures, runs 84 to 100 are numbered once in the table of runs and in ``runs/release_1_2.rst``, and rows H11 to H13 name their runs

These parts were worked through and found sound:

* The correlation. After the second read of the constraints the routed stage reads hold at FF as +3.7 ps, and run 93's sign-off gives the same +3.7 ps at the same end (``u_tile2/ring_next_out_data[50]`` into ``g_ring[2].u_next_link.out_data[50]``). The verifier's inputs read within 0.04 ps of the sign-off on the final extraction.
* The second read of the constraints. Written before and after it, the functional constraints hold the same 204 input delay lines, a minimum and a maximum for each port and none twice, with the reference pin moved to the register that the extraction gives (``edge_data[0]`` from ``g_ring[0].u_next_link.out_data[32]`` to ``u_distributor.g_queue[3].u_queue.storage[14][12]``). The clocks stay propagated.
* The hold margins. From run 87's tables the router's extraction against the sign-off's extraction gives a 90th percentile of 1.47 ps over the 500 ends under 20 ps, so 3 + 1.5 rounds up to 5 ps. Global route against the router's extraction gives 1.61 ps over 636 ends with the partitions' pins left out, as global route leaves them, so 5 + 1.6 rounds up to 7 ps. Every run 87 figure of the plan's table comes out again from the comparison script.
* Hold at the partitions' pins on routed wires. In run 93 the router's own repair read +4.6 ps before it and added one hold buffer, and the rounds added none. The top's final DEF holds 192 hold buffers. On the final extraction the partitions' inputs hold by +22.0 ps or more at FF (tile 1, ``cfg_dist_shift[1]``) and +57.0 ps or more at SS.
* The trim's limits. Over all-SLVT, all-LVT and all-RVT stages the clock slew at the partitions' pins stays between 11.0 and 31.2 ps at SS, so the limit of 60 ps at TT is not approached. The trim adds at most 19 SLVT cells, one for each stage. The window keeps every partition at most 4 ps ahead at FF, inside the outputs' 10 ps, and run 93 stands at most 3.1 ps ahead at FF and 6.8 ps at SS.
* The input budgets. Run 93's final stage reads 29.6 to 42.4 ps at the tiles and 45.3 ps at the verifier against least figures of 25 and 40 ps. Less 5 ps and rounded down to 5 ps they give 20 and 40 ps, so the constraints' 20 and 35 ps stand. At the late edge of the window tile 1 would read about 27.4 ps, still over its least. The FF reference register of each partition's file is the one that the resolved FF budgets name.
* The setup margin. Weighted by clock sinks, run 93's SS gaps put the flat mean 2.2 ps after the top's own, inside the plan's -0.5 to +4.4 ps, and 5, 4.1 and 4.4 ps each round up to 5 ps.
* The resolved budgets. Each of the twelve files gives every delay a reference pin (1,000 at the tile and 1,574 at the verifier), keeps the port drivers, and names the sign-off's files nowhere but in its generated-by comment, which the budget check skips.
* The spare reach along the axes. The partitions' straight-line limits of 25 and 30 um stand for at most 35.4 and 42.4 um along the axes, far inside the 83 um that a spare ``BUFx2`` drives. The top's groups reach 64.0 um along the axes in run 93.
* The window check after legalizing (row H12). In run 93 legalizing moved the gaps by 0.4 to 1.4 ps, and every partition stayed within 3 ps of its target.


Review of release 1.2's flat timing reference, hand-off constraints and power goal
==================================================================================

Release 1.2's late changes make routed flat timing read the top's hand-off constraints of each mode and corner in place of the top's constraints, write those constraints for each mode at each corner, and set every level's power goal to its release 1.1 figure, with the two tops' misses listed as pending.
These changes (commits ``2244f21`` to ``adbd705``) were read against the specification, the plan (sections Correlation of the top's timing, Clock alignment of the partitions and Release 1.2), the integration guide (the hand-off files), the README, the pending list and the record of runs 101 to 108.
Flat timing ran on run 98's layouts, which the recording build repeats, in both modes at SS and FF with the top's constraints, and the same sessions were run again with the hand-off files, each with two threads.
They give the recording build's figures with the top's constraints (setup +10.8 ps at SS, hold -1.2 ps at FF) and the record's with the hand-off files (+19.5 ps and +3.0 ps).
Read-only probes on the same flat design then listed the worst slack of every port and the worst paths through the scan ports in both readings, and timed the functional mode again with the reference registers that the top's sign-off picks in run 104.
The per-instance power of the top and the ECO top was recomputed from the instance reports of run 104, run 105 and release 1.1's recording build.
The ECO hierarchy's flat timing was read from its logs and was not run again, since its hand-off constraints are the same files byte for byte.

.. list-table:: Review of release 1.2's flat timing reference, hand-off constraints and power goal
   :header-rows: 1
   :widths: 5 29 7 27 25 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - H20
     - At the outputs, the new reading changes the slack by the reconvergence credit between the launching register and the reference register, and not by the move of the mean. ``cand_valid`` at SS in ``func`` reads +10.8 ps with the top's constraints and +51.6 ps with the hand-off file. Its credit grows from 14.8 to 60.1 ps, while the reference register's early clock moves 4.6 ps earlier (537.6 to 533.0 ps). Over all 175 outputs at SS the slack moves by -43.9 ps (``scan_out[6]``, 130.6 to 86.7 ps in setup) to +44.3 ps (``edge_ready``, hold), and at FF by -37.5 to +30.1 ps. The inputs take no credit and move only by the reference's own shift, at most 6.3 ps. A register outside the block shares none of the block's clock tree. Counted from the reference register's midway arrival at SS (571.5 ps, between 533.0 early and 609.9 late) with no credit, ``cand_valid`` meets setup by 30.0 ps, so flat timing reads the worst output 21.6 ps more optimistically than the budget. The plan explains the change only by the flat mean lying -0.5 to +4.4 ps from the top's own. The top's sign-off counts the same way (+68.4 ps at ``cand_valid`` in run 104), so this is no miss on this layout.
     - medium
     - State in the plan (section Flat timing and the top's setup margin) that output budgets carry this credit and give its size on the recording build. Have flat timing also report each output against the reference register's midway arrival without the credit, for example through a virtual clock with that latency, and judge the top's setup margin on that figure.
     - flat timing at SS and FF on the next top build, with the outputs listed in both readings
     - open: the credit comes from the port-budget rule that the sign-off applies to the top too, and flat timing follows it. The plan (section Clock alignment of the partitions) now gives the credit and ``cand_valid``'s 30.0 ps without it, which still meets the budget
   * - H21
     - Both the plan and the comment in ``mk/checks.mk`` say that every port path begins or ends at a register of the top and that no port reaches a partition's register without one. The scan ports do. ``scan_in[9:0]`` and ``scan_out[9:0]`` connect straight to the partitions' chains. ``scan_in[0]`` reaches ``u_tile0/u_issue.capture_data[1]/SI`` through ``input78`` and the tile's ``input2598`` and ``hold4536`` to ``hold4538``, and ``scan_out[0]`` comes from ``u_tile0/u_positions.product_dx_high[15]``. These 20 ports are now timed between a register of the top and a partition's register, which the plan's table of routed gaps puts up to 10.8 ps behind the top's boundary registers at SS and up to 3.9 ps ahead at FF. They still pass. In ``shift`` at FF ``scan_in[0]`` holds by 12.8 ps (8.6 ps with the top's constraints), and at SS by 48.0 ps.
     - low
     - Name the scan ports in the plan and in the comment as the ports whose paths end in a partition. Give their worst slack in both modes, with the reason that the top's reference still serves them.
     - flat timing in ``shift`` at SS and FF, paths from ``scan_in[9:0]`` and to ``scan_out[9:0]``
     - fixed: the plan and the comment in ``mk/checks.mk`` speak of the functional port paths and give the scan ports' direct paths with their 3,000 ps budgets in ``shift``
   * - H22
     - The plan says that the hand-off files' reference registers are the reference that the top's sign-off reads. The views session picks other registers at every corner. In ``func`` the hand-off file names ``u_distributor.g_queue[3].u_queue.storage[0][10]`` at SS, ``u_sequencer.segment_count[0][0]`` at TT and ``u_distributor.g_queue[1].u_queue.storage[10][30]`` at FF, and the register clock's ports count from ``u_register_port.held_address[5]`` at FF. Run 104's sign-off picks ``storage[8][0]``, ``u_distributor.g_queue[0].u_queue.count[4]``, ``g_seg_stream[1].u_repeater.out_data[63]`` and ``u_register_port.rdata_q[23]``. With the sign-off's FF registers in the FF file, flat timing gives ``cand_valid`` setup +173.1 ps against +181.0 ps, ``edge_ready`` hold +80.1 ps against +93.1 ps and ``edge_data[25]`` hold +3.3 ps against +3.0 ps. At SS the two picks give every port's slack within 0.1 ps.
     - low
     - Say in the plan and in the integration guide that the hand-off files pick their reference in a session of one corner with the partitions' views, and that this can differ from the sign-off's pick by up to 13 ps on an output at FF. Compare the two on each build.
     - the reference pins of the six top files against run 104's sign-off timing reports, and flat timing with either set at FF
     - fixed: the plan and the integration guide say that the same rule picks the registers and that the picks differ, with the figures above
   * - H23
     - The integration guide still says that the top's two constraint files are resolved at SS alone and that at TT and FF they may time the top differently, which has not been checked. ``make handoff`` now writes six files, one per mode and corner, and the hand-off table in the same section says so.
     - low
     - Replace the paragraph with one that says each corner has its own file. Note that the files may differ from the sign-off's reference (row H22).
     - reading the integration guide against ``mk/handoff.mk`` and the MANIFEST of ``make handoff``
     - fixed: the integration guide gives the six files, one per mode and corner, and says that they are not checked against the top's own constraints as the partitions' budgets are

These parts were worked through and found sound:

* The resolved files hold all of the constraints. Each file keeps both clocks with their periods, uncertainties and propagation, the three bounds and two hold cuts between the clocks and on ``rst_n``, the case analysis on ``scan_en`` for its mode, the 5% early and late derates, 104 input drivers and 175 loads. The library hold times on the compared paths read the same in both readings, and both gave the same 175 output ends and the same 661 setup and 659 hold ends from the inputs. The frozen and ECO files are identical, as the top's layout is.
* Each corner reads its own file. Flat timing substitutes the mode and corner in each session and fails on a missing file, and the logs of both hierarchies name the file of their own corner.
* The register clock's budgets. Only the top holds ``reg_clk`` registers, so both readings count from the same set, and ``reg_wdata[26]`` holds by 6.2 ps at FF in both.
* The tile index and scan enable. ``tile_id`` is a constant at each tile, and ``scan_en`` is held by case analysis in both modes, so neither times a path into a partition.
* The inputs. Against the top's own reference, the edge input gains 4.2 ps of hold at FF and ``edge_data[25]`` reads +3.0 ps. No input takes a reconvergence credit.
* The power goals and pending rows. Every goal is its level's release 1.1 report figure (145.9924, 146.1539, 25.6252, 25.6655 and 34.8892 mW), and the partitions' power is the same in both releases. Per instance, the top's own cells take 8.6900 against 8.6027 mW. The clock tree takes 0.046 mW more (159 against 156 cells, fifteen BUFx16f against nine), the alignment stages 0.018 mW (19 against 18), the flops 0.015 mW and the spares 0.008 mW (323 against 266). The 760 fewer hold buffers save 0.0004 mW, and the rest of the logic adds 0.0004 mW. The ECO top gives the same split to within 0.0002 mW.
* The release figures. The top's setup and hold (+52.5 / +16.6 to +21.9 / +3.3 ps, and +21.9 / +3.5 ps with the ECO tile), the hold buffer counts (1,912 to 1,152) and the power of every level match the sign-off reports of release 1.1 and of runs 101 to 105.

# Eggplant-FPD

Eggplant-FPD is the Data Matrix finder-pattern detector of a handheld imager SoC. The imager DMA streams
each frame's edge list twice. In pass one every edge votes into a line accumulator of 128 angle bins by
256 distance bins, and a scan keeps the eight strongest local peaks of each of four vote tiles. In pass
two every edge on a peak extends that peak's segment and adds its position along the line to a
histogram. The verifier pairs solid perpendicular segments into L candidates, finds the module pitch on
the dashed sides opposite them, snaps rows and columns to a legal symbol size and sends one 128-bit
candidate record per L.

The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) in three levels: the top
`eggplant_fpd`, four instances of the hardened partition `vote_tile` and one hardened `verifier`, with
40 SRAMs. Release 1.0 is commit `45557fb`, release 1.1 commit `986ac1d`, release 1.2 commit
`97a2a1d`, release 1.3 commit `5665d82`, release 1.4 commit `6fd4262` and release 1.5 commit
`44d8555`. Release 1.6 changes the verifier's period rule after RTL freeze, so that clean symbols with
periods of 2 to 4 bins keep the sizes that release 1.4 gave them: a short p0 is read at its largest lag
with a floor of 2 bins on the period, and the wide search's later peaks need R(1) above twice the
narrow swing (`runs/release_1_6.rst`). Every level also holds its port buffers out of the repairs,
whose removal of one had failed release 1.5's verifier. Every level was laid out again from an empty
build folder (runs 192 to 196) and judged by whole sign-off runs, the ECO tile's at commit `3829b9f`
and the others at `e70f953` (runs 199 to 203). `make handoff` and `make handoff HANDOFF=eco` wrote the
hand-off views of both hierarchies from these layouts.
The ECO tile is signed off (SIGNOFF PASS). The tile and the verifier are open on one own goal, release 1.1's workload power, which their new layouts miss by 0.021 and 0.061 mW; the top and the ECO top are open on that goal, on their levels and on their mutants (`tool:` row). The verifier's port buffer failure of release 1.5 is repaired, and every level passes every other group. The chip is not signed off.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results of release 1.6

"Tile", "verifier", "ECO tile", "top" and "ECO top" are the whole sign-off runs 200, 201, 199, 202 and
203; "flat" is `make flat-timing` on the same layouts. Power and IR drop rest on the SRAMs' typical-only
views and stated power, so they are estimates. The project's own goals are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty, memories' access and checks derated 10% | slack >= 0 | tile +17.5 ps, verifier +27.4 ps, ECO tile +12.3 ps, top +45.5 ps, ECO top +45.5 ps; flat: +13.3 ps, with the ECO tile +8.5 ps | 199 to 203, `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +4.2 ps, verifier +3.4 ps, ECO tile +4.2 ps, top +3.6 ps, ECO top +3.6 ps; flat: +3.7 ps, with the ECO tile +3.7 ps | 199 to 203, `make flat-timing` |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | 202 (bench) |
| Static IR drop | 2% per partition, 1% top, 3% per rail | top 0.70%, tile 0.36%, verifier 0.40%; stacked 1.06% over a tile and 1.10% over the verifier, the same with the ECO tile (`make ir-budget`, `make eco-ir-budget`) | 199 to 203, `make ir-budget` |
| SLVT share, final netlists | <= 28% of cells | tile 6.43%, verifier 10.25%, top 4.34%, chip 7.06%; ECO tile 7.50%, chip with it 7.79% | `make slvt-final`, `make eco-slvt-final` |
| Changed instances of the ECO | < 5% of the tile's cells | 3.79% of the tile's 38,291 placed cells | 199 |
| Starting utilization (floorplan target) | tile 54%, verifier 52%, within 1 point | tile 53.91%, verifier 52.99% on the cores fixed at freeze | 192, 194, `make checks` |
| Coverage | 90% lines and branches | passed at every level | 199 to 203 |
| Mutants | 26 of 30, 14 of 20 in control | tile and ECO tile 27 of 30 (19 of 20 in control), verifier 27 of 30 (15 of 20); the top 25 of 30 (19 of 20 in control), open on its `tool:` row, and each of its five survivors is proved unreachable by `make formal`; the ECO top the same, with the same five survivors | 199 to 203 |
| Workload power (own goal) | release 1.1's figures | tile 25.646 mW against 25.625 mW, verifier 34.950 against 34.889 mW, both missed; ECO tile 25.656 against 25.666 mW, met; top 146.19 mW against 145.99 mW and ECO top 146.23 mW against 146.15 mW, both missed | 199 to 203 |
| Partitions' clock gap at FF and SS | budgets hold at FF | FF: tiles -3.5 to -1.9 ps, verifier -0.2 ps; SS: tiles +8.8 to +26.7 ps, verifier -0.2 ps | 196 |
| Earliest register-driven input change after the reference clock at FF | budget + 5 ps (25 and 40 ps) | tiles 30.0 ps (tile 2) and more, verifier 42.8 ps | 196 |
| Hold buffers (own goal) | top <= 450, chip <= 1,500 | top 135 met; chip 1,634 missed, with four tiles of 260 and the verifier's 459 | `make cell-counts` |
| Spare cells | 1% of placed cells, reach | tile 380 (1.02%, 21.1 um), verifier 437 (0.96%, 26.3 um), top 323 (17 groups within 54.0 um along the axes) | 192, 194, 196 |

## Releases compared

| Figure | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Release 1.6 |
|---|---|---|---|---|---|
| Setup / hold, top | +21.9 / +3.3 ps | +57.4 / +3.2 ps (run 138) | +51.0 / +2.6 ps (run 154) | +22.8 / +3.3 ps (run 180) | +45.5 / +3.6 ps (run 202) |
| Setup / hold, tile and verifier | +17.5 / +3.9, +31.8 / +4.2 ps | +19.4 / +6.3, +40.8 / +4.1 ps | +19.4 / +6.3, +33.8 / +2.0 ps | +19.4 / +6.3, +33.4 / +3.8 ps | +17.5 / +4.2, +27.4 / +3.4 ps |
| Workload power: tile, verifier, top with partitions | 25.63, 34.89, 146.08 mW | 25.62, 34.66, 145.82 mW | 25.62, 34.61, 145.76 mW | 25.61, 34.85, 145.98 mW | 25.65, 34.95, 146.19 mW |
| Hold buffers: tile, verifier, top; chip | 150, 402, 150; 1,152 | 276, 580, 116; 1,800 | 276, 686, 97; 1,887 | 276, 609, 129; 1,842 | 260, 459, 135; 1,634 |
| Verdicts | tile, verifier, ECO tile PASS; tops open on mutants and power | tile, verifier, ECO tile PASS; tops open on mutants | the same as release 1.3 | tile, ECO tile PASS; verifier FAIL (electrical); top FAIL (levels, from the verifier) and open on mutants | ECO tile PASS; tile and verifier OPEN (power goal); tops OPEN (power goal, levels, mutants) |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines fixed from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). The floorplan takes the partitions' frozen cores as given. Each change to the RTL after
freeze comes with a testbench run that fails on the RTL before it: release 1.3's `core_reset` sweeps in
`test=reset_core`, `test=line_update` and `test=periods`, release 1.4's lattice placements of the
review's thin case, release 1.5's thin symbols and release 1.6's twelve short-period symbols, all in
`test=periods`, which fail at the design's ports on the release before. The verifier synthesizes to
41,964 cells and starts at a utilization of 52.99% on its frozen core, 0.01 points inside the floorplan
target's tolerance.

Open, each with its figure in `signoff/pending`:

- Workload power, an own goal at release 1.1's figures (rows of releases 1.1 to 1.3, listed again). The tile's layout gives 25.646 mW against 25.625 mW and the verifier's 34.950 against 34.889 mW; the flops and clock trees take the power, and the held port buffers under 1 uW. The top's figure, 146.19 mW against 145.99 mW, sums the partitions' runs with its own cells' 8.65 mW. The ECO top's, 146.23 mW against 146.15 mW, sums the ECO tile's 25.656 mW, within its own goal of 25.666 mW, and the verifier's. No repair of the power was tried in this release.
- Mutants at the top (`tool:` row of earlier releases). In run 202's draw the testbench catches 25 of 30 against a bar of 26 and 19 of 20 in control logic. All five survivors are proved unreachable by `make formal` (a tracker's `second_high_wins`, `final_track`'s reset, the segment repeater's skid flag, the segment sender's slot and the sequencer's `pos_repeaters_empty`), so every mutant that an input can reach is caught. The ECO top's draw has the same five survivors, 25 of 30 and 19 of 20.
- Thin symbols: a thin arm at 45 degrees is not solid at the reset `solid_frac` of 12. At `solid_frac` 11 the period rule sizes 307 of the 308 square symbols of the thin set (`tests/unit/thin_set.py`: every square size under 336 px at 5 to 10 px modules and 20, 30, 45 and 60 degrees, drawn one hit a major-axis step). The one left, 10 x 10 with 5 px modules at 45 degrees, has dashed sides of 16 hits that pass no accumulator floor, so it has no dashed line and no period, and it remains a failure of the requirement. Some thin symbols that are sized right read a period up to a bin off (328 for 320 on the review's thin diagonal, 304 for 320 at 12 x 12 with 10 px modules at 60 degrees) (design review rows S7, S8).
- Short periods: of the two families of `tests/cases/short_period_drawing.py` (clean squares drawn one hit a pixel of length at the reset configuration), 392 of 1,056 untilted symbols with 4.0 to 5.0 px modules at `pos_shift` 2 and 1,489 of 2,160 symbols with 2 px modules at 0 to 89 degrees are sized right. None that release 1.4's rule sized right is lost, and the twelve symbols of the failure's table are sized right; the other 664 and 671 remain a failure of the requirement (`python3 tests/unit/short_periods.py --wrong` lists them; design review row S7).

Missed, and not in the pending list because the sign-off does not judge it: the own goal of 1,500 hold
buffers in the chip (1,634, with four tiles of 260 and the verifier's 459). The verifier's spares come
to 0.96% of its placed cells, under the plan's aim of 1%, and its starting utilization lies 0.01 points
inside the tolerance.

The weak points of release 1.6 are listed in `runs/release_1_6.rst`.

Not run in release 1.6, and so not claimed:

- One call of `make -k -j4 signoff`: the layouts were built from an empty folder stage by stage, and the sign-off runs, own checks and IR budgets were started level by level with the same targets.
- A release build at the release bars (`SIGNOFF_FLAGS=--release`).
- CI on the landing commit: its run starts when the release lands, so its result is not in this file. CI (`bash .ci/run`) passed on `e70f953`, which has the landing commit's RTL, flow, tests and constraints and differs in documents, run records and the pending list's wording: 8 passed, 0 failed, in 1,678 s in a fresh clone with an empty HOME and four threads beside the tops' sign-off runs, over its aim of 20 minutes on a loaded machine.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On the tile it changes 3.79% of the tile's 38,291 placed cells, with the outline, pins, pin
order, every SRAM and every spare cell where the frozen tile has them (run 199). It is the project's
only ECO. Release 1.6 lays the tile out again, and the same scripts make the ECO on the new layout, so
no ECO or metal-change script became obsolete.

Own checks that stand beside the sign-off: scan shift through every chain (`make scan-sim`),
the four-state run (`make fourstate`), flat timing (`make flat-timing`), the floorplan targets
(`make checks`), the IR budget of the levels stacked on one rail (`make ir-budget`), the same on the
ECO hierarchy (`make eco-checks`, `make eco-ir-budget`), the proofs behind the unreachable mutants
(`make formal`) and the partitions' resolved hand-off budgets against their own constraints
(`make budget-check`) and the unit benches (`make unit-benches`). Each was seen to fail on a bad input. `make hold-compare` compares the router's
hold slack with the sign-off's on the same endpoints, `make correlation-compare` adds setup and clock
arrival at the top, and `make cell-counts` counts hold buffers and spare cells apart from the
function's cells.

## Building

You need the installed tools that `tools/README.rst` lists (synthesis, place and route, the simulator
and the equivalence checker), OpenROAD and KLayout for pictures and the GDS merge, Verilator, sby with
Yices for the proofs, Python 3 with pytest and NumPy, and the sign-off command `signoff`, which is the project's sign-off. Make
`build/` a link to a roomy folder before the first run if you like; the flow writes only there.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command (682 s on this machine's 15 cores at commit `fcadf68`; 1,678 s at `e70f953` with four threads beside other runs): sign-off function checks (lock, design, bench, coverage, mutants), model unit tests, the tile through placement, equivalence of that netlist with the RTL, early sign-off checks of every level, the floorplan and scan targets, and the proofs behind unreachable mutants |
| `make place` | synthesis, scan swap, floorplan, power grid and placement of both partitions |
| `make layout-eggplant_fpd` | every level to its routed database and the merged GDS |
| `make views` | each partition's abstract, Liberty per corner, netlist and SPEF |
| `make project-checks` | scan shift through every chain, the four-state run and flat timing |
| `make ir-budget` | each level's IR drop from its sign-off run against its share, and stacked against 3% |
| `make eco` | the suppression ECO on a copy of the routed tile (`eco/README.rst`) |
| `make eco-top` | the top's GDS merged again with the ECO tile |
| `make eco-checks` | scan shift, the four-state run and flat timing on the ECO hierarchy |
| `make -k -j4 signoff` | every level from a clean checkout to GDS and its whole sign-off run, the frozen design and the ECO, the own checks on both hierarchies and the IR budgets; `SIGNOFF_FLAGS=--release` judges every level at the release bars against `runs/signoff.csv`, which the default `--record` writes |
| `make handoff` | the hand-off views under `build/handoff/frozen` (`HANDOFF=eco` for the ECO hierarchy): merged GDS, abstract, Liberty per corner, netlists, SPEF, the top's constraints and the partitions' budgets resolved per mode and corner (`doc/integration.rst`) |
| `make budget-check` | each partition timed at SS, TT and FF with its own constraints and with its resolved budgets, which must agree within 0.01 ps |
| `make formal` | the proofs behind the top's unreachable mutants (`make formal-test` runs their broken variants, which must fail) |
| `make unit-benches` | every unit bench under `tb/unit` in Verilator, built under `build/unit/LEVEL` with two jobs; `make unit-benches-vote_tile`, `-verifier` or `-top` runs one level, and `UNIT_REPLACE='SOURCE=FILE'` builds a faulty copy in place of a source |
| `make unit-sizes` | each level's cells by unit, for the plan's size table |
| `make checks` | utilization, channel widths, SLVT share of the synthesized netlists, channel nets and the floorplan targets |
| `make slvt-final` | the SLVT share of each level's routed netlist and of the chip (`make eco-slvt-final` with the ECO tile) |
| `python3 tests/cases/gen_cases.py` | regenerates the test frames and the model's expected outputs |
| `python3 tests/unit/swing_sample.py --count 16000 --first-seed 1000` | sizes a seeded sample of symbols under the period rule and under a single search with one swing (`--largest-lag`: the rule that reads each peak at its largest lag), and lists the symbols that either sizes alone |
| `python3 tests/unit/short_periods.py` | sizes the short-period families and the failure's table under the period rule and under the largest-lag rule, and lists the symbols that the rule loses (`--wrong`: every symbol it sizes wrong) |
| `python3 tests/unit/thin_set.py` | sizes the thin set, 308 square symbols drawn one hit a major-axis step at 5 to 10 px modules and 20, 30, 45 and 60 degrees, and lists those sized wrong |
| `python3 tests/cases/period_sides.py FILE` | writes the sides that the period unit's comparison bench (`verifier_period_model_tb`, in `make unit-benches-verifier`) checks against the model |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (wrappers and the coefficient package), `vote_tile`, `verifier`, `top` |
| `tb/` | the self-checking top-level testbench, macro models, unit benches |
| `model/` | the Python reference model |
| `tests/` | generated frames (`tests/cases`) and the model's unit tests (`tests/unit`) |
| `constraints/` | one SDC per level, both modes |
| `flow/` | the flow's own stages for the partitions and the top |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks: floorplan targets, scan shift, four-state run, flat timing, IR budget |
| `formal/` | proofs of the invariants that hide the top's unreachable mutants |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the suppression ECO: its RTL and testbench patch and how it is applied |
| `doc/` | the specification (`plan.rst`), the interfaces (`interface.rst`), the integration guide (`integration.rst`) and the review table |
| `runs/` | the run table, run records and layout pictures |

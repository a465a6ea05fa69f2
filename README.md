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
`97a2a1d`, release 1.3 commit `5665d82` and release 1.4 commit `6fd4262`. Release 1.5 changes the
verifier's period rule after RTL freeze, so that clean thin symbols at 20 to 60 degrees are sized
right: each peak of the autocorrelation is read as the centroid of a window and not at its largest
lag (`runs/release_1_5.rst`). The tile does not change. The verifier and the top were laid out again
(runs 175 and 176), and every level was judged by a whole sign-off run, one call of
`make -k -j4 signoff` at commit `376718c` (runs 177 to 181). The tile and the ECO tile are signed off (SIGNOFF PASS). The verifier fails one electrical item, a port buffer that the setup repair removed (SIGNOFF FAIL), and the top fails its check of the levels on that verdict and is open on its mutants, so the chip is not signed off. The ECO top's run had not ended when the release landed.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results of release 1.5

"Tile", "verifier", "ECO tile", "top" and "ECO top" are the whole sign-off runs 177, 178, 179, 180 and
181; "flat" is `make flat-timing` on the same layouts. Power and IR drop rest on the SRAMs' typical-only
views and stated power, so they are estimates. The project's own goals are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty, memories' access and checks derated 10% | slack >= 0 | tile +19.4 ps, verifier +33.4 ps, ECO tile +10.7 ps, top +22.8 ps, ECO top not ended; flat: +15.1 ps, with the ECO tile +5.9 ps | 177 to 181, `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +6.3 ps, verifier +3.8 ps, ECO tile +6.3 ps, top +3.3 ps, ECO top not ended; flat: +3.6 ps, with the ECO tile +5.1 ps | 177 to 181, `make flat-timing` |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | 180 (bench) |
| Static IR drop | 2% per partition, 1% top, 3% per rail | top 0.70%, tile 0.28%, verifier 0.43%; stacked 0.99% over a tile and 1.14% over the verifier, summed from the runs (`make ir-budget` had not run when the release landed) | 177 to 181, `make ir-budget` |
| SLVT share, final netlists | <= 28% of cells | tile 5.80%, verifier 7.47%, top 8.21%, chip 6.38%; ECO tile 6.86%, chip with it 7.12% | `make slvt-final`, `make eco-slvt-final` |
| Changed instances of the ECO | < 5% of the tile's cells | 3.80% of the tile's 38,430 placed cells | 179 |
| Starting utilization (floorplan target) | tile 54%, verifier 52%, within 1 point | tile 53.91%, verifier 52.95% on the cores fixed at freeze | 175, `make checks` |
| Coverage | 90% lines and branches | passed at every level | 177 to 181 |
| Mutants | 26 of 30, 14 of 20 in control | tile, verifier (27 of 30, 15 of 20 in control) and ECO tile passed; the top 25 of 30 (19 of 20 in control), open on its `tool:` row. Four of the top's five survivors are proved unreachable by `make formal`; the fifth, a tile bank's saturating count, is reachable, missed by the project's bench and caught by the tile's unit benches | 177 to 181 |
| Workload power (own goal) | release 1.1's figures | tile 25.611 mW against 25.625 mW, verifier 34.849 against 34.889 mW, ECO tile 25.619 against 25.666 mW, top 145.982 mW against 145.992 mW; ECO top: its run had not ended | 177 to 181 |
| Partitions' clock gap at FF and SS | budgets hold at FF | FF: tiles -3.8 to -3.6 ps, verifier -0.0 ps; SS: tiles +20.8 to +31.4 ps, verifier -18.1 ps | 176 |
| Earliest register-driven input change after the reference clock at FF | budget + 5 ps (25 and 40 ps) | tiles 34.4 ps (tile 0) and more, verifier 45.8 ps | 176 |
| Hold buffers (own goal) | top <= 450, chip <= 1,500 | top 129 met; chip 1,842 missed, with four tiles of 276 and the verifier's 609 (release 1.2: 150 and 402) | `make cell-counts` |
| Spare cells | 1% of placed cells, reach | tile 380 (21.1 um), verifier 437 (24.4 um), top 323 (17 groups within 55.0 um along the axes) | 127, 175, 176 |

## Releases compared

| Figure | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|---|
| Setup / hold, top | +52.5 / +16.6 ps | +21.9 / +3.3 ps | +57.4 / +3.2 ps (run 138) | +51.0 / +2.6 ps (run 154) | +22.8 / +3.3 ps (run 180) |
| Setup / hold, tile and verifier | +16.0 / +12.3, +13.6 / +11.2 ps | +17.5 / +3.9, +31.8 / +4.2 ps | +19.4 / +6.3, +40.8 / +4.1 ps | +19.4 / +6.3, +33.8 / +2.0 ps | +19.4 / +6.3, +33.4 / +3.8 ps |
| Workload power: tile, verifier, top with partitions | 25.63, 34.89, 145.99 mW | 25.63, 34.89, 146.08 mW | 25.62, 34.66, 145.82 mW | 25.62, 34.61, 145.76 mW | 25.61, 34.85, 145.98 mW |
| Hold buffers: tile, verifier, top; chip | 150, 402, 910; 1,912 | 150, 402, 150; 1,152 | 276, 580, 116; 1,800 | 276, 686, 97; 1,887 | 276, 609, 129; 1,842 |
| Verdicts | tile, verifier, ECO tile PASS; tops open on mutants | the same, the tops also open on their power goals | tile, verifier, ECO tile PASS; tops open on mutants | the same as release 1.3 | tile, ECO tile PASS; verifier FAIL (electrical); top FAIL (levels, from the verifier) and open on mutants |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines fixed from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). The floorplan takes the partitions' frozen cores as given. Each change to the RTL after
freeze comes with a testbench run that fails on the RTL before it: release 1.3's `core_reset` sweeps in
`test=reset_core`, `test=line_update` and `test=periods`, release 1.4's lattice placements of the
review's thin case in `test=periods`, and release 1.5's thin symbols in `test=periods`, which fail at
the design's ports on release 1.4's RTL. The verifier synthesizes to 41,716 cells and starts at a
utilization of 52.95% on its frozen core, 0.05 points inside the floorplan target's tolerance.

Failed, and so the verifier is not signed off in release 1.5: one item of its electrical group (run
178, `port_buffers`). The port `rst_n` drives the D pin of the reset synchronizer's first flop with no
buffer between, because the setup repair at placement removed the buffer that `buffer_ports` had put
there; run 158's placement of the same RTL had kept it, and its sign-off passed the item. The repair,
holding the port buffers out of the setup repair's removal in `flow/partition/place.tcl` and laying out
the verifier and the top again, is not in this release (`runs/release_1_5.rst`).

Open, each with its figure in `signoff/pending`:

- Mutants at the top (`tool:` row of earlier releases). Tried again in run 180: 25 of 30 caught against a bar of 26. Four of the five survivors are proved unreachable (`make formal`); the fifth, the saturating count of a tile bank's forwarded byte (`forward_count`, bit 6 inverted in its all-ones test), can be reached by an input: the project's bench misses it and the tile's unit benches catch it (four of five fail on that faulty copy). The ECO top's row stands as in release 1.4; its run of this release had not ended.
- Thin symbols: a thin arm at 45 degrees is not solid at the reset `solid_frac` of 12. At `solid_frac` 11 the period rule sizes 307 of the 308 square symbols of the thin set (`tests/unit/thin_set.py`: every square size under 336 px at 5 to 10 px modules and 20, 30, 45 and 60 degrees, drawn one hit a major-axis step). The one left, 10 x 10 with 5 px modules at 45 degrees, has dashed sides of 16 hits that pass no accumulator floor, so it has no dashed line and no period, and it remains a failure of the requirement. Some thin symbols that are sized right read a period up to a bin off (328 for 320 on the review's thin diagonal, 304 for 320 at 12 x 12 with 10 px modules at 60 degrees) (design review rows S7, S8).

Missed, and not in the pending list because the sign-off does not judge it: the own goal of 1,500 hold
buffers in the chip (1,842). The partitions' hold buffers rose from release 1.2's 150 and 402
to 276 and 580 in release 1.3; tiles laid out without the memories' check derates, the scan enable's
limit repairs or the spare move have 289, 298 and 256 (runs 140 to 142), so no one of these changes is
the cause; the cause was not traced. The tile meets its power goal by 0.014 mW and the
verifier by 0.040 mW, and a new placement can miss either goal.

The weak points of release 1.5, among them the mutant survivors that no test of the project's bench
answers yet, are listed in `runs/release_1_5.rst`.

Not run in release 1.5, and so not claimed:

- A build from an empty folder: the layouts were built stage by stage in release 1.4's build folder, from the stages whose inputs changed.
- A release build at the release bars (`SIGNOFF_FLAGS=--release`), and `make handoff` in full.
- CI on the landing commit. CI (`bash .ci/run`) passed on `2ed903f`, which differs from it in documents and run records alone, in a fresh clone with an empty HOME and four threads: 8 passed, 0 failed, in 1,706 s beside the release's sign-off runs, over its aim of 20 minutes on a loaded machine.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On the tile it changes 3.80% of the tile's 38,430 placed cells, with the outline, pins, pin
order, every SRAM and every spare cell where the frozen tile has them (run 179). It is the project's
only ECO, and the tile did not change in release 1.5, so no ECO or metal-change script became obsolete.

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
| `bash .ci/run` | the test command (682 s on this machine's 15 cores at commit `fcadf68`; 1,706 s at `2ed903f` with four threads beside other runs): sign-off function checks (lock, design, bench, coverage, mutants), model unit tests, the tile through placement, equivalence of that netlist with the RTL, early sign-off checks of every level, the floorplan and scan targets, and the proofs behind unreachable mutants |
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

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
40 SRAMs. Release 1.0 is commit `45557fb`, release 1.1 commit `986ac1d` and release 1.2 commit
`97a2a1d`. Release 1.3 repairs four functions that failing tests found after RTL freeze (the register
port under a core reset, the line table's words, and the module period of small and of thin diagonal
symbols), derates the memories' setup and hold checks as the partitions' constraints state, measures
the SLVT share on the delivered netlists, and lays out every level again (`runs/release_1_3.rst`).
Its second layouts take the partitions' cores fixed at RTL freeze, build the tile's clock tree
without reading the data paths and clock the ECO's new registers from their nearest leaves. They were
built stage by stage in one build folder (runs 127 to 132), not from an empty folder, and judged by
whole sign-off runs (runs 133 to 139). The tile, the verifier and the ECO tile are signed off
(SIGNOFF PASS). Both tops pass every check but mutants, which stay open on the `tool:` rows of earlier
releases (SIGNOFF OPEN), so the chip is not signed off.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results of release 1.3

"Tile", "verifier", "ECO tile", "top" and "ECO top" are the whole sign-off runs 134, 133, 135, 138 and
139 on the layouts of runs 127, 128, 131 and 132. Power and IR drop rest on the SRAMs' typical-only
views and stated power, so they are estimates. The project's own goals are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty, memories' access and checks derated 10% | slack >= 0 | tile +19.4 ps, verifier +40.8 ps, ECO tile +10.7 ps, top +57.4 ps, ECO top +57.4 ps; flat: +15.1 ps, with the ECO tile +5.9 ps | 133 to 139, `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +6.3 ps, verifier +4.1 ps, ECO tile +6.3 ps, top +3.2 ps, ECO top +3.5 ps; flat: +3.2 ps, with the ECO tile +3.3 ps | 133 to 139, `make flat-timing` |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | 138 (bench) |
| Static IR drop | 2% per partition, 1% top, 3% per rail | top 0.70%, tile 0.28%, verifier 0.29%; stacked 0.98% over a tile and over the verifier, also with the ECO tile | 133 to 139, `make ir-budget` |
| SLVT share, final netlists | <= 28% of cells | tile 5.80%, verifier 4.88%, top 7.81%, chip 5.80%; ECO tile 6.86%, chip with it 6.55% | 132 (`make slvt-final`, `make eco-slvt-final`) |
| Changed instances of the ECO | < 5% of the tile's cells | 3.80% of the tile's 38,430 placed cells | 135 |
| Coverage | 90% lines and branches | passed at every level | 133 to 139 |
| Mutants | 26 of 30, 14 of 20 in control | tile, verifier and ECO tile passed; both tops 25 of 30 (19 of 20 in control), open on the `tool:` rows, the five survivors proved unreachable by `make formal` | 133 to 139 |
| Workload power (own goal) | release 1.1's figures | tile 25.617 mW against 25.625 mW, verifier 34.658 against 34.889 mW, ECO tile 25.625 against 25.666 mW, top 145.82 mW against 145.992 mW, ECO top 145.85 mW against 146.154 mW | 133 to 139 |
| Partitions' clock gap at FF and SS | budgets hold at FF | FF: tiles -4.0 to -3.3 ps, verifier -0.1 ps; SS: tiles +13.5 to +20.6 ps, verifier -3.2 ps | 132 |
| Earliest register-driven input change after the reference clock at FF | budget + 5 ps (25 and 40 ps) | tiles 35.1 ps (tile 2) and more, verifier 45.0 ps | 132 |
| Hold buffers (own goal) | top <= 450, chip <= 1,500 | top 116 met; chip 1,800 missed, with four tiles of 276 and the verifier's 580 (release 1.2: 150 and 402) | 132 (`make cell-counts`) |
| Spare cells | 1% of placed cells, reach | tile 380 (21.1 um), verifier 437 (23.2 um), top 323 (17 groups within 53.0 um along the axes) | 127, 128, 132 |

## Releases compared

| Figure | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Setup / hold, top | +52.5 / +16.6 ps | +21.9 / +3.3 ps | +57.4 / +3.2 ps (run 138) |
| Setup / hold, tile and verifier | +16.0 / +12.3, +13.6 / +11.2 ps | +17.5 / +3.9, +31.8 / +4.2 ps | +19.4 / +6.3, +40.8 / +4.1 ps |
| Workload power: tile, verifier, top with partitions | 25.63, 34.89, 145.99 mW | 25.63, 34.89, 146.08 mW | 25.62, 34.66, 145.82 mW |
| Hold buffers: tile, verifier, top; chip | 150, 402, 910; 1,912 | 150, 402, 150; 1,152 | 276, 580, 116; 1,800 |
| Verdicts | tile, verifier, ECO tile PASS; tops open on mutants | the same, the tops also open on their power goals | tile, verifier, ECO tile PASS; tops open on mutants |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines fixed from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). The floorplan takes the partitions' frozen cores as given. Release 1.3's changes to
the top's and the verifier's RTL after freeze each come with a testbench run that fails on release
1.2's RTL (`core_reset` sweeps in `test=reset_core`, `test=line_update`, `test=periods`). The verifier
synthesizes to 40,109 cells.

Open, each with its figure in `signoff/pending`:

- Mutants at the top, with the frozen tile and with the ECO tile (`tool:` rows of earlier releases). Tried again on release 1.3's second layout: the check still counts the five survivors that no input can reach, 25 of 30 caught against a bar of 26.
- Thin symbols: a thin arm at 45 degrees is not solid at the reset `solid_frac` of 12, and at `solid_frac` 11 the 10 x 10 symbol at 45 degrees sizes right but its period reads 328 sixteenths for 320 (design review rows S7, S8).

Missed, and not in the pending list because the sign-off does not judge it: the own goal of 1,500 hold
buffers in the chip. The partitions' hold buffers rose from release 1.2's 150 and 402 to 276 and 580 in
release 1.3 (291 in the tile of its first layout), which gives 1,800. Tiles laid out without the
memories' check derates, the scan enable's limit repairs or the spare move have 289, 298 and 256
(runs 140 to 142), so no one of these changes is the cause; the cause was not traced. The tile meets
its power goal by 0.008 mW, and its clock buffer count moves with the placement (175 in run 127, 195
to 198 in runs 140 to 142), so a new placement of the tile can miss that goal again.

The weak points of release 1.3, among them the partitions' mutant survivors that no test answers yet, are
listed in `runs/release_1_3.rst`.

Not run in release 1.3, and so not claimed:

- A build from an empty folder.
- CI on the landing commit before it landed. CI (`bash .ci/run`) passed on release 1.3's first commit, `be7ce9d`, in 774 s.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On release 1.3's tile it changes 3.80% of the tile's 38,430 placed cells, with the outline, pins, pin
order, every SRAM and every spare cell where the frozen tile has them (run 135).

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
| `bash .ci/run` | the test command (about 19 minutes on this machine's 15 cores): sign-off function checks (lock, design, bench, coverage, mutants), model unit tests, the tile through placement, equivalence of that netlist with the RTL, early sign-off checks of every level, the floorplan and scan targets, and the proofs behind unreachable mutants |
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

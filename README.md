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
Its layouts were built stage by stage in one build folder (runs 114 to 118), not from an empty folder,
and judged by whole sign-off runs (runs 119 to 122): the tile, the verifier and the ECO tile pass every check but their goals. The tile (25.795 mW) and the ECO tile (25.853 mW) stand over release 1.1's power, and the verifier's outline came out 0.21 um narrower than at freeze (134.46 um, die area 24,542 against at least 24,580 um2), because its floorplan takes the outline from the synthesized area. The top's run had passed every group up to gate-level simulation (setup +25.9 ps, hold +3.8 ps) and had not ended its mutants, DRC and goals when release 1.3 landed. No release is signed off.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results of release 1.3

"Tile", "verifier", "ECO tile" and "top" are the whole sign-off runs 119, 120, 121 and 122 on the
layouts of run 118. The top with the ECO tile was not judged by a sign-off run in release 1.3, so its
figures are release 1.2's (run 105) and are marked so. Power and IR drop rest on the SRAMs' typical-only
views and stated power, so they are estimates. The project's own goals are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty, memories' access and checks derated 10% | slack >= 0 | tile +28.6 ps, verifier +39.2 ps, ECO tile +17.3 ps, top +25.9 ps; ECO top not judged | 119 to 122 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +4.0 ps, verifier +4.3 ps, ECO tile +4.0 ps, top +3.8 ps; ECO top not judged | 119 to 122 |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | 122 (bench) |
| Static IR drop | 2% per partition, 1% top, 3% per rail | passed at the tile, the verifier, the ECO tile and the top; the stacked budget (`make ir-budget`) not run | 119 to 122 |
| SLVT share, final netlists | <= 28% of cells | tile 6.40%, verifier 7.37%, top 5.73%, chip 6.54%; ECO tile 7.36%, chip with it 7.21% | 118 (`make slvt-final`, `make eco-slvt-final`) |
| Changed instances of the ECO | < 5% of the tile's cells | 3.74% of the tile's cells | 121 |
| Coverage | 90% lines and branches | passed at the tile, the verifier, the ECO tile and the top | 119 to 122 |
| Mutants | 26 of 30, 14 of 20 in control | tile, verifier and ECO tile passed; the top's check had not ended | 119 to 122 |
| Workload power (own goal) | release 1.1's figures | verifier 34.682 mW against 34.889 mW met; tile 25.795 mW against 25.625 mW and ECO tile 25.853 mW against 25.666 mW missed; the top's had not ended | 119 to 122 |
| Partitions' clock gap at FF and SS | budgets hold at FF | FF: tiles -4.0 to -2.5 ps, verifier -1.8 ps; SS: tiles +10.1 to +27.3 ps, verifier +0.1 ps | 118 |
| Earliest register-driven input change after the reference clock at FF | budget + 5 ps (25 and 40 ps) | tiles 28.7 ps (tile 0) and more, verifier 46.8 ps | 118 |
| Hold buffers (own goal) | top <= 450, chip <= 1,500 | top 146 | 118 |
| Spare cells | 1% of placed cells, reach | tile 380 (21.2 um), verifier 437 (24.2 um), top 323 (17 groups within 54.0 um along the axes) | 118 |

## Releases compared

| Figure | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Setup / hold, top | +52.5 / +16.6 ps | +21.9 / +3.3 ps | +25.9 / +3.8 ps (run 122) |
| Setup / hold, tile and verifier | +16.0 / +12.3, +13.6 / +11.2 ps | +17.5 / +3.9, +31.8 / +4.2 ps | +28.6 / +4.0, +39.2 / +4.3 ps |
| Workload power: tile, verifier, top with partitions | 25.63, 34.89, 145.99 mW | 25.63, 34.89, 146.08 mW | 25.80, 34.68 mW; top not ended |
| Verdicts | tile, verifier, ECO tile PASS; tops open on mutants | the same, the tops also open on their power goals | tile and ECO tile fail their power goals, the verifier its outline goal; the top's run had not ended |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines taken from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). Release 1.3's changes to the top's and the verifier's RTL after freeze each come with a
testbench run that fails on release 1.2's RTL (`core_reset` sweeps in `test=reset_core`,
`test=line_update`, `test=periods`). The verifier synthesizes to 40,109 cells.

Open, each with its figure in `signoff/pending`:

- The tile's and the ECO tile's workload power, 0.17 and 0.19 mW over release 1.1's figures, nearly all of it in the tile's clock tree (199 buffers and 157 ps of inner latency against 178 and 136 ps). The memories' check derates lengthen the tree, and no attempt reduced it (runs 123 to 126).
- The verifier's outline, 134.46 um wide against 134.676 um at freeze, because the floorplan derives it from the synthesized area, which the line table's and the period unit's repairs changed. The top was laid out around the narrower verifier.
- Mutants at the top, with the frozen tile and with the ECO tile (`tool:` rows of earlier releases), and the tops' power goals (release 1.2's rows).
- Thin symbols: a thin arm at 45 degrees is not solid at the reset `solid_frac` of 12, and at `solid_frac` 11 the 10 x 10 symbol at 45 degrees sizes right but its period reads 328 sixteenths for 320 (design review rows S7, S8).

Not run in release 1.3, and so not claimed:

- The top's sign-off run with the ECO tile (`eggplant_fpd_eco`), and the end of the top's own run (mutants, DRC, goals).
- The own checks on release 1.3's layouts: flat timing in both modes, scan shift, the four-state run, the hand-off budget check and the stacked IR budgets.
- A build from an empty folder, and CI on release 1.3's commit.

CI (`bash .ci/run`) passed on commit `8d520ef` and `6512d0f` for release 1.2. Release 1.3's commit was not
run through CI before it landed.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On release 1.3's tile it changes 3.74% of the tile's cells, with the outline, pins, pin order, every SRAM and every
spare cell where the frozen tile has them (run 121).

Own checks that stand beside the sign-off: scan shift through every chain (`make scan-sim`),
the four-state run (`make fourstate`), flat timing (`make flat-timing`), the floorplan targets
(`make checks`), the IR budget of the levels stacked on one rail (`make ir-budget`), the same on the
ECO hierarchy (`make eco-checks`, `make eco-ir-budget`), the proofs behind the unreachable mutants
(`make formal`) and the partitions' resolved hand-off budgets against their own constraints
(`make budget-check`). Each was seen to fail on a bad input. `make hold-compare` compares the router's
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

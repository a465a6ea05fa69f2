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
40 SRAMs. Release 1.0 is commit `45557fb` and release 1.1 commit `986ac1d`. Release 1.2 keeps their
RTL and partitions and changes the top: it extracts its routed wires as the sign-off does, aligns each
partition's clock at both corners with a trim on the routed wires, derives its margins from that, and
hands the partition budgets off as plain constraints (`runs/release_1_2.rst`). Its figures come from
its recording build, one call of `make -k -j4 signoff` from an empty folder at commit `8d520ef`
(runs 101 to 105): the tile, the verifier and the ECO tile reach **SIGNOFF PASS**, and both tops are
**SIGNOFF OPEN** on their mutant checks, the `tool:` rows of earlier releases, and on their power
goals, which stand 0.087 mW over release 1.1's (`signoff/pending`). The release build at the release
bars, one call of `make -k -j4 signoff SIGNOFF_FLAGS=--release` from an empty folder at the release
commit `97a2a1d` (runs 109 to 113), reproduced every recorded figure: the tile, the verifier and the
ECO tile pass, and both tops fail on those two open rows. No release is signed off.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results of release 1.2

"Tile", "verifier", "ECO tile", "top" and "ECO top" are the whole sign-off runs of the recording build
(runs 101, 102, 103, 104 and 105). Flat timing is the own check on the same layouts, read with the
top's hand-off constraints (run 98, whose layouts the recording build repeats). Power and IR drop rest
on the SRAMs' typical-only views and stated power, so they are estimates. The project's own goals of
this release are marked.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | slack >= 0 | tile +17.5 ps, verifier +31.8 ps, top +21.9 ps, ECO tile +17.3 ps, ECO top +21.9 ps, flat +19.5 ps | 101 to 105, 98 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +3.9 ps, verifier +4.2 ps, top +3.3 ps, ECO tile +0.4 ps, ECO top +3.5 ps, flat +3.0 ps | 101 to 105, 98 |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | 104 (bench) |
| Static IR drop | 2% per partition, 1% top, 3% per rail | tile 0.27%, verifier 0.49%, top 0.70%; stacked 0.97% over a tile and 1.19% over the verifier | 101, 102, 104 |
| Changed instances of the ECO | < 5% of 38,053 | 3.72% | 103 |
| Coverage | 90% lines and branches | tile 99.2%, 98.0%; verifier 98.7%, 98.1%; top 98.9%, 97.9% | 101, 102, 104 |
| Mutants | 26 of 30, 14 of 20 in control | tile 26 and 19, verifier 27 and 16, ECO tile 27 and 19; top 25 and 19, its five survivors proved unreachable (`tool:` row) | 101 to 105 |
| Top's setup margin (own goal) | <= 20 ps | 15 ps | plan |
| Top's hold margins (own goal) | <= 9 ps at global route, <= 6 ps extracted | 7 ps at global route, 5 ps on the router's extraction, 3 ps on the sign-off's | plan |
| Router's worst hold optimism at the top, extracted (own goal) | < 6 ps | +1.0 ps on the final stage's extraction; +6.6 ps on the router's own, which only its intermediate repair reads | 104 |
| Hold buffers (own goal) | top <= 450, chip <= 1,500 | top 150, chip 1,152 (tile 150, verifier 402) | 101, 102, 104 |
| Workload power (own goal) | release 1.1's figures | tile 25.625 mW, verifier 34.889 mW, ECO tile 25.665 mW met; top 146.080 mW against 145.992 mW and ECO top 146.241 mW against 146.154 mW missed | 101 to 105 |
| Partitions' clock gap at FF and SS | budgets hold at FF | FF: tiles -3.9 to -3.5 ps, verifier -1.7 ps; SS: tiles +0.1 to +10.8 ps, verifier -6.6 ps | 104 |
| Earliest register-driven input change after the reference clock at FF | budget + 5 ps (25 and 40 ps) | tiles 29.4 ps (tile 1) and more, verifier 43.2 ps | 104 |
| Spare cells | 1% of placed cells, reach | tile 380, verifier 437, top 323 (17 groups within 64.0 um along the axes) | 101, 102, 104 |

## Releases compared

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Hold buffers: tile, verifier, top; chip | 846, 1,448, 3,886; 8,718 | 150, 402, 910; 1,912 | 150, 402, 150; 1,152 |
| Setup / hold, top | +49.2 / +14.5 ps | +52.5 / +16.6 ps | +21.9 / +3.3 ps |
| Flat timing, setup / hold | +14.4 / +13.8 ps | +17.1 / +5.1 ps | +19.5 / +3.0 ps |
| Top's setup margin; hold margins at global route and extracted | 10; 10 and 10 ps | 45; 18 and 17 ps | 15; 7 and 5 (3 on the sign-off's extraction) ps |
| Partitions' clock gap at FF, SS | tiles 20 to 23 ps ahead | tiles +5.9 to +13.1 and +30.7 to +47.4 ps | tiles -3.9 to -3.5 and +0.1 to +10.8 ps |
| Workload power: tile, verifier, top with partitions | 25.72, 34.92, 146.20 mW | 25.63, 34.89, 145.99 mW | 25.63, 34.89, 146.08 mW |
| Verdicts | tile, verifier, ECO tile PASS; tops open on mutants | the same | the same, the tops also open on their power goals |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines taken from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). The planned sizes in the plan are the synthesized ones, with a breakdown by unit.

In release 1.2's recording build (`runs/release_1_2.rst`) the tile, the verifier and the ECO tile
(`vote_tile_eco`) pass their whole sign-off runs, and both tops pass every check but their mutants
and their power goals. Design review rows H10 to H19 are closed but H16, whose 2.3 ps figure is
untraced. The recording build's own flat timing check missed hold by 1.2 ps at an edge input, since
it counted the port budgets from the mean clock over the partitions' registers too; it now reads the
top's hand-off constraints and passes with +3.0 ps (plan, section Clock alignment of the partitions).
Open, each with its figure in `signoff/pending`:

- Mutants at the top, with the frozen tile and with the ECO tile: the testbench catches 25 of the
  30 mutants of each draw (26 needed). The five survivors of each are proved unreachable by
  k-induction (`make formal`, which runs in CI), now with no assumption beyond a reset in the first
  cycle, so every mutant that an input can reach is caught. The check counts mutants that no input
  can reach, since its own proof stays undecided at this size, so both rows are `tool:` rows.
- The top's workload power, 146.08 mW against release 1.1's 145.99 mW, and 146.24 mW with the ECO
  tile: the top's clock tree, alignment stages, flops and spares take 0.087 mW more, and three
  attempts on the tree missed.
- Thin symbols at 30 and 45 degrees size wrong at the reset configuration (design review rows S7,
  S8). Three attempts missed; the last, two-bin sums at one-pixel bins, sized the review cases but
  lost untilted symbols with modules under 2 px (rows T1 to T8).

CI (`bash .ci/run`) passed on commit `8d520ef`, the recording build's commit, in a fresh clone with
an empty HOME: 8 passed, 0 failed, in 1,323 s with CI_THREADS=4 beside the recording build. On commit
`6512d0f`, after the release build, it passed again: 8 passed, 0 failed, in 708 s with CI_THREADS=8.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On the tile of release 1.2, which is release 1.1's, it changes 1,414 instances, 3.72% of the tile's
38,053 cells, with the outline, pins, pin order, every SRAM and every spare cell where the frozen tile
has them, and its whole sign-off run passes (run 103), with gate-level runs that check the peak output
of every testbench frame against the model at two distance bins on the final netlist.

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
| `make unit-sizes` | each level's cells by unit, for the plan's size table |
| `make checks` | utilization, channel widths, SLVT share, channel nets and the floorplan targets |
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

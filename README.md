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
40 SRAMs. Release 1.0 is commit `45557fb`. Release 1.1 cuts the hold padding at its causes and adds
spare cells to every level. Its figures come from its second recording build, one call of
`make -k -j4 signoff` from an empty folder at commit `bb1b129` (runs 74 to 78,
`runs/release_1_1.rst`): the tile, the verifier and the ECO tile reach **SIGNOFF PASS**, and both
tops are **SIGNOFF OPEN** on their mutant checks alone, the `tool:` rows that release 1.0 also left
open. The release build at the release bars, one call of
`make -k -j4 signoff SIGNOFF_FLAGS=--release` from an empty folder at the release commit `986ac1d`
(runs 79 to 83), reproduced every recorded figure: the tile, the verifier and the ECO tile pass, and
both tops fail on their mutants alone, as release 1.0's did. Neither release is signed off.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Release 1.1 against release 1.0

Release 1.1 keeps the RTL of release 1.0 and changes its layout: hold repair margins derived for
each estimate from the router's slack against the sign-off's, minimum outside delays on the
partitions' ports, the top's clock tree aligned with each partition at FF by whole delay stages and
a trim, a final stage that stops when a partition's budgets no longer hold, a hold repair that pads
only the ends under its margin, repairs that take no x4 scan flop from global route on (from
placement on in the verifier), and 19-cell groups of spare cells in every level (plan, sections
Hold budgets and margins, Workload power of release 1.1, and Spare cells). The release 1.1 column
comes from the second recording build at commit `bb1b129` (runs 74 to 78); release 1.0's from its
release build, with its hold buffers and their area counted on release 1.0 built again from its
commit (runs 51 to 53).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers in the chip (four tiles, verifier, top) | 8,718 | 1,912 |
| Hold buffers: tile, verifier, top | 846, 1,448, 3,886 | 150, 402, 910 |
| Area of the hold buffers: tile, verifier, top | 73.6, 128.0, 279.5 um2 | 13.3, 30.9, 62.0 um2 |
| Cell area: tile, verifier, top (sign-off) | 6,046, 7,376, 3,493 um2 | 6,020, 7,295, 3,356 um2 |
| Spare cells: tile, verifier, top | none | 380, 437, 266 (20, 23 and 14 groups) |
| Setup / hold, tile | +16.0 / +12.3 ps | +17.5 / +3.9 ps, SIGNOFF PASS |
| Setup / hold, verifier | +33.1 / +13.2 ps | +31.8 / +4.2 ps, SIGNOFF PASS |
| Setup / hold, top | +49.2 / +14.5 ps | +52.5 / +16.6 ps, SIGNOFF OPEN (mutants) |
| Setup / hold, ECO tile | +14.8 / +12.8 ps | +17.3 / +0.4 ps, SIGNOFF PASS, 3.72% changed |
| Flat timing, setup / hold | +14.4 / +13.8 ps | +17.1 / +5.1 ps |
| Workload power: tile, verifier, top with partitions | 25.72, 34.92, 146.20 mW | 25.63, 34.89, 145.99 mW |
| Workload power: ECO tile, top with it | 25.75, 146.33 mW | 25.67, 146.15 mW |
| Partitions' clock gap at FF against their boundary registers | tiles 20 to 23 ps ahead, verifier 7 ps ahead | tiles 5.9 to 13.1 ps behind, verifier 7.5 ps behind; inputs change 21.1 ps (tile 1) and 35.5 ps (verifier) after the reference register's clock as the partitions' budgets count it, only 1.1 and 0.5 ps over their budgets of 20 and 35 ps where 5 ps are kept for the tree's movement (runs 95 to 97, review row H10) |

## Targets and results of release 1.0

Every figure comes from the release build of commit `45557fb` (`runs/release_1_0.rst`), one call
of `make -k -j4 signoff SIGNOFF_FLAGS=--release` from an empty folder. "Tile", "verifier", "top"
and "ECO" are the whole sign-off runs of the tile, the verifier, the top and the ECO tile there,
"flat" and "checks" the own checks of the same build, and "bench" the testbench in Verilator.
Power and IR drop rest on the SRAMs' typical-only views and stated power, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 ns, slack >= 0 | tile +16.0 ps, verifier +33.1 ps, top +49.2 ps, ECO +14.8 ps, flat +14.4 ps (ECO hierarchy +14.5 ps) | tile, verifier, top, ECO, flat |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +12.3 ps, verifier +13.2 ps, top +14.5 ps, ECO +12.8 ps, flat +13.8 ps (ECO hierarchy +13.7 ps) | tile, verifier, top, ECO, flat |
| Scan shift at 100 MHz | slack >= 0 | flat +788.4 ps setup, +13.8 ps hold; every chain shifts (44,701 flops, 44,661 with the ECO) | flat, checks |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | bench (test=workload) |
| SLVT share of cells | <= 28% | tile 3.9%, verifier 6.4%, top 0.6% of the synthesized cells | checks |
| Starting utilization | tile 54%, verifier 52% | 53.8%, 52.0% | checks |
| Channels between partitions | <= 12 um | 4.374 um between tiles, 11.988 um under the verifier | checks |
| Channel nets against tracks | < 60% | 57.0% in the channel under the verifier | checks |
| Routing layers | partitions M1-M6, top M7, M8-M9 power | met; top nets cross partitions on M7 north to south only | tile, verifier, top |
| Static IR drop | 2% per partition, 1% top, 3% per rail | tile 0.27%, verifier 0.44%, top 0.70% with the partitions' power (146.2 mW); stacked 0.97% over a tile and 1.14% over the verifier (`make ir-budget`) | tile, verifier, top |
| DRC, LVS | no class beyond a stock block's | tile and verifier clean, LVS passes; top clean on 324 of its 1,620 windows, LVS passes | tile, verifier, top |
| Outline (locked goal) | as fixed at RTL freeze | 15,287 um2, 24,581 um2, 157,314 um2 bounding box | tile, verifier, top |
| Changed instances of the ECO | < 5% of 38,446 | 1,212 (3.15%), and 840 kept cells with a pin on a new net | ECO |
| Coverage (all runs) | 90% lines and branches | tile 99.2%, 98.0%; verifier 98.7%, 98.1%; top 98.9%, 97.9% | tile, verifier, top |
| Mutants | 26 of 30, 14 of 20 in control | tile 26 and 19, verifier 27 and 16, ECO tile 27 and 19, top 25 and 19 with all five survivors proved unreachable, the same with the ECO tile | tile, verifier, ECO, top, `make formal` |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines taken from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2). The planned sizes in the plan are the synthesized ones, with a breakdown by unit.

In release 1.1's second recording build (`runs/release_1_1.rst`) the tile, the verifier and the ECO
tile (`vote_tile_eco`) pass their whole sign-off runs, and both tops pass every check but their
mutants. What the first recording build left open (the verifier's power, the tops' hold and port
buffer, and design review rows H1, H2, H3 and H6) is closed by runs 64 and 66 to 73
(`runs/release_1_1_closing.rst`). Open, each with its figure in `signoff/pending`:

- Mutants at the top, with the frozen tile and with the ECO tile: the testbench catches 25 of the
  30 mutants of each draw (26 needed). The five survivors of each are proved unreachable by
  k-induction (`make formal`, which runs in CI), now with no assumption beyond a reset in the first
  cycle, so every mutant that an input can reach is caught. The check counts mutants that no input
  can reach, since its own proof stays undecided at this size, so both rows are `tool:` rows.
- Thin symbols at 30 and 45 degrees size wrong at the reset configuration (design review rows S7,
  S8). Three attempts missed; the last, two-bin sums at one-pixel bins, sized the review cases but
  lost untilted symbols with modules under 2 px (rows T1 to T8).

CI (`bash .ci/run`) passed on commit `c27535a` in a fresh clone with an empty HOME: 8 passed,
0 failed, in 821 s, with the lock compared. On commit `49a9fc5`, which differs from the release
commit in documents and comments only, it passed again: 8 passed, 0 failed, in 1,217 s with
CI_THREADS=4 beside the release build.

The suppression ECO is built on the routed tile by `make eco` (`eco/`, `runs/vote_tile_eco.rst`).
On the tile of release 1.1 it changes 1,414 instances, 3.72% of the tile's 38,053 cells, with the
outline, pins, pin order, every SRAM and every spare cell where the frozen tile has them, and its
whole sign-off run passes (run 76), with gate-level runs that check the peak output of every
testbench frame against the model at two distance bins on the final netlist.

Own checks that stand beside the sign-off: scan shift through every chain (`make scan-sim`),
the four-state run (`make fourstate`), flat timing (`make flat-timing`), the floorplan targets
(`make checks`), the IR budget of the levels stacked on one rail (`make ir-budget`), the same on the
ECO hierarchy (`make eco-checks`, `make eco-ir-budget`), the proofs behind the unreachable mutants
(`make formal`) and the partitions' resolved hand-off budgets against their own constraints
(`make budget-check`). Each was seen to fail on a bad input. `make hold-compare` compares the router's
hold slack with the sign-off's on the same endpoints, and `make cell-counts` counts hold buffers and
spare cells apart from the function's cells.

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
| `make handoff` | the hand-off views under `build/handoff/frozen` (`HANDOFF=eco` for the ECO hierarchy): merged GDS, abstract, Liberty per corner, netlists, SPEF, each mode's SDC of the top and the partitions' budgets resolved per mode and corner (`doc/integration.rst`) |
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

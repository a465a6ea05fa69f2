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
40 SRAMs. It is **not signed off**: the open items are listed below and in `signoff/pending`.

![Top-level layout](runs/eggplant_fpd_final.png)

The die is an L whose notch, the northeast quarter of the bounding box, holds the image-sensor PHY.
The four tiles stand in a row over a band of top logic along the south edge, and the verifier sits
above tiles 0 and 1.

## Targets and results

Each figure names the run that made it; `runs/table.rst` lists the runs and `runs/*.rst` their
records. "Tile" is the vote tile's whole sign-off run of 19:15 (SIGNOFF PASS,
`runs/vote_tile_signoff.rst`), "verifier" the verifier's of 18:20 (SIGNOFF PASS,
`runs/verifier_signoff.rst`), "top" the top's of 20:46 (SIGNOFF OPEN, `runs/top_signoff.rst`),
"flat" the flat timing run of 17:32 (`runs/flat_timing.rst`), "ECO" the runs of the suppression ECO
(`runs/vote_tile_eco.rst`) and "bench" the testbench in Verilator. Power and IR drop rest on the
SRAMs' typical-only views and stated power, so they are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 ns, slack >= 0 | tile +16.0 ps, verifier +13.6 ps, top +46.8 ps, flat +14.4 ps | tile, verifier, top, flat |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | tile +12.3 ps, verifier +11.2 ps, top +9.5 ps, flat +9.9 ps | tile, verifier, top, flat |
| Scan shift at 100 MHz | slack >= 0 | tile +6.7 ns setup, verifier +6.4 ns, flat +775.6 ps setup, +9.9 ps hold | tile, verifier, flat |
| Sustained edge rate, slower pass, all edges in one tile | <= 3.0 cycles per edge | 3.000 | bench (test=workload) |
| SLVT share of cells | <= 28% | tile 6.0%, verifier 7.4%, top 2.1% | final netlists, `scripts/checks/slvt_share.py` |
| Starting utilization | tile 54%, verifier 52% | 53.8%, 52.2% | placed DEFs, `scripts/checks/utilization.py` |
| Channels between partitions | <= 12 um | 4.374 um between tiles, 11.988 um under the verifier | top placed DEF, `scripts/checks/channel_widths.py` |
| Channel nets against tracks | < 60% | 54.2% in the channel under the verifier | top placed DEF, `scripts/checks/channel_nets.py` |
| Routing layers | partitions M1-M6, top M7, M8-M9 power | met; top nets cross partitions on M7 north to south only | tile, top, `flow/top/check_crossings.py` |
| Static IR drop | 2% per partition, 1% top, 3% per rail | tile 0.27%, verifier 0.43%, top 0.70% with the partitions' power; 1.14% stacked over the verifier | tile, verifier, top, `make ir-budget` |
| DRC, LVS | no class beyond a stock block's | every level clean, LVS passes | tile, verifier, top |
| Cells per level (estimates) | tile 22,000, verifier 20,000, top 10,000 | 34,853, 39,781, 16,564 synthesized | synthesis, verifier |
| Wider suppression (design review R10) | < 4% of tile cells | +1.2% to +2.6% by trial synthesis | synthesis |
| Coverage (all runs) | 90% lines and branches | top 98.9% lines, 97.9% branches; tile 99.2%, 98.0%; verifier 98.7%, 98.1% | top, tile, verifier |
| Mutants | 26 of 30, 14 of 20 in control | tile draw 26 of 30 and 19 of 20, verifier 27 and 16, top 24 and 19 | tile, verifier, top |

## Status

RTL freeze is declared (`doc/plan.rst`, section RTL freeze), with the outlines taken from the
utilization targets: the tile is 83.754 x 182.520 um, the verifier 134.676 x 182.520 um, and the
L-shaped die has a bounding box of 350.568 x 448.740 um with the northeast quarter as its notch
(117,985 um2).

Every level has a routed database and a GDS, and the top's GDS is merged with the partitions'.
Both partitions pass their whole sign-off runs (SIGNOFF PASS). The top's whole run passes every
check but the mutants (SIGNOFF OPEN), so the design is not signed off. What is open, each with its
figure, stands in `signoff/pending`:

- Mutants at the top: the testbench catches 24 of the 30 mutants of the top's draw (26 needed).
  Five of the survivors no input reaches, and the sixth changes only the cycle in which `edge_ready`
  reopens after a marker error, which no run checks.
- A thin symbol at 45 degrees sizes wrong at the reset fall fraction (second review case S2).
- The synthesized cell counts exceed the estimates (the trackers, the line table and the stored
  correlation values take most of it); they stay under the locked ceilings.

The ECO that widens peak suppression to two distance bins is built on the routed tile by `make eco`
(`eco/`, `runs/vote_tile_eco.rst`): 1,634 changed instances, 4.25% of the tile's cells. Its database
passes every check of its own configuration that has run (+15.4 ps setup, +13.1 ps hold, frozen
outline, pins and SRAMs, DRC, LVS), and the testbench passes on its RTL with `+expect=s2`. Its whole
sign-off run, the top with the ECO's tile and flat timing on it have not run yet.

Own checks that stand beside the sign-off: scan shift through every chain (`make scan-sim`),
the four-state run (`make fourstate`), flat timing (`make flat-timing`), the floorplan targets
(`make checks`) and the IR budget of the levels stacked on one rail (`make ir-budget`, which passes).
Each was seen to fail on a bad input.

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
| `make -k -j4 signoff` | every level from a clean checkout to GDS and its whole sign-off run, the frozen design and the ECO, the own checks on both hierarchies and the IR budgets; `SIGNOFF_FLAGS="--release --record"` for a release |
| `make handoff` | the hand-off views under `build/handoff/frozen` (`HANDOFF=eco` for the ECO hierarchy): merged GDS, abstract, Liberty per corner, netlists, SPEF and each mode's SDC (`doc/integration.rst`) |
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

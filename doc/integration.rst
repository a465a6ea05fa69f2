===============================
Eggplant-FPD integration guide
===============================

``eggplant_fpd`` is a hard block for the imager SoC, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
It contains four ``vote_tile`` partitions, one ``verifier`` partition and 40 SRAMs, and is delivered as an L-shaped layout that wraps the image-sensor receiver PHY.
You place it, feed its supplies from bumps, drive its two clocks and two resets, and time it with the views that ``make handoff`` writes.
What the ports carry is given in the Eggplant-FPD interface specification, and the design itself in the Eggplant-FPD plan.

Unless a figure names another run or release, it comes from release 1.6 (``runs/release_1_6.rst``): the layouts of runs 192 (tile), 193 (ECO tile), 194 (verifier) and 196 (top), their whole sign-off runs 199 (ECO tile), 200 (tile), 201 (verifier), 202 (top) and 203 (top with the ECO tile), the own checks on those layouts, and the hand-off views that ``make handoff`` wrote from them for both hierarchies.
The ECO tile passes its whole sign-off run. The tile, the verifier and the tops are open on release 1.1's power figures, an own goal, and the tops also on their mutants, a ``tool:`` row; ``signoff/pending`` and the README give the reasons, and the chip is not signed off.
The times that the hand-off targets took were not measured again and keep their earlier builds.


Outline and the PHY notch
=========================

The die is the bounding box of 350.568 x 448.740 um without its northeast quarter, which is the notch for the PHY.
The notch runs from (175.284, 224.370) to (350.568, 448.740) um, counted from the block's southwest corner, and the package fixes its corner.
The die area is 117,985 um\ :sup:`2`.
No row, strap, pin or wire of the block enters the notch, and the layout places an obstruction over it on every routing layer.

.. list-table:: Placement inside the block
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Position (um)
   * - Tiles ``u_tile0`` to ``u_tile3``
     - 83.754 x 182.520 each, at x = 1.296, 89.424, 177.552 and 265.680, y = 23.220
   * - ``u_verifier``
     - 134.676 x 182.520, at (1.296, 217.728)
   * - South band of top logic
     - 22.14 high, under the tile row
   * - Notch band
     - 17.55 high, above tiles 2 and 3 and along the notch

The outline and positions are computed by ``flow/top/floorplan.py`` and applied by ``flow/top/floorplan.tcl``.
LEF has no L-shaped size, and the kit's technology LEF defines no OVERLAP layer, so the abstract's SIZE is the bounding box.
``flow/top/views.tcl`` cuts the notch out of the abstract's obstructions, so your router may use the notch, but your placer will see the whole bounding box as the block.
Place the PHY in the notch as a fixed instance and accept that overlap with the block's bounding box.


Pins
====

Every signal pin lies on the west, north or south edge, and none lies on the east edge or on the two edges of the notch.
``flow/top/floorplan.py`` gives each group of ports its edge region, and the pin placer chooses the order inside the region to shorten the wires.
The order is therefore the one in the abstract, fixed by the routed database.

.. list-table:: Pins of ``eggplant_fpd`` by edge
   :header-rows: 1
   :widths: 10 40 14 36

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - West
     - ``rst_n``, ``clk``, ``edge_*``, ``scan_in``, ``scan_out``, ``scan_en``
     - M4
     - y = 2.028 to 23.148 (``rst_n`` at 5.964, ``clk`` at 12.684, ``edge_data`` from 2.220 to 20.940, ``scan_en`` at 23.148)
   * - North
     - ``cand_data``, ``cand_ready``, ``cand_valid``
     - M5 and M7
     - x = 138.636 to 151.020 on the north edge of the west arm, next to the notch
   * - South
     - ``reg_*``
     - M5 and M7
     - x = 139.664 to 150.348, with ``reg_clk`` at 144.272

The bits ``reg_wdata[12]`` to ``reg_wdata[14]`` lie at x = 2.028 to 2.124 um and ``reg_wdata[15]`` at x = 348.432 um, because no register field holds them and nothing inside the block reads them.
The same holds for ``edge_data[31]`` to ``edge_data[38]``, which are reserved.

The partitions' pins are placed by ``flow/partition/vote_tile_pins.tcl`` and ``flow/partition/verifier_pins.tcl``, with the helpers of ``flow/common/pins.tcl``.
You do not connect to them, but the ECO keeps their order.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
The partitions carry their grid on M1, M2, M5 and M6 with their supply pins on M6.
The top's grid (``flow/top/pdn.tcl``) reaches those pins from M7 and is a dense mesh up to M9.

.. list-table:: Top supply grid
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Width (um)
     - Pitch per net pair (um)
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 5.4
   * - M8, M9
     - 1.6
     - 5.4

Sign-off feeds the block from bumps 43.2 um apart for each rail, with the two rails interleaved and the notch left out.
Each bump is taken as a pad of about 16 um, which feeds five points along each M9 strap of its rail under it.
The points are written by ``scripts/power_sources.py`` into the top's sign-off configuration.
Your bumps must be at least this dense over the block, or the drop below no longer holds.

The static IR drop limit is 3% per rail, shared as 1% for the top and 2% for each partition.
The top's whole run of run 202 read 0.70% with the partitions' power from their own runs, 146.2 mW in all.
Stacked on the partitions' own drops, 0.357% in the tile (run 200) and 0.397% in the verifier (run 201), this reaches 1.06% over a tile and 1.10% over the verifier (``make ir-budget``).
The drop is counted from the bumps, so your package and bump network are outside it.
Of the 3% per rail, 1.90 points are not used inside the block.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 12 32 32

   * - Clock
     - ``func``
     - ``shift``
     - Tree latency at SS, TT, FF (ps)
     - Relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 571.0, 435.8, 361.0 (min 508.0, 393.1, 327.0)
     - core clock
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - 54.4, 41.1, 33.8 (min 50.6, 38.1, 31.2)
     - asynchronous to ``clk``

The latencies are the rising ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs of the timing models at zero input slew, written by the hand-off's view step (``build/handoff/frozen``) on the top of run 196.
Sign-off read a mean clock arrival at the top's port registers of 541.5, 423.7 and 355.1 ps for ``clk`` and 68.0, 49.9 and 39.6 ps for ``reg_clk`` at SS, TT and FF (run 202).
The final stage of run 196 clocked no partition's registers more than 3.5 ps ahead of their boundary registers at FF, against the flow's limit of 10 ps.
The port budgets count from the mean clock arrival at the block's registers, so clock your own flops on these ports with the same arrival.
Every picosecond by which your clock arrives earlier is taken from the outside budget of a setup check.

``clk`` and ``reg_clk`` need no phase relation, and the block expects none.
Sign-off applies 30 ps of setup uncertainty, 8 ps of hold uncertainty and 5% OCV on cells and wires, and these terms are in the hand-off SDC.
The timing models give a minimum period of 890.2 ps for ``clk`` and 567.5 ps for ``reg_clk`` at SS, and a minimum high pulse width of 135.5 ps and 73.2 ps at zero input slew.


Resets
======

Both resets are active low, assert asynchronously and are released through a reset synchronizer in their own clock domain.
You can release them at any time.
No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - Resets the core, the configuration registers, DISCARDS, FRAMES, the queues and the snapshot. The tiles clear their accumulators (128 cycles) and the verifier its histograms (256 cycles), and ``edge_ready`` and ``cand_valid`` stay low until both clears are done. A register access that the core has not completed when ``rst_n`` asserts waits and completes after the core leaves reset. The interface specification (Where requests meet) gives the meaning of an acknowledge that is high when ``rst_n`` falls.
   * - ``reg_rst_n``
     - ``reg_clk``
     - Returns the register front end to idle with ``reg_ack`` low. The core, its registers and the frame in progress are not affected. A write whose request level had already risen may or may not be applied.

``rst_n`` also clears the register clock's copy of the core reset at once.
That path is bounded by one ``reg_clk`` period in the constraints.


Register port crossing
======================

Drive ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from ``reg_clk`` and hold them until ``reg_ack``.
Inside the block the request and acknowledge levels cross through two-flop synchronizers, and the held address, data and read word are sampled only after a synchronized level has risen.
An access reaches ``reg_ack`` about 4 ``reg_clk`` cycles after it is taken, and back-to-back accesses take 8 to 10 cycles each.

The constraints bound every path between the two clocks to one core period (1,000 ps, ``-ignore_clock_latency``) in both directions and drop hold between them.
The hand-off SDC keeps these exceptions.
If you time the block flat, keep them, and add no crossing of your own between ``reg_clk`` and ``clk`` at the block's ports.


Scan
====

The block has 12 scan chains with 44,700 flops, shifted by the scan-shift simulation (``make scan-sim``) through every chain on the layouts of runs 192, 194 and 196.
``scan_en`` is the shift enable and the test enable of every clock gate.
In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 10 ns.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Level
     - Shift clock
   * - 0 to 7
     - tile k on chains 2k and 2k+1
     - ``clk``
   * - 8 and 9
     - verifier
     - ``clk``
   * - 10
     - top
     - ``clk``
   * - 11
     - top
     - ``reg_clk``

The kit's scan flops have only an inverted output, so whether a chain inverts depends on how its flops were stitched in layout.
Take each chain's inversion from the routed netlist when you write the patterns.
No chain ends on a synchronizer's first stage, and the reset synchronizers are not in scan.
Flat timing (``make flat-timing`` on the layouts of runs 192, 194 and 196) met shift with +790.6 ps of setup and +3.7 ps of hold.


Spare cells
===========

Every level holds groups of spare cells for a fix in the metal layers after masks.
A group has two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``, two ``SDFHx1`` scan flops and one ``ICGx1`` clock gate, with a ``TIEHIx1`` and a ``TIELOx1`` that hold every input.
The mix, the counts and the reasons are given in the Eggplant-FPD plan, section Spare cells.

.. list-table:: Spare cells of each level
   :header-rows: 1
   :widths: 22 18 20 40

   * - Level
     - Groups
     - Spare cells
     - Farthest core point from a group
   * - ``vote_tile``
     - 20
     - 380
     - 21.1 um (limit 25 um)
   * - ``verifier``
     - 23
     - 437
     - 26.3 um (limit 30 um)
   * - ``eggplant_fpd`` (own logic)
     - 17
     - 323
     - 54.0 um along the axes (limit 80 um along the axes)

The whole block holds 4 x 380 + 437 + 323 = 2,280 spare cells.
The figures come from the placement logs of runs 192, 194 and 196, and the centres below from their final DEFs, rounded to the micron and counted from the level's southwest corner.
A group's centre is the mean of the centres of its cells, ties included, as the flow's spare report takes it.

Each spare is named ``spare_GROUP_N`` and its ties ``spare_GROUP_tiehi`` and ``spare_GROUP_tielo``, on the nets ``spare_GROUP_high`` and ``spare_GROUP_low``.
In a level's own database (``6_final.odb`` of the level) you find them with these OpenROAD Tcl lines::

   get_cells spare_*
   get_cells spare_peak_test_*
   foreach tie [get_cells spare_*_tiehi] { puts [get_full_name $tie] }

The first finds every spare of the level, the second one group, and the third prints one line per group.
In a flat netlist of the whole block the partitions' spares are under their instances, for example ``get_cells u_tile2/spare_*``.

.. list-table:: Spare groups and their centres
   :header-rows: 1
   :widths: 16 22 30 32

   * - Level
     - Group
     - Placed at
     - Centre (um)
   * - ``vote_tile``
     - ``peak_scan``
     - peak scan, ``u_scan``
     - (36, 36)
   * - ``vote_tile``
     - ``peak_test``
     - peak test, ``u_peak_test``
     - (39, 39)
   * - ``vote_tile``
     - ``tracker``
     - segment trackers, ``g_tracker[*].u_tracker``
     - (37, 137)
   * - ``vote_tile``
     - ``grid0`` to ``grid16``
     - spread over the core, in this order
     - (62, 85), (73, 10), (20, 83), (63, 173), (19, 173), (11, 12), (71, 45), (11, 43), (61, 123), (42, 10), (42, 104), (42, 70), (40, 166), (20, 119), (20, 150), (63, 24), (58, 152)
   * - ``verifier``
     - ``pairing``
     - pairing, ``u_pairing``
     - (106, 43)
   * - ``verifier``
     - ``period``
     - period, ``u_period``
     - (93, 119)
   * - ``verifier``
     - ``size_snap``
     - size snap, ``u_size_snap``
     - (102, 93)
   * - ``verifier``
     - ``grid0`` to ``grid19``
     - spread over the core, in this order
     - (2, 2), (21, 180), (21, 82), (113, 180), (61, 1), (41, 132), (132, 2), (57, 51), (66, 173), (60, 93), (21, 37), (96, 9), (113, 146), (71, 142), (84, 67), (30, 8), (21, 112), (21, 151), (75, 27), (91, 162)
   * - ``eggplant_fpd``
     - ``sequencer``
     - sequencer, ``u_sequencer``
     - (130, 15)
   * - ``eggplant_fpd``
     - ``distributor``
     - distributor, ``u_distributor``
     - (160, 10)
   * - ``eggplant_fpd``
     - ``register_file``
     - register file, ``u_register_file``
     - (145, 11)
   * - ``eggplant_fpd``
     - ``grid0`` to ``grid13``
     - spread over the core, in this order
     - (26, 429), (324, 216), (157, 317), (36, 210), (317, 13), (203, 212), (42, 9), (143, 432), (81, 417), (245, 8), (114, 211), (270, 215), (157, 253), (149, 383)

NAND and OAI inputs are tied high and every other input low, and every output is open.
The spare flops and clock gates are clocked by ``clk`` from a leaf of the clock tree, with ``D``, ``SI``, ``SE`` and ``ENA`` held low, so they hold no state that matters and the clock gates' outputs stay low.
The spare flops are on no scan chain and need no patterns.
If a fix takes a spare flop into use, add it to a chain or account for it in the test coverage, since the scan checks refuse a spare flop whose output is connected and that is on no chain.
Every spare except the flops is ``dont_touch``, so a repair or resizing step leaves it alone.


Port budgets
============

Each port's outside delay counts from the mean clock arrival at the block's registers, and the minimum delay is 0 ps on every port of the block.
The values stand in ``constraints/eggplant_fpd.sdc``.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - Load
   * - ``edge_valid``, ``edge_data``, ``edge_pass``, ``edge_first``, ``edge_last`` in, ``edge_ready`` out
     - ``clk``
     - 400
     - 3,000
     - 5 fF
   * - ``cand_ready`` in, ``cand_valid``, ``cand_data`` out
     - ``clk``
     - 550
     - 3,000
     - 10 fF
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2,500
     - 3,000
     - 5 fF
   * - ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``[10]`` in, ``scan_out[0]`` to ``[10]`` out
     - ``clk``
     - 400
     - 3,000
     - 5 fF
   * - ``scan_in[11]`` in, ``scan_out[11]`` out
     - ``reg_clk``
     - 400
     - 3,000
     - 5 fF

Every input is driven by ``BUFx2_ASAP7_75t_R`` in the sign-off constraints.
With that driver the top's whole run of run 202 met setup by +45.5 ps and hold by +3.6 ps, with 6.4 ps of port skew against a limit of 50 ps.
The timing models are written without the driver, and with ideal input transitions the FF model's session read its worst hold at -1.6 ps, so time the block with your own driver on every input.
Flat timing finds the block's worst hold at FF from ``edge_data`` into the edge input stage.
Keep the minimum delay of the edge inputs at or above 0 ps against the block's clock arrival.


Partition budgets
=================

Each partition gives 700 ps of outside delay to every input and output in ``func`` and 3,000 ps in ``shift``, against the mean clock arrival at its registers.
The one exception is the verifier's line table read, which passes the verifier without a register: ``sts_line_addr`` and ``sts_line_data`` get 350 ps each in ``func``.
Inputs that a register of the top drives, and outputs that a register of the partition drives, carry a minimum delay against the partition's mean clock arrival.
The plan derives them, in the section Hold budgets and margins, from the earliest change that the routed top gives at each partition's register-driven inputs at FF, counted from the early clock at the partition's reference register on the pin's late clock less the reconvergence credit, less 5 ps for the movement of the tree between builds. The top of run 146 gives 31.0 ps at the tiles (tile 2, the least of the four) and 47.8 ps at the verifier, which allow the 20 ps and 35 ps that the constraints hold.

.. list-table:: Minimum outside delays of the partitions
   :header-rows: 1

   * - Ports
     - ``vote_tile``
     - ``verifier``
   * - Inputs that a register of the top drives
     - 20 ps
     - 35 ps
   * - Outputs that a register of the partition drives
     - -10 ps
     - -10 ps
   * - Tile index, scan inputs, scan enable, scan outputs, line-table data
     - 0 ps
     - 0 ps

A minimum output delay of -10 ps means that the top needs each output held for 10 ps after the partition's clock.
The top's clock places each partition's registers 0 to 4 ps ahead of the top's registers on its ports at FF once routed (plan, section Clock alignment of the partitions), so a partition's outputs change no sooner than the top needs.
The values stand in ``constraints/vote_tile.sdc`` and ``constraints/verifier.sdc``.
Every other partition port is registered inside its partition.

.. list-table:: Budget of a path between two partitions in ``func``
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Derivation
     - Time
   * - Inside the sending or receiving partition
     - 1,000 ps - 700 ps - 30 ps uncertainty
     - 270 ps
   * - Top-level wire from pin to pin
     - longer runs get a repeater register
     - under 350 ps
   * - Left for OCV and skew
     - 1,000 ps - 30 ps - 270 ps - 350 ps - 270 ps
     - 80 ps
   * - OCV at 5% on 0.89 ns
     -
     - about 45 ps
   * - Skew between partitions
     - 80 ps - 45 ps
     - about 35 ps

The derivation is the one in the Eggplant-FPD plan, section Sizes and margins.
Flat timing of the layouts of runs 192, 194 and 196 (``make flat-timing``) meets setup by +13.3 ps at SS and hold by +3.7 ps at FF across all levels with the frozen tile, and by +8.5 ps and +3.7 ps with the ECO tile of run 193, counting the port budgets from the top's hand-off constraints.


Resolved partition budgets
==========================

The partitions' own constraints read the mode from the environment and take their reference register from the sign-off's helper, so your timer can't read them as they stand.
``make handoff`` therefore delivers the budgets as one resolved file per partition, mode and corner, such as ``vote_tile_func_ff.sdc``, which any SDC timer reads without the sign-off's files.
Each file is written by ``flow/partition/budgets.tcl`` in a session with one corner, the routed partition (``6_final.odb``) and its extraction (``6_final.spef``).
It holds every budget as a number and every ``-reference_pin`` by name, and keeps the port drivers of the sign-off constraints.
Register names from synthesis contain ``$`` (for example ``u_scan.ring_prev_out_data[43]$_DFFE_PP_/CLK``), which the files keep inside braces, so that Tcl substitutes nothing.

Read the file of the corner that you time at.
The register nearest the mean clock arrival is a different one at each corner, and the reference register also sets how much clock reconvergence pessimism a port path gets back.
A file resolved at SS therefore times the partitions at TT and FF differently, by up to 18.1 ps at the tile at TT and 14.1 ps at the verifier at FF on release 1.1's partitions (run record Partition budgets in the hand-off).

``make budget-check`` times each partition in every mode at SS, TT and FF, each in a session of its own, once with its own constraints as the flow reads them and once with the resolved file with nothing set.
It compares the worst setup and hold slack, the TNS, the number of violating endpoints and the setup and hold slack of every endpoint and port, and fails on any difference over 0.01 ps.
It also fails on a missing file, a session that fails, a line that it can't parse, an object that the file names and the design lacks, and on ``source``, ``proc``, ``env(``, ``/opt/``, ``SIGNOFF`` or a ``$`` outside a braced object name in a resolved file.
``make budget-check-test`` runs it on four spoiled copies, which it must reject.

The budget check on the release 1.1 partitions (``make budget-check THREADS=4``, 35 s) found no difference in any pair, over the 16,646 endpoints and ports of the tile and the 22,416 of the verifier.
Both ways gave these worst slacks, identical to 0.0001 ps.

.. list-table:: Worst slack of the partitions with their own constraints and with the resolved budgets (ps)
   :header-rows: 1

   * - Partition
     - Mode
     - Corner
     - Setup, own
     - Setup, resolved
     - Hold, own
     - Hold, resolved
   * - ``vote_tile``
     - ``func``
     - SS
     - 11.6
     - 11.6
     - 8.2
     - 8.2
   * - ``vote_tile``
     - ``func``
     - TT
     - 78.0
     - 78.0
     - 6.5
     - 6.5
   * - ``vote_tile``
     - ``func``
     - FF
     - 111.7
     - 111.7
     - 5.9
     - 5.9
   * - ``vote_tile``
     - ``shift``
     - SS
     - 6,711.6
     - 6,711.6
     - 8.2
     - 8.2
   * - ``vote_tile``
     - ``shift``
     - TT
     - 6,778.0
     - 6,778.0
     - 6.5
     - 6.5
   * - ``vote_tile``
     - ``shift``
     - FF
     - 6,811.7
     - 6,811.7
     - 5.9
     - 5.9
   * - ``verifier``
     - ``func``
     - SS
     - 8.7
     - 8.7
     - 6.5
     - 6.5
   * - ``verifier``
     - ``func``
     - TT
     - 89.9
     - 89.9
     - 7.3
     - 7.3
   * - ``verifier``
     - ``func``
     - FF
     - 121.8
     - 121.8
     - 5.1
     - 5.1
   * - ``verifier``
     - ``shift``
     - SS
     - 6,365.2
     - 6,365.2
     - 6.5
     - 6.5
   * - ``verifier``
     - ``shift``
     - TT
     - 6,527.6
     - 6,527.6
     - 7.3
     - 7.3
   * - ``verifier``
     - ``shift``
     - FF
     - 6,598.0
     - 6,598.0
     - 5.1
     - 5.1

No endpoint of either partition violates in any of these sessions.

The files resolve the budgets as the router's timer reads the partitions' constraints.
OpenSTA 3.1.0 reads the ``func`` files of every corner without a warning.
Reading the partitions' own constraints, however, it takes another register as the reference at every corner, through the helper's other branch, and its worst slacks with the resolved files then differ from those with the own constraints by up to 0.45 ps (tile hold at FF).
Its slack on each port was not compared.


Estimates
=========

The SRAMs (``fakeregfile_128x64`` in the tiles, ``fakeram_256x64`` in the verifier) have a typical Liberty view only.
Every corner's view of the partitions, and so of the top, times them with that view, with a derate of 10% in place of 5% on their cells.
Their access time of 218 ps, the tile's bank forward path, the power of 145.8 mW and the IR drop are therefore estimates.
The SRAMs also have no layout, so their cells are empty in the merged GDS, and your GDS merge must supply them.


Hand-off views
==============

``make handoff`` writes the views of the frozen hierarchy into ``build/handoff/frozen/``.
It depends on the real layout targets, so on a clean checkout it builds every level first.
On built databases it took 45 s with two threads.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``eggplant_fpd.gds``
     - The merged GDS, the top with both partitions' layouts in their placeholders
   * - ``eggplant_fpd.lef``
     - Abstract with the notch cut out of its obstructions
   * - ``eggplant_fpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, each written in a session with one corner and the partitions' views of that corner, from constraints without input drivers
   * - ``eggplant_fpd_func_ss.sdc`` to ``eggplant_fpd_shift_ff.sdc``
     - Constraints of each mode at each corner with every budget and reference pin resolved, so that they read without the sign-off helpers. The register nearest the mean clock differs between corners (three different registers for each clock in ``func`` on the top of run 146), so each corner has its own file.
   * - ``vote_tile_func_ss.sdc`` to ``vote_tile_shift_ff.sdc``, ``verifier_func_ss.sdc`` to ``verifier_shift_ff.sdc``
     - The partitions' budgets, one file per mode and corner (``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``), resolved on the routed partition with the port drivers kept
   * - ``eggplant_fpd.v``, ``vote_tile.v``, ``verifier.v``
     - Routed netlists of every level
   * - ``eggplant_fpd.spef``, ``vote_tile_ss.spef`` (and ``_tt``, ``_ff``), ``verifier_ss.spef`` (and ``_tt``, ``_ff``)
     - Extracted parasitics of every level. The kit has one set of RC rules, so the top has one file for all corners, extracted as the sign-off extracts it.
   * - ``MANIFEST``
     - Each file with its size, digest and source, and the repository revision

For flat timing, link ``eggplant_fpd.v`` with the partitions' netlists and read each partition's SPEF with ``read_spef -path`` on its instance.
The timing models leave out the exceptions that name an endpoint, such as the bound on ``rst_n`` into the register clock's copy of the core reset, so that arc is tighter in the model than in the constraints.
The top's constraints are resolved at each corner, six files for the two modes, since the register nearest the mean differs between corners.
They are written in a session of one corner without port drivers, and the register that such a session picks can differ from the one that the top's sign-off picks with its own extraction and drivers: on release 1.2's top every corner picks another register, and flat timing with the sign-off's registers reads ``edge_ready`` hold 13.0 ps lower and ``cand_valid`` setup 7.9 ps lower at FF, both far inside their budgets (design review, row H22).
Whether the top's own constraints and these files time the top alike has not been checked as ``make budget-check`` checks the partitions'.
The views are written by ``flow/top/views.tcl``, the partition budgets by ``flow/partition/budgets.tcl`` (``make budgets``, about 20 s with four threads), and all are listed by ``scripts/handoff_manifest.py``.
The targets stand in ``mk/handoff.mk``.
The partitions' own views are rebuilt by ``make views``.


ECO hierarchy
=============

The suppression ECO widens the tiles' peak suppression to two distance bins on the routed tile database (``runs/vote_tile_eco.rst``).
On the tile it changed 1,451 instances (1,138 added, 250 removed, 34 resized and 29 moved), 3.79% of the tile's 38,291 placed cells with its 380 spares, and kept the tile's outline, pins, pin order, SRAMs and spare cells (run 199).
``make handoff HANDOFF=eco`` writes the same views into ``build/handoff/eco/``, with the ECO tile's views in every model, netlist and SPEF.
Its GDS is the top's own layout merged again with the ECO tile's layout by ``make eco-top-gds``.
On built databases it took about 90 s, half of it in the GDS merge.

The top's own layout is the frozen one, so the abstract and the constraints are the same as in the frozen hierarchy.
The ECO tile adds about 4.9 ps to the ``clk`` tree latency at SS (575.9 ps against 571.0 ps in the timing models).
Flat timing, the scan shift and the four-state run pass on the ECO hierarchy on the layouts of runs 193, 194 and 196. The state of the ECO's sign-off runs is in the README.
The ECO shortens chain 0 of each tile from 3,664 to 3,654 flops and keeps every chain's inversion, so patterns must be written again for it.

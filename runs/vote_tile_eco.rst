Vote tile suppression ECO
=========================

The peak suppression of the vote tile widens from plus or minus one distance bin to plus or minus
two (``SUPPRESS`` = 2). The change is made on the routed database of the frozen tile, run 6 of the
run table, by ``make eco``. The frozen RTL, scripts and database are left as they are, and the
RTL and testbench changes stand in one patch that make applies to copies in ``build/eco/``.
``eco/README.rst`` describes the steps.

Functional patch
----------------

The patched RTL synthesizes to 35,229 cells with 7,317 registers, against 34,861 cells and 7,327
registers for the frozen tile. Synthesis renames gates and nets from run to run, so the routed
netlist and the new one are compared by function over 2,048 random cycles, with the registers,
memory outputs and input ports as shared inputs:

=========================================  =========================================================
Item                                       Count
=========================================  =========================================================
Endpoints whose function changed           442 (418 in ``u_peak_test``, 24 in ``u_scan``)
Registers added                            24 (``u_scan.word_tail[24]`` to ``[47]``, the held bytes
                                           of the wider window)
Registers removed                          34 (the fourth peak group of ``u_peak_test`` and
                                           ``u_peak_sort``)
Registers kept under their routed names    3 (``u_peak_test.candidate_distance`` bits whose reset
                                           mark differs)
Gates built from the new netlist           593, and 100 inverters onto existing nets
Ties on inputs of kept gates               290
Loads moved to a kept register             157
Gates swept                                224
=========================================  =========================================================

With three peak groups in place of four, the peak sort and the peak list lose an input. Their
routed logic is kept: the removed valid flags are tied to zero, gates that became constant or a
plain wire are swept, and the loads of the removed count and distance registers, which the
comparison shows that no endpoint reads any more, move to the nearest kept register. Rebuilding
these two blocks from the new netlist instead took the change to 2,425 cells (6.3%) before any
repair.

Each new gate is placed at the mean of the cells it joins and legalized with every other cell
locked. New registers are scan flops that join the chain ahead of their nearest sibling.

Timing repair
-------------

The new cones first read -296 ps of setup at global route. The word counter ``u_scan.word_index``
starts the worst paths, which now run through two stages of maxima into ``test_prev`` and
``test_next``, 15 cells deep:

.. code-block:: text

   u_scan.word_index[3]$_DFF_P_/QN   437.0   (SDFHx2, launched 43 ps after the capture clock)
   rebuffer1325/Y (BUFx16f, fanout 59)   508.7
   eco_60913_ ... eco_60976_ (14 new gates)   1283.6
   u_peak_test.test_prev[1][0][0]$_DFF_P_/D   slack -46.4 ps after the router's own repair

Repair on extracted wires alone stopped there, since each further step cost more area than it
gained. Repair on the global routes with every cell free went the other way: the estimates read
the frozen paths worse than their extracted wires, and it had resized 1,381 frozen cells that
needed nothing when it was stopped. The ECO's route stage therefore holds every frozen cell
(``dont_touch``) and repairs the new cells alone on the global routes, which met setup with 143
buffers and 437 resized new cells. Hold is repaired 5 ps past the 10 ps margin. In an earlier run
detailed routing left one new end at 9.9 ps, and the router's repair after routing then padded
narrow ends all over the tile with 161 buffers.

The first sign-off of the ECO failed the clock slew at TT (64.8 ps against 60 ps, 68 pins over),
because the 24 new scan flops had joined the clock leaf of their sibling, up to 12 on one leaf.
They now spread over the 18 nearest leaves, at most 2 a leaf.

Changed instances
-----------------

Against the frozen tile's 38,446 placed cells:

=====================  ==========
Change                 Cells
=====================  ==========
Added                  1,376
Removed                258
Resized                0
Total                  1,634 (4.25%, bound 5%)
=====================  ==========

The added cells are 617 gates of the new cones, 102 inverters, 290 ties, 24 scan flops, 200 hold
buffers and 143 setup and limit buffers. The sign-off's ``frozen`` check counts them, and the goal
``changed_cells_pct`` holds them under 5%. No frozen cell was resized. The timing repair moved
22 frozen cells by one to seven sites for shorter wires to the new cells, among them 2 port
buffers of ``dist_data``, and these stand in the ``[frozen]`` exceptions with the removed cells.

Sign-off
--------

The ECO database was judged by ``signoff run signoff/vote_tile_eco.toml`` in parts
(``--only logic,timing,layout,goals`` and ``--only decks``, each at ``-j 2``, then
``--only frozen,goals``), never in one whole run. The testbench ran separately on the patched RTL (``--only design,bench``).

===================  ====================================================================
Check                Result on the last database
===================  ====================================================================
design, bench        PASS: all ten runs with ``+expect=s2`` on the patched RTL
equiv                PASS: final netlist proved equal to the resynthesized one
rtl                  PASS: 479 of 23,525 points rest on 20,000 random cycles
frozen               PASS: outline, pins, pin order and memories kept (rerun with the two
                     moved port buffers among the exceptions)
slack                PASS in both modes at SS, TT and FF
clocks, sdc          PASS: clock slew 50.8 ps at TT, skew 19.1 ps
routing, grid        PASS, no router markers
drc, lvs             PASS: 36 of 171 windows, nothing beyond the rules that stock blocks break
goals                PASS: changed_cells_pct 4.25 (bound 5)
power, ir            PASS: 25.8 mW, 0.27%
===================  ====================================================================

Before and after
----------------

The frozen column is the tile's second sign-off run, the ECO column the sign-off of the last ECO
database.

========================================  ===========  ===========
Figure                                    Frozen       ECO
========================================  ===========  ===========
Setup slack, func at SS                   +16.0 ps     +15.4 ps
Hold slack, func at FF                    +12.3 ps     +13.1 ps
Hold slack, func at SS                    +24.0 ps     +37.5 ps
Clock skew                                8.6 ps       19.1 ps
Port skew                                 4.0 ps       7.4 ps
Clock slew at TT                          39.7 ps      50.8 ps
Power on the workload                     25.7 mW      25.8 mW
Static IR drop                            0.27%        0.27%
DRC markers outside the stock rules       0            0
Router markers                            0            0
Wire length                               394,723 um   402,909 um
Placed cells                              38,446       39,564
Utilization (cells and memories)          56.8%        57.4%
Changed cells                             .            1,634 (4.25%)
========================================  ===========  ===========

The memories' power rests on their typical-only view, so power and IR drop are estimates.

Reproduction
------------

A clean ``make eco`` into an empty build folder, from the frozen tile's routed database read in
place, gave the database of this record. The functional patch wrote the same edits (442 changed
endpoints, 743 cells added, 258 removed, 290 tied pins), and every later stage printed the same
figures:

=========================================  ==============  ==============
Figure                                     Record          Clean build
=========================================  ==============  ==============
Setup slack, global route before repair    -293.4 ps       -293.4 ps
Hold slack, global route before repair     9.8 ps          9.8 ps
Setup buffers, hold buffers                143, 200        143, 200
Setup slack, final stage, extracted        10.6 ps         10.6 ps
Hold slack, final stage, extracted         13.8 ps         13.8 ps
Cells added, removed, resized, moved       1,376, 258,     1,376, 258,
                                           0, 22           0, 22
Changed cells                              1,634 (4.25%)   1,634 (4.25%)
=========================================  ==============  ==============

The changed cells are the sign-off's ``frozen`` figures (``--only frozen``) on each database. The
slack figures are the router's readings, since the sign-off's slack check was not run on the clean
build. They agree to 0.1 ps, far inside the record check's 20 ps (2% of the period). The final
netlists differ only in the numbers of the tie cells' names, because the patch script took the
loads of a net in set order, which varies from run to run. The script now sorts them, and two
clean builds of the tightened ECO below gave the same edits, netlist and placement.

Ties and hold buffers
---------------------

Of the 290 ties, 23 held inputs of gates that the sweep removed later, so they drove nothing. The
other 267 held one input each. The patch now ties only the pins of kept gates, and shares a tie
between up to six pins within 3 um of the first, which leaves 55 ties (28 low, 27 high). Replacing a gate
that has a tied input by a smaller one changes one cell, as much as a tie of its own, while a
shared tie costs less than one cell a gate, so no gate is replaced.

The 200 hold buffers were not on the ECO's paths. All but one stood on frozen nets, 167 of them
right after one of the frozen tile's own hold buffers, and they fed 171 ``D`` and 15 ``SI`` pins of
frozen registers whose paths the patch never touched. The global-route estimate reads those paths
between 10 and 15 ps, under the 15 ps aim of the ECO's hold repair, while their extracted wires
read at least 12.3 ps at FF, as the frozen sign-off found. The route stage now also holds every net that kept its frozen wires, so the hold
repair works on the patched nets alone. It adds 2 buffers, and eight endpoints stay between 13.6
and 15 ps at global route, all frozen, which the repair reports as left within its margin.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
Ties                                       290             55
Hold buffers                               200             2
Setup slack, final stage, extracted        10.6 ps         10.6 ps
Hold slack, final stage, extracted         13.8 ps         13.7 ps
Sign-off setup slack, func at SS           +15.4 ps        +14.8 ps
Sign-off hold slack, func at FF            +13.1 ps        +12.8 ps
Sign-off hold slack, func at SS            +37.5 ps        +24.4 ps
Router markers after detailed route        0               0
Wire length                                402,909 um      402,740 um
Cells added, removed, moved                1,376, 258, 22  933, 258, 21
Changed cells                              1,656 (4.31%)   1,212 (3.15%)
Kept cells with a pin on a new net         1,128           840
=========================================  ==============  ==============

No port buffer moves any more. The ``[frozen]`` table now names each of the 279 removed or moved
cells as the frozen check lists them, in place of patterns that excepted every synthesized gate,
and ``--only frozen,goals`` passed on the tightened database. Changed cells count the added,
removed, resized and moved ones, so the goal now reads 3.15%. Kept cells that only have a pin on
a new net are listed beside them: 840 in the tightened ECO, of which 445 are register data inputs
behind the new cones and 267 inputs moved to ties. Counted with them, the change would reach 2,052
cells (5.34%), over the specification's bound, so the record gives both figures. Gate-level
simulation (``--only gatesim``) passed on it too, 20 of 20 items in 1,512 s: the ten testbench
runs with ``+expect=s2``, on the resynthesized and on the final netlist, each from three random
starts and from all ones, with the ECO netlist in tile 0 and the patched RTL in the other tiles.
The sign-off's slack check (``--only slack``) passed in both modes at every corner. Hold at SS fell
back to the frozen tile's +24.0 ps, since the 200 buffers had lifted it. The
tile's port budgets keep a minimum input delay of zero, because a rebuild of the frozen tile with
other constraints would rename the cells that the ECO and its frozen table name.

The patch figures, the changed instances, the sign-off table and the before-and-after table above
belong to the first database. The tightened database has passed only the checks named here, and
a whole run of ``signoff/vote_tile_eco.toml`` must judge it.

Top level with the ECO tile
---------------------------

The ECO tile's abstract is the frozen tile's, byte for byte, so the top keeps its routed layout.
``signoff/eggplant_fpd_eco.toml`` judges it with the ECO tile's timing views and GDS, and
``make eco-top`` merges the top's own GDS with the ECO tile and the frozen verifier. These ran on
the tightened tile with the frozen top and verifier:

====================================  ================================================================
Check                                 Result
====================================  ================================================================
design, bench                         PASS, 14 of 14 items each: the ten testbench runs with
                                      ``+expect=s2`` on the RTL top with the patched tile
structure                             PASS, 7 of 7 items
slack                                 PASS, 48 of 48 items, every figure equal to the frozen top's
                                      (setup +46.8 ps func SS, hold +9.5 ps func FF)
frozen                                not configured: the sign-off refused a ``[frozen]`` table whose
                                      start is the final layout (``frozen.start is the final layout
                                      itself``), also on a copy of the DEF
levels                                ERROR as expected: the ECO tile's whole run
                                      (``build/signoff/vote_tile_eco/report.json``) does not exist yet
Flat timing (``eco-flat-timing``)     PASS: setup +14.5 ps func SS, hold +9.9 ps func FF, 171 s
Scan shift (``eco-scan-sim``)         PASS: the tile's 2 chains, 7,317 flops, 8 s, and the top's 12
                                      chains, 44,661 flops (40 fewer, 10 a tile), 47 s, no bit wrong
Four-state run (``eco-fourstate``)    PASS: frames, registers, reset_core and reset_reg with
                                      ``+expect=s2``, no unknown sample
====================================  ================================================================

Since the top's slack did not move, no repair stage of the top is needed, and the top is judged
on the frozen top's own routed DEF, which keeps its outline, pins and placement by being the same
file. The same four-state run of the ECO's RTL without ``+expect=s2`` failed (8 line table words of frame 9 differ, 11 errors),
which shows that the testbench judges the wider suppression against its own expected files.
Removing the fourth peak group shortens chain 0 of each tile from 3,664 to 3,654 flops, and the
top's chains through the tiles inherit that. The parity of inverting stages on each chain is
unchanged (chain 0 even, chain 1 odd), so neither chain changes its inversion.

Not checked
-----------

No whole sign-off run was made of the ECO tile or of the ECO top, and ``runs/signoff.csv`` has no
row of them yet. On the tightened tile only frozen, goals, gatesim and slack ran. Equivalence, the
RTL check, placement, routing, DRC, LVS, power, IR drop, clocks and the rest of the first
database's table were not rerun on it. On the ECO top only design, bench, structure, slack and
levels ran, so the merged GDS has had no DRC or LVS. The IR budget (``eco-ir-budget``) needs both
whole runs and was not run.

Weaknesses
----------

- The ``[frozen]`` exceptions name the 279 removed and moved cells of this ECO on the frozen tile's
  database. A frozen tile that is rebuilt with other gate names, or an ECO that moves other cells,
  fails the frozen check until the list is renewed from the check's output.
- Eight frozen hold endpoints stay between 13.6 and 15 ps at global route, because the repair may
  not touch their nets. Their extracted reading is what the tile's sign-off judges.
- Tied inputs share ties, but the gates that hold them keep their inputs. No gate is replaced by a
  smaller one.

Whole run in the release build
------------------------------

The release build (``runs/release_1_0.rst``) rebuilt the frozen tile from an empty folder, to a
DEF and GDS byte-identical to run 6, and made the ECO on it. Its first whole run failed the
mutants alone, at 25 of 30: survivors 2 and 24 act only on the wrapped arm of the peak rule, on the
count two distance bins away across the 180-degree wrap, which no frame reached. The frame
``wrap_tie`` puts equal counts of 12 at bin 0, distance 137, and at bin 127, distance 116, two bins
apart across the wrap, so that bin 0 keeps its peak on the tie and bin 127 loses it; both mutants
fail on it. The whole run of commit ``4db46a7`` then passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 326 s
         note: placement: frozen.except allows 279 changes
   PASS  mutants      2 of 2 items passed, 3777 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ===================================================
Figure                                 Value
=====================================  ===================================================
Setup slack, func at SS                +14.8 ps
Hold slack                             +12.8 ps
Changed cells                          933 added, 258 removed, 21 moved (3.15%)
Gate-level runs with ``+expect=s2``    20 of 20 items, on the resynthesized and the final
                                       netlist, from three random starts and all ones
Mutants (draw, control)                27 of 30, 19 of 20
Coverage (lines, branches)             99.2%, 98.0%
Power on the workload                  25.75 mW (25.72 mW for the frozen tile)
Static IR drop                         0.27%
Run time, peak memory                  3,790 s, 6.4 GB
=====================================  ===================================================

The gate-level runs compare every frame's peak list and candidates with the model's expected
outputs at two distance bins, so the ECO's peak output matches the updated reference model on
the testbench's frames on the final netlist. The three survivors of the draw (a position queue's data bit, the matcher's idle flag and a dispatch credit bit) survive in the frozen tile's draw too.

Release 1.1: the ECO on the new tile
------------------------------------

Release 1.1 builds the tile again, with the new hold margins, input budgets of 20 ps and 380 spare
cells, so the ECO was made again on that tile with the same patch and scripts. Three things had to
change.

- The functional patch took the spare flops, which the resynthesized netlist lacks, for removed
  registers, and stopped on their open outputs (``KeyError: 'QN'``). Make did not stop, because the
  patch's output went through ``tee``, and the old edit list of release 1.0 was applied to the new
  tile (``eco: no net net3263``). The patch now leaves the spare flops out of its comparison, and make
  stops when it fails.
- The route stage cleared ``dont_touch`` on every cell and net after its repair, the spares and their
  ties included, and the routed repair then gave the spares' inputs 700 ties of their own (design
  review, row H7). The stage now releases only what it held itself. That took the added cells from
  1,771 to 1,069 and the changed share from 6.70% to 4.14%.
- The ``[frozen]`` table names the new tile's cells: 256 removed and 81 moved, written by
  ``scripts/eco/frozen_except.py`` from the two DEFs. The goal counts against the new tile's 38,025
  placed cells with its spares, and the port table takes the tile's 20 ps input budget.

The repair at global route still misses setup by 216 ps on the new cones, because the frozen paths
read up to 3.4 ps under the hold limit on that estimate and the setup repair is taken back for them
(``RSZ-9930``). The repair on extracted wires closes it in three rounds. Release 1.0's tile ended its
hold 12 ps higher, where the same repair was kept.

The whole sign-off run of the build from an empty folder at commit ``c44837a`` (run 61,
``runs/release_1_1.rst``) passed:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1559 s
   PASS  mutants      2 of 2 items passed, 1779 s
   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup slack, func at SS                +14.8 ps            +11.9 ps
Hold slack                             +12.8 ps            +3.9 ps
Changed cells (share of the tile)      3.15% of 38,446     4.14% of 38,025
Hold buffers in the ECO tile           848                 189
Spare cells in the ECO tile            none                380, all held
Power on the workload                  25.75 mW            25.72 mW
Run time, peak memory                  3,790 s, 6.4 GB     1,786 s, 6.4 GB
=====================================  ==================  ==================

The three survivors of the draw are those of release 1.0 (a position queue's data bit, the
matcher's idle flag and a dispatch credit bit). The ECO's final stage read setup at -4.1 ps on two
frozen paths after fill, where the sign-off's extraction reads +11.9 ps; the sign-off's figure is the
one recorded.

The second recording build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile of the second recording build (runs 72 and 74, ``runs/release_1_1_closing.rst``) makes the
placement's 84 x4 scan flops x3 at global route, and no repair after that, the ECO's included, takes
the x4. The ECO was made again on it with the same patch and scripts, and the ``[frozen]`` table names
that tile's cells anew: 256 removed and 30 moved, written by ``scripts/eco/frozen_except.py``, over its
38,053 placed cells. The whole sign-off run of that build at commit ``bb1b129`` (run 76) passed:

.. code-block:: text

   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure                                 Release 1.0         Run 76
=====================================  ==================  ==================
Setup slack, func at SS                +14.8 ps            +17.3 ps
Hold slack                             +12.8 ps            +0.4 ps
Changed cells (share of the tile)      3.15% of 38,446     3.72% of 38,053
Added, removed, resized, moved         .                   1,128, 256, 0, 30
Hold buffers in the ECO tile           848                 154
Spare cells in the ECO tile            none                380
Power on the workload                  25.75 mW            25.67 mW
Run time, peak memory                  3,790 s, 6.4 GB     1,948 s, 6.4 GB
=====================================  ==================  ==================

The ECO tile's hold ends 0.4 ps above the limit at sign-off, against 3.9 ps in run 61. The ECO's
routed repair keeps 5 ps on the router's extraction and ended at +5.4 ps by its own figure, so the
sign-off read the worst hold end about 5 ps lower than the router; whether both figures name the same
end was not checked. Little margin is left there for a later change.

Release 1.3
~~~~~~~~~~~

Release 1.3's second tile (run 127) builds its tree without reading the data paths, so its leaves
drive about 52 registers instead of 46. The ECO made again on it failed the clock slew at TT on two of
its new scan flops (64.3 ps against 60 ps, run 130). The patch hangs each new register on a leaf near
its sibling in the scan chain, but the register is legalized at the middle of its data cells, and tail
bit 27 stood 16 um outside that leaf's cluster. After legalization each new register is now clocked
from the leaf buffer nearest to it, within the 64 registers that the busiest frozen leaf drives. That
also shortened the new registers' leaf wires, which had cost about 0.05 mW of the workload's power.
The ``[frozen]`` exceptions were named anew by ``scripts/eco/frozen_except.py``: 253 removed and 39
moved cells.

=====================================  ==================
Figure                                 Run 135
=====================================  ==================
Setup slack, func at SS                +10.7 ps
Hold slack                             +6.3 ps
Changed cells (share of the tile)      3.80% of 38,430
Added, removed, resized, moved         1,130, 253, 37, 39
Power on the workload                  25.625 mW (goal 25.666 mW)
Run time, peak memory                  2,570 s, 6.5 GB
=====================================  ==================

.. code-block:: text

   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.6
~~~~~~~~~~~

Release 1.6 lays the tile out again with its port buffers held and sized (run 192), and the ECO is made
on that layout by the same scripts (run 193). The ``[frozen]`` exceptions were named anew by
``scripts/eco/frozen_except.py``, 250 removed and 29 moved cells, and the share counts against the new
tile's 38,291 placed cells. The first sign-off run, on the tile layout whose port buffers could not be
sized, failed ``frozen`` on the last layout's names and setup by 2.5 ps on ``rst_n``.

=====================================  ==================
Figure                                 Run 199
=====================================  ==================
Setup slack, func at SS                +12.3 ps
Hold slack                             +4.2 ps
Changed cells (share of the tile)      3.79% of 38,291
Added, removed, resized, moved         1,138, 250, 34, 29
Power on the workload                  25.656 mW (goal 25.666 mW)
Run time, peak memory                  2,438 s, 6.4 GB
=====================================  ==================

.. code-block:: text

   SIGNOFF PASS vote_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

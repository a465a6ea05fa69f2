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

Not checked
-----------

No whole sign-off run was made: coverage, mutants, gatesim, lock, rebuilt, levels, faults and
record were not run on the ECO, and ``runs/signoff.csv`` has no row of it yet. The top level has not been rebuilt or judged with
the ECO's views (``build/eco/vote_tile.lef``, ``.v``, ``.lib``), and the four-state and
flat-timing scripts were not run on the ECO. Removing the fourth peak group changed the inversion
of the scan chains through it, so the scan-shift script ran on the ECO's final DEF (20:50): both
chains, 7,317 flops, shift with the inversion that the layout gives (0 of 521 and 0 of 512 bits
wrong).

Weaknesses
----------

- 290 inputs of kept gates in the peak sort and the peak list are tied to constants, one tie cell
  each, where the fourth group's inputs went away, in place of simplifying those gates.
- The timing repair moved 22 frozen cells by one to seven sites. The ``[frozen]`` exceptions name
  them by pattern, so a rebuild that moves a different set fails the frozen check.
- The database of this record was built in steps while the scripts were written. A clean
  ``make eco`` from the frozen tile has not been run to show that it gives the same database.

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
``test_next``, 15 cells deep. Global routing reads the frozen paths worse than their extracted
wires do, and a first repair with every cell free resized 1,381 frozen cells that needed nothing.
The repair now holds every frozen cell (``dont_touch``) and works on the new cells alone, which
met setup with 110 buffers and 537 resized new cells. Hold is repaired 5 ps past the margin. In an
earlier run detailed routing left one new end at 9.9 ps, under the 10 ps margin, and the router's
own repair after routing then added 161 buffers over the whole tile.

Changed instances
-----------------

Against the frozen tile's 38,446 placed cells:

=====================  ==========
Change                 Cells
=====================  ==========
Added                  1,338
Removed                258
Resized                0
Total                  1,596 (4.15%, bound 5%)
=====================  ==========

The added cells are 593 gates of the new cones, 100 inverters, 290 ties, 24 scan flops, 183 hold
buffers, 116 setup and limit buffers and 32 rebuilt gates of the repair.

Sign-off
--------

RESULTS

Before and after
----------------

TABLE

Not checked
-----------

NOTCHECKED

Vote tile from placement to GDS
===============================

The vote tile is taken from its placed database through the clock tree, global and detailed
routing and fill to GDS by ``make layout-vote_tile``. Every stage runs on 4 threads and times both
modes (``func`` and ``shift``) at the slow and the fast corner in one session. The tile was built
three times while its RTL changed: 35,910 cells at synthesis in a core of 79.3 by 174.4 um for the
first complete run, and 34,861 cells in a core of 81.6 by 180.4 um for the last.

Detailed route on the new outline
---------------------------------

The first complete run routed clean. After the RTL change had grown the outline, the same scripts
left the detailed router with markers that no iteration cleared:

.. code-block:: text

   [WARNING DRT-9910] 1400 violations are left after 4 rounds; this layout does not close.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
   ('Metal Spacing', 'M4') 709, ('Short', 'M4') 312, ('Lef58EolKeepOut', 'M4') 206, ...
   all at x = 74.28 to 74.38 um, along the pins of the east register file column

The ``fakeregfile_128x64`` has its pins on its edge on M4, 24 nm deep, and its M4 obstruction
starts 100 nm inside the edge. The east column now stood where an M5 track ran through the middle
of its pins, and the router put its vias into the 76 nm strip between the pins and the obstruction,
within spacing of the obstruction. In the first run the pins had lain 5/8 of a pitch from a track.
A quarter pitch off the tracks still left 417 markers. The macro script now moves each column by
whole sites until its pins lie at least 3/8 of an M5 pitch from either track (west column 0.108 um
in from the core edge, east column 0.162 um in), and the route closed in 12 iterations.

Stages of the last run
----------------------

The figures are the worst over both modes and corners, from the router's own timing (estimated
wires up to global route, extracted after detailed route).

===========  =========  ========  ========  ====================================  =====
Stage        Setup      TNS       Hold      Routing                               DRC
===========  =========  ========  ========  ====================================  =====
3_place      0.0 ps     0         +14.2 ps  ideal clocks                          .
4_cts        +3.5 ps    0         +10.0 ps  latency 280 to 287 ps, skew 6.2 ps    .
5_1_grt      +6.5 ps    0         +13.6 ps  no overflow, 162 gcell edges in the   .
                                            reserve of 25% of tracks
5_2_route    +10.6 ps   0         +13.8 ps  0 violations after 12 iterations      0
6_final      +10.6 ps   0         +13.8 ps  fillers in every gap                  0
===========  =========  ========  ========  ====================================  =====

Setup repair after the tree took the worst slack from -10.9 to +3.5 ps, and hold repair put in 653
buffers, most of them on the inputs, whose outside delay has no minimum. Global routing first read
-2.5 ps and found its tightest place beside the peak test (107% of what detailed routing can fill,
0.7% of the die over 100%). The router's repair on extracted wires found nothing to mend. The whole
run took 8 minutes from synthesis to the views.

The cells cover 8,354 um2, 57% of the core with the memories. The final views for the top (the
abstract, the netlist, and Liberty and SPEF at SS, TT and FF, each written in a session of its own
from the constraints without port drivers) are made from ``6_final.odb``.

Room for the wider peak test
----------------------------

The change of the peak suppression to two distance bins adds about 420 cells (38 um2 at synthesis)
to the peak test and the held words of the scan. Every placement step keeps 3 free sites on each
side of the 535 registers of ``u_peak_test`` (``ECO_ROOM`` in the Makefile), which the clock tree,
repair and legalization steps honour in turn, and only fill takes. In the last run, 90% of these
registers lie in x = 41.2 to 72.8 um and y = 19.4 to 43.5 um, where the cells take 51% of the
760 um2, and at least 3 free sites stand on each side of every register. The change therefore finds
about 375 um2 of free rows within a few microns of the logic that it joins, ten times what it adds,
once the fillers there are removed, and needs no new rows or moved macros.

Not checked here
----------------

Sign-off timing, DRC and the electrical checks are in the sign-off run record.

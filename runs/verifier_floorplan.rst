Verifier floorplan: global route overflow
=========================================

The verifier was first placed in a core of 156.7 by 143.1 um at 52% utilization, with its eight
histogram banks in four columns of two along the top edge: one column on each side edge and two
back to back in the middle. Placement and the clock tree closed (setup +1.5 ps, hold +10 ps after
repair), but global routing on M2 to M6 did not.

Failing report
--------------

.. code-block:: text

   Layer  Resource  Demand   Usage   Overflow
   M2     392965    310931   79.1%   65817
   M4     450417    401707   89.2%   69452
   M6     359226    328819   91.5%   83903
   Total  2376037   1736571  73.1%   224268
   GRT-9012 49% of the die asks for more than detailed routing can fill, up to 447% near (62.7, 70.7) um
   GRT-1285 5645 nets must cross the edge of the area from (0.0, 0.0) to (66.7, 145.3) um,
            but the router counts 2763 tracks across it

Diagnosis
---------

The overflow is horizontal (M2, M4, M6) and lies between x = 40 and 110 um, from the bottom edge up
to the top of the middle bank pair. The two middle columns stood 84 um tall and blocked M1 to M4
across 33 um, so the east-west traffic between the banks on both sides and the shared units
(autocorrelation, line table and pairing) was squeezed below them and over them on M6 alone. A
lower placement density (0.45, with or without routability-driven placement) left the figures as
they were (46% of the die over 100%), which showed that the cut, not the spread of the cells, was
short of tracks.

Trials
------

Each trial was placed with the same netlist and globally routed before the clock tree.

============================================  ==================  ============================
Bank arrangement (core in um)                 Die over capacity   Worst gcell
============================================  ==================  ============================
4 columns of 2, pair in the middle (156x143)  49%                 447%
3 per side, one pair in the middle (156x143)  39%                 168%
4 per side, none in the middle (128x175)      none                within the raw tracks
============================================  ==================  ============================

Fix
---

The banks stand in a column of four on each side edge, as in the vote tile, and the logic has the
middle of the core to itself. The outline keeps its area and 52% utilization but turns upright,
its height set by four banks and the pin strip below them: 128.6 by 175.0 um for the netlist of
that time, and 132.5 by 180.4 um for the larger netlist of the last run. Results,
configuration, control and status keep the east edge, whose bank column blocks only M1 to M4, so
their wires cross it on M5 and M6. The placement density target is 0.50 instead of 0.60, which
spreads the cells over the free rows.

Global routing then finished. After the clock tree, 12,904 gcell edges still used some of the 25%
of tracks held back for the detailed router, all within their raw capacity, against 234 in the
vote tile.

Note for the top
----------------

The verifier's outline changes from 156.7 by 143.1 um to 132.5 by 180.4 um in the last run. It is
narrower than tiles 0 and 1 together and as tall as a tile (81.6 by 180.4 um), and the top's
floorplan reads both from the abstracts.

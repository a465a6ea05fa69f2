Top level from placement to merged GDS
======================================

The top level ``eggplant_fpd`` was taken from its placed database through the clock tree, timing
repair, hold repair, global and detailed routing and fill to the final database, and its GDS was
merged with the routed layouts of the four tiles and the verifier. The partitions stood in as their
routed views (abstract, and Liberty at SS and FF, each written in a session of its own). Every stage
ran on 4 threads and timed both modes at the slow and the fast corner in one session.

Scan chain order
----------------

The first global route of the top ran with the placed-stage views and failed with an overflow of
446,901 tracks. The router named the cut at x = 176 um, which 2,763 nets had to cross against
1,550 tracks in the south band and the band along the notch:

.. code-block:: text

   [WARNING GRT-1285] 2763 nets must cross the edge of the area from (0.0, 0.0) to (176.1, 436.9) um,
   but at these settings the router counts 1550 tracks across it, so the route can't finish.

Counting the nets of the placed DEF across that line showed 1,651 of them on the scan inputs,
through the slew buffers of placement. The shared stitching script orders flops by their exact
height, and after global placement every flop has a height of its own, so the chain ran from one
end of the band to the other at almost every flop. The top now stitches its chains with its own
script, which cuts the flops into bands eight rows tall and runs along each band in turn. The nets
across the cut fell from 2,740 to 916 at placement, and the placement buffers from 3,509 to 1,357.

Clock tree against the partitions
---------------------------------

The tree builder takes each partition's inner clock latency from the ``max_clock_tree_path`` arc
of its view, so the partitions' clock pins are reached that much earlier than the top's registers.
The stage prints the latency that it reads from the views and, after the tree, the clock at each
partition's registers (arrival at the pin plus the view's latency at the pin's slew) against the
mean arrival at the top's registers. A trial with invented latencies of 240 and 270 ps in copies
of the placed views put every gap within 14.5 ps, which showed that the builder reads the arcs.
On the final routed views (261 ps inside a tile and 254 ps inside the verifier at SS) the final
database reads:

.. code-block:: text

   balance: ss u_tile1    pin  200.6 + inside  261.7 =  462.3, top registers  474.7, gap  -12.3 ps
   balance: ss u_tile3    pin  223.8 + inside  260.9 =  484.8, top registers  474.7, gap  +10.1 ps
   balance: ff u_tile3    pin  144.8 + inside  168.7 =  313.5, top registers  298.0, gap  +15.5 ps
   balance: the partitions' registers are clocked within 15.5 ps of the top's

Earlier builds on the partitions' previous views ended between 21 and 34 ps, so the gap moves with
each tree by about as much as the limit of 30 ps that the flow prints a miss above.

Global route
------------

With the routed views the overflow was 498 tracks at the partitions' layer shares (25% held back),
all in the 12 um channel under the verifier, where the position and segment streams of tiles 2
and 3 run west to the verifier's south pins. The top's rows are about 30% full, so the top now
holds back 20% of M2 and 10% of M3 to M7, and routes every net again after the repair instead of
incrementally.

========================  =====================  =======================
Layer shares              Overflow, first route  Overflow, after repair
========================  =====================  =======================
25% on M2 to M7           498 tracks             393 tracks
15% on M2 to M7           9                      3
20% M2, 10% M3 to M7      7                      2
========================  =====================  =======================

On the final views the partitions grew to 83.8 by 182.5 um (tiles) and 134.7 by 182.5 um
(verifier), and the same settings leave 15 gcell edges in x = 100 to 120 um of that channel one
track over the held-back share. No edge lacks a free track, and the detailed router ends with no
violation.

Hold repair
-----------

Most hold misses are on paths from the partitions' outputs into the top's ring and stream
registers, whose clock comes up to 70 ps after that of their neighbours at FF. Hold repair now
uses the RVT hold buffers, which the rule against weak drives had barred; the final database holds
2,970 of them (3,735 plain buffers in the build before).

Scan enable and ports
---------------------

The first sign-off run found 21 scan-enable pins at 0.452 ns of slew against 0.32 ns, and 74 ports
without a buffer. Case analysis holds the enable constant, so the flow saw no slew on it. The
repairs now release it, keep 30% of each slew limit in hand, and hold it again; placement puts a
buffer on every port first. The scan-output buffers lost the brackets in their names, which the
extracted parasitics had escaped so that power and IR drop could not run.

Stages of the final build
-------------------------

Slacks are the worst over both modes and corners, from the router's own timing: estimated wires
up to global route, extracted after detailed route.

===========  =========  =========  ==========================================  =====  =======
Stage        Setup      Hold       Routing                                     DRC    Time
===========  =========  =========  ==========================================  =====  =======
4_1_cts      -22.0 ps   -63.5 ps   latency 453 ps at SS, gaps within 21.0 ps   .      25 s
4_2_repair   +6.5 ps    -61.2 ps   .                                           .      60 s
4_3_hold     +6.5 ps    +10.2 ps   .                                           .      17 s
5_1_grt      +48.3 ps   +10.0 ps   15 edges one track over the held share      .      61 s
5_2_route    .          .          no violation                                0      77 s
6_final      +83.9 ps   +16.0 ps   extracted: func SS +83.9, func FF +16.0     0      17 s
===========  =========  =========  ==========================================  =====  =======

The whole chain from synthesis to the merged GDS took 6 min 37 s. The final layout holds
23,579 placed cells of the top's own (2,970 hold buffers, 250 port buffers), 3,468 um2 of cells
beside 85,728 um2 of partitions, 57% of the core. The check that top nets cross a partition only
north to south on M7 passes on the final DEF, and fails as it should with one east-west M7 wire
added over tile 0.

The path from ``u_core_reset_sync.stage2`` to ``reg_rdata`` is gone: the core reset now reaches
``reg_clk`` only through ``u_port_core_reset_sync``. In the first sign-off run the core reset
synchronizer still started the worst path to an output, to ``cand_valid``, with 69 ps at SS; in the
last one the worst path to an output runs from the result queue (150 ps), and the worst setup path
from ``cand_ready`` into the result queue (79 ps).

Dense supply mesh
-----------------

Run 23 rebuilt the top from synthesis on the verifier's rebuilt views (run 22) and with a denser
mesh above M6. The partitions draw about 140 mW through the top's straps, and a trial of the grid
alone, fed from bumps 43.2 um apart with the partitions' power on their supply pins, read:

=================================================  ========
Mesh (M7 / M8 / M9 pitch)                          Drop
=================================================  ========
10.8 / 21.6 / 21.6 um, M8 and M9 1.6 um wide       3.55%
5.4 / 5.4 / 5.4 um, M8 and M9 1.6 um wide          0.56%
=================================================  ========

M8 and M9 may be at most 2 um wide, so the mesh gains its metal by pitch. The straps take a fifth
of the M7 tracks, which the top's few north-south crossings (205 nets over the four tiles) leave
free. The sign-off configuration's feed points are now written from the M9 straps by
``scripts/power_sources.py``: each 16 um bump feeds five points on every strap of its rail under
it (850 points on VDD, 600 on VSS).

The run took 7 min from synthesis to the merged GDS. Routing finished with no overflow and no
marker, and the final database reads +40.8 ps of setup (func SS) and +10.2 ps of hold (func FF)
after extraction, with 23,418 placed cells of the top's own (2,561 hold buffers) and 57% of the
core. The channel under the verifier carries 54.2% of its tracks (59.9% before), and flat timing
on this top passes: +14.4 ps setup at SS inside tile 1, +9.9 ps hold at FF from ``reg_wdata[7]``
into the register port.

Hold budgets at the partition boundaries
========================================

The routed layouts carried 846 hold buffers in the vote tile, 2,056 in the verifier and 2,561 in
the top, over 8,000 in the chip with its four tiles. Each buffer was traced back through buffers
and inverters to what drives its path. In the tile 590 of them sit on inputs (ring data 333, edge
records 96, configuration 129), and in the verifier 1,586 (segment records 1,296, position records
275). In the top 1,045 sit on paths from the tiles' outputs into the top's registers.

Cause
-----

The partitions' constraints gave every input a minimum outside delay of 0, so each input was taken
to change at the partition's mean clock arrival. Every input that carries data is driven by a
register of the top (tile ports, distributor queues, ring links, stream repeaters, the reset
synchronizer) through the inverter behind its QN pin. The routed top at FF shows such a path:

.. code-block:: text

   Delay   Time   Description
     1.1  278.6 ^ g_seg_stream[0].u_repeater.out_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    39.7  318.3 ^ g_seg_stream[0].u_repeater.out_data[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    10.7  329.0 v _18067_/Y (INVx1_ASAP7_75t_R)
     0.3  329.3 v u_verifier/seg_data[30] (verifier)
     0.9  160.4 ^ u_verifier/clk (verifier)
   -17.4  151.0   clock reconvergence pessimism

On the earliest path into each interface of the routed top, the least clock to output is 46.7 ps
(39.4 ps from CLK to QN and 7.3 ps in the inverter) and the shortest wire 0.1 ps. Against the
partition's own register clock (its pin, less the reconvergence credit, plus its inner latency at
FF, early), the earliest change comes 31.5 ps after that clock at the verifier (``seg_data[30]``)
and 34.0 ps after it at the tiles (``cfg_cy[9]`` of tile 2). The rest of the clock to output goes
to the top's OCV and skew.

Fix
---

The verifier's inputs that a register of the top drives now have a minimum outside delay of 15 ps
in both modes, about half of the earliest change, so that the rest covers the top's clock tree,
which moves between builds. Its scan inputs and scan enable keep 0, and its outputs keep 0. The
sign-off tables allow this only where the first value of ``input_ns`` is at least 0.015, so every
``[[timing.port]]`` entry of the verifier carries that value.

The same budget on the tile's inputs was built and timed in the same trial, with its tile index,
scan inputs and scan enable at 0. The tile's constraints keep 0, because its routed database is
frozen for the peak suppression ECO, whose sign-off names the frozen cells that the ECO removes or
moves. A new tile layout would need those names again. The tile's figures below show what the budget
gives at the next freeze of the tile.

A second change was tried in the top's clock tree and left out. The tree builder balances each
partition by its inner latency at SS, and at FF the tiles' registers ran 23 to 25 ps ahead of the
top's. Giving each partition's clock pin its gap as latency and building the tree again moved the
gaps to -12 to -17 ps, but the builder rebuilds the whole tree and rounds the delay to its cells,
so a third round swung them to +14 ps and back. With the one-round tree, global routing of the top
took 3,244 hold buffers against 2,561, and the top's clock tree script is unchanged.

Most of the top's buffers are added at global route (1,875 of 2,561), where hold repair restores
its 10 ps margin on paths that met by less once the clock wires are routed. With the setup repair
there cut to changing a few cells at a time, hold repair still put in 1,885 of them, so the sizing
of that repair is not the cause.

Results
-------

The trial rebuilt both partitions from synthesis with the budget on their inputs, on 3 threads
against 4 before, and the top from its floorplan with the new partitions' views and unchanged
scripts. Hold buffers are the repair's own cells (named ``hold``), with their area from the cell
outlines and their power at TT with the default activity on the stage's wires. Slacks are the worst
over both modes and both corners, from the router's own timing. Each cell gives the earlier build,
then the trial.

=========  ========  ===============  =============  =============  =============  =============
Level      Stage     Hold buffers     Area (um2)     Power (mW)     Setup (ps)     Hold (ps)
=========  ========  ===============  =============  =============  =============  =============
vote_tile  4_cts     657 / 446        53.4 / 34.6    0.123 / 0.105  +3.5 / +1.0    +10.0 / +10.2
vote_tile  6_final   846 / 585        73.6 / 49.9    0.224 / 0.183  +10.6 / +12.3  +13.8 / +13.2
verifier   4_cts     1,520 / 940      130.4 / 76.6   0.296 / 0.221  +4.0 / +12.5   +10.1 / +10.3
verifier   6_final   2,056 / 1,448    186.0 / 128.0  0.440 / 0.353  +10.5 / +24.6  +11.9 / +11.6
top        4_3_hold  669 / 152        47.4 / 9.5     0.050 / 0.031  -74.1 / -0.8   +10.1 / +10.0
top        5_1_grt   2,561 / 2,419    174.6 / 158.2  0.337 / 0.373  +31.3 / +27.5  +9.5 / +10.0
top        6_final   2,561 / 2,793    174.6 / 180.0  0.339 / 0.475  +40.8 / +50.1  +10.2 / +10.3
chip       6_final   8,001 / 6,581    655.1 / 507.7  1.674 / 1.561  .              .
=========  ========  ===============  =============  =============  =============  =============

The chip's row counts each tile four times and includes the tile's budget. The top's new tree put
the partitions 1 to 26 ps behind its registers at FF, where the earlier build had them 3 to 15 ps
ahead, so 156 of its buffers now pad its own paths into the partitions' inputs. The partitions'
outputs were not touched.

Flat timing (``make flat-timing``, 3 threads, 82 s) on the three routed and extracted levels:

.. code-block:: text

   mode   corner  setup WNS   hold WNS   hold WNS across a boundary   (ps)
   func   ss          25.6       45.9       95.8
   func   ff         199.9       13.7       29.5
   shift  ss         742.5       45.9       95.8
   shift  ff         880.2       13.7       29.5

The same check on the earlier layouts gave 14.4, 9.9 and 36.0 ps in the same columns at their worst
corner. The worst boundary path runs from ``g_tile_port[1].u_tile_port.cfg_gap[3]`` into tile 1's
``gap[3]``, where the data leaves the top 42.0 ps after the clock and meets the hold check of the
tile's register with 29.5 ps to spare.

Not covered
-----------

Sign-off ran only its check of the constraints, on the tile's trial layout with the tables as they
were. It failed as expected, because the budget exceeds the table's minimum:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed, 828 s
         fail input_delay/func: cfg_cx[0], cfg_cx[10], cfg_cx[11] and 220 more: [0.015, 0.7] ns
         against the mean clock arrival at SS (min at most 0, max at least 0.7)

The same check on the verifier with the first value at 0.015 did not finish within 20 minutes,
and no other sign-off check was run on the new layouts. Flat timing ran with both partitions on
the budget, not with the verifier alone. Detailed routing of both partitions and the top ended
with no violation. Global routing found about the same congestion as before, with 15,016 gcell
edges over the adjusted capacity in the verifier against 15,393 and 172 in the tile against 162,
all with free tracks, and none in the top. The earlier figures of the tile come from two of its
builds, its clock tree stage from a later run than its routing.

Flat timing across the levels
=============================

Flat timing (``make flat-timing``) read the routed netlists of the top, the four tiles and the
verifier, linked them, annotated each level's extracted SPEF (the partitions' with their instance
path) and timed the top's constraints with propagated clocks, in both modes at SS and FF.

Run of 13:31 on the final databases of 12:12 (tile), 12:14 (verifier) and 12:22 (top):

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS   hold TNS   (ps)
   func   ss           14.4         0.0       44.2        0.0
   func   ff          209.1         0.0       11.7        0.0
   shift  ss          584.7         0.0       44.2        0.0
   shift  ff          791.7         0.0       11.7        0.0

A second run at 14:07, on the top rebuilt after its RTL connected the partitions' scan outputs
to its ports, gave the same worst setup and hold:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS   hold TNS   (ps)
   func   ss           14.4         0.0       40.7        0.0
   func   ff          190.4         0.0       11.7        0.0
   shift  ss          744.4         0.0       40.7        0.0
   shift  ff          881.0         0.0       11.7        0.0

The worst setup path lies inside tile 2 (a lane multiplier). The worst paths through partition pins
have 84 ps or more: the segment stream of tile 1 into its repeater, and the wrap link from tile 3 to
tile 0.

Earlier runs
------------

The first run on the routed databases of 10:31 to 11:03 failed in shift mode at -2432 ps. The core
reset ``rst_n`` enters the register clock's reset synchronizer, and the crossing bound of one core
period from ``clk`` to ``reg_clk`` applied to it, against an input delay of 3 ns in shift. The path
now has its own bound of one register-clock period, with its reason in the constraints, and shift
setup passed at +779 ps. A run at 11:07 also showed -22.5 ps in func at SS from ``cand_ready`` into
the result queue, on a top that was being rebuilt; the top's later builds cleared it.

On the top with the dense mesh
------------------------------

Flat timing ran again (``make flat-timing``, 17:32, 4 threads, 106 s) on the top of run 23 with the
verifier of run 22 and the tile of 12:12, all routed and extracted:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS   hold TNS   (ps)
   func   ss           14.4         0.0       33.7        0.0
   func   ff          184.1         0.0        9.9        0.0
   shift  ss          775.6         0.0       33.7        0.0
   shift  ff          894.6         0.0        9.9        0.0

The worst setup path is inside tile 1 (``u_lanes.coeff_dy`` to ``product_dy_low``), as in the tile's
own runs. The worst hold path runs from ``reg_wdata[7]`` into the register port's held write data,
1.8 ps worse than before with the top's new placement. The scan shift through all 12 chains
(``make scan-sim-eggplant_fpd``, 44,701 flops) passed on the same layouts.

Not covered
-----------

Each level writes one SPEF, which serves both corners. The kit has one set of RC rules, and sign-off
also extracts once for the slow and the fast corner. The partitions' SPEF and the top's came from
builds made apart, and flat timing joined them by pin name.

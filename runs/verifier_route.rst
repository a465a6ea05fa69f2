Verifier from placement to GDS
==============================

With the banks in two columns of four (see the verifier floorplan record), the verifier was taken
from placement through the clock tree, global and detailed routing and fill to GDS by
``make layout-verifier``, at 52% starting utilization. Every stage times both modes at the slow and
the fast corner on 4 threads. The columns follow the same rule as the vote tile's, with their pins
at least 3/8 of an M5 pitch from the tracks.

First detailed route
--------------------

Global routing finished without overflow, but the detailed router stopped at 6 markers, which no
iteration cleared:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_10510_ inst:g_bank\[3\].u_bank.u_sram.u_macro
       bbox = (17.7760, 50.0160) - (17.8000, 50.0640) on Layer M4
   (and the same at the lowest pin of banks 1, 2, 5, 6 and 7)

The banks were stacked edge to edge. The M4 obstruction of a ``fakeram_256x64`` covers the whole
macro, and its lowest pin lies 48 nm above its bottom edge, so the wire into that pin came within
the M4 spacing of the bank below. The banks now stand 0.144 um (three M4 tracks) apart, which costs
0.43 um of the 6.5 um strip below the columns.

Stages
------

The figures are the worst over both modes and corners, from the router's own timing. They are
those of the last run, after the RTL changes that landed during this work (39,789 cells and
6,809 um2 at synthesis, against 40,158 cells and 6,081 um2 before), which grew the core to 132.5 by
180.4 um.

===========  =========  ========  ========  ======================================  =====
Stage        Setup      TNS       Hold      Routing                                 DRC
===========  =========  ========  ========  ======================================  =====
3_place      0.0 ps     0         +14.5 ps  ideal clocks                            .
4_cts        +5.0 ps    0         +10.1 ps  latency 274 to 290 ps, skew 16.5 ps     .
5_1_grt      +6.1 ps    0         +11.1 ps  no overflow, 14,955 gcell edges in the  .
                                            reserve of 25% of tracks
5_2_route    +17.9 ps   0         +11.7 ps  0 violations after 8 iterations         0
6_final      +17.9 ps   0         +11.7 ps  fillers in every gap                    0
===========  =========  ========  ========  ======================================  =====

Before repair, the tree gave -17.1 ps and the global routes' detours -45.5 ps. Hold repair after
the tree put in 1,386 buffers, most on the inputs and on the memories' data and address pins, whose
hold is 50 ps at every corner. Global routing is the verifier's weak point: 14% of the die first
asked for more than detailed routing can fill (122% at the worst place, beside the south pins), and
the repaired routes still use part of the reserve on 14,955 gcell edges. Detailed routing closed
all the same. The cells cover 13,099 um2, 55% of the core with the memories. The run took about
9 minutes from synthesis to the views.

Not checked here
----------------

Sign-off timing, DRC and the electrical checks are in the sign-off run record.

Top level sign-off
==================

The top level was judged on the final database of the build in the route record, with the
partitions' routed views and GDS of 12:13 (tile) and 12:14 (verifier). The function checks
(``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``) were left out, since they judge the
RTL and the testbench and run in the function runs; ``drc`` ran alone afterwards.

First run
---------

The first run (``--only`` the logic, timing, layout, LVS and project checks) ended in
``SIGNOFF FAIL`` with 13 checks passed:

.. code-block:: text

   FAIL  structure    10 constant outputs (scan_out[0..9]), 12 unread inputs (edge_data[31..38], ...)
   FAIL  crossings    73 crossings with no [[crossing]] entry: rst_n to u_port_core_reset_sync, ...
   FAIL  grid         fed/VDD, fed/VSS: no block pin and no power.sources
   FAIL  parasitics   4 of 25500 loaded nets have no or partial parasitics: scan_out[10], scan_out[11], ...
   FAIL  electrical   slew: 21 pins over, u_config.cx[3]$_DFFE_PP_/SE 0.4521 ns (at most 0.32);
                      port_buffers: 74 ports meet logic with no buffer or pad between
   ERROR power, ir    instance scan_buffer_scan_out\[10\]:Y not found
   FAIL  lvs          verifier is not drawn as in its library

The configuration now lists the reset, handshake and held-data crossings of the register port, the
reserved edge bits and write-data bits that no field holds, and the partitions' scan outputs,
which their RTL ties low. It feeds each rail at the bumps. The flow fixes are in the route record
(scan-output buffer names, port buffers, the scan enable's slew). The LVS miss came from the
verifier, which was routed again after the top's GDS was merged.

Last run
--------

After the fixes and a build on the new partition views, every check of the run passed but
``levels``, which needs the partitions' own passing runs on these GDS files, and ``goals``, whose
figure comes from the left-out bench:

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +79.1 ps
Hold slack, func at FF                    +14.3 ps
Clock latency at SS (mean)                453 ps
Clock skew                                37.0 ps
Port skew (limit 50 ps)                   13.7 ps
Clock slew at TT                          39.2 ps
Power, top only                           8.48 mW
IR drop, top only                         0.74%
Wire length                               361,198 um
Placed cells (top's own)                  23,579
========================================  ===========

The worst setup path runs from ``cand_ready`` into the result queue's read pointer; the worst hold
path is a scan link between two stream repeaters.

IR drop with the partitions
---------------------------

The partitions' power enters the top's IR drop only once their own runs have passed, and until
then the drop holds the top's 8.5 mW alone. A trial with 30 mW for each tile and 35 mW for the
verifier put in by hand (163 mW in all) read 2.68% on VDD with one feed point a bump, and 1.68%
(VDD) and 1.72% (VSS) with each bump taken as a 16 um pad over five points of its M9 strap, the
worst at the middle of ``u_tile0`` and ``u_verifier``, against the top's share of 1%. The
configuration now models the pads so; the grid above the partitions (M7 every 10.8 um, M8 and M9
1.6 um wide every 21.6 um) will need more metal once the partitions' power is known.

DRC
---

The deck checks the top on 324 windows, which takes about two hours at four jobs. The run was
stopped after 40 windows. Beyond the rules that stock blocks break, they held:

=============  =======  ==================================================
Rule           Markers  Place
=============  =======  ==================================================
GCUT.AUX.1     60       cells in the south band and the channel under the verifier
M5.W.5         12       ends of M5 signal wires at y = 208.8 um
M2.A.1         10       small M2 shapes in the channel and the south band
M3.A.1         4        small M3 shapes
V1.M2.EN.2     3        V1 enclosure in the channel
M4.W.5         2        ends of M4 signal wires
M7.W.5         2        end of an M7 signal wire at y = 208.8 um
=============  =======  ==================================================

Not checked here
----------------

The function checks, the faults and the record were not run at this level, and the DRC did not run
to its end.

IR drop on the dense mesh
-------------------------

On the top of run 23, a run of ``power`` and ``ir`` from a copy of the configuration that states
the partitions' power by hand (25.72 mW for each tile and 34.88 mW for the verifier, from their
own sign-off runs) read 146 mW in all and:

.. code-block:: text

   Net              : VDD
   Total power      : 1.46e-01 W
   Worstcase IR drop: 4.91e-03 V
   Percentage drop  : 0.70 %
   Net              : VSS
   Percentage drop  : 0.57 %

The worst point is now at the middle of ``u_verifier`` (0.6951 V), against the top's share of 1%;
before the mesh was made dense the same trial read 1.68% and 1.72%. The partitions' own runs give
0.27% (tile) and 0.57% (verifier), so the rail's worst stack is 1.27% against 3%. The sign-off
takes the partitions' power from their own runs once those pass, so the figure stays an estimate
until the top's whole run.

DRC on the rebuilt top
----------------------

The deck ran alone (``--only drc``, eight jobs, 66 min) on the merged GDS of run 23, over all 324
windows that it draws from the die's 1,620:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3931 s
         fail pending/*: nothing fails under the pending row eggplant_fpd:drc: remove the row
         note: the deck ran on 324 of the die's 1620 windows; --seed draws others
         note: 417534 markers lie in 16 rules that stock blocks break too, and are not judged

No rule beyond a stock block's is broken (``drc_violations`` = 0), so the pending row is gone. The
windows' own reports still hold markers of GCUT.AUX.1, M2.A.1, M5.W.5 and V1.M2.EN.2 (at x =
146.66 um and y = 208.8 um among others, as in the first run) that the check does not count. A
KLayout run of those rules over the whole merged GDS, outside the project, found none of them.

Whole run: SIGNOFF OPEN
-----------------------

With both partitions' whole runs passing on the GDS files that the top merges, the top's first
whole run (20:46, eleven jobs, 68 min, ``--record``) judged run 23 with every check. All passed
but the mutants, whose miss stands in the pending list:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 2140 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN eggplant_fpd (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

A first start of this run failed ``structure`` on the allowance for constant scan outputs, which
no longer matched once the partitions were judged as hardened blocks, and was stopped; the
allowance was removed and ``--only structure`` passed before the run above.

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +46.8 ps
Hold slack, func at FF                    +9.5 ps
Clock latency (mean)                      465 ps
Clock skew                                18.9 ps
Port skew                                 10.0 ps
Clock slew at TT                          40.8 ps
Power on the workload                     146.5 mW (137.9 mW in the partitions)
Static IR drop                            0.70% (4.9 mV)
DRC markers outside the stock rules       0 (324 of 1,620 windows)
Mutants caught (draw, control)            24 of 30, 19 of 20
Coverage (lines, branches)                98.9%, 97.9%
Placed cells (top's own)                  23,398
Cells of all levels                       195,731
========================================  ===========

The partitions' power now comes from their own runs (25.72 mW a tile, 34.98 mW for the
verifier), and the drop of 0.70% matches the trial with that power stated by hand. Stacked on the
partitions' own drops it reaches 0.97% over a tile and 1.14% over the verifier, against the rail's
3% (``make ir-budget``).

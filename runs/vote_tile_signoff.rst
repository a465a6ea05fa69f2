Vote tile sign-off
==================

First run
---------

The first whole sign-off run of the vote tile (``signoff run signoff/vote_tile.toml -j 4
--record``) judged the routed database of run 2 and took 64 minutes, most of it in the mutants,
DRC and the gate-level simulations. It ended in ``SIGNOFF FAIL``, with 21 checks passed:

.. code-block:: text

   FAIL  parasitics   4 of 42300 loaded nets have no or partial parasitics (unrouted or open?):
                      scan_out[0], scan_out[1], net2469, net2909
   FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between:
                      ctl_pass2, ctl_scan, seg_ready
   ERROR power, ir    the parasitics do not fit the layout (instance scan_buffer_scan_out\[0\]:Y not found)
   FAIL  rtl          2033 of 7234 registers' next states differ from the RTL
   FAIL  mutants      66.667 % (at least 85), 20 of 30 caught

Timing, clocks, routing, DRC and LVS passed:

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +17.5 ps
Hold slack, func at FF                    +12.7 ps
Clock latency at SS (mean)                231 ps
Clock skew                                11.0 ps
Port skew                                 5.4 ps
DRC markers outside the stock rules       0 (17,359 in stock rules)
Wire length                               381,368 um
========================================  ===========

Diagnosis and fixes
-------------------

The scan stitching named the buffers at the scan outputs after their ports
(``scan_buffer_scan_out[0]``). The extracted parasitics escape the brackets of such an instance
name, and the timer then finds neither the buffer's pins nor, with them, the two nets on each side.
That one fault failed ``parasitics`` and stopped ``power`` and ``ir``. The buffers are now named
without brackets (``scan_buffer_scan_out_0``).

Three inputs drove a single gate each, and the repairs had left them without a buffer. Placement
now puts a ``BUFx2`` on every input port (``buffer_ports -inputs``) before it repairs the design.

The ``rtl`` check compared the netlist with RTL that had changed after the netlist was synthesized
(``vote_tile_tracker.sv`` and ``vote_tile_positions.sv`` at 10:40, ``vote_tile.sv`` at 11:04,
against synthesis at 10:25). The equivalence of the final and the synthesized netlist passed, so
the layout kept the logic, and a run from the current RTL answers it.

The mutants are the testbench's: ten of thirty survived, in the scan, the peak test, the peak sort,
the position queues, the trackers and the peak list. No flow change can catch them.

Second run
----------

The second whole run judged run 6 of the run table (the current RTL, the named scan buffers, a
buffer on every input and the macro columns clear of the M5 tracks). It took 71 minutes and passed
26 checks, every one of the layout, timing, decks and logic groups among them. Only the mutants
failed, with the same 20 of 30 caught (66.7%, at least 85% asked) and the same survivors, so the
verdict is ``SIGNOFF FAIL``, and ``SIGNOFF OPEN`` once the miss stands in the pending list.

========================================  ===========  ===========
Figure                                    First run    Second run
========================================  ===========  ===========
Setup slack, func at SS                   +17.5 ps     +16.0 ps
Hold slack, func at FF                    +12.7 ps     +12.3 ps
Hold slack, func at SS                    +26.8 ps     +24.0 ps
Clock latency at SS (mean)                231 ps       276 ps
Clock skew                                11.0 ps      8.6 ps
Port skew                                 5.4 ps       4.0 ps
Clock slew at TT                          .            39.7 ps
Power on the workload                     not run      25.7 mW
Static IR drop                            not run      0.27% (1.9 mV)
DRC markers outside the stock rules       0            0
Router markers                            0            0
Wire length                               381,368 um   394,723 um
Placed cells                              .            38,446
Utilization (cells and memories)          .            56.8%
========================================  ===========  ===========

The memories' power (13.6 of the 25.7 mW) rests on their typical-only view and the stated
1.5 mW each, so power and IR drop are estimates. DRC ran on 36 of the die's 171 windows.

Third run: SIGNOFF PASS
-----------------------

The third whole run (19:15, eight jobs, 55 min, ``--record``) judged the same layout with the
testbench that now scripts the trackers' order and the peak rules at every word position. Every
check passed:

.. code-block:: text

   PASS  mutants      ...
         note: survivor 91 (control): rtl/vote_tile/vote_tile_scan.sv:259: bit 0 of a constant inverted in 'word_valid <= 1'b0;', in the logic of u_scan.word_valid
   SIGNOFF PASS vote_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The draw catches 26 of 30 (86.7%) and 19 of 20 in control logic (95%), against 26 and 14.
Coverage is 99.2% of lines and 98.0% of branches. Timing, power, IR drop and DRC are those of the
second run, since the layout is the same (+16.0 ps setup, +12.3 ps hold, 0.27%).

Of the four survivors of the draw, three no input reaches: the peak sort's ``in_valid[2]`` stuck
at 1 (a group's count is forced to 0 whenever it is not valid), the matcher's idle term
``!match_valid`` (the queue entry stays reserved while an edge has matches left) and the scan's
``word_valid`` reset value (the spurious word reaches a peak list that the next scan start
clears). The fourth and fifth of the first list, a held lane-1 position bit and the credit of
position unit 2, are reachable with positions held back on those lanes, which no run does.

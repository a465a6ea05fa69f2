Verifier sign-off
=================

Whole run
---------

The whole sign-off run of the verifier (``signoff run signoff/verifier.toml -j 4 --record``)
judged run 12 of the run table and took 56 minutes. It passed 25 checks, among them every check of
the layout, timing and decks groups but one, and ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  electrical   port_buffers: 22 ports meet logic with no buffer or pad between:
                      sts_line_data[0], sts_line_data[10], sts_line_data[11], ... and 17 more
   ERROR mutants      with no mutant on, run test=frames of eggplant_fpd_tb does not pass on the RTL
                      as Yosys reads it: BENCH FAIL (17 errors, test=frames), after: ERROR at
                      7899.500 ns, cycle 7900: candidate record 0 of cands.hex:
                      expected 811722e42829006c06036865c76c15c8 got 812f05e02829006c06036865c76c15c8

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +17.5 ps
Hold slack, func at FF                    +11.2 ps
Hold slack, func at SS                    +43.2 ps
Clock latency at SS (mean)                268 ps
Clock skew                                19.8 ps
Port skew                                 9.7 ps
Clock slew at TT                          46.0 ps
Power on the workload                     34.9 mW
Static IR drop                            0.57% (4.0 mV)
DRC markers outside the stock rules       0 (32,993 in stock rules)
Router markers                            0
Wire length                               634,697 um
Placed cells                              44,980
Utilization (cells and memories)          54.8%
========================================  ===========

The memories' power (17.7 of the 34.9 mW) rests on their typical-only view and the stated 2.0 mW
each, so power and IR drop are estimates. DRC ran on 54 of the die's 266 windows.

Diagnosis and fix
-----------------

The line-table read (``sts_line_addr`` to ``sts_line_data``) passes the verifier without a
register, as the specification has it, so its outputs leave through logic. Placement buffered only
the inputs. The verifier now also gets a ``BUFx2`` on every output (``PORT_BUFFERS_verifier`` in
the Makefile); the tile's outputs all come from registers or repair buffers and keep none.

The mutants could not start: the testbench's ``frames`` run fails on the RTL as the mutation tool
reads it, with no mutant in, while it passes in Verilator (``bench`` passed). The first candidate
record differs only in its two period fields (bits 108:98 and 119:109), so the autocorrelation or
the period refinement reads differently there. Neither the RTL nor the
testbench use delays, so ``[[mutants.keep]]`` does not apply, and the difference lies in how the
verifier's RTL is read, not in the layout.

Rebuild with output buffers
---------------------------

Run 22 of the run table rebuilt the verifier from synthesis with the output buffers. It routed
clean, and the router read +10.5 ps of setup and +11.9 ps of hold after extraction, against
+17.9 and +11.7 ps before. The worst paths now run from the segment inputs into the line table
(``u_line_table.in_data``), where the new placement lost the few picoseconds, while the outputs'
paths keep their slack. The cells cover 13,150 um2, 55% of the core with the memories.

Layout checks on the rebuilt verifier
-------------------------------------

Run 24 judged the database of run 22 with every check but the function checks (``design``,
``bench``, ``coverage``, ``mutants``, ``gatesim``), power and IR drop, which wait for the
testbench's next state. Every check that ran passed, DRC on all windows included (36 min at four
jobs), and the port-buffer miss of run 13 is gone:

.. code-block:: text

   PASS  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row verifier:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2139 s
   PASS  lvs          7 of 7 items passed, 331 s

The only failing item was the pending row itself, which is now removed. Setup is +13.6 ps at SS
and hold +11.2 ps at FF, over 45,571 placed cells at 55.0% of the core.

Whole run: SIGNOFF PASS
-----------------------

The whole run of 18:20 (four jobs, 80 min) judged run 22 with the testbench that now reads the
line table while the verifier works and has frames that push dashed sides into every slot pair.
Every check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4391 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS verifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

========================================  ===========
Figure                                    Value
========================================  ===========
Setup slack, func at SS                   +13.6 ps
Hold slack, func at FF                    +11.2 ps
Mutants caught (draw, control)            27 of 30, 16 of 20
Coverage (lines, branches)                98.7%, 98.1%
Power on the workload                     35.0 mW
Static IR drop                            0.43% (3.0 mV)
DRC markers outside the stock rules       0 (54 of 266 windows)
========================================  ===========

The memories' power (17.7 mW) rests on their typical-only view, so power and IR drop are
estimates.

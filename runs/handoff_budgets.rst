Partition budgets in the hand-off
=================================

``make handoff`` used to copy ``constraints/vote_tile.sdc`` and ``constraints/verifier.sdc`` into the
hand-off folder as the partition budgets. Both source the sign-off's helper by its absolute path,
read ``SIGNOFF_MODE`` and ``TIMING_VIEW`` from the environment and take each budget's reference
register from the helper, so an integrator's timer could not read them. The hand-off now carries one
resolved file per partition, mode and corner, written by ``flow/partition/budgets.tcl`` on the routed
partition, and ``make budget-check`` shows that each file times its partition as the partition's own
constraints do.

What was run
------------

The budget check on the release 1.1 partitions ran on the routed tile and verifier of the hand-off
build folder (their ``6_final.odb`` and ``6_final.spef``), with four threads:

.. code-block:: text

   make budgets THREADS=4                  12 sessions, 18 s
   make budget-check THREADS=4             24 sessions, 35 s
   make budget-check-test THREADS=4        4 spoiled copies, 5 s
   make budget-check THREADS=4 BUDGET_RESOLVED='build/handoff/frozen/{partition}_{mode}_ss.sdc' \
     BUDGET_CHECK_DIR=build/budget_check_ss

No layout stage ran. The build folder was replaced during the work by another copy of the same
partitions, which took away the first budget files. On the first copy, synthesis ran once more for
the changed comment in ``flow/settings.mk`` and wrote identical netlists. On the second, every stage
key matched its inputs. The budgets were written again, and every figure below comes from the second
copy, which gave the same reference registers and slacks as the first.

Each file keeps the port drivers and gives every input and output delay its reference pin by name
(1,000 delays in each tile file and 1,574 in each verifier file). The reference register is a
different one at each corner:

=============  ============================================  ============================================  ============================================
Partition      SS                                            TT                                            FF
=============  ============================================  ============================================  ============================================
``vote_tile``  ``g_bank[3].u_bank.clear_address[1]``         ``u_scan.ring_prev_out_data[43]``             ``u_matcher.u_queue.storage[3][4]``
``verifier``   ``u_pairing.first_y[1][4]``                   ``u_line_table.end_x[2][0]``                  ``u_autocorr.g_unit[1].u_mac.sum_low[10]``
=============  ============================================  ============================================  ============================================

Result
------

Every pair passed with no difference, over the 16,646 endpoints and ports of the tile and the
22,416 of the verifier (``build/budget_check/frozen/table.txt``):

.. code-block:: text

   partition  mode  corner  setup own   resolved  hold own  resolved  TNS own  resolved   viol.  compared    diff  result
   vote_tile  func  ss        11.5866    11.5866    8.1530    8.1530   0.0000    0.0000     0/0     16646  0.0000  pass
   vote_tile  func  tt        77.9567    77.9567    6.5025    6.5025   0.0000    0.0000     0/0     16646  0.0000  pass
   vote_tile  func  ff       111.7021   111.7021    5.8583    5.8583   0.0000    0.0000     0/0     16646  0.0000  pass
   vote_tile  shift ss      6711.5869  6711.5869    8.1530    8.1530   0.0000    0.0000     0/0     16646  0.0000  pass
   vote_tile  shift tt      6777.9570  6777.9570    6.5025    6.5025   0.0000    0.0000     0/0     16646  0.0000  pass
   vote_tile  shift ff      6811.7031  6811.7031    5.8583    5.8583   0.0000    0.0000     0/0     16646  0.0000  pass
   verifier   func  ss         8.7380     8.7380    6.5197    6.5197   0.0000    0.0000     0/0     22416  0.0000  pass
   verifier   func  tt        89.8852    89.8852    7.3345    7.3345   0.0000    0.0000     0/0     22416  0.0000  pass
   verifier   func  ff       121.7841   121.7841    5.1442    5.1442   0.0000    0.0000     0/0     22416  0.0000  pass
   verifier   shift ss      6365.1792  6365.1792    6.5197    6.5197   0.0000    0.0000     0/0     22416  0.0000  pass
   verifier   shift tt      6527.6074  6527.6074    7.3345    7.3345   0.0000    0.0000     0/0     22416  0.0000  pass
   verifier   shift ff      6597.9917  6597.9917    5.1442    5.1442   0.0000    0.0000     0/0     22416  0.0000  pass

One file per mode, written at SS
--------------------------------

The first plan was one file per mode, written at SS as the top's are. Timed at every corner, those
files fail 8 of the 12 pairs:

=========  =====  ======  ============  ===============  ==========================================
Partition  Mode   Corner  SS file       Corner's file    Where, own against SS file
=========  =====  ======  ============  ===============  ==========================================
vote_tile  func   TT      18.13 ps      0                setup at ``ring_prev_out_data[43]``,
                                                         126.18 against 108.05 ps
vote_tile  func   FF      8.93 ps       0                setup at ``ring_prev_out_data[14]``,
                                                         162.11 against 153.18 ps
verifier   func   TT      12.88 ps      0                hold at ``sts_line_data[14]``,
                                                         143.11 against 155.99 ps
verifier   func   FF      14.05 ps      0                setup at ``res_data[0]``,
                                                         158.72 against 172.77 ps
=========  =====  ======  ============  ===============  ==========================================

``shift`` fails by the same amounts to within 0.001 ps, and SS passes in both modes. The worst slacks
move too: the tile's hold at FF reads 4.64 ps with the SS file against 5.86 ps.

The reference register nearest the mean at SS lies within 1.8 ps of the mean at the other corners,
which explains little of it. The rest is clock reconvergence pessimism. The reference register and
the register at the port share part of their clock path, and the timer gives that shared part's
pessimism back. At TT the tile's own constraints take ``u_scan.ring_prev_out_data[43]`` as the
reference, which is the very register that drives the output ``ring_prev_out_data[43]``:

.. code-block:: text

   own constraints at TT
    166.55 1166.55   clock network delay (propagated)
     27.71 1164.27   clock reconvergence pessimism
    126.18   slack (MET)

   SS file at TT
    165.47 1165.47   clock network delay (propagated)
     10.67 1146.13   clock reconvergence pessimism
    108.05   slack (MET)

The files are therefore written one per corner, and you read the one of the corner that you time at.

Bad inputs
----------

``make budget-check-test`` spoils copies of ``vote_tile_func_ff.sdc`` and requires the check to fail
on each for its own reason:

.. code-block:: text

   min_delay     budget check: vote_tile func ff: FAIL, largest difference 5.0000 ps, hold at endpoint
                 g_bank[0].u_bank.clear_active$_SDFF_PP0_/D 60.7408 against 65.7408
   missing       budget check: vote_tile func ff: FAIL, missing .../missing/vote_tile_func_ff.sdc
   variable      budget check: vote_tile func ff: FAIL, .../variable/vote_tile_func_ff.sdc holds 3 forbidden
                 words: line 1526: env(, line 1526: SIGNOFF, line 1526: $
   unknown_port  budget check: vote_tile func ff: FAIL, [WARNING STA-0366] port 'scan_done' not found.
   budget check test: PASS, the check failed on all 4 bad inputs, each for its reason

In the first case the minimum input delay of ``rst_n`` was raised from 20 to 25 ps. The worst setup
and hold slack and both TNS stayed at 111.7021, 5.8583, 0 and 0, so only the comparison of every
endpoint and port caught it.

The check reads ``$`` outside comments as a variable unless it stands inside a braced object name
such as ``[get_pins {...}]``. Synthesis names registers with ``$`` (``$_DFF_P_``), and every delay
line of these files names its reference register so. Comment lines are not searched, because the
writer's header names its source revision (``source=...``).

OpenSTA
-------

OpenSTA 3.1.0 (``sta``), with the cell libraries of one corner, the routed netlist (``6_final.v``)
and ``6_final.spef``, read the ``func`` file of each partition and corner without a warning on the
constraints. Given the partitions' own constraints, it takes the reference register from the
helper's other branch and chose another one at every corner (the tile's at FF is
``g_tracker[2].u_tracker.near_low[0]``). Its worst slacks with the resolved files then differ from
those with the own constraints by up to 0.45 ps in hold (the tile at FF, 5.8337 against 5.3885 ps)
and 0.41 ps in setup. The resolved files agree with the router's timer, whose reading the check
compares. The twelve ``sta`` logs are kept in ``build/budget_check_sta/``.

Not checked
-----------

- The ECO hierarchy. The build folder holds no ECO tile, so ``make budget-check HANDOFF=eco`` and the
  ECO tile's budgets did not run, though their rules are in place.
- ``make handoff`` in full. The folder holds no top database. The MANIFEST writer, run with the new
  entries, listed the twelve budget files and then stopped on the top's missing files, as it must.
- The top's two constraint files, which are still written at SS alone. The top's constraints count
  from the register nearest the mean too, so at TT and FF they may differ from the top's own reading
  as the partitions' SS files do.
- OpenSTA's slack per port, and the ``shift`` files in OpenSTA.
- The sign-off's own reading of the budgets. No sign-off run was made.

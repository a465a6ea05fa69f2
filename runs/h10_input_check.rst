===========================================
Input change check of the top's final stage
===========================================

The top's final stage stops when a partition's inputs that a register of the top drives change too
soon after the partition's clock for its minimum input delay (20 ps at the tiles, 35 ps at the
verifier). The partitions' constraints count that delay from the early clock at a reference register,
the one that ``at_mean_arrival`` picks nearest the mean clock arrival, and their sign-off captures on
the late clock. Runs 84 to 86 are the final stage, at four threads, on release 1.1's top (run 77's
layout) from its ``5_3_fill.odb``, with the partitions' views of release 1.1.

Cause
-----

The check counted the change from the partition pin's early clock plus the view's shortest inner
latency (``min_clock_tree_path``), and took 8 ps of reconvergence credit off inside its 13 ps
allowance (design review, row H10). At tile 1 the pin's clock arrives at 189.3 ps early and 214.2 ps
late at FF, the timer's credit for the launching register is 8.4 ps, and the view's shortest latency
at the pin's slew is 4.1 ps under the reference register's. It also took only the first transition
that the arrival report lists for the rising clock, so at ``ctl_clear`` it read the rise (354.1 ps)
where the fall comes at 353.8 ps. The check so read the change 20.8 ps later than the budget counts
it, and took off only 8 ps for that.

Fix
---

Each partition's build now writes the register that its own constraints resolve as reference at FF,
without port drivers as for the views, with its early latency from the ``clk`` port at clock slews
of 0 to 80 ps (``<partition>_reference.txt``, from ``flow/partition/reference.tcl``):

.. code-block:: text

   register u_matcher.u_queue.storage[3][4]$_DFFE_PP_/CLK
   slew_ps 0 5 10 20 40 80
   early_latency_ps 124.986 126.106 127.181 129.119 132.166 136.254

   register u_autocorr.g_unit[1].u_mac.sum_low[10]$_DFF_P_/CLK
   early_latency_ps 151.093 152.193 153.263 155.062 157.980 162.069

The final stage reads it through ``top.mk``, whose final-stage key holds both files. For every
register-driven input it takes the hold path of each transition at FF, and counts the change as the
path's arrival less the pin's late clock, plus the path's reconvergence credit, less the reference
register's latency at the pin's slew. A missing or unreadable file, an unparsed line, a slew past
80 ps or a path without its credit line stops the stage with an error. The allowance is now the 5 ps
of tree movement alone.

The new check sits in ``flow/top/input_change.tcl`` and replaces the older one that
``flow/top/settings.tcl`` still holds, because every stage of the top is keyed on the settings and
an edit there would build the whole top again.

Runs
----

=====  ==========================================================================================
Run    Result
=====  ==========================================================================================
84     Budgets of 15 and 30 ps on the command line: passes, database written.
85     Tile budget of 35 ps on the command line: stops at all four tiles, database removed.
86     The committed settings (20 and 35 ps, allowance 5 ps): stops at tile 1 and the verifier,
       database removed.
=====  ==========================================================================================

Each run reran the final stage alone: its key changed, and every other key of the top and the
partitions came out as before, so make ran no earlier stage. The lines of run 97:

.. code-block:: text

   input change: ff u_tile1    clk late 214.2 ps at a slew of 8.9 ps, reference u_matcher.u_queue.storage[3][4]$_DFFE_PP_/CLK 126.9 ps inside
   input change: ff u_tile1    earliest  +21.1 ps after its reference clock, at ctl_clear from g_tile_port[1].u_tile_port.ctl_clear$_DFF_P_, credit 8.4 ps, 223 inputs, least 25.0 ps
   input change: ff u_verifier earliest  +35.5 ps after its reference clock, at cfg_cy[11] from u_verifier_port.cfg_cy[11]$_DFF_P_, credit 14.8 ps, 602 inputs, least 40.0 ps
   Error: final.tcl, 54 final: the inputs of u_tile1, u_verifier change sooner than their minimum input delay and its allowance; the final database is removed

Run 85 ended with ``the inputs of u_tile0, u_tile1, u_tile2, u_tile3 change sooner than their minimum
input delay and its allowance``.

.. list-table:: Earliest register-driven input change at FF, release 1.1's top (ps)
   :header-rows: 1

   * - Partition
     - Input
     - Before (run 77)
     - After (runs 95 to 97)
     - Flat probe
   * - ``u_tile0``
     - ``cfg_gap[2]``
     - 47.4
     - 26.0
     - 26.3
   * - ``u_tile1``
     - ``ctl_clear``
     - 41.9
     - 21.1
     - 21.1
   * - ``u_tile2``
     - ``cfg_pos_shift[0]``
     - 48.1
     - 28.4
     - 28.7
   * - ``u_tile3``
     - ``ring_prev_in_data[4]``
     - 60.4
     - 39.9
     - 39.9
   * - ``u_verifier``
     - ``cfg_cy[11]``
     - 51.7
     - 35.5
     - 36.2

The flat probe timed the routed netlists and SPEFs of every level in one design at FF in ``func``,
as flat timing reads them. It took the arrival at the pin from the path into the partition, the
partition's clock at the input of its first clock buffer (late, less the path's credit), and the
reference register's early arrival less that buffer input's. The check reads 0.1 to 0.7 ps less than
the flat design at every partition.

Row H10 expected about 25 ps at ``ctl_clear``, from the budget plus the flat hold slack less the
tile's own slack at the same register (20 + 19.6 - 14.6 ps). That sum also holds two things that are
not the change at the pin. The tile's input buffer is 2.8 ps slower behind the top's real edge than
behind an ideal one (19.8 against 16.9 ps), which puts the flat slack 3.0 ps over the tile timed
without drivers at the top's clock slew (15.5 ps). The tile's sign-off, with its drivers and its own
extraction, reads 0.9 ps less again (14.6 ps). 21.1 + 3.0 + 0.9 ps gives the 25.0 ps.

Reference register
------------------

The sign-off runs of the tile and the verifier resolve another reference register at FF
(``g_tracker[2].u_tracker.point[12]$_DFFE_PP_/CLK`` and ``u_period.threshold_sum[10]$_DFFE_PP_/CLK``
in ``effective.sdc``). Many registers lie within a fraction of a picosecond of the mean, and the
choice follows the extraction and the drivers: the same session with the sign-off's SPEF and the
drivers picks a third register in the tile. In the flow's conditions the sign-off's registers have
124.97 ps and 151.02 ps of early latency at no slew, 0.02 ps and 0.08 ps from the file's.

The sign-off keeps a BUFx2 driver on ``clk``. In its hold report the tile's reference register is
clocked at 135.4 ps, 8.2 ps of it in the driver and 127.2 ps inside, at a port slew of 19.2 ps, where
the file gives 129.0 ps at that slew. So the sign-off sees its reference 1.8 ps earlier, from its own
extraction and timer. The verifier's sign-off reports hold no path from an input, so its reference register's early
latency there was not compared.

Budgets
-------

The budgets' derivation keeps the earliest change less 5 ps for the tree's movement between builds,
rounded down to 5 ps. Run 77's layout gives 21.1 - 5 = 16.1 ps at the tiles and 35.5 - 5 = 30.5 ps
at the verifier, so 15 ps and 30 ps against the constraints' 20 ps and 35 ps. The constraints were
not changed here: lower budgets need new sign-off runs of both partitions, and the tile's own input
hold is +4.4 ps at 20 ps (``ring_prev_in_data[51]``, run 74).

Not checked
-----------

- No sign-off run was made, and the partitions were not timed with 15 or 30 ps.
- The reference file's generator ran on the partitions' final databases of runs 74 and 75. The views
  were not written again, since the file comes from a session of its own.
- The flat figures come from a read-only probe at FF in ``func`` on five inputs, not from
  ``make flat-timing``.
- ``shift`` mode and SS are not judged by the check, as before.
- After run 97 the top's build folder holds no final database, as the stage removes it.

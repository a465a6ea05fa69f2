Hold at its causes for release 1.1
==================================

Release 1.0, built again from its commit on this machine (runs 51 to 53), carries 8,718 hold buffers in
the chip: 846 in each vote tile, 1,448 in the verifier and 3,886 in the top. The earlier count of
8,001 in ``runs/hold_budgets.rst`` is that of an earlier build. Every level ends 12.3 to 14.5 ps above
the hold limit at sign-off. Four causes were found, and each was cut in a run of its own.

Cause 1: margins
----------------

Every hold repair padded to 10 ps over the 8 ps uncertainty, whatever estimate of the wires it read.
``make hold-compare`` reads the hold slack of every endpoint under 40 ps at FF in both modes by the
router's three estimates on the routed release 1.0 layouts, and compares it with the sign-off's slack of
the same endpoint (runs 51 to 53, ``--only slack``). Optimism is the router's slack less the sign-off's.

.. code-block:: text

   hold compare: vote_tile, 32168 sign-off endpoints at FF
   estimate      mode   endpoints  worst optimism  99th pct   median  worst pessimism   worst endpoint
   placement     func        6743           +12.2      +4.3     -0.7            -17.8   u_positions.record_valid[2]$_SDFF_PP0_/D
   global_route  func        5828           +10.8      +5.5     +0.7            -24.0   u_issue.capture_data[28]$_DFF_P_/SI
   extracted     func        5934            +4.1      +2.7     +0.7            -19.3   gap[11]$_DFF_P_/D
   hold compare: verifier, 43134 sign-off endpoints at FF
   placement     func        8841           +15.8      +4.4     -1.5            -55.1   g_bank[0].u_bank.u_sram.u_macro/addr_in[0]
   global_route  func        6453           +13.0      +7.9     +0.7            -22.0   g_bank[1].u_bank.u_sram.u_macro/wd_in[54]
   extracted     func        6763            +5.0      +2.7     +0.7             -7.6   g_bank[6].u_bank.u_sram.u_macro/wd_in[36]
   hold compare: eggplant_fpd, 23344 sign-off endpoints at FF
   placement     func        5228           +11.8      +2.9     +0.4            -33.5   u_register_file.write_data_q[7]$_DFFE_PP_/SI
   global_route  func        5007           +15.2      +4.4     +0.6            -60.4   u_config.corner_radius[4]$_DFFE_PP_/SI
   extracted     func        5091            +5.6      +2.0     +0.6             -6.2   u_edge_input.skid_record[32]$_DFFE_PP_/D

The shift mode reads the same at FF. The global route's estimate against the router's own extraction,
over the endpoints under 20 ps, gives the spread that the global route's margin must leave for the
repair on extracted wires:

==============  ======  ======  ======  ======  ======
Level           50th    75th    90th    95th    99th
==============  ======  ======  ======  ======  ======
vote_tile       +0.6    +1.7    +2.9    +3.8    +4.4
verifier        -1.2    +1.2    +3.6    +4.8    +6.1
eggplant_fpd    -1.0    +0.2    +1.2    +1.9    +2.7
==============  ======  ======  ======  ======  ======

The margins that follow from these figures are derived in the plan (section Hold margins): 0 ps on the
placement's estimate, 8, 9 and 8 ps at global route in the tile, the verifier and the top (the routed
margin plus the 90th percentile), and 5, 5 and 6 ps in the repair on extracted wires.

Cause 2: padding beyond the margin
----------------------------------

With the new margins, the top's global route still put 1,768 buffers in. Its log names the cause:

.. code-block:: text

   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   1.111 |   0.000 | g_ring\[2\].u_prev_link.out_data\[52\]$_DFF_P_/SI
       final |       0 |    1768 |            0 |    +0.1% |   8.013 |   0.000 | u_register_port.held_write_data\[29\]$_DFFE_PP_/D

A replay of the stage, step by step on the same database, counted 26 endpoints under the margin after
global route, after the limit repair and after the setup repair alike. By default the repair also keeps
slack in hand at ends that meet the margin narrowly. Told to pad only the ends under the margin, it put
26 buffers in. The partitions' repairs did the same on a smaller scale. A path from tile 1 into the top's
position repeater shows what the padding cost: two buffers (26.8 ps and 13.0 ps) and 90.0 ps of hold
slack on the routed top, where 50 ps would remain without them.

Cause 3: partition inputs at the clock edge
-------------------------------------------

The tile's inputs kept a minimum outside delay of 0, and 590 of its 846 buffers sat on them. The
partitions' inputs now take the earliest change that the routed top gives, and their outputs the hold
that the top needs (plan, section Partition budgets).

Cause 4: the partitions clocked early
-------------------------------------

3,455 of the top's 3,886 buffers sat on paths from a tile's outputs into the top, and 77 behind the
verifier, because the tree builder left the tiles 20 to 24 ps and the verifier 7 to 10 ps ahead of
their boundary registers at FF. The balanced tree tried for release 1.0 built every branch again and
overshot to 26 ps behind. In this work the builder's result also swung: with the data paths read, one
build left the partitions 28 to 35 ps early on the placement's estimate and the next 9 to 33 ps late.
The tree is now built without the data paths, from views that lengthen the partitions' clock tree paths
by a lead, and the alignment stage adds delay stages on each partition's clock pin alone (plan, section
Clock alignment of the partitions).

.. code-block:: text

   align: u_tile0 gets 3 delay stages, gap -13.1 ps at FF
   align: u_tile1 gets 3 delay stages, gap -14.3 ps at FF
   align: u_tile2 gets 3 delay stages, gap -13.9 ps at FF
   align: u_tile3 gets 2 delay stages, gap -23.8 ps at FF
   align: u_verifier gets 0 delay stages, gap -23.6 ps at FF

Runs
----

=====  =========================================================  ======  ========  =====  =====
Run    Change                                                      Tile    Verifier  Top    Chip
=====  =========================================================  ======  ========  =====  =====
51-53  release 1.0 built again (margins 10 ps, budgets 0 and 15)  846     1,448     3,886  8,718
54     margins by estimate, budgets 15 and 25 ps                  640     1,195     1,923  5,678
55     hold repair pads only ends under the margin, tree with     369     702       566    2,744
       the lead and alignment stages
56     budgets 20 and 35 ps from the aligned top of run 55        275     483       312    1,895
57     the top's setup margin of 20 ps for flat timing            275     483       378    1,961
58     spare cells in every level                                 143     541       253    1,366
=====  =========================================================  ======  ========  =====  =====

Hold buffers are counted by ``make cell-counts`` from each level's final DEF. Run 54 built the top's
tree still reading the data paths, which left the partitions 9 to 33 ps late.

Runs 55 to 58 were judged by the sign-off's timing groups (slack, electrical, clocks, sdc and
constrained), each with its own output folder:

=====  ===========  ===================  ==================================================
Run    Level        Setup / hold (ps)    Note
=====  ===========  ===================  ==================================================
55     vote_tile    +12.8 / +4.6         budgets 15 ps
55     top          +17.4 / +7.2         flat timing +7.2 / +5.4
56     vote_tile    +23.3 / +5.2         budgets 20 ps
56     verifier     +34.4 / +3.5         budgets 35 ps
56     flat         -1.7 / +5.9          ``cand_ready`` into the result queue, FAIL
57     top          +23.5 / +7.9         setup margin 20 ps; flat timing +5.4 / +5.9
58     ECO tile     +11.9 / +3.9         slack group alone; frozen check passes, 4.14%
=====  ===========  ===================  ==================================================

In run 56 the top met setup by 12.7 ps at its own registers and flat timing missed by 1.7 ps on the
same path. Flat timing counts the top's port budgets from the mean clock of every register, the
partitions' included, and the aligned tiles move that mean later at SS. The top's repairs now keep
20 ps of setup margin. A whole sign-off run of run 57's top passed 25 checks before it was stopped
for the spare cells; its DRC, mutants, levels and record did not run.

The ECO built on the tile of run 58 first changed 6.70% of the tile's cells. Its route stage released
every held cell after its repair, the spares and their ties included, and the routed repair then gave
the spares' inputs ties of their own. With only its own holds released, the ECO adds 1,069 cells
against 1,771 and changes 4.14% of the tile's 38,025 cells. Its final stage read setup at -4.1 ps on
two frozen paths after fill, and the sign-off's slack group +11.9 ps.

Not covered here
----------------

The figures of release 1.1 come from the whole sign-off runs of one build from an empty folder, which
``runs/release_1_1.rst`` records. The alignment window, the verifier's gap and the top's spare reach
are open in the design review (rows H1 to H3 and H6).

Release 1.2: the top's timing correlated with the sign-off and its clock aligned at both corners
================================================================================================

Release 1.1's top kept three margins that covered effects it had measured but not removed: a setup
margin of 45 ps for the flat mean clock, which the partitions moved by 16 to 33 ps at SS between
builds, and hold margins of 18 ps at global route and 17 ps on extracted wires for the router's
extraction, which read the top's trunks up to 16.4 ps fast. Design review rows H10 to H13 were open.
Runs 84 to 100 found the causes and changed the top's flow, runs 101 to 105 are the recording build, and runs 106 to 108 the attempts on the top's power. Every layout run is one call of the
flow's make targets on the build folder of the run before, so only the stages whose inputs changed
ran again, pinned to four threads. The partitions, their views and the ECO tile are those of
release 1.1 throughout: rebuilt in run 85 with the new spare script, they came out byte for byte the
same.

Runs
----

=====  ==============================================================================================
Run    What it decided
=====  ==============================================================================================
84     The top extracted as the sign-off extracts it, in OpenROAD with the kit's via resistances,
       and repaired on that extraction after the router's own repair; hold margins 9 ps at global
       route, 5 ps on the router's extraction and 1 ps on the sign-off's. Top hold buffers 910 -> 440,
       setup +45.8 ps and hold +8.6 ps by the sign-off's slack group.
85     The final stage's input check counted as the budgets count it (row H10), the alignment's
       checks of rows H11 and H12, and the top's spares measured along the axes in 17 groups (row
       H13). The tiles stand +1.4 to +6.5 ps behind their boundary registers at FF and +29.3 to
       +33.9 ps at SS, the verifier -7.1 and -20.8 ps; the checks pass.
86     SLVT alignment stages on the placement's targets of -20 and -8 ps, the verifier's lead 90 and
       60 ps, and the routed flavour trim with a window of -6 to 0 ps at FF: the tiles' SS gaps fall
       to +0.9 to +9.8 ps, but with every partition 5 to 6 ps ahead at FF the top takes 508 hold
       buffers, and hold ends at +1.5 ps.
87     LVT stages, so that the routed trim can move each stage either way, targets of -14 and -13 ps,
       window -3 to +2 ps: FF gaps -2.9 to +0.8 ps, SS gaps -0.3 to +9.1 ps; 446 hold buffers;
       sign-off hold +3.0 ps at an edge input's skid register, 5.1 ps under the router's reading,
       since the constraints were read before the extraction (``make correlation-compare`` here).
88     The constraints read again on each extraction, hold margins 7 ps at global route and 3 ps on
       the sign-off's extraction, windows of -4 to 0 ps: 412 hold buffers, hold +4.5 ps.
89     Tile target -16 ps and a setup margin of 15 ps: setup +41.5 ps, 483 hold buffers. At global
       route the estimate reads the verifier 33.6 ps ahead of its boundary registers where it ends
       6.5 ps ahead once routed, and 104 of the 157 paths short of hold at placement come out of a
       partition.
90     Hold at the partitions' pins repaired on routed wires alone: 179 hold buffers, setup +51.2 ps,
       hold +3.2 ps (sign-off +50.2 and +3.2 ps); flat timing +19.5 ps setup and +2.7 ps hold.
91     The alignment stage on run 90's tree with the verifier's target at -50 ps: it stops on the
       verifier, 4.4 ps before its target (row H11).
92     The same with a window of 0.6 ps, which every partition meets before legalizing: it stops on
       ``u_tile1`` at +0.7 ps once legalized (row H12).
93     Tile target -18 ps: every partition ends inside its window, 192 hold buffers, setup +48.8 ps,
       hold +3.7 ps, inputs 29.6 ps (tile 1) and 45.3 ps (verifier) after the reference clock.
94     The spare report on run 93's placement with a limit of 50 um: it stops at 64.0 um along the
       axes, and passes with the limit of 80 um (row H13).
98     After the review (rows H15 to H18): tiles' target -21 ps, two whole stages asked for, the routed
       stage stopping outside a window, and rounds that keep 5 ps of setup and mend slew and antennas.
       The tiles' routed gaps with LVT stages come to -3.1 to -0.1 ps and the trim ends every
       partition inside its window; a round adds 4 cells and hold ends at +3.4 ps; 150 hold buffers.
99     The routed stage with the tiles' window moved to -12 to -8 ps: it stops on ``u_tile0``, 2.5 ps
       outside (row H15).
100    The routed stage with a hold margin of 50 ps on the sign-off's extraction and no rounds: it
       stops, still short (row H17).
95-97  The final stage alone on release 1.1's top with the new input check (row H10): it passes with
       budgets of 15 and 30 ps, stops at every tile with a tile budget of 35 ps, and stops at tile 1
       and the verifier with the constraints' 20 and 35 ps (``runs/h10_input_check.rst``).
=====  ==============================================================================================

Runs 84 to 93 are read on the final stage's report, which uses the sign-off's extraction from run 84
on. The sign-off figures of runs 84, 85, 87 and 90 come from its slack group alone
(``signoff run --only slack``), not from whole runs.

Correlation
-----------

The sign-off's extraction read in the router's session gives the sign-off's own slack (28.19 ps at
the worst hold endpoint of release 1.1's top), so the difference lay in the extraction. On release
1.1's top, a probe that took each load's Elmore delay from both extraction files found a 183 um run
on M7 reading 123 ps in the sign-off's file against 69 ps in the router's, and the trunk into
``clkbuf_2_0__f_clk`` 36.3 ps against 31.5 ps. The sign-off's file makes the run one resistor of
2,289 ohm with all of its 43.6 fF of coupling on the far node. The router's extraction options
(``-max_res``, ``-coupling_threshold``) left its file unchanged.

===========================================  ============================  ============================
``make correlation-compare``, worst          Router's extraction at the    Sign-off's extraction at the
optimism / 99th percentile (ps)              final stage (run 82)          final stage (run 87)
===========================================  ============================  ============================
Hold at FF, endpoints under 40 ps            +8.7 / +5.5                   +2.3 / +2.3
Setup at SS, under a tenth of the period     +2.2 / +2.2                   +2.2 / +2.2
Register clock arrival at SS                 +16.3 / +15.2                 +0.1 / +0.1
Register clock arrival at FF                 +12.8 / +12.2                 +0.1 / +0.1
===========================================  ============================  ============================

Alignment
---------

=============  ==============  ==============  ==============  ==============  ==============
Run            ``u_tile0``     ``u_tile1``     ``u_tile2``     ``u_tile3``     ``u_verifier``
               SS / FF (ps)    SS / FF (ps)    SS / FF (ps)    SS / FF (ps)    SS / FF (ps)
=============  ==============  ==============  ==============  ==============  ==============
77 (rel. 1.1)  +47.4 / +12.6   +41.9 / +13.1   +38.4 / +6.3    +30.7 / +5.9    +11.1 / +7.5
85             +30.2 / +3.0    +29.3 / +1.4    +32.0 / +4.2    +33.9 / +6.5    -20.8 / -7.1
86             +9.8 / -5.5     +8.3 / -5.8     +6.4 / -5.0     +0.9 / -5.9     -20.1 / -0.2
87             +9.1 / -2.4     +8.7 / -1.8     +3.9 / -2.7     +4.2 / -2.9     +0.7 / +0.8
90             +12.0 / -1.1    +10.6 / -1.3    +5.2 / -0.8     +6.4 / +0.1     -6.6 / -1.6
93             +10.1 / -2.0    +8.7 / -2.2     +3.9 / -2.6     +0.3 / -3.1     -6.8 / -1.7
=============  ==============  ==============  ==============  ==============  ==============

Run 77's gaps are on the router's extraction and the others on the sign-off's. In run 93 the
routed trim took the tiles from +0.3 to +2.2 ps at FF and +14.3 to +26.1 ps at SS, before it,
to the figures above, making their stages mostly SLVT, and the verifier from -6.6 and -22.7 ps to
-1.7 and -6.8 ps with two RVT stages. Tile 3 ended 0.1 ps outside its window in run 90, with every
stage already SLVT, so the tiles' target moved from -16 to -18 ps.

Hold buffers at the top
-----------------------

============================================  ======  ======  ======  ======  ======  ======
Stage                                         82      84      88      89      90      93
============================================  ======  ======  ======  ======  ======  ======
Placement (margin 0 ps)                       101     101     153     174     38      36
Global route                                  739     312     237     296     124     130
Routed repairs                                47      4       1       0       0       1
Top's hold buffers, cell count                910     440     412     483     179     192
============================================  ======  ======  ======  ======  ======  ======

The stage figures add the hold buffers that each stage's repairs report. The cell count comes from
``make cell-counts`` on the final layout, and the two differ, since later repairs resize and remove
some buffers and the count classes a few repair buffers as hold buffers.

What was not checked
--------------------

- The partitions and the ECO tile keep the router's extraction, whose optimism their 5 ps margin
  covers (plan, section Hold margins); they were not extracted as the sign-off does.
- The routed trim chooses among flavours on the sign-off's extraction of the wires as routed before
  the repair rounds; the rounds add few cells and the final gaps were read afterwards, not the
  trim's choice again.
- ``make correlation-compare`` ran on runs 82 and 87, not on every run.

The recording build
-------------------

Runs 101 to 105 are one call of ``make -k -j4 signoff`` from an empty folder at commit ``8d520ef``,
which took 103 minutes. Its layouts are those of runs 72 (the partitions) and 98 (the top), stage for
stage.

==============  ====  ==================  ================  ==========  ==============================
Level           Run   Setup / hold (ps)   Hold buffers      Power (mW)  Verdict
==============  ====  ==================  ================  ==========  ==============================
vote_tile       101   +17.5 / +3.9        150               25.625      SIGNOFF PASS
verifier        102   +31.8 / +4.2        402               34.889      SIGNOFF PASS
vote_tile_eco   103   +17.3 / +0.4        .                 25.665      SIGNOFF PASS, 3.72% changed
eggplant_fpd    104   +21.9 / +3.3        150               146.080     SIGNOFF OPEN (mutants)
eggplant_fpd    105   +21.9 / +3.5        .                 146.241     SIGNOFF OPEN (mutants)
 with ECO tile
==============  ====  ==================  ================  ==========  ==============================

The runs judged power against release 1.1's goals of 146.197 and 146.326 mW, which both tops met.
Release 1.2's own goals, release 1.1's figures, came after the build: the tops stand 0.087 mW over them.
``make correlation-compare`` on run 104 gives, as worst optimism and 99th percentile:

========================  ==============  ==============  ==============  ==============
Estimate                  Hold at FF      Setup at SS     Clock at SS     Clock at FF
========================  ==============  ==============  ==============  ==============
router's extraction       +6.6 / +3.9     +6.0 / +5.9     +14.7 / +14.0   +11.6 / +11.2
final stage's extraction  +1.0 / +0.6     +1.6 / +1.6     +0.1 / +0.1     +0.1 / +0.1
========================  ==============  ==============  ==============  ==============

The own checks failed on flat timing alone: hold missed by 1.2 ps at FF at ``edge_data[25]`` into
``u_edge_input.head_record[25]``, which the top's own sign-off meets by 3.3 ps. Read flat, the top's
constraints count the port budgets from the mean clock over every register, and with the partitions
1.7 to 3.9 ps ahead at FF that mean comes about 2.8 ps early. Flat timing now reads the top's hand-off
constraints, whose reference registers are the top's own (plan, section Clock alignment of the
partitions), and on run 98's layouts it passes with +19.5 ps setup and +3.0 ps hold, in the frozen
and the ECO hierarchy. The recording build's scan shift, four-state, budget and IR checks passed.

CI (``bash .ci/run``) passed on ``8d520ef`` in a fresh clone with an empty HOME beside the recording
build: 8 passed, 0 failed, in 1,323 s with CI_THREADS=4.

The top's power
---------------

Per instance, against release 1.1's run 82, the top's own cells take 0.087 mW more: the clock tree
0.046 mW (159 buffers against 156, fifteen BUFx16f against nine), the alignment stages 0.018 mW, the
top's flops 0.015 mW and the spare groups 0.008 mW; the hold buffers save 0.0004 mW. Each attempt
changed the tree stage alone and ran the top's layout on the recording build's partitions.

=====  ===============================================  ==============================================
Run    Change                                           Result
=====  ===============================================  ==============================================
106    the verifier's lead 60 and 40 ps (from 90, 60)    the tiles' routed gaps at FF come to -26.7 ps,
                                                         and the trim stops on ``u_tile0`` 14.1 ps
                                                         outside its window
107    the tree built without BUFx16f                    the tree leaves ``u_tile0`` 40.3 ps later than
                                                         its target, and the alignment stops
108    both                                              the verifier stands 11.9 ps before its target,
                                                         under two stages, and the alignment stops
=====  ===============================================  ==============================================

None reached a layout whose power could be read. The tree's builder moves every partition's branch
when its buffers or a lead change, so a cut in the tree's power needs the alignment's targets derived
again with it. The goals stay open in ``signoff/pending``.

The release build
-----------------

Runs 109 to 113 are one call of ``make -k -j4 signoff SIGNOFF_FLAGS=--release`` from an empty folder
at the release commit ``97a2a1d``, which took 102 minutes. Its design files are the recording build's
with flat timing reading the top's hand-off constraints, the top's hand-off constraints written at
each corner, and release 1.2's power goals. Every figure came out as in runs 101 to 105, and each
level's record check passed.

==============  ====  ==================  ==========  ==============================================
Level           Run   Setup / hold (ps)   Power (mW)  Verdict at the release bars
==============  ====  ==================  ==========  ==============================================
vote_tile       109   +17.5 / +3.9        25.625      SIGNOFF PASS
verifier        110   +31.8 / +4.2        34.889      SIGNOFF PASS
vote_tile_eco   111   +17.3 / +0.4        25.665      SIGNOFF PASS, 3.72% changed
eggplant_fpd    112   +21.9 / +3.3        146.080     SIGNOFF FAIL on mutants and the power goal
eggplant_fpd    113   +21.9 / +3.5        146.241     SIGNOFF FAIL on mutants and the power goal
 with ECO tile
==============  ====  ==================  ==========  ==============================================

At the release bars nothing may be open, so the tops fail on their two pending rows, as release 1.1's
failed on its mutants. The own checks passed: scan shift through every chain, the four-state runs,
flat timing (+19.5 ps setup and +3.0 ps hold in both hierarchies), the budget check and its bad inputs,
the floorplan targets and both IR budgets.

The verdict lines of the release build's runs::

   SIGNOFF PASS vote_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS verifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vote_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 146.08 (at most 145.99) [open: 146.08 mW against release 1.1's 145.992 mW ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL eggplant_fpd (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eggplant_fpd_eco (not signed off): 28 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` at the release commit, on the release build's layouts, wrote and listed the 33
hand-off files, the top's constraints and the partitions' budgets resolved for each mode and corner
among them.

Wider peak suppression
======================

The vote tile's peak test widens from plus or minus one distance bin to plus or minus two
(``SUPPRESS`` = 2 in ``vote_tile``). The change is made as an ECO on the routed tile master, so
all four tile instances take it, and the outline, the pins and the memories stay where the frozen
layout put them. The frozen RTL, testbench and flow scripts are not edited, and
``make layout-vote_tile`` still builds the frozen database.

Files
-----

==================================  ===============================================================
File                                Content
==================================  ===============================================================
``eco/suppress2.patch``             The RTL change, and the testbench's own reference for its
                                    synthetic frames, applied by make to copies
``mk/eco.mk``                       The make targets of the ECO
``flow/eco/netlist.py``             Reader of flat gate netlists
``flow/eco/functional_patch.py``    Comparison of the register cones and the generated edits
``flow/eco/patch.tcl``              Edits, placement of the new cells and wire removal
``flow/eco/route.tcl``              Repair of the new cells, global and detailed route
``flow/eco/simulate_s2.sh``         Simulator command that adds ``+expect=s2``, for the four-state
                                    run
``signoff/vote_tile_eco.toml``      Sign-off of the ECO database, with its ``[frozen]`` table
``designs/vote_tile_eco.json``      Sources of the patched tile and the testbench runs that expect
                                    the wider suppression (``+expect=s2``)
``signoff/eggplant_fpd_eco.toml``   Sign-off of the top with the ECO tile's views and GDS
``designs/eggplant_fpd_eco.json``   Sources of the top with the patched tile, and its testbench
                                    runs with ``+expect=s2``
==================================  ===============================================================

Running the ECO
---------------

``make eco`` builds every step into ``build/eco/``. It never writes into ``build/vote_tile/``.

==================  ===================================  =========================================
Target              Output                               Step
==================  ===================================  =========================================
``eco-rtl``         ``rtl/``, ``tb/``                    Copies the tile's RTL and the testbench
                                                         and applies the patch
``eco-synth``       ``1_synth.v``                        Synthesizes the patched copy as the tile
``eco-patch``       ``5_1_patch_edits.tcl``              Compares the cones and writes the edits
``eco-place``       ``5_1_patch.odb``                    Applies the edits to a copy of the frozen
                                                         database and legalizes the new cells
``eco-route``       ``5_2_route.odb``                    Repairs the new cells, routes, and repairs
                                                         on extracted wires
``eco-final``       ``6_final.odb``, ``.def``, ``.v``    Fill and extraction by the tile's final
                                                         stage
``eco-gds``         ``6_final.gds``                      GDS from the final DEF
``eco-views``       ``vote_tile.lef`` and the rest       Views for the top, one corner a session
==================  ===================================  =========================================

``make signoff-vote_tile_eco`` builds the ECO and runs its whole sign-off. The figures of the
runs stand in the ECO's run record.

``ECO_LEVELS`` names the folder that holds the frozen levels (``vote_tile``, ``verifier`` and
``eggplant_fpd``), and is ``$(BUILD)`` unless you set it. You can build the ECO into a folder of
your own from a frozen build that make must not touch:

.. code-block:: text

   make eco BUILD=/path/to/own ECO_LEVELS=/path/to/frozen/build

Make has no rule for files outside ``$(BUILD)``, so it reads the frozen levels and never rebuilds
them. Note that the testbench copy is part of the first key, so an edit of the testbench copies the
sources again. Synthesis and the patch rerun only where their inputs changed.

Top level with the ECO tile
---------------------------

The ECO keeps the tile's outline, pins and abstract, so the top's own layout stays as it was routed.
The top is judged with the ECO tile's timing views and GDS, and its testbench runs with
``+expect=s2``.

==============================  ===================================  ===================================
Target                          Output                               Step
==============================  ===================================  ===================================
``eco-top``                     ``eggplant_fpd_eco/6_final.gds``     Merges the top's own GDS with the
                                                                     ECO tile and the verifier
``signoff-eggplant_fpd_eco``    ``signoff/eggplant_fpd_eco/``        Whole sign-off of the top, after
                                                                     ``signoff-vote_tile_eco``
``eco-scan-sim``                ``checks_eco/scan/``                 Scan shift through the ECO tile's
                                                                     chains, and through every chain of
                                                                     the top with it
``eco-fourstate``               ``checks_eco/fourstate/``            Four-state run of the RTL top with
                                                                     the patched tile
``eco-flat-timing``             ``checks_eco/flat_timing/``          Flat timing of the three routed
                                                                     levels with the ECO tile
``eco-ir-budget``               (log only)                           IR drop of each level against its
                                                                     share, from the two whole runs
==============================  ===================================  ===================================

``eco-checks`` runs the scan, four-state and flat-timing targets. With ``CHECK_DEPENDS=0`` they run
on the layouts as they stand. ``eco-ir-budget`` reads the whole sign-off runs of the ECO tile and the
ECO top, and fails until both exist.

The final files carry the names of every level's final stage, so that the tile's own final, GDS
and view scripts serve the ECO unchanged.

How the patch is found
----------------------

Synthesis renames gates and nets from one run to the next, and only the registers keep their names.
``functional_patch.py`` therefore compares functions, not structure. It simulates the routed
netlist and the resynthesized one over 2,048 random input words in groups of different densities
of ones, with every register output, memory output and input port as a shared random input. An
endpoint (a register's data input, a memory's input or an output port) whose word differs has
changed. Its new cone is built from the resynthesized netlist, gate by gate, and each gate stops
at the nearest routed net that already carries the same word, or its complement behind a new
inverter.

Registers that the new RTL no longer has are removed from the layout and their scan chain is closed
over them. Removed valid flags are taken as zero in the comparison, so that the old peak list and
peak sort, whose fourth input is never valid any more, are kept. What those flags fed is tied to
the constant, or swept where it became constant or a plain wire. Tied pins share a tie cell, up to
six pins within 3 um of the first, and a gate that is swept later gets no tie. The data registers behind them are
left free in the comparison, which proves that no kept endpoint reads them, and their loads move to
the nearest kept register. Gates left without a load are swept. New registers are scan flops that
join the chain ahead of their nearest sibling.

Random simulation can miss a difference that shows only on rare inputs. The sign-off's equivalence
check of the final netlist against the resynthesized one is the proof.

Function ECO (releases 1.1 and 1.5)
===================================

Release 1.1 adds the CONTROL register with its FLUSH bit (Foshan-ADP history flush) as an ECO on release 1.0's
routed, filled layout. The RTL of release 1.0 stays as it is, and its constraints and layout scripts still rebuild
release 1.0 byte for byte in ``build/flow`` and ``build/views``.

``flush.patch`` holds every change of the RTL, the reference model, the testbench and the bench's list of runs.
Release 1.5 mends four faults of that function in ``mends.patch``, which applies after it: the rounding of the
transform's last two stages, a first beat one cycle after the previous user's last, the held status word across
a core reset, and the assertion of both resets, which now passes their synchronizers. ``make eco-source`` copies
``rtl/``, ``model/``, ``tb/``, ``design.json`` and the model's tests into ``build/eco/src``, applies both patches
there in that order, makes the bench's vectors again with the patched generator, and writes
``build/eco/design.json`` with its paths from the repository's root. The ECO's sign-off configuration
(``signoff/adp_eco.toml``) reads that description, so its bench, coverage, mutants and RTL checks run on the
patched copy.

Stages
------

==========================  ====================================  =========================================================
make target                 script                                result in ``build/eco/flow``
==========================  ====================================  =========================================================
``eco-synth``               synthesis script, as release 1.0      ``1_synth.v``, the patched RTL synthesized
(chains)                    ``flow/eco_chains.tcl``               ``5_3_chains.txt``, release 1.0's scan chains in order
(netlist)                   ``flow/eco_netlist.tcl``              ``5_3_netlist.v``: the synthesized netlist with the scan
                                                                  swap and release 1.0's chains, each new register
                                                                  stitched after a register of its unit on its clock net
(ECO)                       ``flow/eco_function.tcl``             ``5_3_eco.odb``: the netlist brought into release 1.0's
                                                                  ``6_final.odb``, new cells placed with every released
                                                                  cell locked, repair held to the changed nets, their
                                                                  wires routed again
``eco-layout``              ``flow/finish.tcl``, as release 1.0   ``6_final.odb``, DEF, SPEF and GDS with fill
``eco-views``               ``flow/views.tcl``, as release 1.0    ``build/eco/views``
==========================  ====================================  =========================================================

``make eco-signoff`` runs the sign-off command on ``signoff/adp_eco.toml``, every own check on the ECO's layout
(targets ``eco-check-*``), the equivalence of the ECO's routed netlist with the patched RTL (``eco-equiv``) and the
patched model's tests. ``make signoff`` runs release 1.0's sign-off and then this. ``make handoff`` copies the
ECO's views into ``views/`` and release 1.0's into ``views/release-1.0``.

To change the ECO, edit the files in ``build/eco/src`` and run ``make eco-patch``, which compares the copy with
the released files and ``flush.patch`` applied, and writes ``mends.patch`` again.

``flow/eco_netlist.tcl`` repeats the floorplan stage's scan swap and the stitching's loop, and
``flow/eco_function.tcl`` ends as the router's ECO stage does, because release 1.0's scripts stay as they were
released, so no shared procedure was taken out of them.

Run 19: the flush ECO (release 1.1)
===================================

Release 1.1 adds CONTROL.FLUSH (Foshan-ADP history flush) as an ECO on release 1.0's routed, filled database
(``build/flow/6_final.odb``, the layout of runs 15 to 17). ``make eco-layout eco-views`` applied
``eco/flush.patch`` to a copy, synthesized the patched RTL, wrote the ECO's netlist with release 1.0's scan chains,
brought it into the layout with every released cell locked, and filled it and wrote its views. The first tries,
which failed, ran in scratch folders and are described under "On the way".

Size
----

The patched RTL synthesizes to 51,259 cells with 8,495 registers, against release 1.0's 51,239 and 8,492: the
change is 20 cells, three of them registers. The goals of ``signoff/adp_eco.toml`` are bounded from that size.
An added cell may be a gate of a cone that the layout tool rebuilt rather than reused, a tie cell, or a repair
buffer on a new path, so we allow three times the change (60). The change removes no function, so at most as many
released cells as it adds may be removed or resized (20 each). Every released cell is locked while the new ones
are placed, so none may move. Each added cell brings its output net and joins up to three others, so we bound the
rerouted nets at four for each allowed added cell (240).

======================  ========  =======
figure (sign-off)       measured  bound
======================  ========  =======
``cells_added``         29        60
``cells_removed``       0         20
``cells_resized``       0         20
``cells_moved``         0         0
``nets_rerouted``       73        240
======================  ========  =======

The 29 cells are the three scan registers (SDFHx1), 23 logic gates and three tie cells. Repair found no setup or
hold violation on the changed nets, so no hold buffer was added. The layout tool's own account of the netlist
change is in tools/README.rst (Flush ECO). The ECO stage's lines:

.. code-block:: text

   ECO: 7 pins moved behind the buffers of apb_paddr[2], apb_paddr[3], apb_paddr[4], apb_pwdata[4], apb_pwrite
   ECO: 69 nets changed; repair may work on them and their cells alone
   ECO: 0 released cells moved or resized, 69 nets routed again

The router's detailed routing left 13 markers after its first pass and none after the second. Its report of the
final database equals release 1.0's: WNS +13.84 ps, hold +9.99 ps, both at other paths than the change's.

Slack by path class
-------------------

``make check-paths`` on release 1.0 (run 16) and ``make eco-check-paths`` on the ECO, worst setup at SS and hold
at FF with 5% OCV, in ps:

==================  ===========  ===========  ===========  ===========  ===========  ===========
class               endpoints    endpoints    setup SS     setup SS     hold FF      hold FF
                    1.0          1.1          1.0          1.1          1.0          1.1
==================  ===========  ===========  ===========  ===========  ===========  ===========
clock crossings     65           66           703.9        678.5        n/a          n/a
scan stitching      8504         8507         288.0        288.0        10.0         10.0
chain ports         340          340          157.6        156.9        19.9         19.8
resets              8            8            810.1        810.1        16.2         16.2
APB                 132          134          276.8        121.9        12.3         12.4
grid read           384          384          361.2        361.2        212.8        212.8
FFT stages          3289         3289         14.2         14.2         14.8         14.8
engine control      503          503          98.2         98.2         17.7         17.7
sorter              1189         1189         39.2         39.2         16.9         16.9
selector            277          277          25.7         25.7         20.8         20.8
predictor           1868         1868         22.5         22.5         21.0         21.0
grid writes         734          734          146.5        146.5        20.7         20.7
recon, drain, tap   1125         1125         135.4        135.5        25.3         25.3
chain registers     510          510          244.6        244.6        23.1         23.1
configuration       67           68           416.5        324.2        26.1         26.6
shift mode          18459        18465        3676.8       3521.9       10.0         10.0
==================  ===========  ===========  ===========  ===========  ===========  ===========

The change's own paths moved the APB class (``apb_paddr[5]`` to ``apb_pslverr`` through the new decode, 121.9 ps
against 276.8) and the configuration class (``u_select.kept_done`` to ``cfg_flush``, 324.2 ps). The chain ports'
worst setup moved by 0.7 ps. We did not trace the cause; the new registers' clock pins on released leaf nets and
the rerouted nets' coupling are the candidates, and the models' chain-port arcs moved by 0.01 ps at most. Every other class is unchanged,
and the hold buffers by unit are release 1.0's 3,185.

Scan chains
-----------

Each new register follows a register of its unit on the same clock net, so no lockup latch was added.
``make eco-check-scan`` shifted random bits through every chain of the ECO's netlist:

.. code-block:: text

   chain 0: 1198 registers, not inverting; shifts through
   chain 1: 1200 registers, not inverting; shifts through
   chain 2: 1199 registers, inverting; shifts through
   chain 3: 1198 registers, not inverting; shifts through
   chain 4: 1199 registers, inverting; shifts through
   chain 5: 1199 registers, inverting; shifts through
   chain 6: 1199 registers, inverting; shifts through
   chain 7: 99 registers, inverting; shifts through
   PASS scan_shift

Chain 1 took ``u_cfg.u_core_side.cfg_flush`` after ``cfg_carrier[0]`` and no longer inverts. Chain 7 took
``flush_wanted`` after ``hold[0]`` and ``hold[28]`` after ``hold[20]``.

Views
-----

The LEF abstract equals release 1.0's byte for byte, and so do both SDC files. ``make eco-check-libs`` compared
every chain-port arc of the new Liberty models with release 1.0's:

.. code-block:: text

   SS: largest chain-port difference 0.01 ps at est_in_valid setup_rising from clk rise_constraint, 2040 arcs compared
   TT: largest chain-port difference 0.01 ps at est_in_side[17] setup_rising from clk fall_constraint, 2040 arcs compared
   FF: largest chain-port difference 0.01 ps at est_in_side[18] setup_rising from clk fall_constraint, 2040 arcs compared
   SS: largest chain pin capacitance difference 0.0000 fF at est_in_data[0] capacitance, 1020 values compared
   PASS lib_compare

Off the chain ports, the APB arcs changed, up to 232 ps on the setup of ``apb_paddr[4]`` and 78 ps on the clock to
``apb_prdata[0]`` at SS, against budgets of 2.2 ns in a 5 ns period. Scan, reset and clock arcs moved by at most
0.25 ps.

On the way
----------

- The router's netlist update, given the synthesized netlist alone, turned 8,488 scan flip-flops back into plain ones
  and dropped 1,205 cells of the chains (lockup latches, the chain inputs' buffers and the buffers that repair had
  put on the chains), because that netlist has no scan. The ECO's netlist now repeats the scan swap and release
  1.0's chains (``flow/eco_chains.tcl``, ``flow/eco_netlist.tcl``), and the update then changed only the flush's
  logic and the two chains that take the new registers.
- The trace of the released chains stopped at a pair of inverters that repair had put on chain 0. It now passes
  inverter pairs and fails on an odd count.
- In the first ECO stage, repair padded 34 endpoints elsewhere in the block that met hold narrowly (24 hold
  buffers, 12 released cells resized or moved). Repair now works only on the changed nets and their cells, and
  every other net and cell is held for it.
- Sign-off on that first ECO layout failed two items. ``frozen`` clock_tree listed the three new registers as
  added sinks, which is the change itself, so they stand under ``except`` with the reason. ``electrical``
  port_buffers found five APB inputs (``apb_paddr[2:4]``, ``apb_pwdata[4]``, ``apb_pwrite``) feeding new gates
  with no buffer between, because the netlist update had tied those gates to the ports' own nets. The ECO stage
  now moves such pins behind the port's buffer (7 pins), and both items passed on the next layout.
- The first ``make eco-views`` ran release 1.0's flow again, because the ECO's command had first been added to the
  file of layout options that every release stage stamps. It now has a file of its own. The rebuilt release 1.0
  views equal those of ``views/release-1.0`` byte for byte.

Sign-off
--------

A full ``signoff run signoff/adp_eco.toml -j 10 --record`` on this layout wrote the ECO's rows of
``runs/signoff.csv``. Every check passed but ``gatesim``, whose runs found no vectors: ``make eco-source`` had
been run again during it and had rewritten the bench's vectors. Run again alone, ``gatesim`` passed 24 of 24.
The release run of release 1.1 (run 20) signs off the ECO from a clean checkout.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_user_cycles=8248 synth_cells=51251 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8277.2
            wire_length_um=4.0501e+05 power_mw=66.17 period_ns=0.941 setup_slack_ns=0.020331
            hold_slack_ns=0.010103 timed_endpoints=36852 exceptions=14 excepted_endpoints=2306

The own checks on the ECO's layout all passed: ``make eco-check-scan``, ``eco-check-reset``, ``eco-check-pins``,
``eco-check-obstruction``, ``eco-check-slvt``, ``eco-check-clock`` (clk insertion 296.4 ps, skew 37.3 ps, chain-port
registers 11.4 ps apart), ``eco-check-inside`` (12 of 12 runs), ``eco-check-paths``, ``eco-check-flat`` (widest gap
3.3 ps, FF hold +109.09 ps, as release 1.0), ``eco-check-libs``, the patched model's tests (46 passed) and
``make eco-equiv`` (1,458 of 1,458 compare points, none different).

Not checked
-----------

The ECO's layout carries release 1.0's notes: the memories' views are typical only, the DRC deck samples windows,
and LVS traces metal without extracting devices. Two planted faults in the flush logic pass the bench and are not
visible at the ports (the APB reset's clear of ``flush_wanted``, which the reset's own transfer also clears, and the
core reset's clear of ``cfg_flush``, which the reset's stale marking hides). Release 1.0's 32 gates in stage 3's
twiddle table whose outputs drive nothing are still in the layout, since the ECO touches nothing outside the
change.

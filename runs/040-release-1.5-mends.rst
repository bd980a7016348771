Run 40: release 1.5, four mends of the function laid out in three configurations
================================================================================

Release 1.5 mends four defects of the function that releases 1.1 to 1.4 carry (release 1.0's RTL with the flush
patch). The RTL and testbench changes are ``eco/mends.patch``, which ``make eco-source`` applies after
``eco/flush.patch``. The current layout takes them as an ECO on release 1.0's routed database, as release 1.1 did,
and the denser derivative and the speed grade are laid out anew from the patched netlist. The runs were made on
the working tree between commits 1e7e783 and the release commit, with the thread counts of ``tools/tools.mk``.

Defects and mends
-----------------

Transform rounding. ``half_saturate`` of ``adp_fft_stage`` added an unsigned one-bit operand to ``value >>> 1``, so
the whole expression was unsigned and the shift logical. A difference of -65,535 became +32,768 and saturated to
+32,767 in stages 4 and 5. The rounding bit is now a signed 17-bit operand. The ``corners`` run gained the two
full-scale patterns of the defect at the row's rates, with K at 1 and STEP at 0.

Carrier change. The tap ignored an own first beat in the cycle after the previous user's odd last beat, because
that user's last write and completion still had to reach the grid, one event a cycle. It now opens the new user
two cycles later (``defer``). An own beat in the next cycle, which only a breach of the rate rule can bring, breaks
that user. The ``config`` run gained the case at one beat in eight, with the new carrier's first beat in the cycle
after the old user's last, and the breach.

Status return. A core reset cleared the status request and the acknowledge's synchronizer, and then the held word
was loaded in every cycle of the reset while the APB side might still copy it. The core's side of the status
handshake is now reset by the APB reset, brought onto ``clk`` by two flops (``u_sync_apb_reset``), so a core reset
leaves a request in flight standing and the word held until the acknowledge. The counts still clear in a core
reset, and the next word carries them. The bound check ``copy_under_request`` now runs through core resets, and the
``core_reset`` run gained 154 rounds of an APB reset and a core reset 313 ps later each round, across the
handshake.

Reset assertion. ``adp_reset_sync`` set its flops from the pin at once, and every register takes the reset as the
data of a synchronous reset, so a fall shortly before a ``clk`` edge reached some registers at that edge and not
others. Both flops now sample the pin on the clock, so the reset asserts at an edge, two or three edges after the
fall, in both domains. A new bound check, ``adp_reset_edge_check``, requires that the reset out of each
synchronizer changes only at a rising edge of its clock while ``scan_mode`` is low, and ``core_reset`` and
``apb_reset`` drop the pins between edges and just before one.

Each test was run with its mend undone alone, in a copy of the mended RTL, with ``scripts/checks/bench_inside.py``:

==================  ==================  ==========================================================================
mend undone         run                 result
==================  ==================  ==========================================================================
transform rounding  ``corners``         ``send 7 result beat 0: got 0000fff00000fff0 ..., expected
                                        0000001000000010``; 2,048 of 10,240 result beats wrong
carrier change      ``config``          ``read of 10: 00000000, expected 00010000``; ``watchdog: no result beat
                                        for 40000 cycles``
status return       ``core_reset``      ``STATUS copied from a status request that the synchronizer had not
                                        carried``, 986 times
reset assertion     ``core_reset``,     ``reset changed to 1 between edges of its clock`` (624 failures in
                    ``apb_reset``       ``core_reset``)
==================  ==================  ==========================================================================

With all four mends every run of the bench passes, with and without the bound checks. The three new cases were
first written as runs of their own, but sign-off allows the bench twelve runs, so they became the second part of
``corners``, ``config`` and ``core_reset``, each starting when the run's earlier users have left.

Layout
------

The ECO on release 1.0's layout adds 72 cells and removes 21, and one released gate of FFT stage 4 becomes an
``XNOR2x2`` in place. The four reset flops change from set flops to plain ones and stay off the chains, as the set
flops were, since nothing reads them with ``scan_mode`` high. The two flops of ``u_sync_apb_reset`` and the tap's
``defer`` join the chains behind registers of their units. The hold repair added two buffers at the new
synchronizer's scan input.

Size. The flush synthesized to 20 cells and took 29 in its ECO. The mends bring seven registers (three new, four of
another kind) and the logic of 33 register inputs that get another signal, by the layout tool's own count. The
mended RTL synthesizes to 18 cells fewer than release 1.0's, because the arithmetic shift folds logic, so synthesis
gives no size for the change. We doubled release 1.1's bounds: 120 cells added, 40 removed, 20 resized and 480
nets rerouted. A released cell that repair resizes may move to fit, as the ECO stage allows, so the bound on moved
cells is that on resized ones.

=====================  ========  =======
figure (sign-off)      measured  bound
=====================  ========  =======
``cells_added``        72        120
``cells_removed``      21        40
``cells_resized``      1         20
``cells_moved``        1         20
``nets_rerouted``      195       480
=====================  ========  =======

The derivative's first sign-off failed slew on two constant nets of FFT stage 3's twiddle table (33 pins, up to
337 ps against 320 ps at SS). The ECO stage resized one gate by name since release 1.3, but the new netlist's
constant nets are driven by other gates. The ECO stage now finds every net that tie cells hold constant, through
the gates whose inputs are all constant, and gives each driver with 12 loads or more twice the drive
(``eco_constant_loads``, set for the derivative alone). It found 774 constant nets and resized five drivers, the
release 1.3 gate among them, and the next sign-off passed slew.

.. code-block:: text

   ECO: u_engine.u_fft.stages\[3\].u_stage.constant.u_twiddle._326_ on constant net
        u_engine.u_fft.stages\[3\].u_stage._0447_ (15 loads) resized to AO21x2_ASAP7_75t_R
   ECO: 774 constant nets, 5 drivers resized

Constraints and checks
----------------------

The reset pins now meet the D pins of the synchronizers' first flops. The placed-design check takes those D pins,
which the resets' ``set_max_delay`` times, as they are. In capture the first flops sample the pins as data, and the
first sign-off missed hold there by 30 ps at SS. Nothing reads these flops with ``scan_mode`` high, which the path
classes check shows, so the capture constraints disable the setup and hold checks of the two first flops, in
place of the recovery and removal that they disabled before. Disabling the checks of all four flops left the
path classes check with no timed endpoint in the synchronizers, so the second flops keep theirs.

``reset_x`` takes the edge from which the outputs must be known: the third on ``clk`` and the second on
``apb_pclk`` for the mended layouts. ``eco-check-libs`` held the chain-port arcs to 0.01 ps and the pins'
capacitance to 0.001 fF of release 1.1's, which suited release 1.2.1, whose layout was release 1.1's. The ECO's
new clock sinks move the chain-port arcs by up to 0.77 ps and the repair moved buffers at a few APB pins (up to
0.54 fF at ``apb_pwdata[1]``), so the bounds are now 1 ps and 1 fF. The table of moved arcs lists the arcs that
only one release holds as added or removed: the reset pins' new setup arcs and the negative-unate arcs from
``apb_paddr[2]`` to ``apb_pslverr``, which the rebuilt decode shows are not needed.

Results
-------

=====================================  ===============  ===============  ===============
figure                                 current layout   derivative       speed grade
=====================================  ===============  ===============  ===============
setup at SS                            +20.3 ps         +18.5 ps         +15.5 ps
hold, thinnest                         +8.3 ps          +4.4 ps          +9.2 ps
power at TT                            66.18 mW         65.91 mW         73.96 mW
IR drop, VDD                           1.61%            1.60%            1.81%
=====================================  ===============  ===============  ===============

The derivative's thinnest hold is ``pred_in_data[28]`` into ``u_pred.west_data[28]`` at FF, 4.4 ps (release 1.3:
6.7 ps, ``scan_en`` in shift). The current layout's is ``scan_en`` into ``u_cfg.u_apb_side.hold[28]/SE`` in shift
at FF, 8.3 ps, as in release 1.2. Sign-off's mutants leave the same four survivors as before (27 of 30 and 19 of
20).

What failed on the way: the first full sign-off of the current layout failed the design check, since the bench
then had fifteen runs, and it ran while the bench's vectors were written again in the patched copy, so its
gate-level runs read vectors of two generations and failed; they passed once the runs were folded into twelve and
nothing else wrote the copy. The speed grade's first sign-off found no design description, since ``make
fast-views`` does not build it. A false path for hold from the reset pins in capture passed sign-off, but the
models' writer drops it, and the derivative's capture models then asked up to 181 ps more hold of ``rst_n`` than
flat timing; disabling the first flops' checks serves both.

Final sign-off of each configuration, with the committed views and ``--record``:

.. code-block:: text

   SIGNOFF PASS adp_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS adp_dense: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS adp_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check of the three passed: the ``eco-check-*``, ``dense-check-*`` and ``fast-check-*`` targets, with
``fast-check-lef``, the three equivalence steps and the patched model's tests.

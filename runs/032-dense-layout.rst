Run 32: the denser derivative, first layout (release 1.3)
=========================================================

The patched netlist of release 1.1 (``build/eco/flow/1_synth.v``, 51,259 cells) was laid out from the floorplan on
in the derivative's outline, 138.24 x 207.36 um, with the settings of ``flow/variant_dense.tcl`` (Foshan-ADP denser
derivative). The floorplan was the plan's after its review (D1 to D9 in the design review), with the index memory
moved 1.11 um east for D5. Each stage ran on 8 threads, and the whole flow from the floorplan to the views took
about six minutes.

Placement and global route
--------------------------

Each stage against release 1.0's at the same stage, from the router's own timing at SS (setup) and FF (hold), with
scan flops, clock gates, OCV and uncertainty in:

===============  ====================  ====================  ======================  ======================
stage            setup, release 1.0    setup, derivative     hold, derivative        utilization (core)
===============  ====================  ====================  ======================  ======================
global place     +18.62 ps             +0.52 ps              (before repair)         70%
placed           +14.65 ps             +34.67 ps             +10.67 ps               70%
clock tree       +7.99 ps              +1.17 ps              +10.02 ps               71%
global route     +12.86 ps             +14.06 ps             +10.01 ps               71%
routed, final    +13.84 ps             +18.83 ps             +10.26 ps               71.5%
===============  ====================  ====================  ======================  ======================

Global routing left no edge over capacity. The stage's first global route, before its repair (from run 33's
log, whose stages up to routing equal this run's):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              394666         68974           17.48%             0 /  0 /  0
   M3              587850        183275           31.18%             0 /  0 /  0
   M4              489793        149660           30.56%             0 /  0 /  0
   M5              670885        121607           18.13%             0 /  0 /  0
   M6              580035        123720           21.33%             0 /  0 /  0
   M7              361766         13017            3.60%             0 /  0 /  0
   Total          3084995        660253           21.40%             0 /  0 /  0
   Tightest area (50.2, 75.2) (52.4, 77.5) um: 119% of what detailed routing can fill; 1.0% of the die is above 100%.
   Total wirelength: 490059 um

Release 1.0 used 15.61% (tightest 119%, 0.5% of the die above 100%, 514,194 um). The tightest spot lies just inside G1's
pin edge (x = 52.88 um), 8 um below its north end, where wires climb over the memory, not in the window in front of
G2 and the delay line that review D2 pointed to. The layout picture shows the engine filling the south band's middle and channels and reaching into the
middle band, as the density budget planned. With no overflow and the setup met, detailed routing went ahead. It
ended with no violation, and the routed repair added 116 hold buffers.

Clock tree
----------

From ``make dense-check-clock`` on the routed layout with its SS parasitics:

=====================================================  ===================  ===================  ========
figure                                                 release 1.2.1        derivative           limit
=====================================================  ===================  ===================  ========
``clk`` insertion (late), memories included            296.3 ps             281.5 ps             350 ps
``clk`` skew, registers                                21.2 ps              18.0 ps              80 ps
``clk`` skew, registers and memory clock pins          37.3 ps              31.8 ps              80 ps
west and east chain-port registers, spread             11.4 ps              14.7 ps              30 ps
``apb_pclk`` insertion (late)                          121.2 ps             121.8 ps             350 ps
=====================================================  ===================  ===================  ========

First sign-off: one slew miss
-----------------------------

``signoff run signoff/adp_dense.toml`` passed 28 checks and failed two:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 653 s
         fail slew/func/SS: 27 pins over; worst u_engine.u_fft.stages[3].u_stage._4862_/B3 0.3254 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for adp_dense: run once with --record, and commit it

The 27 pins are the loads of one net, ``u_engine.u_fft.stages[3].u_stage._0432_``, and its driver, an AO331x1 in
FFT stage 3's twiddle table. Tie cells hold every input of that gate, so the net is constant. The router's timer
propagates the constant and leaves the net untimed (no arrival, no slew), so neither the repair at placement nor
the routed repair saw it, nor did a trial of ``repair_design -slew_margin 10`` in the ECO stage. sta reads 337 ps
on it from the router's SPEF, and sign-off 325 ps from its own parasitics; the net carries 19 to 22 fF, 9 fF of it
wire. The same gate drives the same 26 pins in release 1.0, where the wire is shorter.

The fix is an ECO on the routed database, in the flow's ECO stage: ``eco_resize`` in ``flow/variant_dense.tcl``
names the gate and its x2 size, and ``flow/eco.tcl`` swaps it before the repairs and routes the touched nets again.
The ECO stage then touched 241 nets (the resized gate's and the hold repair's), detailed routing again ended with
no violation, and sta read no slew over its limit at SS on the new SPEF. The setting is empty for release 1.0, whose
views rebuild byte for byte. The record error is answered by recording the derivative's next sign-off run
(``--record``), as sign-off asks.

What stayed unchecked in this run: sign-off's DRC draws 77 of its windows, as for the other layouts, and the drop in
the rows apart from the worst point is not reported.

Run 35: the faster speed grade, first synthesis and layout (release 1.4)
=========================================================================

The patched RTL (release 1.1's) was synthesized at 833 ps with the settings of ``flow/variant_fast.tcl`` (high
effort, SLVT barred in synthesis, the twiddle table flattened into every FFT stage) and laid out in release
1.2.1's outline and floorplan. The plan had been read before the synthesis (S1 to S8 in the design review). Each
stage ran on 8 threads, and the flow from synthesis to the views took about ten minutes.

Synthesis
---------

.. code-block:: text

   Note: [FLOW-040] 50111 cells, 8495 of them registers, area 18261.1; the clock of 833 ps is missed by 15 ps,
         by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from clear_2$_SDFFE_PP0P_/QN to out_imag[34]$_DFFE_PP_/D in module
         adp_predict_mac

===============================  =====================  ====================
figure                           release 1.2.1, 941 ps  speed grade, 833 ps
===============================  =====================  ====================
cells                            51,259                 50,111
cell area                        18,383 um^2            18,261 um^2
LVT / RVT / SLVT                 14,689 / 31,504 /      19,289 / 30,814 / 0
                                 5,058
gates with constant inputs only  369                    8
===============================  =====================  ====================

Kept as a module, the twiddle table was built once for its four places, so stage 3's constant index did not fold
and 257 cells computed a constant from tie cells. A first try that kept only modules over a least size left the
table as it was, because it is repeated. Flattening the table into each stage (``synth_flattened_names``) folded
stage 3's table away. The only gates left with constant inputs alone are eight at the top level, which release
1.2.1's netlist has too. The engine came out 1,508 cells smaller than with the table kept (22,560 against 24,068),
more than stage 3's table and the gates it held constant (355 cells), so the other stages' tables also came out
smaller once built with the logic around them.

Placement, clock tree and routing
---------------------------------

The router's timing at SS (setup) and FF (hold), with OCV and uncertainty. The flow times scan_en and the scan
inputs on clk, so that their hold is repaired, and the worst path of the flow at the clock tree and after was
scan_en into the SE pins of apb_pclk's registers, under the crossing bound of one clk period. No mode of
sign-off has that path (func holds scan_en at 0, shift times it at 10 ns), so the clk group is given apart:

============  ==============  ==============  ========  ===============================
stage         worst, flow     clk group       hold      note
============  ==============  ==============  ========  ===============================
placed        +11.29 ps       +11.29 ps       +11.19    53% utilization
clock tree    -40.51 ps       -28.99 ps       +10.00    scan_en into apb_pclk's SE pins
global route  -44.92 ps       -23.16 ps       +10.01    no overflow, 15.22% used
routed        -12.87 ps       -3.85 ps        +5.22     0 violations
ECO           -7.13 ps        +4.21 ps        +9.29
============  ==============  ==============  ========  ===============================

Global routing used 15.22% of the resource (tightest spot 116% of what detailed routing can fill, 0.3% of the die
above 100%, 501,712 um of wire), against release 1.0's 15.61%. With no overflow and the clk group 3.5% of the
period short at the tree, detailed routing went ahead.

Sign-off timing
---------------

``signoff run signoff/adp_fast.toml --only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        55 of 60 items passed
     fail hold/func/FF: -0.009117 ns (at least 0), pred_in_data[30] to u_pred.west_data[30]$_SDFF_PP0_/D; 89 of 18169
          endpoints miss, by 0.3692 ns in all
     fail hold/shift/FF: -0.007179 ns (at least 0), scan_in[2] to u_grid.fill_info[0][0]$_DFFE_PP_/SI; 42 of 26668
          endpoints miss, by 0.06995 ns in all
     (hold/shift/TT, hold/capture/TT and FF: the same scan-input paths)

Setup met at every corner (+16.6 ps at SS). Every miss is hold from a chain or scan input into the register
behind it. The input budgets count from the register nearest the mean clock arrival. Sign-off picks that register
in a session of its own and reads its early arrival at FF (129.2 ps, ``u_engine.u_out.eng_wr_data[23]``), while
the router's session had picked another (146.1 ps, ``u_drain.buffer_data[0][24]``). The west chain-port registers
are clocked 26.5 ps after sign-off's reference, so the 8 ps that the flow saw were -9 ps at sign-off. Release
1.2.1 held these paths by +19.8 ps, and its chain-port registers spread by 11.4 ps, against 28.8 ps here.

Fix: the flow's constraints give the chain and scan inputs 20 ps more hold margin (``flow_input_hold_margin`` in
``flow/variant_fast.tcl``, read by ``constraints/func.sdc`` in the flow alone), so that hold repair pads those
paths beyond the gap between the two references. Sign-off's constraints do not change. Run 36 is the layout with
it.

What was not run here: power, drop, DRC and the own checks, which were left for the layout that passes timing.

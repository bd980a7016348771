Run 25: test-mode models with shared inputs timed alone, and the capture masks
==============================================================================

Release 1.1's layout and SPEF, as in runs 21 to 24. Only the views changed.

Models
------

Run 21 traced the misfit between the models and flat timing to an ``AO32x1`` of the APB write decode with two
inputs on one net. The router's timer takes such inputs as switching together by default, and sta times each
alone. The router can time them one by one as well (tools/README.rst, Test-mode models). We wrote the shift and
capture models so and ran ``make eco-check-models-shift`` and ``make eco-check-models-capture`` on them. The
functional models stay release 1.1's, byte for byte, so ``make eco-check-models-func`` still fails.

=================  ============  ==================================  ==================================
models             pins judged   run 21, setup / hold                run 25, setup / hold
=================  ============  ==================================  ==================================
shift              17            0.72 / 0.26 ps, pass                0.72 / 0.26 ps, pass
capture            417           7.02 / 14.80 ps, fail (SS, TT)      0.96 / 0.41 ps, pass
func, released     399           7.02 / 14.80 ps, fail (SS, TT)      unchanged, fail (SS, TT)
func, rewritten    399           not written                         0.89 / 0.52 ps, pass
=================  ============  ==================================  ==================================

.. code-block:: text

   make eco-check-models-capture
   capture SS setup: 417 of the mode's ports timed in both runs, largest difference 0.96 ps at est_out_data[47]
   capture SS hold: 417 of the mode's ports timed in both runs, largest difference 0.41 ps at est_out_data[53]
   capture FF hold: 417 of the mode's ports timed in both runs, largest difference 0.38 ps at est_out_data[36]
   PASS model_ports

The shift models' judged arcs did not move, because no shared input lies on a scan path, and the pins that the
shift run shows without judging them now agree within 0.96 ps as well. The capture models' setup arcs agree
within 0.96 ps, where run 21 read up to 7.02 ps on the APB ones.

The last row is ``make eco-compare-func-alone``, which writes the functional models the same way into
``build/eco/views-inputs-alone`` and compares them with flat timing and with release 1.1's. Every chain-port arc
equals release 1.1's (0.00 ps at SS, TT and FF). The APB arcs move both ways, as below, so rewritten models would
not stay as released.

=====================================  ==================  ==================  ==================
APB arcs, rewritten less release 1.1   SS                  TT                  FF
=====================================  ==================  ==================  ==================
hold constraints                       -15.08 to -0.54 ps  -10.37 to -3.42 ps  -7.65 to -2.51 ps
setup constraints                      -6.41 to -3.90 ps   -4.12 to -2.71 ps   -3.06 to -2.00 ps
``apb_pclk`` to output                 -8.36 to +1.21 ps   -5.51 to +1.56 ps   -4.03 to +1.62 ps
input to ``apb_pslverr``, ``prdata``   -6.15 to +13.86 ps  -3.93 to +9.67 ps   -2.92 to +7.13 ps
=====================================  ==================  ==================  ==================

A top that met hold against release 1.1's models keeps its hold margin at the APB inputs, gains up to 15 ps
there, and loses up to 8.4 ps at ``apb_prdata`` (a faster clock to output). Its setup paths through a copy's
``apb_pslverr`` get up to 13.9 ps longer, against budgets of 2.2 ns. The functional models can either stay as
released, and miss the agreement with flat timing by up to 4.8 ps beyond the 10 ps, or be rewritten and move by
the figures above. The choice is not made here, and the committed models stay as released.

OpenROAD's model writer was tried again, for the capture model at SS, since it times shared inputs as sta does.
Its arcs are scalar and its clock to output arcs late only. Against flat timing its outputs' hold came out up to
106 ps looser, as in run 21, and its inputs' hold up to 20 ps looser (``rst_n``), so it stays unused.

Capture masks
-------------

``make eco-capture-masks`` traces the memories' read data through the routed netlist to the registers and ports
that capture it, and writes ``views/adp_capture_masks.txt``. It took 3.2 s.

.. code-block:: text

   8 memory macros, 8491 scan flops
   878 capture points: 878 flops by data, 0 more flops behind 0 clock gates, 0 output ports (0 of the flops are latches)
   u_engine.u_fft.u_stage0.u_line.u_macro: 46 capture points
   u_grid.banks[0].u_bank.u_macro: 384 capture points
   u_predict.u_index.u_macro: 192 capture points
   u_predict.u_state_even.u_macro: 256 capture points
   SI pins reached 0, SE pins reached 0 (not capture points)

The four grid banks reach the same 384 flip-flops and both state memories the same 256, so the memories reach
878 distinct ones, a tenth of the scan flip-flops. A separate backward trace from every register pin, clock gate
pin and output port, written for this run and not committed, found the same 878 names. No capture simulation was
run. The trace propagates no constants, so the list may hold bits that ``scan_mode`` blocks.

Not run here: a whole sign-off. The layout did not change. ``signoff run --only rebuilt`` passed with the new
views (14 of 14 items), and the release run of the new candidate is run 26.

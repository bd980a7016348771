Run 30: functional models with shared inputs timed alone (release 1.2.1)
========================================================================

Release 1.1's layout and SPEF, as in runs 21 to 29. Only the functional models changed, at commit 3044f8d. The
check of the moved arcs took its present form after the review of the change (Foshan-ADP design review, M1 to M7,
commit 756ea72), and its figures below are from that form.

Rebuild
-------

The build folder was empty at the start, so ``make views eco-views`` rebuilt both layouts from the committed files
of d536854, from synthesis on. Every committed view came out byte for byte: the six files of
``views/release-1.0`` and the fourteen of ``views/`` (LEF, nine Liberty models, three SDC files, capture masks).
The flow took about 13 minutes on 8 threads, each view session under 30 s.

Models
------

The functional model rule of the current layout now sets ``VIEW_INPUTS_ALONE``, as the shift and capture rules have
since release 1.2 (run 25), so the router's timer takes two inputs of a gate on one net one by one, as sta and
sign-off do. The SPEF that the functional session extracts is the same file as before, so the shift and capture
models did not change either. Release 1.0's rule is untouched, and its six views were rebuilt with the new tree
and compared with ``views/release-1.0``: all equal.

Each mode's models against flat timing of the routed netlist (``make eco-check-models-func``, ``-shift``,
``-capture``), largest difference on the mode's ports, setup / hold:

=========  ==========  ==================  ==================  ==================
models     pins        SS                  TT                  FF
=========  ==========  ==================  ==================  ==================
func       399         0.89 / 0.52 ps      0.69 / 0.35 ps      0.55 / 0.26 ps
shift      17          0.72 / 0.26 ps      0.45 / 0.24 ps      0.30 / 0.21 ps
capture    417         0.96 / 0.41 ps      0.77 / 0.37 ps      0.55 / 0.38 ps
=========  ==========  ==================  ==================  ==================

.. code-block:: text

   make eco-check-models-func
   func SS hold: 399 of the mode's ports timed in both runs, largest difference 0.52 ps at pred_out_side[10], worst slack 47.09 ps flat and 47.07 ps with the model
   func TT setup: 399 of the mode's ports timed in both runs, largest difference 0.69 ps at est_out_data[43], worst slack 269.72 ps flat and 269.34 ps with the model
   func FF hold: 399 of the mode's ports timed in both runs, largest difference 0.26 ps at est_out_data[47], worst slack 15.12 ps flat and 15.11 ps with the model
   PASS model_ports

The same script on release 1.0's layout and models (``build/views``, run by hand) fails as the release 1.1 models
did: 14.81 ps on the hold of ``apb_pwdata[2]`` at SS, 10.15 ps at TT and 7.54 ps at FF, and 5.94 ps on the setup of
``apb_pwrite`` at SS. Release 1.0's views stay as released, so this misreading stays in them.

Moved arcs
----------

``make eco-check-libs`` compares the new models with release 1.1's, now kept in ``views/release-1.1``. No chain-port
arc moved (largest 0.00 ps at each corner, 2,040 arcs), nor any pin's capacitance. Of the 2,446 other arcs, 723
moved at SS, 505 at TT and 554 at FF, and each is listed in ``views/adp_moved_arcs.txt`` at the specification's
driver and load. All are APB arcs but the minimum period of ``clk``, which fell by 1.47 ps at SS and 0.38 ps at FF.
The integration notes (Timing models, Changes in release 1.2.1) give them by class. At the driver
and load the new value less release 1.1's is, at SS:

======================================  ====================  =====================
arcs                                    at driver and load    over the table
======================================  ====================  =====================
APB input setup                         -6.40 to -0.38 ps     -6.41 to -0.39 ps
APB input hold                          -14.78 to -0.06 ps    -15.08 to -0.06 ps
``apb_pclk`` to ``apb_prdata``, early   0.00 to +1.20 ps      +0.01 to +1.21 ps
``apb_pclk`` to ``apb_prdata``, late    -8.36 to -0.37 ps     -8.36 to -0.38 ps
inputs to ``apb_pslverr``, early        +0.21 to +13.86 ps    +0.22 to +13.86 ps
inputs to ``apb_pslverr``, late         -6.14 to -0.04 ps     -6.15 to -0.04 ps
======================================  ====================  =====================

Every check fell and every early delay rose, so the new models give the top more slack on both sides, at SS and FF
on every arc. At TT a few early arcs into ``apb_prdata`` fell by up to 0.08 ps over the table and one late arc rose
by 0.01 ps.

This corrects run 25's reading of the same figures. Each output arc stands in the models twice, the early delays in
the group with ``sdf_cond`` and the late ones in the other, and run 25 took the two groups together. So it read the
8.36 ps as a faster clock to output that costs the top hold at ``apb_prdata``, where it is the late arc and gives
setup slack, and the 13.86 ps as a longer setup path through ``apb_pslverr``, where it is an early arc and gives
hold slack.

The check was seen to fail on each bad input: a chain-port arc of the built SS model raised by 0.02 ps (``differs
by 0.02 ps, over 0.01 ps``, and no table written), the committed table missing, empty or stale, and one byte of
``views/release-1.1/adp_tt.lib`` changed (first against the release commit, and after the review against the
recorded SHA-256: ``adp_tt.lib: FAILED``). The tests of ``lib_compare.py`` cover the table's cases: a moved arc at
and off the driver and load, an early and a late delay, a clock pin's arc, no moved arc, a missing APB arc, a pin's
capacitance over the limit, a driver library at another voltage or without a temperature, no driver library and
no pin to tabulate. A step of one digit on a chain-port arc passes.

Against release 1.0's models, at the driver and load at SS, the APB input setup checks grew by up to 222.5 ps, the
late arcs into ``apb_pslverr`` by up to 204.1 ps and from ``apb_pclk`` to ``apb_prdata`` by up to 77.2 ps, and
``apb_pclk``'s minimum period by 9.4 ps, almost all of it release 1.1's flush decode. Hold checks fell, and early
arcs into ``apb_pslverr`` fell by at most 0.09 ps over the table. These come from ``lib_compare.py --table`` run by
hand with release 1.0's models as the old ones.

Extraction
----------

``signoff run signoff/adp_eco.toml --only timing`` gave sign-off's parasitics of the layout (one SPEF for every
corner), with every slack as in run 28:

.. code-block:: text

   figures: period_ns=0.941 setup_slack_ns=0.020331 hold_slack_ns=0.00828 timed_endpoints=63740 ...
   SIGNOFF PARTIAL adp_eco (not signed off): 8 passed; not run: lock, design, bench, ...

``make eco-extraction-study`` then wrote all nine models of the current layout again on that SPEF and
compared each with the committed one (``scripts/model_ratios.py``), as run 22 did for the functional models alone.
Over the chain and APB pins the figures are the same in every mode:

=============================================  =============  ==================================
figure, sign-off's model against the router's  run 22 (func)  run 30 (every mode)
=============================================  =============  ==================================
smallest early ratio                           0.964          0.964 (``apb_pslverr``, SS)
largest late ratio                             1.009          1.008 (``est_out_data[52]``, FF)
router's setup check lower by at most          3.6 ps         3.56 ps (``pred_in_data[27]``, SS)
router's hold check lower by at most           4.6 ps         4.58 ps (``apb_penable``, SS)
derate, early and late                         0.91, 1.06     0.91, 1.06
setup and hold margin                          4 ps, 5 ps     4 ps, 5 ps
=============================================  =============  ==================================

The scan inputs, which only the shift and capture models time, have setup checks up to 4.06 ps lower
(``scan_in[2]``, SS) and hold checks up to 1.71 ps lower, and the resets in capture up to 2.71 ps lower on hold.
The integration notes give 5 ps of setup margin at the scan inputs.

Not done
--------

Flat timing was run for the models' ports only, with sta on the router's SPEF. The APB table is judged at one point
of each table and at its extremes. No top was timed against either release's models.

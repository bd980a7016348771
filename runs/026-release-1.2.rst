Run 26: the release run of release 1.2's second candidate
=========================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit b7efcd7 with an empty build
folder, beside a dry run of CI for the next commit. It took 107 minutes on 8 cores. Both sign-off configurations
passed under the release bars, and every own check passed but one, so make exited 2 and release 1.2 is not
declared. The commits after b7efcd7 change only documents, run records and the way CI runs the test files.

Release 1.0
-----------

Make rebuilt release 1.0 from synthesis to GDS and views, with the same layout as runs 15 to 17, and its views
equal ``views/release-1.0`` byte for byte. Every own check, the equivalence step (equivalent) and the checks'
13 tests passed.

.. code-block:: text

   signoff run signoff/adp.toml -j 8 --release
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults

The current layout
------------------

Make applied ``eco/flush.patch``, ran the ECO on the fresh release 1.0 database and built release 1.1's layout
again, with release 1.2's views, which equal the committed ones byte for byte, the capture masks included.

.. code-block:: text

   signoff run signoff/adp_eco.toml -j 8 --release
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      14 of 14 items passed
   PASS  slack        60 of 60 items passed
   PASS  crossings    12 of 12 items passed
   PASS  frozen       11 of 11 items passed
   figures: setup_slack_ns=0.020331 hold_slack_ns=0.00828 timed_endpoints=63740 exceptions=18 excepted_endpoints=19364

Every own check then passed but the functional models against flat timing: ``eco-check-scan``,
``eco-check-reset``, ``eco-check-flat``, ``eco-check-clock`` (skew 37.3 ps with the memory clock pins),
``eco-check-inside``, ``eco-check-slvt``, ``eco-check-pins``, ``eco-check-obstruction``, ``eco-check-paths``,
``eco-check-libs`` (0.01 ps on the chain arcs against release 1.0, 0.00 ps on the chain and APB arcs against
release 1.1), ``eco-check-models-shift``, ``eco-check-models-capture``, ``make eco-equiv`` (equivalent) and the
patched model's 46 tests.

.. code-block:: text

   make eco-check-models-capture
   capture SS setup: 417 of the mode's ports timed in both runs, largest difference 0.96 ps at est_out_data[47]
   capture SS hold: 417 of the mode's ports timed in both runs, largest difference 0.41 ps at est_out_data[53]
   PASS model_ports
   make eco-check-models-func
   func SS hold: 399 of the mode's ports timed in both runs, largest difference 14.80 ps at apb_pwdata[2]
   func TT hold: 399 of the mode's ports timed in both runs, largest difference 10.15 ps at apb_pwdata[2]
   FAIL model_ports

The capture models now pass, as in run 25. The functional failure is run 21's misfit, to the hundredth of a ps,
since the functional models stay release 1.1's.

Not checked
-----------

The notes of release 1.0 and 1.1 stand for both configurations: the DRC deck samples windows, LVS traces metal to
the cells' pins without extracting devices, the memories' views are typical only, and some RTL compare points rest
on random runs (956 of 26,931 for the current layout). ``make eco-compare-func-alone`` is not part of the release
run. No capture simulation of the netlist was run.

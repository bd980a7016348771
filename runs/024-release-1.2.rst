Run 24: the release run of release 1.2's candidate
===================================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 9b00e5f with an empty build
folder, beside a dry run of CI. It took 124 minutes on 8 cores. Both sign-off configurations passed under the release
bars, and every own check passed but two, so make exited 1 and release 1.2 is not declared.

Release 1.0
-----------

Make rebuilt release 1.0 from synthesis to GDS and views, with the same layout as runs 15 to 17, and its views
equal ``views/release-1.0`` byte for byte. Sign-off ran its functional and shift modes as released. Every own check,
the equivalence step and the checks' tests then passed.

.. code-block:: text

   signoff run signoff/adp.toml -j 8 --release
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults

The current layout
------------------

Make applied ``eco/flush.patch``, ran the ECO on the fresh release 1.0 database and built release 1.1's layout
again, byte for byte, with release 1.2's views. Sign-off ran the functional, shift and capture modes.

.. code-block:: text

   signoff run signoff/adp_eco.toml -j 8 --release
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  slack        60 of 60 items passed
   PASS  crossings    12 of 12 items passed
   PASS  frozen       11 of 11 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.020331 hold_slack_ns=0.00828 timed_endpoints=63740 exceptions=18 excepted_endpoints=19364

The current layout's own checks then ran. Every one passed but the functional and capture runs of the models
against flat timing: ``eco-check-scan`` (chains of 1,198 to 1,200 registers on ``clk`` and 99 on ``apb_pclk``),
``eco-check-reset``, ``eco-check-flat`` (widest gap 3.3 ps over 170 chain paths), ``eco-check-clock`` (skew 37.3 ps
with the memory clock pins), ``eco-check-inside``, ``eco-check-slvt``, ``eco-check-pins``, ``eco-check-obstruction``,
``eco-check-paths`` (all three modes, no negative class, 66 crossing endpoints all scan flip-flops, the 4 reset
synchronizer flip-flops read only by each other), ``eco-check-libs`` (0.01 ps on the chain arcs against release
1.0, 0.00 ps on the chain and APB arcs against release 1.1), ``eco-check-models-shift``, ``make eco-equiv``
(equivalent) and the patched model's 46 tests.

.. code-block:: text

   make eco-check-models-capture
   capture SS hold apb_pwdata[2]: flat 75.50 ps (hold at u_apb.carrier[2]$_SDFFE_PP0P_/D), model 60.70 ps (hold), -14.80 ps apart
   capture TT hold apb_presetn: flat 88.10 ps (...), model 77.26 ps (hold), -10.84 ps apart
   FAIL model_ports
   make eco-check-models-func
   func SS hold: 399 of the mode's ports timed in both runs, largest difference 14.80 ps at apb_pwdata[2]
   FAIL model_ports
   make eco-check-models-shift
   PASS model_ports

The two failures are the misfit of run 21, the same to the hundredth of a ps.

Not checked
-----------

The notes of release 1.0 and 1.1 stand for both configurations: the DRC deck samples windows, LVS traces metal to
the cells' pins without extracting devices, the memories' views are typical only, and some RTL compare points rest
on random runs (957 of 26,922 for release 1.0 and 956 of 26,931 for the current layout). No capture simulation
of the netlist was run.

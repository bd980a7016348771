Run 28: the release run of release 1.2
======================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 390a4b8 with an empty build
folder, beside a dry run of CI for the same commit. It took 139 minutes on 8 cores. Since run 26 the commit adds
the capture simulation (``make eco-check-capture``, run 27) to the own checks of the current layout, and the row
``eco-check-models-func`` in ``signoff/pending``. Both sign-off configurations passed under the release bars, and
every own check passed but that one, which failed exactly as in runs 21 to 26. Make then named it open in
``signoff/pending`` and exited 2. The commits after 390a4b8 change only documents and run records.

Release 1.0
-----------

Make rebuilt release 1.0 from synthesis to GDS and views, and its views equal ``views/release-1.0`` byte for byte
(rebuilt, 6 of 6). Every own check, the equivalence step (equivalent) and the checks' 13 tests passed.

.. code-block:: text

   signoff run signoff/adp.toml -j 8 --release
   SIGNOFF PASS adp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare, because the clone stood in a folder without the locked files beside it.
It was run on the same clone once they were there, with its own output folder, and passed (2 of 2 items). In the
current layout's run below they were in place, and the lock check passed within the release run.

The current layout
------------------

Make applied ``eco/flush.patch``, ran the ECO on the fresh release 1.0 database and built release 1.1's layout
again, with release 1.2's views, which equal the committed ones byte for byte (rebuilt, 14 of 14).

.. code-block:: text

   signoff run signoff/adp_eco.toml -j 8 --release
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   figures: setup_slack_ns=0.020331 hold_slack_ns=0.00828 timed_endpoints=63740 exceptions=18 excepted_endpoints=19364

   make eco-check-capture
   clk capture, 20 patterns: 8392 registers captured, 6690 changed, 778 X captured, 778 of them listed, 100 listed never X
   PASS capture_sim

   make eco-check-models-func
   func SS hold: 399 of the mode's ports timed in both runs, largest difference 14.80 ps at apb_pwdata[2]
   func TT hold: 399 of the mode's ports timed in both runs, largest difference 10.15 ps at apb_pwdata[2]
   FAIL model_ports
   the current layout: eco-check-models-func failed, open in signoff/pending

Every other own check passed: ``eco-check-scan``, ``eco-check-reset``, ``eco-check-flat`` (widest gap 3.3 ps on
170 chain paths at SS), ``eco-check-clock`` (skew 37.3 ps with the memory clock pins), ``eco-check-inside``,
``eco-check-slvt``, ``eco-check-pins``, ``eco-check-obstruction``, ``eco-check-paths``, ``eco-check-libs``
(0.01 ps on the chain arcs against release 1.0, 0.00 ps on the chain and APB arcs against release 1.1),
``eco-check-models-shift`` (0.72 ps), ``eco-check-models-capture`` (0.96 ps), ``eco-check-capture``, ``make
eco-equiv`` (equivalent) and the patched model's 46 tests.

The open row
------------

The functional models stay release 1.1's, and against flat timing they miss the 10 ps by 4.8 ps at SS, as in
runs 21 to 26. Three attempts have missed one of the two demands on them. The router's default writer keeps them
as released and misses the agreement (14.80 ps, runs 21 and 26). OpenROAD's model writer writes scalar arcs with
hold up to 106 ps looser (runs 21 and 25). The router's writer with each input timed alone agrees within 0.89 ps
but moves the APB arcs by up to 15.08 ps from release 1.1's (run 25). The miss therefore stays in
``signoff/pending`` with its figure and cause, and the release goes on with the models as released.

Not checked
-----------

The notes of release 1.0 and 1.1 stand for both configurations: the DRC deck samples windows, LVS traces metal to
the cells' pins without extracting devices, the memories' views are typical only, and some RTL compare points rest
on random runs. ``make eco-compare-func-alone`` is not part of the release run. The capture simulation held the
resets high and drew 20 random patterns on each clock.

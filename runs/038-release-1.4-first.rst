Run 38: release 1.4 from a clean checkout, first attempt
========================================================

The run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged all four configurations. From commit 67c183f on,
``make signoff`` runs two lanes side by side, each with its own log in ``build/signoff-lanes``: release 1.0 then
the flush ECO on its routed layout (the current layout, releases 1.1 to 1.2.1), and the derivative (release 1.3)
then the speed grade (release 1.4). Each lane runs one sign-off at a time with the committed thread counts, so
the released flows see the same settings as in run 34.

Run 38
------

Commit 67c183f. ``make`` exited 2 after 171 minutes:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 7 s
   PASS  rebuilt      14 of 14 items passed, 18 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      14 of 14 items passed, 16 s
   SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 16 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for adp_fast: run once with --record, and commit it
   SIGNOFF FAIL adp_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   make signoff: lane variants failed

Under the release bars the record check needs the configuration's rows in ``runs/signoff.csv``. The speed grade
had none, since run 37's recorded figures were not kept after that run failed. Every other check of the four
configurations passed, and so did every own check, the four equivalence steps, the checks' tests and the
patched model's tests. No own check failed, so ``make`` named none.

The scan stitching change of run 37 touches every flow. Release 1.0 (6 of 6), the current layout (14 of 14) and
the derivative (14 of 14) rebuilt their committed views byte for byte with it, and so did the speed grade
(14 of 14, run 37's views). The speed grade's figures equal run 37's in every digit that sign-off and the own
checks print:

.. code-block:: text

   figures: bench_user_cycles=8248 synth_cells=50103 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8061.9
            wire_length_um=3.9215e+05 power_mw=74.059 period_ns=0.833 setup_slack_ns=0.013889 hold_slack_ns=0.00974
   fast-check-slvt      56019 standard cells: LVT 18635, RVT 32996, SLVT 4388 (7.8%)
   fast-check-clock     clk insertion 284.1 ps (memories included), skew 37.8 ps, chain-port registers 20.7 ps
   fast-check-paths     FFT stages +10.1 ps, predictor +5.4 ps, selector +33.8 ps, sorter +46.6 ps (setup, SS)
   fast-check-flat      170 chain paths at each corner, widest gap between flat timing and the views 2.5 ps
   fast-check-capture   clk capture, 20 patterns: 802 X captured, 802 of them listed
   fast-check-lef       equal: outline 158.976 x 238.410 um, CLASS BLOCK, 441 pins with 469 shapes
   fast-equiv           compare points golden 1458 (204 outputs, 15 sequential inputs, 1239 macro pins),
                        compared 1458, differences 0; Verdict: EQUIVALENT (exit 0), 33 s on 8 threads

Fix: ``signoff run signoff/adp_fast.toml -j 8 --record`` on the same clone, from the same build, gave
``SIGNOFF PASS adp_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record`` in 33 minutes and
wrote the speed grade's 14 figures to ``runs/signoff.csv``. They were committed in 9ee3418.

The extraction study at 833 ps (``make fast-extraction-study``) ran on run 38's build, with the SS parasitics of
run 38's sign-off of the speed grade, in 3 minutes. It gives the top a late derate of 1.07 on the speed grade's
models (release 1.2.1: 1.06) and 7 ps of hold margin at a copy's inputs (5 ps), with the early derate of 0.91
and 4 ps of setup margin unchanged. The largest hold gap is 6.32 ps at ``apb_paddr[4]`` (shift, SS). The
integration notes (Faster speed grade, Timing models) give every figure.

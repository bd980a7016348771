Run 39: release 1.4 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 9ee3418 with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged all four configurations. Commit 9ee3418 is run 38's
commit with the speed grade's recorded figures in ``runs/signoff.csv`` (run 38). It ran in the two lanes of
``make signoff``: release 1.0 then the current layout, and the derivative then the speed grade. ``make`` exited 0
after 172 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 7 s
   PASS  rebuilt      14 of 14 items passed, 16 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 17 s
   SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed, 8 s
   PASS  rebuilt      14 of 14 items passed, 10 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_user_cycles=8248 synth_cells=50103 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8061.9
            wire_length_um=3.9215e+05 power_mw=74.059 period_ns=0.833 setup_slack_ns=0.013889 hold_slack_ns=0.00974
   SIGNOFF PASS adp_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Every report carries ``release: true``. Every own check of the four configurations passed, as did the four
equivalence steps (``make fast-equiv``: 1,458 of 1,458 compare points), the checks' tests and the patched model's
tests. No own check failed, so ``make`` named none, and there is no signoff/pending.

=========================================  ==========================================================================
part                                       result
=========================================  ==========================================================================
release 1.0                                sign-off PASS, 30 passed; own checks, equivalence and tests pass; views
                                           byte for byte release 1.0's
current layout (releases 1.1 to 1.2.1)     sign-off PASS, 31 passed; every ``eco-check-*``, equivalence and the
                                           patched model's tests pass; views byte for byte as committed
derivative (release 1.3)                   sign-off PASS, 30 passed; every ``dense-check-*`` and ``dense-equiv``
                                           pass; views byte for byte ``views/dense``
speed grade (release 1.4)                  sign-off PASS, 30 passed, with the lock and the record judged; every
                                           ``fast-check-*`` and ``fast-equiv`` pass; views byte for byte
                                           ``views/fast``
=========================================  ==========================================================================

The speed grade's figures equal runs 37 and 38: setup +13.9 ps at SS, hold +9.7 ps at FF, 74.1 mW at TT with
1.13 mW of leakage, drop 1.81% on the worse rail, 392,152 um of wire, SLVT 7.8%, insertion 284.1 ps and a
chain-port register spread of 20.7 ps.

Not run here: the extraction study, which is no check (run 38 ran it on the same build), and a dry run of CI.
Sign-off's DRC ran on its sampled windows, and the seams between copies are left to the top's DRC of the row.

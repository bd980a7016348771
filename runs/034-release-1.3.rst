Run 34: release 1.3 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 455688f with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged all three configurations. It rebuilt release 1.0 from
synthesis to GDS and views, signed it off and ran its own checks, equivalence step and the checks' tests; then the
flush ECO on release 1.0's routed database with its views and checks (the current layout, releases 1.1 to 1.2.1);
then the derivative from the patched netlist through every stage to GDS and views, its sign-off with the
functional, shift and capture modes, its own checks and equivalence. It took 215 minutes on 8 cores, beside a dry
run of CI for its first 17 minutes, and ``make`` exited 0. Commits after 455688f change only documents, run
records and the way CI runs its steps.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 7 s
   PASS  rebuilt      14 of 14 items passed, 16 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 13 s
   PASS  record       16 of 16 items passed, 0 s
   figures: die_area_um2=28665 cell_area_um2=8135.2 wire_length_um=3.8149e+05 power_mw=66.027
            setup_slack_ns=0.024882 hold_slack_ns=0.006683
   SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   make dense-equiv: Verdict: EQUIVALENT (exit 0)
   make rc=0 after 12901 s

Every report carries ``release: true``. No own check failed, so ``make`` named none at its end, and there is no
signoff/pending.

=========================================  ==========================================================================
part                                       result
=========================================  ==========================================================================
release 1.0                                sign-off PASS, 30 passed; own checks, equivalence and tests pass; views
                                           byte for byte release 1.0's
current layout (releases 1.1 to 1.2.1)     sign-off PASS, 31 passed; every ``eco-check-*``, equivalence and the
                                           patched model's tests pass; views byte for byte as committed
derivative (release 1.3)                   sign-off PASS, 29 passed, with the lock and the record judged; every
                                           ``dense-check-*`` and ``dense-equiv`` pass; views byte for byte
                                           ``views/dense``
=========================================  ==========================================================================

The derivative's figures equal run 33's, since the build is the same from committed files: die 28,665 um^2, setup
+24.9 ps at SS, least hold +6.7 ps (shift, TT), IR drop 1.60% and 1.35%, 66.0 mW, 381,487 um of wire.

Not run here: the derivative's extraction study (run 33), which is no check. Sign-off's DRC ran on its sampled
windows, and the seams between copies are left to the top's DRC of the row.

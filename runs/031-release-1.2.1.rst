Run 31: release 1.2.1 from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 3885793 with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged both configurations. It rebuilt release 1.0 from
synthesis to GDS and views, signed it off and ran its own checks, equivalence step and the checks' tests, then
built the flush ECO on release 1.0's routed database, its views with the rewritten functional models, and signed
off the current layout with the functional, shift and capture modes. It took 123 minutes on 8 cores, and ``make``
exited 0. Commits after 3885793 change only documents and run records.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      14 of 14 items passed, 10 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   make rc=0 after 7378 s

Both reports carry ``release: true``. signoff/pending no longer exists, and no own check failed, so ``make``
named none at its end.

=========================================  ==========================================================================
part                                       result
=========================================  ==========================================================================
release 1.0, sign-off                      PASS, 30 passed; setup +20.3 ps at SS, hold +10.1 ps at FF, IR 1.56%
release 1.0, own checks                    all PASS; flat pair widest gap 3.3 ps
release 1.0, equivalence, checks' tests    EQUIVALENT (exit 0); tests pass
current layout, sign-off                   PASS, 31 passed; setup +20.3 ps at SS, hold +8.3 ps at FF, IR 1.61%
``eco-check-models-func``                  PASS: 0.89 / 0.52 ps (SS), 0.69 / 0.35 ps (TT), 0.55 / 0.26 ps (FF)
``eco-check-models-shift``, ``-capture``   PASS: within 0.72 / 0.26 ps and 0.96 / 0.41 ps
``eco-check-libs``                         PASS: LEF equal, chain-port arcs 0.00 ps from release 1.1's, release
                                           1.1's models by SHA-256, table equal to ``views/adp_moved_arcs.txt``
``eco-check-capture``                      PASS: 778 of 778 X captures listed on ``clk``, none on ``apb_pclk``
``eco-equiv``, patched model's tests       EQUIVALENT (exit 0); 46 passed
=========================================  ==========================================================================

.. code-block:: text

   func SS hold: 399 of the mode's ports timed in both runs, largest difference 0.52 ps at pred_out_side[10], worst slack 47.09 ps flat and 47.07 ps with the model
   SS: 723 of 2446 arcs off the chain ports moved, from -14.78 to +13.86 ps at the driver and load
   adp_tt.lib: OK

Every model session of the current layout's views (nine) logged that it timed the inputs of a gate on one net one
by one, and none of release 1.0's did. Sign-off's ``rebuilt`` check found release 1.0's six committed views and the
current layout's fourteen equal to the fresh build.

A dry run of CI on a clean clone of 3885793, beside this run, passed 11 of 11 steps in 15 minutes. Not run here:
the extraction study, which needs a sign-off timing run's SPEF (run 30 made it on the same layout), and DRC beyond
the 77 windows that sign-off draws.

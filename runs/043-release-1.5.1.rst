Run 43: release 1.5.1 from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit b6c53ac with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged all four configurations. It ran in the two lanes of
``make signoff``: release 1.0 then the current layout, and the derivative then the speed grade. ``make`` exited 0
after 101 minutes, with two dry runs of CI beside it for part of that time. Commit b6c53ac differs from release
1.5 (64d7537) in documents, run records, the clock-ratio study and its make target, and, for sign-off, in the held
configuration word's waiver reason in the common sign-off configuration (run 42); the RTL, patches, constraints,
flow and views are release 1.5's.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 11 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 9 s
   PASS  rebuilt      14 of 14 items passed, 9 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      14 of 14 items passed, 7 s
   PASS  lock         3 of 3 items passed, 7 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Every report carries ``release: true``. Crossings passed in each (7 of 7 items for release 1.0, 13 of 13 for the
others), with the held configuration word's paths listed under its qualified entry. Every own check of the four
configurations passed, as did the four equivalence steps (each ``EQUIVALENT``, exit 0), the checks' tests and the
patched model's tests (47 passed). No own check failed, so ``make`` named none, and there is no signoff/pending.

The figures equal release 1.5's (run 41) to the last digit that sign-off writes, and the record check judged
them against runs/signoff.csv in each configuration:

=================  ==============  ==============  ================  =========  ========
configuration      setup, SS       hold, thinnest  hold at           power, TT  drop VDD
=================  ==============  ==============  ================  =========  ========
release 1.0        +20.331 ps      +10.103 ps      func, FF          66.02 mW   1.562%
current layout     +20.333 ps      +8.283 ps       shift, FF         66.18 mW   1.607%
derivative         +18.465 ps      +4.439 ps       func, FF          65.91 mW   1.604%
speed grade        +15.539 ps      +9.172 ps       func and shift,   73.96 mW   1.813%
                                                   FF
=================  ==============  ==============  ================  =========  ========

CI: ``.ci/run`` on a clean clone of b6c53ac with an empty HOME, beside this run, passed 23 of 23 in 828 s (13 min
48 s).

The row of this run in runs.csv takes its figures from the speed grade's flow, as run 41's does.

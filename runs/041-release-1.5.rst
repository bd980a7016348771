Run 41: release 1.5 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 64d7537 with an empty build folder, in a folder
beside the locked files, so that sign-off's lock check judged all four configurations. It ran in the two lanes of
``make signoff``: release 1.0 then the current layout, and the derivative then the speed grade. ``make`` exited 0
after 74 minutes. Commit 64d7537 holds run 40's views and recorded figures; it differs from run 40's last tree
only in comments of ``constraints/common.sdc``, ``signoff/adp.common.toml`` and the path classes script.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rebuilt      14 of 14 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS adp_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Every report carries ``release: true``. Every own check of the four configurations passed, as did the four
equivalence steps (each ``EQUIVALENT``), the checks' tests and the patched model's tests. No own check failed, so
``make`` named none, and there is no signoff/pending.

=========================================  ==========================================================================
part                                       result
=========================================  ==========================================================================
release 1.0                                sign-off PASS, 30 passed; own checks, equivalence and tests pass; views
                                           byte for byte release 1.0's, with the changed scan swap and ECO scripts
current layout (release 1.5)               sign-off PASS, 31 passed, with the frozen check and the ECO's goals;
                                           every ``eco-check-*``, equivalence and the patched model's tests pass;
                                           views byte for byte as committed
derivative (release 1.5)                   sign-off PASS, 30 passed; every ``dense-check-*`` and ``dense-equiv``
                                           pass; views byte for byte ``views/dense``
speed grade (release 1.5)                  sign-off PASS, 30 passed; every ``fast-check-*``, ``fast-check-lef``
                                           and ``fast-equiv`` pass; views byte for byte ``views/fast``
=========================================  ==========================================================================

=====================  ===============  ===============  ===============  ===============
figure                 release 1.0      current layout   derivative       speed grade
=====================  ===============  ===============  ===============  ===============
setup at SS            +20.3 ps         +20.3 ps         +18.5 ps         +15.5 ps
hold, thinnest         +10.1 ps         +8.3 ps          +4.4 ps          +9.2 ps
power at TT            66.0 mW          66.2 mW          65.9 mW          74.0 mW
wire                   404,660 um       405,180 um       379,370 um       394,780 um
=====================  ===============  ===============  ===============  ===============

The three mended configurations' figures equal run 40's, whose layouts they rebuild.

A dry run of CI on a clean clone of 64d7537 with an empty HOME passed 23 of 23 steps in 767 s, beside the
release run. The extraction studies ran afterwards on this run's build and sign-off parasitics (Foshan-ADP
integration notes). Sign-off's DRC ran on its sampled windows, and the seams between copies are left to the top's
DRC of the row.

Run 20: release 1.1
===================

The release run of release 1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 66c1323 with
an empty build folder. It took 102 minutes on 8 cores, beside a dry run of CI. It exited 0, with every part
passing.

Release 1.0
-----------

Make rebuilt release 1.0 from synthesis to GDS and views, with the same layout as runs 15 to 17. Sign-off ran
under the release bars and checked the views in ``views/release-1.0``. Every own check, the equivalence step and
the checks' tests then passed.

.. code-block:: text

   signoff run signoff/adp.toml -j 8 --release
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed

Release 1.1
-----------

Make applied ``eco/flush.patch`` to a copy and made the bench's vectors again. It synthesized the patched RTL,
then ran the ECO stages on the freshly built release 1.0 database and built the ECO's GDS and views. The layout,
the ECO's size and every figure equal those of run 19.

.. code-block:: text

   signoff run signoff/adp_eco.toml -j 8 --release
   SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
   pass frozen ports, pins, pin_order, outline, placement, clock_tree, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   pass goals bench_user_cycles: 8248 (at most 8300); die_area_um2: 37901 (at most 37902)
   pass goals cells_added: 29 (at most 60); cells_removed: 0 (at most 20); cells_resized: 0 (at most 20)
   pass goals cells_moved: 0 (at most 0); nets_rerouted: 73 (at most 240)
   pass slack setup/func/SS: 0.020331 ns; hold/func/FF: 0.010103 ns
   pass ir drop/VDD: 1.6067 % (at most 3); drop/VSS: 1.3777 %
   pass coverage lines 99.799 %, branches 98.681 %; mutants 27 of 30 and 19 of 20 caught
   pass lvs opens: 0 of 59878 nets open
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed

The ECO's own checks, the ECO's equivalence step and the patched model's tests then passed. Their results equal
those of run 19. ``eco-check-scan`` found chains of 1,198 to 1,200 registers on ``clk`` and 99 on ``apb_pclk``.
``eco-check-libs`` found no chain-port arc moved by more than 0.01 ps. ``make eco-equiv`` found every one of the
1,458 compare points equal, and the patched model's tests gave 46 passed.

Not checked
-----------

The notes of release 1.0 stand for both configurations. The DRC deck samples windows, LVS traces metal to the
cells' pins without extracting devices, and the memories' views are typical only. In each configuration's RTL
check, some compare points rest on random runs rather than a proof: 957 of 26,922 for release 1.0 and 956 of
26,931 for the ECO, all in the transform's multipliers and the other units named in run 16's record. The ECO's own
equivalence step proved every output and macro pin. The DRC deck ran on 77 of 384 windows in each run.

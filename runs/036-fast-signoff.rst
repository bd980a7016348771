Runs 36 and 37: the speed grade's second and third layouts, and sign-off (release 1.4)
=====================================================================================

Run 36 is run 35's netlist laid out again with 20 ps more hold margin at the chain and scan inputs in the flow's
constraints. Run 37 adds the scan stitching fix below. Both were built by ``make fast-views`` from committed files.

Run 36
------

Sign-off timing passed (``--only slack,electrical,clocks``: setup +31.5 ps at SS, hold +9.9 ps), but the full
sign-off failed three checks:

.. code-block:: text

   FAIL  crossings  fail synchroniser/u_cfg.u_apb_side.request*: ... stage 1 of 2
         (u_cfg.u_apb_side.u_sync_status_request.stages[0]) must feed one flip-flop of its own clock and nothing else,
         and feeds scan_lockup_7_20, u_cfg.u_apb_side.u_sync_status_request.stages[1]
   FAIL  power      period/clk: the workload test=workload runs clk at 0.941 ns, and the mode func signs it off at 0.833 ns
   ERROR ir         the workload's power is not known

The stitcher kept a synchronizer's first stage off a chain's end, but not off the end of a clock-net group, where
a lockup latch follows it. Each group now ends on another register, and the floorplan check fails a first stage
that feeds a lockup latch (it failed run 36's placed layout). The bench took its period from the patched copy's
design description (941 ps); the speed grade now has its own (``build/fast/design.json``, clk at 833 ps).

Run 37
------

The router's final report: setup +4.70 ps at SS, hold +9.33 ps at FF, no routing violation, no overflow at global
route. ``signoff run signoff/adp_fast.toml -j 8 --record``:

.. code-block:: text

   SIGNOFF FAIL adp_fast (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels,
   faults, record
   FAIL  rebuilt  2 of 14 items passed: views/fast/adp_capture_ff.lib: 1 entries differ from build/fast/views/...
   figures: bench_user_cycles=8248 synth_cells=50103 die_area_um2=37901 cell_area_um2=8061.9
            wire_length_um=3.9215e+05 power_mw=74.059 period_ns=0.833 setup_slack_ns=0.013889 hold_slack_ns=0.00974

The rebuilt check ran in the run's first seconds, before ``make fast-handoff`` had copied run 37's views over run
36's in ``views/fast``, so it compared the two layouts' views. The views are now run 37's. Every other check
passed, crossings, power (74.1 mW, 1.13 mW of it leakage) and the drop (1.81% on the worse rail) among them. The
figures that this run wrote to ``runs/signoff.csv`` were not kept, since the run did not pass. A sign-off run from
the committed views has not been run yet.

Every own check of the speed grade passed on run 37 (``make fast-check-*``, ``make fast-equiv``):

.. code-block:: text

   fast-check-slvt      56019 standard cells: LVT 18635, RVT 32996, SLVT 4388 (7.8%)
   fast-check-clock     clk insertion 284.1 ps (memories included), skew 37.8 ps, chain-port registers 20.7 ps
   fast-check-capture   clk capture, 20 patterns: 802 X captured, 802 of them listed
   fast-check-lef       equal: outline 158.976 x 238.410 um, 441 pins with 469 shapes, 1 M7 obstruction rectangle
   fast-check-floorplan 51.9% starting utilization, 0 findings
   fast-equiv           EQUIVALENT (exit 0)
   fast-check-scan, -reset, -inside, -pins, -obstruction, -paths, -flat, -models-func, -shift, -capture: PASS

Not run on run 37: the extraction study (``make fast-extraction-study``), so the derate and margins that the
integration notes give the top are not yet measured at 833 ps, and the clean-checkout release run.

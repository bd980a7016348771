Run 17: release 1.0
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 158491c with an empty build
folder. It built synthesis, the layout, the GDS and every view by make, ran ``signoff run signoff/adp.toml
--release`` in full, under the release bars with nothing open, then every own check, the equivalence step and the
checks' tests, and exited 0. Nothing that builds the macro changed since run 16. The layout, the DEF and the LEF
and Liberty views are the same as in runs 15 and 16 (router's report: WNS +13.84 ps, hold +9.99 ps).

Sign-off
--------

.. code-block:: text

   signoff run signoff/adp.toml -j 8 --release
   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   report.json: "verdict": "PASS", "release": true, "not_run": []
   figures: bench_user_cycles=8248 synth_cells=51231 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8274.1
            wire_length_um=4.0466e+05 power_mw=66.016 period_ns=0.941 setup_slack_ns=0.020331
            hold_slack_ns=0.010103 timed_endpoints=36840 exceptions=14 excepted_endpoints=2298 max_delays_ns=28.941
   pass goals die_area_um2: 37901 (at most 37902)
   pass slack setup/func/SS: 0.020331 ns (at least 0)
   pass slack hold/func/FF: 0.010103 ns (at least 0)
   pass rebuilt: 6 of 6 items passed (views/adp.lef, adp_ss.lib, adp_tt.lib, adp_ff.lib, adp_func.sdc, adp_shift.sdc)
   pass record: 16 of 16 items passed

The notes are those of run 16: the memories' views are typical only, the DRC deck ran on 77 of 384 windows, LVS
traced metal without extracting devices, and 957 of 26,922 RTL compare points rest on random runs. Four mutants
survive sign-off's bench (27 of 30 and 19 of 20 caught), and the checks bound inside the design catch each of
them (``make check-inside``).

Views
-----

``make signoff`` built every view by make from the routed layout: the GDS merged with the kit's cells
(``build/flow/6_final.gds``), the LEF abstract, the routed netlist with the chains stitched, SPEF and Liberty at
SS, TT and FF, and the SDC of both modes (``build/views``). The committed LEF, Liberty and SDC in ``views/``
equal the fresh ones, by sign-off's ``rebuilt`` check and byte for byte.

Own checks
----------

.. code-block:: text

   clk insertion delay (late), memories included           296.3 ps  limit  350.0  ok
   clk skew (registers and memory clock pins)               37.3 ps  limit   80.0  ok
   spread of the west and east chain-port registers         11.4 ps  limit   30.0  ok
   SS setup: 170 chain paths, worst slack flat 269.45 ps, views 268.79 ps, widest gap 3.3 ps
   SS hold: 170 chain paths, worst slack flat 242.33 ps, views 242.28 ps, widest gap 0.6 ps
   TT setup: 170 chain paths, worst slack flat 475.59 ps, views 475.01 ps, widest gap 1.2 ps
   TT hold: 170 chain paths, worst slack flat 156.09 ps, views 156.08 ps, widest gap 0.6 ps
   FF setup: 170 chain paths, worst slack flat 590.08 ps, views 589.29 ps, widest gap 1.1 ps
   FF hold: 170 chain paths, worst slack flat 109.09 ps, views 109.03 ps, widest gap 0.5 ps
   PASS flat_pair
   18376 timed endpoints in functional mode, 0 of them in no named class
   PASS path_classes
   layout: 22512 M7 shapes, none within a reserved track's wire and spacing over 238.41 um
   PASS m7_reserve
   170 west chain pins, each matched by its east partner
   PASS lef_pins
   PASS scan_shift
   PASS reset_x
   PASS bench_inside
   58518 standard cells: LVT 17115, RVT 38119, SLVT 3284 (5.6%)
   PASS slvt_share
   clock_report: pass
   check_floorplan: 7 groups, 0 findings
   Verdict: EQUIVALENT (exit 0), 1458 compare points compared, sat_result UNSAT
   Ran 13 tests in 377.595s, OK

The path classes, the hold buffers and the clock figures are those given in the record of run 16, unchanged to
the last digit.

Not checked here: the seams between abutted copies' layouts (the top's DRC of the row), capture with
``scan_mode`` high, and the memories' paths at other than their typical view.

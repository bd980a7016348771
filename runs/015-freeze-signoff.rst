Run 15: fixed outline, hand-off views and the whole sign-off from a clean checkout
==================================================================================

The outline is now fixed in ``flow/settings.tcl`` (``fp_die``, 158.976 x 238.410 um) instead of being derived at
each floorplan; the floorplan stage still derives it and printed the same figures (Foshan-ADP plan and
specification, RTL freeze and outline). Nothing else in the flow changed, and the layout equals run 14's: WNS
+13.84 ps and hold +9.99 ps in the router's report, no overflow, no router violation, the same picture.

The LEF abstract now draws every M7 track as obstruction, the reserved ones included, and ``make check-obstruction``
also reads the GDS: 22,512 M7 shapes, none within a reserved track's wire width and spacing. The LEF, the three
Liberty models and the two SDC files are committed in ``views/`` and compared by sign-off's ``rebuilt`` check.

The first whole run, at commit e45c99e with the own checks' changes of commit 2d761a8 not yet committed (none of
them an input of sign-off), passed every check and failed only ``record``,
because the pending row for it was still listed; it wrote ``runs/signoff.csv``. With the row removed,
``make signoff`` ran on a clean clone of commit 3e9db89 with an empty build folder: synthesis to GDS and views,
then ``signoff run signoff/adp.toml`` in full, then every own check and the checks' tests.

Sign-off, verdict and excerpts (build/signoff/adp/report.json of that run):

.. code-block:: text

   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_user_cycles=8248 synth_cells=51231 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8274.1
            wire_length_um=4.0466e+05 power_mw=66.016 period_ns=0.941 setup_slack_ns=0.020331
            hold_slack_ns=0.010103 timed_endpoints=36840 exceptions=14 excepted_endpoints=2298 max_delays_ns=28.941
   pass slack setup/func/SS: 0.020331 ns (at least 0), u_engine.u_fft.stages[3].u_stage.constant.v_re[0]$_DFF_P_/QN
        to u_engine.u_fft.stages[3].u_stage.constant.p_re[23]$_DFF_P_/D
   pass slack hold/func/FF: 0.010103 ns (at least 0), u_tap.tap_open_carrier[0]$_DFFE_PP_/QN
        to u_est.middle_side[9]$_SDFF_PP0_/SI
   pass slack setup/shift/SS: 4.8202 ns (at least 0)
   pass ir drop/VDD: 1.5623 % (at most 3), 10.9 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 9.648)
   pass ir drop/VSS: 1.3399 % (at most 3), 9.38 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 8.88)
   pass clocks port_skew/func/SS/clk: 0.012746 ns (at most 0.04705), mean 0.2441; 0 of 340 port registers over
   pass drc deck: ran 258 rules
   pass lvs opens: 0 of 59849 nets open
   pass coverage lines: 99.797 % (at least 90), 983 of 985 covered
   pass coverage branches: 98.664 % (at least 90), 443 of 449 covered
   pass mutants all: 90 % (at least 85), 27 of 30 caught
   pass mutants control: 95 % (at least 70), 19 of 20 caught
   pass rebuilt views/adp.lef: equals build/views/adp.lef
   pass record: 16 of 16 items passed

Sign-off notes that stand: paths and drop at the memories rest on their typical-only views; the DRC deck ran on
77 of the die's 384 windows, as the command draws them; asap7 has no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins without extracting devices; equivalence and the RTL check compared with scan_en and
scan_mode at 0, and 957 of 26,922 RTL compare points rest on 20,000 random cycles, not a proof.

The project's own checks in the same run:

.. code-block:: text

   clk: 8393 registers, latency 240.4 to 261.6 ps
   clk insertion delay (late)                      280.2 ps  limit  350.0  ok
   clk skew (spread of register latencies)          21.2 ps  limit   80.0  ok
   apb_pclk insertion delay (late)                 121.2 ps  limit  350.0  ok
   spread of the west and east chain-port registers     11.4 ps  limit   30.0  ok
   SS setup: 170 chain paths, worst slack flat 269.45 ps, views 268.79 ps, widest gap 3.3 ps
   TT hold: 170 chain paths, worst slack flat 156.09 ps, views 156.08 ps, widest gap 0.6 ps
   FF hold: 170 chain paths, worst slack flat 109.09 ps, views 109.03 ps, widest gap 0.5 ps
   PASS flat_pair
   chain 0: 1198 registers, not inverting; shifts through
   chain 7: 97 registers, inverting; shifts through
   PASS scan_shift
   PASS reset_x
   58518 standard cells: LVT 17115, RVT 38119, SLVT 3284 (5.6%)
   170 west chain pins, each matched by its east partner
   abstract: 828 reserved and 1656 own M7 tracks obstructed over the full height of 238.41 um
   layout: 22512 M7 shapes, none within a reserved track's wire and spacing over 238.41 um

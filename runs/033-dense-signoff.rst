Run 33: sign-off of the denser derivative (release 1.3)
=======================================================

The layout of run 32 with the ECO stage's resize (``eco_resize``), built by ``make dense-views`` from committed
files, then ``signoff run signoff/adp_dense.toml -j 8 --record`` in full and every own check of the derivative.
The router's report of the final database: setup +18.83 ps at SS, hold +10.26 ps at FF, no routing violation.
Sign-off recorded the derivative's figures in ``runs/signoff.csv``, as its first run had asked.

Sign-off
--------

.. code-block:: text

   signoff run signoff/adp_dense.toml -j 8 --record
   SIGNOFF PASS adp_dense: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_user_cycles=8248 synth_cells=51251 die_area_um2=28665 core_area_um2=27924 cell_area_um2=8135.2
            wire_length_um=3.8149e+05 power_mw=66.027 period_ns=0.941 setup_slack_ns=0.024882 hold_slack_ns=0.006683
   pass goals die_area_um2: 28665 (at most 28700)
   pass slack setup/func/SS: 0.024882 ns (at least 0), u_engine.u_fft.stages[3].u_stage.constant.v_im[1]$_DFF_P_/QN
        to u_engine.u_fft.stages[3].u_stage.constant.p_im[29]$_DFF_P_/D
   pass slack hold/func/FF: 0.009736 ns (at least 0), u_engine.u_fft.u_stage0.u_multiply.im_product[9]$_DFF_P_/QN
        to u_engine.u_fft.u_stage0.u_multiply.k2_low[2]$_DFF_P_/SI
   pass slack hold/shift/TT: 0.006683 ns (at least 0), scan_en to u_cfg.u_apb_side.status[23]$_SDFFE_PP0P_/SE
   pass electrical slew/func/SS: 0 pins over; worst u_engine.u_fft.stages[3].u_stage._4138_/B2 0.2985 ns (at most 0.32)
   pass clocks port_skew/func/SS/clk: 0.011686 ns (at most 0.04705); 0 of 340 port registers over
   pass ir drop/VDD: 1.6043 % (at most 3), 11.2 mV at u_engine.u_fft.u_stage0.u_line.u_macro (78, 9.648)
   pass ir drop/VSS: 1.3487 % (at most 3), 9.44 mV at u_engine.u_fft.u_stage0.u_line.u_macro (78, 8.88)
   pass rebuilt: 14 of 14 items passed (views/dense)

Setup and hold by mode and corner, from sign-off's slack check:

=========  ==================  ==================  ==================
mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +24.9 / +31.5 ps    +274.0 / +17.5 ps   +357.9 / +9.7 ps
shift      +3,648 / +13.5 ps   +3,749 / +6.7 ps    +3,805 / +7.6 ps
capture    +3,648 / +31.5 ps   +3,749 / +17.5 ps   +3,805 / +9.7 ps
=========  ==================  ==================  ==================

The drop is that of release 1.2.1 (1.61% and 1.38%) within 0.03%, at the same place, the delay line, which now
stands beside G2. The plan had expected about 2%: the worst point is set by the delay line's own straps, which did
not change, more than by the rows. So the share of the drop that the integration notes leave to the top stands.

Own checks
----------

Every own check of the derivative passed:

.. code-block:: text

   make dense-check-floorplan   utilization: 69.2% of the core, cells, taps and macros; check_floorplan: 7 groups, 0 findings
   make dense-check-clock       clk insertion delay (late), memories included  281.5 ps  limit 350.0  ok
                                spread of the west and east chain-port registers  14.7 ps  limit 30.0  ok
   make dense-check-flat        SS setup: 170 chain paths, worst slack flat 242.71 ps, views 241.98 ps, widest gap 5.7 ps
                                FF hold: 170 chain paths, worst slack flat 108.23 ps, views 108.06 ps, widest gap 0.3 ps
   make dense-check-models-*    func 0.66 / 0.57 ps, shift 0.33 / 0.33 ps, capture 0.69 / 0.44 ps (SS worst)
   make dense-check-slvt        56954 standard cells: LVT 15598, RVT 38544, SLVT 2812 (4.9%)
   make dense-check-capture     clk capture, 20 patterns: 850 X captured, 850 of them listed
   make dense-check-scan, -reset, -pins, -obstruction, -paths, -inside: PASS

Timing by path class (``make dense-check-paths``), against release 1.2.1's (run 31):

=====================  ======================  ======================
class                  setup at SS, 1.2.1      setup at SS, 1.3
=====================  ======================  ======================
FFT stages             +14.2 ps                +19.2 ps
predictor              +22.5 ps                +29.4 ps
selector               +25.7 ps                +29.3 ps
sorter                 +39.2 ps                +33.7 ps
engine control         +98.2 ps                +101.4 ps
chain ports            +156.9 ps               +151.1 ps
grid read              +361.2 ps               +406.8 ps
=====================  ======================  ======================

The shorter wires of the smaller die helped every class but the sorter, which lost 5.5 ps, and the chain ports,
whose wires still cross the full width. Every class holds +10 ps or more at FF.

Equivalence and extraction
--------------------------

``make dense-equiv`` proved the placed netlist, scan stitched, equal to the patched RTL: 1,458 of 1,458 compare
points, none undecided, in 21 s. ``make dense-extraction-study`` with this run's sign-off SPEF wrote the nine models
again on sign-off's parasitics and compared them with the committed ones, at the specification's driver and load:

.. code-block:: text

   modes    early ratio  early derate  late ratio  late derate  setup lower (ps)  setup margin (ps)  hold lower (ps)  hold margin (ps)
   all      0.968        0.91          1.003       1.06         +3.74             4                  +2.93            3
   shift at SS: scan input setup +3.81 ps (scan_in[2]), scan input hold +7.17 ps (scan_in[6])
   capture at SS: reset input hold +6.49 ps (rst_n)

Over the chain and APB pins the derate and margins that the integration notes give for release 1.2.1 (0.91, 1.06,
4 ps, 5 ps) still cover the derivative. The scan inputs and, in capture, the resets need more hold margin than
before (8 ps and 7 ps), which the integration notes now give for the derivative.

What stayed unchecked: sign-off's DRC ran on its sampled windows only, and the seams between abutted copies are left
to the top's DRC of the row.

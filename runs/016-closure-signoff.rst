Run 16: closure sign-off against the locked outline
===================================================

The limits now hold the outline fixed at RTL freeze as a goal (``die_area_um2`` at most 37,902 um^2). Nothing
that shapes the layout changed since run 15: the RTL, the constraints and the layout scripts' commands are the
same, and only comments changed in ``flow/cts.tcl`` and ``flow/settings.tcl``, which made the flow run again from
synthesis. The own checks grew: the clock report now holds the memory clock pins to the limits, the flat-pair
check counts its paths against the LEF, and ``make check-paths`` gives timing by path class. ``make signoff`` now
also runs the equivalence step.

``make signoff`` ran on a clean clone of commit 5824e6d with an empty build folder: synthesis to GDS and views,
``signoff run signoff/adp.toml`` in full, every own check, the equivalence step and the checks' tests. It exited
0. The layout equals run 15's (WNS +13.84 ps and hold +9.99 ps in the router's report), and the fresh LEF and
Liberty views are byte for byte the committed ones.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_user_cycles=8248 synth_cells=51231 die_area_um2=37901 core_area_um2=37048 cell_area_um2=8274.1
            wire_length_um=4.0466e+05 power_mw=66.016 period_ns=0.941 setup_slack_ns=0.020331
            hold_slack_ns=0.010103 timed_endpoints=36840 exceptions=14 excepted_endpoints=2298 max_delays_ns=28.941
   pass goals die_area_um2: 37901 (at most 37902)
   pass goals bench_user_cycles: 8248 (at most 8300)
   pass slack setup/func/SS: 0.020331 ns (at least 0), u_engine.u_fft.stages[3].u_stage.constant.v_re[0]$_DFF_P_/QN
        to u_engine.u_fft.stages[3].u_stage.constant.p_re[23]$_DFF_P_/D
   pass slack hold/func/FF: 0.010103 ns (at least 0), u_tap.tap_open_carrier[0]$_DFFE_PP_/QN
        to u_est.middle_side[9]$_SDFF_PP0_/SI
   pass slack setup/shift/SS: 4.8202 ns (at least 0), scan_lockup_0_0/Q to u_engine.u_seq.user_id[4]$_DFFE_PP_/SI
   pass ir drop/VDD: 1.5623 % (at most 3), 10.9 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 9.648)
   pass ir drop/VSS: 1.3399 % (at most 3), 9.38 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 8.88)
   pass clocks port_skew/func/SS/clk: 0.012746 ns (at most 0.04705), mean 0.2441; 0 of 340 port registers over
   pass rebuilt views/adp.lef: equals build/views/adp.lef
   pass record: 16 of 16 items passed

Sign-off notes that stand are those of run 15: the memories' views are typical only; the DRC deck ran on 77 of
the die's 384 windows; LVS traced metal and vias to the cells' pins without extracting devices; 957 of 26,922
RTL compare points rest on random runs (Equivalence, below).

Clock tree with the memory clock pins
-------------------------------------

.. code-block:: text

   clk: 8393 registers, latency 240.4 to 261.6 ps
   clk insertion delay (late)                              280.2 ps  limit  350.0  ok
   clk skew (spread of register latencies)                  21.2 ps  limit   80.0  ok
   memory clock u_engine.u_fft.u_stage0.u_line.u_macro/wclk     265.8 ps  late    287.3 ps  +4.2 ps past the latest register
   memory clock u_engine.u_fft.u_stage0.u_line.u_macro/rclk     265.8 ps  late    287.2 ps  +4.2 ps past the latest register
   memory clock u_grid.banks[0].u_bank.u_macro/clk              265.0 ps  late    283.5 ps  +3.4 ps past the latest register
   memory clock u_grid.banks[1].u_bank.u_macro/clk              258.9 ps  late    276.9 ps  within the registers
   memory clock u_grid.banks[2].u_bank.u_macro/clk              272.1 ps  late    291.1 ps  +10.6 ps past the latest register
   memory clock u_grid.banks[3].u_bank.u_macro/clk              273.8 ps  late    292.9 ps  +12.3 ps past the latest register
   memory clock u_predict.u_index.u_macro/clk                   274.6 ps  late    293.0 ps  +13.0 ps past the latest register
   memory clock u_predict.u_state_even.u_macro/clk              271.0 ps  late    289.2 ps  +9.4 ps past the latest register
   memory clock u_predict.u_state_odd.u_macro/clk               277.7 ps  late    296.3 ps  +16.1 ps past the latest register
   clk: 8393 registers and 9 memory clock pins, latency 240.4 to 277.7 ps
   clk insertion delay (late), memories included           296.3 ps  limit  350.0  ok
   clk skew (registers and memory clock pins)               37.3 ps  limit   80.0  ok
   apb_pclk insertion delay (late)                         121.2 ps  limit  350.0  ok
   spread of the west and east chain-port registers         11.4 ps  limit   30.0  ok

Every memory clock pin is inside both limits, so the tree was left as built. The grid banks and the predictor's
memories are clocked up to 16 ps after the latest register, which the hold buffers at their inputs (1,096 of
them, below) and the read paths' setup margins pay for.

Timing by path class
--------------------

``make check-paths``, worst setup slack at SS and hold slack at FF of each class, 5% OCV:

=================  =========  =============  ============  ===================================================
class              endpoints  setup SS (ps)  hold FF (ps)  worst setup path
=================  =========  =============  ============  ===================================================
FFT stages         3,289      +14.2          +14.8         stage 3's constant multiply (``v_re`` to ``p_re``)
predictor          1,868      +22.5          +21.0         NLMS MAC (``op`` to ``u_mac.high``)
selector           277        +25.7          +20.8         power stage (``p2_value`` to ``real_low``)
sorter             1,189      +39.2          +16.9         key to the compares (``key_index`` to ``above_q``)
engine control     503        +98.2          +17.7         ``rows_free`` to ``pick_row``
recon, drain, tap  1,125      +135.4         +25.3         ``u_pred.middle_side`` to ``drain_data``
grid writes        734        +146.5         +20.7         into the grid banks' ``wd_in``
chain ports        340        +157.6         +19.9         ``u_est.out_data[3]`` to ``est_out_data[3]``
chain registers    510        +244.6         +23.1         ``u_pred.middle_side`` to ``out_data``
APB                132        +276.8         +12.3         ``apb_pwdata[2]`` to ``apb_pslverr``
scan stitching     8,504      +288.0         +10.0         into SI pins and lockup latches
grid read          384        +361.2         +212.8        grid bank read data to the drain's buffer
configuration      67         +416.5         +26.1         into ``u_cfg``
clock crossings    65         +703.9         n/a           bound of 941 ps, hold cut between the clocks
resets             8          +810.1         +16.2         into the reset synchronizers
shift mode         18,459     +3,676.8       +10.0         every SI pin timed (8,488 of 8,488 at SS and FF)
=================  =========  =============  ============  ===================================================

All 18,376 timed endpoints of the functional mode fall in a named class. The block-wide worst setup slack here
(+14.2 ps) is 6 ps below sign-off's +20.3 ps. sta here reads the views' SPEF, from the router's extraction, where
sign-off reads its own, and the difference was not traced further. Hold (+10.0 ps) agrees with sign-off's
+10.1 ps. The top-level team should note where the margin is thin: setup in the datapaths
(FFT, MAC, power), and hold on the scan stitching and the APB inputs, which lie 10 to 12 ps above zero at FF.
The chain ports, which the top's timing depends on, have +157.6 ps of setup and +19.9 ps of hold inside the
block, and +109.1 ps of hold between two abutted copies at FF.

Hold repair added 3,185 buffers: 175 at placement, 2,176 at the clock stage, 527 at global routing and 307 in
the ECO. By the unit and the pin that each serves:

==============  =============  ===========  ===========  =============  ========  =====
unit            memory inputs  logic gates  scan inputs  register data  several   total
==============  =============  ===========  ===========  =============  ========  =====
u_predict       915            123          0            3              191       1,232
u_grid          181            402          0            1              0         584
scan            0              0            550          1              0         551
chain ports     0              64           0            388            0         452
u_engine        10             258          0            12             0         280
several units   0              17           0            0              15        32
u_tap           0              18           0            0              0         18
u_apb           0              2            0            15             0         17
u_select        0              0            0            12             0         12
u_drain         0              4            0            3              0         7
==============  =============  ===========  ===========  =============  ========  =====

Most sit in front of the memories' inputs (1,106), whose hold time is long in their typical view, then on the
grid's bank logic, the scan stitching and the chain input registers, which the -5 ps minimum input delay asks for.

Equivalence
-----------

The placed netlist, with its chains stitched, against the RTL (``make equiv``, compared with ``scan_en`` at 0):

.. code-block:: text

   compare points   golden 1458 (204 outputs, 15 sequential inputs, 1239 macro pins), candidate 35474
   comparison       compared 1458, sat_result UNSAT, differences_found 0; open 0, broken 0, skipped 0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0; ...; boxes, compared at their
   pins alone: 8
   wall 20.7 s, 8 threads

Every compare point was proven and none was undecided. The checker exits 2 when a point stays undecided or its
budget runs out, which fails the step. Its registers are free rather than paired, so a register is covered
through the outputs and macro pins that it reaches. Sign-off's ``equiv`` check proved all 8,495 registers of the
final netlist equal to the synthesized netlist's.

Sign-off's RTL check compares the synthesized netlist with the RTL register by register. It left 957 of its
26,922 compare points to 64 random runs of 20,000 cycles, which found no difference. All of them are registers
of arithmetic datapaths (``build/signoff/adp/rtl/points.txt``):

============================================================  ======
registers                                                     points
============================================================  ======
``u_engine.u_fft.u_stage0``: complex multiplier, ``d_sum``    204
``u_engine.u_fft.stages[1]``: complex multiplier, ``v_sum``   204
``u_engine.u_fft.stages[2]``: complex multiplier, ``v_sum``   204
``u_engine.u_fft.stages[3]``: constant multiply, ``line_re``  44
``u_predict.u_nlms.u_mac``: ``high``, ``low``, sums           202
``u_select.u_power``: squares and ``power``                   93
``u_select.u_sorter.above_q``: key compares                   6
============================================================  ======

They hold products, sums of products and compares of wide values. The check tries each point with a SAT sweep
that gives up after 3,000 conflicts (its command line is in ``build/signoff/adp/rtl/abc.log.cmd``). Synthesis
builds each multiplier as its own partial-product tree, and proving two differently built multipliers equal
takes a SAT solver far more conflicts than that. These points rest on sign-off's random runs and on the
project's equivalence step above.

Own checks
----------

Every own check passed: scan shift on all 8 chains, the four-state reset, the flat pair at SS, TT and FF, the
checks inside the design in all 12 bench runs, SLVT 5.6%, the 170 pin pairs, the M7 reserve in LEF and GDS, the
floorplan, the path classes, and the checks' tests (13 tests).

.. code-block:: text

   SS setup: 170 chain paths, worst slack flat 269.45 ps, views 268.79 ps, widest gap 3.3 ps
   SS hold: 170 chain paths, worst slack flat 242.33 ps, views 242.28 ps, widest gap 0.6 ps
   TT setup: 170 chain paths, worst slack flat 475.59 ps, views 475.01 ps, widest gap 1.2 ps
   TT hold: 170 chain paths, worst slack flat 156.09 ps, views 156.08 ps, widest gap 0.6 ps
   FF setup: 170 chain paths, worst slack flat 590.08 ps, views 589.29 ps, widest gap 1.1 ps
   FF hold: 170 chain paths, worst slack flat 109.09 ps, views 109.03 ps, widest gap 0.5 ps
   PASS flat_pair
   layout: 22512 M7 shapes, none within a reserved track's wire and spacing over 238.41 um
   PASS m7_reserve
   utilization: 52.3% of the core, cells, taps and macros
   check_floorplan: 7 groups, 0 findings

Not run here: sign-off with ``--release`` (the release run, next), and no check of the seams between abutted
copies' layouts, which the top's DRC of the row covers.

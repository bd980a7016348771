Runs 36 and 37: the speed grade's second and third layouts, and sign-off (release 1.4)
======================================================================================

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

Setup from run 36 to run 37
---------------------------

Runs 36 and 37 lay out one netlist, and only the scan order differs between them. Setup at SS fell from +31.5 to
+13.9 ps. Each run's worst paths were read from its sign-off timing report at SS (func), and the paths named below
were timed again in OpenROAD on each run's sign-off layout and SS parasitics, with the functional constraints at
833 ps. Those timings gave sign-off's worst slacks exactly (+31.5 and +13.9 ps).

========================================================================  ==========  ==========
path (func, SS, sign-off's parasitics)                                    run 36      run 37
========================================================================  ==========  ==========
``u_predict.op[1]`` to ``u_predict.u_nlms.u_mac.high[58]``                +62.0 ps    +13.9 ps
``u_predict.u_nlms.x[0][29]`` to ``u_predict.u_nlms.u_mac.high[36]``      +31.5 ps    +78.9 ps
``stages[1].u_stage.general.w_re[2]`` to ``u_multiply.k1_low[23]``        +51.9 ps    +18.1 ps
worst of the FFT class (sign-off's parasitics)                            +41.9 ps    +18.1 ps
worst of the sorter class                                                 +46.8 ps    +54.9 ps
worst of the selector's power unit                                        +49.7 ps    +39.5 ps
========================================================================  ==========  ==========

Which path moved, and why:

- Run 36's worst path started at the history register ``x[0][29]``. Two hold buffers (46.2 and 35.8 ps) stood on
  its output, ahead of the operand select, because that register also feeds ``x[1][29]`` one cycle later, a short
  path that hold repair padded on the shared wire. In run 37 no hold buffer stands there, and the path has +78.9 ps.
- Run 37's worst path starts at the schedule register ``op[1]``, which selects the multiplier's operands
  (``operand_a`` and ``operand_b`` in the predictor's NLMS unit). It arrives 44.6 ps later than in run 36 and is
  captured 3.5 ps earlier. Its selected operand net has 19 loads. In run 36 the repair drove them with an SLVT
  INVx6 (50 ps of slew, 24.4 ps); in run 37 with an SLVT BUFx2 (105 ps of slew, 60.1 ps), after which the first
  partial-product gate, an RVT XNOR2x2, took 77.4 ps. An RVT inverter and a remapped majority gate further on add
  another 9.6 ps.
- The scan order is set after global placement. A new order changes the scan nets, and with them detailed
  placement, the clock tree and every repair that follows. The repair's choices of buffers and of where to pad hold
  on a few nets with 18 to 30 loads then moved the worst path by tens of picoseconds. Both layouts are of one
  netlist, so the 17.6 ps between them shows the spread of this flow's result at 833 ps, not the effect of a
  design change.

What limits each class, read from run 37's paths (the path classes give +5.4 ps for the predictor and +10.1 ps for
the FFT with the router's parasitics, sign-off +13.9 and +18.1 ps):

- Predictor: the operand select in front of the multiplier. From ``op[1]``'s output to the selected operand net
  takes about 200 ps (a 4:1 select on ``op_index`` within a 3:1 select on ``op_kind``), and the operand net then
  drives 18 to 30 partial-product gates. The multiply and accumulate that follow take about 435 ps. The next
  attempt would register the selected operands at the multiplier's inputs, fed from ``op_next`` a cycle early,
  with a bypass for a coefficient written in that same cycle, and bound the fanout of the operand nets in repair
  so that the repair cannot drive 19 loads from a BUFx2.
- FFT: the twiddle operand of the general multiplier. From ``w_re[2]``'s output, an inverter, two OA21 gates and
  an XOR2 decode the twiddle bits into partial-product selects that drive 18 and 19 loads (155 ps from the
  register's output to the first partial-product gate). The product's last bits then pass twelve gates of
  carry logic (OAI21, AOI21, AO22 and MAJ, 245 ps). The next attempt would decode the twiddle bits before the ``w_re``
  register, so that the register holds the selects, and have synthesis map the product's final adder as a prefix
  adder.

No new layout was made for this reading.

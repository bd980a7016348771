# Foshan-ADP

Foshan-ADP predicts the downlink channel of one 100 MHz carrier of a 32-antenna radio from its uplink sounding
estimates. It takes each user's 32 x 64 grid to the angle-delay domain with a 2-D FFT, keeps the user's K
strongest bins, runs a fourth-order NLMS predictor on each, and transforms the predictions back onto a
west-to-east prediction chain. It is one ASAP7 hard macro at 1.0625 GHz (941 ps) with eight SRAM macros, and
eight copies stand abutted in a row of the baseband SoC.

![Routed layout of one copy, release 1.0 (run 017, the same layout as run 015); release 1.1 adds 29 cells to it, releases 1.2 and 1.2.1 keep release 1.1's layout, and release 1.5's ECO adds 72 cells and removes 21](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), the row's duties in [doc/integration.rst](doc/integration.rst), the
history flush of release 1.1 in [doc/flush.rst](doc/flush.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.5.1

Release 1.5.1 states the longest `clk` period at which the block may be used, on release 1.5's RTL, layouts and
views, which stay as they are: (`apb_pclk` period - 1 ns) / 3, which is 1.33 ns with `apb_pclk` at 5 ns
(Foshan-ADP interface, Ports). A core or APB reset can cut a configuration transfer short, and the APB side then
copies its registers into the held word again one `apb_pclk` cycle after it drops the request; the core takes the
word before that only at such periods. The limit is derived from the handshake with the synchronizer's metastable
cycle counted, and the clock-ratio study (`make cfg-ratio-study`) finds the first misses at the derived bounds and
none at or below 1,343 ps (run 42). Every release's configuration transfer is the same, so the limit holds for all
of them; the signed-off periods (941 ps, and 833 ps for the speed grade) lie well inside it. The held
configuration word's waiver in the common sign-off configuration gives that reason: held until the acknowledge,
or where a reset cuts the handshake short for one `apb_pclk` cycle after the request drops.

Release 1.5.1 is commit b6c53ac and is signed off in full. Its release run (run 43) was `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder, beside the locked files. It
gave SIGNOFF PASS for release 1.0 (adp, 30 passed), the current layout (adp_eco, 31 passed), the derivative
(adp_dense, 30 passed) and the speed grade (adp_fast, 30 passed), with lock, rebuilt and record judged in each;
every own check, the four equivalence steps and the tests passed, and `make` exited 0 after 101 minutes. Its
figures equal release 1.5's, below. Later commits change only documents and run records.

## Release 1.5

Release 1.5 mends four defects of the function that releases 1.1 to 1.4 carry, in all three configurations whose
views are handed off as current: the current layout (views/), the denser derivative (views/dense) and the speed
grade (views/fast).

- Transform rounding: a difference of -65,535 in stages 4 and 5 now halves to -32,768, as the model does; it came
  out as +32,767.
- Carrier change: a user whose first beat comes in the cycle after the previous user's last beat is now taken; it
  was lost and not counted.
- Status return: a core reset now leaves the held status word as it is until the APB side's acknowledge, so the
  crossing's waiver holds as written.
- Reset assertion: each reset pin is now sampled on its own clock, so every register sees the reset from the same
  edge. Chain outputs are low from the third `clk` edge after `rst_n` falls, and `apb_pready` from the second
  `apb_pclk` edge after `apb_presetn` falls (Foshan-ADP interface, Resets).

The RTL and testbench changes are eco/mends.patch, which make applies after the flush patch; the bench's
`corners`, `config` and `core_reset` runs and two checks bound inside the design each fail with their mend undone
(run 40). The current layout takes the mends as an ECO on release 1.0's routed layout: 72 cells added, 21 removed,
outline, pins, LEF, power grid above M7, cell places and clock tree kept. The derivative and the speed grade are
laid out anew in their own outlines and floorplans. Releases 1.0 to 1.4 do not carry the mends and stay as
released at their commits; release 1.0's views in views/release-1.0 are rebuilt byte for byte. No ECO script or
patch became unused: the ECO stage's resize by name (`eco_resize` in flow/eco.tcl), which the derivative used at
release 1.3's commit 455688f, is empty for every configuration, and a rule on constant nets now does that work.

| figure | current layout | derivative | speed grade |
|---|---|---|---|
| clock | 941 ps | 941 ps | 833 ps |
| setup at SS | +20.3 ps | +18.5 ps | +15.5 ps |
| hold, thinnest | +8.3 ps (`scan_en`, shift, FF) | +4.4 ps (`pred_in_data[28]`, FF) | +9.2 ps (FF) |
| power at TT | 66.2 mW | 65.9 mW | 74.0 mW |
| IR drop, VDD | 1.61% | 1.60% | 1.81% |
| die | 37,901 um^2 | 28,665 um^2 | 37,901 um^2 |

Release 1.5 is commit 64d7537 and is signed off in full. Its release run (run 41) was `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder, beside the locked files, so
that the lock was judged in all four configurations. It gave SIGNOFF PASS for release 1.0 (adp, 30 passed, its
views rebuilt byte for byte), the current layout (adp_eco, 31 passed, with the frozen check and the ECO's goals),
the derivative (adp_dense, 30 passed) and the speed grade (adp_fast, 30 passed), each with the record judged. Every
own check of the four, the four equivalence steps and the tests passed, no own row stands in signoff/pending, and
`make` exited 0 after 74 minutes. The figures above are run 40's, which run 41 rebuilt and equalled. Release
1.5.1, above, keeps its RTL, layouts and views.

A top that closed against earlier models times every APB path again with release 1.5's (integration notes,
Changes in release 1.5); the chain timing stands within 0.77 ps. The speed grade's models now ask 5 ps of setup
margin at the chain and APB inputs and 6 ps at the scan inputs, and the derivative's a late derate of 1.07 and
10 ps of hold margin at the scan inputs (integration notes, from the extraction studies on run 41's build).

## Release 1.4

Release 1.4 is a faster speed grade of the macro: the function of release 1.1, synthesized anew at 1.2 GHz (833 ps)
and laid out in release 1.2.1's outline and floorplan, with the same pins, layers, tracks and M7 reserve, so that a
top built for release 1.2.1 swaps the timing views and the clock and strengthens its supply grid. 32 users take
about 221 us instead of 250 us. The plan is [doc/fast.rst](doc/fast.rst), its review the design review's S1 to S8,
what the top must change the integration notes (Faster speed grade), and the views are in views/fast. Releases
1.0 to 1.3 stay as released, and their views rebuilt byte for byte in the release run.

![Routed layout of the speed grade (run 37, rebuilt byte for byte in runs 38 and 39)](doc/layout-fast.png)

Release 1.4 is commit 9ee3418 and is signed off in full. Its release run (run 39) was `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder, beside the locked files, so
that the lock was judged in all four configurations. It gave SIGNOFF PASS for release 1.0 (adp), the current
layout (adp_eco), the derivative (adp_dense) and the speed grade (adp_fast, with the functional, shift and
capture modes). Every own check of the four, the four equivalence steps and the tests passed, no own row stands in
signoff/pending, and `make` exited 0 after 172 minutes. The speed grade's figures equal run 37's, whose
layout it rebuilds. Run 38, of commit 67c183f, had failed only the speed grade's record check, since
runs/signoff.csv held no row for it; the rows were written by sign-off with `--record` and committed. Later
commits change only documents and run records.

Synthesis at 833 ps closed every class without an RTL change, and FFT stage 3's constant twiddle now folds in
synthesis, so the ECO stage resizes no gate by name. The top takes a late derate of 1.07 on the speed grade's
models and 7 ps of hold margin at a copy's inputs (integration notes, Faster speed grade).

| target | limit | release 1.2.1 (run 31) | release 1.4 (run 39) | from |
|---|---|---|---|---|
| clock | 941 / 833 ps | 941 ps | 833 ps | sign-off slack |
| setup at SS / hold, least over the corners | slack >= 0 | +20.3 / +8.3 ps | +13.9 / +9.7 ps | sign-off slack |
| thinnest classes, setup at SS | slack >= 0 | FFT +14.2, predictor +22.5, selector +25.7, sorter +39.2 ps | FFT +10.1, predictor +5.4, selector +33.8, sorter +46.6 ps | make fast-check-paths |
| clock insertion / skew / chain-port registers | 350 / 80 / 30 ps | 296.3 / 37.3 / 11.4 ps | 284.1 / 37.8 / 20.7 ps | make fast-check-clock |
| SLVT share | <= 35% of cells | 5.6% | 7.8% (LVT 18,635, RVT 32,996, SLVT 4,388) | make fast-check-slvt |
| power at TT, workload / leakage | <= 80 mW (speed grade's budget) | 66.2 mW | 74.1 / 1.13 mW (estimate) | sign-off power |
| static IR drop, worse rail | <= 3% | 1.61% | 1.81% (estimate) | sign-off ir |
| die area | <= 37,902 um^2 | 37,901 um^2 | 37,901 um^2 | sign-off goals |
| cells, synthesized | about 50,000 | 51,251 | 50,103 | sign-off size |
| LEF against release 1.2.1's | equal | | equal but for its first line | make fast-check-lef |
| equivalence, placed netlist to the patched RTL | every point proven | 1,458 of 1,458 | 1,458 of 1,458 | make fast-equiv |
| user period | <= 8,300 cycles | 8,248 | 8,248 | sign-off bench |
| models against sign-off's parasitics, derate / margins | | 0.91, 1.06 / 4, 5 ps | 0.91, 1.07 / 4, 7 ps | make fast-extraction-study (run 38) |

## Release 1.3

Release 1.3 is a denser derivative of the macro for the same row: the function of release 1.1 (the RTL of release
1.0 with the history flush), with the same clock, ports, modes and limits, laid out anew from the floorplan on in
an outline drawn from 70% starting utilization. It is 138.240 x 207.360 um (28,665 um^2), 24% less area per copy
than release 1.2.1's 158.976 x 238.410 um, and the row of eight is 1,105.92 um long. The plan, its floorplan and
budgets are in [doc/dense.rst](doc/dense.rst), its review in the design review (D1 to D9), what the top must change
in the integration notes (Denser derivative), and the views in views/dense. Release 1.0 and the current layout
(releases 1.1 to 1.2.1) stay as released and are built and signed off beside it.

![Routed layout of the derivative, release 1.3 (run 33)](doc/layout-dense.png)

Release 1.3 is commit 455688f and is signed off in full. Its release run (run 34) was `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder, beside the locked files so
that sign-off's lock check judged all three configurations. It gave `SIGNOFF PASS adp: 30 passed` for release 1.0,
`SIGNOFF PASS adp_eco: 31 passed` for the current layout and `SIGNOFF PASS adp_dense: 30 passed; not applicable:
frozen, antenna, levels, faults` for the derivative with the functional, shift and capture modes, all under the
release bars with the lock passed. Every own check, the three equivalence steps and the tests passed, no own row
stands in signoff/pending, and `make` exited 0 after 215 minutes. Later commits change only documents, run
records and the way CI runs its steps.

The derivative's first layout missed one slew limit at sign-off, on a net that tie cells hold constant and that the
router's timer therefore never timed; an ECO in the flow's ECO stage resizes its gate (run 32). Run 33 then signed
it off from committed files, and run 34 repeated it from a clean checkout with the same figures.

Release 1.3 against the specification's targets, beside release 1.2.1's figures. The derivative's come from run 33
(sign-off and own checks on the routed layout built from committed files) and are equal in the release run 34;
release 1.2.1's come from its release run 31. Figures that rest on the
SRAMs' typical-only models are estimates, as sign-off notes.

| target | limit | release 1.2.1 (run 31) | release 1.3 (runs 33, 34) | from |
|---|---|---|---|---|
| die area | <= 37,902 / <= 28,700 um^2 | 37,901 um^2 | 28,665 um^2 | sign-off goals |
| starting utilization | 53% / 70% | 52.3% | 69.2% of the core on the scan netlist | make check-floorplan, dense-check-floorplan |
| final utilization | | 54.2% | 71.3% | sign-off placement |
| setup at SS, func / shift / capture | slack >= 0 | +20.3 / +3,530 / +3,530 ps | +24.9 / +3,648 / +3,648 ps | sign-off slack |
| hold at FF, func / shift / capture | slack >= 0 | +10.1 / +8.3 / +10.1 ps | +9.7 / +7.6 / +9.7 ps | sign-off slack |
| hold, least over SS, TT and FF | slack >= 0 | +8.3 ps (shift, FF) | +6.7 ps (shift, TT) | sign-off slack |
| thinnest classes, setup at SS | slack >= 0 | FFT +14.2, predictor +22.5, selector +25.7, sorter +39.2 ps | FFT +19.2, selector +29.3, predictor +29.4, sorter +33.7 ps | make eco-check-paths, dense-check-paths |
| chain ports, setup at SS / hold at FF | slack >= 0 | +156.9 / +19.8 ps | +151.1 / +26.1 ps | path classes |
| clock insertion, memories included | <= 350 ps | 296.3 ps | 281.5 ps | make eco-check-clock, dense-check-clock |
| clock skew, registers / with memory pins | <= 80 ps | 21.2 / 37.3 ps | 18.0 / 31.8 ps | clock report |
| chain-port registers | within 30 ps | 11.4 ps | 14.7 ps (sign-off port skew 11.7 ps at SS) | clock report, sign-off clocks |
| SLVT share | <= 35% of cells | 5.6% (release 1.0, run 15) | 4.9% | check-slvt |
| static IR drop, VDD / VSS | <= 3% per rail | 1.61% / 1.38% | 1.60% / 1.35% | sign-off ir |
| power at TT, workload | (estimate) | 66.2 mW | 66.0 mW | sign-off power |
| wire length | | 405,015 um | 381,487 um | sign-off routing |
| cells | about 50,000 | 51,251 synthesized, 58,547 placed | 51,251 synthesized, 56,954 placed | sign-off size, placement |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |
| user period | <= 8,300 cycles | 8,248 | 8,248 | sign-off bench |
| two abutted copies, flat against models | within 10 ps, met | widest gap 3.3 ps | widest gap 5.7 ps, worst slack +108 ps (FF hold) | make dense-check-flat |
| each mode's models against flat timing | within 10 ps | 0.89 / 0.72 / 0.96 ps | 0.69 / 0.33 / 0.69 ps (func, shift, capture; SS worst) | make dense-check-models-* |
| models against sign-off's parasitics | derate and margins given | 0.91 / 1.06, 4 / 5 ps | 0.91 / 1.06, 4 / 5 ps; scan inputs 5 / 8 ps, resets in capture 7 ps of hold | make dense-extraction-study |
| west and east pins, M7 reserve | matched, obstruction | 170 pairs, 828 tracks | 170 pairs, 720 tracks | make dense-check-pins, -obstruction |
| scan, reset, capture, inside | pass | pass | pass (8 chains; 850 X captures, all listed) | make dense-check-* |
| equivalence, placed netlist to the patched RTL | every point proven | 1,458 of 1,458 (routed, make eco-equiv) | 1,458 of 1,458, none undecided | make dense-equiv |

    signoff run signoff/adp_dense.toml -j 8 --release
    PASS  lock         3 of 3 items passed, 6 s
    PASS  rebuilt      14 of 14 items passed, 13 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS adp_dense: 30 passed; not applicable: frozen, antenna, levels, faults
    pass goals die_area_um2: 28665 (at most 28700)
    pass slack setup/func/SS: 0.024882 ns (at least 0), u_engine.u_fft.stages[3].u_stage.constant.v_im[1]$_DFF_P_/QN
         to u_engine.u_fft.stages[3].u_stage.constant.p_im[29]$_DFF_P_/D
    pass slack hold/shift/TT: 0.006683 ns (at least 0), scan_en to u_cfg.u_apb_side.status[23]$_SDFFE_PP0P_/SE
    pass ir drop/VDD: 1.6043 % (at most 3), 11.2 mV at u_engine.u_fft.u_stage0.u_line.u_macro (78, 9.648)
    pass rebuilt: 14 of 14 items passed (views/dense)

The run records 32 and 33 give the stages against release 1.0's, the congestion report, the clock figures, the
slew miss and its ECO, and timing by path class, and run 34's the release run.

## Release 1.2.1

Release 1.2.1 corrects the functional models, on release 1.1's layout, which stays as it is. The router's timer
had written them taking two inputs of a gate on one net as switching together, where sta and sign-off time each
input alone, so that they asked up to 14.8 ps more hold of four APB inputs than the layout needs. They are now
written with each input timed alone, as the shift and capture models have been since release 1.2, and agree with
flat timing of the routed netlist within 0.89 ps on every chain and APB port at SS, TT and FF (run 30). Release
1.0's and 1.1's functional models carry the same misreading; release 1.0's views stay as released, and release
1.1's functional models are kept in views/release-1.1 as the reference for what moved.

Release 1.2.1 is commit 3885793 and is signed off in full. Its release run (run 31) was `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder, placed beside the locked files
so that sign-off's lock check judged both configurations. It gave `SIGNOFF PASS adp: 30 passed` for release 1.0
and `SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults` for the current layout with the
functional, shift and capture modes, both under the release bars with the lock passed. Every own check, both
equivalence steps and the tests passed on both, no own row stands in signoff/pending, and `make` exited 0 after
123 minutes. Later commits change only documents and run records.

What changed for the top-level team:
- The functional models' APB arcs and the minimum period of `clk`. `views/adp_moved_arcs.txt` lists every arc that
  moved from release 1.1's models, at each corner, with both values at the specification's driver and load and the
  largest change over the table. At SS and FF every APB check fell (hold by up to 14.78 ps, setup by up to 6.40 ps
  at SS), every late delay fell or stayed (by up to 8.36 ps from `apb_pclk` to `apb_prdata`) and every early delay
  rose or stayed (by up to 13.86 ps into `apb_pslverr`), so no APB check of the top loses slack there. At TT a few
  early arcs into `apb_prdata` fell by up to 0.08 ps and one late arc rose by 0.01 ps over the table. `clk`'s
  minimum period fell by 1.47 ps at SS and 0.38 ps at FF.
- A top that closed against release 1.1's or release 1.0's models times its APB paths through the row again with
  the new ones (Foshan-ADP integration notes, Timing models, Changes in release 1.2.1, which give every class at
  each corner).
- The derate and margins for the router's extraction were measured again on all nine models (run 30) and did not
  change: the top sets the models' cell derate to 0.91 early and 1.06 late and allows 4 ps more setup and 5 ps
  more hold at a copy's pins, and 5 ps more setup at the scan inputs in the test modes.

What stayed as released: the layout, byte for byte release 1.1's; the LEF abstract, byte for byte release 1.0's;
every chain-port arc (0.00 ps from release 1.1's at SS, TT and FF, against a limit of 0.01 ps) and every pin's
capacitance; the shift and capture models, the three SDC files and the capture masks, byte for byte release 1.2's.

Release 1.2.1 against the specification's targets, where it adds to or changes the release 1.2 table below:

| target | limit | measured | from |
|---|---|---|---|
| functional models against flat timing, chain and APB pins | within 10 ps | 0.89 ps (setup), 0.52 ps (hold), SS worst | make eco-check-models-func |
| shift and capture models against flat timing | within 10 ps | 0.72 / 0.26 ps and 0.96 / 0.41 ps | make eco-check-models-shift, -capture |
| functional models against release 1.1's, chain ports | 0.01 ps, 0.001 fF | 0.00 ps, 0.0000 fF | make eco-check-libs |
| functional models against release 1.1's, other arcs | listed | 723 / 505 / 554 arcs at SS / TT / FF in views/adp_moved_arcs.txt | make eco-check-libs |
| LEF abstract | as released | byte for byte release 1.0's | make eco-check-libs |
| models against sign-off's parasitics, every mode | derate and margins given | 0.91 / 1.06, 4 / 5 ps, unchanged | make eco-extraction-study |

    signoff run signoff/adp_eco.toml -j 8 --release
    PASS  lock         1 of 1 items passed, 2 s
    PASS  rebuilt      14 of 14 items passed, 10 s
    SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
    make eco-check-models-func
    func SS setup: 399 of the mode's ports timed in both runs, largest difference 0.89 ps at est_out_data[32]
    func SS hold: 399 of the mode's ports timed in both runs, largest difference 0.52 ps at pred_out_side[10]
    PASS model_ports
    make eco-check-libs
    SS: largest chain-port difference 0.00 ps at est_in_data[0] hold_rising from clk fall_constraint, 2040 arcs compared
    SS: 723 of 2446 arcs off the chain ports moved, from -14.78 to +13.86 ps at the driver and load
    PASS lib_compare
    make rc=0 after 7378 s

The rewrite, the flat agreement by mode and corner, the moved arcs and the extraction study are in run 30's
record, and the release run in run 31's. An independent reading of the change found ten cases, M0 to M9 in the
design review, each fixed or answered before the release run.

## Release 1.2

Release 1.2 gives the top-level team what it needs to close the row's test timing, on release 1.1's layout,
which stays as it is: a capture mode signed off beside the functional and shift modes, Liberty models of the shift
and capture modes at SS, TT and FF, the shift mode with `scan_en` timed as a pin, the list of captured bits that the
memories make unknown, and the gap between the router's parasitics and sign-off's traced. The capture protocol that
the constraints assume, the test pins' budgets in each mode and the model that the top times each mode with are in
Foshan-ADP integration notes, Scan test.

Release 1.2 is commit 390a4b8. It is not signed off in full, since one own check was open; release 1.2.1 closes
it. Its clean-checkout
release run (run 28, `make signoff SIGNOFF_FLAGS=--release`) gave `SIGNOFF PASS adp: 29 passed` for release 1.0
and `SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults` for the current layout with the
functional, shift and capture modes, both under the release bars. Every own check passed on both but
`make eco-check-models-func`, which stood in signoff/pending with its figure until release 1.2.1. The functional models are 10.2 to
14.8 ps tighter than sta's flat timing on the hold arcs of `apb_pwdata[1]`, `[2]`, `[10]` and `[15]` at SS and TT,
against the 10 ps that the models must keep. They must also stay as released, and both can't hold at once:

- The router's timer, which writes the models, takes two inputs of a gate on one net as switching together by
  default, where sta and sign-off time each alone. These paths pass an `AO32x1` with two inputs on one net.
- The shift and capture models are written with each input timed alone, and agree with flat timing within
  0.96 ps on every port at every corner (runs 25 and 28).
- Written the same way, the functional models agree within 0.89 ps and keep every chain-port arc of release 1.1's
  to 0.00 ps, but their APB arcs move by up to 15.08 ps (run 25).
- OpenROAD's model writer, the third attempt, writes scalar arcs whose hold is up to 106 ps looser (run 25).

After these three attempts the release goes on with the functional models as released, byte for byte release
1.1's, and the miss stays listed. The error is on the safe side at the specification's drivers and loads, since
the models read these hold checks tighter than flat timing does. Which of the two demands binds is not decided
here; release 1.2.1 took agreement with flat timing as binding. In release 1.0's part of run 28 the lock check had nothing to compare, because the clone stood in a folder
without the locked files beside it; it passed when run alone on the same clone.

Release 1.2 against the specification's targets, from run 28 (signoff/adp_eco.toml), where it adds to the release
1.1 table below:

| target | limit | measured | from |
|---|---|---|---|
| setup at SS / hold at FF, func, shift and capture | slack >= 0 | +20.3 ps (func) / +8.3 ps (`scan_en` in shift) | sign-off slack |
| capture, worst slack | slack >= 0 | setup +4.82 ns at SS, hold +10.1 ps at FF | sign-off slack |
| capture ports | 3 ns in and out | `scan_in` 6.74 ns, `scan_out` 6.67 ns, resets 3.75 ns of setup at SS | make eco-check-paths |
| shift models against flat timing, test pins | within 10 ps | 0.72 ps (setup), 0.26 ps (hold) | make eco-check-models-shift |
| capture models against flat timing, every port | within 10 ps | 0.96 ps (setup), 0.41 ps (hold) | make eco-check-models-capture |
| functional models against flat timing, chain and APB pins | within 10 ps | 14.80 ps on 4 APB hold arcs at SS and TT (failed, open in signoff/pending until release 1.2.1); 7.02 ps on every setup arc | make eco-check-models-func |
| functional models against release 1.1's | as released | 0.00 ps on every chain and APB arc, byte for byte | make eco-check-libs |
| LEF abstract | as released | byte for byte release 1.0's | make eco-check-libs |
| crossings in capture | every crossing listed | 12 of 12, all 66 crossing endpoints scan flip-flops | sign-off crossings, make eco-check-paths |
| captured bits that the memories reach | listed for masking | 878 scan flip-flops, no clock gate or output | make eco-capture-masks |
| capture simulation, memories' read data unknown | every X capture listed | 778 of 778 listed, 20 patterns on each clock | make eco-check-capture |

    signoff run signoff/adp_eco.toml -j 8 --release
    SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  slack        60 of 60 items passed
    PASS  rebuilt      14 of 14 items passed
    pass slack setup/capture/SS: 4.8201 ns (at least 0); hold/capture/FF: 0.010103 ns (at least 0)
    pass slack hold/shift/FF: 0.00828 ns (at least 0), scan_en to u_cfg.u_apb_side.hold[28]$_DFFE_PP_/SE
    make eco-check-models-capture
    capture SS hold: 417 of the mode's ports timed in both runs, largest difference 0.41 ps at est_out_data[53]
    PASS model_ports
    make eco-check-capture
    clk capture, 20 patterns: 8392 registers captured, 6690 changed, 778 X captured, 778 of them listed, 100 listed never X
    PASS capture_sim
    make eco-check-models-func
    func SS hold: 399 of the mode's ports timed in both runs, largest difference 14.80 ps at apb_pwdata[2]
    FAIL model_ports
    the current layout: eco-check-models-func failed, open in signoff/pending

What changed for the top-level team:
- New views: `views/adp_shift_{ss,tt,ff}.lib` and `views/adp_capture_{ss,tt,ff}.lib`, each written in a session of
  its own from the same layout and SPEF as the functional model of its corner, with each input of a gate timed
  alone, and `views/adp_capture.sdc`.
- `views/adp_capture_masks.txt`: the 878 scan flip-flops whose captured value the memories' read data can reach,
  which the top's patterns must mask. A capture simulation with the read data unknown found every register that
  captured X in the list (run 27, and again in run 28).
- `views/adp_shift.sdc` now times `scan_en` as a pin on both clocks, where release 1.0 and 1.1 held it high.
- The protocol: one capture edge on `clk` or `apb_pclk`, never both in one cycle; the resets are test inputs in
  capture; the memories' read data is unknown at the capture edge and must be masked; both resets are asserted
  before `scan_mode` falls.
- The views rest on the router's parasitics, which book 9.5% more capacitance than sign-off's extraction
  (run 22). The top sets the models' cell derate to 0.91 early and 1.06 late, and allows 4 ps more setup and
  5 ps more hold on paths into a copy's pins (Foshan-ADP integration notes, Timing models).

What stayed as released: the layout, byte for byte release 1.1's (no ECO was needed, since no path of any mode
misses); the LEF abstract, byte for byte release 1.0's; the functional models, byte for byte release 1.1's, so no
chain-port or APB arc moved (0.00 ps at SS, TT and FF, `make eco-check-libs`).

The capture sign-off, timing by path class in all three modes, the models against flat timing and what failed on
the way are in the record of run 21, the extraction comparison in run 22's, the models with each input timed
alone and the capture masks in run 25's, the capture simulation in run 27's, and the release run in run 28's.
Runs 24 and 26 were the release runs of the earlier candidates 9b00e5f and b7efcd7, in which the same own check
failed (and in run 24 the capture models as well).

## Release 1.1

Release 1.1 adds the history flush: a register CONTROL at APB offset 0x18 whose FLUSH bit marks the stored bins
of all 32 users stale, exactly as a carrier change does, so that software can restart prediction after an antenna
recalibration without a reset ([doc/flush.rst](doc/flush.rst), and Foshan-ADP interface, History flush). It was
made as an ECO on release 1.0's routed, filled database (run 019, recorded in runs/): eco/flush.patch changes a
copy of the RTL, model and testbench, and a scripted stage brings the synthesized patch into the layout with every
released cell locked ([eco/README.rst](eco/README.rst)).

Release 1.1 is commit 66c1323. Its release run (run 020) was `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of that commit with an empty build folder: it rebuilt release 1.0 from synthesis to GDS and views, signed it
off (`SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults`, under the release bars) and
passed its own checks, equivalence step and the checks' tests; it then applied the patch, synthesized it, ran the
ECO on release 1.0's routed database, built the ECO's GDS and views, signed it off with
`SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults` (release bars, `frozen` and the ECO's
size goals included) and passed every `eco-check-*` target, `make eco-equiv` and the patched model's tests.

What changed for the top-level team:
- The Liberty models (views/adp_ss.lib, adp_tt.lib, adp_ff.lib) differ from release 1.0's on the APB arcs, by up
  to 232 ps on the setup of `apb_paddr[4]` at SS, within the 2.2 ns budgets. No chain-port arc moved by more than
  0.01 ps at SS, TT or FF (`make eco-check-libs`).
- The LEF abstract and both SDC files are release 1.0's, byte for byte, so the row's floorplan, abutment and
  constraints stand.
- Scan chain 1 has 1,200 registers and no longer inverts, and chain 7 has 99. The top's scan patterns must be made
  again from the table in Foshan-ADP integration notes, Scan test.

What changed for software: CONTROL at 0x18 is new (write 1 to FLUSH, then poll until it reads 0), and an access
to 0x18 no longer gets `apb_pslverr`. Every other register behaves as in release 1.0.

What stayed as released: outline, pins and pin order, macros, power grid, the clock trunk and trees (three new
registers hang on leaf nets of the released trees), and every released cell in its place, none moved, resized or
removed, as sign-off's `frozen` check confirms against release 1.0's routed database. rtl/ holds release 1.0's RTL,
unchanged. The views in views/ were release 1.1's; release 1.0's are in views/release-1.0.

Release 1.1 against the specification's targets, from run 020 (signoff/adp_eco.toml; the release 1.0 table below
holds for every row that is not listed here, with the same figure):

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV / hold at FF | slack >= 0 | +20.3 ps / +10.1 ps, the same paths as release 1.0 | sign-off slack |
| static IR drop | <= 3% per rail | 1.61% VDD, 1.38% VSS | sign-off ir |
| user period | <= 8,300 cycles | 8,248 with flushes in mid-traffic | sign-off bench (workload) |
| what the ECO keeps | ports, pins, pin order, outline, cell places, clock trees, V7 to M9 | no change but the three new clock sinks | sign-off frozen |
| ECO size (goals from the change's 20 cells) | added <= 60, removed, resized <= 20, moved 0, nets <= 240 | 29 added, 0, 0, 0, 73 nets | sign-off goals |
| equivalence, ECO's routed netlist to the patched RTL | every point proven | 1,458 of 1,458 | make eco-equiv |
| chain-port arcs of the models against release 1.0 | (listed) | at most 0.01 ps at SS, TT and FF | make eco-check-libs |
| LEF abstract | as released | byte for byte release 1.0's | make eco-check-libs |
| scan shift through every chain | pass | 8 chains, 99 to 1,200 registers | make eco-check-scan |
| clock insertion, skew, chain-port registers | 350 ps, 80 ps, 30 ps | 296.4 ps, 37.3 ps, 11.4 ps | make eco-check-clock |
| two abutted copies, flat against models | within 10 ps | widest gap 3.3 ps; worst slack +109 ps (FF hold) | make eco-check-flat |
| coverage / mutants | 90% / 85% and 70% | 99.8%, 98.7% / 90%, 95% | sign-off coverage, mutants |
| cells / power | (estimate) | 51,251 synthesized, 29 added to the layout / 66.2 mW | sign-off |

    signoff run signoff/adp_eco.toml -j 8 --release
    SIGNOFF PASS adp_eco: 31 passed; not applicable: antenna, levels, faults
    pass frozen placement: 0 changes; clock_tree: 0 changes (frozen.except allows the 3 new registers)
    pass goals cells_added: 29 (at most 60); cells_moved: 0 (at most 0); nets_rerouted: 73 (at most 240)
    pass slack setup/func/SS: 0.020331 ns (at least 0); hold/func/FF: 0.010103 ns (at least 0)
    pass ir drop/VDD: 1.6067 % (at most 3), 11.2 mV at u_engine.u_fft.u_stage0.u_line.u_macro

The ECO's size, its slack by path class before and after, and what failed on the way are in the record of run 19,
and the release run's in run 20's.

## Release 1.0

Release 1.0 of the macro is commit 158491c, and it stands as released. The release run (run 017, recorded in runs/) was
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder: it built
synthesis, the layout, the GDS and every view by make, ran `signoff run signoff/adp.toml --release` in full,
which ended with `SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults` under the release
bars, and then passed every own check, the equivalence step and the checks' tests. Its figures equal run 016's
to the last digit, and the table below holds them.

Release 1.0's views are kept in views/release-1.0: the LEF abstract (`adp.lef`), Liberty at SS, TT and FF
(`adp_ss.lib`, `adp_tt.lib`, `adp_ff.lib`) and the SDC of both modes (`adp_func.sdc`, `adp_shift.sdc`). The GDS,
the routed netlist and the SPEF at each corner are not committed: `make gds views` rebuilds all of them from a
clean checkout into build/flow and build/views in about ten minutes on 8 cores, and `make handoff` copies the
committed ones into views/release-1.0. Sign-off's `rebuilt` check (signoff/adp.toml) compares them with each
fresh build. How the top places and closes the
row is in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures from the release run 017 at commit 158491c, equal to those of the closure run 016 at commit 5824e6d (the
table and the records of runs 16 and 17 in runs/). Each rebuilt every result from synthesis to GDS and views on a
clean clone, ran sign-off in full against the locked limits with the outline goal, then every own check, the
equivalence step and the checks' tests. The layout is the same as run 015's. Figures that rest on the SRAMs'
typical-only models are estimates, as sign-off notes.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 941 ps, slack >= 0 | +20.3 ps | sign-off slack |
| hold at FF | slack >= 0 | +10.1 ps | sign-off slack |
| thinnest path classes, setup at SS | slack >= 0 | FFT +14.2 ps, MAC +22.5 ps, power +25.7 ps, sorter +39.2 ps | make check-paths |
| outline | die area <= 37,902 um^2 | 158.976 x 238.410 um, 37,901 um^2 | sign-off goals |
| clock insertion | <= 350 ps | 280 ps at the registers, 296 ps at the memory clock pins | make check-clock |
| clock skew | <= 80 ps | 21 ps over the registers, 37 ps with the memory clock pins (clk); 2 ps (apb_pclk) | make check-clock |
| chain-port registers | within 30 ps | 11.4 ps; sign-off port skew 12.7 ps | make check-clock, sign-off clocks |
| SLVT share | <= 35% of cells | 5.6% | make check-slvt |
| starting utilization | 53% | 52.3% on the scan netlist, 54.2% final | make check-floorplan, sign-off placement |
| static IR drop | <= 3% per rail | 1.56% VDD, 1.34% VSS | sign-off ir |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| user period | <= 8,300 cycles | 8,248 | sign-off bench (workload) |
| two abutted copies, flat against models | within 10 ps, setup and hold met | widest gap 3.3 ps over 170 chain paths; worst slack +109 ps (FF hold) | make check-flat |
| equivalence, placed netlist to RTL | every point proven | 1,458 of 1,458, none undecided | make equiv |
| scan shift through every chain | pass | 8 chains, 97 to 1,199 registers | make check-scan |
| four-state reset | no unknown control output | pass | make check-reset |
| checks inside the design (handshakes, clock gate, row bookkeeping) | pass in every bench run | 12 of 12 runs | make check-inside |
| west and east pins, M7 reserve | matched; drawn as obstruction | 170 pairs; 828 reserved tracks | make check-pins, check-obstruction |
| coverage | 90% lines and branches | 99.8%, 98.7% | sign-off coverage |
| mutants | 85% and 70% | 90%, 95% | sign-off mutants |
| cells | about 50,000 | 51,231 synthesized, 58,518 placed | sign-off design, placement |
| power | (estimate) | 66.0 mW | sign-off power |

From the sign-off report of the release run; more excerpts, with the own checks' output, stand in the records of
runs 16 and 17 in runs/, and timing by path class in run 16's:

    signoff run signoff/adp.toml -j 8 --release
    SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults
    pass goals die_area_um2: 37901 (at most 37902)
    pass slack setup/func/SS: 0.020331 ns (at least 0), u_engine.u_fft.stages[3].u_stage.constant.v_re[0]$_DFF_P_/QN
         to u_engine.u_fft.stages[3].u_stage.constant.p_re[23]$_DFF_P_/D
    pass slack hold/func/FF: 0.010103 ns (at least 0), u_tap.tap_open_carrier[0]$_DFFE_PP_/QN to u_est.middle_side[9]$_SDFF_PP0_/SI
    pass ir drop/VDD: 1.5623 % (at most 3), 10.9 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 9.648)
    pass clocks port_skew/func/SS/clk: 0.012746 ns (at most 0.04705), mean 0.2441; 0 of 340 port registers over

## Status

Releases 1.0, 1.1, 1.2.1, 1.3, 1.4, 1.5 and 1.5.1 are signed off in full and release 1.2 is not, as below.
Releases 1.5 and 1.5.1 carry the mends of the transform's rounding, the carrier change, the status return and the
reset assertion; releases 1.0 to 1.4 do not. From release 1.5.1 the interface states the longest `clk` period,
which holds for every release (Release 1.5.1, above).

RTL freeze is declared: the frozen RTL is that of commit 971a784, unchanged through run 17, and the outline is
fixed at 158.976 x 238.410 um, derived as the Foshan-ADP plan and specification shows (RTL freeze and outline),
and locked as a goal of the limits. After freeze an RTL change needs a reason from a report, a review or a
failing test.

Closure: `make signoff` on a clean clone of commit 5824e6d ended with `SIGNOFF PASS adp: 30 passed; not
applicable: frozen, antenna, levels, faults` against the locked limits with the outline goal, and every own
check, the equivalence step and the checks' tests passed (run 016). The findings of the closure reading are
settled in the design review (C1 to C6): memory clock pins held to the clock limits, the equivalence result and
the location of the RTL check's unproven points, the flat-pair path count, the clock stage named and described,
the four risks closed with figures, and timing by path class. The pending list was then empty.

Release 1.0 is declared at commit 158491c, whose clean-checkout release run 017 passed (Release 1.0, above).
Release 1.1 is declared at commit 66c1323, whose clean-checkout release run 020 passed for release 1.0 and for
the flush ECO (Release 1.1, above). Release 1.2 is declared at commit 390a4b8 and is not signed off in full
(Release 1.2, above): its clean-checkout release run 028 passed sign-off for both configurations and every own
check but the functional models' check. Release 1.2.1 is declared at commit 3885793 and closes that check: its
clean-checkout release run 031 passed sign-off for both configurations, with the lock judged in both, and every
own check (Release 1.2.1, above). Releases 1.0, 1.1 and 1.2.1 are signed off in full; release 1.2 is not. The
pending list is empty, and signoff/pending no longer exists.

Release 1.3, the denser derivative, is declared at commit 455688f: its clean-checkout release run 34 passed
sign-off for all three configurations, with the lock judged in each, and every own check (Release 1.3, above).
Releases 1.0, 1.1, 1.2.1 and 1.3 are signed off in full; release 1.2 is not.

Release 1.4, the faster speed grade, is declared at commit 9ee3418: its clean-checkout release run 39 passed
sign-off for all four configurations, with the lock judged in each, and every own check (Release 1.4, above).
Releases 1.0, 1.1, 1.2.1, 1.3 and 1.4 are signed off in full; release 1.2 is not.

Release 1.5, the four mends in the current layout, the derivative and the speed grade, is declared at commit
64d7537: its clean-checkout release run 41 passed sign-off for all four configurations, with the lock judged in
each, and every own check (Release 1.5, above). Releases 1.0, 1.1, 1.2.1, 1.3, 1.4 and 1.5 are signed off in full;
release 1.2 is not. Releases 1.0 to 1.4 do not carry the mends.

Release 1.5.1, the longest `clk` period stated on release 1.5's layouts, is declared at commit b6c53ac: its
clean-checkout release run 43 passed sign-off for all four configurations, with lock, rebuilt and record judged
in each, and every own check (Release 1.5.1, above). Releases 1.0, 1.1, 1.2.1, 1.3, 1.4, 1.5 and 1.5.1 are signed
off in full; release 1.2 is not.

Sign-off notes that stand: the DRC deck ran on 77 of the die's 384 windows, as the command draws them (three
further draws on release 1.0's layout passed too, 169 windows in all, run 018, and the same three seeds passed
on the current layout, run 029); asap7 has
no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices; the memories' views are
typical only; 957 of 26,922 RTL compare points rest on 20,000 random cycles rather than a proof (all in
multipliers, sums of products and compares, located in the record of run 16), while the placed netlist's own
equivalence step proved every output and macro pin.

Closed: the specification, interface and integration notes; the reference model; the RTL at full size
(`K_MAX` = 16); the testbench (twelve runs, all passing); constraints for the functional, shift and capture modes; the flow from synthesis to
GDS; the hand-off views (views/, compared with each fresh build by sign-off); the project's own checks, each with
its make target and each seen to fail on a bad input (`tests/test_own_checks.py`, `tests/test_checks.py`,
`tests/test_path_classes.py`, `tests/test_lib_compare.py`, `tests/test_model_ports.py`,
`tests/test_capture_masks.py`, `tests/test_capture_sim.py`); release 1.2's capture
mode, signed off with the functional and shift modes on release 1.1's layout (runs 23 and 28), the test-mode
models, the extraction gap traced (run 22), and the capture masks with their capture simulation (runs 25 and 27);
release 1.2.1's functional models, which agree with flat timing (run 30).

Open and listed:
- Release 1.1: two faults planted by hand in the flush logic pass the bench, because the ports cannot show them
  (the APB reset's clear of `flush_wanted` and the core reset's clear of `cfg_flush`, which other resets cover);
  an APB reset that meets a flush already copied for the core leaves its outcome free, as the interface says.
- Release 1.0's layout holds 32 gates in the twiddle table of the transform's stage 3 whose outputs drive nothing
  (found by a trace of the routed database while the ECO was built). The ECO leaves them, since it touches nothing
  outside the change.
- Four mutants that no port-level run can catch (Foshan-ADP testbench, Mutants); sign-off's own draw leaves 3 of
  30 and 1 of 20 alive. Checks bound inside the design catch each of them (`make check-inside`), but sign-off's
  bench may not reach inside the design, so its mutant figures stay at 90% and 95%.
- The memories' timing and power views are typical only, so paths into them and the drop near them are
  estimates.
- Release 1.0's functional models, kept as released in views/release-1.0, read release 1.0's layout in the same
  way as release 1.1's did: up to 14.81 ps more hold on `apb_pwdata[2]` at SS than flat timing (run 30). They err
  on the safe side on that arc; release 1.2.1's models are the ones to time with.
- Release 1.2.1: the table of moved arcs shows every APB move against release 1.1's models, but no bound stops a
  move that costs the top slack; such a move shows only as a change of the committed table (design review M3).
- Release 1.2: the capture masks come from a structural trace without constants, so they may name bits that
  `scan_mode` blocks. A capture simulation of 20 random patterns on each clock found every register that captured
  X in the list (run 27), but it held the resets high and is no substitute for the top's pattern generator.
- Release 1.2: the capture constraints disable recovery and removal at the four reset synchronizer flip-flops,
  which nothing reads while `scan_mode` is high; with them, capture would miss removal by 56 ps at SS (run 21).
  From release 1.5 they disable the setup and hold checks of the two first flops, which sample the reset pins as
  data in capture; with them, capture missed hold by 30 ps at SS (run 40).
- Release 1.2: the thinnest hold of the block is now `scan_en` into `u_cfg.u_apb_side.hold[28]/SE` in shift,
  +8.3 ps at FF, since release 1.2 times `scan_en`.
- The seams between abutted copies' layouts are checked only by the top's DRC of the row.
- Release 1.3: the thinnest hold of the derivative is `scan_en` into `u_cfg.u_apb_side.status[23]/SE` in shift,
  +6.7 ps at TT and +7.6 ps at FF (run 33). Its scan inputs in the test modes read up to 7.17 ps less hold in the
  router's models than on sign-off's parasitics, so the top allows 8 ps of hold margin there (integration notes,
  Denser derivative).
- Release 1.3: the constant twiddle net that missed slew at sign-off was found by sign-off alone, because the
  router's timer does not time constant nets; its gate is resized by name in the ECO stage (run 32). The 32 dead
  gates of release 1.0's twiddle table are in the derivative too.
- Release 1.3: the plan's drop in the rows is an estimate, since sign-off reports the worst point only.
- Release 1.4: the thinnest setup classes of the speed grade are the predictor (+5.4 ps with the router's
  parasitics, +13.9 ps at sign-off) and the FFT (+10.1 and +18.1 ps). Two layouts of one netlist differed by
  17.6 ps of setup (runs 36 and 37), so a change of scan order or of a repair's choice can cost more than those
  figures. What limits each class, and what the next attempt would change, is in the record of runs 36 and 37.
- Release 1.4: the chain and scan inputs carry 20 ps more hold margin in the flow alone. The flow ranks the
  registers for the input budgets' reference before reading parasitics and over both corners, while sign-off ranks
  them on its own parasitics at each corner (17 ps apart on run 35, 1.9 ps on run 37). Reading the parasitics
  before the constraints is left to a later job (Foshan-ADP faster speed grade, Reference for the input budgets).
- Release 1.4: the chain-port registers spread by 20.7 ps of the 30 ps allowed (release 1.2.1: 11.4 ps).
- Release 1.4: power (74.1 mW) and drop (1.81%) are estimates, since the memories' views are typical only. The
  row draws about 592 mW, so a top's grid built for release 1.2.1 must be made stronger (integration notes).
- Release 1.5: the derivative's thinnest hold is `pred_in_data[28]` into its chain register at FF, +4.4 ps
  (release 1.3: +6.7 ps in shift at TT).
- Release 1.5: the models' check against release 1.1's allows 1 ps on chain-port arcs and 1 fF on any pin's
  capacitance, where release 1.2.1 held 0.01 ps and 0.001 fF on an unchanged layout; the ECO moved them by up to
  0.77 ps and 0.54 fF. APB arcs moved widely, with early arcs into `apb_pslverr` up to 35.5 ps shorter at SS, so a
  top must time its APB paths again (integration notes, Changes in release 1.5).
- Release 1.5: a reset pulse must span two rising edges of its clock to be seen, and a first beat right after the
  previous user's last beat opens its user two cycles later, so an own beat in the very next cycle, outside the
  row's rate rule, breaks that user (Foshan-ADP interface).
- Every release: a core or APB reset that cuts a configuration transfer short leaves the held word standing for
  only one `apb_pclk` cycle after the request drops, so the core's take of it falls inside that cycle only at a
  `clk` period up to (`apb_pclk` period - 1 ns) / 3, 1.33 ns with `apb_pclk` at 5 ns. The interface states that
  limit (Foshan-ADP interface, Ports) and the held word's waiver gives it as its reason; nothing in the block
  detects a slower `clk` (run 42).

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the model and check tests, the unit tests, the patched copy of release 1.1 (`make eco-source`) and its
model tests, `signoff run signoff/adp.toml --only lock,design,bench,coverage,mutants` and the same on
signoff/adp_eco.toml beside it, the flow through placement with its gates, the equivalence check of the placed
netlist against the RTL, `signoff run --early` on the placed layout and the floorplan check, then the same for the
denser derivative (its lock, its flow through placement, equivalence, early sign-off and floorplan check), and ends
with a line `N passed, N failed`. The ECO's own layout is not built in CI; `make signoff` builds and signs it off. The test
files run side by side, one pytest each, and the derivative's steps run beside release 1.0's. A dry run of CI on a
clean clone of commit 0a63ecc passed 16 of 16 in 17 minutes beside a release run, within the 20-minute aim. From release 1.4 the speed grade's design description, lock, synthesis and placement, equivalence, early
sign-off and floorplan check run in a chain of their own beside those. CI on a clean clone of commit e5c4fb8, the
first with that chain, passed with an empty HOME in 1,253 s (21 minutes), a minute over the aim. CI on a clean
clone of 64d7537 (release 1.5), with an empty HOME and beside the release run, passed 23 of 23 in 767 s; CI on a
clean clone of b6c53ac (release 1.5.1), likewise, passed 23 of 23 in 828 s.

Other targets: `make synth`, `make place`, `make cts` (the clock stage), `make route`, `make final`, `make gds`,
`make views` (into build/views), `make handoff` (copies the committed views into views/), `make picture`,
`make early`, `make equiv`, `make clock-cts` (clock figures after the clock stage), and the own checks
`make check-floorplan check-clock check-scan check-reset check-flat check-inside check-slvt check-pins
check-obstruction check-paths`.

`make signoff` rebuilds everything from a clean checkout to GDS and views, in two lanes side by side, each with its
own log in build/signoff-lanes. The first runs `signoff run signoff/adp.toml` in full (functional and shift
modes, as released), then every own check, the equivalence step and the checks' tests, and then the same for the
current layout, the flush ECO (`make eco-signoff`: the ECO's layout and views, `signoff run signoff/adp_eco.toml`
with the functional, shift and capture modes, the `eco-check-*` targets, `make eco-equiv` and the patched model's
tests). The second does the same for the denser derivative (`make dense-signoff`: its layout and views, `signoff
run signoff/adp_dense.toml`, the `dense-check-*` targets and `make dense-equiv`) and then for the speed grade
(`make fast-signoff`, with `make fast-check-lef` and `make fast-equiv`). Each lane runs one sign-off at a time
with the committed thread counts. `make signoff` prints both logs when the lanes have ended, fails if any part
fails, names at the end of each lane each own check that failed and whether signoff/pending lists it, and takes
between one and three hours on the machine's 15 cores (171 minutes in run 38, 74 in run 41). `make signoff SIGNOFF_FLAGS=--release`
applies sign-off's release bars, under which nothing may be open.

The ECO's targets: `make eco-source` (the patched copy in build/eco/src), `make eco-patch` (the patch written
again from an edited copy), `make eco-synth`, `make eco-layout`, `make eco-views`, `make eco-equiv`, and the own
checks `make eco-check-scan eco-check-reset eco-check-flat eco-check-clock eco-check-inside eco-check-slvt
eco-check-pins eco-check-obstruction eco-check-paths eco-check-libs eco-check-models-func eco-check-models-shift
eco-check-models-capture eco-check-capture` (eco/README.rst, scripts/checks/README.rst).

The derivative's targets (release 1.3, build/dense): `make dense-floorplan dense-place dense-cts dense-grt
dense-route dense-final dense-gds dense-views dense-picture dense-handoff dense-early dense-equiv
dense-capture-masks dense-signoff`, the own checks `make dense-check-*` (floorplan, clock, scan, reset, flat,
inside, slvt, pins, obstruction, paths, models-func, models-shift, models-capture, capture) and `make
dense-extraction-study SIGNOFF_SPEF=FILE`. The speed grade's targets (release 1.4, build/fast) are the same with
`fast-` in place of `dense-`, with `make fast-synth` and `make fast-check-lef` besides. `make eco-capture-masks` writes the
capture masks (part of `make eco-views`). `make eco-extraction-study SIGNOFF_SPEF=FILE` writes every model of the
current layout again on the SPEF of a sign-off timing run and compares them with the committed ones, which gives
the derate and margins of the integration notes (run 30); it is no check and no part of `make signoff`. `make
cfg-ratio-study` runs the configuration transfer's and the status return's two sides of the current RTL over a
sweep of `clk` periods with random writes and resets, and prints the periods at which a held word changes as it
is taken (run 42); it is no check either, and stops on any run without its result.

## Tools

The project needs these tools on the path: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), the synthesis, layout and equivalence tools and the simulator named in [tools/README.rst](tools/README.rst),
OpenROAD (`openroad`, `sta`), Yosys, Verilator, KLayout and Python 3 with numpy and pytest. All commands, options
and versions of the synthesis, layout, equivalence and simulation tools are in [tools/](tools/).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; rtl/models/ holds simulation models of the register file and the clock gate |
| model/ | the bit-exact Python reference model |
| tb/ | the top-level testbench, its vector generator and vectors |
| tests/ | model tests, unit tests, tests of the project's checks, and their cases |
| constraints/ | SDC for the `func`, `shift` and `capture` modes |
| flow/ | one Tcl script per layout stage, the flush ECO's three, and the derivative's settings (variant_dense.tcl) |
| tools/ | tool commands, the synthesis script and versions |
| scripts/ | the project's own checks, generators, the extraction study and the clock-ratio study (scripts/studies holds its bench) |
| signoff/ | sign-off configurations of release 1.0 (adp.toml), of the current layout, the flush ECO (adp_eco.toml, with the capture mode from release 1.2), and of the denser derivative (adp_dense.toml), their shared settings, and the specification's limits for the macro and the derivative |
| eco/ | the flush ECO's patch of the RTL, model and testbench, and how make applies it |
| views/ | the hand-off views of release 1.2.1: LEF abstract, Liberty of each mode at SS, TT and FF, SDC of each mode, capture masks and the table of arcs moved from release 1.1; release 1.0's views in views/release-1.0, release 1.1's functional models in views/release-1.1, and the derivative's views in views/dense |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, the derivative's plan, interface, integration notes, design review, layout pictures |

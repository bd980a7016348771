# Foshan-ADP

Foshan-ADP predicts the downlink channel of one 100 MHz carrier of a 32-antenna radio from its uplink sounding
estimates. It takes each user's 32 x 64 grid to the angle-delay domain with a 2-D FFT, keeps the user's K
strongest bins, runs a fourth-order NLMS predictor on each, and transforms the predictions back onto a
west-to-east prediction chain. It is one ASAP7 hard macro at 1.0625 GHz (941 ps) with eight SRAM macros, and
eight copies stand abutted in a row of the baseband SoC.

![Routed layout of one copy, release 1.0 (run 017, the same layout as run 015)](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), the row's duties in [doc/integration.rst](doc/integration.rst) and the
design review in [doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 of the macro is commit 158491c. The release run (run 017, recorded in runs/) was
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty build folder: it built
synthesis, the layout, the GDS and every view by make, ran `signoff run signoff/adp.toml --release` in full,
which ended with `SIGNOFF PASS adp: 30 passed; not applicable: frozen, antenna, levels, faults` under the release
bars, and then passed every own check, the equivalence step and the checks' tests. Its figures equal run 016's
to the last digit, and the table below holds them. Later commits change only documents and run records, none of the build's inputs.

The committed views are in views/: the LEF abstract (`adp.lef`), Liberty at SS, TT and FF (`adp_ss.lib`,
`adp_tt.lib`, `adp_ff.lib`) and the SDC of both modes (`adp_func.sdc`, `adp_shift.sdc`). The GDS, the routed
netlist and the SPEF at each corner are not committed: `make gds views` rebuilds all of them from a clean checkout
into build/flow and build/views in about ten minutes on 8 cores, and `make handoff` copies the committed ones
into views/. Sign-off's `rebuilt` check compares views/ with each fresh build. How the top places and closes the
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

RTL freeze is declared: the frozen RTL is that of commit 971a784, unchanged through run 17, and the outline is
fixed at 158.976 x 238.410 um, derived as the Foshan-ADP plan and specification shows (RTL freeze and outline),
and locked as a goal of the limits. After freeze an RTL change needs a reason from a report, a review or a
failing test.

Closure: `make signoff` on a clean clone of commit 5824e6d ended with `SIGNOFF PASS adp: 30 passed; not
applicable: frozen, antenna, levels, faults` against the locked limits with the outline goal, and every own
check, the equivalence step and the checks' tests passed (run 016). The findings of the closure reading are
settled in the design review (C1 to C6): memory clock pins held to the clock limits, the equivalence result and
the location of the RTL check's unproven points, the flat-pair path count, the clock stage named and described,
the four risks closed with figures, and timing by path class. The pending list is empty.

Release 1.0 is declared at commit 158491c, whose clean-checkout release run 017 passed (Release 1.0, above).

Sign-off notes that stand: the DRC deck ran on 77 of the die's 384 windows, as the command draws them (three
further draws on the release layout passed too, 169 windows in all, run 018); asap7 has
no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices; the memories' views are
typical only; 957 of 26,922 RTL compare points rest on 20,000 random cycles rather than a proof (all in
multipliers, sums of products and compares, located in the record of run 16), while the placed netlist's own
equivalence step proved every output and macro pin.

Closed: the specification, interface and integration notes; the reference model; the RTL at full size
(`K_MAX` = 16); the testbench (twelve runs, all passing); constraints for both modes; the flow from synthesis to
GDS; the hand-off views (views/, compared with each fresh build by sign-off); the project's own checks, each with
its make target and each seen to fail on a bad input (`tests/test_own_checks.py`, `tests/test_checks.py`,
`tests/test_path_classes.py`).

Open and listed:
- Four mutants that no port-level run can catch (Foshan-ADP testbench, Mutants); sign-off's own draw leaves 3 of
  30 and 1 of 20 alive. Checks bound inside the design catch each of them (`make check-inside`), but sign-off's
  bench may not reach inside the design, so its mutant figures stay at 90% and 95%.
- The memories' timing and power views are typical only, so paths into them and the drop near them are
  estimates.
- The Liberty models hold no shift-mode timing, and no constraint times capture with `scan_mode` high
  (Foshan-ADP integration notes, Timing models and Scan test).
- The seams between abutted copies' layouts are checked only by the top's DRC of the row.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the model and check tests, the unit tests,
`signoff run signoff/adp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its gates, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed layout and the floorplan check, and ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make cts` (the clock stage), `make route`, `make final`, `make gds`,
`make views` (into build/views), `make handoff` (copies the committed views into views/), `make picture`,
`make early`, `make equiv`, `make clock-cts` (clock figures after the clock stage), and the own checks
`make check-floorplan check-clock check-scan check-reset check-flat check-inside check-slvt check-pins
check-obstruction check-paths`.

`make signoff` rebuilds everything from a clean checkout to GDS and views, runs `signoff run signoff/adp.toml` in
full, then every own check, the equivalence step and the checks' tests; it fails if any of them fails. It takes
about an hour on 8 cores. `make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars, under which
nothing may be open.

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
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script per layout stage |
| tools/ | tool commands, the synthesis script and versions |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration and the specification's limits |
| views/ | the hand-off views: LEF abstract, Liberty at SS, TT and FF, SDC of both modes |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |

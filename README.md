# Foshan-ADP

Foshan-ADP predicts the downlink channel of one 100 MHz carrier of a 32-antenna radio from its uplink sounding
estimates. It takes each user's 32 x 64 grid to the angle-delay domain with a 2-D FFT, keeps the user's K
strongest bins, runs a fourth-order NLMS predictor on each, and transforms the predictions back onto a
west-to-east prediction chain. It is one ASAP7 hard macro at 1.0625 GHz (941 ps) with eight SRAM macros, and
eight copies stand abutted in a row of the baseband SoC.

![Routed layout of one copy, run 014](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), the row's duties in [doc/integration.rst](doc/integration.rst) and the
design review in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures from the layout of run 014 (commit 2c0caf3, `runs/runs.csv`) and the whole sign-off run made
before it on run 013's layout, whose ir and drc failures were then fixed and passed again by `signoff --only`
on run 014. Figures that rest on the SRAMs' typical-only models are estimates.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 941 ps, slack >= 0 | +13.8 ps (run 014), +19.5 ps in sign-off (run 013) | flow, sign-off slack |
| hold at FF | slack >= 0 | +9.9 ps | sign-off slack (run 013) |
| clock insertion | <= 350 ps | 242 ps mean at SS | sign-off clocks |
| clock skew | <= 80 ps | 26 ps | sign-off clocks |
| chain-port registers | within 30 ps | 11 ps | sign-off clocks |
| SLVT share | <= 35% of cells | 5.0% | scripts/checks/slvt_share.py |
| starting utilization | 53% | 51.5% at placement, 54.1% final | check-floorplan, sign-off placement |
| static IR drop | <= 3% per rail | within 3% (run 014) | sign-off ir (--only) |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| user period | <= 8,300 cycles | 8,248 | testbench workload |
| two abutted copies, flat against models | within 10 ps | 2.9 ps | scripts/checks/flat_pair.py |
| coverage | 90% lines and branches | 99.8%, 98.7% | sign-off coverage |
| mutants | 85% and 70% | 90%, 95% | sign-off mutants |
| cells | about 50,000 | 48,108 synthesized, 58,140 placed with fill-free count | runs/001 |


## Status

Not signed off. No whole sign-off run has given SIGNOFF PASS yet.

Closed: the specification, interface and integration notes; the reference model; the RTL at full size
(`K_MAX` = 16); the testbench (twelve runs, all passing); constraints for both modes; the flow from synthesis to
GDS and hand-off views; the project's own checks.

Open:
- The whole sign-off run on the final layout (run 014) with `--record` (signoff/pending).
- The own checks (scan shift, four-state reset, flat timing, SLVT, pin match, M7 obstruction) run from
  scripts/checks/ and their self-tests; their make targets and their place in `make signoff` are still to come.
- The LEF abstract draws the reserved M7 tracks as obstruction, as the requirements ask; the abstract writer and
  its check still default to leaving them open, and must be switched.
- RTL freeze and the fixed outline (158.976 x 238.410 um) are not declared yet, and coverage joins CI then.


## Building and testing

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the model and check tests, the unit tests, `signoff run signoff/adp.toml --only lock,design,bench,mutants`,
the flow through placement with its gates, the equivalence check of the placed netlist against the RTL,
`signoff run --early` on the placed layout and the floorplan check, and ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make cts` (clock-tree trial), `make early`, `make check-floorplan`,
`make check-clock`, `make equiv`.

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
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |

# Commands of the tools that run the flow: gatesyn synthesizes, laypnr places and times, eqcheck
# proves the placed netlist against the RTL. Nothing else of the flow lives here.

SYNTH_THREADS := 8
LAYOUT_THREADS := 8
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 3600

# Synthesis: tools/synth.tcl takes DESIGN_TOP, DESIGN_FILES and FLOW_OUT from the environment
SYNTHESIZE = env SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Layout: one script of flow/ a call, with the router's own options from tools/hooks.tcl
LAYOUT_HOOKS := tools/hooks.tcl
LAYOUT = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_init -exit

# The current layout's models time the inputs of a gate that share a net one by one, with laypnr's own command
VIEW_HOOKS := tools/view_hooks.tcl

# The flush ECO brings its netlist into the released layout with laypnr's own command
ECO_HOOKS := tools/eco_hooks.tcl

# Equivalence: the RTL as a reference without the scan outputs, then the job of tools/equiv.yaml.in,
# run in its own real folder with its inputs one folder below
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
                  --threads $(EQUIV_THREADS)
EQUIV_CHECK = eqcheck --config
EQUIV_JOB = tools/equiv.yaml.in

# Layout flow of adp, from synthesis through placement and a clock-tree trial.
# Each stage redoes its work when the contents of its inputs change (build/flow/*.stamp).

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_OUT := build/flow
export FLOW_OUT

DESIGN_TOP := $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
DESIGN_FILES := $(shell $(PYTHON) -c 'import json,sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts [kit_libs SS]' | tclsh)
KIT_LEFS := $(shell echo 'source flow/settings.tcl; puts [kit_lefs]' | tclsh)
export DESIGN_TOP DESIGN_FILES

include tools/tools.mk

STAMP = $(PYTHON) scripts/stamp.py
FLOW_COMMON = flow/settings.tcl flow/lib.tcl constraints/func.sdc constraints/common.sdc tools/tools.mk
# A run leaves its log in build/flow; a failed one shows its end
RUN = run() { log=$$1; shift; start=$$SECONDS; "$$@" > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
              echo "$$log: $$((SECONDS - start)) s"; }; run

.PHONY: all synth floorplan place cts early check-floorplan check-clock equiv test-checks clean FORCE
all: cts

$(FLOW_OUT):
	mkdir -p $@

# Synthesis
synth: $(FLOW_OUT)/1_synth.v

$(FLOW_OUT)/1_synth.stamp: FORCE | $(FLOW_OUT)
	@$(STAMP) $@ $(DESIGN_JSON) $(DESIGN_FILES) tools/synth.tcl $(FLOW_COMMON) --value "$(DESIGN_TOP)"

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.stamp
	@$(RUN) $(FLOW_OUT)/1_synth.log $(SYNTHESIZE)
	$(PYTHON) scripts/unit_cells.py $@ --slvt-max 35 | tee $(FLOW_OUT)/1_synth_units.txt

# Floorplan: outline, macros, pins and taps; scan swap; power grid
floorplan: $(FLOW_OUT)/2_3_pdn.odb

define stage
$(FLOW_OUT)/$(1).stamp: FORCE | $(2)
	@$$(STAMP) $$@ $(2) flow/$(3).tcl $$(FLOW_COMMON)

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).stamp
	@$$(RUN) $(FLOW_OUT)/$(1).log env FLOW_NETLIST=$(FLOW_OUT)/1_synth.v $$(LAYOUT) flow/$(3).tcl
endef

$(eval $(call stage,2_1_floorplan,$(FLOW_OUT)/1_synth.v,floorplan))
$(eval $(call stage,2_2_scan_swap,$(FLOW_OUT)/2_1_floorplan.odb,scan_swap))
$(eval $(call stage,2_3_pdn,$(FLOW_OUT)/2_2_scan_swap.odb,pdn))

# Placement: global placement, scan stitching, repair and detailed placement
place: $(FLOW_OUT)/3_3_place.odb

$(eval $(call stage,3_1_place_gp,$(FLOW_OUT)/2_3_pdn.odb,place))
$(eval $(call stage,3_2_scan_stitch,$(FLOW_OUT)/3_1_place_gp.odb,scan_stitch))
$(eval $(call stage,3_3_place,$(FLOW_OUT)/3_2_scan_stitch.odb,repair))

# Clock-tree trial
cts: $(FLOW_OUT)/4_cts.odb

$(eval $(call stage,4_cts,$(FLOW_OUT)/3_3_place.odb,cts))

# Checks
early: $(FLOW_OUT)/3_3_place.odb
	signoff run signoff/adp.toml --early $(FLOW_OUT)/3_3_place.def

check-floorplan: $(FLOW_OUT)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef "$(KIT_LEFS)" \
	    --floorplan $(FLOW_OUT)/2_3_pdn.def --placed $(FLOW_OUT)/3_3_place.def

check-clock: $(FLOW_OUT)/4_cts.odb
	CLOCK_DEF=$(FLOW_OUT)/4_cts.def openroad -no_init -exit scripts/clock_report.tcl

# Equivalence of the placed netlist, scan stitched, with the RTL
EQUIV_DIR := $(FLOW_OUT)/equiv

$(EQUIV_DIR)/in/net.v: $(FLOW_OUT)/3_3_place.odb
	mkdir -p $(@D)
	@$(RUN) $(EQUIV_DIR)/netlist.log env NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl

$(EQUIV_DIR)/in/ref.v: $(FLOW_OUT)/1_synth.v
	mkdir -p $(@D)
	@$(RUN) $(EQUIV_DIR)/ref.log $(EQUIV_REFERENCE) --findings $(EQUIV_DIR)/ref.findings -o $@ $(DESIGN_FILES)
	rm -rf $(@D)/stages && cp -r $(FLOW_OUT)/1_synth_stages $(@D)/stages

$(EQUIV_DIR)/job.yaml: $(EQUIV_JOB) $(FLOW_OUT)/1_synth.stamp
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(foreach lib,$(KIT_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $< > $@

equiv: $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_CHECK) job.yaml

# The checks fail on bad inputs
test-checks:
	$(PYTHON) tests/test_checks.py

clean:
	rm -rf $(FLOW_OUT)/[0-9]_* $(EQUIV_DIR)

# Every landing: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

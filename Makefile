# Layout flow of adp, from synthesis to the routed macro, its GDS and the views for the top.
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

# Release 1.1, the flush ECO, builds in build/eco (see its section below)
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_VIEWS := $(ECO_OUT)/views
# The patches in the order they apply: the flush (release 1.1), then the mends of release 1.5
ECO_PATCHES := eco/flush.patch eco/mends.patch
ECO_BASE := $(DESIGN_JSON) $(DESIGN_FILES) $(wildcard rtl/models/* model/*.py tb/*.py tb/*.sv tb/models/*) \
            tests/test_model.py $(wildcard tests/cases/*.json)
ECO_FILES = $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
# Largest change allowed on a chain-port arc of the models against release 1.0's and 1.1's, in ps. The mends of
# release 1.5 add clock sinks, which move the chain registers' clock arrival by under a picosecond; a top keeps
# 4 ps of setup and 5 ps of hold margin at a copy's pins (Foshan-ADP integration notes, Timing models).
ECO_CHAIN_ARC_PS := 1.0

include tools/tools.mk
include tools/checks.mk

STAMP = $(PYTHON) scripts/stamp.py
FLOW_COMMON = flow/settings.tcl flow/lib.tcl constraints/func.sdc constraints/common.sdc tools/tools.mk $(LAYOUT_HOOKS)
# A run leaves its log in build/flow; a failed one shows its end
RUN = run() { log=$$1; shift; start=$$SECONDS; "$$@" > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
              echo "$$log: $$((SECONDS - start)) s"; }; run

.PHONY: all synth floorplan place cts grt route eco final gds picture views handoff signoff early clock-cts equiv test-checks clean FORCE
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

# Placement: global placement, scan stitching, repair and detailed placement, then the gates
# (constraints, macros, supplies) that every later stage waits for
place: $(FLOW_OUT)/3_3_place.checked

$(eval $(call stage,3_1_place_gp,$(FLOW_OUT)/2_3_pdn.odb,place))
$(eval $(call stage,3_2_scan_stitch,$(FLOW_OUT)/3_1_place_gp.odb,scan_stitch))
$(eval $(call stage,3_3_place,$(FLOW_OUT)/3_2_scan_stitch.odb,repair))

$(FLOW_OUT)/3_3_place.checked: $(FLOW_OUT)/3_3_place.odb flow/check_placed.tcl constraints/shift.sdc $(FLOW_COMMON)
	@$(RUN) $(FLOW_OUT)/3_3_place_check.log $(LAYOUT) flow/check_placed.tcl
	touch $@

# Clock tree
cts: $(FLOW_OUT)/4_cts.odb

$(eval $(call stage,4_cts,$(FLOW_OUT)/3_3_place.odb,cts))
$(FLOW_OUT)/4_cts.stamp: | $(FLOW_OUT)/3_3_place.checked

# Routing: global routes with repair on them, then detailed routes
grt: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb

$(eval $(call stage,5_1_grt,$(FLOW_OUT)/4_cts.odb,global_route))
$(eval $(call stage,5_2_route,$(FLOW_OUT)/5_1_grt.odb,route))

# ECO on the routed layout, then fill and the final database
eco: $(FLOW_OUT)/5_3_eco.odb
final: $(FLOW_OUT)/6_final.odb

$(eval $(call stage,5_3_eco,$(FLOW_OUT)/5_2_route.odb,eco))
$(eval $(call stage,6_final,$(FLOW_OUT)/5_3_eco.odb,finish))

# GDS: the kit's cells merged by KLayout
KIT_GDS := $(shell echo 'source flow/settings.tcl; puts [kit_gds]' | tclsh)
KIT_LAYOUT_TECH := $(shell echo 'source flow/settings.tcl; puts $$kit_layout_tech' | tclsh)
GDS_ALLOW_EMPTY := $(shell echo 'source flow/settings.tcl; puts $$gds_allow_empty' | tclsh)

gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb scripts/def2gds.py
	@$(RUN) $(FLOW_OUT)/6_final_gds.log $(PYTHON) scripts/def2gds.py --def $(FLOW_OUT)/6_final.def \
	    --tech $(KIT_LAYOUT_TECH) --lef $(KIT_LEFS) --cells $(KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# Picture of the routed layout, committed; under 200 KB
picture: doc/layout.png

doc/layout.png: $(FLOW_OUT)/6_final.odb scripts/layout_image.tcl
	@$(RUN) $(FLOW_OUT)/layout_image.log env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_OUT)/6_final.def \
	    IMAGE_PNG=$@ IMAGE_WIDTH=300 openroad -threads 1 -no_init -exit scripts/layout_image.tcl
	@size=$$(stat -c %s $@); [ $$size -lt 204800 ] || { echo "$@: $$size bytes, over 200 KB"; rm -f $@; exit 1; }

# Views for the top: GDS, LEF abstract, Liberty and SPEF at each corner, netlist, SDC of each mode
VIEWS_OUT := build/views
VIEW_CORNERS := ss tt ff
UPPER = $(shell echo $(1) | tr a-z A-Z)
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS_OUT)/adp.lef $(VIEWS_OUT)/adp.v $(VIEW_MODES:%=$(VIEWS_OUT)/adp_%.sdc) \
              $(VIEW_CORNERS:%=$(VIEWS_OUT)/adp_%.lib) $(VIEW_CORNERS:%=$(VIEWS_OUT)/adp_%.spef)
VIEW_INPUTS := $(FLOW_OUT)/6_final.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc
export VIEWS_OUT

views: $(VIEW_FILES) $(FLOW_OUT)/6_final.gds

$(VIEWS_OUT)/sdc/func.sdc: constraints/func.sdc constraints/common.sdc constraints/shift.sdc
	mkdir -p $(@D)
	for file in $^; do sed -e '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

# Release 1.0's models keep the timer's default for inputs of a gate on one net, as released
$(VIEWS_OUT)/adp_%.lib $(VIEWS_OUT)/adp_%.spef &: $(VIEW_INPUTS) $(VIEWS_OUT)/sdc/func.sdc
	@$(RUN) $(VIEWS_OUT)/adp_$*.log env VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_SDC=$(VIEWS_OUT)/sdc/func.sdc \
	    VIEW_INPUTS_ALONE=0 $(LAYOUT) flow/views.tcl

$(VIEWS_OUT)/adp_shift.sdc: $(VIEW_INPUTS)
	@$(RUN) $(VIEWS_OUT)/adp_shift.log env VIEW_MODE=shift $(LAYOUT) flow/views.tcl

$(VIEWS_OUT)/adp_func.sdc $(VIEWS_OUT)/adp_raw.lef $(VIEWS_OUT)/adp.v &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_OUT)
	@$(RUN) $(VIEWS_OUT)/adp_func.log env VIEW_MODE=func $(LAYOUT) flow/views.tcl

$(VIEWS_OUT)/adp.lef: $(VIEWS_OUT)/adp_raw.lef scripts/lef_abstract.py
	$(PYTHON) scripts/lef_abstract.py $< $@

# Hand-off views committed in views/ (the current layout's, the ECO's) and views/release-1.0: the LEF
# abstract, Liberty at each corner and the SDC of each mode, and for the current layout also the Liberty of
# the test modes at each corner. The netlist, SPEF and GDS stay in the build. Sign-off's rebuilt check
# compares them with a fresh build.
HANDOFF_NAMES := adp.lef $(VIEW_CORNERS:%=adp_%.lib) $(VIEW_MODES:%=adp_%.sdc)
ECO_HANDOFF_NAMES := $(HANDOFF_NAMES) adp_capture.sdc adp_capture_masks.txt \
                     $(foreach mode,shift capture,$(VIEW_CORNERS:%=adp_$(mode)_%.lib))

handoff: $(ECO_HANDOFF_NAMES:%=views/%) $(HANDOFF_NAMES:%=views/release-1.0/%) views/adp_moved_arcs.txt

views/release-1.0/%: $(VIEWS_OUT)/%
	cp $< $@

views/%: $(ECO_VIEWS)/%
	cp $< $@

# Sign-off: everything from the RTL to GDS and views, the sign-off run in full, then every check of the
# project's own (targets check-*), the equivalence of the placed netlist and the tests of the checks. Each
# part runs even if one before failed.
CHECK_TARGETS = $(sort $(shell sed -n 's/^\(check-[A-Za-z0-9_-]*\):.*/\1/p' $(MAKEFILE_LIST)))
.PHONY: $(CHECK_TARGETS)
SIGNOFF_CORES := 8
SIGNOFF_FLAGS ?=

# Every configuration, in two lanes side by side, each of them one sign-off run at a time with the thread
# counts above and in tools/: release 1.0 then the flush ECO on its routed layout (releases 1.1 to 1.2.1), and
# the denser derivative then the speed grade. The patched RTL's netlist and its equivalence reference, which
# both lanes read, are built first, alone. Each lane writes its own log in build/signoff-lanes; make signoff
# prints both when they have ended and fails when either lane failed. Every recipe line that calls make holds
# nothing else that does work, so that make -n signoff only prints.
SIGNOFF_LANES := build/signoff-lanes
SIGNOFF_CONFIGS := adp adp_eco adp_dense adp_fast
.PHONY: adp-signoff signoff-lane-release signoff-lane-variants $(SIGNOFF_CONFIGS:%=signoff-run-%)

signoff:
	$(MAKE) --no-print-directory $(ECO_OUT)/equiv/in/ref.v $(ECO_OUT)/equiv/job.yaml
	mkdir -p $(SIGNOFF_LANES); status=0; failed=; \
	$(MAKE) --no-print-directory signoff-lane-release > $(SIGNOFF_LANES)/release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-lane-variants > $(SIGNOFF_LANES)/variants.log 2>&1 & variants=$$!; \
	wait $$release || { status=1; failed="$$failed release"; }; \
	wait $$variants || { status=1; failed="$$failed variants"; }; \
	for lane in release variants; do echo "== lane $$lane ($(SIGNOFF_LANES)/$$lane.log)"; \
	    cat $(SIGNOFF_LANES)/$$lane.log; done; \
	for lane in $$failed; do echo "make signoff: lane $$lane failed"; done; \
	exit $$status

# Release 1.0, then the flush ECO on its layout
signoff-lane-release:
	status=0; \
	$(MAKE) --no-print-directory adp-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# The denser derivative, then the speed grade
signoff-lane-variants:
	status=0; \
	$(MAKE) --no-print-directory dense-signoff || status=1; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	exit $$status

# One configuration's sign-off run
$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ECO_CHECK_TARGETS = $(sort $(shell sed -n 's/^\(eco-check-[A-Za-z0-9_-]*\):.*/\1/p' $(MAKEFILE_LIST)))
.PHONY: $(ECO_CHECK_TARGETS)

adp-signoff: $(FLOW_OUT)/6_final.gds views
	status=0; failed=; $(MAKE) --no-print-directory signoff-run-adp || status=1; \
	for target in $(CHECK_TARGETS) equiv test-checks; do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; done; \
	$(call FAILED_CHECKS,release 1.0); \
	exit $$status

eco-signoff: $(ECO_FLOW)/6_final.gds eco-views
	status=0; failed=; $(MAKE) --no-print-directory signoff-run-adp_eco || status=1; \
	for target in $(ECO_CHECK_TARGETS) eco-equiv eco-test-model; do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; done; \
	$(call FAILED_CHECKS,the current layout); \
	exit $$status

# Own checks that failed, each with its row in signoff/pending or without one
FAILED_CHECKS = for target in $$failed; do \
	    if grep -q "^$$target[[:space:]]" signoff/pending 2>/dev/null; then echo "$(1): $$target failed, open in signoff/pending"; \
	    else echo "$(1): $$target failed, not in signoff/pending"; fi; done

# The patched model's own tests
eco-test-model: $(ECO_OUT)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py

# Checks
early: $(FLOW_OUT)/3_3_place.odb
	signoff run signoff/adp.toml --early $(FLOW_OUT)/3_3_place.def

check-floorplan: $(FLOW_OUT)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --lef "$(KIT_LEFS)" \
	    --floorplan $(FLOW_OUT)/2_3_pdn.def --placed $(FLOW_OUT)/3_3_place.def

# Clock tree of the routed layout with its SS parasitics; make clock-cts reads the clock stage's layout
# with estimated wires
check-clock: $(FLOW_OUT)/6_final.odb $(VIEWS_OUT)/adp_ss.spef
	CLOCK_DEF=$(FLOW_OUT)/6_final.def CLOCK_SPEF=$(VIEWS_OUT)/adp_ss.spef openroad -no_init -exit scripts/clock_report.tcl

clock-cts: $(FLOW_OUT)/4_cts.odb
	CLOCK_DEF=$(FLOW_OUT)/4_cts.def openroad -no_init -exit scripts/clock_report.tcl

# The project's own checks of the routed macro and its views (scripts/checks/README.rst)
CHECKS = $(PYTHON) scripts/checks

check-scan: $(VIEWS_OUT)/adp.v
	$(CHECKS)/scan_shift.py --simulator '$(CHECK_SIMULATE)' --netlist $<

check-reset: $(VIEWS_OUT)/adp.v
	$(CHECKS)/reset_x.py --simulator '$(CHECK_SIMULATE)' --netlist $<

check-flat: $(VIEW_FILES)
	$(CHECKS)/flat_pair.py --netlist $(VIEWS_OUT)/adp.v --lef $(VIEWS_OUT)/adp.lef \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(shell echo $(corner) | tr a-z A-Z) $(VIEWS_OUT)/adp_$(corner).spef $(VIEWS_OUT)/adp_$(corner).lib)

# The bench's runs with the checks inside the design bound in, which sign-off's bench may not hold
check-inside:
	$(CHECKS)/bench_inside.py --simulator '$(CHECK_SIMULATE)'

check-slvt: $(VIEWS_OUT)/adp.v
	$(CHECKS)/slvt_share.py $<

check-pins: $(VIEWS_OUT)/adp.lef
	$(CHECKS)/lef_pins.py $<

check-obstruction: $(VIEWS_OUT)/adp.lef $(FLOW_OUT)/6_final.gds
	$(CHECKS)/m7_reserve.py $< --gds $(FLOW_OUT)/6_final.gds

# Worst slack by path class at SS and FF, both modes, and the hold buffers by unit
check-paths: $(VIEWS_OUT)/adp.v $(VIEWS_OUT)/adp_ss.spef $(VIEWS_OUT)/adp_ff.spef constraints/func.sdc constraints/shift.sdc
	$(CHECKS)/path_classes.py --netlist $(VIEWS_OUT)/adp.v --spef-ss $(VIEWS_OUT)/adp_ss.spef \
	    --spef-ff $(VIEWS_OUT)/adp_ff.spef --func-sdc constraints/func.sdc --shift-sdc constraints/shift.sdc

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

# Release 1.1: the flush ECO on release 1.0's routed, filled layout. eco/flush.patch changes a copy of
# the RTL, model and testbench in build/eco/src; the changed RTL is synthesized, the ECO's netlist repeats
# the released scan chains, and the ECO stage brings it into the layout. Release 1.0 stays in build/flow.

.PHONY: eco-source eco-patch eco-synth eco-layout eco-views eco-signoff eco-equiv eco-test-model eco-capture-masks
eco-source: $(ECO_OUT)/design.json

$(ECO_OUT)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE) scripts/eco_design.py

# The copy, patched, with its vectors made again by the patched generator
$(ECO_OUT)/design.json: $(ECO_OUT)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(DESIGN_JSON) $(ECO_SRC)/
	cp -r tests/test_model.py tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	rm -rf $(ECO_SRC)/tb/vectors
	@$(RUN) $(ECO_OUT)/vectors.log bash -c 'cd $(ECO_SRC) && $(PYTHON) tb/gen_vectors.py'
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) > $@

# After editing the copy: the last patch written again from it, against the released files with the patches
# before it applied
eco-patch:
	bash scripts/eco_patch.sh $(ECO_SRC) $(lastword $(ECO_PATCHES)) $(filter-out $(lastword $(ECO_PATCHES)),$(ECO_PATCHES))

eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/1_synth.stamp: FORCE | $(ECO_OUT)/design.json
	@mkdir -p $(ECO_FLOW)
	@$(STAMP) $@ $(ECO_OUT)/design.json $(ECO_FILES) tools/synth.tcl $(FLOW_COMMON) --value "$(DESIGN_TOP)"

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.stamp
	@$(RUN) $(ECO_FLOW)/1_synth.log env FLOW_OUT=$(ECO_FLOW) DESIGN_FILES="$(ECO_FILES)" $(SYNTHESIZE)
	$(PYTHON) scripts/unit_cells.py $@ --slvt-max 35 | tee $(ECO_FLOW)/1_synth_units.txt

# The released chains, the ECO's netlist with them, and the ECO stage on the released layout
$(ECO_FLOW)/5_3_chains.stamp: FORCE | $(FLOW_OUT)/6_final.odb $(ECO_FLOW)/1_synth.v
	@$(STAMP) $@ $(FLOW_OUT)/6_final.odb flow/eco_chains.tcl $(FLOW_COMMON)

$(ECO_FLOW)/5_3_chains.txt: $(ECO_FLOW)/5_3_chains.stamp
	@$(RUN) $(ECO_FLOW)/5_3_chains.log env FLOW_OUT=$(ECO_FLOW) ECO_START=$(FLOW_OUT)/6_final.odb ECO_CHAINS=$@ \
	    $(LAYOUT) flow/eco_chains.tcl

$(ECO_FLOW)/5_3_netlist.stamp: FORCE | $(ECO_FLOW)/5_3_chains.txt
	@$(STAMP) $@ $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/5_3_chains.txt flow/eco_netlist.tcl $(FLOW_COMMON)

$(ECO_FLOW)/5_3_netlist.v: $(ECO_FLOW)/5_3_netlist.stamp
	@$(RUN) $(ECO_FLOW)/5_3_netlist.log env FLOW_OUT=$(ECO_FLOW) ECO_SYNTH=$(ECO_FLOW)/1_synth.v \
	    ECO_CHAINS=$(ECO_FLOW)/5_3_chains.txt ECO_NETLIST=$@ $(LAYOUT) flow/eco_netlist.tcl

eco-layout: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/5_3_eco.stamp: FORCE | $(ECO_FLOW)/5_3_netlist.v
	@$(STAMP) $@ $(FLOW_OUT)/6_final.odb $(ECO_FLOW)/5_3_netlist.v flow/eco_function.tcl $(ECO_HOOKS) $(FLOW_COMMON)

$(ECO_FLOW)/5_3_eco.odb: $(ECO_FLOW)/5_3_eco.stamp
	@$(RUN) $(ECO_FLOW)/5_3_eco.log env FLOW_OUT=$(ECO_FLOW) ECO_START=$(FLOW_OUT)/6_final.odb \
	    ECO_NETLIST=$(ECO_FLOW)/5_3_netlist.v ECO_HOOKS=$(ECO_HOOKS) $(LAYOUT) flow/eco_function.tcl

$(ECO_FLOW)/6_final.stamp: FORCE | $(ECO_FLOW)/5_3_eco.odb
	@$(STAMP) $@ $(ECO_FLOW)/5_3_eco.odb flow/finish.tcl $(FLOW_COMMON)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.stamp
	@$(RUN) $(ECO_FLOW)/6_final.log env FLOW_OUT=$(ECO_FLOW) $(LAYOUT) flow/finish.tcl

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb scripts/def2gds.py
	@$(RUN) $(ECO_FLOW)/6_final_gds.log $(PYTHON) scripts/def2gds.py --def $(ECO_FLOW)/6_final.def \
	    --tech $(KIT_LAYOUT_TECH) --lef $(KIT_LEFS) --cells $(KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# The ECO's views, made as release 1.0's are, and from release 1.2 the models and SDC of the test modes:
# shift with scan_en timed (SHIFT_TCL_VARS) and capture. Each model of a corner reads the SPEF that the
# functional model's session extracted, so that the three modes rest on the same parasitics. Every model of
# the current layout times the inputs of a gate that share a net one by one (VIEW_INPUTS_ALONE), as sign-off
# does: the test modes' from release 1.2, the functional ones from release 1.2.1. Release 1.0's views keep
# the timer's default.
ECO_VIEW_MODES := func shift capture
SHIFT_TCL_VARS := scan_en_timed 1
ECO_MODE_MODELS := $(foreach mode,shift capture,$(VIEW_CORNERS:%=$(ECO_VIEWS)/adp_$(mode)_%.lib))
ECO_VIEW_FILES := $(subst $(VIEWS_OUT)/,$(ECO_VIEWS)/,$(VIEW_FILES)) $(ECO_VIEWS)/adp_capture.sdc $(ECO_MODE_MODELS) \
                  $(ECO_VIEWS)/adp_capture_masks.txt
ECO_VIEW_INPUTS := $(ECO_FLOW)/6_final.odb flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc constraints/capture.sdc
ECO_VIEW_SDC := $(ECO_VIEWS)/sdc

eco-views: $(ECO_VIEW_FILES) $(ECO_FLOW)/6_final.gds

# The constraints without set_driving_cell, for the models
$(ECO_VIEW_SDC)/func.sdc: constraints/func.sdc constraints/common.sdc constraints/shift.sdc constraints/capture.sdc
	mkdir -p $(@D)
	for file in $^; do sed -e '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

MODE_MODEL = env FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) VIEW_CORNER=$$(echo $* | tr a-z A-Z) \
             VIEW_INPUTS_ALONE=1 VIEW_HOOKS=$(VIEW_HOOKS)

$(ECO_VIEWS)/adp_%.lib $(ECO_VIEWS)/adp_%.spef &: $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	@$(RUN) $(ECO_VIEWS)/adp_$*.log $(MODE_MODEL) VIEW_SDC=$(ECO_VIEW_SDC)/func.sdc $(LAYOUT) flow/views.tcl

$(ECO_VIEWS)/adp_shift_%.lib: $(ECO_VIEWS)/adp_%.spef $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	@$(RUN) $(ECO_VIEWS)/adp_shift_$*.log $(MODE_MODEL) VIEW_NAME=adp_shift_$* VIEW_SDC=$(ECO_VIEW_SDC)/shift.sdc \
	    VIEW_SPEF=$< VIEW_TCL_VARS="$(SHIFT_TCL_VARS)" $(LAYOUT) flow/views.tcl

$(ECO_VIEWS)/adp_capture_%.lib: $(ECO_VIEWS)/adp_%.spef $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	@$(RUN) $(ECO_VIEWS)/adp_capture_$*.log $(MODE_MODEL) VIEW_NAME=adp_capture_$* \
	    VIEW_SDC=$(ECO_VIEW_SDC)/capture.sdc VIEW_SPEF=$< $(LAYOUT) flow/views.tcl

$(ECO_VIEWS)/adp_shift.sdc: $(ECO_VIEW_INPUTS)
	mkdir -p $(ECO_VIEWS)
	@$(RUN) $(ECO_VIEWS)/adp_shift.log env FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) VIEW_MODE=shift \
	    VIEW_TCL_VARS="$(SHIFT_TCL_VARS)" $(LAYOUT) flow/views.tcl

$(ECO_VIEWS)/adp_capture.sdc: $(ECO_VIEW_INPUTS)
	mkdir -p $(ECO_VIEWS)
	@$(RUN) $(ECO_VIEWS)/adp_capture_sdc.log env FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) VIEW_MODE=capture \
	    $(LAYOUT) flow/views.tcl

$(ECO_VIEWS)/adp_func.sdc $(ECO_VIEWS)/adp_raw.lef $(ECO_VIEWS)/adp.v &: $(ECO_VIEW_INPUTS)
	mkdir -p $(ECO_VIEWS)
	@$(RUN) $(ECO_VIEWS)/adp_func.log env FLOW_OUT=$(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) VIEW_MODE=func \
	    $(LAYOUT) flow/views.tcl

# The capture points that can take the memories' read data, which the top's patterns must mask
eco-capture-masks: $(ECO_VIEWS)/adp_capture_masks.txt

$(ECO_VIEWS)/adp_capture_masks.txt: $(ECO_VIEWS)/adp.v scripts/checks/capture_masks.py scripts/checks/netlist.py flow/settings.tcl
	$(CHECKS)/capture_masks.py --netlist $< --out $@

# Capture cycles of the routed netlist with the memories' read data unknown, against the capture masks
eco-check-capture: $(ECO_VIEWS)/adp.v $(ECO_VIEWS)/adp_capture_masks.txt
	$(CHECKS)/capture_sim.py --simulator '$(CHECK_SIMULATE)' --netlist $< --masks $(ECO_VIEWS)/adp_capture_masks.txt \
	    --work $(ECO_CHECKS_OUT)/capture_sim

$(ECO_VIEWS)/adp.lef: $(ECO_VIEWS)/adp_raw.lef scripts/lef_abstract.py
	$(PYTHON) scripts/lef_abstract.py $< $@

# Equivalence of the ECO's routed netlist with the changed RTL
ECO_EQUIV := $(ECO_OUT)/equiv

$(ECO_EQUIV)/in/net.v: $(ECO_FLOW)/5_3_eco.odb
	mkdir -p $(@D)
	@$(RUN) $(ECO_EQUIV)/netlist.log env NETLIST_DB=$(ECO_FLOW)/5_3_eco.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl

$(ECO_EQUIV)/in/ref.v: $(ECO_FLOW)/1_synth.v
	mkdir -p $(@D)
	@$(RUN) $(ECO_EQUIV)/ref.log $(EQUIV_REFERENCE) --findings $(ECO_EQUIV)/ref.findings -o $@ $(ECO_FILES)
	rm -rf $(@D)/stages && cp -r $(ECO_FLOW)/1_synth_stages $(@D)/stages

$(ECO_EQUIV)/job.yaml: $(EQUIV_JOB) $(ECO_FLOW)/1_synth.stamp
	mkdir -p $(@D)
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(foreach lib,$(KIT_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $< > $@

eco-equiv: $(ECO_EQUIV)/in/net.v $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/job.yaml
	cd "$$(readlink -f $(ECO_EQUIV))" && $(EQUIV_CHECK) job.yaml

# The project's own checks on the ECO's layout, and the chain-port arcs of its models against release 1.0's
ECO_CHECKS_OUT := $(ECO_OUT)/checks

eco-check-scan: $(ECO_VIEWS)/adp.v
	$(CHECKS)/scan_shift.py --simulator '$(CHECK_SIMULATE)' --netlist $< --work $(ECO_CHECKS_OUT)/scan_shift

# From release 1.5 each reset asserts through its synchronizer (Foshan-ADP interface, Resets)
RESET_EDGES := --clk-edge 3 --pclk-edge 2

eco-check-reset: $(ECO_VIEWS)/adp.v
	$(CHECKS)/reset_x.py --simulator '$(CHECK_SIMULATE)' --netlist $< $(RESET_EDGES) --work $(ECO_CHECKS_OUT)/reset_x

eco-check-flat: $(ECO_VIEW_FILES)
	$(CHECKS)/flat_pair.py --netlist $(ECO_VIEWS)/adp.v --lef $(ECO_VIEWS)/adp.lef --work $(ECO_CHECKS_OUT)/flat_pair \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(shell echo $(corner) | tr a-z A-Z) $(ECO_VIEWS)/adp_$(corner).spef $(ECO_VIEWS)/adp_$(corner).lib)

eco-check-clock: $(ECO_FLOW)/6_final.odb $(ECO_VIEWS)/adp_ss.spef
	CLOCK_DEF=$(ECO_FLOW)/6_final.def CLOCK_SPEF=$(ECO_VIEWS)/adp_ss.spef openroad -no_init -exit scripts/clock_report.tcl

eco-check-inside: $(ECO_OUT)/design.json
	$(CHECKS)/bench_inside.py --simulator '$(CHECK_SIMULATE)' --design $(ECO_OUT)/design.json \
	    --work $(ECO_CHECKS_OUT)/bench_inside

eco-check-slvt: $(ECO_VIEWS)/adp.v
	$(CHECKS)/slvt_share.py $<

eco-check-pins: $(ECO_VIEWS)/adp.lef
	$(CHECKS)/lef_pins.py $<

eco-check-obstruction: $(ECO_VIEWS)/adp.lef $(ECO_FLOW)/6_final.gds
	$(CHECKS)/m7_reserve.py $< --gds $(ECO_FLOW)/6_final.gds

# From release 1.2 the shift mode times scan_en (SHIFT_TCL_VARS) and the capture mode is timed too
eco-check-paths: $(ECO_VIEWS)/adp.v $(ECO_VIEWS)/adp_ss.spef $(ECO_VIEWS)/adp_ff.spef constraints/func.sdc \
                 constraints/shift.sdc constraints/capture.sdc
	$(CHECKS)/path_classes.py --netlist $(ECO_VIEWS)/adp.v --spef-ss $(ECO_VIEWS)/adp_ss.spef \
	    --spef-ff $(ECO_VIEWS)/adp_ff.spef --shift-vars "$(SHIFT_TCL_VARS)" --capture-sdc constraints/capture.sdc \
	    --work $(ECO_CHECKS_OUT)/path_classes

# Each mode's Liberty models against flat timing of the routed netlist, on the mode's port paths
MODEL_PORTS = $(CHECKS)/model_ports.py --netlist $(ECO_VIEWS)/adp.v $(foreach corner,$(VIEW_CORNERS),--corner \
              $(shell echo $(corner) | tr a-z A-Z) $(ECO_VIEWS)/adp_$(corner).spef $(ECO_VIEWS)/adp_$(1)$(corner).lib)
APB_PINS := 'apb_paddr[7:2]' apb_psel apb_penable apb_pwrite 'apb_pwdata[15:0]' 'apb_prdata*' apb_pready apb_pslverr

eco-check-models-func: $(ECO_VIEW_FILES)
	$(call MODEL_PORTS,) --mode func --work $(ECO_CHECKS_OUT)/model_ports/func \
	    --expect 'est_*' 'pred_*' $(APB_PINS)

eco-check-models-shift: $(ECO_VIEW_FILES)
	$(call MODEL_PORTS,shift_) --mode shift --vars "$(SHIFT_TCL_VARS)" --work $(ECO_CHECKS_OUT)/model_ports/shift \
	    --expect 'scan_in*' 'scan_out*' scan_en

eco-check-models-capture: $(ECO_VIEW_FILES)
	$(call MODEL_PORTS,capture_) --mode capture --work $(ECO_CHECKS_OUT)/model_ports/capture \
	    --expect rst_n apb_presetn $(APB_PINS) 'est_*' 'pred_*' 'scan_in*' 'scan_out*'

# The LEF abstract stays as released, byte for byte, and no chain-port arc of the functional models moves by more
# than ECO_CHAIN_ARC_PS against release 1.0's, nor against release 1.1's, which are kept in views/release-1.1 as
# released (the files of its release commit, by their SHA-256). No pin's capacitance moves by more than 1 fF
# against release 1.1's, which changes the specification's input driver by well under a picosecond. Every other
# arc that moved goes into a table at the specification's driver and load, read from constraints/common.sdc,
# which make handoff commits as views/adp_moved_arcs.txt and which must equal the committed one. An arc off the
# chain ports that only one release's models hold, such as those of the reset pins, which release 1.5 samples
# at a D pin, stands in the table as added or removed.
RELEASE_1_1_VIEWS := views/release-1.1
RELEASE_1_1_SHA256 := 343d7f972a2f136e196ab579ee0884fb723a0a4d67441695600e8b4006b6c388 adp_ss.lib \
                      1edd1ca742b3dec4540253f530fed8586db94df443158d06aed9df6f41a56baf adp_tt.lib \
                      a95e1eee2720dd13d0e58c6d3f3d0011597469951a2b1c85005e67b72eefa9f5 adp_ff.lib
RELEASE_1_1_PIN_FF := 1.0
SPEC_DRIVER := $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*\[all_inputs\]$$/\1/p' constraints/common.sdc)
SPEC_LOAD_FF := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' constraints/common.sdc)
KIT_DRIVER_LIBS = $(filter %INVBUF_LVT_$(1)_nldm_220122.lib.gz,$(shell echo 'source flow/settings.tcl; puts [kit_libs $(1)]' | tclsh))
MOVED_ARCS := $(ECO_CHECKS_OUT)/adp_moved_arcs.txt

$(MOVED_ARCS): $(VIEW_CORNERS:%=$(ECO_VIEWS)/adp_%.lib) $(VIEW_CORNERS:%=$(RELEASE_1_1_VIEWS)/adp_%.lib) \
               scripts/checks/lib_compare.py constraints/common.sdc \
               $(foreach corner,$(VIEW_CORNERS),$(call KIT_DRIVER_LIBS,$(call UPPER,$(corner))))
	@test -n "$(SPEC_DRIVER)" -a -n "$(SPEC_LOAD_FF)" || \
	    { echo "constraints/common.sdc: no set_driving_cell or set_load on every input or output"; exit 1; }
	mkdir -p $(@D)
	$(CHECKS)/lib_compare.py --max-ps $(ECO_CHAIN_ARC_PS) --max-ff $(RELEASE_1_1_PIN_FF) --ports 'est_*' 'pred_*' \
	    --table $@ --old-name 'release 1.1' --driver $(SPEC_DRIVER) --load-ff $(SPEC_LOAD_FF) --one-side-listed \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(call UPPER,$(corner)) $(RELEASE_1_1_VIEWS)/adp_$(corner).lib \
	    $(ECO_VIEWS)/adp_$(corner).lib --driver-lib $(call UPPER,$(corner)) $(call KIT_DRIVER_LIBS,$(call UPPER,$(corner))))

views/adp_moved_arcs.txt: $(MOVED_ARCS)
	cp $< $@

eco-check-libs: $(ECO_VIEW_FILES) $(VIEW_FILES) $(MOVED_ARCS)
	cmp $(VIEWS_OUT)/adp.lef $(ECO_VIEWS)/adp.lef
	$(CHECKS)/lib_compare.py --max-ps $(ECO_CHAIN_ARC_PS) \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(call UPPER,$(corner)) $(VIEWS_OUT)/adp_$(corner).lib $(ECO_VIEWS)/adp_$(corner).lib)
	cd $(RELEASE_1_1_VIEWS) && printf '%s  %s\n' $(RELEASE_1_1_SHA256) | sha256sum --check --strict
	cmp views/adp_moved_arcs.txt $(MOVED_ARCS) || { echo "views/adp_moved_arcs.txt differs from $(MOVED_ARCS): make handoff"; exit 1; }

# Study, not a check: the current layout's models of every mode rebuilt on sign-off's parasitics and compared
# with the committed ones, for the derate and margins that the integration notes give the top (Timing
# models). SIGNOFF_SPEF names the SPEF of a sign-off timing run of signoff/adp_eco.toml; for the derivative's
# study (make dense-extraction-study), of signoff/adp_dense.toml.
ECO_SIGNOFF_VIEWS := $(ECO_OUT)/views-signoff-spef
ECO_STUDY_MODELS := $(foreach mode,func shift capture,$(VIEW_CORNERS:%=$(ECO_SIGNOFF_VIEWS)/adp_$(mode)_%.lib))
STUDY_MODEL = @test -f "$(SIGNOFF_SPEF)" || { echo "SIGNOFF_SPEF: no such file: '$(SIGNOFF_SPEF)'"; exit 1; }; \
              mkdir -p $(@D); $(RUN) $(@D)/$(basename $(@F)).log $(or $(1),$(MODE_MODEL)) VIEWS_OUT=$(@D) \
              VIEW_SPEF=$(SIGNOFF_SPEF)

$(ECO_SIGNOFF_VIEWS)/adp_func_%.lib: $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	$(call STUDY_MODEL) VIEW_NAME=adp_func_$* VIEW_SDC=$(ECO_VIEW_SDC)/func.sdc $(LAYOUT) flow/views.tcl

$(ECO_SIGNOFF_VIEWS)/adp_shift_%.lib: $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	$(call STUDY_MODEL) VIEW_NAME=adp_shift_$* VIEW_SDC=$(ECO_VIEW_SDC)/shift.sdc VIEW_TCL_VARS="$(SHIFT_TCL_VARS)" \
	    $(LAYOUT) flow/views.tcl

$(ECO_SIGNOFF_VIEWS)/adp_capture_%.lib: $(ECO_VIEW_INPUTS) $(VIEW_HOOKS) $(ECO_VIEW_SDC)/func.sdc
	$(call STUDY_MODEL) VIEW_NAME=adp_capture_$* VIEW_SDC=$(ECO_VIEW_SDC)/capture.sdc $(LAYOUT) flow/views.tcl

.PHONY: eco-extraction-study
eco-extraction-study: $(ECO_VIEW_FILES) $(ECO_STUDY_MODELS)
	$(PYTHON) scripts/model_ratios.py --driver $(SPEC_DRIVER) --load-ff $(SPEC_LOAD_FF) \
	    --out $(ECO_SIGNOFF_VIEWS)/model_ratios.txt \
	    $(foreach corner,$(VIEW_CORNERS),--driver-lib $(call UPPER,$(corner)) $(call KIT_DRIVER_LIBS,$(call UPPER,$(corner))) \
	    --pair func $(call UPPER,$(corner)) $(ECO_VIEWS)/adp_$(corner).lib $(ECO_SIGNOFF_VIEWS)/adp_func_$(corner).lib \
	    $(foreach mode,shift capture,--pair $(mode) $(call UPPER,$(corner)) $(ECO_VIEWS)/adp_$(mode)_$(corner).lib \
	    $(ECO_SIGNOFF_VIEWS)/adp_$(mode)_$(corner).lib))

# Study, not a check: the clk periods at which a held word of the configuration transfer or the status return can
# change as it is taken, on the current RTL's two sides (doc/integration.rst, Resets and synchronizers)
.PHONY: cfg-ratio-study
cfg-ratio-study: $(ECO_OUT)/design.json
	$(PYTHON) scripts/cfg_ratio_study.py --simulator '$(STUDY_SIMULATE)' --jobs $(STUDY_JOBS) \
	    --rtl $(ECO_SRC)/rtl --out build/studies/cfg_ratio

# The checks fail on bad inputs
test-checks:
	$(PYTHON) tests/test_checks.py

clean:
	rm -rf $(FLOW_OUT)/[0-9]_* $(EQUIV_DIR) $(VIEWS_OUT)

# Every landing: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Variants laid out anew from the floorplan on, each with the settings of flow/variant_NAME.tcl that differ
# from the released macro's, in build/NAME, with the targets NAME-*. Releases 1.0 and 1.1 stay as they are.
# - dense, release 1.3: the patched RTL's netlist (the one that release 1.1's ECO takes) in a smaller outline
# - fast, release 1.4: the patched RTL synthesized anew at the speed grade's period, in the released outline
VARIANTS := dense fast
dense_NETLIST := $(ECO_FLOW)/1_synth.v
dense_DESIGN := $(ECO_OUT)/design.json
dense_MARK := make dense-views (flow/views.tcl), denser derivative, release 1.5, 138.24 x 207.36 um
fast_NETLIST := build/fast/flow/1_synth.v
fast_DESIGN := build/fast/design.json
VARIANT_CHECKS := floorplan clock scan reset flat inside slvt pins obstruction paths models-func models-shift \
                  models-capture capture
fast_EXTRA_CHECKS := fast-check-lef
fast_MARK := make fast-views (flow/views.tcl), faster speed grade, release 1.5, 833 ps, 158.976 x 238.41 um

# The speed grade's design description: the patched copy's, with clk at the speed grade's period, at which the
# bench and the workload for power run
FAST_PERIOD_NS := $(shell sed -n 's/^set clk_period_ps \([0-9]*\)$$/\1/p' flow/variant_fast.tcl | awk '{print $$1 / 1000}')

build/fast/design.json: $(ECO_OUT)/design.json scripts/eco_design.py flow/variant_fast.tcl
	@test -n "$(FAST_PERIOD_NS)" || { echo "flow/variant_fast.tcl: no clk_period_ps"; exit 1; }
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) --clock clk=$(FAST_PERIOD_NS) > $@

# The speed grade's own synthesis of the patched RTL
fast-synth: $(fast_NETLIST)

build/fast/flow/1_synth.stamp: FORCE | $(ECO_OUT)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_OUT)/design.json $(ECO_FILES) tools/synth.tcl $(FLOW_COMMON) flow/variant_fast.tcl --value "$(DESIGN_TOP)"

build/fast/flow/1_synth.v: build/fast/flow/1_synth.stamp
	@$(RUN) $(@D)/1_synth.log env FLOW_OUT=$(@D) FLOW_VARIANT=fast DESIGN_FILES="$(ECO_FILES)" $(SYNTHESIZE)
	$(PYTHON) scripts/unit_cells.py $@ --slvt-max 35 | tee $(@D)/1_synth_units.txt

# A layout stage of variant $(1): $(2) is the stage, $(3) the database it starts from, $(4) the script
define variant_stage
build/$(1)/flow/$(2).stamp: FORCE | $(3)
	@mkdir -p build/$(1)/flow
	@$$(STAMP) $$@ $(3) flow/$(4).tcl $$($(1)_COMMON)

build/$(1)/flow/$(2).odb: build/$(1)/flow/$(2).stamp
	@$$(RUN) build/$(1)/flow/$(2).log $$($(1)_ENV) $$(LAYOUT) flow/$(4).tcl
endef

# Everything else of variant $(1): layout, GDS, picture, views, hand-off, sign-off, checks and equivalence
define variant_rules
$(1)_OUT := build/$(1)
$(1)_FLOW := build/$(1)/flow
$(1)_VIEWS := build/$(1)/views
$(1)_CHECKS_OUT := build/$(1)/checks
$(1)_SETTINGS := flow/variant_$(1).tcl
$(1)_COMMON = $$(FLOW_COMMON) flow/variant_$(1).tcl
$(1)_ENV := env FLOW_OUT=build/$(1)/flow FLOW_VARIANT=$(1) FLOW_NETLIST=$$($(1)_NETLIST)

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-picture $(1)-views \
        $(1)-handoff $(1)-signoff $(1)-early $(1)-equiv $(1)-capture-masks $(1)-extraction-study

$$(eval $$(call variant_stage,$(1),2_1_floorplan,$$($(1)_NETLIST),floorplan))
$$(eval $$(call variant_stage,$(1),2_2_scan_swap,build/$(1)/flow/2_1_floorplan.odb,scan_swap))
$$(eval $$(call variant_stage,$(1),2_3_pdn,build/$(1)/flow/2_2_scan_swap.odb,pdn))
$$(eval $$(call variant_stage,$(1),3_1_place_gp,build/$(1)/flow/2_3_pdn.odb,place))
$$(eval $$(call variant_stage,$(1),3_2_scan_stitch,build/$(1)/flow/3_1_place_gp.odb,scan_stitch))
$$(eval $$(call variant_stage,$(1),3_3_place,build/$(1)/flow/3_2_scan_stitch.odb,repair))
$$(eval $$(call variant_stage,$(1),4_cts,build/$(1)/flow/3_3_place.odb,cts))
$$(eval $$(call variant_stage,$(1),5_1_grt,build/$(1)/flow/4_cts.odb,global_route))
$$(eval $$(call variant_stage,$(1),5_2_route,build/$(1)/flow/5_1_grt.odb,route))
$$(eval $$(call variant_stage,$(1),5_3_eco,build/$(1)/flow/5_2_route.odb,eco))
$$(eval $$(call variant_stage,$(1),6_final,build/$(1)/flow/5_3_eco.odb,finish))

$(1)-floorplan: build/$(1)/flow/2_3_pdn.odb
$(1)-place: build/$(1)/flow/3_3_place.checked
$(1)-cts: build/$(1)/flow/4_cts.odb
$(1)-grt: build/$(1)/flow/5_1_grt.odb
$(1)-route: build/$(1)/flow/5_2_route.odb
$(1)-final: build/$(1)/flow/6_final.odb
$(1)-gds: build/$(1)/flow/6_final.gds

build/$(1)/flow/3_3_place.checked: build/$(1)/flow/3_3_place.odb flow/check_placed.tcl constraints/shift.sdc $$($(1)_COMMON)
	@$$(RUN) build/$(1)/flow/3_3_place_check.log $$($(1)_ENV) $$(LAYOUT) flow/check_placed.tcl
	touch $$@
build/$(1)/flow/4_cts.stamp: | build/$(1)/flow/3_3_place.checked

build/$(1)/flow/6_final.gds: build/$(1)/flow/6_final.odb scripts/def2gds.py
	@$$(RUN) build/$(1)/flow/6_final_gds.log $$(PYTHON) scripts/def2gds.py --def build/$(1)/flow/6_final.def \
	    --tech $$(KIT_LAYOUT_TECH) --lef $$(KIT_LEFS) --cells $$(KIT_GDS) --allow-empty '$$(GDS_ALLOW_EMPTY)' --out $$@

$(1)-picture: doc/layout-$(1).png

doc/layout-$(1).png: build/$(1)/flow/6_final.odb scripts/layout_image.tcl
	@$$(RUN) build/$(1)/flow/layout_image.log env QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$(1)/flow/6_final.def \
	    IMAGE_PNG=$$@ IMAGE_WIDTH=300 openroad -threads 1 -no_init -exit scripts/layout_image.tcl
	@size=$$$$(stat -c %s $$@); [ $$$$size -lt 204800 ] || { echo "$$@: $$$$size bytes, over 200 KB"; rm -f $$@; exit 1; }

$(1)-early: build/$(1)/flow/3_3_place.odb $$($(1)_DESIGN)
	signoff run signoff/adp_$(1).toml --early build/$(1)/flow/3_3_place.def

# Views, made as the current layout's are: every model times the inputs of a gate that share a net one by
# one, and each corner's models of the three modes read one SPEF
$(1)_VIEW_FILES := $$(subst $$(ECO_VIEWS)/,build/$(1)/views/,$$(ECO_VIEW_FILES))
$(1)_VIEW_INPUTS := build/$(1)/flow/6_final.odb flow/views.tcl $$($(1)_COMMON) constraints/shift.sdc constraints/capture.sdc
$(1)_VIEW_ENV = env FLOW_OUT=build/$(1)/flow FLOW_VARIANT=$(1) VIEWS_OUT=build/$(1)/views VIEW_MARK='$$($(1)_MARK)'
$(1)_MODEL = $$($(1)_VIEW_ENV) VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) VIEW_INPUTS_ALONE=1 VIEW_HOOKS=$$(VIEW_HOOKS)

$(1)-views: $$($(1)_VIEW_FILES) build/$(1)/flow/6_final.gds

build/$(1)/views/sdc/func.sdc: constraints/func.sdc constraints/common.sdc constraints/shift.sdc constraints/capture.sdc
	mkdir -p $$(@D)
	for file in $$^; do sed -e '/set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done

build/$(1)/views/adp_%.lib build/$(1)/views/adp_%.spef &: $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	@$$(RUN) build/$(1)/views/adp_$$*.log $$($(1)_MODEL) VIEW_SDC=build/$(1)/views/sdc/func.sdc $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp_shift_%.lib: build/$(1)/views/adp_%.spef $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	@$$(RUN) build/$(1)/views/adp_shift_$$*.log $$($(1)_MODEL) VIEW_NAME=adp_shift_$$* \
	    VIEW_SDC=build/$(1)/views/sdc/shift.sdc VIEW_SPEF=$$< VIEW_TCL_VARS="$$(SHIFT_TCL_VARS)" $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp_capture_%.lib: build/$(1)/views/adp_%.spef $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	@$$(RUN) build/$(1)/views/adp_capture_$$*.log $$($(1)_MODEL) VIEW_NAME=adp_capture_$$* \
	    VIEW_SDC=build/$(1)/views/sdc/capture.sdc VIEW_SPEF=$$< $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp_shift.sdc: $$($(1)_VIEW_INPUTS)
	mkdir -p build/$(1)/views
	@$$(RUN) build/$(1)/views/adp_shift.log $$($(1)_VIEW_ENV) VIEW_MODE=shift VIEW_TCL_VARS="$$(SHIFT_TCL_VARS)" \
	    $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp_capture.sdc: $$($(1)_VIEW_INPUTS)
	mkdir -p build/$(1)/views
	@$$(RUN) build/$(1)/views/adp_capture_sdc.log $$($(1)_VIEW_ENV) VIEW_MODE=capture $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp_func.sdc build/$(1)/views/adp_raw.lef build/$(1)/views/adp.v &: $$($(1)_VIEW_INPUTS)
	mkdir -p build/$(1)/views
	@$$(RUN) build/$(1)/views/adp_func.log $$($(1)_VIEW_ENV) VIEW_MODE=func $$(LAYOUT) flow/views.tcl

build/$(1)/views/adp.lef: build/$(1)/views/adp_raw.lef scripts/lef_abstract.py
	$$(PYTHON) scripts/lef_abstract.py $$< $$@

$(1)-capture-masks: build/$(1)/views/adp_capture_masks.txt

build/$(1)/views/adp_capture_masks.txt: build/$(1)/views/adp.v scripts/checks/capture_masks.py scripts/checks/netlist.py flow/settings.tcl
	$$(CHECKS)/capture_masks.py --netlist $$< --out $$@ --target 'make $(1)-capture-masks'

# Hand-off views, committed in views/NAME
$(1)-handoff: $$(ECO_HANDOFF_NAMES:%=views/$(1)/%)

views/$(1)/%: build/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

# Sign-off, then the variant's own checks and equivalence
$(1)_CHECK_TARGETS = $$(VARIANT_CHECKS:%=$(1)-check-%) $$($(1)_EXTRA_CHECKS)
.PHONY: $$($(1)_CHECK_TARGETS)

$(1)-signoff: build/$(1)/flow/6_final.gds $(1)-views $$($(1)_DESIGN)
	status=0; failed=; $$(MAKE) --no-print-directory signoff-run-adp_$(1) || status=1; \
	for target in $$($(1)_CHECK_TARGETS) $(1)-equiv; do \
	    $$(MAKE) --no-print-directory $$$$target || { status=1; failed="$$$$failed $$$$target"; }; done; \
	$$(call FAILED_CHECKS,variant $(1)); \
	exit $$$$status

# The own checks of the current layout, on the variant. FLOW_VARIANT gives the checks that read the flow's
# settings the variant's clock.
$(1)-check-floorplan: build/$(1)/flow/3_3_place.odb
	$$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/variant_$(1).tcl --lef "$$(KIT_LEFS)" \
	    --floorplan build/$(1)/flow/2_3_pdn.def --placed build/$(1)/flow/3_3_place.def

$(1)-check-clock: build/$(1)/flow/6_final.odb build/$(1)/views/adp_ss.spef
	CLOCK_DEF=build/$(1)/flow/6_final.def CLOCK_SPEF=build/$(1)/views/adp_ss.spef FLOW_VARIANT=$(1) \
	    openroad -no_init -exit scripts/clock_report.tcl

$(1)-check-scan: build/$(1)/views/adp.v
	$$(CHECKS)/scan_shift.py --simulator '$$(CHECK_SIMULATE)' --netlist $$< --work build/$(1)/checks/scan_shift

$(1)-check-reset: build/$(1)/views/adp.v
	$$(CHECKS)/reset_x.py --simulator '$$(CHECK_SIMULATE)' --netlist $$< $$(RESET_EDGES) --work build/$(1)/checks/reset_x

$(1)-check-flat: $$($(1)_VIEW_FILES)
	FLOW_VARIANT=$(1) $$(CHECKS)/flat_pair.py --netlist build/$(1)/views/adp.v --lef build/$(1)/views/adp.lef \
	    --work build/$(1)/checks/flat_pair $$(foreach corner,$$(VIEW_CORNERS),--corner $$(call UPPER,$$(corner)) \
	    build/$(1)/views/adp_$$(corner).spef build/$(1)/views/adp_$$(corner).lib)

$(1)-check-inside: $$($(1)_DESIGN)
	$$(CHECKS)/bench_inside.py --simulator '$$(CHECK_SIMULATE)' --design $$($(1)_DESIGN) \
	    --work build/$(1)/checks/bench_inside

$(1)-check-slvt: build/$(1)/views/adp.v
	$$(CHECKS)/slvt_share.py $$<

$(1)-check-pins: build/$(1)/views/adp.lef
	$$(CHECKS)/lef_pins.py $$<

$(1)-check-obstruction: build/$(1)/views/adp.lef build/$(1)/flow/6_final.gds
	$$(CHECKS)/m7_reserve.py $$< --gds build/$(1)/flow/6_final.gds

$(1)-check-paths: build/$(1)/views/adp.v build/$(1)/views/adp_ss.spef build/$(1)/views/adp_ff.spef constraints/func.sdc \
                  constraints/shift.sdc constraints/capture.sdc $$($(1)_SETTINGS)
	FLOW_VARIANT=$(1) $$(CHECKS)/path_classes.py --netlist build/$(1)/views/adp.v --spef-ss build/$(1)/views/adp_ss.spef \
	    --spef-ff build/$(1)/views/adp_ff.spef --shift-vars "$$(SHIFT_TCL_VARS)" --capture-sdc constraints/capture.sdc \
	    --work build/$(1)/checks/path_classes

$(1)_MODEL_PORTS = FLOW_VARIANT=$(1) $$(CHECKS)/model_ports.py --netlist build/$(1)/views/adp.v \
                   $$(foreach corner,$$(VIEW_CORNERS),--corner $$(call UPPER,$$(corner)) \
                   build/$(1)/views/adp_$$(corner).spef build/$(1)/views/adp_$$(1)$$(corner).lib)

$(1)-check-models-func: $$($(1)_VIEW_FILES)
	$$(call $(1)_MODEL_PORTS,) --mode func --work build/$(1)/checks/model_ports/func --expect 'est_*' 'pred_*' $$(APB_PINS)

$(1)-check-models-shift: $$($(1)_VIEW_FILES)
	$$(call $(1)_MODEL_PORTS,shift_) --mode shift --vars "$$(SHIFT_TCL_VARS)" --work build/$(1)/checks/model_ports/shift \
	    --expect 'scan_in*' 'scan_out*' scan_en

$(1)-check-models-capture: $$($(1)_VIEW_FILES)
	$$(call $(1)_MODEL_PORTS,capture_) --mode capture --work build/$(1)/checks/model_ports/capture \
	    --expect rst_n apb_presetn $$(APB_PINS) 'est_*' 'pred_*' 'scan_in*' 'scan_out*'

$(1)-check-capture: build/$(1)/views/adp.v build/$(1)/views/adp_capture_masks.txt
	$$(CHECKS)/capture_sim.py --simulator '$$(CHECK_SIMULATE)' --netlist $$< --masks build/$(1)/views/adp_capture_masks.txt \
	    --work build/$(1)/checks/capture_sim

# Equivalence of the placed netlist, scan stitched, with the patched RTL: the RTL's reference and the job are
# the current layout's, the hints those of the variant's synthesis
build/$(1)/equiv/in/net.v: build/$(1)/flow/3_3_place.odb
	mkdir -p $$(@D)
	@$$(RUN) build/$(1)/equiv/netlist.log env NETLIST_DB=build/$(1)/flow/3_3_place.odb NETLIST_OUT=$$@ $$(LAYOUT) flow/netlist.tcl

build/$(1)/equiv/in/ref.v: $$(ECO_EQUIV)/in/ref.v $$($(1)_NETLIST)
	mkdir -p $$(@D)
	cp $$<* $$(@D)/
	rm -rf $$(@D)/stages && cp -r $$(dir $$($(1)_NETLIST))1_synth_stages $$(@D)/stages

build/$(1)/equiv/job.yaml: $$(ECO_EQUIV)/job.yaml
	mkdir -p $$(@D)
	cp $$< $$@

$(1)-equiv: build/$(1)/equiv/in/net.v build/$(1)/equiv/in/ref.v build/$(1)/equiv/job.yaml
	cd "$$$$(readlink -f build/$(1)/equiv)" && $$(EQUIV_CHECK) job.yaml

# Study, not a check: the models on sign-off's parasitics, as the current layout's (eco-extraction-study)
$(1)_STUDY_MODELS := $$(foreach mode,func shift capture,$$(VIEW_CORNERS:%=build/$(1)/views-signoff-spef/adp_$$(mode)_%.lib))

build/$(1)/views-signoff-spef/adp_func_%.lib: $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	$$(call STUDY_MODEL,$$($(1)_MODEL)) VIEW_NAME=adp_func_$$* VIEW_SDC=build/$(1)/views/sdc/func.sdc $$(LAYOUT) flow/views.tcl

build/$(1)/views-signoff-spef/adp_shift_%.lib: $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	$$(call STUDY_MODEL,$$($(1)_MODEL)) VIEW_NAME=adp_shift_$$* VIEW_SDC=build/$(1)/views/sdc/shift.sdc \
	    VIEW_TCL_VARS="$$(SHIFT_TCL_VARS)" $$(LAYOUT) flow/views.tcl

build/$(1)/views-signoff-spef/adp_capture_%.lib: $$($(1)_VIEW_INPUTS) $$(VIEW_HOOKS) build/$(1)/views/sdc/func.sdc
	$$(call STUDY_MODEL,$$($(1)_MODEL)) VIEW_NAME=adp_capture_$$* VIEW_SDC=build/$(1)/views/sdc/capture.sdc $$(LAYOUT) flow/views.tcl

$(1)-extraction-study: $$($(1)_VIEW_FILES) $$($(1)_STUDY_MODELS)
	$$(PYTHON) scripts/model_ratios.py --driver $$(SPEC_DRIVER) --load-ff $$(SPEC_LOAD_FF) \
	    --out build/$(1)/views-signoff-spef/model_ratios.txt \
	    $$(foreach corner,$$(VIEW_CORNERS),--driver-lib $$(call UPPER,$$(corner)) $$(call KIT_DRIVER_LIBS,$$(call UPPER,$$(corner))) \
	    --pair func $$(call UPPER,$$(corner)) build/$(1)/views/adp_$$(corner).lib build/$(1)/views-signoff-spef/adp_func_$$(corner).lib \
	    $$(foreach mode,shift capture,--pair $$(mode) $$(call UPPER,$$(corner)) build/$(1)/views/adp_$$(mode)_$$(corner).lib \
	    build/$(1)/views-signoff-spef/adp_$$(mode)_$$(corner).lib))
endef

$(foreach variant,$(VARIANTS),$(eval $(call variant_rules,$(variant))))

# The speed grade's LEF abstract is release 1.2.1's, as committed, in outline, pins and M7 obstruction
fast-check-lef: $(fast_VIEWS)/adp.lef
	$(CHECKS)/lef_same.py views/adp.lef $<

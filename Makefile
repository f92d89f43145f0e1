# ==============================================================================
# Makefile
# Build flow and checks of ordos_eq
# ==============================================================================

DESIGN   := ordos_eq
BUILD    ?= build/flow
THREADS  := 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS    := yosys -q

export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_THREADS := $(THREADS)
export RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_LIB   := flow/lib/common.tcl
SETUP      := flow/$(DESIGN)/setup.tcl
FUNC_SDC   := constraints/$(DESIGN)_func.sdc
SIGNOFF    := signoff/$(DESIGN).toml

.PHONY: all synth floorplan global place cts grt route final gds views signoff check-floorplan early image ci ci-signoff ci-four-state ci-flow ci-early ci-floorplan clean FORCE

all: place

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a touch.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(RTL_FILES)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.inputs: $(RTL_FILES) flow/$(DESIGN)/synth.tcl $(SETUP) FORCE
	$(stamp)

$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/macros.tcl \
		flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/sram_registers.tcl flow/$(DESIGN)/power.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/global.inputs: $(BUILD)/2_floorplan.odb flow/$(DESIGN)/global_place.tcl flow/$(DESIGN)/scan.tcl \
		flow/$(DESIGN)/dfe_region.tcl \
		$(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/place.inputs: $(BUILD)/3_1_global.odb flow/$(DESIGN)/place.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/cts.inputs: $(BUILD)/3_place.odb flow/$(DESIGN)/cts.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/grt.inputs: $(BUILD)/4_cts.odb flow/$(DESIGN)/global_route.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/route.inputs: $(BUILD)/5_1_grt.odb flow/$(DESIGN)/route.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/eco.inputs: $(BUILD)/5_2_route.odb flow/$(DESIGN)/eco.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/fix.inputs: $(BUILD)/5_route.odb flow/$(DESIGN)/eco_fix.tcl flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/final.inputs: $(BUILD)/5_4_fix.odb flow/$(DESIGN)/final.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/$(DESIGN)/synth.tcl
	@cat $(BUILD)/synth_cells.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/$(DESIGN)/floorplan.tcl

global: $(BUILD)/3_1_global.odb
$(BUILD)/3_1_global.odb: $(BUILD)/global.inputs
	$(OPENROAD) -log $(BUILD)/3_1_global.log flow/$(DESIGN)/global_place.tcl

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(OPENROAD) -log $(BUILD)/3_place.log flow/$(DESIGN)/place.tcl

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/$(DESIGN)/cts.tcl

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/$(DESIGN)/global_route.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) -log $(BUILD)/5_2_route.log flow/$(DESIGN)/route.tcl

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/eco.inputs
	$(OPENROAD) -log $(BUILD)/5_3_eco.log flow/$(DESIGN)/eco.tcl

$(BUILD)/5_4_fix.odb: $(BUILD)/fix.inputs
	$(OPENROAD) -log $(BUILD)/5_4_fix.log flow/$(DESIGN)/eco_fix.tcl

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/final.inputs
	$(OPENROAD) -log $(BUILD)/6_final.log flow/$(DESIGN)/final.tcl

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS     := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
LAYOUTS   := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd in_def=$(BUILD)/6_final.def -rd out_gds=$@ -rd top=$(DESIGN) \
		-rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd layouts="$(LAYOUTS)" 2>&1 | tee $(BUILD)/6_gds.log
	@test -f $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
VIEWS := $(BUILD)/views

# The abstract and the three corners run side by side on one thread each,
# which takes about a third of the time of four sessions in turn. The folder
# is emptied first, so that no view of an earlier layout is left in it.
views: $(BUILD)/6_final.gds
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_views.sdc
	@sessions="abstract slow fast typical"; pids=""; \
	for view in $$sessions; do \
		echo "VIEW=$$view openroad flow/$(DESIGN)/views.tcl > $(VIEWS)/$$view.log"; \
		VIEW=$$view openroad -threads 1 -no_init -exit flow/$(DESIGN)/views.tcl > $(VIEWS)/$$view.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for view in $$sessions; do \
		if ! wait $$1; then echo "view $$view failed:"; tail -5 $(VIEWS)/$$view.log; status=1; fi; \
		shift; \
	done; \
	exit $$status
	cp $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc $(VIEWS)/
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	rm $(VIEWS)/$(DESIGN)_views.sdc
	ls -l $(VIEWS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The own checks run on the final layout and on the parasitics that signoff
# extracts, so they follow the signoff run, and both always run.
SIGNOFF_OUT   := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from a passing run.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DB=$(BUILD)/6_final.odb SCAN_DB=$(BUILD)/6_final.odb \
		LOOP_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECKS_GDS=$(BUILD)/6_final.gds || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_DB ?= $(BUILD)/3_place.odb

check-floorplan:
	@test -f $(CHECK_DB) || { echo "no database $(CHECK_DB)"; exit 1; }
	CHECK_DB=$(abspath $(CHECK_DB)) $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

early:
	@test -f $(CHECK_DB) || { echo "no database $(CHECK_DB)"; exit 1; }
	signoff run $(SIGNOFF) --early $(CHECK_DB)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
IMAGE_STAGE ?= 3_place

image: $(BUILD)/$(IMAGE_STAGE).odb
	@mkdir -p $(BUILD)/images
	IMAGE_DB=$(BUILD)/$(IMAGE_STAGE).odb IMAGE_DATA=$(BUILD)/images/$(IMAGE_STAGE).txt \
		$(OPENROAD) flow/lib/image.tcl
	python3 flow/lib/image.py $(BUILD)/images/$(IMAGE_STAGE).txt $(BUILD)/images/$(IMAGE_STAGE).png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Each step runs even when an earlier one failed, and a step whose input is
# missing fails.
CI_STEPS := ci-signoff ci-four-state ci-flow ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-four-state:
	$(MAKE) --no-print-directory check-four-state

ci-flow: $(BUILD)/3_1_global.odb

ci-early:
	$(MAKE) --no-print-directory early CHECK_DB=$(BUILD)/3_1_global.odb

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/3_1_global.odb

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------
include scripts/checks.mk

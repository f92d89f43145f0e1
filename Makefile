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

.PHONY: all synth floorplan global place cts grt route final gds views signoff check-floorplan early image clean FORCE \
	ci ci-signoff ci-eco1-lock ci-eco2-lock ci-compact-lock ci-spare-lock ci-four-state ci-flow ci-compact-flow \
	ci-spare-flow ci-early ci-compact-early ci-spare-early ci-floorplan ci-compact-floorplan ci-spare-floorplan \
	ci-eco3-lock ci-compact-eco-lock \
	eco-rtl eco-unit eco-synth eco eco-views eco-signoff eco-judge eco-checks \
	eco2 eco2-views eco2-signoff eco2-judge eco2-checks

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
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/$(DESIGN)/floorplan.tcl
	@rm -f $@.running

global: $(BUILD)/3_1_global.odb
$(BUILD)/3_1_global.odb: $(BUILD)/global.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/3_1_global.log flow/$(DESIGN)/global_place.tcl
	@rm -f $@.running

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/3_place.log flow/$(DESIGN)/place.tcl
	@rm -f $@.running

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/$(DESIGN)/cts.tcl
	@rm -f $@.running

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/5_1_grt.log flow/$(DESIGN)/global_route.tcl
	@rm -f $@.running

$(BUILD)/5_2_route.odb: $(BUILD)/route.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/5_2_route.log flow/$(DESIGN)/route.tcl
	@rm -f $@.running

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/eco.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/5_3_eco.log flow/$(DESIGN)/eco.tcl
	@rm -f $@.running

$(BUILD)/5_4_fix.odb: $(BUILD)/fix.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/5_4_fix.log flow/$(DESIGN)/eco_fix.tcl
	@rm -f $@.running

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/final.inputs
	@touch $@.running
	$(OPENROAD) -log $(BUILD)/6_final.log flow/$(DESIGN)/final.tcl
	@rm -f $@.running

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

# $(call stream_gds,FOLDER) streams FOLDER/6_final.def into FOLDER/6_final.gds.
define stream_gds
	@touch $@.running
	klayout -zz -r flow/lib/stream.py -rd in_def=$(1)/6_final.def -rd out_gds=$(1)/6_final.gds -rd top=$(DESIGN) \
		-rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd layouts="$(LAYOUTS)" 2>&1 | tee $(1)/6_gds.log
	@test -f $(1)/6_final.gds
	@rm -f $@.running
endef

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/stream.py
	$(call stream_gds,$(BUILD))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
VIEWS := $(BUILD)/views

# $(call view_sessions,FOLDER,SCRIPT,VIEWS) runs SCRIPT once for each view of
# FOLDER, in VIEW_JOBS sessions side by side on one thread each, which takes
# about a third of the time of the sessions in turn. It fails when a session
# failed, once all have ended.
VIEW_JOBS := 4

define view_sessions
	@printf '%s\n' $(3) | xargs -P $(VIEW_JOBS) -I {} sh -c '\
		echo "VIEW={} openroad $(2) > $(1)/views/{}.log"; \
		FLOW_BUILD=$(abspath $(1)) VIEW={} openroad -threads 1 -no_init -exit $(2) > $(1)/views/{}.log 2>&1 \
			|| { echo "view {} failed:"; tail -5 $(1)/views/{}.log; exit 1; }'
endef

# $(call write_views,FOLDER) writes the views of FOLDER/6_final into
# FOLDER/views. The abstract and the three corners come first, and then the
# SDC of each mode at each corner, which is timed on that corner's SPEF. The
# folder is emptied first, so that no view of an earlier layout is left in it.
SDC_VIEWS := func_slow func_fast func_typical shift_slow shift_fast shift_typical

define write_views
	rm -rf $(1)/views
	@mkdir -p $(1)/views
	grep -v set_driving_cell $(FUNC_SDC) > $(1)/views/$(DESIGN)_views.sdc
	$(call view_sessions,$(1),flow/$(DESIGN)/views.tcl,abstract slow fast typical)
	$(call view_sessions,$(1),flow/$(DESIGN)/view_sdc.tcl,$(SDC_VIEWS))
	cp $(1)/6_final.v $(1)/views/$(DESIGN).v
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	rm $(1)/views/$(DESIGN)_views.sdc
	ls -l $(1)/views
endef

# The views of release 1.0, of ECOs 1, 2 and 3 and of releases 2.0, 2.0.1 and
# 2.1.
views: $(BUILD)/6_final.gds eco-views eco2-views compact-views spare-views eco3-views compact-eco-views
	$(call write_views,$(BUILD))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The own checks run on the final layout and on the parasitics that signoff
# extracts, so they follow the signoff run, and both always run.
SIGNOFF_OUT   := build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

# Release 1.0, then ECO 1, ECO 2, releases 2.0 and 2.1, ECO 3 and release
# 2.0.1, each with its own checks.
# SIGNOFF_FLAGS=--record writes each configuration's figures into
# runs/signoff.csv from passing runs.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DB=$(BUILD)/6_final.odb SCAN_DB=$(BUILD)/6_final.odb \
		LOOP_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECKS_GDS=$(BUILD)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory eco-judge || status=1; \
	$(MAKE) --no-print-directory eco2-judge || status=1; \
	$(MAKE) --no-print-directory compact-judge || status=1; \
	$(MAKE) --no-print-directory spare-judge || status=1; \
	$(MAKE) --no-print-directory eco3-judge || status=1; \
	$(MAKE) --no-print-directory compact-eco-judge || status=1; \
	exit $$status

# The ECO's own checks add the step paths, and the four-state check reads the
# patched RTL.
ECO_CHECKS = $(CHECK_TARGETS) check-step-paths

eco-signoff: eco-views
	$(MAKE) --no-print-directory eco-judge

# Sign-off and checks of ECO 1 on views that are already written.
eco-judge:
	@status=0; \
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --out $(ECO_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-unit || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS)" RTL_FILES="$(ECO_RTL)" \
		CHECKS_BUILD=build/checks-$(ECO) CHECKS_DB=$(ECO_BUILD)/6_final.odb SCAN_DB=$(ECO_BUILD)/6_final.odb \
		SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt LOOP_SPEF_DIR=$(ECO_OUT)/parasitics \
		CHECKS_GDS=$(ECO_BUILD)/6_final.gds VIEWS_DIR=$(ECO_BUILD)/views \
		STEP_DB=$(ECO_BUILD)/6_final.odb STEP_SPEF_DIR=$(ECO_OUT)/parasitics

# ------------------------------------------------------------------------------
# ECO 1: step enable registered beside the engine's gate and delay memories
# ------------------------------------------------------------------------------
# Release 1.0 stays as it is. The ECO patches a copy of the RTL and of the
# unit benches, synthesizes the copy for the equivalence check, and edits
# 1.0's routed database in its own build folder.
ECO         := eco1
ECO_BUILD   := build/$(ECO)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCH   := eco/step_early.patch eco/step_early_bench.patch
ECO_SIGNOFF := signoff/$(DESIGN)_$(ECO).toml
ECO_OUT     := build/signoff/$(DESIGN)_$(ECO)
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
UNIT_FILES  := $(shell find tests/unit tests/models model -name '*.py' -o -name '*.sv' -o -name '*.v' -o -name '*.sh' | sort)

$(ECO_BUILD)/src.inputs: $(RTL_FILES) $(UNIT_FILES) $(ECO_PATCH) design.json FORCE
	$(stamp)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl model $(ECO_SRC)/
	cp -r tests/unit tests/models $(ECO_SRC)/tests/
	for file in $(ECO_PATCH); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [name.replace("rtl/", "$(ECO_SRC)/rtl/", 1) for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=2)' > $@

eco-rtl: $(ECO_BUILD)/design.json

# Unit benches that the patch touches or adds, on the patched copy.
ECO_UNITS := fft_engine sequencer step_copies

eco-unit: $(ECO_BUILD)/design.json
	@status=0; \
	for unit in $(ECO_UNITS); do \
		echo "=== unit $$unit"; \
		bash $(ECO_SRC)/tests/unit/$$unit/run.sh > $(ECO_BUILD)/unit_$$unit.log 2>&1 \
			|| { tail -20 $(ECO_BUILD)/unit_$$unit.log; status=1; }; \
		grep -h "PASS\|FAIL" $(ECO_BUILD)/unit_$$unit.log | tail -3; \
	done; \
	exit $$status

# The patched sources are written by the rule above, so their hashes are
# taken here rather than by the stamp macro.
$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/design.json flow/$(DESIGN)/synth.tcl $(SETUP) FORCE
	@sha256sum $(ECO_RTL) flow/$(DESIGN)/synth.tcl $(SETUP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.inputs
	FLOW_BUILD=$(abspath $(ECO_BUILD)) RTL_FILES="$(ECO_RTL)" $(YOSYS) -l $(ECO_BUILD)/1_synth.log -c flow/$(DESIGN)/synth.tcl
	@cat $(ECO_BUILD)/synth_cells.txt

# The ECO stage edits 1.0's last repair stage and saves the routed result as
# its folder's 5_route, so that the last repair stage and the final stage of
# 1.0 run on it unchanged.
ECO_FLOW := FLOW_BUILD=$(abspath $(ECO_BUILD))

# The registers that the ECO adds, by their names in the patched synthesis.
ECO_REGISTERS := u_fft_engine.step_gate_q$$_DFF_PN0_ u_fft_engine.u_delay128.mem_enable$$_DFF_PN0_ \
                 u_fft_engine.u_delay64.mem_enable$$_DFF_PN0_

$(ECO_BUILD)/step.inputs: $(BUILD)/5_4_fix.odb $(BUILD)/5_4_fix.spef $(BUILD)/reports/scan_chains.txt \
		$(ECO_BUILD)/1_synth.v flow/$(DESIGN)/eco_cone.py flow/$(DESIGN)/eco_step.tcl flow/$(DESIGN)/extract.tcl \
		flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/step.inputs
	@mkdir -p $(ECO_BUILD)/reports
	python3 flow/$(DESIGN)/eco_cone.py $(ECO_BUILD)/1_synth.v $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		$(ECO_BUILD)/step_cone.tcl $(foreach register,$(ECO_REGISTERS),'$(register)')
	@touch $@.running
	$(ECO_FLOW) ECO_BASE=$(abspath $(BUILD)) $(OPENROAD) -log $(ECO_BUILD)/5_3_step.log flow/$(DESIGN)/eco_step.tcl
	@rm -f $@.running

$(ECO_BUILD)/fix.inputs: $(ECO_BUILD)/5_route.odb flow/$(DESIGN)/eco_fix.tcl flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl \
		$(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO_BUILD)/5_4_fix.odb: $(ECO_BUILD)/fix.inputs
	@touch $@.running
	$(ECO_FLOW) $(OPENROAD) -log $(ECO_BUILD)/5_4_fix.log flow/$(DESIGN)/eco_fix.tcl
	@rm -f $@.running

$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/5_4_fix.odb flow/$(DESIGN)/final.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.inputs
	@touch $@.running
	$(ECO_FLOW) $(OPENROAD) -log $(ECO_BUILD)/6_final.log flow/$(DESIGN)/final.tcl
	@rm -f $@.running

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/lib/stream.py
	$(call stream_gds,$(ECO_BUILD))

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v

eco-views: eco
	$(call write_views,$(ECO_BUILD))

# ------------------------------------------------------------------------------
# ECO 2: clock-tree buffers sized down
# ------------------------------------------------------------------------------
# Releases 1.0 and 1.1 stay as they are. The ECO makes no logic change: it
# resizes clock buffers on 1.1's final database in its own build folder, adds
# the hold buffers that the new clock arrivals need, and routes again only
# the nets of the cells that it changed. 1.1's last repair stage and final
# stage then run on it unchanged.
ECO2         := eco2
ECO2_BUILD   := build/$(ECO2)
ECO2_SIGNOFF := signoff/$(DESIGN)_$(ECO2).toml
ECO2_OUT     := build/signoff/$(DESIGN)_$(ECO2)
ECO2_FLOW    := FLOW_BUILD=$(abspath $(ECO2_BUILD))

$(ECO2_BUILD)/size.inputs: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef flow/$(DESIGN)/eco_clock_size.tcl \
		flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO2_BUILD)/5_3_sized.odb: $(ECO2_BUILD)/size.inputs
	@mkdir -p $(ECO2_BUILD)/reports
	@touch $@.running
	$(ECO2_FLOW) ECO_BASE=$(abspath $(ECO_BUILD)) $(OPENROAD) -log $(ECO2_BUILD)/5_3_size.log flow/$(DESIGN)/eco_clock_size.tcl
	@rm -f $@.running

$(ECO2_BUILD)/clock.inputs: $(ECO2_BUILD)/5_3_sized.odb flow/$(DESIGN)/eco_clock_route.tcl flow/$(DESIGN)/eco_clock_lib.tcl \
		flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO2_BUILD)/5_3_clock.odb: $(ECO2_BUILD)/clock.inputs
	@touch $@.running
	$(ECO2_FLOW) $(OPENROAD) -log $(ECO2_BUILD)/5_3_clock.log flow/$(DESIGN)/eco_clock_route.tcl
	@rm -f $@.running

$(ECO2_BUILD)/margin.inputs: $(ECO2_BUILD)/5_3_clock.odb flow/$(DESIGN)/eco_clock_margin.tcl flow/$(DESIGN)/eco_clock_lib.tcl \
		flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO2_BUILD)/5_3_margin.odb: $(ECO2_BUILD)/margin.inputs
	@touch $@.running
	$(ECO2_FLOW) MARGIN_ROUND=1 $(OPENROAD) -log $(ECO2_BUILD)/5_3_margin_1.log flow/$(DESIGN)/eco_clock_margin.tcl
	@rm -f $@.running

$(ECO2_BUILD)/margin2.inputs: $(ECO2_BUILD)/5_3_margin.odb flow/$(DESIGN)/eco_clock_margin.tcl flow/$(DESIGN)/eco_clock_lib.tcl \
		flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

# The scan chains are 1.1's, since the ECO adds no register.
$(ECO2_BUILD)/5_route.odb: $(ECO2_BUILD)/margin2.inputs
	cp $(ECO_BUILD)/reports/scan_chains.txt $(ECO2_BUILD)/reports/scan_chains.txt
	@touch $@.running
	$(ECO2_FLOW) MARGIN_ROUND=2 $(OPENROAD) -log $(ECO2_BUILD)/5_3_margin_2.log flow/$(DESIGN)/eco_clock_margin.tcl
	@rm -f $@.running

$(ECO2_BUILD)/fix.inputs: $(ECO2_BUILD)/5_route.odb flow/$(DESIGN)/eco_fix.tcl flow/$(DESIGN)/extract.tcl flow/lib/corner_spef.tcl \
		$(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO2_BUILD)/5_4_fix.odb: $(ECO2_BUILD)/fix.inputs
	@touch $@.running
	$(ECO2_FLOW) $(OPENROAD) -log $(ECO2_BUILD)/5_4_fix.log flow/$(DESIGN)/eco_fix.tcl
	@rm -f $@.running

$(ECO2_BUILD)/final.inputs: $(ECO2_BUILD)/5_4_fix.odb flow/$(DESIGN)/final.tcl flow/lib/corner_spef.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) FORCE
	$(stamp)

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/final.inputs
	@touch $@.running
	$(ECO2_FLOW) $(OPENROAD) -log $(ECO2_BUILD)/6_final.log flow/$(DESIGN)/final.tcl
	@rm -f $@.running

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.odb flow/lib/stream.py
	$(call stream_gds,$(ECO2_BUILD))

eco2: $(ECO2_BUILD)/6_final.gds

eco2-views: eco2
	$(call write_views,$(ECO2_BUILD))

# The netlist is 1.1's logic, so equivalence and the four-state check read
# ECO 1's patched RTL and its synthesis.
eco2-signoff: eco2-views
	$(MAKE) --no-print-directory eco2-judge

eco2-judge: $(ECO_BUILD)/design.json $(ECO_BUILD)/1_synth.v
	@status=0; \
	signoff run $(ECO2_SIGNOFF) -j $(THREADS) --out $(ECO2_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

eco2-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS)" RTL_FILES="$(ECO_RTL)" \
		CHECKS_BUILD=build/checks-$(ECO2) CHECKS_DB=$(ECO2_BUILD)/6_final.odb SCAN_DB=$(ECO2_BUILD)/6_final.odb LOOP_MIN=0.20 \
		SCAN_CHAINS=$(ECO2_BUILD)/reports/scan_chains.txt LOOP_SPEF_DIR=$(ECO2_OUT)/parasitics \
		CHECKS_GDS=$(ECO2_BUILD)/6_final.gds VIEWS_DIR=$(ECO2_BUILD)/views \
		STEP_DB=$(ECO2_BUILD)/6_final.odb STEP_SPEF_DIR=$(ECO2_OUT)/parasitics

# ------------------------------------------------------------------------------
# Release 2.0: the compact derivative
# ------------------------------------------------------------------------------
# Release 1.1's logic through the whole flow in the smaller slot of the next
# chip, in its own build folder. Each stage runs the 1.x stage script through
# flow/ordos_eq_compact/stage.tcl, which reads the derivative's own floorplan,
# pin, macro, region and tree scripts and settings in place of 1.x's.
COMPACT         := compact
COMPACT_DESIGN  := $(DESIGN)_$(COMPACT)
COMPACT_BUILD   := build/$(COMPACT)
COMPACT_SRC     := $(COMPACT_BUILD)/src
COMPACT_RTL     := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(RTL_FILES))
COMPACT_SIGNOFF := signoff/$(COMPACT_DESIGN).toml
COMPACT_OUT     := build/signoff/$(COMPACT_DESIGN)
COMPACT_FLOW    := FLOW_BUILD=$(abspath $(COMPACT_BUILD))
COMPACT_SETUP   := flow/$(COMPACT_DESIGN)/stage.tcl flow/$(COMPACT_DESIGN)/setup.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC)

# $(call compact_scripts,NAMES) lists the 1.x scripts NAMES and the
# derivative's scripts that stand in for them.
compact_scripts = $(foreach name,$(1),flow/$(DESIGN)/$(name) $(wildcard flow/$(COMPACT_DESIGN)/$(name)))

# $(call compact_stage,SCRIPT,LOG) runs the 1.x stage SCRIPT for the derivative.
define compact_stage
	@mkdir -p $(COMPACT_BUILD)/reports
	@touch $@.running
	$(COMPACT_FLOW) STAGE=$(1) $(OPENROAD) -log $(COMPACT_BUILD)/$(2).log flow/$(COMPACT_DESIGN)/stage.tcl
	@rm -f $@.running
endef

# The logic is 1.1's: the frozen RTL with the step-enable patch, applied to a
# copy of its own.
$(COMPACT_BUILD)/src.inputs: $(RTL_FILES) eco/step_early.patch design.json FORCE
	$(stamp)

$(COMPACT_BUILD)/design.json: $(COMPACT_BUILD)/src.inputs
	rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	cp -r rtl $(COMPACT_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < eco/step_early.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [name.replace("rtl/", "$(COMPACT_SRC)/rtl/", 1) for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=2)' > $@

$(COMPACT_BUILD)/synth.inputs: $(COMPACT_BUILD)/design.json flow/$(DESIGN)/synth.tcl $(SETUP) FORCE
	@sha256sum $(COMPACT_RTL) flow/$(DESIGN)/synth.tcl $(SETUP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_BUILD)/1_synth.v: $(COMPACT_BUILD)/synth.inputs
	$(COMPACT_FLOW) RTL_FILES="$(COMPACT_RTL)" $(YOSYS) -l $(COMPACT_BUILD)/1_synth.log -c flow/$(DESIGN)/synth.tcl
	@cat $(COMPACT_BUILD)/synth_cells.txt

$(COMPACT_BUILD)/floorplan.inputs: $(COMPACT_BUILD)/1_synth.v \
		$(call compact_scripts,floorplan.tcl macros.tcl pins.tcl sram_registers.tcl power.tcl) $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/2_floorplan.odb: $(COMPACT_BUILD)/floorplan.inputs
	$(call compact_stage,floorplan.tcl,2_floorplan)

$(COMPACT_BUILD)/global.inputs: $(COMPACT_BUILD)/2_floorplan.odb \
		$(call compact_scripts,global_place.tcl scan.tcl dfe_region.tcl) $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/3_1_global.odb: $(COMPACT_BUILD)/global.inputs
	$(call compact_stage,global_place.tcl,3_1_global)

$(COMPACT_BUILD)/place.inputs: $(COMPACT_BUILD)/3_1_global.odb $(call compact_scripts,place.tcl) $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/3_place.odb: $(COMPACT_BUILD)/place.inputs
	$(call compact_stage,place.tcl,3_place)

$(COMPACT_BUILD)/cts.inputs: $(COMPACT_BUILD)/3_place.odb $(call compact_scripts,cts.tcl) $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/4_cts.odb: $(COMPACT_BUILD)/cts.inputs
	$(call compact_stage,cts.tcl,4_cts)

$(COMPACT_BUILD)/grt.inputs: $(COMPACT_BUILD)/4_cts.odb $(call compact_scripts,global_route.tcl) $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/5_1_grt.odb: $(COMPACT_BUILD)/grt.inputs
	$(call compact_stage,global_route.tcl,5_1_grt)

$(COMPACT_BUILD)/route.inputs: $(COMPACT_BUILD)/5_1_grt.odb $(call compact_scripts,route.tcl) flow/lib/corner_spef.tcl \
		$(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/5_2_route.odb: $(COMPACT_BUILD)/route.inputs
	$(call compact_stage,route.tcl,5_2_route)

$(COMPACT_BUILD)/eco.inputs: $(COMPACT_BUILD)/5_2_route.odb $(call compact_scripts,eco.tcl) flow/lib/corner_spef.tcl \
		flow/$(COMPACT_DESIGN)/loop_margin.tcl \
		$(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/5_route.odb: $(COMPACT_BUILD)/eco.inputs
	$(call compact_stage,eco.tcl,5_3_eco)

$(COMPACT_BUILD)/fix.inputs: $(COMPACT_BUILD)/5_route.odb $(call compact_scripts,eco_fix.tcl extract.tcl) \
		flow/$(COMPACT_DESIGN)/loop_margin.tcl \
		flow/lib/corner_spef.tcl $(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/5_4_fix.odb: $(COMPACT_BUILD)/fix.inputs
	$(call compact_stage,eco_fix.tcl,5_4_fix)

$(COMPACT_BUILD)/final.inputs: $(COMPACT_BUILD)/5_4_fix.odb $(call compact_scripts,final.tcl) flow/lib/corner_spef.tcl \
		$(COMPACT_SETUP) FORCE
	$(stamp)

$(COMPACT_BUILD)/6_final.odb: $(COMPACT_BUILD)/final.inputs
	$(call compact_stage,final.tcl,6_final)

$(COMPACT_BUILD)/6_final.gds: $(COMPACT_BUILD)/6_final.odb flow/lib/stream.py
	$(call stream_gds,$(COMPACT_BUILD))

.PHONY: compact compact-place compact-grt compact-views compact-signoff compact-judge compact-checks \
	compact-floorplan compact-early

compact-place: $(COMPACT_BUILD)/3_place.odb
compact-grt: $(COMPACT_BUILD)/5_1_grt.odb
compact: $(COMPACT_BUILD)/6_final.gds

compact-views: compact
	$(call write_views,$(COMPACT_BUILD))

compact-signoff: compact-views
	$(MAKE) --no-print-directory compact-judge

compact-judge: $(COMPACT_BUILD)/design.json $(COMPACT_BUILD)/1_synth.v
	@status=0; \
	signoff run $(COMPACT_SIGNOFF) -j $(THREADS) --out $(COMPACT_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

compact-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS) check-clock-slew check-compact-floorplan" RTL_FILES="$(COMPACT_RTL)" \
		CHECKS_BUILD=build/checks-$(COMPACT) CHECKS_DB=$(COMPACT_BUILD)/6_final.odb SCAN_DB=$(COMPACT_BUILD)/6_final.odb \
		LOOP_MIN=0.20 SCAN_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt LOOP_SPEF_DIR=$(COMPACT_OUT)/parasitics \
		CHECKS_GDS=$(COMPACT_BUILD)/6_final.gds VIEWS_DIR=$(COMPACT_BUILD)/views VIEWS_DIE="2351.52 1175.58" \
		STEP_DB=$(COMPACT_BUILD)/6_final.odb STEP_SPEF_DIR=$(COMPACT_OUT)/parasitics \
		SLEW_DB=$(COMPACT_BUILD)/6_final.odb SLEW_SPEF_DIR=$(COMPACT_OUT)/parasitics

# The derivative's floorplan check reads its own settings. It is a check of
# the global placement, where it traces the scan chains and clock gates
# without the buffers and delay cells of the later stages, so its own-check
# run reads 3_1_global too. COMPACT_FLOW points the settings at the
# derivative's build folder, whose floorplan report the check reads (the
# exported FLOW_BUILD names the 1.x folder).
COMPACT_CHECK_DB ?= $(COMPACT_BUILD)/3_1_global.odb

check-compact-floorplan compact-floorplan:
	@test -f $(COMPACT_CHECK_DB) || { echo "no database $(COMPACT_CHECK_DB)"; exit 1; }
	$(COMPACT_FLOW) CHECK_DB=$(abspath $(COMPACT_CHECK_DB)) CHECK_SETUP=flow/$(COMPACT_DESIGN)/setup.tcl \
		$(OPENROAD) -log $(COMPACT_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

compact-early:
	@test -f $(COMPACT_CHECK_DB) || { echo "no database $(COMPACT_CHECK_DB)"; exit 1; }
	signoff run $(COMPACT_SIGNOFF) --early $(COMPACT_CHECK_DB)

# ------------------------------------------------------------------------------
# Release 2.1: the compact derivative with spare cells
# ------------------------------------------------------------------------------
# Release 2.0 built again in its own folder with spare-cell groups placed
# after global placement. The spare stage starts from 2.0's global placement,
# whose stages and inputs 2.1 shares, and every later stage is 2.0's, run
# through flow/ordos_eq_compact_spare/stage.tcl.
SPARE         := compact_spare
SPARE_DESIGN  := $(DESIGN)_$(SPARE)
SPARE_BUILD   := build/$(SPARE)
SPARE_SIGNOFF := signoff/$(SPARE_DESIGN).toml
SPARE_OUT     := build/signoff/$(SPARE_DESIGN)
SPARE_FLOW    := FLOW_BUILD=$(abspath $(SPARE_BUILD)) SPARE_BASE=$(abspath $(COMPACT_BUILD))
SPARE_SETUP   := $(addprefix flow/$(SPARE_DESIGN)/,stage.tcl setup.tcl constraints.tcl) $(COMPACT_SETUP)

# $(call spare_stage,SCRIPT,LOG) runs the derivative's stage SCRIPT for 2.1.
define spare_stage
	@mkdir -p $(SPARE_BUILD)/reports
	@touch $@.running
	$(SPARE_FLOW) STAGE=$(1) $(OPENROAD) -log $(SPARE_BUILD)/$(2).log flow/$(SPARE_DESIGN)/stage.tcl
	@rm -f $@.running
endef

# The floorplan, scan chain and SRAM register reports of 2.0's early stages
# are 2.1's too, and the later stages and checks read them from its folder.
$(SPARE_BUILD)/spares.inputs: $(COMPACT_BUILD)/3_1_global.odb flow/$(SPARE_DESIGN)/spares.tcl $(SPARE_SETUP) FORCE
	$(stamp)

$(SPARE_BUILD)/3_1_global.odb: $(SPARE_BUILD)/spares.inputs
	@mkdir -p $(SPARE_BUILD)/reports
	cp $(addprefix $(COMPACT_BUILD)/reports/,floorplan.txt scan_chains.txt sram_registers.txt) $(SPARE_BUILD)/reports/
	$(call spare_stage,spares.tcl,3_1_global)

# $(call spare_rules,INPUT,STAMP,SCRIPTS,OUTPUT,LOG,EXTRA) gives the stamp and
# the stage of one later stage, which runs the first of SCRIPTS. A file of
# 2.1's folder with that script's name wraps the stage and is an input too.
define spare_rules
$(SPARE_BUILD)/$(2).inputs: $(SPARE_BUILD)/$(1).odb $(call compact_scripts,$(3)) $(wildcard flow/$(SPARE_DESIGN)/$(firstword $(3))) \
		$(6) $(SPARE_SETUP) FORCE
	$$(stamp)

$(SPARE_BUILD)/$(4).odb: $(SPARE_BUILD)/$(2).inputs
	$$(call spare_stage,$(firstword $(3)),$(5))
endef

SPARE_LOOP := flow/lib/corner_spef.tcl flow/$(COMPACT_DESIGN)/loop_margin.tcl

$(eval $(call spare_rules,3_1_global,place,place.tcl,3_place,3_place,))
$(eval $(call spare_rules,3_place,cts,cts.tcl,4_cts,4_cts,))
$(eval $(call spare_rules,4_cts,grt,global_route.tcl,5_1_grt,5_1_grt,))
$(eval $(call spare_rules,5_1_grt,route,route.tcl,5_2_route,5_2_route,flow/lib/corner_spef.tcl))
$(eval $(call spare_rules,5_2_route,eco,eco.tcl,5_route,5_3_eco,$(SPARE_LOOP)))
$(eval $(call spare_rules,5_route,fix,eco_fix.tcl extract.tcl,5_4_fix,5_4_fix,$(SPARE_LOOP)))
$(eval $(call spare_rules,5_4_fix,final,final.tcl,6_final,6_final,flow/lib/corner_spef.tcl))

$(SPARE_BUILD)/6_final.gds: $(SPARE_BUILD)/6_final.odb flow/lib/stream.py
	$(call stream_gds,$(SPARE_BUILD))

.PHONY: spare spare-global spare-place spare-grt spare-views spare-signoff spare-judge spare-checks \
	spare-floorplan spare-early

spare-global: $(SPARE_BUILD)/3_1_global.odb
spare-place: $(SPARE_BUILD)/3_place.odb
spare-grt: $(SPARE_BUILD)/5_1_grt.odb
spare: $(SPARE_BUILD)/6_final.gds

# The views of 2.1 add the scan chains as traced in the final netlist, since
# the last repair moves chain heads after the scan stage's report, and the
# spare-cell table, which the spare-cell check writes.
spare-views: spare
	$(call write_views,$(SPARE_BUILD))
	python3 scripts/trace_scan_chains.py $(SPARE_BUILD)/views/$(DESIGN).v $(SPARE_BUILD)/views/$(DESIGN).scan_chains.txt
	$(MAKE) --no-print-directory check-spares SPARES_DB=$(SPARE_BUILD)/6_final.odb \
		SPARES_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt SPARES_TABLE=$(SPARE_BUILD)/views/$(DESIGN).spares.txt

spare-signoff: spare-views
	$(MAKE) --no-print-directory spare-judge

# The logic is 2.0's, so equivalence and the four-state check read 2.0's
# patched RTL and synthesis.
spare-judge: $(COMPACT_BUILD)/design.json $(COMPACT_BUILD)/1_synth.v
	@status=0; \
	signoff run $(SPARE_SIGNOFF) -j $(THREADS) --out $(SPARE_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	exit $$status

spare-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS) check-clock-slew check-spare-floorplan check-spares" \
		RTL_FILES="$(COMPACT_RTL)" CHECKS_BUILD=build/checks-$(SPARE) CHECKS_DB=$(SPARE_BUILD)/6_final.odb \
		SCAN_DB=$(SPARE_BUILD)/6_final.odb LOOP_MIN=0.20 SCAN_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt \
		LOOP_SPEF_DIR=$(SPARE_OUT)/parasitics CHECKS_GDS=$(SPARE_BUILD)/6_final.gds VIEWS_DIR=$(SPARE_BUILD)/views \
		VIEWS_DIE="2351.52 1175.58" VIEWS_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt \
		STEP_DB=$(SPARE_BUILD)/6_final.odb STEP_SPEF_DIR=$(SPARE_OUT)/parasitics \
		SLEW_DB=$(SPARE_BUILD)/6_final.odb SLEW_SPEF_DIR=$(SPARE_OUT)/parasitics SPARES_DB=$(SPARE_BUILD)/6_final.odb \
		SPARES_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt

# The floorplan check of 2.1 reads its global placement, spares included,
# with the derivative's settings.
SPARE_CHECK_DB ?= $(SPARE_BUILD)/3_1_global.odb

check-spare-floorplan spare-floorplan:
	@test -f $(SPARE_CHECK_DB) || { echo "no database $(SPARE_CHECK_DB)"; exit 1; }
	$(SPARE_FLOW) CHECK_DB=$(abspath $(SPARE_CHECK_DB)) CHECK_SETUP=flow/$(COMPACT_DESIGN)/setup.tcl \
		$(OPENROAD) -log $(SPARE_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

spare-early:
	@test -f $(SPARE_CHECK_DB) || { echo "no database $(SPARE_CHECK_DB)"; exit 1; }
	signoff run $(SPARE_SIGNOFF) --early $(SPARE_CHECK_DB)

# ------------------------------------------------------------------------------
# Releases 1.3 and 2.0.1: crossing words held during reset
# ------------------------------------------------------------------------------
# Releases 1.2 and 2.0 stay as they are. Each ECO patches a copy of the RTL
# with 1.1's step patch and the crossing patch, and a copy of the unit
# benches, synthesizes the copy for the equivalence check, and adds a gate in
# front of each crossing's clock gate on the release's final database in its
# own build folder. The final stage then runs on the result.
CROSSING_PATCH := eco/step_early.patch eco/step_early_bench.patch eco/crossing_reset.patch \
	eco/crossing_reset_bench.patch
CROSSING_UNITS := ring crossings

ECO3          := eco3
ECO3_BUILD    := build/$(ECO3)
ECO3_SIGNOFF  := signoff/$(DESIGN)_$(ECO3).toml
ECO3_OUT      := build/signoff/$(DESIGN)_$(ECO3)
ECO3_RTL      := $(patsubst rtl/%,$(ECO3_BUILD)/src/rtl/%,$(RTL_FILES))
CECO          := compact_eco1
CECO_BUILD    := build/$(CECO)
CECO_SIGNOFF  := signoff/$(DESIGN)_$(CECO).toml
CECO_OUT      := build/signoff/$(DESIGN)_$(CECO)
CECO_RTL      := $(patsubst rtl/%,$(CECO_BUILD)/src/rtl/%,$(RTL_FILES))

# $(call crossing_rules,FOLDER,BASE,RUN,SETUP) gives the rules of the ECO in
# FOLDER on BASE's final database. RUN runs a 1.x stage script that follows
# it, with the environment of FOLDER, and SETUP lists the settings it reads.
define crossing_rules
$(1)/src.inputs: $(RTL_FILES) $(UNIT_FILES) $(CROSSING_PATCH) design.json FORCE
	$$(stamp)

$(1)/design.json: $(1)/src.inputs
	rm -rf $(1)/src
	@mkdir -p $(1)/src/tests
	cp -r rtl model $(1)/src/
	cp -r tests/unit tests/models $(1)/src/tests/
	for file in $(CROSSING_PATCH); do patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$file || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [name.replace("rtl/", "$(1)/src/rtl/", 1) for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=2)' > $$@

$(1)/synth.inputs: $(1)/design.json flow/$(DESIGN)/synth.tcl $(SETUP) FORCE
	@sha256sum $(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES)) flow/$(DESIGN)/synth.tcl $(SETUP) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/1_synth.v: $(1)/synth.inputs
	FLOW_BUILD=$(abspath $(1)) RTL_FILES="$(patsubst rtl/%,$(1)/src/rtl/%,$(RTL_FILES))" \
		$(YOSYS) -l $(1)/1_synth.log -c flow/$(DESIGN)/synth.tcl
	@cat $(1)/synth_cells.txt

# The ECO adds no register, so the scan chains are the base's.
$(1)/crossing.inputs: $(2)/6_final.odb flow/$(DESIGN)/eco_crossing.tcl $(4) FORCE
	$$(stamp)

$(1)/5_4_fix.odb: $(1)/crossing.inputs
	@mkdir -p $(1)/reports
	cp $(2)/reports/scan_chains.txt $(1)/reports/scan_chains.txt
	@touch $$@.running
	FLOW_BUILD=$(abspath $(1)) ECO_BASE=$(abspath $(2)) $(call $(3),eco_crossing.tcl,$(1)/5_3_crossing.log)
	@rm -f $$@.running

$(1)/final.inputs: $(1)/5_4_fix.odb flow/$(DESIGN)/final.tcl flow/lib/corner_spef.tcl $(4) FORCE
	$$(stamp)

$(1)/6_final.odb: $(1)/final.inputs
	@touch $$@.running
	FLOW_BUILD=$(abspath $(1)) $(call $(3),final.tcl,$(1)/6_final.log)
	@rm -f $$@.running

$(1)/6_final.gds: $(1)/6_final.odb flow/lib/stream.py
	$$(call stream_gds,$(1))
endef

release_stage = $(OPENROAD) -log $(2) flow/$(DESIGN)/$(1)
compact_run   = STAGE=$(1) $(OPENROAD) -log $(2) flow/$(COMPACT_DESIGN)/stage.tcl

$(eval $(call crossing_rules,$(ECO3_BUILD),$(ECO2_BUILD),release_stage,$(SETUP) $(FLOW_LIB) $(FUNC_SDC)))
$(eval $(call crossing_rules,$(CECO_BUILD),$(COMPACT_BUILD),compact_run,$(COMPACT_SETUP)))

.PHONY: eco3 eco3-views eco3-signoff eco3-judge eco3-checks crossing-unit \
	compact-eco compact-eco-views compact-eco-signoff compact-eco-judge compact-eco-checks

eco3: $(ECO3_BUILD)/6_final.gds $(ECO3_BUILD)/1_synth.v
compact-eco: $(CECO_BUILD)/6_final.gds $(CECO_BUILD)/1_synth.v

eco3-views: eco3
	$(call write_views,$(ECO3_BUILD))

compact-eco-views: compact-eco
	$(call write_views,$(CECO_BUILD))

# The crossing bench and the ring bench on the patched copy of ECO 3.
crossing-unit: $(ECO3_BUILD)/design.json
	@status=0; \
	for unit in $(CROSSING_UNITS); do \
		echo "=== unit $$unit"; \
		BUILD_DIR=$(abspath $(ECO3_BUILD))/unit_$$unit bash $(ECO3_BUILD)/src/tests/unit/$$unit/run.sh \
			> $(ECO3_BUILD)/unit_$$unit.log 2>&1 || { tail -20 $(ECO3_BUILD)/unit_$$unit.log; status=1; }; \
		grep -h "PASS\|FAIL\|passed\|failed" $(ECO3_BUILD)/unit_$$unit.log | tail -12; \
	done; \
	exit $$status

eco3-signoff: eco3-views
	$(MAKE) --no-print-directory eco3-judge

eco3-judge: $(ECO3_BUILD)/design.json $(ECO3_BUILD)/1_synth.v
	@status=0; \
	signoff run $(ECO3_SIGNOFF) -j $(THREADS) --out $(ECO3_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory crossing-unit || status=1; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	exit $$status

eco3-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS)" RTL_FILES="$(ECO3_RTL)" \
		CHECKS_BUILD=build/checks-$(ECO3) CHECKS_DB=$(ECO3_BUILD)/6_final.odb SCAN_DB=$(ECO3_BUILD)/6_final.odb \
		LOOP_MIN=0.20 SCAN_CHAINS=$(ECO3_BUILD)/reports/scan_chains.txt LOOP_SPEF_DIR=$(ECO3_OUT)/parasitics \
		CHECKS_GDS=$(ECO3_BUILD)/6_final.gds VIEWS_DIR=$(ECO3_BUILD)/views \
		STEP_DB=$(ECO3_BUILD)/6_final.odb STEP_SPEF_DIR=$(ECO3_OUT)/parasitics

compact-eco-signoff: compact-eco-views
	$(MAKE) --no-print-directory compact-eco-judge

compact-eco-judge: $(CECO_BUILD)/design.json $(CECO_BUILD)/1_synth.v
	@status=0; \
	signoff run $(CECO_SIGNOFF) -j $(THREADS) --out $(CECO_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-eco-checks || status=1; \
	exit $$status

compact-eco-checks:
	$(MAKE) --no-print-directory checks CHECK_TARGETS="$(ECO_CHECKS) check-clock-slew" RTL_FILES="$(CECO_RTL)" \
		CHECKS_BUILD=build/checks-$(CECO) CHECKS_DB=$(CECO_BUILD)/6_final.odb SCAN_DB=$(CECO_BUILD)/6_final.odb \
		LOOP_MIN=0.20 SCAN_CHAINS=$(CECO_BUILD)/reports/scan_chains.txt LOOP_SPEF_DIR=$(CECO_OUT)/parasitics \
		CHECKS_GDS=$(CECO_BUILD)/6_final.gds VIEWS_DIR=$(CECO_BUILD)/views VIEWS_DIE="2351.52 1175.58" \
		STEP_DB=$(CECO_BUILD)/6_final.odb STEP_SPEF_DIR=$(CECO_OUT)/parasitics \
		SLEW_DB=$(CECO_BUILD)/6_final.odb SLEW_SPEF_DIR=$(CECO_OUT)/parasitics

# A stage that stopped part way, by an error or a kill, leaves its marker
# behind. Its target may already hold a database that it saved between steps,
# so the target goes too and the stage runs again from its start. Only one
# make may therefore work on a build folder at a time.
STOPPED := $(wildcard $(BUILD)/*.running $(ECO_BUILD)/*.running $(ECO2_BUILD)/*.running \
	$(COMPACT_BUILD)/*.running $(SPARE_BUILD)/*.running $(ECO3_BUILD)/*.running $(CECO_BUILD)/*.running)
$(foreach marker,$(STOPPED),$(info removing $(basename $(marker)) of a stage that stopped)$(shell rm -f $(basename $(marker)) $(marker)))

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
# Power analysis
# ------------------------------------------------------------------------------
# POWER_RECORD is the sign-off output of the run whose database is POWER_DB,
# and the defaults are release 1.1. POWER_SWAPS names a swap list in eco/.
POWER_BUILD   ?= build/power
POWER_DB      ?= $(ECO_BUILD)/6_final.odb
POWER_RECORD  ?= $(ECO_OUT)
POWER_SWAPS   ?= eco/power_tree.swaps
POWER_THREADS ?= 4
POWER_CONES   ?= u_fft_engine.u_twiddle. u_fft_engine.g_rotate_w16[2]. u_fft_engine.g_rotate_w16[6]. \
	u_fft_engine.g_rotate_j u_spectral_unit.u_multiplier. u_split_unit.u_multiplier.
POWER_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OPENROAD = openroad -threads $(POWER_THREADS) -no_init -exit

.PHONY: power-split power-whatif power-timing

power-split:
	@mkdir -p $(POWER_BUILD)
	cd $(POWER_BUILD) && POWER_DB=$(abspath $(POWER_DB)) POWER_CLOCKS=clocks.tsv POWER_CONES="$(POWER_CONES)" \
		$(POWER_OPENROAD) -log power_split.log $(abspath scripts/power_split.tcl)
	python3 scripts/power_split.py $(POWER_RECORD)/power/instances.tsv $(POWER_BUILD)/clocks.tsv \
		--activity $(POWER_RECORD)/activity/activity.tcl --liberty $(POWER_LIB) > $(POWER_BUILD)/power_split.rst
	cat $(POWER_BUILD)/power_split.rst

power-whatif:
	@mkdir -p $(POWER_BUILD)
	cd $(POWER_BUILD) && WHATIF_DB=$(abspath $(POWER_DB)) WHATIF_RECORD=$(abspath $(POWER_RECORD)) WHATIF_SWAPS=$(abspath $(POWER_SWAPS)) \
		$(POWER_OPENROAD) -log power_whatif_$(basename $(notdir $(POWER_SWAPS))).log $(abspath scripts/power_whatif.tcl)

power-timing:
	@mkdir -p $(POWER_BUILD)
	cd $(POWER_BUILD) && TIMING_DB=$(abspath $(POWER_DB)) TIMING_SPEF_DIR=$(abspath $(POWER_RECORD))/parasitics \
		TIMING_SWAPS=$(abspath $(POWER_SWAPS)) \
		$(POWER_OPENROAD) -log power_timing_$(basename $(notdir $(POWER_SWAPS))).log $(abspath scripts/power_timing.tcl)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# IMAGE_MODE=units colours the cells by unit, and IMAGE_BUILD=build/eco1
# draws the ECO's layout.
IMAGE_BUILD ?= $(BUILD)
IMAGE_STAGE ?= 3_place
IMAGE_MODE  ?= density
IMAGE_TITLE ?=
IMAGE_NAME  := $(IMAGE_STAGE)$(if $(filter units,$(IMAGE_MODE)),_units)

image: $(IMAGE_BUILD)/$(IMAGE_STAGE).odb
	@mkdir -p $(IMAGE_BUILD)/images
	IMAGE_DB=$(IMAGE_BUILD)/$(IMAGE_STAGE).odb IMAGE_DATA=$(IMAGE_BUILD)/images/$(IMAGE_NAME).txt IMAGE_MODE=$(IMAGE_MODE) \
		$(OPENROAD) flow/lib/image.tcl
	python3 flow/lib/image.py --mode $(IMAGE_MODE) --title "$(IMAGE_TITLE)" \
		$(IMAGE_BUILD)/images/$(IMAGE_NAME).txt $(IMAGE_BUILD)/images/$(IMAGE_NAME).png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Each step runs even when an earlier one failed, and a step whose input is
# missing fails. Steps joined by + run side by side, each into its own log
# under build/ci, which is printed once the group has ended.
CI_STEPS := ci-signoff ci-eco1-lock ci-eco2-lock ci-compact-lock ci-spare-lock ci-eco3-lock ci-compact-eco-lock \
	crossing-unit ci-four-state \
	ci-flow+ci-compact-flow ci-early+ci-spare-flow ci-compact-early+ci-spare-early \
	ci-floorplan ci-compact-floorplan ci-spare-floorplan
CI_LOGS  := build/ci

# The steps side by side run with STOPPED empty. Otherwise a make that starts
# while a stage of the other runs would take that stage for a stopped one and
# delete its database. make ci has removed the markers of earlier runs.
ci:
	@passed=0; failed=0; \
	for group in $(CI_STEPS); do \
		steps=$$(echo $$group | tr + ' '); \
		if [ "$$steps" = "$$group" ]; then \
			echo "=== $$group"; \
			if $(MAKE) --no-print-directory $$group; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "=== $$group failed"; fi; \
			continue; \
		fi; \
		echo "=== side by side: $$steps"; \
		mkdir -p $(CI_LOGS); \
		for step in $$steps; do \
			rm -f $(CI_LOGS)/$$step.status; \
			( $(MAKE) --no-print-directory $$step STOPPED= > $(CI_LOGS)/$$step.log 2>&1; \
				echo $$? > $(CI_LOGS)/$$step.status ) & \
		done; \
		wait; \
		for step in $$steps; do \
			echo "=== $$step"; \
			cat $(CI_LOGS)/$$step.log; \
			if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-eco1-lock: $(ECO_BUILD)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design --out build/signoff-ci-$(ECO)

ci-eco2-lock: $(ECO_BUILD)/design.json
	signoff run $(ECO2_SIGNOFF) --only lock,design --out build/signoff-ci-$(ECO2)

ci-compact-lock: $(COMPACT_BUILD)/design.json
	signoff run $(COMPACT_SIGNOFF) --only lock,design --out build/signoff-ci-$(COMPACT)

ci-spare-lock: $(COMPACT_BUILD)/design.json
	signoff run $(SPARE_SIGNOFF) --only lock,design --out build/signoff-ci-$(SPARE)

ci-eco3-lock: $(ECO3_BUILD)/design.json
	signoff run $(ECO3_SIGNOFF) --only lock,design --out build/signoff-ci-$(ECO3)

ci-compact-eco-lock: $(CECO_BUILD)/design.json
	signoff run $(CECO_SIGNOFF) --only lock,design --out build/signoff-ci-$(CECO)

ci-four-state:
	$(MAKE) --no-print-directory check-four-state

ci-flow: $(BUILD)/3_1_global.odb

ci-compact-flow: $(COMPACT_BUILD)/3_1_global.odb

ci-spare-flow: $(SPARE_BUILD)/3_1_global.odb

ci-early:
	$(MAKE) --no-print-directory early CHECK_DB=$(BUILD)/3_1_global.odb

ci-compact-early:
	$(MAKE) --no-print-directory compact-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/3_1_global.odb

ci-compact-floorplan:
	$(MAKE) --no-print-directory compact-floorplan

ci-spare-early:
	$(MAKE) --no-print-directory spare-early

ci-spare-floorplan:
	$(MAKE) --no-print-directory spare-floorplan

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------
include scripts/checks.mk

# ==============================================================================
# checks.mk
# Project checks beside the signoff command
# ==============================================================================

CHECKS_FLOW    := $(if $(BUILD),$(BUILD),build/flow)
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
PYTHON_EXE     ?= python3

# For the final layout, point these at 6_final.odb, 6_final.gds and the SPEF
# folder that signoff writes (build/signoff/ordos_eq/parasitics).
CHECKS_DB      ?= $(CHECKS_FLOW)/3_place.odb
SCAN_DB        ?= $(CHECKS_DB)
SCAN_CHAINS    ?= $(CHECKS_FLOW)/reports/scan_chains.txt
LOOP_DB        ?= $(CHECKS_DB)
LOOP_NETLIST   ?=
LOOP_SPEF_DIR  ?=
LOOP_SDC       ?= constraints/ordos_eq_func.sdc
LOOP_MIN       ?= 0.0
CHECKS_GDS     ?= $(CHECKS_FLOW)/6_final.gds
VIEWS_DIR      ?= $(CHECKS_FLOW)/views
VIEWS_CHAINS   ?=
STEP_DB        ?= $(CHECKS_FLOW)/6_final.odb
STEP_SPEF_DIR  ?= build/signoff/ordos_eq/parasitics
STEP_SDC       ?= constraints/ordos_eq_func.sdc
STEP_SETUP_MIN ?= 1.0
STEP_TIMEOUT   ?= 1200
SLEW_DB        ?= $(CHECKS_FLOW)/6_final.odb
SLEW_SPEF_DIR  ?= build/signoff/ordos_eq/parasitics
SPARES_DB      ?= $(CHECKS_FLOW)/6_final.odb
SPARES_CHAINS  ?= $(CHECKS_FLOW)/reports/scan_chains.txt
SPARES_REACH   ?= 220.0
SPARES_GROUPS  ?= 72

CHECK_TARGETS := check-four-state check-scan-shift check-decision-loop check-topmetal2 check-views

.PHONY: checks $(CHECK_TARGETS) check-step-paths check-clock-slew check-spares

# ------------------------------------------------------------------------------
# One target a check
# ------------------------------------------------------------------------------
check-four-state:
	CHECKS_BUILD=$(CHECKS_BUILD) scripts/four_state_reset.sh

# SCAN_DB may also name a Verilog netlist, which is then simulated as it is.
check-scan-shift:
	CHECKS_BUILD=$(CHECKS_BUILD) THREADS=$(CHECKS_THREADS) SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) \
		scripts/scan_shift.sh

# LOOP_NETLIST replaces the database and then needs LOOP_SPEF_DIR.
check-decision-loop:
	@mkdir -p $(CHECKS_BUILD)
	LOOP_DB=$(abspath $(LOOP_DB)) LOOP_NETLIST=$(if $(LOOP_NETLIST),$(abspath $(LOOP_NETLIST))) \
		LOOP_SPEF_DIR=$(if $(LOOP_SPEF_DIR),$(abspath $(LOOP_SPEF_DIR))) LOOP_SDC=$(abspath $(LOOP_SDC)) LOOP_MIN=$(LOOP_MIN) \
		openroad -threads $(CHECKS_THREADS) -no_init -exit -log $(CHECKS_BUILD)/decision_loop_slack.log \
		scripts/decision_loop_slack.tcl

# STEP_SPEF_DIR is the parasitics folder that signoff writes for STEP_DB.
check-step-paths:
	@mkdir -p $(CHECKS_BUILD)
	status=0; \
	STEP_DB=$(abspath $(STEP_DB)) STEP_SPEF_DIR=$(if $(STEP_SPEF_DIR),$(abspath $(STEP_SPEF_DIR))) \
		STEP_SDC=$(abspath $(STEP_SDC)) STEP_SETUP_MIN=$(STEP_SETUP_MIN) timeout $(STEP_TIMEOUT) \
		openroad -threads $(CHECKS_THREADS) -no_init -exit -log $(CHECKS_BUILD)/step_paths.log \
		scripts/step_paths.tcl || status=$$?; \
	if [ $$status -eq 124 ]; then echo "CHECK step_paths FAIL: no result within $(STEP_TIMEOUT) s"; fi; \
	exit $$status

# One session for each corner and mode, three side by side.
check-clock-slew:
	@mkdir -p $(CHECKS_BUILD)
	@printf '%s\n' slow:func typical:func fast:func slow:shift typical:shift fast:shift | xargs -P 3 -I {} sh -c '\
		corner=$${1%%:*}; mode=$${1##*:}; \
		SLEW_DB=$(abspath $(SLEW_DB)) SLEW_SPEF_DIR=$(abspath $(SLEW_SPEF_DIR)) SLEW_CORNER=$$corner \
		SLEW_SDC=$(abspath constraints)/ordos_eq_$$mode.sdc openroad -threads 1 -no_init -exit \
		-log $(CHECKS_BUILD)/clock_pin_slew_$${corner}_$${mode}.log scripts/clock_pin_slew.tcl > /dev/null 2>&1; \
		status=$$?; grep -h "^clock pins\|^tree buffer\|^CHECK" $(CHECKS_BUILD)/clock_pin_slew_$${corner}_$${mode}.log; \
		exit $$status' sh {}

# SPARES_TABLE also writes the spare-cell table of the hand-off views.
check-spares:
	SPARES_DB=$(SPARES_DB) SPARES_CHAINS=$(SPARES_CHAINS) SPARES_REACH=$(SPARES_REACH) SPARES_GROUPS=$(SPARES_GROUPS) \
		openroad -python -threads 1 -no_init -no_splash -exit scripts/check_spares.py $(if $(SPARES_TABLE),--table $(SPARES_TABLE))

check-topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_empty.py $(CHECKS_GDS)

# VIEWS_CHAINS names the scan stage's chain report, against which the traced
# chains of the views are held.
check-views:
	python3 scripts/check_views.py --jobs $(CHECKS_THREADS) $(if $(VIEWS_DIE),--die $(VIEWS_DIE)) \
		$(if $(VIEWS_CHAINS),--chains $(VIEWS_CHAINS)) $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------
# Every check runs even when an earlier one failed.
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

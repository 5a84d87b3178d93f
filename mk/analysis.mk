# ============================================================================
# analysis.mk : analyses of the routed layout for the documents
# ============================================================================
# Included by the Makefile after mk/route.mk.
#
# make analysis             Vt mix, floorplan tables, exceptions, power
#                           groups and the IR drop map
# make analysis_fail_once   each analysis on spoilt inputs, all must fail
# make capture_domain_sweep the capture-domain simulation at further phase
#                           relations, duty cycles and receiver timing, at
#                           each grade
# make power_baseline RELEASE_BUILD=DIR
#                           power baseline and planned figure of the gated
#                           clocks, from an earlier release's sign-off run
# make power_baseline_fail_once RELEASE_BUILD=DIR
#                           the same on spoilt inputs, all must fail
# make hold_buffers HOLD_TRACE_BUILD=DIR [HOLD_TRACE_SOURCE=CHECKOUT]
#                           hold buffers of a routed layout by cause, stage
#                           and setup slack at 900 MHz
# make hold_buffers_fail_once HOLD_TRACE_BUILD=DIR [HOLD_TRACE_SOURCE=CHECKOUT]
#                           the same on spoilt inputs, all must fail
# make grade_table GRADE_TABLE_RUNS="LABEL=DIR ..." [GRADE_TABLE_START="LABEL=DEF ..."]
#                           sign-off figures by release and speed grade
# make grade_table_fail_once GRADE_TABLE_RUNS="LABEL=DIR ..."
#                           the table on spoilt copies of the first run
#
# Power and IR figures come from a sign-off run of the power and ir checks
# alone, which this file does not start:
#   signoff run signoff/lychee_orx.toml --only power,ir -j 3 --out $(IR_RUN_DIR)
# The targets read the routed layout as it stands and never rebuild it; a
# missing file fails the script that needs it.

.PHONY: analysis analysis_fail_once capture_domain_sweep power_baseline power_baseline_fail_once \
        hold_buffers hold_buffers_fail_once

ANALYSIS_SCRIPTS := tests/analysis
ANALYSIS_DIR     ?= $(BUILD_DIR)/analysis
IR_RUN_DIR       ?= $(BUILD_DIR)/docs_ir
ROUTED_DEF       := $(PNR_DIR)/final.def

# ----------------------------------------------------------------------------
# Analyses
# ----------------------------------------------------------------------------
# $(call analysis_step,OUTPUT,COMMAND): the output is kept whatever the
# outcome, and a failing step stops make.
define analysis_step
	$(2) > $(ANALYSIS_DIR)/$(1) 2>&1; status=$$?; cat $(ANALYSIS_DIR)/$(1); exit $$status
endef

analysis:
	@mkdir -p $(ANALYSIS_DIR)
	$(call analysis_step,vt_mix.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/vt_mix.py $(PNR_DIR))
	$(call analysis_step,floorplan_tables.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/floorplan_tables.py $(ROUTED_DEF) $(SIGNOFF_CONFIG))
	$(call analysis_step,exceptions.txt,tclsh $(ANALYSIS_SCRIPTS)/exceptions.tcl constraints)
	$(call analysis_step,power_groups.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/power_groups.py $(ROUTED_DEF) $(IR_RUN_DIR) $(SIGNOFF_CONFIG))
	$(call analysis_step,ir_map.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/ir_map.py $(IR_RUN_DIR) $(SIGNOFF_CONFIG) $(ROUTED_DEF) $(ANALYSIS_DIR)/ir_map.png)

analysis_fail_once:
	$(ANALYSIS_SCRIPTS)/fail_once.sh $(PNR_DIR) $(IR_RUN_DIR) $(BUILD_DIR)/analysis_fail_once

# ----------------------------------------------------------------------------
# Power baseline of the gated clocks
# ----------------------------------------------------------------------------
# RELEASE_BUILD is the build folder of the release measured, read only.
# Release 1.2 signed off its ECO layout in signoff_freeze.
RELEASE_BUILD   ?=
RELEASE_SIGNOFF ?= signoff_freeze
KIT_LIB_DIR     ?= $(PLATFORM_DIR)/lib/NLDM

power_baseline:
	@test -n "$(RELEASE_BUILD)" || { echo "power_baseline: set RELEASE_BUILD to a release's build folder"; exit 2; }
	@mkdir -p $(ANALYSIS_DIR)
	$(call analysis_step,power_baseline.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/power_baseline.py $(RELEASE_BUILD)/$(RELEASE_SIGNOFF) $(SIGNOFF_CONFIG) $(KIT_LIB_DIR))

power_baseline_fail_once:
	@test -n "$(RELEASE_BUILD)" || { echo "power_baseline_fail_once: set RELEASE_BUILD to a release's build folder"; exit 2; }
	$(ANALYSIS_SCRIPTS)/power_baseline_fail_once.sh $(RELEASE_BUILD)/$(RELEASE_SIGNOFF) $(KIT_LIB_DIR) $(BUILD_DIR)/power_baseline_fail_once

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# HOLD_TRACE_BUILD is the build folder of the routed layout, read only.
# HOLD_TRACE_SOURCE is the checkout whose constraints and stage scripts made
# it. The layout is timed at the standard grade's period.
HOLD_TRACE_BUILD   ?= $(BUILD_DIR)
HOLD_TRACE_SOURCE  ?= .
HOLD_TRACE_GRADE   ?= 900m
HOLD_TRACE_THREADS ?= 4
HOLD_TRACE_DIR     ?= $(ANALYSIS_DIR)/hold_buffers
HOLD_TRACE_ENV = $(PNR_ENV) THREADS=$(HOLD_TRACE_THREADS) ORX_GRADE=$(HOLD_TRACE_GRADE) \
                 HOLD_TRACE_BUILD=$(HOLD_TRACE_BUILD) CONSTRAINT_DIR=$(HOLD_TRACE_SOURCE)/constraints \
                 OUT_DIR=$(HOLD_TRACE_DIR)

hold_buffers:
	@mkdir -p $(HOLD_TRACE_DIR)
	env $(HOLD_TRACE_ENV) timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(ANALYSIS_SCRIPTS)/hold_buffers.tcl \
	    > $(HOLD_TRACE_DIR)/trace.log 2>&1 || { grep -h -e "^hold_buffers" -e "Error" $(HOLD_TRACE_DIR)/trace.log; exit 1; }
	$(PYTHON) $(ANALYSIS_SCRIPTS)/hold_buffers.py $(HOLD_TRACE_DIR) $(HOLD_TRACE_BUILD)/pnr $(HOLD_TRACE_SOURCE)/flow \
	    > $(HOLD_TRACE_DIR)/hold_buffers.txt 2>&1; status=$$?; cat $(HOLD_TRACE_DIR)/hold_buffers.txt; exit $$status
	env $(HOLD_TRACE_ENV) timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(ANALYSIS_SCRIPTS)/hold_surplus.tcl \
	    > $(HOLD_TRACE_DIR)/surplus.log 2>&1; status=$$?; grep -h -e "^hold_surplus" -e "Error" $(HOLD_TRACE_DIR)/surplus.log; exit $$status

hold_buffers_fail_once:
	env $(HOLD_TRACE_ENV) FLOW_DIR=$(HOLD_TRACE_SOURCE)/flow PNR_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) \
	    $(ANALYSIS_SCRIPTS)/hold_buffers_fail_once.sh $(HOLD_TRACE_DIR) $(BUILD_DIR)/hold_buffers_fail_once

# ----------------------------------------------------------------------------
# Capture-domain sweep
# ----------------------------------------------------------------------------
# Each entry is one run's settings. Run 9 keeps obs_n at 0 ppm, so one phase
# relation holds throughout.
CAPTURE_SWEEP := \
    "+seed=5 +duty_w=0.492 +duty_n=0.492 +launch_ns=1.30" \
    "+seed=6 +duty_w=0.508 +duty_n=0.492 +launch_ns=0.05" \
    "+seed=7 +duty_w=0.492 +duty_n=0.508 +launch_ns=1.32 +narrow_ppm=-80" \
    "+seed=8 +duty_w=0.508 +duty_n=0.508 +launch_ns=1.00 +narrow_ppm=200 +core_ppm=100" \
    "+seed=9 +duty_w=0.492 +duty_n=0.508 +narrow_ppm=0" \
    "+seed=10 +duty_w=0.500 +duty_n=0.500 +narrow_ppm=-300"

capture_domain_sweep:
	@status=0; \
	for grade in $(GRADES); do \
	    index=4; \
	    for settings in $(CAPTURE_SWEEP); do \
	        index=$$((index + 1)); \
	        DEFINES="$(DESIGN_DEFINES)" tests/capture_domain/run.sh $$grade $(BUILD_DIR)/checks/capture_domain_sweep/$$grade/run_$$index $$settings || status=1; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Failing setup paths
# ----------------------------------------------------------------------------
# make failing_paths [FAILING_STAGE=9_cts FAILING_GRADE=1g PNR_DIR=...]
# Every failing setup path of a stage at SS in wide mode, classed by unit and
# cause. The fail-once run feeds the classifier a report cut before its end
# and one whose paths were taken out; both must fail.
.PHONY: failing_paths failing_paths_fail_once

FAILING_STAGE ?= 9_cts
FAILING_GRADE ?= $(LAYOUT_GRADE)
FAILING_DIR   ?= $(ANALYSIS_DIR)/failing_$(FAILING_STAGE)_$(FAILING_GRADE)

# The stage's database is read as it stands and never rebuilt.
failing_paths:
	@test -f $(PNR_DIR)/$(FAILING_STAGE).odb || { echo "failing_paths: no $(PNR_DIR)/$(FAILING_STAGE).odb"; exit 1; }
	@mkdir -p $(FAILING_DIR)
	env $(PNR_ENV) ORX_GRADE=$(FAILING_GRADE) STAGE=$(FAILING_STAGE) MODE=wide CORNER=ss OUT=$(FAILING_DIR)/paths.txt \
	    timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(ANALYSIS_SCRIPTS)/failing_paths.tcl > $(FAILING_DIR)/paths.log 2>&1 \
	    || { tail -20 $(FAILING_DIR)/paths.log; exit 1; }
	$(PYTHON) $(ANALYSIS_SCRIPTS)/failing_paths.py $(FAILING_DIR)/paths.txt $(FAILING_DIR)/classes.txt > /dev/null
	@sed -n '1,12p' $(FAILING_DIR)/classes.txt

failing_paths_fail_once:
	@test -s $(FAILING_DIR)/paths.txt || { echo "failing_paths_fail_once: run make failing_paths first"; exit 1; }
	@mkdir -p $(FAILING_DIR)/spoilt
	sed '/^end of paths/d' $(FAILING_DIR)/paths.txt > $(FAILING_DIR)/spoilt/cut.txt
	sed '/^Startpoint: /,$$d' $(FAILING_DIR)/paths.txt > $(FAILING_DIR)/spoilt/no_paths.txt
	echo "end of paths" >> $(FAILING_DIR)/spoilt/no_paths.txt
	@for spoil in cut no_paths; do \
	    if $(PYTHON) $(ANALYSIS_SCRIPTS)/failing_paths.py $(FAILING_DIR)/spoilt/$$spoil.txt > $(FAILING_DIR)/spoilt/$$spoil.log 2>&1; then \
	        echo "failing_paths_fail_once: $$spoil passed"; exit 1; fi; \
	    echo "failing_paths_fail_once: $$spoil fails as it must: $$(tail -1 $(FAILING_DIR)/spoilt/$$spoil.log)"; \
	done

# ----------------------------------------------------------------------------
# Planned power of the fast grade
# ----------------------------------------------------------------------------
# make power_plan PLAN_BEFORE=DIR/power.txt PLAN_AFTER=DIR/power.txt
# From two tree-stage estimates of make power_estimate (release 1.3's layout
# and the fast grade's), both with the standard grade's activity, which the
# plan scales. The fail-once run drops a group from the second.
.PHONY: power_plan power_plan_fail_once

PLAN_BEFORE ?= $(BUILD_DIR)/power/release_13_tree/900m/power.txt
PLAN_AFTER  ?= $(BUILD_DIR)/power/10_cts_repair/900m/power.txt

power_plan:
	$(PYTHON) $(ANALYSIS_SCRIPTS)/power_plan.py $(PLAN_BEFORE) $(PLAN_AFTER)

power_plan_fail_once:
	@mkdir -p $(ANALYSIS_DIR)
	grep -v "^core logic " $(PLAN_AFTER) > $(ANALYSIS_DIR)/power_plan_spoilt.txt
	@if $(PYTHON) $(ANALYSIS_SCRIPTS)/power_plan.py $(PLAN_BEFORE) $(ANALYSIS_DIR)/power_plan_spoilt.txt \
	    > $(ANALYSIS_DIR)/power_plan_spoilt.log 2>&1; then echo "power_plan_fail_once: the spoilt estimate passed"; exit 1; fi
	@echo "power_plan_fail_once: fails as it must: $$(tail -1 $(ANALYSIS_DIR)/power_plan_spoilt.log)"

# ----------------------------------------------------------------------------
# Sign-off figures by release and grade
# ----------------------------------------------------------------------------
# Each LABEL=DIR is a finished sign-off run, read only, whose column is headed
# by LABEL and the run's core period. A LABEL=DEF of GRADE_TABLE_START is the
# scan-swapped floorplan of that release, for its starting utilisation.
.PHONY: grade_table grade_table_fail_once

GRADE_TABLE_RUNS  ?=
GRADE_TABLE_START ?=

grade_table:
	@test -n "$(GRADE_TABLE_RUNS)" || { echo "grade_table: set GRADE_TABLE_RUNS to LABEL=DIR of each sign-off run"; exit 2; }
	@mkdir -p $(ANALYSIS_DIR)
	$(call analysis_step,grade_table.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/grade_table.py $(addprefix --start ,$(GRADE_TABLE_START)) $(GRADE_TABLE_RUNS))

grade_table_fail_once:
	@test -n "$(GRADE_TABLE_RUNS)" || { echo "grade_table_fail_once: set GRADE_TABLE_RUNS to LABEL=DIR of each sign-off run"; exit 2; }
	PYTHON=$(PYTHON) $(ANALYSIS_SCRIPTS)/grade_table_fail_once.sh $(lastword $(subst =, ,$(firstword $(GRADE_TABLE_RUNS)))) \
	    $(BUILD_DIR)/grade_table_fail_once

# ----------------------------------------------------------------------------
# Read buses of the capture macros
# ----------------------------------------------------------------------------
# Routed length of every read bus net against its half-perimeter, by macro,
# on the routed DEF. The spoilt copies must fail: one cut inside its nets,
# and one whose first read bus net of the first capture pair lost its wire.
BUS_DETOUR_SPOILT := $(BUILD_DIR)/bus_detour_fail_once

.PHONY: bus_detour bus_detour_fail_once

bus_detour:
	@mkdir -p $(ANALYSIS_DIR)
	$(call analysis_step,bus_detour.txt,$(PYTHON) $(ANALYSIS_SCRIPTS)/bus_detour.py $(ROUTED_DEF) --lef-dir $(PLATFORM_DIR)/lef)

bus_detour_fail_once:
	@test -f $(ROUTED_DEF) || { echo "bus_detour_fail_once: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@rm -rf $(BUS_DETOUR_SPOILT) && mkdir -p $(BUS_DETOUR_SPOILT)
	head -n $$(( $$(grep -n '^NETS' $(ROUTED_DEF) | cut -d: -f1) + 2000 )) $(ROUTED_DEF) > $(BUS_DETOUR_SPOILT)/cut.def
	awk 'BEGIN { net = "" } /^ *- / { net = $$0; drop = 0 } \
	     net != "" && !done && /u_cap0_ref0\.u_macro rd_out\[0\]/ { drop = 1; done = 1 } \
	     { if (drop && /^ *(\+ ROUTED|NEW) /) { $$0 = ($$0 ~ /;[ \t]*$$/) ? "      ;" : "" } print }' $(ROUTED_DEF) > $(BUS_DETOUR_SPOILT)/unrouted.def
	@if cmp -s $(ROUTED_DEF) $(BUS_DETOUR_SPOILT)/unrouted.def; then echo "bus_detour_fail_once: the unrouted copy equals the DEF"; exit 1; fi
	@for spoil in cut unrouted; do \
	    if $(PYTHON) $(ANALYSIS_SCRIPTS)/bus_detour.py $(BUS_DETOUR_SPOILT)/$$spoil.def --lef-dir $(PLATFORM_DIR)/lef \
	        > $(BUS_DETOUR_SPOILT)/$$spoil.log 2>&1; then echo "bus_detour_fail_once: $$spoil passed"; exit 1; fi; \
	    echo "bus_detour_fail_once: $$spoil fails as it must: $$(tail -1 $(BUS_DETOUR_SPOILT)/$$spoil.log)"; \
	done

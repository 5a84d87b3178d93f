# ============================================================================
# Makefile : synthesis, layout stages and checks of lychee_orx
# ============================================================================
# make            synthesis, placement, placed timing and the early check
# make synth      netlist at build/synth
# make floorplan  floorplan, taps, power grid and scan swap
# make place      through detailed placement, with timing in every mode
# make early      sign-off's early check on the placed design
# make test       what CI runs
# make signoff    the whole sign-off run
#
# A stage runs again only when the content of its inputs changes: each has
# a stamp that holds a hash of its inputs and settings, rewritten only when
# that hash differs.

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

LANES         ?= 4
THREADS       := 4
STAGE_TIMEOUT ?= 7200
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR   := build
SYNTH_DIR   := $(BUILD_DIR)/synth
PNR_DIR     := $(BUILD_DIR)/pnr
LOG_DIR     := $(PNR_DIR)/logs

SYNTH_NETLIST := $(SYNTH_DIR)/lychee_orx.synth.v
RTL_FILES     := $(sort $(wildcard rtl/*.v))
SDC_FILES     := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG := signoff/lychee_orx.toml

.PHONY: all synth floorplan global_place place early test model_tests signoff_ci power_sources signoff FORCE
all: place early

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call refresh_stamp,STAMP,FILES,SETTINGS)
define refresh_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "changed inputs: $(notdir $(1))"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,LANES=$(LANES) $(SYNTH_RUN) $(PLATFORM_DIR))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) LANES=$(LANES) OUT=$(SYNTH_DIR) THREADS=$(THREADS) PLATFORM=$(PLATFORM_DIR) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) \
          PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) SYNTH_NETLIST=$(SYNTH_NETLIST)
PNR_COMMON = flow/common.tcl $(SDC_FILES) $(PNR_TOOL_OPTIONS) tools/tools.mk

# $(call pnr_stage,STAGE,INPUT)
define pnr_stage
$(PNR_DIR)/$(1).stamp: FORCE $(2)
	$$(call refresh_stamp,$$@,flow/$(1).tcl $(PNR_COMMON) $(2),$(PNR_RUN) $(PLATFORM_DIR))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR)
	env $(PNR_ENV) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,$(SYNTH_NETLIST)))
$(eval $(call pnr_stage,2_tapcell,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_tapcell.odb))
$(eval $(call pnr_stage,4_scan_swap,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_global_place,$(PNR_DIR)/4_scan_swap.odb))
$(eval $(call pnr_stage,6_resize,$(PNR_DIR)/5_global_place.odb))
$(eval $(call pnr_stage,7_detail_place,$(PNR_DIR)/6_resize.odb))

# $(call timing_report,STAGE,MODE)
define timing_report
$(PNR_DIR)/reports/timing_$(1)_$(2).stamp: FORCE $(PNR_DIR)/$(1).odb
	$$(call refresh_stamp,$$@,flow/report_timing.tcl $(PNR_COMMON) $(PNR_DIR)/$(1).odb,$(PNR_RUN) $(PLATFORM_DIR))

$(PNR_DIR)/reports/timing_$(1)_$(2).txt: $(PNR_DIR)/reports/timing_$(1)_$(2).stamp
	@mkdir -p $(LOG_DIR)
	env $(PNR_ENV) STAGE=$(1) MODE=$(2) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/report_timing.tcl \
	    > $(LOG_DIR)/timing_$(1)_$(2).log 2>&1 || { tail -40 $(LOG_DIR)/timing_$(1)_$(2).log; exit 1; }
	@grep -h "^timing " $(LOG_DIR)/timing_$(1)_$(2).log
endef

$(eval $(call timing_report,7_detail_place,wide))
$(eval $(call timing_report,7_detail_place,narrow))
$(eval $(call timing_report,7_detail_place,shift))

# Each stage writes its DEF beside its database.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@

floorplan: $(PNR_DIR)/4_scan_swap.odb
global_place: $(PNR_DIR)/5_global_place.odb
place: $(PNR_DIR)/7_detail_place.odb \
       $(PNR_DIR)/reports/timing_7_detail_place_wide.txt \
       $(PNR_DIR)/reports/timing_7_detail_place_narrow.txt \
       $(PNR_DIR)/reports/timing_7_detail_place_shift.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The early check judges the constraints of every mode, and the taps, on a
# placed design.
EARLY_DEF ?= $(PNR_DIR)/7_detail_place.def

early: $(EARLY_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(THREADS) --out $(BUILD_DIR)/signoff_early

model_tests:
	$(PYTHON) model/tests/run_tests.py

signoff_ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_ci

# CI: model, bench and locked files, then the flow through global placement
# and the early check on its database.
test: model_tests signoff_ci
	$(MAKE) early EARLY_DEF=$(PNR_DIR)/5_global_place.def

# Sign-off feeds the grid at the bump points of its configuration, which
# must be those that the power grid stage wrote for this die.
power_sources: $(PNR_DIR)/3_pdn.odb
	@grep -E '^sources|"M9"' $(PNR_DIR)/reports/3_pdn_bumps.toml > $(PNR_DIR)/reports/bumps_built.txt
	@grep -E '^sources|"M9"' $(SIGNOFF_CONFIG) > $(PNR_DIR)/reports/bumps_committed.txt
	@diff -q $(PNR_DIR)/reports/bumps_built.txt $(PNR_DIR)/reports/bumps_committed.txt > /dev/null \
	    || { echo "the [power] sources of $(SIGNOFF_CONFIG) are not this die's: copy them from $(PNR_DIR)/reports/3_pdn_bumps.toml"; exit 1; }
	@echo "power sources: $(SIGNOFF_CONFIG) holds the bump points of this die"

signoff: place power_sources
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff

FORCE:

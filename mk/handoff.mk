# ============================================================================
# handoff.mk : hand-off views of the routed block and their checks
# ============================================================================
# Included by mk/route.mk.
#
# make handoff            every view, then every check of the views
# make handoff_views      the views alone
# make handoff_fail_once  each check on spoilt copies of the views, all must fail
#
# HANDOFF_FROM names the folder of the routed database (final.odb, .def and
# .gds); by default the flow's own, which make brings up to date first. A
# copy elsewhere is read as it stands.

.PHONY: handoff handoff_views handoff_checks handoff_fail_once

HANDOFF_FROM  ?= $(PNR_DIR)
HANDOFF_DIR   ?= $(BUILD_DIR)/handoff
HANDOFF_SLACK ?= $(BUILD_DIR)/handoff_slack
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
HANDOFF_TESTS := tests/handoff

# Extraction and the SDC's numbers come from OpenROAD, as sign-off's do;
# the checks' timer is an open one, as the chip team's would be.
HANDOFF_OPENROAD ?= openroad -no_init -exit
HANDOFF_TIMER   ?= sta

HANDOFF_CORNERS := ss ff
VIEW_MODES      := wide narrow

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(HANDOFF_FROM) THREADS=$(THREADS) \
              PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_VIEW_HOOK=$(HANDOFF_VIEW_HOOK)
CHECK_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_TIMER=$(HANDOFF_TIMER) THREADS=$(THREADS) \
              HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_SDC  := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lychee_orx_$(mode)_$(corner).sdc))
HANDOFF_LIB  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lychee_orx_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lychee_orx_$(corner).spef)
HANDOFF_FILES := $(HANDOFF_DIR)/lychee_orx.gds $(HANDOFF_DIR)/lychee_orx.lef $(HANDOFF_DIR)/lychee_orx.v \
                 $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB)

# $(call handoff_run,SCRIPT,LOG,SETTINGS)
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) $(3) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# Mode and corner of a view's stem, such as wide_ss
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_DIR)/lychee_orx.gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lychee_orx.lef: $(HANDOFF_FROM)/final.odb flow/handoff/abstract.tcl
	$(call handoff_run,abstract,abstract)

$(HANDOFF_DIR)/lychee_orx.v: $(HANDOFF_FROM)/final.odb flow/handoff/netlist.tcl
	$(call handoff_run,netlist,netlist)

# The parasitics are extracted again from the DEF in OpenROAD, as sign-off
# extracts them: the router's own extraction of the final stage reads setup
# slack some picoseconds lower than sign-off does. The kit has one set of
# extraction rules, so both corners' files are the one extraction.
HANDOFF_EXTRACTED := $(HANDOFF_DIR)/work/lychee_orx.spef

$(HANDOFF_EXTRACTED): $(HANDOFF_FROM)/final.def flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) timeout $(STAGE_TIMEOUT) $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl \
	    > $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -40 $(HANDOFF_LOGS)/parasitics.log; exit 1; }

$(HANDOFF_DIR)/lychee_orx_%.spef: $(HANDOFF_EXTRACTED)
	cp $< $@

# The kit's clock gates pass their clock only where ENA or SE is not held
# at a constant, by a condition on the arc; in shift mode scan_en holds SE
# at 1, and the registers behind every gate lose their clock. The SDC and
# its checks read the sequential libraries without that condition.
HANDOFF_LIBERTY := $(HANDOFF_DIR)/work/liberty
GATE_CONDITION  := when : "(ENA) + (!ENA \* SE)";
SEQ_LIBRARIES   := $(foreach corner,SS FF,$(foreach vt,LVT SLVT RVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q '$(GATE_CONDITION)' $< || { echo "handoff: no clock gate condition in $<"; exit 1; }
	sed 's/$(GATE_CONDITION)//' $< > $@

$(HANDOFF_DIR)/lychee_orx_%.sdc: $(HANDOFF_FROM)/final.def $(HANDOFF_EXTRACTED) $(SEQ_LIBRARIES) flow/handoff/sdc.tcl \
                                 flow/common.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) timeout $(STAGE_TIMEOUT) \
	    $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/lychee_orx_%.lib: $(HANDOFF_DIR)/lychee_orx_%.sdc $(HANDOFF_FROM)/final.odb $(HANDOFF_EXTRACTED) \
                                 flow/handoff/timing_view.tcl $(HANDOFF_VIEW_HOOK)
	$(call handoff_run,timing_view,timing_view_$*,MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*))

handoff_views: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Sign-off's slack of the same layout
# ----------------------------------------------------------------------------
# The SDC check compares with sign-off's worst slack, from a slack-only run
# in a folder of its own, which the run empties first. Sign-off reads the
# DEF that its configuration names and the constraints of the work tree;
# their hashes at the time of the run are kept, so that the check can
# refuse figures of another layout or other constraints.
SIGNOFF_DEF          := $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG))
HANDOFF_SLACK_REPORT := $(HANDOFF_SLACK)/report.json
HANDOFF_SLACK_INPUTS := $(HANDOFF_DIR)/signoff_inputs.sha256

$(HANDOFF_DIR)/signoff_slack.stamp: FORCE
	$(call refresh_stamp,$@,$(HANDOFF_FROM)/final.def $(SDC_FILES) $(SIGNOFF_CONFIG),$(SIGNOFF))

$(HANDOFF_SLACK_REPORT): $(HANDOFF_DIR)/signoff_slack.stamp
	sha256sum $(SIGNOFF_DEF) $(SDC_FILES) > $(HANDOFF_SLACK_INPUTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -j $(THREADS) --out $(HANDOFF_SLACK)
	@sha256sum --quiet -c $(HANDOFF_SLACK_INPUTS) \
	    || { echo "handoff: the layout or constraints changed during the sign-off run"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call handoff_check,NAME,COMMAND): the log becomes the target on a pass
define handoff_check
	@mkdir -p $(HANDOFF_DIR)/checks
	@env $(CHECK_ENV) timeout $(STAGE_TIMEOUT) $(2) > $(HANDOFF_DIR)/checks/$(1).log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/checks/$(1).log; \
	    if [ $$status -ne 0 ]; then exit 1; fi
	@mv $(HANDOFF_DIR)/checks/$(1).log $@
endef

HANDOFF_CHECKS := $(foreach check,abstract gds netlist sdc model,$(HANDOFF_DIR)/checks/$(check).txt)

# The abstract check takes the supply pins' clearance from the kit's spacing
# tables.
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(HANDOFF_DIR)/checks/abstract.txt: $(HANDOFF_DIR)/lychee_orx.lef $(HANDOFF_FROM)/final.def $(HANDOFF_TECH_LEF) \
                                    $(HANDOFF_TESTS)/abstract_check.py
	$(call handoff_check,abstract,$(PYTHON) $(HANDOFF_TESTS)/abstract_check.py $< $(HANDOFF_FROM)/final.def \
	    $(HANDOFF_TECH_LEF))

$(HANDOFF_DIR)/checks/gds.txt: $(HANDOFF_DIR)/lychee_orx.gds $(HANDOFF_FROM)/final.def $(HANDOFF_TESTS)/gds_check.py
	$(call handoff_check,gds,$(PYTHON) $(HANDOFF_TESTS)/gds_check.py $< $(HANDOFF_FROM)/final.def)

$(HANDOFF_DIR)/checks/netlist.txt: $(HANDOFF_DIR)/lychee_orx.v $(HANDOFF_SPEF) $(HANDOFF_FROM)/final.def \
                                   $(wildcard $(HANDOFF_TESTS)/netlist_check.* $(HANDOFF_TESTS)/timer.*)
	$(call handoff_check,netlist,$(PYTHON) $(HANDOFF_TESTS)/netlist_check.py $< $(HANDOFF_FROM)/final.def $(HANDOFF_SPEF))

$(HANDOFF_DIR)/checks/sdc.txt: $(HANDOFF_SDC) $(HANDOFF_DIR)/lychee_orx.v $(HANDOFF_SPEF) $(HANDOFF_SLACK_REPORT) \
                               $(wildcard $(HANDOFF_TESTS)/sdc_check.* $(HANDOFF_TESTS)/timer.*)
	$(call handoff_check,sdc,$(PYTHON) $(HANDOFF_TESTS)/sdc_check.py $(HANDOFF_DIR) $(HANDOFF_SLACK_REPORT) \
	    $(HANDOFF_SLACK_INPUTS) $(HANDOFF_FROM)/final.def)

$(HANDOFF_DIR)/checks/model.txt: $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF_DIR)/lychee_orx.v $(HANDOFF_SPEF) \
                                 $(wildcard $(HANDOFF_TESTS)/model_check.* $(HANDOFF_TESTS)/timer.*)
	$(call handoff_check,model,$(PYTHON) $(HANDOFF_TESTS)/model_check.py $(HANDOFF_DIR))

handoff_checks: $(HANDOFF_CHECKS)

handoff: handoff_views handoff_checks

# Each check on spoilt copies of the views: all must fail
handoff_fail_once: $(HANDOFF_FILES) $(HANDOFF_SLACK_REPORT)
	env $(CHECK_ENV) $(HANDOFF_TESTS)/fail_once.sh $(HANDOFF_DIR) $(HANDOFF_FROM) $(HANDOFF_SLACK_REPORT) \
	    $(HANDOFF_SLACK_INPUTS) $(HANDOFF_DIR)/fail_once

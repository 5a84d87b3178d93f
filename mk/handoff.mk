# ============================================================================
# handoff.mk : hand-off views of the routed block and their checks
# ============================================================================
# Included by mk/route.mk.
#
# make handoff            every view, then every check of the views
# make handoff_views      the views alone
# make handoff_fail_once  each check on spoilt copies of the views, all must fail;
#                         for the derivative also on release 1.4's views in its
#                         place (make handoff_fail_release alone)
#
# HANDOFF_FROM names the folder of the routed database (final.odb, .def and
# .gds); by default the flow's own, which make brings up to date first. A
# copy elsewhere is read as it stands.
#
# One layout serves every grade of GRADES. The LEF, GDS, netlist and SPEF
# stand in HANDOFF_DIR. The SDC and Liberty views of a grade stand in a
# folder of that grade and carry it in their names, such as
# 1g/lychee_orx_1g_wide_ss.sdc. Every file name starts with the variant's
# name (lychee_orx_l4.lef, 900m/lychee_orx_l4_900m_shift_ss.sdc), and the
# cell in every view is lychee_orx.

.PHONY: handoff handoff_views handoff_checks handoff_fail_once handoff_fail_spoilt handoff_fail_release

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
HANDOFF_NAME    := $(VARIANT)

# The variant's sign-off configuration of each grade
$(foreach grade,$(GRADES),$(if $(SIGNOFF_CONFIG_$(grade)),,$(error handoff.mk: grade $(grade) of $(VARIANT) has no sign-off configuration)))

# The layout settings reach every constraint read, so that the shift-mode
# files hold the variant's receiver input hold (ORX_SHIFT_RX_HOLD).
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(HANDOFF_FROM) THREADS=$(THREADS) \
              PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) \
              HANDOFF_VIEW_HOOK=$(HANDOFF_VIEW_HOOK) $(LAYOUT_SETTINGS)
CHECK_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_TIMER=$(HANDOFF_TIMER) THREADS=$(THREADS) \
              HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_NAME=$(HANDOFF_NAME) \
              $(LAYOUT_SETTINGS)

# A change of the layout settings alone rewrites the SDC.
HANDOFF_SETTINGS := $(HANDOFF_DIR)/work/settings.txt

$(HANDOFF_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "$(LAYOUT_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Views of the layout
# ----------------------------------------------------------------------------
HANDOFF_GDS     := $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
HANDOFF_LEF     := $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_NAME).v
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).spef)
LAYOUT_FILES    := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

# $(call handoff_run,SCRIPT,LOG,SETTINGS)
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) $(3) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/handoff/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

$(HANDOFF_GDS): $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_FROM)/final.odb flow/handoff/abstract.tcl
	$(call handoff_run,abstract,abstract)

$(HANDOFF_NETLIST): $(HANDOFF_FROM)/final.odb flow/handoff/netlist.tcl
	$(call handoff_run,netlist,netlist)

# The parasitics are extracted again from the DEF in OpenROAD, as sign-off
# extracts them: the router's own extraction of the final stage reads setup
# slack some picoseconds lower than sign-off does. The kit has one set of
# extraction rules, so both corners' files are the one extraction.
HANDOFF_EXTRACTED := $(HANDOFF_DIR)/work/$(HANDOFF_NAME).spef

$(HANDOFF_EXTRACTED): $(HANDOFF_FROM)/final.def flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) timeout $(STAGE_TIMEOUT) $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl \
	    > $(HANDOFF_LOGS)/parasitics.log 2>&1 || { tail -40 $(HANDOFF_LOGS)/parasitics.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_EXTRACTED)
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

# ----------------------------------------------------------------------------
# Views of each grade
# ----------------------------------------------------------------------------
# Mode and corner of a view's stem, such as wide_ss
view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

grade_sdc = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_$(mode)_$(corner).sdc))
grade_lib = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_$(mode)_$(corner).lib))

# $(call grade_views,GRADE): the grade's SDC and Liberty rules. The grade
# reaches the constraints through ORX_GRADE, which overrides the layout's.
define grade_views
$(HANDOFF_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_%.sdc: $(HANDOFF_FROM)/final.def $(HANDOFF_EXTRACTED) $(SEQ_LIBRARIES) flow/handoff/sdc.tcl \
                                          flow/common.tcl $(SDC_FILES) $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) ORX_GRADE=$(1) MODE=$$(call view_mode,$$*) CORNER=$$(call view_corner,$$*) timeout $(STAGE_TIMEOUT) \
	    $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$$*.log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/sdc_$(1)_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_%.sdc $(HANDOFF_FROM)/final.odb \
                                          $(HANDOFF_EXTRACTED) flow/handoff/timing_view.tcl $(HANDOFF_VIEW_HOOK)
	$$(call handoff_run,timing_view,timing_view_$(1)_$$*,ORX_GRADE=$(1) MODE=$$(call view_mode,$$*) CORNER=$$(call view_corner,$$*))
endef

$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

HANDOFF_FILES := $(LAYOUT_FILES) $(foreach grade,$(GRADES),$(call grade_sdc,$(grade)) $(call grade_lib,$(grade)))

handoff_views: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Sign-off's slack of the same layout, at each grade
# ----------------------------------------------------------------------------
# The SDC check of a grade compares with sign-off's worst slack from a
# slack-only run of that grade's configuration, in a folder of its own,
# which the run empties first. Sign-off reads the DEF that its
# configuration names, which must equal the hand-off's, and the constraints
# of the work tree. Their hashes at the time of the run are kept, so that
# the check can refuse figures of another layout or other constraints. The
# configuration is the variant's own for that grade (SIGNOFF_CONFIG_GRADE).
#
# A layout that misses a grade still gives that grade's figures: the run
# then ends with code 1 and its report holds the failed slack check, which
# the SDC check reads and fails on.

# $(call grade_slack,GRADE)
define grade_slack
HANDOFF_SLACK_REPORT_$(1) := $(HANDOFF_SLACK)/$(1)/report.json
HANDOFF_SLACK_INPUTS_$(1) := $(HANDOFF_DIR)/$(1)/signoff_inputs.sha256
SIGNOFF_DEF_$(1)          := $$(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG_$(1)))

$(HANDOFF_DIR)/$(1)/signoff_slack.stamp: FORCE
	$$(call refresh_stamp,$$@,$(HANDOFF_FROM)/final.def $(SDC_FILES) $(wildcard signoff/*.toml),$(SIGNOFF) $(SIGNOFF_CONFIG_$(1)) $(LAYOUT_SETTINGS))

$(HANDOFF_SLACK)/$(1)/report.json: $(HANDOFF_DIR)/$(1)/signoff_slack.stamp
	@cmp -s $$(SIGNOFF_DEF_$(1)) $(HANDOFF_FROM)/final.def \
	    || { echo "handoff: $(SIGNOFF_CONFIG_$(1)) reads $$(SIGNOFF_DEF_$(1)), which is not $(HANDOFF_FROM)/final.def"; exit 1; }
	sha256sum $$(SIGNOFF_DEF_$(1)) $(SDC_FILES) > $$(HANDOFF_SLACK_INPUTS_$(1))
	@status=0; \
	env ORX_GRADE=$(1) $(LAYOUT_SETTINGS) $(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) --only slack -j $(THREADS) --out $(HANDOFF_SLACK)/$(1) \
	    || status=$$$$?; \
	if [ $$$$status -ne 0 ] && { [ $$$$status -ne 1 ] || [ ! -s $$@ ]; }; then exit 1; fi; \
	if [ $$$$status -eq 1 ]; then echo "handoff: sign-off's slack check fails at grade $(1); the SDC check will fail on it"; fi
	@sha256sum --quiet -c $$(HANDOFF_SLACK_INPUTS_$(1)) \
	    || { echo "handoff: the layout or constraints changed during the sign-off run"; rm -f $$@; exit 1; }
endef

$(foreach grade,$(GRADES),$(eval $(call grade_slack,$(grade))))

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

# The release-1.3 abstract binds the two-lane block alone; every variant's
# abstract is held to its own DEF and to the die of its pinned core.
HANDOFF_LEF_CHECKS := abstract $(if $(filter lychee_orx,$(VARIANT)),abstract_release)
HANDOFF_CHECKS := $(foreach check,$(HANDOFF_LEF_CHECKS) gds netlist,$(HANDOFF_DIR)/checks/$(check).txt) \
                  $(foreach grade,$(GRADES),$(HANDOFF_DIR)/checks/sdc_$(grade).txt $(HANDOFF_DIR)/checks/model_$(grade).txt)

# The abstract check takes the supply pins' clearance from the kit's spacing
# tables, and the die from the core and its margin of 2.16 um (eight rows)
# that the floorplan stage puts around it.
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_DIE      := $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_WIDTH) + 4.32, $(CORE_HEIGHT) + 4.32 }')

$(HANDOFF_DIR)/checks/abstract.txt: $(HANDOFF_LEF) $(HANDOFF_FROM)/final.def $(HANDOFF_TECH_LEF) \
                                    $(HANDOFF_TESTS)/abstract_check.py
	$(call handoff_check,abstract,$(PYTHON) $(HANDOFF_TESTS)/abstract_check.py $< $(HANDOFF_FROM)/final.def \
	    $(HANDOFF_TECH_LEF) $(HANDOFF_DIE))

# Die, pins and macro placement of the two-lane block are those of release
# 1.3, so the chip keeps its abstract: the LEF must equal release 1.3's byte
# for byte.
RELEASE_LEF_SHA256 := $(HANDOFF_TESTS)/release_lef.sha256

$(HANDOFF_DIR)/checks/abstract_release.txt: $(HANDOFF_LEF) $(RELEASE_LEF_SHA256) \
                                            $(HANDOFF_TESTS)/release_lef_check.py
	$(call handoff_check,abstract_release,$(PYTHON) $(HANDOFF_TESTS)/release_lef_check.py $< $(RELEASE_LEF_SHA256))

$(HANDOFF_DIR)/checks/gds.txt: $(HANDOFF_GDS) $(HANDOFF_FROM)/final.def $(HANDOFF_TESTS)/gds_check.py
	$(call handoff_check,gds,$(PYTHON) $(HANDOFF_TESTS)/gds_check.py $< $(HANDOFF_FROM)/final.def)

$(HANDOFF_DIR)/checks/netlist.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_FROM)/final.def \
                                   $(wildcard $(HANDOFF_TESTS)/netlist_check.* $(HANDOFF_TESTS)/timer.*)
	$(call handoff_check,netlist,$(PYTHON) $(HANDOFF_TESTS)/netlist_check.py $< $(HANDOFF_FROM)/final.def $(HANDOFF_SPEF))

# $(call grade_checks,GRADE): the grade's SDC against its own sign-off and
# the variant's receiver input hold in shift mode, and its Liberty views
# against flat timing under its own SDC
define grade_checks
$(HANDOFF_DIR)/checks/sdc_$(1).txt: $(call grade_sdc,$(1)) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
                                    $(HANDOFF_SLACK_REPORT_$(1)) constraints/grade_$(1).sdc $(HANDOFF_SETTINGS) \
                                    $(wildcard $(HANDOFF_TESTS)/sdc_check.* $(HANDOFF_TESTS)/sdc_timing.tcl $(HANDOFF_TESTS)/timer.*)
	$$(call handoff_check,sdc_$(1),$(PYTHON) $(HANDOFF_TESTS)/sdc_check.py $(HANDOFF_DIR) $(1) \
	    $(HANDOFF_SLACK_REPORT_$(1)) $(HANDOFF_SLACK_INPUTS_$(1)) $(HANDOFF_FROM)/final.def)

$(HANDOFF_DIR)/checks/model_$(1).txt: $(call grade_lib,$(1)) $(call grade_sdc,$(1)) $(HANDOFF_NETLIST) \
                                      $(HANDOFF_SPEF) $(wildcard $(HANDOFF_TESTS)/model_check.* $(HANDOFF_TESTS)/timer.*)
	$$(call handoff_check,model_$(1),$(PYTHON) $(HANDOFF_TESTS)/model_check.py $(HANDOFF_DIR) $(1))
endef

$(foreach grade,$(GRADES),$(eval $(call grade_checks,$(grade))))

handoff_checks: $(HANDOFF_CHECKS)

handoff: handoff_views handoff_checks

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each check on spoilt copies of the views, and each grade's SDC against
# the other grade's sign-off where the variant has two: all must fail. The
# spoilt views are the layout grade's.
OTHER_GRADE   := $(firstword $(filter-out $(LAYOUT_GRADE),$(GRADES)))
SLACK_REPORTS := $(foreach grade,$(GRADES),$(HANDOFF_SLACK_REPORT_$(grade)))

handoff_fail_once: handoff_fail_spoilt $(if $(filter lychee_orx,$(VARIANT)),,handoff_fail_release)

handoff_fail_spoilt: $(HANDOFF_FILES) $(SLACK_REPORTS)
	env $(CHECK_ENV) $(if $(filter abstract_release,$(HANDOFF_LEF_CHECKS)),RELEASE_LEF_SHA256=$(RELEASE_LEF_SHA256)) \
	    $(HANDOFF_TESTS)/fail_once.sh $(HANDOFF_DIR) $(HANDOFF_FROM) $(HANDOFF_SLACK) $(HANDOFF_DIR)/fail_once \
	    $(LAYOUT_GRADE) $(OTHER_GRADE)

# Release 1.4's views in a variant's place: the release's files under the
# variant's names against the variant's layout and sign-off, the release's
# wide and shift files among the variant's own views, and the variant's own
# shift-mode SDC written without the receiver input hold, as release 1.4's
# constraints write it. Every check must fail. RELEASE_VIEWS holds the views
# that make handoff wrote for lychee_orx.
RELEASE_VIEWS ?= build/handoff
RELEASE_NAME  := lychee_orx
UNHELD_DIR    := $(HANDOFF_DIR)/unheld
UNHELD_SDC    := $(foreach grade,$(GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(UNHELD_DIR)/$(grade)/$(HANDOFF_NAME)_$(grade)_shift_$(corner).sdc))

# $(call unheld_sdc,GRADE): the variant's shift-mode SDC with release 1.4's
# receiver input hold, which, set after the layout settings, replaces the
# variant's own.
define unheld_sdc
$(UNHELD_DIR)/$(1)/$(HANDOFF_NAME)_$(1)_shift_%.sdc: $(HANDOFF_FROM)/final.def $(HANDOFF_EXTRACTED) $(SEQ_LIBRARIES) \
                                                     flow/handoff/sdc.tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_LOGS)
	env $(HANDOFF_ENV) ORX_SHIFT_RX_HOLD=0.0 HANDOFF_SDC_DIR=$(UNHELD_DIR)/$(1) ORX_GRADE=$(1) MODE=shift CORNER=$$* \
	    timeout $(STAGE_TIMEOUT) $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/unheld_$(1)_$$*.log 2>&1 \
	    || { tail -40 $(HANDOFF_LOGS)/unheld_$(1)_$$*.log; exit 1; }
endef

$(foreach grade,$(GRADES),$(eval $(call unheld_sdc,$(grade))))

handoff_fail_release: $(HANDOFF_FILES) $(SLACK_REPORTS) $(UNHELD_SDC)
	@test "$(VARIANT)" != "$(RELEASE_NAME)" || { echo "handoff_fail_release: $(VARIANT) is release 1.4 itself"; exit 1; }
	env $(CHECK_ENV) RELEASE_NAME=$(RELEASE_NAME) HANDOFF_DIE="$(HANDOFF_DIE)" $(HANDOFF_TESTS)/fail_release.sh \
	    $(HANDOFF_DIR) $(HANDOFF_FROM) $(HANDOFF_SLACK) $(HANDOFF_DIR)/fail_release $(LAYOUT_GRADE) $(RELEASE_VIEWS) $(UNHELD_DIR)

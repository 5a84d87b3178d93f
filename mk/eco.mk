# ============================================================================
# eco.mk : coefficient freeze, an ECO on release 1.1
# ============================================================================
# Included by the Makefile after mk/route.mk.
#
# make eco_sources     the release's sources copied and patched by eco/*.patch
# make eco_synth       synthesis of the patched copy, the change's reference
# make eco             the ECO stage on release 1.1's final database, and GDS
# make eco_pictures    the ECO's gates on the layout, in runs/
# make eco_fail_once   the ECO stage on spoilt copies, each must stop
# make eco_own_checks  the project's own checks on the ECO layout
# make eco_handoff     hand-off views of the ECO layout, checked, and its LEF
#                      against release 1.1's
# make eco_model_tests the copy's model tests and bench cases
# make signoff_freeze_ci  sign-off's lock, design, bench, coverage and mutants
#                      checks of the change, on the patched copy
#
# Release 1.1's RTL, bench, model and scripts are never edited: its layout
# is built by the release stages as before, and the change is a patch on a
# copy and a stage on the release's final database.

.PHONY: eco_sources eco_synth eco eco_pictures eco_fail_once eco_own_checks eco_model_tests eco_handoff signoff_freeze_ci \
        eco_scan_flush eco_four_state eco_capture_domain eco_measures eco_clock_reach eco_exceptions

ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_PNR     := $(ECO_DIR)/pnr
ECO_LOGS    := $(ECO_PNR)/logs
ECO_CONFIG  := signoff/lychee_orx-freeze.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# What the copy holds: the patches may touch the RTL, bench, model and case
# files; synthesis runs in the copy and reads its constraints and script.
ECO_COPIED  := rtl tb model tests/cases constraints tools design.json

ECO_NETLIST := $(ECO_SYNTH)/lychee_orx.synth.v

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
eco_sources: $(ECO_SRC)/design.json

$(ECO_DIR)/sources.stamp: FORCE
	$(call refresh_stamp,$@,$(ECO_PATCHES) eco/relocate_design.py $$(find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/relocate_design.py $(ECO_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# Synthesis runs from the copy's root, where its script finds the patched RTL
# and the release's constraints.
eco_synth: $(ECO_NETLIST)

$(ECO_SYNTH)/synth.stamp: FORCE $(ECO_SRC)/design.json
	$(call refresh_stamp,$@,$(ECO_SRC)/rtl/*.v $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/tools/synth.tcl tools/tools.mk,$(SYNTH_RUN) $(PLATFORM_DIR))

$(ECO_NETLIST): $(ECO_SYNTH)/synth.stamp
	@mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && timeout $(STAGE_TIMEOUT) $(subst $(SYNTH_DIR),$(abspath $(ECO_SYNTH)),$(SYNTH_RUN)) \
	    OUT=$(abspath $(ECO_SYNTH)) THREADS=$(THREADS) PLATFORM=$(PLATFORM_DIR) \
	    > $(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -40 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(ECO_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# ECO stage on release 1.1's final database
# ----------------------------------------------------------------------------
eco: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds

$(ECO_PNR)/19_release_final.odb: $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR)
	cp $< $@

$(ECO_PNR)/final.stamp: FORCE $(ECO_PNR)/19_release_final.odb
	$(call refresh_stamp,$@,eco/freeze.tcl $(ROUTE_COMMON) $(PNR_COMMON) $(ECO_PNR)/19_release_final.odb,$(PNR_RUN) $(PLATFORM_DIR))

$(ECO_PNR)/final.odb: $(ECO_PNR)/final.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "stage eco/freeze"
	@start=$$(date +%s); \
	env $(PNR_ENV) PNR_DIR=$(ECO_PNR) timeout $(STAGE_TIMEOUT) $(PNR_RUN) eco/freeze.tcl > $(ECO_LOGS)/freeze.log 2>&1 \
	    || { tail -40 $(ECO_LOGS)/freeze.log; exit 1; }; \
	echo "freeze $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtimes.txt
	@grep -hE "^freeze:|^slack" $(ECO_LOGS)/freeze.log

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb
	@test -f $@

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/18_gds.py
	@mkdir -p $(ECO_LOGS)
	timeout $(STAGE_TIMEOUT) $(PYTHON) flow/18_gds.py --platform $(PLATFORM_DIR) --def $< --out $@ \
	    > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_LOGS)/gds.log

# Pictures of the ECO's gates, their nets and registers
ECO_PICTURES := runs/lychee_orx_eco.png runs/lychee_orx_eco_solver.png

$(ECO_PICTURES) &: $(ECO_PNR)/final.def runs/eco_picture.tcl
	@mkdir -p $(ECO_LOGS)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUT=runs/lychee_orx \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_VIEWER) runs/eco_picture.tcl > $(ECO_LOGS)/pictures.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/pictures.log; exit 1; }
	@grep -h "^eco_picture:" $(ECO_LOGS)/pictures.log

eco_pictures: $(ECO_PICTURES)

# ----------------------------------------------------------------------------
# The project's own checks on the ECO layout
# ----------------------------------------------------------------------------
# The same scripts as on the release's layout. The ECO keeps the chains, so
# the flush reads the stitching stage's chain list of the release. The
# simulations of the RTL read the patched copy.
ECO_OWN_CHECKS := eco_scan_flush eco_four_state eco_capture_domain eco_measures eco_clock_reach eco_exceptions

eco_own_checks: $(ECO_OWN_CHECKS)

eco_scan_flush: $(ECO_PNR)/final.v $(PNR_DIR)/6_scan_stitch.def
	tests/scan_flush/run.sh $(ECO_PNR)/final.v $(BUILD_DIR)/eco_scan_flush $(PNR_DIR)/reports/6_scan_chains.txt

eco_four_state: $(ECO_SRC)/design.json
	RTL_DIR=$(ECO_SRC)/rtl FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/four_state/run.sh $(BUILD_DIR)/checks/eco_four_state

eco_capture_domain: $(ECO_SRC)/design.json
	CAPTURE_RTL_DIR=$(ECO_SRC)/rtl tests/capture_domain/run.sh $(BUILD_DIR)/checks/eco_capture_domain

eco_measures: $(ECO_PNR)/final.def $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef hold_floorplan
	$(PYTHON) $(MEASURES_DIR)/floorplan_check.py $(ECO_PNR)/final.def
	$(PYTHON) $(MEASURES_DIR)/slvt_share.py $(ECO_PNR)/final.def
	$(PYTHON) $(MEASURES_DIR)/cell_count.py $(ECO_PNR)/final.def
	$(PYTHON) $(MEASURES_DIR)/scan_chains.py $(ECO_PNR)/final.def
	@mkdir -p $(BUILD_DIR)/eco_measures
	@for corner in ss ff; do \
	    for mode in $(MODES); do \
	        log=$(BUILD_DIR)/eco_measures/clock_tree_$${mode}_$$corner.log; \
	        env $(PNR_ENV) PNR_DIR=$(ECO_PNR) STAGE=final SPEF=$(ECO_PNR)/final.spef MODE=$$mode CORNER=$$corner \
	            timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(MEASURES_DIR)/clock_tree.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep -h "^clock_tree " $$log; \
	        if [ $$status -ne 0 ]; then tail -20 $$log; failed=1; fi; \
	    done; \
	done; \
	exit $${failed:-0}

# $(call eco_mode_reports,SCRIPT,TAG): flow/SCRIPT.tcl on the ECO layout in
# every mode
define eco_mode_reports
	@mkdir -p $(ECO_LOGS)
	@for mode in $(MODES); do \
	    env $(PNR_ENV) PNR_DIR=$(ECO_PNR) STAGE=final MODE=$$mode timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/$(1).tcl \
	        > $(ECO_LOGS)/$(1)_$$mode.log 2>&1 || { tail -20 $(ECO_LOGS)/$(1)_$$mode.log; exit 1; }; \
	    grep -h "^$(2) " $(ECO_LOGS)/$(1)_$$mode.log; \
	done
endef

eco_clock_reach: $(ECO_PNR)/final.odb
	$(call eco_mode_reports,report_clock_reach,clock_reach)

eco_exceptions: $(ECO_PNR)/final.odb
	$(call eco_mode_reports,report_exceptions,exceptions)

# The ECO stage on spoilt copies of its script, each of which must stop with
# its error: a hold margin above the layout's hold slack, two released
# fillers swapped, and one entry added to the router's violation report.
ECO_SPOILT := $(BUILD_DIR)/eco_fail_once

eco_fail_once: $(ECO_PNR)/19_release_final.odb
	@rm -rf $(ECO_SPOILT)
	@for spoil in hold moved violation; do mkdir -p $(ECO_SPOILT)/$$spoil/pnr; cp $< $(ECO_SPOILT)/$$spoil/pnr/; done
	sed 's/^set hold_margin 8.0$$/set hold_margin 10.0/' eco/freeze.tcl > $(ECO_SPOILT)/hold/freeze.tcl
	sed '/^# Nets to route$$/e cat tests/eco/spoil_moved.tcl' eco/freeze.tcl > $(ECO_SPOILT)/moved/freeze.tcl
	sed '/^set markers \[open $$violation_file r\]$$/e cat tests/eco/spoil_violation.tcl' eco/freeze.tcl \
	    > $(ECO_SPOILT)/violation/freeze.tcl
	@for spoil in hold:"hold under 10.0 ps" moved:"2 start cells moved" violation:"1 router violations"; do \
	    name=$${spoil%%:*}; expected=$${spoil#*:}; \
	    if cmp -s eco/freeze.tcl $(ECO_SPOILT)/$$name/freeze.tcl; then echo "eco_fail_once: $$name left the script unchanged"; exit 1; fi; \
	    log=$(ECO_SPOILT)/$$name/freeze.log; \
	    if env $(PNR_ENV) PNR_DIR=$(ECO_SPOILT)/$$name/pnr timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(ECO_SPOILT)/$$name/freeze.tcl \
	        > $$log 2>&1; then echo "eco_fail_once: $$name passed"; exit 1; fi; \
	    grep -q "$$expected" $$log || { echo "eco_fail_once: $$name stopped without '$$expected'"; tail -5 $$log; exit 1; }; \
	    echo "eco_fail_once: $$name stops as it must: $$(grep -h -m1 "$$expected" $$log)"; \
	done

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------
# The views and their checks of mk/handoff.mk, read from the ECO layout and
# held to the change's own sign-off slack. The block's LEF must not change:
# the chip's floorplan and routing keep release 1.1's abstract.
ECO_HANDOFF_DIR := $(BUILD_DIR)/handoff_freeze

eco_handoff: $(ECO_PNR)/final.odb $(ECO_PNR)/final.gds
	$(MAKE) handoff HANDOFF_FROM=$(ECO_PNR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_SLACK=$(BUILD_DIR)/handoff_freeze_slack SIGNOFF_CONFIG=$(ECO_CONFIG)
	$(MAKE) $(BUILD_DIR)/handoff/lychee_orx.lef
	@cmp $(BUILD_DIR)/handoff/lychee_orx.lef $(ECO_HANDOFF_DIR)/lychee_orx.lef \
	    || { echo "eco_handoff: the ECO layout's LEF differs from release 1.1's"; exit 1; }
	@echo "eco_handoff: the ECO layout's LEF equals release 1.1's ($$(sha256sum < $(ECO_HANDOFF_DIR)/lychee_orx.lef | cut -c1-16))"

# ----------------------------------------------------------------------------
# Checks of the patched copy
# ----------------------------------------------------------------------------
# The model's own tests, and the copy's bench cases against what its model
# generates now
eco_model_tests: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/tests/run_tests.py
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --check

# CI checks the change's RTL and bench in place of the release's coverage
# and mutants, since the released RTL is frozen.
signoff_freeze_ci: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_THREADS) --out $(BUILD_DIR)/signoff_freeze_ci

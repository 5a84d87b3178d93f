# ============================================================================
# eco.mk : coefficient freeze, an ECO on release 1.1
# ============================================================================
# Included by the Makefile after mk/route.mk.
#
# make eco_sources     the release's sources copied and patched by eco/*.patch
# make eco_synth       synthesis of the patched copy, the change's reference
# make eco             the ECO stage on release 1.1's final database, and GDS
# make eco_own_checks  the project's own checks on the ECO layout
# make eco_model_tests the copy's model tests and bench cases
# make signoff_freeze_ci  sign-off's lock, design, bench, coverage and mutants
#                      checks of the change, on the patched copy
#
# Release 1.1's RTL, bench, model and scripts are never edited: its layout
# is built by the release stages as before, and the change is a patch on a
# copy and a stage on the release's final database.

.PHONY: eco_sources eco_synth eco eco_own_checks eco_model_tests signoff_freeze_ci \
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

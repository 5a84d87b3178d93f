# ============================================================================
# power.mk : workload power estimate of a stage
# ============================================================================
# make power_estimate            the placed stage (POWER_STAGE) at TT, wide
#                                mode, from the workload's own activity
# make power_estimate_fail_once  the estimate on spoilt inputs, each must fail
#
# Another layout is given by POWER_NETLIST and POWER_DATABASE (.odb or .def),
# with POWER_SPEF for its extracted parasitics.

.PHONY: power_estimate power_estimate_fail_once

POWER_STAGE    ?= 8_detail_place
POWER_NETLIST  ?= $(PNR_DIR)/$(POWER_STAGE).v
POWER_DATABASE ?= $(PNR_DIR)/$(POWER_STAGE).odb
POWER_SPEF     ?=
POWER_DIR      ?= $(BUILD_DIR)/power/$(POWER_STAGE)
POWER_THREADS  ?= 4

POWER_ENV = $(PNR_ENV) PNR_DIR=$(POWER_DIR) THREADS=$(POWER_THREADS) DATABASE=$(POWER_DATABASE) SPEF=$(POWER_SPEF)

# $(call power_run,SAIF,BENCH_LOG,REPORT,LOG)
define power_run
env $(POWER_ENV) SAIF=$(1) BENCH_LOG=$(2) POWER_REPORT=$(3) timeout $(STAGE_TIMEOUT) \
    $(PNR_RUN) tests/power_estimate/power_estimate.tcl > $(4) 2>&1
endef

POWER_ACTIVITY_FILES := $(wildcard tests/power_estimate/*.sh tests/power_estimate/*.py tests/power_estimate/*.sv \
                        tests/power_estimate/*.vlt) \
                        tests/macro_clock/flatten_netlist.tcl tests/macro_clock/clock_gate_model.v

# The gate-level build takes many minutes, so the activity is kept until the
# netlist or the files that make it change.
$(POWER_DIR)/activity/activity.saif: $(POWER_NETLIST) $(POWER_ACTIVITY_FILES)
	THREADS=$(POWER_THREADS) tests/power_estimate/activity.sh $(POWER_NETLIST) $(POWER_DIR)/activity

power_estimate: $(POWER_DIR)/activity/activity.saif $(POWER_DATABASE)
	$(call power_run,$(POWER_DIR)/activity/activity.saif,$(POWER_DIR)/activity/run.log,$(POWER_DIR)/power.txt,$(POWER_DIR)/power.log) \
	    || { tail -30 $(POWER_DIR)/power.log; exit 1; }
	@grep -h "^power_estimate: " $(POWER_DIR)/power.log

# An activity file that holds its header and the design's scope alone, one
# without the macros' clock pins, and the workload log with its pass line
# taken out. All start from the activity of power_estimate.
POWER_SPOILT := $(POWER_DIR)/spoilt

power_estimate_fail_once: $(POWER_DATABASE)
	@test -s $(POWER_DIR)/activity/activity.saif || { echo "power_estimate_fail_once: run make power_estimate first"; exit 1; }
	@rm -rf $(POWER_SPOILT)
	@mkdir -p $(POWER_SPOILT)
	sed '/(INSTANCE/,$$d' $(POWER_DIR)/activity/activity.saif > $(POWER_SPOILT)/empty.saif
	printf ' (INSTANCE lychee_orx_tb\n  (INSTANCE dut\n   (NET\n   )\n  )\n )\n)\n' >> $(POWER_SPOILT)/empty.saif
	grep -v '^ *(clk ' $(POWER_DIR)/activity/activity.saif > $(POWER_SPOILT)/no_macro_clock.saif
	sed 's/^BENCH PASS$$/BENCH FAIL/' $(POWER_DIR)/activity/run.log > $(POWER_SPOILT)/failed.log
	@for spoil in empty no_macro_clock failed; do \
	    saif=$(POWER_DIR)/activity/activity.saif; bench_log=$(POWER_DIR)/activity/run.log; \
	    if [ $$spoil = failed ]; then bench_log=$(POWER_SPOILT)/failed.log; else saif=$(POWER_SPOILT)/$$spoil.saif; fi; \
	    if cmp -s $$saif $(POWER_DIR)/activity/activity.saif && cmp -s $$bench_log $(POWER_DIR)/activity/run.log; then \
	        echo "power_estimate_fail_once: $$spoil spoilt nothing"; exit 1; fi; \
	    log=$(POWER_SPOILT)/$$spoil.log; \
	    if $(call power_run,$$saif,$$bench_log,$(POWER_SPOILT)/$$spoil.txt,$$log); then \
	        echo "power_estimate_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -q "^power_estimate: FAIL, " $$log || { echo "power_estimate_fail_once: $$spoil stopped without a failure line"; tail -5 $$log; exit 1; }; \
	    echo "power_estimate_fail_once: $$spoil fails as it must"; grep -h "^power_estimate: FAIL, " $$log; \
	done

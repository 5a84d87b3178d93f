# ============================================================================
# power.mk : workload power estimate of a stage
# ============================================================================
# make power_estimate            the placed stage (POWER_STAGE) at TT, wide
#                                mode, from the workload's own activity, at
#                                each grade's core period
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

# $(call power_run,GRADE,SAIF,BENCH_LOG,REPORT,LOG)
define power_run
env $(POWER_ENV) ORX_GRADE=$(1) SAIF=$(2) BENCH_LOG=$(3) POWER_REPORT=$(4) timeout $(STAGE_TIMEOUT) \
    $(PNR_RUN) tests/power_estimate/power_estimate.tcl > $(5) 2>&1
endef

POWER_ACTIVITY_FILES := $(wildcard tests/power_estimate/*.sh tests/power_estimate/*.py tests/power_estimate/*.sv \
                        tests/power_estimate/*.vlt) \
                        tests/macro_clock/flatten_netlist.tcl tests/macro_clock/clock_gate_model.v \
                        tests/core_period.sh $(foreach grade,$(GRADES),constraints/grade_$(grade).sdc)

# One activity file a grade, from one build of the gate-level bench. The
# build takes many minutes, so the activity is kept until the netlist or the
# files that make it change.
POWER_ACTIVITY := $(foreach grade,$(GRADES),$(POWER_DIR)/activity/$(grade)/activity.saif)

$(POWER_ACTIVITY) &: $(POWER_NETLIST) $(POWER_ACTIVITY_FILES)
	THREADS=$(POWER_THREADS) tests/power_estimate/activity.sh $(POWER_NETLIST) $(POWER_DIR)/activity $(GRADES)

power_estimate: $(POWER_ACTIVITY) $(POWER_DATABASE)
	@status=0; \
	for grade in $(GRADES); do \
	    mkdir -p $(POWER_DIR)/$$grade; \
	    if ! $(call power_run,$$grade,$(POWER_DIR)/activity/$$grade/activity.saif,$(POWER_DIR)/activity/$$grade/run.log,$(POWER_DIR)/$$grade/power.txt,$(POWER_DIR)/$$grade/power.log); then \
	        tail -30 $(POWER_DIR)/$$grade/power.log; status=1; \
	    fi; \
	    grep -h "^power_estimate: " $(POWER_DIR)/$$grade/power.log; \
	done; \
	exit $$status

# Spoilt inputs at each grade, all made from the activity of power_estimate:
# an activity file that holds its header and the design's scope alone, one
# without the macros' clock pins, the workload log with its pass line taken
# out, and the workload log of the other grade.
POWER_SPOILT := $(POWER_DIR)/spoilt

power_estimate_fail_once: $(POWER_DATABASE)
	@for grade in $(GRADES); do \
	    test -s $(POWER_DIR)/activity/$$grade/activity.saif || { echo "power_estimate_fail_once: run make power_estimate first"; exit 1; }; \
	done
	@rm -rf $(POWER_SPOILT)
	@for grade in $(GRADES); do \
	    activity=$(POWER_DIR)/activity/$$grade; spoilt=$(POWER_SPOILT)/$$grade; \
	    mkdir -p $$spoilt; \
	    sed '/(INSTANCE/,$$d' $$activity/activity.saif > $$spoilt/empty.saif; \
	    printf ' (INSTANCE lychee_orx_tb\n  (INSTANCE dut\n   (NET\n   )\n  )\n )\n)\n' >> $$spoilt/empty.saif; \
	    grep -v '^ *(clk ' $$activity/activity.saif > $$spoilt/no_macro_clock.saif; \
	    sed 's/^BENCH PASS$$/BENCH FAIL/' $$activity/run.log > $$spoilt/failed.bench.log; \
	    for other in $(GRADES); do \
	        if [ $$other != $$grade ]; then cp $(POWER_DIR)/activity/$$other/run.log $$spoilt/other_grade.bench.log; fi; \
	    done; \
	    for spoil in empty no_macro_clock failed other_grade; do \
	        saif=$$activity/activity.saif; bench_log=$$activity/run.log; \
	        case $$spoil in \
	            failed|other_grade) bench_log=$$spoilt/$$spoil.bench.log ;; \
	            *) saif=$$spoilt/$$spoil.saif ;; \
	        esac; \
	        if cmp -s $$saif $$activity/activity.saif && cmp -s $$bench_log $$activity/run.log; then \
	            echo "power_estimate_fail_once: $$grade $$spoil spoilt nothing"; exit 1; fi; \
	        log=$$spoilt/$$spoil.log; \
	        if $(call power_run,$$grade,$$saif,$$bench_log,$$spoilt/$$spoil.txt,$$log); then \
	            echo "power_estimate_fail_once: $$grade $$spoil passed"; exit 1; fi; \
	        grep -q "^power_estimate: FAIL, " $$log || { echo "power_estimate_fail_once: $$grade $$spoil stopped without a failure line"; tail -5 $$log; exit 1; }; \
	        echo "power_estimate_fail_once: $$grade $$spoil fails as it must"; grep -h "^power_estimate: FAIL, " $$log; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Power of the Vt recovery
# ----------------------------------------------------------------------------
# The routed layout at TT, and the same layout with every cell that the
# hold repair stage took from SLVT to LVT put back, from one activity run
# of the routed netlist and its extracted parasitics.
VT_POWER_DIR    := $(BUILD_DIR)/power/vt_recovery
VT_BEFORE_STAGE := 14_detail_route

.PHONY: vt_recovery_power

vt_recovery_power:
	@mkdir -p $(VT_POWER_DIR)/slvt
	$(PYTHON) tests/analysis/vt_revert.py $(PNR_DIR)/$(VT_BEFORE_STAGE).def $(PNR_DIR)/final.def $(VT_POWER_DIR)/slvt/final.def
	$(MAKE) --no-print-directory power_estimate POWER_STAGE=final POWER_SPEF=$(PNR_DIR)/final.spef POWER_DIR=$(VT_POWER_DIR)/after
	@mkdir -p $(VT_POWER_DIR)/before
	@rm -rf $(VT_POWER_DIR)/before/activity && cp -r $(VT_POWER_DIR)/after/activity $(VT_POWER_DIR)/before/activity
	$(MAKE) --no-print-directory power_estimate POWER_STAGE=final POWER_SPEF=$(PNR_DIR)/final.spef POWER_DIR=$(VT_POWER_DIR)/before \
	    POWER_DATABASE=$(VT_POWER_DIR)/slvt/final.def

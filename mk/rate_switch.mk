# ============================================================================
# rate_switch.mk : capture-domain rate-switch record runs
# ============================================================================
# make rate_switch            the ten runs of the rate-switch record at every
#                             grade of VARIANT, with a summary line a run
# make rate_switch_fail_once  spoilt runs and a cut log, each must fail

.PHONY: rate_switch rate_switch_fail_once

RATE_SWITCH_DIR     := build/rate_switch/$(VARIANT)
RATE_SWITCH_THREADS ?= 2
RATE_SWITCH_SUMMARY := $(PYTHON) tests/capture_domain/summary.py

# ----------------------------------------------------------------------------
# Record runs
# ----------------------------------------------------------------------------
# Runs 1 to 4 are run.sh's standard runs in one build, and runs 5 to 10 the
# settings of CAPTURE_SWEEP (mk/analysis.mk), each in a build of its own.
RATE_SWITCH_RUNS := 10

rate_switch:
	@status=0; \
	for grade in $(GRADES); do \
	    folder=$(RATE_SWITCH_DIR)/$$grade; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    THREADS=$(RATE_SWITCH_THREADS) DEFINES="$(DESIGN_DEFINES)" \
	        tests/capture_domain/run.sh $$grade $$folder/standard > $$folder/standard.log 2>&1 \
	        || { echo "rate_switch $(VARIANT) $$grade: the standard runs failed ($$folder/standard.log)"; status=1; }; \
	    logs="1=$$folder/standard/run_1.log 2=$$folder/standard/run_2.log 3=$$folder/standard/run_3.log 4=$$folder/standard/run_4.log"; \
	    index=4; \
	    for settings in $(CAPTURE_SWEEP); do \
	        index=$$((index + 1)); \
	        THREADS=$(RATE_SWITCH_THREADS) DEFINES="$(DESIGN_DEFINES)" \
	            tests/capture_domain/run.sh $$grade $$folder/run_$$index $$settings > $$folder/run_$$index.log 2>&1 \
	            || { echo "rate_switch $(VARIANT) $$grade: run $$index failed ($$folder/run_$$index.log)"; status=1; }; \
	        logs="$$logs $$index=$$folder/run_$$index/run_1.log"; \
	    done; \
	    $(RATE_SWITCH_SUMMARY) "$(VARIANT) $$grade" $(RATE_SWITCH_RUNS) $$logs | tee $$folder/summary.txt; \
	    [ "$${PIPESTATUS[0]}" -eq 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Spoilt inputs
# ----------------------------------------------------------------------------
# Each spoilt run must fail its own check in the simulation and in the
# summary: a copy of the port whose data register keeps the previous sample
# when the new one's number ends in 0x55 (that sample lost, the one before
# it stored twice), a switch plan of nine each way, and obs_w at 48% duty.
# The log of the short plan, cut before its figures, must fail the summary
# alone. A plan of ten each way must pass, and its log must fail a summary
# that expects two runs.
RATE_SWITCH_SPOILT := $(RATE_SWITCH_DIR)/spoilt
RATE_SWITCH_BASE   := +seed=1 +duty_w=0.492 +duty_n=0.508

rate_switch_fail_once:
	@rm -rf $(RATE_SWITCH_SPOILT)
	@mkdir -p $(RATE_SWITCH_SPOILT)/rtl
	@cp rtl/*.v $(RATE_SWITCH_SPOILT)/rtl/
	sed -i 's|^\(\s*port_data\s*<=\s*\)rx_data;|\1(rx_data[7:0] == 8'"'"'h55) ? port_data : rx_data;|' \
	    $(RATE_SWITCH_SPOILT)/rtl/orx_rx_front.v
	@if cmp -s rtl/orx_rx_front.v $(RATE_SWITCH_SPOILT)/rtl/orx_rx_front.v; then \
	    echo "rate_switch_fail_once: the spoilt port equals the RTL"; exit 1; fi
	@for grade in $(GRADES); do \
	    for spoil in port_hold short_plan duty; do \
	        folder=$(RATE_SWITCH_SPOILT)/$$grade/$$spoil; \
	        mkdir -p $$folder; \
	        case $$spoil in \
	            port_hold) \
	                rtl=$(RATE_SWITCH_SPOILT)/rtl; plusargs="$(RATE_SWITCH_BASE)"; \
	                first="no sample lost outside a flush"; second="no sample repeated outside a flush"; \
	                reason="samples lost, samples repeated" ;; \
	            short_plan) \
	                rtl=rtl; plusargs="$(RATE_SWITCH_BASE) +switches_each_way=9"; \
	                first="at least 10 switches each way during captures"; second=$$first; \
	                reason="fewer than 10 switches each way during captures" ;; \
	            duty) \
	                rtl=rtl; plusargs="+seed=1 +duty_w=0.48 +duty_n=0.508"; \
	                first="shortest capture clock phase"; second="shortest phase beside an enable change"; \
	                reason="capture clock phase under 1.0 ns" ;; \
	        esac; \
	        if CAPTURE_RTL_DIR=$$rtl THREADS=$(RATE_SWITCH_THREADS) DEFINES="$(DESIGN_DEFINES)" \
	            tests/capture_domain/run.sh $$grade $$folder $$plusargs > $$folder.log 2>&1; then \
	            echo "rate_switch_fail_once: $$grade $$spoil passed the simulation"; exit 1; fi; \
	        for check in "$$first" "$$second"; do \
	            grep -q "^FAIL $$check" $$folder/run_1.log \
	                || { echo "rate_switch_fail_once: $$grade $$spoil stopped without the failed check '$$check'"; tail -5 $$folder.log; exit 1; }; \
	        done; \
	        if $(RATE_SWITCH_SUMMARY) "$(VARIANT) $$grade $$spoil" 1 1=$$folder/run_1.log > $$folder.summary 2>&1; then \
	            echo "rate_switch_fail_once: $$grade $$spoil passed the summary"; exit 1; fi; \
	        grep -q "run 1: .*: FAIL, .*$$reason" $$folder.summary \
	            || { echo "rate_switch_fail_once: $$grade $$spoil summary failed otherwise"; cat $$folder.summary; exit 1; }; \
	        echo "rate_switch_fail_once: $$grade $$spoil fails as it must"; \
	        grep -h "^FAIL " $$folder/run_1.log | sed 's/^/    /'; sed 's/^/    /' $$folder.summary; \
	    done; \
	    cut=$(RATE_SWITCH_SPOILT)/$$grade/cut_log.log; \
	    sed '/^rate switches in the specified order/,$$d' $(RATE_SWITCH_SPOILT)/$$grade/short_plan/run_1.log > $$cut; \
	    if $(RATE_SWITCH_SUMMARY) "$(VARIANT) $$grade cut_log" 1 1=$$cut > $$cut.summary 2>&1; then \
	        echo "rate_switch_fail_once: $$grade cut_log passed the summary"; exit 1; fi; \
	    grep -q "run 1: FAIL, no line for switches" $$cut.summary \
	        || { echo "rate_switch_fail_once: $$grade cut_log summary failed otherwise"; cat $$cut.summary; exit 1; }; \
	    echo "rate_switch_fail_once: $$grade cut_log fails as it must"; sed 's/^/    /' $$cut.summary; \
	    folder=$(RATE_SWITCH_SPOILT)/$$grade/plan_ten; \
	    mkdir -p $$folder; \
	    CAPTURE_RTL_DIR=rtl THREADS=$(RATE_SWITCH_THREADS) DEFINES="$(DESIGN_DEFINES)" \
	        tests/capture_domain/run.sh $$grade $$folder $(RATE_SWITCH_BASE) +switches_each_way=10 > $$folder.log 2>&1 \
	        || { echo "rate_switch_fail_once: $$grade plan_ten failed the simulation"; tail -5 $$folder.log; exit 1; }; \
	    $(RATE_SWITCH_SUMMARY) "$(VARIANT) $$grade plan_ten" 1 1=$$folder/run_1.log > $$folder.summary 2>&1 \
	        || { echo "rate_switch_fail_once: $$grade plan_ten failed the summary"; cat $$folder.summary; exit 1; }; \
	    if $(RATE_SWITCH_SUMMARY) "$(VARIANT) $$grade short_set" 2 1=$$folder/run_1.log > $$folder.short_set 2>&1; then \
	        echo "rate_switch_fail_once: $$grade short_set passed the summary"; exit 1; fi; \
	    grep -q "short_set: FAIL, 1 run given, 2 expected" $$folder.short_set \
	        || { echo "rate_switch_fail_once: $$grade short_set summary failed otherwise"; cat $$folder.short_set; exit 1; }; \
	    echo "rate_switch_fail_once: $$grade plan_ten passes, and short_set fails as it must"; \
	    sed 's/^/    /' $$folder.summary; grep -h "FAIL" $$folder.short_set | sed 's/^/    /'; \
	done

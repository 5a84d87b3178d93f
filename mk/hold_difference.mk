# ============================================================================
# hold_difference.mk : sign-off's hold against the flow's, by endpoint class
# ============================================================================
# Included by the Makefile.
#
# make hold_difference HOLD_DIFF_BUILD=DIR [HOLD_DIFF_SOURCE=CHECKOUT]
#                           every hold endpoint of a routed layout timed as
#                           the flow times it, against sign-off's listing of
#                           the same layout, by class, mode and corner
# make hold_difference_fail_once
#                           the comparison on spoilt copies, all must fail
#
# HOLD_DIFF_BUILD is the build folder of the routed layout and of its
# sign-off (read only). HOLD_DIFF_SOURCE is the checkout whose flow and
# constraints made it; the timing runs there. HOLD_DIFF_SPEF times other
# parasitics in place of the flow's own, HOLD_DIFF_SPEF_FIRST=1 reads them
# ahead of the constraints as well, and HOLD_DIFF_SESSION=single times one
# mode and corner a session (HOLD_DIFF_MODE, HOLD_DIFF_CORNER).

.PHONY: hold_difference hold_difference_fail_once

HOLD_DIFF_BUILD      ?= $(BUILD_DIR)
HOLD_DIFF_SOURCE     ?= .
HOLD_DIFF_GRADE      ?= 900m
HOLD_DIFF_SIGNOFF    ?= $(HOLD_DIFF_BUILD)/signoff/$(call signoff_name,$(HOLD_DIFF_GRADE))
HOLD_DIFF_THREADS    ?= 3
HOLD_DIFF_SPEF       ?=
# A variant whose routed stages read sign-off's extraction ahead of the
# constraints is timed the same way.
HOLD_DIFF_SPEF_FIRST ?= $(if $(filter signoff,$(EXTRACTION)),1,0)
HOLD_DIFF_SESSION    ?= scenes
HOLD_DIFF_DIR        ?= $(BUILD_DIR)/analysis/hold_difference
HOLD_DIFF_SCRIPTS    := $(abspath tests/analysis)

HOLD_DIFF_ENV = $(PNR_ENV) THREADS=$(HOLD_DIFF_THREADS) ORX_GRADE=$(HOLD_DIFF_GRADE) \
                HOLD_DIFF_BUILD=$(abspath $(HOLD_DIFF_BUILD)) OUT_DIR=$(abspath $(HOLD_DIFF_DIR)) \
                HOLD_DIFF_SPEF=$(if $(HOLD_DIFF_SPEF),$(abspath $(HOLD_DIFF_SPEF))) \
                HOLD_DIFF_SPEF_FIRST=$(HOLD_DIFF_SPEF_FIRST) HOLD_DIFF_SESSION=$(HOLD_DIFF_SESSION) \
                HOLD_DIFF_MODE=$(HOLD_DIFF_MODE) HOLD_DIFF_CORNER=$(HOLD_DIFF_CORNER)

hold_difference:
	@mkdir -p $(HOLD_DIFF_DIR)
	cd $(HOLD_DIFF_SOURCE) && env $(HOLD_DIFF_ENV) timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(HOLD_DIFF_SCRIPTS)/hold_difference.tcl \
	    > $(abspath $(HOLD_DIFF_DIR))/timing.log 2>&1 || { grep -h -e "^hold_difference" -e "Error" $(abspath $(HOLD_DIFF_DIR))/timing.log; exit 1; }
	@grep -h "^hold_difference" $(HOLD_DIFF_DIR)/timing.log
	$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_DIR) $(HOLD_DIFF_SIGNOFF) --table $(HOLD_DIFF_DIR)/endpoints.tsv \
	    > $(HOLD_DIFF_DIR)/hold_difference.txt 2>&1; status=$$?; cat $(HOLD_DIFF_DIR)/hold_difference.txt; exit $$status

# ----------------------------------------------------------------------------
# Spoilt inputs
# ----------------------------------------------------------------------------
# Each case must exit non-zero: a build folder without a database, a flow
# listing missing, a listing with a line that is no endpoint, a listing
# without the macro pins (an empty class), a sign-off folder without its
# timing tables, and a sign-off table cut short before its end line. The
# good run's listings in HOLD_DIFF_DIR are the source of the copies.
HOLD_DIFF_SPOILT ?= $(BUILD_DIR)/hold_difference_fail_once

# $(call hold_diff_expect_failure,LABEL,COMMAND)
define hold_diff_expect_failure
	@if $(2) > $(HOLD_DIFF_SPOILT)/$(1).log 2>&1; then \
	    echo "fail_once: $(1) PASSED on a bad input (see $(HOLD_DIFF_SPOILT)/$(1).log)"; touch $(HOLD_DIFF_SPOILT)/passed; \
	else \
	    echo "fail_once: $(1) fails as it must: $$(grep -m1 'cannot' $(HOLD_DIFF_SPOILT)/$(1).log)"; \
	fi
endef

hold_difference_fail_once:
	@test -f $(HOLD_DIFF_DIR)/wide_ss.end || { echo "hold_difference_fail_once: no listings in $(HOLD_DIFF_DIR); run make hold_difference first"; exit 2; }
	@rm -rf $(HOLD_DIFF_SPOILT)
	@mkdir -p $(HOLD_DIFF_SPOILT)/empty_build $(HOLD_DIFF_SPOILT)/empty_signoff
	@for case in missing unparsed no_macros; do \
	    mkdir -p $(HOLD_DIFF_SPOILT)/$$case; \
	    for file in $(HOLD_DIFF_DIR)/*.end; do ln -sf $$(realpath $$file) $(HOLD_DIFF_SPOILT)/$$case/; done; \
	done
	@rm $(HOLD_DIFF_SPOILT)/missing/shift_ff.end
	@rm $(HOLD_DIFF_SPOILT)/unparsed/wide_ff.end
	@sed '12a u_ring.held_byte[0]$$_SDFFE_PP0P_/SI slack unknown' $(HOLD_DIFF_DIR)/wide_ff.end > $(HOLD_DIFF_SPOILT)/unparsed/wide_ff.end
	@rm $(HOLD_DIFF_SPOILT)/no_macros/narrow_ss.end
	@grep -v -e '(fakeram_' $(HOLD_DIFF_DIR)/narrow_ss.end > $(HOLD_DIFF_SPOILT)/no_macros/narrow_ss.end
	@mkdir -p $(HOLD_DIFF_SPOILT)/cut_signoff/timing
	@for mode in wide narrow shift; do for corner in SS FF; do \
	    mkdir -p $(HOLD_DIFF_SPOILT)/cut_signoff/timing/$$mode/$$corner; \
	    ln -sf $$(realpath $(HOLD_DIFF_SIGNOFF)/timing/$$mode/$$corner/sta.tsv) $(HOLD_DIFF_SPOILT)/cut_signoff/timing/$$mode/$$corner/sta.tsv; \
	done; done
	@rm $(HOLD_DIFF_SPOILT)/cut_signoff/timing/shift/SS/sta.tsv
	@head -n 60000 $(HOLD_DIFF_SIGNOFF)/timing/shift/SS/sta.tsv > $(HOLD_DIFF_SPOILT)/cut_signoff/timing/shift/SS/sta.tsv
	$(call hold_diff_expect_failure,no_database,env $(HOLD_DIFF_ENV) HOLD_DIFF_BUILD=$(abspath $(HOLD_DIFF_SPOILT))/empty_build OUT_DIR=$(abspath $(HOLD_DIFF_SPOILT))/no_database $(PNR_RUN) $(HOLD_DIFF_SCRIPTS)/hold_difference.tcl)
	$(call hold_diff_expect_failure,missing_listing,$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_SPOILT)/missing $(HOLD_DIFF_SIGNOFF))
	$(call hold_diff_expect_failure,unparsed_line,$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_SPOILT)/unparsed $(HOLD_DIFF_SIGNOFF))
	$(call hold_diff_expect_failure,empty_class,$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_SPOILT)/no_macros $(HOLD_DIFF_SIGNOFF))
	$(call hold_diff_expect_failure,no_signoff_tables,$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_DIR) $(HOLD_DIFF_SPOILT)/empty_signoff)
	$(call hold_diff_expect_failure,signoff_cut_short,$(PYTHON) $(HOLD_DIFF_SCRIPTS)/hold_difference.py $(HOLD_DIFF_DIR) $(HOLD_DIFF_SPOILT)/cut_signoff)
	@if [ -e $(HOLD_DIFF_SPOILT)/passed ]; then echo "hold_difference_fail_once: a spoilt input passed"; exit 1; fi
	@echo "hold_difference_fail_once: every spoilt input failed"

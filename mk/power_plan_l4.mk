# ============================================================================
# power_plan_l4.mk : planned workload power of the four-lane derivative
# ============================================================================
# make power_plan_l4            the derivative's planned core_power_mw by group
# make power_plan_l4_fail_once  the plan on spoilt inputs, each must fail
#
# The plan reads four workload estimates at 900 MHz, which this file does
# not start. With REL the build folder of release 1.4:
#   make power_estimate GRADES=900m POWER_STAGE=release_14_placed \
#       POWER_NETLIST=REL/pnr/8_detail_place.v POWER_DATABASE=REL/pnr/8_detail_place.odb
#   make power_estimate GRADES=900m POWER_STAGE=release_14_tree \
#       POWER_NETLIST=REL/pnr/10_cts_repair.v POWER_DATABASE=REL/pnr/10_cts_repair.odb
#   make l4_power_estimate POWER_STAGE=8_detail_place
#   make l4_power_estimate POWER_STAGE=10_cts_repair

.PHONY: power_plan_l4 power_plan_l4_fail_once power_plan_l4_activity

PLAN_L4_DIR     ?= $(BUILD_DIR)/power_plan_l4
PLAN_L4_THREADS ?= 1

PLAN_L4_RELEASE_PLACED ?= $(BUILD_DIR)/power/release_14_placed/900m/power.txt
PLAN_L4_RELEASE_TREE   ?= $(BUILD_DIR)/power/release_14_tree/900m/power.txt
PLAN_L4_PLACED         ?= $(BUILD_DIR)/l4/power/8_detail_place/900m/power.txt
PLAN_L4_TREE           ?= $(BUILD_DIR)/l4/power/10_cts_repair/900m/power.txt

# ----------------------------------------------------------------------------
# Workload activity on the RTL
# ----------------------------------------------------------------------------
# The locked testbench runs +test=workload on the RTL of each design
# description, with that description's Verilog macros, and the simulator
# writes the activity of every signal of the design from time zero to the
# end of the run.
PLAN_L4_BENCH_FILES := $(wildcard tb/*.sv tb/models/*.v)
PLAN_L4_TRACE_FILES := tests/power_estimate/saif_dump.sv tests/power_estimate/trace.vlt

# $(call plan_l4_list,DESIGN,KEYS): a list of a design description
plan_l4_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

# $(call plan_l4_rtl,NAME,DESIGN)
define plan_l4_rtl
$(PLAN_L4_DIR)/$(1)/activity.saif: $(2) $(RTL_FILES) $(PLAN_L4_BENCH_FILES) $(PLAN_L4_TRACE_FILES) tests/scan_flush/kit_models.py
	@rm -rf $(PLAN_L4_DIR)/$(1)
	@mkdir -p $(PLAN_L4_DIR)/$(1)
	cat $$(call plan_l4_list,$(2),["files"]) > $(PLAN_L4_DIR)/$(1)/design.v
	$(PYTHON) tests/scan_flush/kit_models.py $(PLAN_L4_DIR)/$(1)/design.v $(PLAN_L4_DIR)/$(1)/cells.v
	timeout $(STAGE_TIMEOUT) verilator --binary --timing --trace-saif -j $(PLAN_L4_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MULTITOP -Wno-ZERODLY \
	    -O1 -CFLAGS -O1 --timescale 1ns/1ps -I. \
	    $$(addprefix -D,$$(shell $(PYTHON) flow/design_defines.py $(2))) \
	    --Mdir $(PLAN_L4_DIR)/$(1)/obj -o workload \
	    tests/power_estimate/trace.vlt $$(call plan_l4_list,$(2),["bench"]["files"]) \
	    $$(call plan_l4_list,$(2),["files"]) $(PLAN_L4_DIR)/$(1)/cells.v tests/power_estimate/saif_dump.sv \
	    > $(PLAN_L4_DIR)/$(1)/build.log 2>&1 || { tail -20 $(PLAN_L4_DIR)/$(1)/build.log; exit 1; }
	timeout $(STAGE_TIMEOUT) $(PLAN_L4_DIR)/$(1)/obj/workload +test=workload +saif=$(PLAN_L4_DIR)/$(1)/nets.saif \
	    > $(PLAN_L4_DIR)/$(1)/run.log 2>&1 || { tail -20 $(PLAN_L4_DIR)/$(1)/run.log; exit 1; }
	@grep -E "^(test |FIGURE |BENCH )" $(PLAN_L4_DIR)/$(1)/run.log
	@grep -q "^BENCH PASS" $(PLAN_L4_DIR)/$(1)/run.log || { echo "power_plan_l4: the workload of $(2) did not pass"; exit 1; }
	mv $(PLAN_L4_DIR)/$(1)/nets.saif $$@
endef

$(eval $(call plan_l4_rtl,lychee_orx,design.json))
$(eval $(call plan_l4_rtl,lychee_orx_l4,design_l4.json))

PLAN_L4_ACTIVITY := $(PLAN_L4_DIR)/lychee_orx/activity.saif $(PLAN_L4_DIR)/lychee_orx_l4/activity.saif

power_plan_l4_activity: $(PLAN_L4_ACTIVITY)

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
PLAN_L4_INPUTS = $(PLAN_L4_RELEASE_PLACED) $(PLAN_L4_RELEASE_TREE) $(PLAN_L4_PLACED) $(PLAN_L4_TREE) \
                 $(PLAN_L4_DIR)/lychee_orx $(PLAN_L4_DIR)/lychee_orx_l4

power_plan_l4: $(PLAN_L4_ACTIVITY)
	$(PYTHON) $(ANALYSIS_SCRIPTS)/power_plan_l4.py $(PLAN_L4_INPUTS) | tee $(PLAN_L4_DIR)/power_plan_l4.txt; \
	    exit $${PIPESTATUS[0]}

# Spoilt inputs, each alone: the derivative's tree-stage estimate without
# its core logic line, the same with one figure that is not a number, the
# release's placed estimate cut short inside its table, and the derivative's
# RTL activity without the record of one macro's request.
PLAN_L4_SPOILT := $(PLAN_L4_DIR)/spoilt

power_plan_l4_fail_once: $(PLAN_L4_ACTIVITY)
	@rm -rf $(PLAN_L4_SPOILT)
	@mkdir -p $(PLAN_L4_SPOILT)/no_logic $(PLAN_L4_SPOILT)/text $(PLAN_L4_SPOILT)/cut $(PLAN_L4_SPOILT)/no_macro
	grep -v "^core logic " $(PLAN_L4_TREE) > $(PLAN_L4_SPOILT)/no_logic/power.txt
	sed 's/^\(core registers  *[0-9]*  *\)[0-9.]*/\1n\/a/' $(PLAN_L4_TREE) > $(PLAN_L4_SPOILT)/text/power.txt
	sed '/^core clock tree /,$$d' $(PLAN_L4_RELEASE_PLACED) > $(PLAN_L4_SPOILT)/cut/power.txt
	mkdir -p $(PLAN_L4_SPOILT)/no_macro/lychee_orx_l4
	cp $(PLAN_L4_DIR)/lychee_orx_l4/run.log $(PLAN_L4_SPOILT)/no_macro/lychee_orx_l4/
	awk '/\(INSTANCE u_cap1_obs$$/ { skip = 1 } skip && /\(NET$$/ { skip = 2 } skip == 2 && /\(request_ce / { skip = 0; next } { print }' \
	    $(PLAN_L4_DIR)/lychee_orx_l4/activity.saif > $(PLAN_L4_SPOILT)/no_macro/lychee_orx_l4/activity.saif
	@for spoil in no_logic text cut no_macro; do \
	    release_placed=$(PLAN_L4_RELEASE_PLACED); tree=$(PLAN_L4_TREE); activity=$(PLAN_L4_DIR)/lychee_orx_l4; original=; \
	    case $$spoil in \
	        no_logic|text) tree=$(PLAN_L4_SPOILT)/$$spoil/power.txt; original=$(PLAN_L4_TREE) ;; \
	        cut) release_placed=$(PLAN_L4_SPOILT)/cut/power.txt; original=$(PLAN_L4_RELEASE_PLACED) ;; \
	        no_macro) activity=$(PLAN_L4_SPOILT)/no_macro/lychee_orx_l4 ;; \
	    esac; \
	    if [ -n "$$original" ] && cmp -s $$original $(PLAN_L4_SPOILT)/$$spoil/power.txt; then \
	        echo "power_plan_l4_fail_once: $$spoil spoilt nothing"; exit 1; fi; \
	    if [ $$spoil = no_macro ] && cmp -s $(PLAN_L4_DIR)/lychee_orx_l4/activity.saif $$activity/activity.saif; then \
	        echo "power_plan_l4_fail_once: $$spoil spoilt nothing"; exit 1; fi; \
	    log=$(PLAN_L4_SPOILT)/$$spoil/plan.log; \
	    if $(PYTHON) $(ANALYSIS_SCRIPTS)/power_plan_l4.py $$release_placed $(PLAN_L4_RELEASE_TREE) $(PLAN_L4_PLACED) $$tree \
	        $(PLAN_L4_DIR)/lychee_orx $$activity > $$log 2>&1; then \
	        echo "power_plan_l4_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -q "^power_plan_l4: FAIL, " $$log || { echo "power_plan_l4_fail_once: $$spoil stopped without a failure line"; tail -3 $$log; exit 1; }; \
	    echo "power_plan_l4_fail_once: $$spoil fails as it must"; grep -h "^power_plan_l4: FAIL, " $$log; \
	done

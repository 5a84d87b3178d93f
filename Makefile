# ============================================================================
# Makefile : synthesis, layout stages and checks of lychee_orx
# ============================================================================
# make            synthesis, placement, clock trees, timing and the early check
#                 of the released two-lane layout; make l4_TARGET makes TARGET
#                 of the four-lane derivative (VARIANT=lychee_orx_l4)
# make synth      netlist at build/synth
# make floorplan  floorplan, taps, power grid and scan swap
# make place      through scan stitching and detailed placement, with timing
# make cts        clock trees and their timing repair, with timing at SS and FF
# make early      sign-off's early check on the placed design
# make measures   the project's own measurements on the routed layout
# make scan_flush shift simulation through every scan chain
# make power_estimate  workload power of a placed stage at TT, by group
# make power_estimate_fail_once  that estimate on spoilt inputs, all must fail
# make synchronisers  settling slack and spacing of the core synchronisers
# make measures_fail_once  each measurement on spoilt inputs, all must fail
# make rate_mux_stop  rate mux with obs_w stopped in a switch, outside CI
# make rate_mux_stop_fail_once  that test on spoilt inputs, all must fail
# make aligner_fraction  aligner error writes at every FRAC_SEL, outside CI
# make aligner_fraction_fail_once  that test on spoilt copies, all must fail
# make aligner_fraction_mutant  that test on sign-off's FRAC_SEL mutant
# make aligner_abort  aligner jobs after an abort in every cycle of a job
# make aligner_abort_fail_once  that test on spoilt copies, all must fail
# make ring_transfer  ring register transfers across domain resets, outside CI
# make ring_transfer_fail_once  that test on spoilt copies, all must fail
# make lane_saturation  a Gram lane's overflow flag against a model, outside CI
# make lane_saturation_fail_once  that test on spoilt copies, all must fail
# make mutant_divider_proof  sign-off's divider mutant proved equal
# make mutant_divider_proof_fail_once  that proof on a spoilt divider
# make macro_clock  every macro clock pin watched through the workload run
# make macro_clock_netlist  the same on a netlist, NETLIST=build/pnr/final.v
# make macro_clock_fail_once  that watch on a gate tied open, must fail
# make macro_clock_netlist_fail_once  the netlist watch on a gate tied open
# make capture_domain_fail_once, four_state_fail_once  those simulations on
#                 spoilt inputs at each grade, all must fail
# make test       what CI runs
# make signoff    the whole sign-off of each grade, then the project's own
#                 checks on the routed layout at both grades
#
# A stage runs again only when the content of its inputs changes: each has
# a stamp that holds a hash of its inputs and settings, rewritten only when
# that hash differs.

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# The measurement scripts import a module of their own folder; no byte code
# is left in the repository.
export PYTHONDONTWRITEBYTECODE := 1

THREADS       := 8
STAGE_TIMEOUT ?= 7200
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

# Layout variants: lychee_orx, the released two-lane block, and
# lychee_orx_l4, the four-lane derivative. Each builds in its own folder
# from its own design description and settings (flow/variants/VARIANT.mk).
# make l4_TARGET makes TARGET of the derivative.
VARIANTS := lychee_orx lychee_orx_l4
VARIANT  ?= lychee_orx
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT must be one of $(VARIANTS))
endif
include flow/variants/$(VARIANT).mk

SYNTH_DIR   := $(BUILD_DIR)/synth
PNR_DIR     := $(BUILD_DIR)/pnr
LOG_DIR     := $(PNR_DIR)/logs

SYNTH_NETLIST := $(SYNTH_DIR)/lychee_orx.synth.v

# Every constraint read that names no grade takes the layout's.
export ORX_GRADE := $(LAYOUT_GRADE)

# The design description's Verilog macros, such as the lane count
DESIGN_DEFINES := $(shell $(PYTHON) flow/design_defines.py $(DESIGN) || echo DEFINES_UNREADABLE)
ifneq ($(filter DEFINES_UNREADABLE,$(DESIGN_DEFINES)),)
$(error the defines of $(DESIGN) cannot be read)
endif

# Layout settings of the variant, handed to every stage
LAYOUT_SETTINGS := ORX_CORE_WIDTH=$(CORE_WIDTH) ORX_CORE_HEIGHT=$(CORE_HEIGHT) ORX_SCAN_BY_BRANCH=$(SCAN_BY_BRANCH) \
                   ORX_SHIFT_RX_HOLD=$(SHIFT_RX_HOLD)

# Synthesis maps at the standard grade. Release 1.3's netlist met the fast
# grade after the tree and its repair (+19.0 ps), while mapping at 1.000 ns
# gave 1,640 more cells there and 2.1 ps less slack (run trial-01).
SYNTH_GRADE := 900m
RTL_FILES     := $(sort $(wildcard rtl/*.v))
SDC_FILES     := $(sort $(wildcard constraints/*.sdc))

# Where one sign-off configuration is meant, it is the standard grade's.
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_900m)

# $(call signoff_name,GRADE): the configuration's name, such as lychee_orx_1g
signoff_name = $(basename $(notdir $(SIGNOFF_CONFIG_$(1))))

.PHONY: all synth floorplan global_place place cts global_route gate_enables clock_reach clock_reach_fail_once exceptions early test model_tests signoff_ci model_cases capture_domain four_state equivalence equivalence_final hold_floorplan \
        installed measures layout_measures clock_trees synchronisers measures_fail_once scan_flush own_checks power_sources signoff FORCE \
        capture_domain_fail_once four_state_fail_once
all: cts early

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
	$(call refresh_stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_RUN) $(PLATFORM_DIR) $(SYNTH_GRADE)$(if $(DESIGN_DEFINES), $(DESIGN_DEFINES)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	ORX_GRADE=$(SYNTH_GRADE) timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) OUT=$(SYNTH_DIR) THREADS=$(THREADS) PLATFORM=$(PLATFORM_DIR) DEFINES="$(DESIGN_DEFINES)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) ORX_GRADE=$(LAYOUT_GRADE) \
          PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) SYNTH_NETLIST=$(SYNTH_NETLIST) $(LAYOUT_SETTINGS)
PNR_COMMON = flow/common.tcl $(SDC_FILES) $(PNR_TOOL_OPTIONS) tools/tools.mk

# $(call pnr_stage,STAGE,INPUT)
define pnr_stage
$(PNR_DIR)/$(1).stamp: FORCE $(2)
	$$(call refresh_stamp,$$@,flow/$(1).tcl $(PNR_COMMON) $(2),$(PNR_RUN) $(PLATFORM_DIR) $(LAYOUT_GRADE) $(LAYOUT_SETTINGS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR)
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	env $(PNR_ENV) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOG_DIR)/runtimes.txt
endef

$(eval $(call pnr_stage,1_floorplan,$(SYNTH_NETLIST)))
$(eval $(call pnr_stage,2_tapcell,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_tapcell.odb))
$(eval $(call pnr_stage,4_scan_swap,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_global_place,$(PNR_DIR)/4_scan_swap.odb))
$(eval $(call pnr_stage,6_scan_stitch,$(PNR_DIR)/5_global_place.odb))
$(eval $(call pnr_stage,7_resize,$(PNR_DIR)/6_scan_stitch.odb))
$(eval $(call pnr_stage,8_detail_place,$(PNR_DIR)/7_resize.odb))
$(eval $(call pnr_stage,9_cts,$(PNR_DIR)/8_detail_place.odb))
$(eval $(call pnr_stage,10_cts_repair,$(PNR_DIR)/9_cts.odb))

# The database that routing starts from
TREE_STAGE := 10_cts_repair

# $(call timing_report,STAGE,MODE,CORNER,GRADE)
define timing_report
$(PNR_DIR)/reports/timing_$(1)_$(2)_$(3)_$(4).stamp: FORCE $(PNR_DIR)/$(1).odb
	$$(call refresh_stamp,$$@,flow/report_timing.tcl $(PNR_COMMON) $(PNR_DIR)/$(1).odb,$(PNR_RUN) $(PLATFORM_DIR))

$(PNR_DIR)/reports/timing_$(1)_$(2)_$(3)_$(4).txt: $(PNR_DIR)/reports/timing_$(1)_$(2)_$(3)_$(4).stamp
	@mkdir -p $(LOG_DIR)
	env $(PNR_ENV) ORX_GRADE=$(4) STAGE=$(1) MODE=$(2) CORNER=$(3) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/report_timing.tcl \
	    > $(LOG_DIR)/timing_$(1)_$(2)_$(3)_$(4).log 2>&1 || { tail -40 $(LOG_DIR)/timing_$(1)_$(2)_$(3)_$(4).log; exit 1; }
	@grep -h "^timing " $(LOG_DIR)/timing_$(1)_$(2)_$(3)_$(4).log
endef

MODES := wide narrow shift
PLACED_REPORTS := $(foreach corner,ss ff,$(foreach mode,$(MODES),$(PNR_DIR)/reports/timing_8_detail_place_$(mode)_$(corner)_$(LAYOUT_GRADE).txt))
TREE_REPORTS   := $(foreach grade,$(GRADES),$(foreach corner,ss ff,$(foreach mode,$(MODES),$(PNR_DIR)/reports/timing_$(TREE_STAGE)_$(mode)_$(corner)_$(grade).txt)))

$(foreach corner,ss ff,$(foreach mode,$(MODES),$(eval $(call timing_report,8_detail_place,$(mode),$(corner),$(LAYOUT_GRADE)))))
$(foreach grade,$(GRADES),$(foreach corner,ss ff,$(foreach mode,$(MODES),$(eval $(call timing_report,$(TREE_STAGE),$(mode),$(corner),$(grade))))))

# Each stage writes its DEF and netlist beside its database.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@

$(PNR_DIR)/%.v: $(PNR_DIR)/%.odb
	@test -f $@

floorplan: $(PNR_DIR)/4_scan_swap.odb
global_place: $(PNR_DIR)/6_scan_stitch.odb
place: $(PNR_DIR)/8_detail_place.odb $(PLACED_REPORTS)
cts: $(PNR_DIR)/$(TREE_STAGE).odb $(TREE_REPORTS)
global_route: $(PNR_DIR)/11_global_route.odb

# Clocks at every register clock pin in each mode: the deselected rate clock
# reaches no register and each enable chain keeps its receiver clock.
REACH_STAGE ?= final

# $(call mode_reports,SCRIPT,TAG): flow/SCRIPT.tcl on the routed database in
# every mode, printing the lines that start with TAG
define mode_reports
	@mkdir -p $(LOG_DIR)
	@for mode in $(MODES); do \
	    env $(PNR_ENV) STAGE=$(REACH_STAGE) MODE=$$mode timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/$(1).tcl \
	        > $(LOG_DIR)/$(1)_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/$(1)_$$mode.log; exit 1; }; \
	    grep -h "^$(2) " $(LOG_DIR)/$(1)_$$mode.log; \
	done
endef

clock_reach: $(PNR_DIR)/$(REACH_STAGE).odb
	$(call mode_reports,report_clock_reach,clock_reach)

# The clock reach report on spoilt copies of the wide constraints, each of
# which must fail: the narrow chain's select moved back onto a clock pin of
# the rate mux, and both selects held with the wrong polarity.
REACH_SPOILT := $(BUILD_DIR)/reach_spoilt

clock_reach_fail_once: $(PNR_DIR)/$(REACH_STAGE).odb
	@rm -rf $(REACH_SPOILT)
	@for spoil in mux_pin polarity; do mkdir -p $(REACH_SPOILT)/$$spoil; cp constraints/*.sdc $(REACH_SPOILT)/$$spoil/; done
	sed -i 's|^set_case_analysis 0 \[get_pins u_clkrst.u_narrow_select_buf/Y\]|set_case_analysis 0 [get_pins u_clkrst.u_rate_or/B]|' $(REACH_SPOILT)/mux_pin/wide.sdc
	sed -i -e 's|^set_case_analysis 1 \(\[get_pins u_clkrst.u_wide_select_buf/Y\]\)|set_case_analysis 0 \1|' \
	       -e 's|^set_case_analysis 0 \(\[get_pins u_clkrst.u_narrow_select_buf/Y\]\)|set_case_analysis 1 \1|' $(REACH_SPOILT)/polarity/wide.sdc
	@for spoil in mux_pin polarity; do \
	    if cmp -s constraints/wide.sdc $(REACH_SPOILT)/$$spoil/wide.sdc; then echo "clock_reach_fail_once: $$spoil left wide.sdc unchanged"; exit 1; fi; \
	    log=$(LOG_DIR)/clock_reach_spoilt_$$spoil.log; \
	    if env $(PNR_ENV) STAGE=$(REACH_STAGE) MODE=wide CONSTRAINTS=$(REACH_SPOILT)/$$spoil timeout $(STAGE_TIMEOUT) \
	        $(PNR_RUN) flow/report_clock_reach.tcl > $$log 2>&1; then \
	        echo "clock_reach_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -q "^clock_reach fault: " $$log || { echo "clock_reach_fail_once: $$spoil stopped without a fault line"; tail -5 $$log; exit 1; }; \
	    echo "clock_reach_fail_once: $$spoil fails as it must"; grep -h "^clock_reach fault: " $$log | head -4; \
	done

# Endpoints that each timing exception covers, in every mode
exceptions: $(PNR_DIR)/$(REACH_STAGE).odb
	$(call mode_reports,report_exceptions,exceptions)

# Routing and the later stages
include mk/route.mk
include mk/analysis.mk
include mk/power.mk
include mk/hold_difference.mk
include mk/power_plan_l4.mk
include mk/l4_function.mk
include mk/aligner_proof.mk
include mk/macro_words.mk
include mk/l4_survivors.mk
include mk/rate_switch.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The early check judges the constraints of every mode, and the taps, on a
# placed design, with the grade that the layout is built for.
EARLY_STAGE  ?= 8_detail_place
EARLY_DEF    ?= $(PNR_DIR)/$(EARLY_STAGE).def
EARLY_CONFIG ?= $(SIGNOFF_CONFIG_$(LAYOUT_GRADE))

EARLY_THREADS ?= $(THREADS)

early: $(EARLY_DEF)
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(EARLY_DEF) -j $(EARLY_THREADS) --out $(BUILD_DIR)/signoff_early

model_tests:
	$(PYTHON) model/tests/run_tests.py

# The committed bench cases must be what the model generates now.
model_cases:
	$(PYTHON) model/make_cases.py --check

# Lock, design and bench of each grade's configuration. Coverage and
# mutants run at the standard grade alone, to keep CI within its time;
# make signoff runs them at both.
SIGNOFF_CI_CHECKS_900m   := lock,design,bench,coverage,mutants
SIGNOFF_CI_CHECKS_1g     := lock,design,bench
SIGNOFF_CI_THREADS_900m  ?= $(THREADS)
SIGNOFF_CI_THREADS_1g    ?= $(THREADS)
SIGNOFF_CI_GRADES        := $(addprefix signoff_ci_,$(GRADES))

.PHONY: $(SIGNOFF_CI_GRADES)

signoff_ci: $(SIGNOFF_CI_GRADES)

$(SIGNOFF_CI_GRADES): signoff_ci_%:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$*) --only $(SIGNOFF_CI_CHECKS_$*) -j $(SIGNOFF_CI_THREADS_$*) \
	    --out $(BUILD_DIR)/signoff_ci/$(call signoff_name,$*)

# Capture-domain rate-switch simulation and four-state reset simulation,
# each with the core period of every grade
CAPTURE_DOMAIN_GRADES := $(addprefix capture_domain_,$(GRADES))
FOUR_STATE_GRADES     := $(addprefix four_state_,$(GRADES))

.PHONY: $(CAPTURE_DOMAIN_GRADES) $(FOUR_STATE_GRADES)

capture_domain: $(CAPTURE_DOMAIN_GRADES)

$(CAPTURE_DOMAIN_GRADES): capture_domain_%:
	DEFINES="$(DESIGN_DEFINES)" tests/capture_domain/run.sh $* $(BUILD_DIR)/checks/capture_domain/$*

four_state: $(FOUR_STATE_GRADES)

$(FOUR_STATE_GRADES): four_state_%:
	DEFINES="$(DESIGN_DEFINES)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/four_state/run.sh $* $(BUILD_DIR)/checks/four_state/$*

# Both simulations on spoilt inputs at each grade, each of which must fail
# on a check of its own. The capture domain gets obs_w at 48% duty and a
# copy of the rate mux whose narrow chain never sees the wide enable; the
# four-state run gets a copy of the receiver port whose band select has no
# reset. A grade without a grade file must fail too.
CAPTURE_SPOILT    := $(BUILD_DIR)/capture_domain_spoilt
FOUR_STATE_SPOILT := $(BUILD_DIR)/four_state_spoilt

capture_domain_fail_once:
	@rm -rf $(CAPTURE_SPOILT)
	@mkdir -p $(CAPTURE_SPOILT)/rtl
	@cp rtl/*.v $(CAPTURE_SPOILT)/rtl/
	sed -i 's|^\(\s*narrow_other_stage1\s*<=\s*\)en_w;|\11'"'"'b0;|' $(CAPTURE_SPOILT)/rtl/orx_clkrst.v
	@if cmp -s rtl/orx_clkrst.v $(CAPTURE_SPOILT)/rtl/orx_clkrst.v; then echo "capture_domain_fail_once: the spoilt mux equals the RTL"; exit 1; fi
	@for grade in $(GRADES); do \
	    for spoil in duty interlock; do \
	        log=$(CAPTURE_SPOILT)/$${grade}_$$spoil.log; \
	        if [ $$spoil = duty ]; then \
	            settings="CAPTURE_RTL_DIR=rtl"; plusargs="+seed=1 +duty_w=0.48 +duty_n=0.508"; \
	        else \
	            settings="CAPTURE_RTL_DIR=$(CAPTURE_SPOILT)/rtl"; plusargs=""; \
	        fi; \
	        if env $$settings DEFINES="$(DESIGN_DEFINES)" tests/capture_domain/run.sh $$grade $(CAPTURE_SPOILT)/$${grade}_$$spoil $$plusargs > $$log 2>&1; then \
	            echo "capture_domain_fail_once: $$grade $$spoil passed"; exit 1; fi; \
	        grep -q "^    FAIL " $$log || { echo "capture_domain_fail_once: $$grade $$spoil stopped without a failed check"; tail -5 $$log; exit 1; }; \
	        echo "capture_domain_fail_once: $$grade $$spoil fails as it must"; \
	        grep -h "core_clk" $$log; grep -h "^    FAIL " $$log | sort | uniq -c | head -4; \
	    done; \
	done
	@if DEFINES="$(DESIGN_DEFINES)" tests/capture_domain/run.sh 800m $(CAPTURE_SPOILT)/800m > $(CAPTURE_SPOILT)/800m.log 2>&1; then \
	    echo "capture_domain_fail_once: grade 800m passed"; exit 1; fi; \
	grep -q "no core clock period" $(CAPTURE_SPOILT)/800m.log || { echo "capture_domain_fail_once: grade 800m stopped otherwise"; exit 1; }; \
	echo "capture_domain_fail_once: grade 800m fails as it must"; grep -h "^capture_domain 800m: FAIL" $(CAPTURE_SPOILT)/800m.log

four_state_fail_once:
	@rm -rf $(FOUR_STATE_SPOILT)
	@mkdir -p $(FOUR_STATE_SPOILT)/rtl
	@cp rtl/*.v $(FOUR_STATE_SPOILT)/rtl/
	sed -i 's|^\(\s*rx_band_sel\s*<=\s*\)1'"'"'b0;|\1rx_band_sel;|' $(FOUR_STATE_SPOILT)/rtl/orx_rx_front.v
	@if cmp -s rtl/orx_rx_front.v $(FOUR_STATE_SPOILT)/rtl/orx_rx_front.v; then echo "four_state_fail_once: the spoilt port equals the RTL"; exit 1; fi
	@for grade in $(GRADES); do \
	    log=$(FOUR_STATE_SPOILT)/$$grade.log; \
	    if RTL_DIR=$(FOUR_STATE_SPOILT)/rtl FOUR_STATE_SIM="$(FOUR_STATE_SIM)" DEFINES="$(DESIGN_DEFINES)" \
	        tests/four_state/run.sh $$grade $(FOUR_STATE_SPOILT)/$$grade > $$log 2>&1; then \
	        echo "four_state_fail_once: $$grade passed"; exit 1; fi; \
	    grep -q "^    FAIL rx_band_sel never unknown" $$log \
	        || { echo "four_state_fail_once: $$grade stopped without its failed check"; tail -5 $$log; exit 1; }; \
	    echo "four_state_fail_once: $$grade fails as it must"; grep -h "core_clk\|^    FAIL \|^    [0-9]* passed" $$log; \
	done
	@if FOUR_STATE_SIM="$(FOUR_STATE_SIM)" DEFINES="$(DESIGN_DEFINES)" tests/four_state/run.sh 800m $(FOUR_STATE_SPOILT)/800m > $(FOUR_STATE_SPOILT)/800m.log 2>&1; then \
	    echo "four_state_fail_once: grade 800m passed"; exit 1; fi; \
	grep -q "no core clock period" $(FOUR_STATE_SPOILT)/800m.log || { echo "four_state_fail_once: grade 800m stopped otherwise"; exit 1; }; \
	echo "four_state_fail_once: grade 800m fails as it must"; grep -h "^four_state 800m: FAIL" $(FOUR_STATE_SPOILT)/800m.log

# The rate mux with obs_w stopped during a switch, outside the receivers'
# contract. It passes while the mux shows its known weakness with the
# documented figures, so that any change of the mux is seen. Not in CI.
.PHONY: rate_mux_stop rate_mux_stop_fail_once

rate_mux_stop:
	tests/rate_mux_stop/run.sh $(BUILD_DIR)/checks/rate_mux_stop

# The test on spoilt inputs, each of which must fail on its figures: a copy
# of the mux whose wide chain takes the narrow enable after one stage, and
# a documented overlap of 4.17 ns.
RATE_MUX_SPOILT := $(BUILD_DIR)/rate_mux_spoilt

rate_mux_stop_fail_once:
	@rm -rf $(RATE_MUX_SPOILT)
	@mkdir -p $(RATE_MUX_SPOILT)/rtl
	@cp rtl/orx_clkrst.v rtl/orx_reset_sync.v $(RATE_MUX_SPOILT)/rtl/
	sed -i 's|~wide_other_stage2;|~wide_other_stage1;|' $(RATE_MUX_SPOILT)/rtl/orx_clkrst.v
	@if cmp -s rtl/orx_clkrst.v $(RATE_MUX_SPOILT)/rtl/orx_clkrst.v; then echo "rate_mux_stop_fail_once: the spoilt mux equals the RTL"; exit 1; fi
	@for spoil in chain overlap; do \
	    log=$(RATE_MUX_SPOILT)/$$spoil.log; \
	    if [ $$spoil = chain ]; then settings="RATE_MUX_RTL_DIR=$(RATE_MUX_SPOILT)/rtl"; else settings="EXPECTED_OVERLAP_NS=4.17"; fi; \
	    if env $$settings tests/rate_mux_stop/run.sh $(RATE_MUX_SPOILT)/$$spoil > $$log 2>&1; then \
	        echo "rate_mux_stop_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -q "^rate_mux_stop: FAIL, the rate mux no longer behaves as documented" $$log \
	        || { echo "rate_mux_stop_fail_once: $$spoil stopped without its figures"; tail -5 $$log; exit 1; }; \
	    echo "rate_mux_stop_fail_once: $$spoil fails as it must"; grep -hE "FIGURE|^rate_mux_stop: " $$log; \
	done

# Aligner error writes at every FRAC_SEL, in both read directions, with the
# settings changed in every cycle of a job. Not in CI.
.PHONY: aligner_fraction aligner_fraction_fail_once aligner_fraction_mutant

aligner_fraction:
	UNIT_SIM="$(UNIT_SIM)" tests/aligner_fraction/run.sh $(BUILD_DIR)/checks/aligner_fraction

# Spoilt copies that the test must fail: bit 2 of FRAC_SEL lost as it is
# latched, one tap of FRAC_SEL 7 off by one, and the settings taken in every
# cycle rather than at the start. The bench's cases use FRAC_SEL 0 to 4 only.
ALIGNER_SPOILT  := $(BUILD_DIR)/aligner_fraction_spoilt
ALIGNER_SPOILS  := frac_bit tap settings_live

aligner_fraction_fail_once:
	@rm -rf $(ALIGNER_SPOILT)
	@for spoil in $(ALIGNER_SPOILS); do mkdir -p $(ALIGNER_SPOILT)/$$spoil/rtl; cp rtl/*.v $(ALIGNER_SPOILT)/$$spoil/rtl/; done
	sed -i 's|frac_latched   <= cfg_frac_sel;|frac_latched   <= {1'"'"'b0, cfg_frac_sel[1:0]};|' $(ALIGNER_SPOILT)/frac_bit/rtl/orx_aligner.v
	sed -i "s|6'o75: tap_magnitude = 11'd95;|6'o75: tap_magnitude = 11'd94;|" $(ALIGNER_SPOILT)/tap/rtl/orx_aligner.v
	sed -i 's|if (start && (phase == PHASE_IDLE)) begin|if (1'"'"'b1) begin|' $(ALIGNER_SPOILT)/settings_live/rtl/orx_aligner.v
	@for spoil in $(ALIGNER_SPOILS); do \
	    copy=$(ALIGNER_SPOILT)/$$spoil; log=$$copy/test.log; \
	    if cmp -s rtl/orx_aligner.v $$copy/rtl/orx_aligner.v; then echo "aligner_fraction_fail_once: $$spoil equals the RTL"; exit 1; fi; \
	    if env ALIGNER_RTL_DIR=$$copy/rtl UNIT_SIM="$(UNIT_SIM)" tests/aligner_fraction/run.sh $$copy/build > $$log 2>&1; then \
	        echo "aligner_fraction_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -qE "^    [0-9]+ passed, [1-9][0-9]* failed$$" $$log \
	        || { echo "aligner_fraction_fail_once: $$spoil stopped without its check summary"; tail -5 $$log; exit 1; }; \
	    echo "aligner_fraction_fail_once: $$spoil fails as it must"; \
	    grep -hE "^    FAIL" $$log | head -2; grep -hE "^    [0-9]+ passed" $$log; \
	done

# Sign-off's mutant of the latched FRAC_SEL on a copy. Its bit toggles in
# every cycle that does not load it, and the set-up cycle, the only one that
# reads it, comes an odd number of cycles after the start at every LAG_WIN.
# The test passes on it, so this target fails: the mutant is not caught.
ALIGNER_MUTANT := $(BUILD_DIR)/aligner_fraction_mutant

aligner_fraction_mutant:
	@rm -rf $(ALIGNER_MUTANT)
	@mkdir -p $(ALIGNER_MUTANT)
	@cp -r rtl $(ALIGNER_MUTANT)/
	patch -s -p1 -d $(ALIGNER_MUTANT) < tests/mutants/aligner_frac_toggle.patch
	@log=$(ALIGNER_MUTANT)/test.log; \
	if env ALIGNER_RTL_DIR=$(ALIGNER_MUTANT)/rtl UNIT_SIM="$(UNIT_SIM)" tests/aligner_fraction/run.sh $(ALIGNER_MUTANT)/build > $$log 2>&1; then \
	    echo "aligner_fraction_mutant: FAIL, the test passes on the mutant"; grep -hE "passed, " $$log; exit 1; fi; \
	echo "aligner_fraction_mutant: the test fails on the mutant"; grep -hE "^    FAIL" $$log | head -4

# Aligner jobs after an abort at every edge of a job: each aborted job must
# end its memory traffic, give no done and leave the results, and the next
# job must equal the model. In CI.
.PHONY: aligner_abort aligner_abort_fail_once

aligner_abort:
	UNIT_SIM="$(UNIT_SIM)" tests/aligner_abort/run.sh $(BUILD_DIR)/checks/aligner_abort

# Spoilt copies that the test must fail: the operand tag not cleared in the
# init phase outside the filter mode, so that a tag left by an abort reaches
# the next job (an abort at one edge of each lag slot); the results written
# by a job aborted at its last write; and an abort taken in the correlation
# phase only.
ABORT_SPOILT := $(BUILD_DIR)/aligner_abort_spoilt
ABORT_SPOILS := operand_tag results_on_abort abort_correlate

aligner_abort_fail_once:
	@rm -rf $(ABORT_SPOILT)
	@for spoil in $(ABORT_SPOILS); do mkdir -p $(ABORT_SPOILT)/$$spoil/rtl; cp rtl/*.v $(ABORT_SPOILT)/$$spoil/rtl/; done
	sed -i 's|if (init_phase [|][|] filter_mode) begin|if (init_phase \&\& filter_mode) begin|' $(ABORT_SPOILT)/operand_tag/rtl/orx_aligner.v
	sed -i 's|(phase == PHASE_FILTER) \&\& last_request \&\& !abort)|(phase == PHASE_FILTER) \&\& last_request)|' $(ABORT_SPOILT)/results_on_abort/rtl/orx_aligner.v
	sed -i 's|if (abort \&\& (phase != PHASE_IDLE)) begin|if (abort \&\& (phase == PHASE_CORRELATE)) begin|' $(ABORT_SPOILT)/abort_correlate/rtl/orx_aligner.v
	@for spoil in $(ABORT_SPOILS); do \
	    copy=$(ABORT_SPOILT)/$$spoil; log=$$copy/test.log; \
	    if [ "$$(diff rtl/orx_aligner.v $$copy/rtl/orx_aligner.v | grep -c '^>')" != 1 ]; then \
	        echo "aligner_abort_fail_once: $$spoil does not differ from the RTL in one line"; exit 1; fi; \
	    if env ALIGNER_RTL_DIR=$$copy/rtl UNIT_SIM="$(UNIT_SIM)" tests/aligner_abort/run.sh $$copy/build > $$log 2>&1; then \
	        echo "aligner_abort_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -qE "^    [0-9]+ passed, [1-9][0-9]* failed$$" $$log \
	        || { echo "aligner_abort_fail_once: $$spoil stopped without its check summary"; tail -5 $$log; exit 1; }; \
	    echo "aligner_abort_fail_once: $$spoil fails as it must"; \
	    grep -hE "^    FAIL" $$log | head -2; grep -hE "^    [0-9]+ passed" $$log; \
	done

# Ring register transfers to the core and capture domains across their
# resets: writes made while a domain's clock is stopped in reset, a resend
# that meets a write, and events written in reset. Not in CI.
.PHONY: ring_transfer ring_transfer_fail_once

ring_transfer:
	UNIT_SIM="$(UNIT_SIM)" tests/ring_transfer/run.sh $(BUILD_DIR)/checks/ring_transfer

# Spoilt copies that the test must fail: the resend removed, so that a
# domain sees only the toggle's parity; the resend flipping while a write
# commits at the next edge, in both domains (no_wait) or in the core's
# alone (no_wait_core, sign-off's surviving mutant, which only the slow core
# of case 5 can see); and the events of writes made in reset kept and sent
# with the resend.
RING_SPOILT := $(BUILD_DIR)/ring_transfer_spoilt
RING_SPOILS := no_resend no_wait no_wait_core events_kept

ring_transfer_fail_once:
	@rm -rf $(RING_SPOILT)
	@for spoil in $(RING_SPOILS); do mkdir -p $(RING_SPOILT)/$$spoil/rtl; cp rtl/*.v $(RING_SPOILT)/$$spoil/rtl/; done
	sed -i 's|end else if (!core_live) begin|end else if (1'"'"'b0) begin|; s|end else if (!cap_live) begin|end else if (1'"'"'b0) begin|' $(RING_SPOILT)/no_resend/rtl/orx_ring.v
	sed -i 's|(config_resend & ~write_next)|config_resend|; s|(gain_step_resend & ~write_next)|gain_step_resend|' $(RING_SPOILT)/no_wait/rtl/orx_ring.v
	sed -i 's|(config_resend & ~write_next)|config_resend|' $(RING_SPOILT)/no_wait_core/rtl/orx_ring.v
	sed -i -e '/end else if (!core_live) begin/,/end else if (config_write/{s|event_clear      <= 1.b0;|event_clear      <= config_write \& (access_register == ADDR_CTRL) \& write_data[1];|; s|event_sat_clear0 <= 1.b0;|event_sat_clear0 <= config_write \& (access_register == ADDR_STATUS) \& write_data[5];|; s|event_sat_clear1 <= 1.b0;|event_sat_clear1 <= config_write \& (access_register == ADDR_STATUS) \& write_data[6];|}' \
	    -e 's|\(event_[a-z_01]*\) *<= config_write & \(.*\);$$|\1 <= config_write ? (\2) : \1;|' $(RING_SPOILT)/events_kept/rtl/orx_ring.v
	@for spoil in $(RING_SPOILS); do \
	    copy=$(RING_SPOILT)/$$spoil; log=$$copy/test.log; \
	    if cmp -s rtl/orx_ring.v $$copy/rtl/orx_ring.v; then echo "ring_transfer_fail_once: $$spoil equals the RTL"; exit 1; fi; \
	    if env RING_RTL_DIR=$$copy/rtl UNIT_SIM="$(UNIT_SIM)" tests/ring_transfer/run.sh $$copy/build > $$log 2>&1; then \
	        echo "ring_transfer_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -qE "^    [0-9]+ passed, [1-9][0-9]* failed$$" $$log \
	        || { echo "ring_transfer_fail_once: $$spoil stopped without its check summary"; tail -5 $$log; exit 1; }; \
	    if [ $$spoil = no_wait_core ] && ! grep -qE "^    case 5 .*all seeds: [1-9]" $$log; then \
	        echo "ring_transfer_fail_once: no_wait_core passed case 5, the slow core's race"; exit 1; fi; \
	    echo "ring_transfer_fail_once: $$spoil fails as it must"; \
	    grep -hE "^    FAIL" $$log | head -2; grep -hE "^    case [0-5] .*all seeds: [1-9]" $$log; grep -hE "^    [0-9]+ passed" $$log; \
	done

# Saturation flag and fold of one Gram lane against a model, with I and Q
# overflowing both ways while the lane is active, inactive and not valid.
# Not in CI.
.PHONY: lane_saturation lane_saturation_fail_once

lane_saturation:
	UNIT_SIM="$(UNIT_SIM)" tests/lane_saturation/run.sh $(BUILD_DIR)/checks/lane_saturation

# Spoilt copies that the test must fail: the stage-3 copy of the active flag
# tied to 0 (sign-off's surviving mutant in lane 0), and the flag formed
# from the I accumulator alone.
LANE_SPOILT := $(BUILD_DIR)/lane_saturation_spoilt
LANE_SPOILS := active_stage i_only

lane_saturation_fail_once:
	@rm -rf $(LANE_SPOILT)
	@for spoil in $(LANE_SPOILS); do mkdir -p $(LANE_SPOILT)/$$spoil/rtl; cp rtl/*.v $(LANE_SPOILT)/$$spoil/rtl/; done
	sed -i 's|active_stage\[3\] <= active_stage\[2\];|active_stage[3] <= 1'"'"'b0;|' $(LANE_SPOILT)/active_stage/rtl/orx_gram_lane.v
	sed -i 's@overflow_seen  <= overflow_i | overflow_q;@overflow_seen  <= overflow_i;@' $(LANE_SPOILT)/i_only/rtl/orx_gram_lane.v
	@for spoil in $(LANE_SPOILS); do \
	    copy=$(LANE_SPOILT)/$$spoil; log=$$copy/test.log; \
	    if cmp -s rtl/orx_gram_lane.v $$copy/rtl/orx_gram_lane.v; then echo "lane_saturation_fail_once: $$spoil equals the RTL"; exit 1; fi; \
	    if env LANE_RTL_DIR=$$copy/rtl UNIT_SIM="$(UNIT_SIM)" tests/lane_saturation/run.sh $$copy/build > $$log 2>&1; then \
	        echo "lane_saturation_fail_once: $$spoil passed"; exit 1; fi; \
	    grep -qE "^    [0-9]+ passed, [1-9][0-9]* failed$$" $$log \
	        || { echo "lane_saturation_fail_once: $$spoil stopped without its check summary"; tail -5 $$log; exit 1; }; \
	    echo "lane_saturation_fail_once: $$spoil fails as it must"; \
	    grep -hE "^    FAIL" $$log | head -2; grep -hE "^    [0-9]+ passed" $$log; \
	done

# Sign-off's mutant of the divider's remainder, proved equal to the
# released divider with every input free. The fail-once also drops the
# remainder's restart at load, which changes the quotient.
.PHONY: mutant_divider_proof mutant_divider_proof_fail_once

MUTANT_DIVIDER := $(BUILD_DIR)/mutant_divider

mutant_divider_proof:
	@rm -rf $(MUTANT_DIVIDER)/mutant
	@mkdir -p $(MUTANT_DIVIDER)/mutant
	@cp -r rtl $(MUTANT_DIVIDER)/mutant/
	patch -s -p1 -d $(MUTANT_DIVIDER)/mutant < tests/mutants/divider_remainder.patch
	$(MUTANT_PROOF) orx_divider clk rtl $(MUTANT_DIVIDER)/mutant/rtl $(MUTANT_DIVIDER)/proof orx_divider.v

mutant_divider_proof_fail_once:
	@rm -rf $(MUTANT_DIVIDER)/spoilt
	@mkdir -p $(MUTANT_DIVIDER)/spoilt
	@cp -r rtl $(MUTANT_DIVIDER)/spoilt/
	patch -s -p1 -d $(MUTANT_DIVIDER)/spoilt < tests/mutants/divider_remainder.patch
	sed -i "/remainder <= 23'd1;/d" $(MUTANT_DIVIDER)/spoilt/rtl/orx_divider.v
	@log=$(MUTANT_DIVIDER)/spoilt/proof.log; \
	if $(MUTANT_PROOF) orx_divider clk rtl $(MUTANT_DIVIDER)/spoilt/rtl $(MUTANT_DIVIDER)/spoilt/proof orx_divider.v > $$log 2>&1; then \
	    echo "mutant_divider_proof_fail_once: the spoilt divider was proved"; exit 1; fi; \
	grep -qE "differences found: [1-9]" $$log \
	    || { echo "mutant_divider_proof_fail_once: stopped without a difference"; tail -5 $$log; exit 1; }; \
	echo "mutant_divider_proof_fail_once: the spoilt divider fails as it must"; grep -hE "verdict|differences found" $$log

# Macro clock pins watched through the bench's workload run: an edge
# without ce_in in function mode fails, on the RTL and on a netlist.
.PHONY: macro_clock macro_clock_netlist macro_clock_fail_once macro_clock_netlist_fail_once

MACRO_CLOCK_THREADS ?= 4
NETLIST ?= $(PNR_DIR)/final.v

# On the routed netlist, with two such runs side by side on two threads each,
# flattening took about a minute, the build 14 minutes and the workload run
# under 3 minutes. The run alone is given 30 minutes.
MACRO_CLOCK_NETLIST_TIMEOUT ?= 1800

macro_clock:
	DEFINES="$(DESIGN_DEFINES)" THREADS=$(MACRO_CLOCK_THREADS) tests/macro_clock/run.sh $(BUILD_DIR)/checks/macro_clock

macro_clock_netlist: $(NETLIST)
	DEFINES="$(DESIGN_DEFINES)" THREADS=$(MACRO_CLOCK_THREADS) RUN_TIMEOUT=$(MACRO_CLOCK_NETLIST_TIMEOUT) \
	    tests/macro_clock/run.sh $(BUILD_DIR)/checks/macro_clock_netlist $(NETLIST)

# The watch on a copy of the RTL whose 256x64 wrapper holds its macro gate
# open, as release 1.2 clocked the macros. The bench passes on that copy,
# so only the watch can fail it.
MACRO_CLOCK_SPOILT := $(BUILD_DIR)/macro_clock_spoilt

macro_clock_fail_once:
	@rm -rf $(MACRO_CLOCK_SPOILT)
	@mkdir -p $(MACRO_CLOCK_SPOILT)/rtl
	@cp rtl/*.v $(MACRO_CLOCK_SPOILT)/rtl/
	sed -i 's|^\(\s*\.enable\s*\)(request_ce),|\1(1'"'"'b1),|' $(MACRO_CLOCK_SPOILT)/rtl/orx_sram_256x64.v
	@if cmp -s rtl/orx_sram_256x64.v $(MACRO_CLOCK_SPOILT)/rtl/orx_sram_256x64.v; then echo "macro_clock_fail_once: the spoilt wrapper equals the RTL"; exit 1; fi
	@log=$(MACRO_CLOCK_SPOILT)/watch.log; \
	if env MACRO_CLOCK_RTL_DIR=$(MACRO_CLOCK_SPOILT)/rtl DEFINES="$(DESIGN_DEFINES)" THREADS=$(MACRO_CLOCK_THREADS) \
	    tests/macro_clock/run.sh $(MACRO_CLOCK_SPOILT)/build > $$log 2>&1; then \
	    echo "macro_clock_fail_once: the open gate passed"; exit 1; fi; \
	grep -q "^macro_clock: FAIL, [0-9]* macro clock edges without ce_in" $$log \
	    || { echo "macro_clock_fail_once: stopped without its edge count"; tail -5 $$log; exit 1; }; \
	echo "macro_clock_fail_once: the open gate fails as it must"; grep -hE "^ |^macro_clock: " $$log

# The netlist watch on a copy of the netlist whose cap0_ref0 macro gate has
# its enable tied high
MACRO_CLOCK_NETLIST_SPOILT := $(BUILD_DIR)/macro_clock_netlist_spoilt

macro_clock_netlist_fail_once: $(NETLIST)
	@rm -rf $(MACRO_CLOCK_NETLIST_SPOILT)
	@mkdir -p $(MACRO_CLOCK_NETLIST_SPOILT)
	sed 's|^\(\s*ICGx\w* \\u_cap0_ref0\.u_macro_gate\.u_icg\s*(\.ENA(\)[^)]*)|\11'"'"'b1)|' \
	    $(NETLIST) > $(MACRO_CLOCK_NETLIST_SPOILT)/final.v
	@if cmp -s $(NETLIST) $(MACRO_CLOCK_NETLIST_SPOILT)/final.v; then echo "macro_clock_netlist_fail_once: the spoilt netlist equals the netlist"; exit 1; fi
	@log=$(MACRO_CLOCK_NETLIST_SPOILT)/watch.log; \
	if env DEFINES="$(DESIGN_DEFINES)" THREADS=$(MACRO_CLOCK_THREADS) RUN_TIMEOUT=$(MACRO_CLOCK_NETLIST_TIMEOUT) \
	    tests/macro_clock/run.sh $(MACRO_CLOCK_NETLIST_SPOILT)/build $(MACRO_CLOCK_NETLIST_SPOILT)/final.v > $$log 2>&1; then \
	    echo "macro_clock_netlist_fail_once: the open gate passed"; exit 1; fi; \
	grep -q "^macro_clock: FAIL, [0-9]* macro clock edges without ce_in" $$log \
	    || { echo "macro_clock_netlist_fail_once: stopped without its edge count"; tail -5 $$log; exit 1; }; \
	echo "macro_clock_netlist_fail_once: the open gate fails as it must"; grep -hE "^ |^macro_clock: " $$log

# Floorplan, pins, layers, keep-outs, scan chains and clock gates of the
# globally placed and stitched design, and the starting utilisation of the
# floorplan
STITCHED_DEF := $(PNR_DIR)/6_scan_stitch.def
MEASURES_DIR := tests/measures

hold_floorplan: $(STITCHED_DEF) $(PNR_DIR)/4_scan_swap.def
	$(PYTHON) $(MEASURES_DIR)/floorplan_check.py $(STITCHED_DEF)
	$(PYTHON) $(MEASURES_DIR)/scan_chains.py $(STITCHED_DEF)
	$(PYTHON) $(MEASURES_DIR)/clock_gates.py $(STITCHED_DEF)
	$(PYTHON) $(MEASURES_DIR)/floorplan_size.py $(PNR_DIR)/4_scan_swap.def $(CELL_AREA_BUDGET)

# Every program of the tool layer and of the checks must be installed.
installed:
	@missing=""; \
	for program in $(TOOL_PROGRAMS) $(SIGNOFF) $(PYTHON) verilator; do \
	    command -v $$program > /dev/null 2>&1 || missing="$$missing $$program"; \
	done; \
	if [ -n "$$missing" ]; then echo "installed: missing$$missing"; exit 1; fi; \
	echo "installed: $(TOOL_PROGRAMS) $(SIGNOFF) $(PYTHON) verilator"

# CI: for each variant, the model, bench and locked files, the own
# simulations at each grade, the flow through global placement and scan
# stitching with the floorplan holder, sign-off's checks of each
# configuration, the early check of the layout's grade on the stitched
# design and the equivalence proof. Each variant's targets run in one make
# of its own, since two makes of one variant would refresh its stamps at
# once and race, and the two makes share one set of job slots. Sign-off's
# checks start at once; the early checks and proofs follow each flow. The
# flows' threads are pinned, so their layouts repeat. The early checks time
# nine sessions each and are the longest part, so they take five threads.
TEST_FIRST  := $(if $(filter lychee_orx,$(VARIANT)),model_tests model_cases aligner_abort aligner_abort_fail_once) \
               capture_domain four_state macro_clock gram_plan hold_floorplan
TEST_SECOND := signoff_ci early equivalence

.PHONY: test_first test_second test_variant
test_first: $(TEST_FIRST)
test_second: $(TEST_SECOND)
test_variant: test_first test_second

TEST_JOBS                ?= 12
TEST_SIGNOFF_THREADS     ?= 4
TEST_SIGNOFF_1G_THREADS  ?= 1
TEST_EARLY_THREADS       ?= 5
TEST_PROOF_THREADS       ?= 1
TEST_MAKE = $(MAKE) -k --no-print-directory --output-sync=target

test: installed
	$(TEST_MAKE) -j $(TEST_JOBS) test_variant l4_test_variant EARLY_STAGE=6_scan_stitch \
	    SIGNOFF_CI_THREADS_900m=$(TEST_SIGNOFF_THREADS) SIGNOFF_CI_THREADS_1g=$(TEST_SIGNOFF_1G_THREADS) \
	    EARLY_THREADS=$(TEST_EARLY_THREADS) EQUIVALENCE_THREADS=$(TEST_PROOF_THREADS)

# Equivalence: the stitched netlist against the RTL (CI), and the routed
# netlist against the synthesised one (sign-off)
EQUIVALENCE_DIR     := $(BUILD_DIR)/equivalence
EQUIVALENCE_THREADS ?= $(THREADS)

equivalence: $(PNR_DIR)/6_scan_stitch.v $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) --threads $(EQUIVALENCE_THREADS) $(EQUIVALENCE_HINTS) $(addprefix --define ,$(DESIGN_DEFINES)) \
	    rtl $(PNR_DIR)/6_scan_stitch.v $(EQUIVALENCE_DIR)/stitched

equivalence_final: $(PNR_DIR)/final.v $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) --threads $(EQUIVALENCE_THREADS) $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(EQUIVALENCE_DIR)/final

# The project's own measurements (specification, section 12) on the routed
# layout. The clock trees and gate enables are timed on the extracted
# parasitics in every mode at SS and FF, with the constraints of each grade.
# The kit has one set of extraction rules, so both corners read the one SPEF
# of the final stage. MEASURE_STAGE names another stage, which is timed on
# placement parasitics.
MEASURE_DEF   := $(PNR_DIR)/final.def
MEASURE_LOGS  := $(BUILD_DIR)/measures
MEASURE_STAGE ?= final
MEASURE_SPEF  ?= $(if $(filter final,$(MEASURE_STAGE)),$(PNR_DIR)/final.spef)

measures: hold_floorplan layout_measures clock_trees gate_enables synchronisers

layout_measures: $(MEASURE_DEF)
	$(PYTHON) $(MEASURES_DIR)/slvt_share.py $(MEASURE_DEF)
	$(PYTHON) $(MEASURES_DIR)/cell_count.py $(MEASURE_DEF)
	$(PYTHON) $(MEASURES_DIR)/scan_chains.py $(MEASURE_DEF)
	$(PYTHON) $(MEASURES_DIR)/clock_gates.py $(MEASURE_DEF)

clock_trees: $(PNR_DIR)/$(MEASURE_STAGE).odb $(MEASURE_SPEF)
	@for grade in $(GRADES); do \
	    mkdir -p $(MEASURE_LOGS)/$$grade; \
	    for corner in ss ff; do \
	        for mode in $(MODES); do \
	            log=$(MEASURE_LOGS)/$$grade/clock_tree_$${mode}_$$corner.log; \
	            env $(PNR_ENV) ORX_GRADE=$$grade STAGE=$(MEASURE_STAGE) SPEF=$(MEASURE_SPEF) MODE=$$mode CORNER=$$corner \
	                timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(MEASURES_DIR)/clock_tree.tcl > $$log 2>&1; \
	            status=$$?; \
	            grep -h "^clock_tree " $$log | sed "s/^clock_tree /clock_tree $$grade /"; \
	            if [ $$status -ne 0 ]; then tail -20 $$log; failed=1; fi; \
	        done; \
	    done; \
	done; \
	exit $${failed:-0}

# Setup and hold at every clock gate's enable, in every mode at SS and FF
gate_enables: $(PNR_DIR)/$(MEASURE_STAGE).odb $(MEASURE_SPEF)
	@for grade in $(GRADES); do \
	    mkdir -p $(MEASURE_LOGS)/$$grade; \
	    for corner in ss ff; do \
	        for mode in $(MODES); do \
	            log=$(MEASURE_LOGS)/$$grade/gate_enables_$${mode}_$$corner.log; \
	            env $(PNR_ENV) ORX_GRADE=$$grade STAGE=$(MEASURE_STAGE) SPEF=$(MEASURE_SPEF) MODE=$$mode CORNER=$$corner \
	                timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(MEASURES_DIR)/gate_enables.tcl > $$log 2>&1; \
	            status=$$?; \
	            grep -h "^gate_enables [a-z]* [a-z]*:" $$log | sed "s/^gate_enables /gate_enables $$grade /"; \
	            if [ $$status -ne 0 ]; then grep -h "MISS\|cannot measure" $$log; tail -5 $$log; failed=1; fi; \
	        done; \
	    done; \
	done; \
	exit $${failed:-0}

# Settling slack and spacing of every synchroniser into core_clk, in wide
# mode at SS, at both grades
synchronisers: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	@mkdir -p $(MEASURE_LOGS)
	@for grade in $(GRADES); do \
	    log=$(MEASURE_LOGS)/synchronisers_$$grade.log; \
	    env $(PNR_ENV) ORX_GRADE=$$grade STAGE=final SPEF=$(PNR_DIR)/final.spef \
	        timeout $(STAGE_TIMEOUT) $(PNR_RUN) $(MEASURES_DIR)/synchronisers.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h "^synchronisers" $$log; \
	    if [ $$status -gt 1 ]; then tail -5 $$log; fi; \
	    if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $${failed:-0}

# Each measurement on spoilt copies of the stages' files: all must fail
measures_fail_once: $(PNR_DIR)/4_scan_swap.def $(STITCHED_DEF) $(PNR_DIR)/$(TREE_STAGE).def $(PNR_DIR)/8_detail_place.odb \
                    $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	env $(PNR_ENV) PNR_RUN="$(PNR_RUN)" GRADES="$(GRADES)" $(MEASURES_DIR)/fail_once.sh $(PNR_DIR) $(BUILD_DIR)/measures_fail_once

# Shift through every chain of the routed netlist
FLUSH_STAGE ?= final

scan_flush: $(PNR_DIR)/$(FLUSH_STAGE).v $(PNR_DIR)/6_scan_stitch.def
	tests/scan_flush/run.sh $(PNR_DIR)/$(FLUSH_STAGE).v $(BUILD_DIR)/scan_flush

# Sign-off feeds the grid at the bump points of its configuration, which
# must be those that the power grid stage wrote for this die. The variant's
# configurations include them from one file (SIGNOFF_POWER_CONFIG).
power_sources: $(PNR_DIR)/3_pdn.odb
	@grep -E '^sources|"M9"' $(PNR_DIR)/reports/3_pdn_bumps.toml > $(PNR_DIR)/reports/bumps_built.txt
	@grep -E '^sources|"M9"' $(SIGNOFF_POWER_CONFIG) > $(PNR_DIR)/reports/bumps_committed.txt
	@diff -q $(PNR_DIR)/reports/bumps_built.txt $(PNR_DIR)/reports/bumps_committed.txt > /dev/null \
	    || { echo "the [power] sources of $(SIGNOFF_POWER_CONFIG) are not this die's: copy them from $(PNR_DIR)/reports/3_pdn_bumps.toml"; exit 1; }
	@echo "power sources: $(SIGNOFF_POWER_CONFIG) holds the bump points of this die"

# The project's own checks on the routed layout run after sign-off, whatever
# its verdict, and each of them runs even when another fails. The
# simulations and measures that depend on the core period run at each grade.
OWN_CHECKS := scan_flush four_state capture_domain measures clock_reach exceptions

own_checks: $(OWN_CHECKS)

# SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv,
# --release holds them to the release bars; both apply to each grade.
SIGNOFF_OPTIONS ?=
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_DIR     := $(BUILD_DIR)/signoff

# $(call signoff_run,GRADE): the whole sign-off of the grade's configuration
define signoff_run
echo "$(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(call signoff_name,$(1))"; \
$(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/$(call signoff_name,$(1)) || status=1;
endef

# The layout is built once. The whole sign-off of each grade follows, one
# after the other, since one run alone takes much of the machine's memory.
# The own checks come last. Each part runs whatever the outcome of another.
signoff: route power_sources
	@status=0; \
	$(foreach grade,$(GRADES),$(call signoff_run,$(grade))) \
	$(MAKE) -k own_checks || { echo "signoff: the project's own checks failed"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-lane derivative
# ----------------------------------------------------------------------------
# make l4_place, l4_test and so on: the target of lychee_orx_l4, in build/l4
l4_%:
	$(MAKE) --no-print-directory VARIANT=lychee_orx_l4 $*

FORCE:

# ============================================================================
# l4_function.mk : own function checks at the variant's lane count
# ============================================================================
# Included by the Makefile. The tests take the lane count from the variant's
# design description (DESIGN_DEFINES).

.PHONY: gram_plan gram_plan_mutant mutant_power_proof mutant_power_proof_fail_once \
        capture_domain_draw lane_defines_fail_once

# ----------------------------------------------------------------------------
# Gram entries after aborts
# ----------------------------------------------------------------------------
# Every entry of a Gram run against its value, from reset and after an abort
# in each pass of the run before.
gram_plan:
	UNIT_SIM="$(UNIT_SIM)" DEFINES="$(DESIGN_DEFINES)" tests/gram_plan/run.sh $(BUILD_DIR)/checks/gram_plan

# Sign-off's mutant of the column search on a copy, which the test must fail
GRAM_MUTANT := $(BUILD_DIR)/gram_plan_mutant

gram_plan_mutant:
	@rm -rf $(GRAM_MUTANT)
	@mkdir -p $(GRAM_MUTANT)
	@cp -r rtl $(GRAM_MUTANT)/
	patch -s -p1 -d $(GRAM_MUTANT) < tests/mutants/gram_column_search.patch
	@log=$(GRAM_MUTANT)/test.log; \
	if env GRAM_RTL_DIR=$(GRAM_MUTANT)/rtl UNIT_SIM="$(UNIT_SIM)" DEFINES="$(DESIGN_DEFINES)" \
	    tests/gram_plan/run.sh $(GRAM_MUTANT)/build > $$log 2>&1; then \
	    echo "gram_plan_mutant: FAIL, the test passes on the mutant"; grep -hE "passed, " $$log; exit 1; fi; \
	grep -qE "^        FAIL entry [0-9]+ " $$log \
	    || { echo "gram_plan_mutant: stopped without a wrong entry"; tail -5 $$log; exit 1; }; \
	echo "gram_plan_mutant: the test fails on the mutant"; grep -hE "^        FAIL after|^    [0-9]+ passed" $$log

# ----------------------------------------------------------------------------
# Envelope power mutant
# ----------------------------------------------------------------------------
# Bit 1 of the low partial product is also bit 1 of the sum, so inverting it
# never carries into the output bits 15 and up. The fail-once inverts bit 15
# of the low partial product, which reaches the output.
MUTANT_POWER := $(BUILD_DIR)/mutant_power

mutant_power_proof:
	@rm -rf $(MUTANT_POWER)/mutant
	@mkdir -p $(MUTANT_POWER)/mutant
	@cp -r rtl $(MUTANT_POWER)/mutant/
	patch -s -p1 -d $(MUTANT_POWER)/mutant < tests/mutants/basis_power_low_bit.patch
	$(MUTANT_PROOF) orx_basis_power clk rtl $(MUTANT_POWER)/mutant/rtl $(MUTANT_POWER)/proof orx_basis_power.v

mutant_power_proof_fail_once:
	@rm -rf $(MUTANT_POWER)/spoilt
	@mkdir -p $(MUTANT_POWER)/spoilt
	@cp -r rtl $(MUTANT_POWER)/spoilt/
	patch -s -p1 -d $(MUTANT_POWER)/spoilt < tests/mutants/basis_power_low_bit.patch
	sed -i "s|low_product ^ 24'd2|low_product ^ 24'h008000|" $(MUTANT_POWER)/spoilt/rtl/orx_basis_power.v
	@grep -q "low_product ^ 24'h008000" $(MUTANT_POWER)/spoilt/rtl/orx_basis_power.v \
	    || { echo "mutant_power_proof_fail_once: the spoilt copy was not made"; exit 1; }
	@log=$(MUTANT_POWER)/spoilt/proof.log; \
	if $(MUTANT_PROOF) orx_basis_power clk rtl $(MUTANT_POWER)/spoilt/rtl $(MUTANT_POWER)/spoilt/proof orx_basis_power.v > $$log 2>&1; then \
	    echo "mutant_power_proof_fail_once: the spoilt product was proved"; exit 1; fi; \
	grep -qE "differences found: [1-9]" $$log \
	    || { echo "mutant_power_proof_fail_once: stopped without a difference"; tail -5 $$log; exit 1; }; \
	echo "mutant_power_proof_fail_once: the spoilt product fails as it must"; grep -hE "verdict|differences found" $$log

# ----------------------------------------------------------------------------
# Proofs of the open control survivors
# ----------------------------------------------------------------------------
# Each ended without an answer at its 600 s budget (run l4-function-01), so
# each target fails, and the survivor stays open. The next_select mutant is
# proved on the basis generator and the Gram engine joined as in the top,
# because the Gram engine alone can see a pass switch after reset without a
# start.
.PHONY: mutant_row_sum_proof mutant_last_write_proof mutant_select_proof

MUTANT_OPEN := $(BUILD_DIR)/mutant_open

# $(call open_mutant_copy,NAME,PATCH): the RTL in MUTANT_OPEN/NAME/golden and
# the patched copy in MUTANT_OPEN/NAME/mutant, each with the proof wrapper
define open_mutant_copy
	@rm -rf $(MUTANT_OPEN)/$(1)
	@mkdir -p $(MUTANT_OPEN)/$(1)/golden $(MUTANT_OPEN)/$(1)/mutant
	@cp -r rtl $(MUTANT_OPEN)/$(1)/golden/
	@cp -r rtl $(MUTANT_OPEN)/$(1)/mutant/
	@cp tests/mutants/gram_stream.v $(MUTANT_OPEN)/$(1)/golden/rtl/
	@cp tests/mutants/gram_stream.v $(MUTANT_OPEN)/$(1)/mutant/rtl/
	patch -s -p1 -d $(MUTANT_OPEN)/$(1)/mutant < tests/mutants/$(2).patch
endef

mutant_row_sum_proof:
	$(call open_mutant_copy,row_sum,solver_row_sum)
	$(MUTANT_PROOF) --constant scan_en=0 orx_solver clk $(MUTANT_OPEN)/row_sum/golden/rtl \
	    $(MUTANT_OPEN)/row_sum/mutant/rtl $(MUTANT_OPEN)/row_sum/proof orx_solver.v orx_clock_gate.v orx_divider.v orx_mult.v

mutant_last_write_proof:
	$(call open_mutant_copy,last_write,aligner_last_write)
	$(MUTANT_PROOF) --constant scan_en=0 orx_aligner clk $(MUTANT_OPEN)/last_write/golden/rtl \
	    $(MUTANT_OPEN)/last_write/mutant/rtl $(MUTANT_OPEN)/last_write/proof orx_aligner.v orx_clock_gate.v orx_mult.v

mutant_select_proof:
	$(call open_mutant_copy,select,gram_next_select)
	$(MUTANT_PROOF) --constant scan_en=0 gram_stream clk $(MUTANT_OPEN)/select/golden/rtl \
	    $(MUTANT_OPEN)/select/mutant/rtl $(MUTANT_OPEN)/select/proof gram_stream.v orx_basis.v orx_basis_power.v \
	    orx_basis_term.v orx_gram.v orx_gram_lane.v orx_clock_gate.v

# ----------------------------------------------------------------------------
# Capture-domain seeds
# ----------------------------------------------------------------------------
# Seeds 6 and 32 once drew a point of progress late in a capture that the
# core reached only after the last sample had ended the request.
CAPTURE_DRAW_SEEDS := 6 32

capture_domain_draw:
	@status=0; \
	for grade in $(GRADES); do \
	    for seed in $(CAPTURE_DRAW_SEEDS); do \
	        DEFINES="$(DESIGN_DEFINES)" tests/capture_domain/run.sh $$grade \
	            $(BUILD_DIR)/checks/capture_domain_draw/$$grade/seed_$$seed +seed=$$seed || status=1; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Lane count of the own simulations
# ----------------------------------------------------------------------------
# Each simulation must fail when its build does not take the lane count of
# the defines: the four-state run and the macro clock watch on a copy of the
# top whose LANES ignores ORX_LANES, and the capture-domain run on a define
# without a value.
LANES_SPOILT := $(BUILD_DIR)/lane_defines_spoilt

lane_defines_fail_once:
	@rm -rf $(LANES_SPOILT)
	@mkdir -p $(LANES_SPOILT)/rtl
	@cp rtl/*.v $(LANES_SPOILT)/rtl/
	sed -i 's|parameter LANES = `ORX_LANES|parameter LANES = 2|' $(LANES_SPOILT)/rtl/lychee_orx.v
	@if cmp -s rtl/lychee_orx.v $(LANES_SPOILT)/rtl/lychee_orx.v; then echo "lane_defines_fail_once: the spoilt top equals the RTL"; exit 1; fi
	@log=$(LANES_SPOILT)/four_state.log; \
	if env RTL_DIR=$(LANES_SPOILT)/rtl DEFINES=ORX_LANES=4 FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    tests/four_state/run.sh 900m $(LANES_SPOILT)/four_state > $$log 2>&1; then \
	    echo "lane_defines_fail_once: four_state passed"; exit 1; fi; \
	grep -q "^    built with '2' lanes, 4 expected" $$log \
	    || { echo "lane_defines_fail_once: four_state stopped without its lane count"; tail -5 $$log; exit 1; }; \
	echo "lane_defines_fail_once: four_state fails as it must"
	@log=$(LANES_SPOILT)/macro_clock.log; \
	if env MACRO_CLOCK_RTL_DIR=$(LANES_SPOILT)/rtl DEFINES=ORX_LANES=4 THREADS=$(MACRO_CLOCK_THREADS) \
	    tests/macro_clock/run.sh $(LANES_SPOILT)/macro_clock > $$log 2>&1; then \
	    echo "lane_defines_fail_once: macro_clock passed"; exit 1; fi; \
	grep -q "^macro_clock: the workload counted '2' lanes, 4 expected" $$log \
	    || { echo "lane_defines_fail_once: macro_clock stopped without its lane count"; tail -5 $$log; exit 1; }; \
	echo "lane_defines_fail_once: macro_clock fails as it must"
	@log=$(LANES_SPOILT)/capture_domain.log; \
	if env DEFINES=ORX_LANES tests/capture_domain/run.sh 900m $(LANES_SPOILT)/capture_domain > $$log 2>&1; then \
	    echo "lane_defines_fail_once: capture_domain passed"; exit 1; fi; \
	grep -q "^capture_domain 900m: FAIL, the defines 'ORX_LANES' cannot be built" $$log \
	    || { echo "lane_defines_fail_once: capture_domain stopped otherwise"; tail -5 $$log; exit 1; }; \
	echo "lane_defines_fail_once: capture_domain fails as it must"

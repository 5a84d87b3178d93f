# ============================================================================
# l4_survivors.mk : proofs of the open four-lane control survivors
# ============================================================================
# Included by the Makefile. The slot plan proof takes the lane count from
# the variant's design description (DESIGN_DEFINES); the solver and the
# aligner have no lane parameter.

.PHONY: row_sum_proof row_sum_proof_fail_once setup_clear_proof setup_clear_proof_fail_once \
        next_select_proof next_select_proof_fail_once

SURVIVORS     := $(BUILD_DIR)/survivors
SURVIVOR_PROOF = env PYTHON="$(PYTHON)" DEFINES="$(DESIGN_DEFINES)" tests/survivor_proofs/run.sh

# $(call spoilt_copy,NAME,FILE,SED,TEXT): the RTL in SURVIVORS/NAME/spoilt
# with SED applied to FILE, which must then hold TEXT
define spoilt_copy
	@rm -rf $(SURVIVORS)/$(1)/spoilt
	@mkdir -p $(SURVIVORS)/$(1)/spoilt
	@cp -r rtl $(SURVIVORS)/$(1)/spoilt/
	sed -i "$(3)" $(SURVIVORS)/$(1)/spoilt/rtl/$(2)
	@grep -qF "$(4)" $(SURVIVORS)/$(1)/spoilt/rtl/$(2) \
	    || { echo "$(1)_proof_fail_once: the spoilt copy was not made"; exit 1; }
endef

# $(call spoilt_proof,NAME,ENVIRONMENT): the proof on the spoilt copy, which
# must end on a difference
define spoilt_proof
	@log=$(SURVIVORS)/$(1)/spoilt/proof.log; \
	if $(2) $(SURVIVOR_PROOF) $(1) $(SURVIVORS)/$(1)/spoilt/rtl $(SURVIVORS)/$(1)/spoilt/proof > $$log 2>&1; then \
	    echo "$(1)_proof_fail_once: the spoilt copy was proved"; exit 1; fi; \
	grep -q "^$(1): FAIL, difference found" $$log \
	    || { echo "$(1)_proof_fail_once: stopped without a difference"; tail -5 $$log; exit 1; }; \
	echo "$(1)_proof_fail_once: the spoilt copy fails as it must"; grep -hE "failed assertion|difference found" $$log
endef

# ----------------------------------------------------------------------------
# Mutant 93, solver row sum
# ----------------------------------------------------------------------------
row_sum_proof:
	$(SURVIVOR_PROOF) row_sum rtl $(SURVIVORS)/row_sum/proof

# The spoilt copy drops the matrix flag of sweep slot 8, so the solver's
# row sum skips a product that the mutant's adds.
row_sum_proof_fail_once:
	$(call spoilt_copy,row_sum,orx_solver.v,s/next_tag\[TAG_MATRIX\] = ~prologue;/next_tag[TAG_MATRIX] = ~prologue \& (gen_slot != 5'd8);/,(gen_slot != 5'd8))
	$(call spoilt_proof,row_sum,)

# ----------------------------------------------------------------------------
# Mutant 110, aligner set-up cycle
# ----------------------------------------------------------------------------
setup_clear_proof:
	$(SURVIVOR_PROOF) setup_clear rtl $(SURVIVORS)/setup_clear/proof

# The spoilt copy leaves the correlation at slot 5 of the first lag, while
# the generator runs. A bounded search of 20 cycles must find the set-up
# cycle's loads changed.
setup_clear_proof_fail_once:
	$(call spoilt_copy,setup_clear,orx_aligner.v,s/assign compare_last = metric_valid & (compare_lag == window_signed);/assign compare_last = (metric_valid \& (compare_lag == window_signed)) | (slot_count == 8'd5);/,(slot_count == 8'd5))
	$(call spoilt_proof,setup_clear,SEARCH_DEPTH=20)

# ----------------------------------------------------------------------------
# Mutant 111, Gram slot plan after reset
# ----------------------------------------------------------------------------
next_select_proof:
	$(SURVIVOR_PROOF) next_select rtl $(SURVIVORS)/next_select/proof

# The spoilt copy plans one entry too few at start, so the first pass
# switch takes entry 0 as the reset left it.
next_select_proof_fail_once:
	$(call spoilt_copy,next_select,orx_gram.v,s/^            fill_left   <= LANES\[2:0\];$$/            fill_left   <= LANES[2:0] - 3'd1;/,LANES[2:0] - 3'd1;)
	$(call spoilt_proof,next_select,)

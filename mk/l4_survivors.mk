# ============================================================================
# l4_survivors.mk : proofs of the open four-lane control survivors
# ============================================================================
# Included by the Makefile. The slot plan and Gram launch proofs take the
# lane count from the variant's design description (DESIGN_DEFINES); the
# solver, the aligner, the rate mux, the ring and the sequencer have no lane
# parameter.

.PHONY: row_sum_proof row_sum_proof_fail_once setup_clear_proof setup_clear_proof_fail_once \
        next_select_proof next_select_proof_fail_once launch_rule_proof launch_rule_proof_fail_once \
        rate_enables_proof rate_enables_proof_fail_once rate_ready_proof rate_ready_proof_fail_once \
        rate_interlock_proof rate_interlock_proof_fail_once

SURVIVORS        := $(BUILD_DIR)/survivors
SURVIVOR_TIMEOUT := 1800
SURVIVOR_PROOF    = env PYTHON="$(PYTHON)" DEFINES="$(DESIGN_DEFINES)" PROOF_TIMEOUT=$(SURVIVOR_TIMEOUT) \
                    tests/survivor_proofs/run.sh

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

# ----------------------------------------------------------------------------
# Gram launch rule, the start that the slot plan proof assumes
# ----------------------------------------------------------------------------
launch_rule_proof:
	$(SURVIVOR_PROOF) launch_rule rtl $(SURVIVORS)/launch_rule/proof

# The spoilt copy keeps only the abort wait in gr_ready, so that the other
# band's aligned capture launches while the first band's run is busy.
launch_rule_proof_fail_once:
	$(call spoilt_copy,launch_rule,orx_sequencer.v,s/wire gr_ready = ~gr_job & ~gr_abort_wait & ~gr_busy;/wire gr_ready = ~gr_abort_wait;/,wire gr_ready = ~gr_abort_wait;)
	$(call spoilt_proof,launch_rule,)

# ----------------------------------------------------------------------------
# Mutant 109, narrow-mode rate interlock
# ----------------------------------------------------------------------------
# rate_enables proves, with both receiver clocks running, that the core's
# copies of the two enables are never set together. rate_ready proves that
# the mutant's capture launch then equals the sequencer's.
rate_interlock_proof: rate_enables_proof rate_ready_proof

rate_interlock_proof_fail_once: rate_enables_proof_fail_once rate_ready_proof_fail_once

rate_enables_proof:
	$(SURVIVOR_PROOF) rate_enables rtl $(SURVIVORS)/rate_enables/proof

# The spoilt copy raises the narrow enable without waiting for the wide one
# to clear, as a narrow chain without its interlock would.
rate_enables_proof_fail_once:
	$(call spoilt_copy,rate_enables,orx_clkrst.v,s/en_n                 <= narrow_rate_select & ~narrow_other_stage2;/en_n                 <= narrow_rate_select;/,<= narrow_rate_select;)
	$(call spoilt_proof,rate_enables,)

rate_ready_proof:
	$(SURVIVOR_PROOF) rate_ready rtl $(SURVIVORS)/rate_ready/proof

# The spoilt copy reads EN_W without its synchroniser, so that the proved
# pair no longer holds the interlock's inputs.
rate_ready_proof_fail_once:
	$(call spoilt_copy,rate_ready,orx_sequencer.v,s/    wire en_w = enable_sync\[0\];/    wire en_w = en_w_raw;/,wire en_w = en_w_raw;)
	$(call spoilt_proof,rate_ready,)

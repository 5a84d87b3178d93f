# ============================================================================
# aligner_proof.mk : proof that the FRAC_SEL mutant changes no output
# ============================================================================
# make mutant_aligner_proof            sign-off's mutant of the latched
#                                      FRAC_SEL proved equal to the aligner
# make mutant_aligner_proof_fail_once  the proof on a spoilt copy, which must
#                                      end on a difference

.PHONY: mutant_aligner_proof mutant_aligner_proof_fail_once

MUTANT_ALIGNER := $(BUILD_DIR)/mutant_aligner

mutant_aligner_proof:
	@rm -rf $(MUTANT_ALIGNER)/mutant
	@mkdir -p $(MUTANT_ALIGNER)/mutant
	@cp -r rtl $(MUTANT_ALIGNER)/mutant/
	patch -s -p1 -d $(MUTANT_ALIGNER)/mutant < tests/mutants/aligner_frac_toggle.patch
	tests/mutants/aligner_proof.sh rtl $(MUTANT_ALIGNER)/mutant/rtl $(MUTANT_ALIGNER)/proof

# The spoilt copy loads bit 2 without the mutant's inversion, so the set-up
# cycle reads it inverted and the error words change.
mutant_aligner_proof_fail_once:
	@rm -rf $(MUTANT_ALIGNER)/spoilt
	@mkdir -p $(MUTANT_ALIGNER)/spoilt
	@cp -r rtl $(MUTANT_ALIGNER)/spoilt/
	patch -s -p1 -d $(MUTANT_ALIGNER)/spoilt < tests/mutants/aligner_frac_toggle.patch
	sed -i 's/frac_latched\[2\] <= ~cfg_frac_sel\[2\];/frac_latched[2] <= cfg_frac_sel[2];/' \
	    $(MUTANT_ALIGNER)/spoilt/rtl/orx_aligner.v
	@if ! grep -q "frac_latched\[2\] <= cfg_frac_sel\[2\];" $(MUTANT_ALIGNER)/spoilt/rtl/orx_aligner.v; then \
	    echo "mutant_aligner_proof_fail_once: the spoilt copy was not made"; exit 1; fi
	@log=$(MUTANT_ALIGNER)/spoilt/proof.log; \
	if tests/mutants/aligner_proof.sh rtl $(MUTANT_ALIGNER)/spoilt/rtl $(MUTANT_ALIGNER)/spoilt/proof > $$log 2>&1; then \
	    echo "mutant_aligner_proof_fail_once: the spoilt copy was proved"; exit 1; fi; \
	grep -q "^aligner_proof: FAIL, difference found" $$log \
	    || { echo "mutant_aligner_proof_fail_once: stopped without a difference"; tail -5 $$log; exit 1; }; \
	echo "mutant_aligner_proof_fail_once: the spoilt copy fails as it must"; grep -hE "failed: |DONE" $$log

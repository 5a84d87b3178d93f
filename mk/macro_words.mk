# ============================================================================
# macro_words.mk : workload run on random macro start and idle words
# ============================================================================
# make macro_words            the bench's workload run on both variants'
#                             RTL, with macro models that start and idle on
#                             random words (make -j2 runs them side by side)
# make macro_words_fail_once  that run on a copy that reads a sums word
#                             before it is written, which must fail

.PHONY: macro_words macro_words_lychee_orx macro_words_lychee_orx_l4 macro_words_fail_once

MACRO_WORDS_DIR := $(BUILD_DIR)/checks/macro_words

macro_words: macro_words_lychee_orx macro_words_lychee_orx_l4

macro_words_lychee_orx:
	THREADS=1 tests/macro_words/run.sh design.json 2 $(MACRO_WORDS_DIR)/lychee_orx

macro_words_lychee_orx_l4:
	THREADS=1 tests/macro_words/run.sh design_l4.json 4 $(MACRO_WORDS_DIR)/lychee_orx_l4

# The spoilt copy leaves word 0 of both sums macros out of the clear, so
# the first fold of entry 0 reads that word's start value.
MACRO_WORDS_SPOILT := $(BUILD_DIR)/macro_words_spoilt

macro_words_fail_once:
	@rm -rf $(MACRO_WORDS_SPOILT)
	@mkdir -p $(MACRO_WORDS_SPOILT)
	@cp -r rtl $(MACRO_WORDS_SPOILT)/
	sed -i -e 's/assign clr_ce = clear_write;/assign clr_ce = clear_write \& (|clr_addr);/' \
	    -e 's/assign clr_we = clear_write;/assign clr_we = clear_write \& (|clr_addr);/' \
	    $(MACRO_WORDS_SPOILT)/rtl/orx_sequencer.v
	@if [ "$$(grep -c 'clear_write & (|clr_addr)' $(MACRO_WORDS_SPOILT)/rtl/orx_sequencer.v)" -ne 2 ]; then \
	    echo "macro_words_fail_once: the spoilt copy was not made"; exit 1; fi
	@log=$(MACRO_WORDS_SPOILT)/test.log; \
	if MACRO_WORDS_RTL_DIR=$(MACRO_WORDS_SPOILT)/rtl THREADS=1 \
	        tests/macro_words/run.sh design.json 2 $(MACRO_WORDS_SPOILT)/build > $$log 2>&1; then \
	    echo "macro_words_fail_once: the spoilt copy passed"; exit 1; fi; \
	grep -q "sums entry 0 is" $$log \
	    || { echo "macro_words_fail_once: stopped without the start word in a sums entry"; tail -5 $$log; exit 1; }; \
	awk '$$1 ~ /u_sums/ && $$5 > 0 { found = 1 } END { exit !found }' $(MACRO_WORDS_SPOILT)/build/summary.txt \
	    || { echo "macro_words_fail_once: no sums macro read a start word"; exit 1; }; \
	echo "macro_words_fail_once: the spoilt copy fails as it must"; \
	grep -hE "ERROR" $$log | head -3; grep -hE "u_sums" $(MACRO_WORDS_SPOILT)/build/summary.txt

# ----------------------------------------------------------------------
# formal.mk : proofs of the channel index, tag, hold and reset rules
# ----------------------------------------------------------------------

SBY           ?= sby
FORMAL_DIR    ?= $(BUILD)/formal
FORMAL_PROOFS := channel_index tag_limit hold_after_reset tag_pointer_reset onehot_select
FORMAL_FILES  := $(wildcard tests/formal/*.sby tests/formal/*.sv)

.PHONY: formal formal-cases

# Only PASS passes. A proof that ends undecided, or an engine that stops,
# gives another status and fails the target.
formal: $(RTL_FILES) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@out=$$(realpath $(FORMAL_DIR)); for proof in $(FORMAL_PROOFS); do \
	  (cd tests/formal && $(SBY) -f -j 2 --prefix $$out/$$proof $$proof.sby) > $$out/$$proof.log 2>&1; \
	  grep 'DONE' $$out/$$proof.log; \
	  grep -q 'DONE (PASS' $$out/$$proof.log || exit 1; \
	  ! grep 'DONE' $$out/$$proof.log | grep -qv 'DONE (PASS' || exit 1; \
	done

# Each case patches a copy of the RTL and must end with FAIL, not with an
# error, in the proof that its header names.
FORMAL_CASES := channel_index_bad_poll_wrap:channel_index \
                tag_limit_bad_blind:tag_limit \
                hold_after_reset_bad_pav:hold_after_reset \
                tag_pointer_reset_bad_short_reset:tag_pointer_reset \
                onehot_select_bad_offer_through:onehot_select

formal-cases: $(RTL_FILES) $(FORMAL_FILES)
	@for entry in $(FORMAL_CASES); do \
	  case=$${entry%%:*}; proof=$${entry##*:}; copy=$(FORMAL_DIR)/cases/$$case; \
	  rm -rf $$copy; mkdir -p $$copy/tests; copy=$$(realpath $$copy); \
	  cp --parents $(RTL_FILES) $$copy; cp -r tests/formal $$copy/tests; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch || exit 1; \
	  (cd $$copy/tests/formal && $(SBY) -f -j 2 --prefix $$copy/$$proof $$proof.sby) > $$copy/$$proof.log 2>&1; \
	  if ! grep -q 'DONE (FAIL' $$copy/$$proof.log; then \
	    echo "$$case.patch does not fail the $$proof proof"; exit 1; fi; \
	  echo "$$case.patch fails the $$proof proof, as it must"; \
	done

# ----------------------------------------------------------------------
# formal.mk : proofs of the channel index, tag, hold and reset rules
# ----------------------------------------------------------------------

SBY           ?= sby
FORMAL_DIR    ?= $(BUILD)/formal
FORMAL_PROOFS := channel_index tag_limit hold_after_reset tag_pointer_reset onehot_select \
                 tag_count_bit
FORMAL_FILES  := $(wildcard tests/formal/*.sby tests/formal/*.sv)

.PHONY: formal formal-cases

# Every proof has its tasks for each die, named die50 and die64 or ending
# in _die50 and _die64, which read the modules with that channel count.
formal_tasks = $$(cd $(1) && $(SBY) --dumptasks $(2).sby | grep -x '\(.*_\)\?die$(DIE)')

# Only PASS passes. A proof that ends undecided, or an engine that stops,
# gives another status and fails the target.
formal: $(RTL_FILES) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@out=$$(realpath $(FORMAL_DIR)); for proof in $(FORMAL_PROOFS); do \
	  tasks=$(call formal_tasks,tests/formal,$$proof); \
	  [ -n "$$tasks" ] || { echo "$$proof.sby has no task for $(DIE) channels"; exit 1; }; \
	  (cd tests/formal && $(SBY) -f -j 2 --prefix $$out/$$proof $$proof.sby $$tasks) > $$out/$$proof.log 2>&1; \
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
                onehot_select_bad_offer_through:onehot_select \
                tag_count_bit_bad_prefetch_three:tag_count_bit

# At 64 channels the poll pointer wraps after 63 by its width alone, so the
# copy without the wrap is the RTL itself, and its case is run at 50 only.
FORMAL_DIE_CASES := $(if $(filter 64,$(DIE)),$(filter-out channel_index_bad_poll_wrap:%,$(FORMAL_CASES)),$(FORMAL_CASES))

formal-cases: $(RTL_FILES) $(FORMAL_FILES)
	@for entry in $(FORMAL_DIE_CASES); do \
	  case=$${entry%%:*}; proof=$${entry##*:}; copy=$(FORMAL_DIR)/cases/$$case; \
	  rm -rf $$copy; mkdir -p $$copy/tests; copy=$$(realpath $$copy); \
	  cp --parents $(RTL_FILES) $$copy; cp -r tests/formal $$copy/tests; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch || exit 1; \
	  tasks=$(call formal_tasks,$$copy/tests/formal,$$proof); \
	  (cd $$copy/tests/formal && $(SBY) -f -j 2 --prefix $$copy/$$proof $$proof.sby $$tasks) > $$copy/$$proof.log 2>&1; \
	  if ! grep -q 'DONE (FAIL' $$copy/$$proof.log; then \
	    echo "$$case.patch does not fail the $$proof proof"; exit 1; fi; \
	  echo "$$case.patch fails the $$proof proof, as it must"; \
	done

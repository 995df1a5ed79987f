# ----------------------------------------------------------------------
# gates.mk : clock gate tests of the SRAM wrappers and credit table
# ----------------------------------------------------------------------

GATES_DIR   ?= $(BUILD)/gates
GATES_SEEDS := 1 2 3
GATES_TESTS := sram credit

# top and RTL of each test
GATES_TOP_sram   := sram_gate_tb
GATES_TOP_credit := credit_gate_tb
GATES_RTL_sram   := rtl/clock_gate.sv rtl/sram_512x32.sv rtl/sram_1024x8.sv
GATES_RTL_credit := rtl/clock_gate.sv rtl/credit_tbl.sv

# bad copies of the RTL and the test that each must fail
GATES_CASES                                := gates_bad_wrong_port gates_bad_no_trailing_edge \
                                              gates_bad_no_charge gates_bad_no_reset gates_bad_load_one_channel
GATES_CASE_TEST_gates_bad_wrong_port       := sram
GATES_CASE_TEST_gates_bad_no_trailing_edge := sram
GATES_CASE_TEST_gates_bad_no_charge        := credit
GATES_CASE_TEST_gates_bad_no_reset         := credit
GATES_CASE_TEST_gates_bad_load_one_channel := credit

.PHONY: gates gates-cases

# The runs take a fraction of a second, so the C++ is compiled without
# optimization, which takes a third off each build.
GATES_CXX_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# gates_build DIR TEST ROOT: the binary of one test, from the RTL under ROOT
define gates_build
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --x-initial unique \
	    --top-module $(GATES_TOP_$(2)) $(BENCH_DEFINES) $(GATES_CXX_OPT) -Mdir $(1) -o $(2)_gate $(BENCH_MODELS) \
	    $(addprefix $(3),$(GATES_RTL_$(2))) tests/gates/$(2)_gate_tb.sv > $(1)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# Registers start at random values, so that the resets and the gates'
# latches are tested from an unknown state.
gates_plusargs = +seed=$(1) +verilator+seed+$(1) +verilator+rand+reset+2

# ----------------------------------------------------------------------
# Tests on the RTL
# ----------------------------------------------------------------------

# Each run passes only on its exit code and its verdict line.
gates:
	$(call gates_build,$(GATES_DIR)/sram,sram,)
	$(call gates_build,$(GATES_DIR)/credit,credit,)
	@passed=0; failed=0; \
	for test in $(GATES_TESTS); do \
	  for seed in $(GATES_SEEDS); do \
	    log=$(GATES_DIR)/$$test/seed_$$seed.log; \
	    $(GATES_DIR)/$$test/$${test}_gate $(call gates_plusargs,$$seed) 2>&1 | grep -v ' Reading \| Writing ' > $$log; \
	    status=$${PIPESTATUS[0]}; \
	    if [ $$status -eq 0 ] && grep -qx "GATES PASS $$test" $$log; then \
	      passed=$$((passed + 1)); \
	      echo "gates, $$test, seed $$seed: PASS"; \
	      grep '^GATES NOTE' $$log; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "gates, $$test, seed $$seed: FAIL"; \
	      grep -m 5 '^GATES \(ERROR\|FAIL\)\|rror' $$log; \
	    fi; \
	  done; \
	done; \
	echo "gates: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------

# Each case patches a copy of the RTL and must fail its test on the error
# that its header names, not on a build error or the watchdog.
gates-cases: $(addprefix gates-case-,$(GATES_CASES))
	@echo "gates-cases: $(words $(GATES_CASES)) bad cases fail the gate tests, as they must"

gates-case-%: tests/cases/%.patch
	rm -rf $(GATES_DIR)/cases/$*
	mkdir -p $(GATES_DIR)/cases/$*
	cp --parents $(sort $(GATES_RTL_sram) $(GATES_RTL_credit)) $(GATES_DIR)/cases/$*
	patch -s -d $(GATES_DIR)/cases/$* -p1 < $<
	$(call gates_build,$(GATES_DIR)/cases/$*/build,$(GATES_CASE_TEST_$*),$(GATES_DIR)/cases/$*/)
	@test=$(GATES_CASE_TEST_$*); log=$(GATES_DIR)/cases/$*/run.log; \
	error=$$(sed -n 's/^Must fail the gate test on: //p' $<); \
	$(GATES_DIR)/cases/$*/build/$${test}_gate $(call gates_plusargs,1) 2>&1 | grep -v ' Reading \| Writing ' > $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ -n "$$error" ] && [ $$status -ne 0 ] && grep -q "^GATES FAIL $$test: [0-9]* errors" $$log \
	   && grep -q "^GATES ERROR .*: $$error" $$log; then \
	  echo "$< fails the $$test gate test, as it must:"; \
	  grep -m 1 "^GATES ERROR .*: $$error" $$log; \
	else \
	  echo "$< does not fail the $$test gate test on '$$error'"; exit 1; \
	fi

# ----------------------------------------------------------------------
# test_mode.mk : core reset from its pin in test mode
# ----------------------------------------------------------------------

TEST_MODE_DIR      ?= $(BUILD)/test_mode
TEST_MODE_BENCH    := tests/test_mode/test_mode_tb.sv
TEST_MODE_CASE     := tests/cases/test_mode_bad_core_reset.patch
TEST_MODE_CASE_RTL  = $(addprefix $(TEST_MODE_DIR)/cases/core_reset/,$(RTL_FILES))

.PHONY: test-mode test-mode-cases

# One four-state run, passed only on its exit code and its verdict line
test-mode: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
test-mode: $(RTL_FILES) $(TEST_MODE_BENCH)
	@mkdir -p $(TEST_MODE_DIR)
	@set -o pipefail; log=$(TEST_MODE_DIR)/test_mode.log; \
	$(call check_sim,test_mode_tb) $(RTL_FILES) $(TEST_MODE_BENCH) 2>&1 | grep -v ' Reading \| Writing ' > $$log; \
	status=$$?; grep '^TEST-MODE' $$log; \
	[ $$status -eq 0 ] && grep -qx 'TEST-MODE PASS' $$log

# A copy of the RTL whose reset synchronizers ignore the pin in test mode
# must fail on the missing training, not on a build error.
test-mode-cases: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
test-mode-cases: $(RTL_FILES) $(TEST_MODE_BENCH) $(TEST_MODE_CASE)
	rm -rf $(TEST_MODE_DIR)/cases
	mkdir -p $(TEST_MODE_DIR)/cases/core_reset
	cp --parents $(RTL_FILES) $(TEST_MODE_DIR)/cases/core_reset
	patch -s -d $(TEST_MODE_DIR)/cases/core_reset -p1 < $(TEST_MODE_CASE)
	@log=$(TEST_MODE_DIR)/cases/core_reset.log; \
	if $(call check_sim,test_mode_tb) $(TEST_MODE_CASE_RTL) $(TEST_MODE_BENCH) > $$log 2>&1; then \
	  echo "$(TEST_MODE_CASE) passes the test mode check"; exit 1; fi; \
	if grep -q '^TEST-MODE ERROR: no training word' $$log && grep -q '^TEST-MODE FAIL' $$log; then \
	  echo "$(TEST_MODE_CASE) fails the test mode check, as it must:"; grep -m 1 '^TEST-MODE ERROR' $$log; \
	else echo "$(TEST_MODE_CASE) does not fail the test mode check on the missing training"; exit 1; fi

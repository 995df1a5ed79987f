# ----------------------------------------------------------------------
# checks.mk : scan flush, reset and clock tree checks
# ----------------------------------------------------------------------

CHECKS_DIR        ?= $(BUILD)/checks
CHECK_CASES_DIR   := $(CHECKS_DIR)/cases

.PHONY: own-checks own-checks-cases scan-flush reset-x reset-x-rtl reset-x-netlist clock-check \
        scan-flush-case reset-x-case clock-check-cases

own-checks: scan-flush reset-x clock-check

own-checks-cases: scan-flush-case reset-x-case clock-check-cases

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

# The netlist of the latest layout stage, with the chains as stitched
SCAN_NETLIST      ?= $(BUILD)/pnr/$(TOP)_placed.v
SCAN_CHAIN_REPORT ?= $(BUILD)/pnr/3_3_scan_chains.rpt
SCAN_BENCH        := tb/scan_flush_tb.sv
SCAN_MAX_FLOPS    := 1000

scan-flush: $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_BENCH) scripts/scan_flush.py
	$(PYTHON) scripts/scan_flush.py --report $(SCAN_CHAIN_REPORT) --max-flops $(SCAN_MAX_FLOPS) \
	  --log $(CHECKS_DIR)/scan_flush.log -- $(call check_sim,scan_flush_tb) $(SCAN_NETLIST) $(SCAN_BENCH)

# Chains 0 and 1 crossed in a copy of the netlist, then a chain report
# with one chain over the limit
SCAN_LONG_CASE    := tests/cases/scan_chains_bad_long.rpt

scan-flush-case: $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_BENCH) scripts/scan_flush.py $(SCAN_LONG_CASE)
	$(PYTHON) scripts/scan_flush.py --swap-case tests/cases/scan_flush_bad_swap.txt \
	  --netlist $(SCAN_NETLIST) --output $(CHECK_CASES_DIR)/scan_crossed.v
	@set -o pipefail; \
	if $(PYTHON) scripts/scan_flush.py --report $(SCAN_CHAIN_REPORT) --log $(CHECK_CASES_DIR)/scan_crossed.log \
	     -- $(call check_sim,scan_flush_tb) $(CHECK_CASES_DIR)/scan_crossed.v $(SCAN_BENCH) \
	     > $(CHECK_CASES_DIR)/scan_crossed.out; then \
	  echo "scan_flush_bad_swap.txt passes the scan flush"; exit 1; fi; \
	sed -n 's/^# Must fail the scan flush on: //p' tests/cases/scan_flush_bad_swap.txt | while read -r chain; do \
	  grep -qx "scan flush: FAIL $$chain" $(CHECK_CASES_DIR)/scan_crossed.out || \
	    { echo "scan_flush_bad_swap.txt does not fail on $$chain"; exit 1; }; \
	  echo "scan_flush_bad_swap.txt fails on $$chain, as it must"; \
	done
	@if $(PYTHON) scripts/scan_flush.py --report $(SCAN_LONG_CASE) --max-flops $(SCAN_MAX_FLOPS) \
	     --log $(CHECK_CASES_DIR)/scan_long.log -- $(call check_sim,scan_flush_tb) $(SCAN_NETLIST) $(SCAN_BENCH) \
	     > $(CHECK_CASES_DIR)/scan_long.out; then \
	  echo "$(SCAN_LONG_CASE) passes the scan flush"; exit 1; fi; \
	failure=$$(sed -n 's/^# Must fail the scan flush on: //p' $(SCAN_LONG_CASE)); \
	if [ -n "$$failure" ] && grep -qx "scan flush: FAIL $$failure" $(CHECK_CASES_DIR)/scan_long.out; then \
	  echo "$(SCAN_LONG_CASE) fails on $$failure, as it must"; \
	else echo "$(SCAN_LONG_CASE) does not fail on '$$failure'"; exit 1; fi

# ----------------------------------------------------------------------
# Four-state reset, RTL and synthesized netlist
# ----------------------------------------------------------------------

RESET_NETLIST ?= $(BUILD)/synth/$(TOP).v
RESET_BENCH   := tb/reset_x_tb.sv

# run_reset_x LOG SOURCES: one run, passed only on its verdict line
define run_reset_x
	@mkdir -p $(dir $(1))
	set -o pipefail; $(call check_sim,reset_x_tb) $(2) $(RESET_BENCH) 2>&1 | grep -v ' Reading \| Writing ' > $(1) \
	  || { grep '^RESET-X\|^ERROR\|error' $(1); exit 1; }
	grep '^RESET-X' $(1)
	grep -qx 'RESET-X PASS' $(1)
endef

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RTL_FILES) $(RESET_BENCH)
	$(call run_reset_x,$(CHECKS_DIR)/reset_x_rtl.log,$(RTL_FILES))

reset-x-netlist: $(RESET_NETLIST) $(RESET_BENCH)
	$(call run_reset_x,$(CHECKS_DIR)/reset_x_netlist.log,$(RESET_NETLIST))

# A copy of the RTL with one output register left without reset
RESET_CASE     := tests/cases/reset_x_bad_ing_addr.patch
RESET_CASE_RTL := $(addprefix $(CHECK_CASES_DIR)/reset_x/,$(RTL_FILES))

reset-x-case: $(RTL_FILES) $(RESET_BENCH) $(RESET_CASE)
	rm -rf $(CHECK_CASES_DIR)/reset_x
	mkdir -p $(CHECK_CASES_DIR)/reset_x
	cp --parents $(RTL_FILES) $(CHECK_CASES_DIR)/reset_x
	patch -s -d $(CHECK_CASES_DIR)/reset_x -p1 < $(RESET_CASE)
	@set -o pipefail; log=$(CHECK_CASES_DIR)/reset_x_case.log; \
	if $(call check_sim,reset_x_tb) $(RESET_CASE_RTL) $(RESET_BENCH) > $$log 2>&1; then \
	  echo "$(RESET_CASE) passes the reset check"; exit 1; fi; \
	output=$$(sed -n 's/^Must fail the reset check on: //p' $(RESET_CASE)); \
	if grep -q "^RESET-X FAIL.* $$output\b" $$log; then \
	  echo "$(RESET_CASE) fails on $$output, as it must"; \
	else echo "$(RESET_CASE) does not fail on $$output"; exit 1; fi

# ----------------------------------------------------------------------
# Clock tree insertion, skew and port registers
# ----------------------------------------------------------------------

# The latest layout stage after the clock tree; a routed database gets
# extracted parasitics, and CLOCK_SPEF names a SPEF to read in their place
CLOCK_DB       ?= $(lastword $(sort $(wildcard $(PNR_DIR)/[4-9]_*.odb)))
CLOCK_SPEF     ?=
CLOCK_SDC      ?= constraints/$(TOP).sdc
CLOCK_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES    := func shift
CLOCK_DIR      := $(CHECKS_DIR)/clock
CLOCK_TABLES   := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(corner)-$(mode).tsv))
CLOCK_LIMITS   := --limited-clocks core_clk --insertion-max 3.5 --skew-max 0.7 --port-offset-max 0.4 \
                  --late-ports 'spi_tdat*' 'spi_tctl*' --late-corners ss_100C_1v60 --late-max 0.0

# Extraction rules by corner: largest wire RC at ss, smallest at ff
CLOCK_RC_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
CLOCK_RC_tt_025C_1v80 := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
CLOCK_RC_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

clock_corner = $(word 1,$(subst -, ,$(1)))
clock_mode   = $(word 2,$(subst -, ,$(1)))

$(CLOCK_DIR)/%.tsv: $(CLOCK_DB) scripts/clock_arrivals.tcl $(CLOCK_SDC) $(MACRO_LIBS)
	$(if $(CLOCK_DB),,$(error no layout database after the clock tree in $(PNR_DIR); set CLOCK_DB))
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_CORNER=$(call clock_corner,$*) CLOCK_MODE=$(call clock_mode,$*) \
	CLOCK_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call clock_corner,$*).lib $(abspath $(MACRO_LIBS))" \
	CLOCK_SDC=$(abspath $(CLOCK_SDC)) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	CLOCK_RC_RULES=$(CLOCK_RC_$(call clock_corner,$*)) CLOCK_OUT=$(abspath $@).part \
	  $(PNR_RUN) scripts/clock_arrivals.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(CLOCK_DIR)/$*.log; exit 1; }
	mv $@.part $@

clock-check: $(CLOCK_TABLES) scripts/check_clock_tree.py
	$(PYTHON) scripts/check_clock_tree.py --arrivals $(CLOCK_TABLES) --corners $(CLOCK_CORNERS) \
	  --modes $(CLOCK_MODES) $(CLOCK_LIMITS) --report $(CLOCK_DIR)/clock_tree.rpt

# The good table must pass, and each bad one must fail on what its header names
clock-check-cases: scripts/check_clock_tree.py
	@mkdir -p $(CHECK_CASES_DIR)
	$(PYTHON) scripts/check_clock_tree.py --arrivals tests/cases/clock_arrivals_good.tsv \
	  --corners ss_100C_1v60 --modes func $(CLOCK_LIMITS) > /dev/null
	@for case in tests/cases/clock_arrivals_bad_*.tsv; do \
	  check=$$(sed -n 's/^# Must fail the clock tree check on: //p' $$case); \
	  if [ -n "$$check" ] && ! $(PYTHON) scripts/check_clock_tree.py --arrivals $$case --corners ss_100C_1v60 \
	       --modes func $(CLOCK_LIMITS) > $(CHECK_CASES_DIR)/clock_case.out 2>&1 \
	     && grep -q "^FAIL .* $$check" $(CHECK_CASES_DIR)/clock_case.out; then \
	    echo "$$case fails on $$check, as it must"; \
	  else echo "$$case does not fail on '$$check'"; exit 1; fi; \
	done

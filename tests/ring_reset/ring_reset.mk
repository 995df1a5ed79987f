# ----------------------------------------------------------------------
# ring_reset.mk : ring register read across a core reset
# ----------------------------------------------------------------------

RING_RESET_DIR      ?= $(BUILD)/ring_reset
RING_RESET_BENCH    := tests/ring_reset/ring_reset_tb.sv
RING_RESET_CASE     := tests/cases/ring_reset_bad_rdata_reset.patch
RING_RESET_CASE_RTL  = $(addprefix $(RING_RESET_DIR)/cases/rdata_reset/,$(RTL_FILES))
RING_RESET_PERIODS  := 12.8 10.0

# Runs as PERIOD:PHASE, the phase being the core clock's first edge in ns
# (a rising core edge at phase + period / 2 + k * period; rising ring edges
# at 25 ns + m * 50 ns). At 1.7 ns no rising core edge falls on a rising
# ring edge. At 10 ns the phase 0.0 puts one on every rising ring edge. At
# 12.8 ns a phase of 0.2 ns + n * 0.4 ns puts one on a rising ring edge once
# in 1600 ns, and the 32 such phases move it over the window of the
# handshake.
RING_RESET_PHASES_12.8 := 1.7 \
  0.2 0.6 1.0 1.4 1.8 2.2 2.6 3.0 3.4 3.8 4.2 4.6 5.0 5.4 5.8 6.2 6.6 7.0 7.4 7.8 8.2 8.6 9.0 9.4 9.8 10.2 10.6 11.0 11.4 11.8 12.2 12.6
RING_RESET_PHASES_10.0 := 1.7 0.0 2.5 5.0 7.5
RING_RESET_RUNS     := $(foreach p,$(RING_RESET_PERIODS),$(addprefix $(p):,$(RING_RESET_PHASES_$(p))))

.PHONY: ring-reset ring-reset-cases

# One four-state run for each period and phase, each passed only on its
# exit code and its verdict line. At each period, at least one run must put
# a core edge on a ring edge inside the window, so that the node samples
# acc_rdata in the time step of a core edge.
ring-reset: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
ring-reset: $(RTL_FILES) $(RING_RESET_BENCH)
	@mkdir -p $(RING_RESET_DIR)
	@failed=0; \
	for period in $(RING_RESET_PERIODS); do \
	  coincident=0; \
	  for run in $(RING_RESET_RUNS); do \
	    [ "$${run%%:*}" = "$$period" ] || continue; \
	    phase=$${run#*:}; \
	    log=$(RING_RESET_DIR)/ring_reset_$${period}_$${phase}.log; \
	    $(call check_sim,ring_reset_tb) $(RTL_FILES) $(RING_RESET_BENCH) +period_ns=$$period +core_phase_ns=$$phase 2>&1 \
	      | grep -v ' Reading \| Writing ' > $$log; \
	    status=$${PIPESTATUS[0]}; \
	    summary=$$(sed -n 's/^RING-RESET NOTE core period [0-9.]* ns: \([0-9]*\) reset positions.*/\1 positions/p; s/^RING-RESET NOTE outcomes: \([0-9]*\) the value read before the reset, \([0-9]*\) the reset value, \([0-9]*\) node samples.*/\1 before, \2 reset value, \3 node samples/p; s/^RING-RESET NOTE core phase [0-9.]* ns: \([0-9]*\) core edges on ring edges.*/\1 coincident edges/p' $$log | paste -sd, -); \
	    edges=$$(sed -n 's/^RING-RESET NOTE core phase [0-9.]* ns: \([0-9]*\) core edges on ring edges.*/\1/p' $$log); \
	    if [ $$status -eq 0 ] && grep -qx 'RING-RESET PASS' $$log && [ -n "$$edges" ]; then \
	      echo "ring reset at $$period ns, phase $$phase ns: PASS ($$summary)"; \
	      [ "$$edges" -gt 0 ] && coincident=$$((coincident + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	      echo "ring reset at $$period ns, phase $$phase ns: FAIL"; \
	      grep -m 5 '^RING-RESET ERROR\|rror' $$log; \
	    fi; \
	  done; \
	  if [ $$coincident -eq 0 ]; then \
	    failed=$$((failed + 1)); \
	    echo "ring reset at $$period ns: FAIL, no run put a core edge on a ring edge in the window"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# A copy of the RTL whose read buffer is cleared by the core reset must
# fail on the data of the read across the reset, at both core periods, not
# on a build error.
ring-reset-cases: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
ring-reset-cases: $(RTL_FILES) $(RING_RESET_BENCH) $(RING_RESET_CASE)
	rm -rf $(RING_RESET_DIR)/cases
	mkdir -p $(RING_RESET_DIR)/cases/rdata_reset
	cp --parents $(RTL_FILES) $(RING_RESET_DIR)/cases/rdata_reset
	patch -s -d $(RING_RESET_DIR)/cases/rdata_reset -p1 < $(RING_RESET_CASE)
	@for run in $(RING_RESET_RUNS); do \
	  period=$${run%%:*}; phase=$${run#*:}; \
	  log=$(RING_RESET_DIR)/cases/rdata_reset_$${period}_$${phase}.log; \
	  if $(call check_sim,ring_reset_tb) $(RING_RESET_CASE_RTL) $(RING_RESET_BENCH) +period_ns=$$period +core_phase_ns=$$phase > $$log 2>&1; then \
	    echo "$(RING_RESET_CASE) passes the ring reset check at $$period ns, phase $$phase ns"; exit 1; fi; \
	  if grep -q '^RING-RESET ERROR .*: the read across the reset returned' $$log && grep -q '^RING-RESET FAIL' $$log; then \
	    echo "$(RING_RESET_CASE) fails the ring reset check at $$period ns, phase $$phase ns, as it must: $$(grep -c '^RING-RESET ERROR .*: the read across the reset returned' $$log) reads, $$(grep -c '^RING-RESET ERROR .*: acc_rdata changed' $$log) samples"; \
	  else echo "$(RING_RESET_CASE) does not fail the ring reset check at $$period ns, phase $$phase ns, on the read data"; exit 1; fi; \
	done
	@# With the default phase alone, no core edge falls on a ring edge, and the sweep must fail on that
	@if $(MAKE) -s ring-reset RING_RESET_DIR=$(RING_RESET_DIR)/cases/one_phase RING_RESET_PHASES_12.8=1.7 RING_RESET_PHASES_10.0=1.7 \
	     > $(RING_RESET_DIR)/cases/one_phase.log 2>&1; then \
	  echo "a ring reset sweep of one phase passes"; exit 1; fi
	@if grep -q 'FAIL, no run put a core edge on a ring edge in the window' $(RING_RESET_DIR)/cases/one_phase.log; then \
	  echo "a ring reset sweep of the phase 1.7 ns alone fails on its missing coincident edges, as it must"; \
	else cat $(RING_RESET_DIR)/cases/one_phase.log; echo "a ring reset sweep of one phase does not fail on its coincident edges"; exit 1; fi

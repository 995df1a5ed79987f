# ----------------------------------------------------------------------
# room_hold.mk : room flag age at every arbiter selection
# ----------------------------------------------------------------------

ROOM_HOLD_DIR     ?= $(BUILD)/room_hold
ROOM_HOLD_BENCH   := tests/room_hold/room_hold_tb.sv
ROOM_HOLD_CASE    := tests/cases/room_hold_bad_short_hold.patch
ROOM_HOLD_CASE_RTL = $(addprefix $(ROOM_HOLD_DIR)/cases/short_hold/,$(RTL_FILES))

# Seed, core and ingress offsets in ppm, the capture aperture in ps and the
# core period of the grade in ns. The specification gives no clock
# tolerance, so +-100 ppm is taken. The runs with an aperture of 12.7 ns at
# 78.125 MHz, or 9.9 ns at 100 MHz, take nearly every capture as late.
ROOM_HOLD_RUNS := 1:0:0:2000:12.8 2:-100:100:2000:12.8 3:100:-100:2000:12.8 4:-100:-100:2000:12.8 \
                  5:100:100:2000:12.8 6:37:-58:2000:12.8 7:0:0:12700:12.8 8:-100:100:12700:12.8 \
                  11:0:0:2000:10.0 12:-100:100:2000:10.0 13:100:-100:2000:10.0 14:0:0:9900:10.0

.PHONY: room-hold room-hold-verilator room-hold-sim room-hold-cases

room-hold: room-hold-verilator room-hold-sim

# room_hold_build DIR SOURCES: the Verilator binary of the check
define room_hold_build
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module room_hold_tb \
	    $(BENCH_DEFINES) -Mdir $(1) -o room_hold $(BENCH_MODELS) $(2) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH) \
	    > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

# room_hold_runs NAME COMMAND: every run of the list, each passed only on
# its exit code and its verdict line
define room_hold_runs
	@passed=0; failed=0; \
	for run in $(ROOM_HOLD_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); log=$(ROOM_HOLD_DIR)/$(1)_$$1.log; \
	  $(2) +seed=$$1 +core_ppm=$$2 +ing_ppm=$$3 +aperture_ps=$$4 +core_ns=$$5 2>&1 | grep -v ' Reading \| Writing ' > $$log; \
	  status=$${PIPESTATUS[0]}; \
	  margin=$$(sed -n 's/^ROOM-HOLD FIGURE least room flag margin: \([-0-9]*\) .*/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -qx 'ROOM-HOLD PASS' $$log; then \
	    passed=$$((passed + 1)); \
	    echo "room hold, $(1), core $$5 ns, seed $$1, core $$2 ppm, ingress $$3 ppm, aperture $$4 ps: PASS, least margin $$margin core edges"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "room hold, $(1), core $$5 ns, seed $$1, core $$2 ppm, ingress $$3 ppm, aperture $$4 ps: FAIL"; \
	    grep -m 5 '^ROOM-HOLD \(ERROR\|FAIL\)\|rror' $$log; \
	  fi; \
	done; \
	echo "room-hold-$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

$(ROOM_HOLD_DIR)/verilator/room_hold: $(RTL_FILES) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH)
	$(call room_hold_build,$(ROOM_HOLD_DIR)/verilator,$(RTL_FILES))

room-hold-verilator: $(ROOM_HOLD_DIR)/verilator/room_hold
	$(call room_hold_runs,verilator,$<)

# the simulator's four-state runs, with the RTL bench's cell model defines
room-hold-sim: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
room-hold-sim: $(RTL_FILES) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH)
	@mkdir -p $(ROOM_HOLD_DIR)
	$(call room_hold_runs,sim,$(call check_sim,room_hold_tb) $(RTL_FILES) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH))

# A copy of the RTL with the hold cut to 2 cycles must fail on a selection,
# not on a build error or the mirror, in both simulators. The case runs at
# 12.8 ns, the grade that binds. At 10.0 ns the 100 MHz core's extra edges
# leave that hold a margin of 0 core edges, which passes.
room-hold-cases: CHECK_SIM_DEFINES := $(BENCH_DEFINES)
room-hold-cases: $(RTL_FILES) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH) $(ROOM_HOLD_CASE)
	rm -rf $(ROOM_HOLD_DIR)/cases
	mkdir -p $(ROOM_HOLD_DIR)/cases/short_hold
	cp --parents $(RTL_FILES) $(ROOM_HOLD_DIR)/cases/short_hold
	patch -s -d $(ROOM_HOLD_DIR)/cases/short_hold -p1 < $(ROOM_HOLD_CASE)
	$(call room_hold_build,$(ROOM_HOLD_DIR)/cases/verilator,$(ROOM_HOLD_CASE_RTL))
	@for period in 12.8; do for simulator in verilator sim; do \
	  log=$(ROOM_HOLD_DIR)/cases/$$simulator-$$period.log; \
	  if [ $$simulator = verilator ]; then \
	    $(ROOM_HOLD_DIR)/cases/verilator/room_hold +seed=1 +core_ns=$$period > $$log 2>&1; \
	  else \
	    $(call check_sim,room_hold_tb) $(ROOM_HOLD_CASE_RTL) tb/agg_ref_pkg.sv $(ROOM_HOLD_BENCH) \
	      +seed=1 +core_ns=$$period > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^ROOM-HOLD FAIL' $$log \
	     && grep -q '^ROOM-HOLD ERROR.* selected in ingress cycle .* on a room flag from core edge' $$log; then \
	    echo "$(ROOM_HOLD_CASE) fails the room hold check in $$simulator at $$period ns, as it must:"; \
	    grep -m 1 '^ROOM-HOLD ERROR' $$log; \
	  else \
	    echo "$(ROOM_HOLD_CASE) does not fail the room hold check in $$simulator at $$period ns"; exit 1; \
	  fi; \
	done; done

# ----------------------------------------------------------------------
# checks_tools.mk : simulator commands of the scan and reset checks
# ----------------------------------------------------------------------

# Gate-level runs take the kit's functional cell models without timing.
# Every flop gets 1 ns of delay, so that a register behind clock buffers
# or a clock gate still samples the old value of its neighbour.
CHECK_SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#1 $(DIE_SIM_FLAGS)
CHECK_SIM_SEED    := 1

# check_sim TOP: one four-state run of a bench top, with the cell and SRAM
# models; sources and plusargs follow
check_sim = $(SIM) sim --threads $(SIM_THREADS) --top $(1) --seed $(CHECK_SIM_SEED) -nospecify \
            $(CHECK_SIM_DEFINES) $(BENCH_MODELS)

# ----------------------------------------------------------------------
# tools.mk : tool commands, synthesis, equivalence and bench rules
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------

SYNTH_TOOL      ?= gatesyn
SYNTH_THREADS   ?= 8
PNR             ?= laypnr
PNR_THREADS     ?= 8
PNR_RUN          = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
SIM             ?= poppy
SIM_THREADS     ?= 4
EQCHECK         ?= eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S  ?= 3600
VERILATOR       ?= verilator
PYTHON          ?= python3

# ----------------------------------------------------------------------
# Design files, from design.json
# ----------------------------------------------------------------------

DESIGN_JSON     := design.json
design_field     = $(shell $(PYTHON) -c 'import json; d=json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES       := $(call design_field,d["files"])
BENCH_TOP       := $(call design_field,[d["bench"]["top"]])
BENCH_FILES     := $(call design_field,d["bench"]["files"])
SDC_FILE        := constraints/ajman_agg.sdc

# RTL parameters for trial builds only (CHANNELS=56); sign-off uses the RTL
# defaults and the die's defines.
SYNTH_PARAMS    ?=
SYNTH_DEFINES   := $(DIE_DEFINES)

SYNTH_KIT       := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_SLOW_LIB  := $(SYNTH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_SRAM_LIBS := $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(DESIGN_JSON)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	set -o pipefail; \
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH_TOOL) counts --lib $(SYNTH_SLOW_LIB) $(addprefix --macro-lib ,$(SYNTH_SRAM_LIBS)) --top $(TOP) \
	    -o $(SYNTH_DIR)/counts.txt $@
	$(PYTHON) tools/cell_summary.py $(SYNTH_DIR)/counts.txt | tee $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------
# Equivalence against the RTL
# ----------------------------------------------------------------------

EQ_DIR          := $(BUILD)/eqcheck
EQ_FLOW_NETLIST ?= $(BUILD)/pnr/$(TOP)_placed.v
EQ_CLOCKS       := core_clk ing_clk ring_clk
EQ_LIB_FLAGS    := --lib $(SYNTH_SLOW_LIB) $(addprefix --lib ,$(SYNTH_SRAM_LIBS))
# At 50 channels an x that the RTL reads beyond its last channel may take
# any value, see eqcheck_job.py
EQ_GOLDEN_X     := $(if $(DIE_DEFINES),free,dont_care)
EQ_JOB_FLAGS     = --top $(TOP) $(EQ_LIB_FLAGS) $(addprefix --clock ,$(EQ_CLOCKS)) \
                   --golden-x $(EQ_GOLDEN_X) --wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)

# A job: folder, netlist, then the extra job flags and reference flags.
define eqcheck_run
	$(PYTHON) tools/eqcheck_job.py --work $(1) --netlist $(2) --hints $(SYNTH_DIR)/stages $(EQ_JOB_FLAGS) $(3)
	$(SYNTH_TOOL) ref --top $(TOP) $(EQ_LIB_FLAGS) $(addprefix -G,$(SYNTH_PARAMS)) $(addprefix -D,$(SYNTH_DEFINES)) $(4) \
	    -o $$(realpath $(1))/in/ref.v --findings $$(realpath $(1))/in/ref.findings $(RTL_FILES)
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

.PHONY: equiv equiv-synth equiv-flow equiv-final equiv-final-case
equiv: equiv-synth

equiv-synth: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)/synth
	$(call eqcheck_run,$(EQ_DIR)/synth,$(SYNTH_NETLIST),--constant scan_en=0,)

# The layout's netlist carries stitched chains: scan_en is held low and the
# scan outputs, which the RTL ties low, are taken off both designs.
equiv-flow: $(SYNTH_NETLIST) $(EQ_FLOW_NETLIST)
	@mkdir -p $(EQ_DIR)/flow
	$(call eqcheck_run,$(EQ_DIR)/flow,$(EQ_FLOW_NETLIST),--constant scan_en=0 --strip scan_out,--remove-port scan_out)

# The routed layout's final netlist, in the same way, register by register,
# since the clock tree copies the clock gates. At 50 channels the job would
# need an x of the RTL taken as any value as well, which eqcheck allows only
# with free registers (UNCHECKABLE-SETUP with registers paired), and with
# golden_x free and registers paired it had no verdict after 25 minutes; there
# the sign-off's equiv and rtl checks prove the final netlist.
EQ_FINAL_NETLIST ?= $(BUILD)/pnr/$(TOP)_final.v
EQ_FINAL_DIE      = $(if $(DIE_DEFINES),,$(error equiv-final runs at 64 channels only (make DIE=64): see tools/tools.mk))

equiv-final: $(SYNTH_NETLIST) $(EQ_FINAL_NETLIST)
	@: $(EQ_FINAL_DIE)
	@mkdir -p $(EQ_DIR)/final
	$(call eqcheck_run,$(EQ_DIR)/final,$(EQ_FINAL_NETLIST),--constant scan_en=0 --strip scan_out --paired,--remove-port scan_out)

# The same job on a copy of the final netlist whose first nand2_1 is a
# nor2_1 must not pass, and must name that cell as the suspect
EQ_CASE_DIR := $(EQ_DIR)/final_case

equiv-final-case: $(SYNTH_NETLIST) $(EQ_FINAL_NETLIST)
	@: $(EQ_FINAL_DIE)
	@mkdir -p $(EQ_CASE_DIR)
	sed '0,/^ *sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' $(EQ_FINAL_NETLIST) > $(EQ_CASE_DIR)/bad_final.v
	@! cmp -s $(EQ_FINAL_NETLIST) $(EQ_CASE_DIR)/bad_final.v || { echo "equiv-final-case: no nand2_1 to change"; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --work $(EQ_CASE_DIR)/job --netlist $(EQ_CASE_DIR)/bad_final.v --hints $(SYNTH_DIR)/stages \
	    $(EQ_JOB_FLAGS) --constant scan_en=0 --strip scan_out --paired
	$(SYNTH_TOOL) ref --top $(TOP) $(EQ_LIB_FLAGS) $(addprefix -G,$(SYNTH_PARAMS)) $(addprefix -D,$(SYNTH_DEFINES)) --remove-port scan_out \
	    -o $$(realpath $(EQ_CASE_DIR)/job)/in/ref.v --findings $$(realpath $(EQ_CASE_DIR)/job)/in/ref.findings $(RTL_FILES)
	@cell=$$(sed -n 's/^ *sky130_fd_sc_hd__nand2_1 \([^ ]*\) .*/\1/p' $(EQ_FINAL_NETLIST) | head -1); \
	cd $$(realpath $(EQ_CASE_DIR)/job) && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then \
	  echo "equiv-final-case: the netlist with $$cell made a nor2_1 passes"; exit 1; fi; \
	  grep -o 'Verdict: [A-Z ]*([a-z 0-9]*)' eqcheck.log | head -1; \
	  grep -q "suspect: $$cell (sky130_fd_sc_hd__nor2_1)" eqcheck.log \
	    || { echo "equiv-final-case: the job does not name $$cell as the suspect"; exit 1; }; \
	  echo "equiv-final-case: the netlist with $$cell made a nor2_1 fails, naming it as the suspect, as it must"

# ----------------------------------------------------------------------
# Bench runs for local use
# ----------------------------------------------------------------------

BENCH_DIR     := $(BUILD)/bench
BENCH_SEED    ?= 1
BENCH_PERIOD  := 12.8
BENCH_MODELS  := $(addprefix -v ,$(SYNTH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                   $(SYNTH_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                   $(SYNTH_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SYNTH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v)
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY= $(DIE_SIM_FLAGS)
BENCH_ONLY    ?=
bench_runs     = $(if $(BENCH_ONLY),echo "$(BENCH_ONLY)",$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: bench bench-verilator
bench:
	@mkdir -p $(BENCH_DIR)
	$(bench_runs) | while read -r words; do \
	    echo "== $$words"; \
	    $(SIM) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) --seed $(BENCH_SEED) $(BENCH_DEFINES) \
	        $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) $$words +period_ns=$(BENCH_PERIOD) || exit 1; \
	done

bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	    -Mdir $(BENCH_DIR)/verilator -o bench $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)
	$(bench_runs) | while read -r words; do \
	    echo "== $$words"; \
	    $(BENCH_DIR)/verilator/bench $$words +period_ns=$(BENCH_PERIOD) || exit 1; \
	done

# Each bench case patches a copy of the RTL and must fail the run named
# beside it on the error that its header names.
# The 50-channel cases name the errors of that die's runs; the 64-channel
# die has its own case, for the walk's last channel. The ingress cases run
# on both dies.
BENCH_CASES_50 := bench_bad_payload_channel:+test=workload bench_bad_calendar_at_dip2:+test=fresh \
                  bench_bad_stray_select:+test=stray_select bench_bad_low_watermark:+test=low_watermark
BENCH_CASES_64 := bench_bad_walk_64:+test=ing_reset_abort \
                  bench_bad_stray_select:+test=stray_select bench_bad_low_watermark:+test=low_watermark
BENCH_CASES    := $(BENCH_CASES_$(DIE))

.PHONY: bench-cases
bench-cases: $(RTL_FILES) $(BENCH_FILES)
	@for entry in $(BENCH_CASES); do \
	  case=$${entry%%:*}; words=$${entry#*:}; copy=$(BENCH_DIR)/cases/$$case; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp --parents $(RTL_FILES) $$copy; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch || exit 1; \
	  $(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal --top-module $(BENCH_TOP) $(BENCH_DEFINES) \
	      -Mdir $$copy/obj -o bench $(BENCH_MODELS) $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_FILES) \
	      > $$copy/build.log 2>&1 || { echo "$$case.patch does not build"; exit 1; }; \
	  error=$$(sed -n 's/^Must fail the bench on: //p' tests/cases/$$case.patch); \
	  $$copy/obj/bench $$words +period_ns=$(BENCH_PERIOD) > $$copy/run.log 2>&1; status=$$?; \
	  if [ -n "$$error" ] && [ $$status -ne 0 ] && ! grep -q '^BENCH PASS' $$copy/run.log \
	     && grep -q "$$error" $$copy/run.log; then \
	    echo "$$case.patch fails the bench run $$words, as it must:"; grep -m 1 "$$error" $$copy/run.log; \
	  else echo "$$case.patch does not fail the bench run $$words on '$$error'"; exit 1; fi; \
	done

# simulator and layout commands of the project's own checks
include tools/checks_tools.mk

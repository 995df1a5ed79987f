# ----------------------------------------------------------------------
# eco.mk : ECO revision with the SPI-4.2 pins on the north edge
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Databases and files
# ----------------------------------------------------------------------

# The ECO starts from the routed base; ECO_BASE_DIR may name a copy of it
ECO_BASE_DIR    ?= $(PNR_DIR)
ECO_BASE_DB     := $(ECO_BASE_DIR)/6_final.odb
ECO_BASE_DEF    := $(ECO_BASE_DIR)/6_final.def
ECO_DIR         := $(BUILD)/eco
ECO_SDC         := eco/$(TOP)_eco.sdc
ECO_DB          := $(ECO_DIR)/eco_final.odb
ECO_DEF         := $(ECO_DIR)/eco_final.def
ECO_NETLIST     := $(ECO_DIR)/$(TOP)_eco.v
ECO_GDS         := $(ECO_DIR)/eco_final.gds
ECO_COMMON      := $(LATE_COMMON) eco/eco_common.tcl
ECO_CHECKS_DIR  := $(ECO_DIR)/checks

# The specification's limit on standard cells added, moved or resized
ECO_MAX_CHANGED := 1500

ECO_ENV          = $(FLOW_ENV) $(LATE_ENV) PNR_DIR=$(abspath $(ECO_DIR)) FLOW_SDC=$(abspath $(ECO_SDC)) \
                   ECO_SCRIPTS=$(CURDIR)/eco ECO_BASE_DB=$(abspath $(ECO_BASE_DB))

# eco_stage SCRIPT [VARIABLES] [LOG]: one ECO step in a session of its own
define eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: $(or $(3),$(1))"
	@start=$$(date +%s); log=$(ECO_DIR)/logs/$(or $(3),$(1)).log; \
	$(ECO_ENV) $(2) $(PNR_RUN) -log $$log eco/$(1).tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "eco: $(or $(3),$(1)) took $$(( $$(date +%s) - start )) s"; \
	grep '^eco: ' $$log | grep -v '^eco: wires of' || true; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR|FAIL)' $$log; \
	  echo "eco: $(or $(3),$(1)) failed, see $$log"; exit 1; fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(ECO_DIR)/eco_1_place.odb: $(ECO_BASE_DB) $(ECO_SDC) $(LAYOUT_SDC) $(MACRO_LIBS) eco/eco_place.tcl $(ECO_COMMON)
	$(call eco_stage,eco_place)

$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/eco_1_place.odb eco/eco_route.tcl
	$(call eco_stage,eco_route)

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(ECO_DIR)/eco_2_route.odb eco/eco_finish.tcl
	$(call eco_stage,eco_finish,ECO_NETLIST=$(abspath $(ECO_NETLIST)))

$(ECO_GDS): $(ECO_DEF) flow/gds_merge.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py \
	  -rd def=$(abspath $<) -rd out=$(abspath $@) -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(CHECK_LEFS))" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(ECO_DIR)/logs/gds_merge.log 2>&1 || { tail -5 $(ECO_DIR)/logs/gds_merge.log; exit 1; }
	@tail -2 $(ECO_DIR)/logs/gds_merge.log

$(ECO_DIR)/reports/eco_final.png: $(ECO_DEF) flow/picture.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1200 openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_DIR)/logs/picture.log 2>&1

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views read the base SDC, since the view step refuses an SDC that
# sources another, and take the ECO budgets as settings from the ECO SDC
ECO_HANDOFF_DIR   := $(ECO_DIR)/handoff
ECO_SPI_OUTPUT_NS := $(shell sed -n 's/^set ::SPI_OUTPUT_BUDGET_NS *//p' $(ECO_SDC))
ECO_SPI_INPUT_NS  := $(shell sed -n 's/^set ::SPI_INPUT_BUDGET_NS *//p' $(ECO_SDC))

$(eval $(call handoff_views,eco-views,$(ECO_DB),$(ECO_NETLIST),$(ECO_GDS),$(ECO_HANDOFF_DIR),$(ECO_SPI_OUTPUT_NS),$(ECO_SPI_INPUT_NS)))

# ----------------------------------------------------------------------
# SPI-4.2 slack at the ECO budgets, base and ECO
# ----------------------------------------------------------------------

ECO_REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
ECO_SPI_REPORTS    := $(foreach db,base eco,$(foreach corner,$(ECO_REPORT_CORNERS),$(ECO_DIR)/reports/spi_$(db)-$(corner).rpt))

$(ECO_DIR)/reports/spi_base-%.rpt: $(ECO_BASE_DB) eco/eco_report.tcl $(ECO_SDC) $(ECO_COMMON)
	$(call eco_stage,eco_report,REPORT_LABEL=base REPORT_CORNER=$* REPORT_DB=$(abspath $<) \
	  REPORT_RC_RULES=$(CLOCK_RC_$*) REPORT_OUT=$(abspath $@),eco_report_base-$*)

$(ECO_DIR)/reports/spi_eco-%.rpt: $(ECO_DB) eco/eco_report.tcl $(ECO_SDC) $(ECO_COMMON)
	$(call eco_stage,eco_report,REPORT_LABEL=eco REPORT_CORNER=$* REPORT_DB=$(abspath $<) \
	  REPORT_RC_RULES=$(CLOCK_RC_$*) REPORT_OUT=$(abspath $@),eco_report_eco-$*)

$(ECO_DIR)/reports/spi_timing.rpt: $(ECO_SPI_REPORTS)
	for report in $^; do sed -n '1,/^$$/p' $$report; done | awk 'NR == 1 || !/^database/' > $@
	@cat $@

# ----------------------------------------------------------------------
# The project's own checks on the ECO
# ----------------------------------------------------------------------

.PHONY: eco eco-gds eco-report eco-signoff eco-checks eco-checks-cases \
        eco-clock-frozen eco-disturbance eco-clock-check eco-scan-flush eco-reset-x eco-check-floorplan \
        eco-trunk-spacing

eco: $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_DIR)/reports/eco_final.png

eco-gds: $(ECO_GDS)

eco-report: $(ECO_DIR)/reports/spi_timing.rpt

eco-checks: eco-clock-frozen eco-disturbance eco-clock-check eco-scan-flush eco-reset-x eco-check-floorplan \
            eco-trunk-spacing

eco-clock-frozen: $(ECO_BASE_DEF) $(ECO_DEF) scripts/check_clock_frozen.py
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_clock_frozen.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) \
	  --settings $(FLOW_SETTINGS) --lef $(CHECK_LEFS) --report $(ECO_CHECKS_DIR)/clock_frozen.rpt

# Every net that the ECO rerouted keeps the clock trunk rule's spacing
# to the trunk and branch nets, which the router held as special wiring
TRUNK_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

eco-trunk-spacing: $(ECO_BASE_DEF) $(ECO_DEF) scripts/check_trunk_spacing.py
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_trunk_spacing.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) \
	  --tech-lef $(TRUNK_TECH_LEF) --report $(ECO_CHECKS_DIR)/trunk_spacing.rpt

eco-disturbance: $(ECO_BASE_DEF) $(ECO_DEF) scripts/check_disturbance.py
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_disturbance.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) \
	  --settings $(FLOW_SETTINGS) --lef $(CHECK_LEFS) --liberty $(LAYOUT_LIB) \
	  --max-changed $(ECO_MAX_CHANGED) --report $(ECO_CHECKS_DIR)/disturbance.rpt

# The base revision's checks, each given the ECO's database or netlist.
# The clock tables are made by the base rule in a make of their own,
# because the base clock-check target also asks for the base layout's report.
ECO_CLOCK_TABLES := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(ECO_CHECKS_DIR)/clock/$(corner)-$(mode).tsv))

eco-clock-check: $(ECO_DB) scripts/check_clock_tree.py
	$(MAKE) $(ECO_CLOCK_TABLES) CLOCK_DB=$(ECO_DB) CLOCK_SDC=$(ECO_SDC) CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_clock_tree.py --arrivals $(ECO_CLOCK_TABLES) --corners $(CLOCK_CORNERS) \
	  --modes $(CLOCK_MODES) $(CLOCK_LIMITS) --report $(ECO_CHECKS_DIR)/clock/clock_tree.rpt

eco-scan-flush: $(ECO_NETLIST)
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAIN_REPORT=$(ECO_BASE_DIR)/3_3_scan_chains.rpt \
	  CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-x: $(ECO_NETLIST)
	$(MAKE) reset-x-netlist RESET_NETLIST=$(ECO_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-check-floorplan: $(ECO_DEF) scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_DEF) --settings $(FLOW_SETTINGS) \
	  --lef $(CHECK_LEFS) --routed --spi-edge north

# ----------------------------------------------------------------------
# Bad inputs of the ECO checks
# ----------------------------------------------------------------------

ECO_CASE_BASE := tests/cases/eco_base.def
ECO_CASE_GOOD := tests/cases/eco_good.def
ECO_CASE_ARGS  = --base $(ECO_CASE_BASE) --settings tests/cases/eco_settings.tcl --lef $(CHECK_LEFS)
TRUNK_CASE_ARGS = --base tests/cases/eco_trunk_base.def --tech-lef $(TRUNK_TECH_LEF)

# The cases hold a few cells, so the disturbance limit is cut to match
ECO_CASE_MAX_CHANGED := 4

# eco_case CHECK COMMAND PATTERN: each case must fail COMMAND with the line
# that its header names
define eco_case
	@for case in $(3); do \
	  line=$$(sed -n 's/^# Must fail the $(1) check on: //p' $$case); \
	  if [ -n "$$line" ] && ! $(2) --eco $$case > $(ECO_CHECKS_DIR)/case.out 2>&1 \
	     && grep -q "^FAIL .*$$line" $(ECO_CHECKS_DIR)/case.out; then \
	    echo "$$case fails the $(1) check on '$$line', as it must"; \
	  else cat $(ECO_CHECKS_DIR)/case.out; echo "$$case does not fail the $(1) check on '$$line'"; exit 1; fi; \
	done
endef

eco-checks-cases: scripts/check_clock_frozen.py scripts/check_disturbance.py scripts/check_floorplan.py \
                  scripts/check_trunk_spacing.py
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON) scripts/check_clock_frozen.py $(ECO_CASE_ARGS) --eco $(ECO_CASE_GOOD) > /dev/null
	$(PYTHON) scripts/check_disturbance.py $(ECO_CASE_ARGS) --eco $(ECO_CASE_GOOD) \
	  --liberty $(LAYOUT_LIB) --max-changed $(ECO_CASE_MAX_CHANGED) > /dev/null
	@echo "$(ECO_CASE_GOOD) passes the clock frozen and disturbance checks"
	$(call eco_case,clock frozen,$(PYTHON) scripts/check_clock_frozen.py $(ECO_CASE_ARGS),tests/cases/eco_clock_bad_*.def)
	@# The floorplan case is placed but not routed, so as a base it has no clock wires to compare
	@if ! $(PYTHON) scripts/check_clock_frozen.py --base tests/cases/eco_floorplan_good.def \
	     --eco tests/cases/eco_floorplan_good.def --settings tests/cases/eco_settings.tcl --lef $(CHECK_LEFS) \
	     > $(ECO_CHECKS_DIR)/case.out 2>&1 && grep -q "^FAIL .*holds no wires on the clock tree" $(ECO_CHECKS_DIR)/case.out; then \
	  echo "tests/cases/eco_floorplan_good.def as the base fails the clock frozen check on its missing wires, as it must"; \
	else cat $(ECO_CHECKS_DIR)/case.out; echo "an unrouted base does not fail the clock frozen check"; exit 1; fi
	$(call eco_case,disturbance,$(PYTHON) scripts/check_disturbance.py $(ECO_CASE_ARGS) \
	  --liberty $(LAYOUT_LIB) --max-changed $(ECO_CASE_MAX_CHANGED),tests/cases/eco_disturbance_bad_*.def)
	$(PYTHON) scripts/check_trunk_spacing.py $(TRUNK_CASE_ARGS) --eco tests/cases/eco_trunk_good.def > /dev/null
	@echo "tests/cases/eco_trunk_good.def passes the trunk spacing check"
	$(call eco_case,trunk spacing,$(PYTHON) scripts/check_trunk_spacing.py $(TRUNK_CASE_ARGS),tests/cases/eco_trunk_bad_*.def)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/eco_floorplan_good.def \
	  --settings tests/cases/floorplan_settings.tcl --lef $(CHECK_LEFS) --spi-edge north > /dev/null
	@for case in tests/cases/eco_floorplan_bad_*.def; do \
	  check=$$(sed -n 's/^# Must fail the floorplan check: //p' $$case); \
	  if [ -n "$$check" ] && $(PYTHON) scripts/check_floorplan.py --def $$case --settings tests/cases/floorplan_settings.tcl \
	       --lef $(CHECK_LEFS) --spi-edge north | grep -x "FAIL $$check" > /dev/null; then \
	    echo "$$case fails on $$check, as it must"; \
	  else echo "$$case does not fail on '$$check'"; exit 1; fi; \
	done

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The sign-off's equivalence checks prove the ECO netlist against the
# synthesized netlist and the frozen RTL
eco-signoff: $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS) $(GRADES_DIR)/design_100.json
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -D base=$(ECO_BASE_DIR) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_100_eco.toml -D build=$(BUILD) -D base=$(ECO_BASE_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# flow.mk : layout stages from floorplan to hand-off views
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR      ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
PNR_DIR       := $(BUILD)/pnr
VIEWS_DIR     := $(PNR_DIR)/views
MACRO_LEFS    := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
MACRO_LIBS    := $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
LAYOUT_LIB    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

# Synthesis hands over its netlist, the layout hands back a placed one
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC     ?= constraints/$(TOP).sdc
LAYOUT_MODE    ?= func
PLACED_NETLIST := $(PNR_DIR)/$(TOP)_placed.v

# ----------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------

# Settings shared by both dies, then the die's own
FLOW_SETTINGS := flow/settings.tcl flow/die_$(DIE).tcl
SUPPLY_SOURCES := $(if $(DIE_DEFINES),flow/supply_sources_$(DIE).toml,flow/supply_sources.toml)
FLOW_COMMON   := flow/common.tcl $(FLOW_SETTINGS)
FLOW_ENV      := FLOW_DIR=$(CURDIR)/flow FLOW_DIE=$(DIE) PNR_DIR=$(abspath $(PNR_DIR)) \
                 PLATFORM_DIR=$(PLATFORM_DIR) \
                 TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
                 CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 MACRO_LEFS="$(abspath $(MACRO_LEFS))" \
                 LIB_FILES="$(LAYOUT_LIB) $(abspath $(MACRO_LIBS))" \
                 NETLIST=$(abspath $(LAYOUT_NETLIST)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
                 PLACED_NETLIST=$(abspath $(PLACED_NETLIST)) SIGNOFF_MODE=$(LAYOUT_MODE)

# run_stage SCRIPT [VARIABLES]: one layout step in a session of its own
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(2) $(PNR_RUN) -log $(PNR_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR|FAIL)' $(PNR_DIR)/logs/$(1).log; \
	  echo "layout: $(1) failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; fi
endef

# ----------------------------------------------------------------------
# Run-time macro views
# ----------------------------------------------------------------------

$(MACRO_LEFS) $(MACRO_LIBS) &: flow/macro_views.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/macro_views.py --out $(VIEWS_DIR) --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	  --gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	  --lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

# ----------------------------------------------------------------------
# Floorplan stages
# ----------------------------------------------------------------------

$(PNR_DIR)/2_1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(MACRO_LEFS) $(MACRO_LIBS) \
                              flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(PNR_DIR)/2_2_macros.odb: $(PNR_DIR)/2_1_floorplan.odb flow/macros.tcl
	$(call run_stage,macros)

$(PNR_DIR)/2_3_pins.odb: $(PNR_DIR)/2_2_macros.odb flow/pins.tcl
	$(call run_stage,pins)

$(PNR_DIR)/2_4_grid.odb: $(PNR_DIR)/2_3_pins.odb flow/grid.tcl $(SUPPLY_SOURCES)
	$(call run_stage,grid)

$(PNR_DIR)/2_5_taps.odb: $(PNR_DIR)/2_4_grid.odb flow/taps.tcl
	$(call run_stage,taps)

# ----------------------------------------------------------------------
# Scan and placement stages
# ----------------------------------------------------------------------

$(PNR_DIR)/3_1_scan_swap.odb: $(PNR_DIR)/2_5_taps.odb flow/scan_swap.tcl
	$(call run_stage,scan_swap)

$(PNR_DIR)/3_2_place_first.odb: $(PNR_DIR)/3_1_scan_swap.odb flow/place_first.tcl
	$(call run_stage,place_first)

$(PNR_DIR)/3_3_scan_stitch.odb: $(PNR_DIR)/3_2_place_first.odb flow/scan_stitch.tcl
	$(call run_stage,scan_stitch)

$(PNR_DIR)/3_4_place_global.odb: $(PNR_DIR)/3_3_scan_stitch.odb flow/place_global.tcl
	$(call run_stage,place_global)

$(PNR_DIR)/3_5_place_repair.odb: $(PNR_DIR)/3_4_place_global.odb flow/place_repair.tcl
	$(call run_stage,place_repair)

$(PNR_DIR)/3_6_place_detail.odb $(PNR_DIR)/3_6_place_detail.def $(PLACED_NETLIST) &: \
    $(PNR_DIR)/3_5_place_repair.odb flow/place_detail.tcl
	$(call run_stage,place_detail)

# ----------------------------------------------------------------------
# Reports, picture and checks
# ----------------------------------------------------------------------

CHECK_LEFS    := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

$(PNR_DIR)/reports/3_6_place.rpt: $(PNR_DIR)/3_6_place_detail.odb flow/report_place.tcl
	$(call run_stage,report_place)

# The router draws no picture, so the open OpenROAD renders the DEF
$(PNR_DIR)/reports/3_6_place.png: $(PNR_DIR)/3_6_place_detail.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/reports
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1600 openroad -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1

$(PNR_DIR)/logs/ci_checks.ok: $(PNR_DIR)/3_6_place_detail.odb flow/ci_checks.tcl
	$(call run_stage,ci_checks,CHECK_STAGE=3_6_place_detail)
	@touch $@

$(PNR_DIR)/logs/check_floorplan.ok: $(PNR_DIR)/3_6_place_detail.def scripts/check_floorplan.py $(FLOW_COMMON)
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(FLOW_SETTINGS) \
	  --lef $(CHECK_LEFS)
	@touch $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: floorplan place ci-flow check-floorplan check-floorplan-routed check-floorplan-cases clean-pnr

floorplan: $(PNR_DIR)/2_5_taps.odb

place: $(PNR_DIR)/3_6_place_detail.def $(PNR_DIR)/reports/3_6_place.rpt \
       $(PNR_DIR)/reports/3_6_place.png

ci-flow: $(PNR_DIR)/logs/ci_checks.ok $(PNR_DIR)/logs/check_floorplan.ok check-floorplan-cases \
         $(PNR_DIR)/reports/3_6_place.rpt

check-floorplan: $(PNR_DIR)/logs/check_floorplan.ok

# The routed layout is held to the utilization target within the tolerance
check-floorplan-routed: $(PNR_DIR)/6_final.def scripts/check_floorplan.py $(FLOW_COMMON)
	$(PYTHON) scripts/check_floorplan.py --def $< --settings $(FLOW_SETTINGS) --routed \
	  --lef $(CHECK_LEFS)

# The good case must pass, and each bad case must fail the check that it
# names in its own header
check-floorplan-cases:
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_good.def \
	  --settings tests/cases/floorplan_settings.tcl --lef $(CHECK_LEFS)
	@for case in tests/cases/floorplan_bad_*.def; do \
	  check=$$(sed -n 's/^# Must fail the floorplan check: //p' $$case); \
	  if [ -n "$$check" ] && $(PYTHON) scripts/check_floorplan.py --def $$case --settings tests/cases/floorplan_settings.tcl \
	       --lef $(CHECK_LEFS) | grep -x "FAIL $$check" > /dev/null; then \
	    echo "$$case fails on $$check, as it must"; \
	  else echo "$$case does not fail on '$$check'"; exit 1; fi; \
	done
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_good.def --routed \
	     --settings tests/cases/floorplan_settings.tcl --lef $(CHECK_LEFS) \
	     | grep -x "FAIL outline and utilization" > /dev/null; then \
	  echo "tests/cases/floorplan_good.def read as routed fails on outline and utilization, as it must"; \
	else echo "tests/cases/floorplan_good.def read as routed does not fail on outline and utilization"; exit 1; fi

clean-pnr:
	rm -rf $(PNR_DIR)

# ----------------------------------------------------------------------
# Clock tree, routing and finishing stages
# ----------------------------------------------------------------------

LATE_COMMON   := $(FLOW_COMMON) flow/late_common.tcl
LATE_ENV      := CELL_LIB_DIR=$(CELL_LIB_DIR) MACRO_LIBS="$(abspath $(MACRO_LIBS))"

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/3_6_place_detail.odb flow/cts.tcl $(LATE_COMMON)
	$(call run_stage,cts,$(LATE_ENV))

$(PNR_DIR)/4_2_cts_repair.odb: $(PNR_DIR)/4_1_cts.odb flow/cts_repair.tcl
	$(call run_stage,cts_repair,$(LATE_ENV))

$(PNR_DIR)/4_3_shift_repair.odb: $(PNR_DIR)/4_2_cts_repair.odb flow/shift_repair.tcl
	$(call run_stage,shift_repair,$(LATE_ENV))

$(PNR_DIR)/5_1_route_global.odb: $(PNR_DIR)/4_3_shift_repair.odb flow/route_global.tcl
	$(call run_stage,route_global,$(LATE_ENV))

$(PNR_DIR)/5_2_route_detail.odb: $(PNR_DIR)/5_1_route_global.odb flow/route_detail.tcl
	$(call run_stage,route_detail,$(LATE_ENV))

# Extraction rules by corner, as sign-off extracts: largest wire RC at ss,
# smallest at ff
RC_RULES_DIR          := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
REPAIR_CORNERS        := ss_100C_1v60 ff_n40C_1v95

# extract_stage STAGE CORNER: parasitics of a routed stage at one corner
define extract_stage
$(PNR_DIR)/$(1)_$(2).spef: $(PNR_DIR)/$(1).odb flow/extract.tcl
	@echo "layout: extract $(1) at $(2)"
	@$(FLOW_ENV) EXTRACT_STAGE=$(1) EXTRACT_CORNER=$(2) EXTRACT_RULES=$(RC_RULES_$(2)) \
	  EXTRACT_SPEF=$$(abspath $$@) $(PNR_RUN) -log $(PNR_DIR)/logs/extract_$(1)_$(2).log flow/extract.tcl \
	  > /dev/null 2>&1 || { tail -5 $(PNR_DIR)/logs/extract_$(1)_$(2).log; exit 1; }
endef
$(foreach s,5_2_route_detail 5_3_route_shift 5_4_route_repair 5_5_route_repair 5_6_route_repair 5_7_route_repair,$(foreach c,$(REPAIR_CORNERS),$(eval $(call extract_stage,$(s),$(c)))))

# Hold of the shift paths first, whose scan ports have their own clocks,
# then the functional repair of slew, load and hold on the newest
# extraction, so that the electrical repair sees the routes it judges
$(PNR_DIR)/5_3_route_shift.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_2_route_detail_$(c).spef) \
                                flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_2_route_detail REPAIR_OUT=5_3_route_shift \
	  SIGNOFF_MODE=shift)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_shift.log

$(PNR_DIR)/5_4_route_repair.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_3_route_shift_$(c).spef) \
                                 flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_3_route_shift REPAIR_OUT=5_4_route_repair)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_func.log

# A net that repair splits near an SRAM may be routed round the macro's
# halo, longer than repair foresaw, so a second round on the new
# extraction mends what the first left
$(PNR_DIR)/5_5_route_repair.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_4_route_repair_$(c).spef) \
                                 flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_4_route_repair REPAIR_OUT=5_5_route_repair)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_func_2.log

# The die's settings give the number of functional repair rounds, two to
# five; each further round repairs on the extraction of the one before
ROUTE_REPAIR_ROUNDS := $(lastword $(shell sed -n 's/^set route_repair_rounds *//p' flow/die_$(DIE).tcl))
LAST_REPAIR         := $(or $(word $(ROUTE_REPAIR_ROUNDS),- 5_5_route_repair 5_6_route_repair 5_7_route_repair \
                         5_8_route_repair), $(error route_repair_rounds of die $(DIE) must be 2, 3, 4 or 5))

$(PNR_DIR)/5_6_route_repair.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_5_route_repair_$(c).spef) \
                                 flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_5_route_repair REPAIR_OUT=5_6_route_repair)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_func_3.log

$(PNR_DIR)/5_7_route_repair.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_6_route_repair_$(c).spef) \
                                 flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_6_route_repair REPAIR_OUT=5_7_route_repair)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_func_4.log

$(PNR_DIR)/5_8_route_repair.odb: $(foreach c,$(REPAIR_CORNERS),$(PNR_DIR)/5_7_route_repair_$(c).spef) \
                                 flow/route_repair.tcl
	$(call run_stage,route_repair,$(LATE_ENV) REPAIR_IN=5_7_route_repair REPAIR_OUT=5_8_route_repair)
	@mv $(PNR_DIR)/logs/route_repair.log $(PNR_DIR)/logs/route_repair_func_5.log

FINAL_NETLIST := $(PNR_DIR)/$(TOP)_final.v

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(FINAL_NETLIST) &: $(PNR_DIR)/$(LAST_REPAIR).odb flow/finish.tcl
	$(call run_stage,finish,$(LATE_ENV) FINAL_NETLIST=$(abspath $(FINAL_NETLIST)))

# ----------------------------------------------------------------------
# Final reports, GDS and hand-off views
# ----------------------------------------------------------------------

SRAM_GDS      := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
CELL_GDS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FINAL_GDS     := $(PNR_DIR)/6_final.gds
HANDOFF_DIR   := $(BUILD)/handoff

$(PNR_DIR)/reports/6_final.rpt: $(PNR_DIR)/6_final.odb flow/report_final.tcl
	$(call run_stage,report_final,$(LATE_ENV))

$(PNR_DIR)/reports/6_final_clocks.rpt: $(PNR_DIR)/6_final.odb flow/report_clocks.tcl
	$(call run_stage,report_clocks,$(LATE_ENV) CLOCK_STAGE=6_final CLOCK_EXTRACT=1)

$(FINAL_GDS): $(PNR_DIR)/6_final.def flow/gds_merge.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds_merge.py \
	  -rd def=$(abspath $<) -rd out=$(abspath $@) -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(CHECK_LEFS))" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(PNR_DIR)/logs/gds_merge.log 2>&1 || { tail -5 $(PNR_DIR)/logs/gds_merge.log; exit 1; }
	@tail -2 $(PNR_DIR)/logs/gds_merge.log

$(PNR_DIR)/reports/6_final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	@mkdir -p $(PNR_DIR)/reports
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIDTH=1200 openroad -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture_final.log 2>&1

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEW_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES       := func shift
VIEW_SDC         := $(LAYOUT_SDC)
VIEW_RC_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RC_tt_025C_1v80 := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RC_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# view_session STEP,FOLDER,LOG,VARIABLES: one session of flow/views.tcl
define view_session
	@mkdir -p $(2)/logs
	@echo "views: $(3)"
	@$(FLOW_ENV) $(LATE_ENV) VIEW_TOP=$(TOP) VIEW_STEP=$(1) VIEW_DIR=$(abspath $(2)) $(4) \
	  $(PNR_RUN) -log $(2)/logs/$(3).log flow/views.tcl > /dev/null 2>&1 \
	  || { grep -E '^(Error|\[ERROR|FAIL)' $(2)/logs/$(3).log; echo "views: $(3) failed, see $(2)/logs/$(3).log"; exit 1; }
	@grep -E '^(FAIL|views:) ' $(2)/logs/$(3).log || true
endef

# handoff_views TARGET,DATABASE,NETLIST,GDS,FOLDER,SPI_OUTPUT_NS,SPI_INPUT_NS[,SDC]
# The views of one revision, built and checked under the phony TARGET.
# Parasitics are extracted as the flow extracts them, with the cut
# resistances of the settings and the kit's rules for each corner.
define handoff_views
$(5)/$(TOP)_%.spef: $(2) flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(5)/logs
	@echo "views: extract $$*"
	@$(FLOW_ENV) PNR_DIR=$(abspath $(dir $(2))) EXTRACT_STAGE=$(basename $(notdir $(2))) \
	  EXTRACT_CORNER=$$* EXTRACT_RULES=$$(VIEW_RC_$$*) EXTRACT_SPEF=$$(abspath $$@) \
	  $(PNR_RUN) -log $(5)/logs/extract_$$*.log flow/extract.tcl > /dev/null 2>&1 \
	  || { tail -5 $(5)/logs/extract_$$*.log; exit 1; }

$(5)/$(TOP)_%.lib $(5)/work/clock_to_output_%.tsv: $(5)/$(TOP)_%.spef $(2) $(or $(8),$(VIEW_SDC)) \
    flow/views.tcl $(LATE_COMMON)
	$$(call view_session,liberty,$(5),liberty_$$*,VIEW_CORNER=$$* VIEW_DB=$(abspath $(2)) \
	  VIEW_SPEF=$$(abspath $$<) VIEW_SDC=$(abspath $(or $(8),$(VIEW_SDC))) \
	  SPI_OUTPUT_BUDGET_NS=$(6) SPI_INPUT_BUDGET_NS=$(7))

# The func constraints of the 78.125 MHz grade, beside those of the
# layout's 100 MHz grade
$(5)/$(TOP)_func_78.sdc: $(foreach c,$(VIEW_CORNERS),$(5)/$(TOP)_$(c).spef) $(2) $(or $(8),$(VIEW_SDC)) \
    flow/views.tcl $(LATE_COMMON)
	$$(call view_session,constraints,$(5),constraints_func_78,VIEW_MODE=func VIEW_NAME=func_78 \
	  CORE_PERIOD_NS=12.8 VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_SPEFS="$(foreach c,$(VIEW_CORNERS),$(abspath $(5)/$(TOP)_$(c).spef))" VIEW_DB=$(abspath $(2)) \
	  VIEW_SDC=$(abspath $(or $(8),$(VIEW_SDC))) SPI_OUTPUT_BUDGET_NS=$(6) SPI_INPUT_BUDGET_NS=$(7))

$(5)/$(TOP)_%.sdc: $(foreach c,$(VIEW_CORNERS),$(5)/$(TOP)_$(c).spef) $(2) $(or $(8),$(VIEW_SDC)) \
    flow/views.tcl $(LATE_COMMON)
	$$(call view_session,constraints,$(5),constraints_$$*,VIEW_MODE=$$* VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_SPEFS="$(foreach c,$(VIEW_CORNERS),$(abspath $(5)/$(TOP)_$(c).spef))" VIEW_DB=$(abspath $(2)) \
	  VIEW_SDC=$(abspath $(or $(8),$(VIEW_SDC))) SPI_OUTPUT_BUDGET_NS=$(6) SPI_INPUT_BUDGET_NS=$(7))

$(5)/$(TOP).lef: $(2) flow/views.tcl
	$$(call view_session,abstract,$(5),abstract,VIEW_DB=$(abspath $(2)))

$(5)/$(TOP).gds: $(4)
	@mkdir -p $(5)
	cp $$< $$@

$(5)/$(TOP).v: $(3)
	@mkdir -p $(5)
	cp $$< $$@

$(5)/logs/views.ok: $(foreach c,$(VIEW_CORNERS),$(5)/$(TOP)_$(c).lib $(5)/$(TOP)_$(c).spef) \
                    $(foreach m,$(VIEW_MODES),$(5)/$(TOP)_$(m).sdc) $(5)/$(TOP)_func_78.sdc \
                    $(5)/$(TOP).lef $(5)/$(TOP).gds $(5)/$(TOP).v
	$$(call view_session,check_model,$(5),check_model,VIEW_LEF=$(abspath $(5)/$(TOP).lef) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBS="$(foreach c,$(VIEW_CORNERS),$(abspath $(5)/$(TOP)_$(c).lib))" \
	  VIEW_ARC_FILES="$(foreach c,$(VIEW_CORNERS),$(abspath $(5)/work/clock_to_output_$(c).tsv))")
	$$(call view_session,check_netlist,$(5),check_netlist_func,VIEW_MODE=func \
	  VIEW_SDC=$(abspath $(5)/$(TOP)_func.sdc) $(call view_netlist_variables,$(5)))
	$$(call view_session,check_netlist,$(5),check_netlist_shift,VIEW_MODE=shift \
	  VIEW_SDC=$(abspath $(5)/$(TOP)_shift.sdc) $(call view_netlist_variables,$(5)))
	$$(call view_session,check_netlist,$(5),check_netlist_func_78,VIEW_MODE=func CORE_PERIOD_NS=12.8 \
	  VIEW_SDC=$(abspath $(5)/$(TOP)_func_78.sdc) $(call view_netlist_variables,$(5)))
	@touch $$@

.PHONY: $(1)
$(1): $(5)/logs/views.ok
endef

# view_netlist_variables FOLDER: the hand-off netlist and its parasitics
view_netlist_variables = VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_NETLIST=$(abspath $(1)/$(TOP).v) \
  VIEW_SPEFS="$(foreach c,$(VIEW_CORNERS),$(abspath $(1)/$(TOP)_$(c).spef))"

# The base revision's views; eco/eco.mk calls handoff_views for its own
$(eval $(call handoff_views,views,$(PNR_DIR)/6_final.odb,$(FINAL_NETLIST),$(FINAL_GDS),$(HANDOFF_DIR),5.1,5.1))

# ----------------------------------------------------------------------
# Bad inputs of the view checks
# ----------------------------------------------------------------------

VIEW_CASES    := tests/cases
VIEW_CASE_DIR := $(BUILD)/checks/cases/views

# view_case CHECK,LOG,CASES: the log must hold a FAIL line for each line
# that the case files name in their headers
define view_case
	@lines=$$(sed -n 's|^[#/ ]*Must fail the $(1) check on: ||p' $(3)); \
	if [ -z "$$lines" ]; then echo "no failure of the $(1) check is named in $(3)"; exit 1; fi; \
	echo "$$lines" | while read -r line; do \
	  grep -q "^FAIL .*$$line" $(2) || { echo "the $(1) check does not fail on '$$line'"; exit 1; }; \
	  echo "the $(1) check fails on '$$line', as it must"; \
	done
endef

# The model check reads the case files alone. The netlist check is given
# the base revision's views with one bad file.
views-check-cases: $(HANDOFF_DIR)/logs/views.ok
	@rm -rf $(VIEW_CASE_DIR)
	@mkdir -p $(VIEW_CASE_DIR)
	@if $(FLOW_ENV) $(LATE_ENV) VIEW_TOP=$(TOP) VIEW_STEP=check_model VIEW_DIR=$(abspath $(VIEW_CASE_DIR)) \
	    VIEW_LEF=$(abspath $(VIEW_CASES)/views_probe.lef) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    VIEW_LIBS="$(abspath $(addprefix $(VIEW_CASES)/,views_ss.lib views_tt.lib views_bad_ff.lib))" \
	    VIEW_ARC_FILES=$(abspath $(VIEW_CASES)/views_clock_to_output.tsv) \
	    $(PNR_RUN) -log $(VIEW_CASE_DIR)/check_model.log flow/views.tcl > /dev/null 2>&1; then \
	  echo "the bad timing views pass the view check"; exit 1; fi
	$(call view_case,view,$(VIEW_CASE_DIR)/check_model.log,$(VIEW_CASES)/views_probe.lef $(VIEW_CASES)/views_bad_ff.lib)
	@if $(FLOW_ENV) $(LATE_ENV) VIEW_TOP=$(TOP) VIEW_STEP=check_netlist VIEW_DIR=$(abspath $(VIEW_CASE_DIR)) \
	    VIEW_MODE=func VIEW_SDC=$(abspath $(HANDOFF_DIR)/$(TOP)_func.sdc) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    VIEW_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) \
	    VIEW_SPEFS="$(foreach c,$(VIEW_CORNERS),$(abspath $(VIEW_CASES)/views_no_parasitics.spef))" \
	    $(PNR_RUN) -log $(VIEW_CASE_DIR)/check_netlist.log flow/views.tcl > /dev/null 2>&1; then \
	  echo "the netlist without parasitics passes the view check"; exit 1; fi
	$(call view_case,view,$(VIEW_CASE_DIR)/check_netlist.log,$(VIEW_CASES)/views_no_parasitics.spef)

.PHONY: cts route final gds views views-check-cases signoff clock-check

cts: $(PNR_DIR)/4_3_shift_repair.odb

route: $(PNR_DIR)/$(LAST_REPAIR).odb

final: $(PNR_DIR)/6_final.def $(PNR_DIR)/reports/6_final.rpt $(PNR_DIR)/reports/6_final.png

gds: $(FINAL_GDS)

clock-check: $(PNR_DIR)/reports/6_final_clocks.rpt

# The whole build of both dies from a clean checkout (the 50-channel die
# with its ECO revision, and the 64-channel die), the project's own checks
# on each, then the sign-off command on the six configurations, two side
# by side, each on SIGNOFF_CORES cores with its output in a log of its own.
# The dies build side by side, and so do their own checks. The runs go in
# two lanes side by side, each lane one run after another, so that the two
# 64-channel runs never overlap: a 64-channel run peaks above 20 GB (about
# 10 GB in the sign-off command itself and 5 GB in its DRC), and two of
# them side by side ran out of the machine's 47 GB in run signoff_13's
# release run. Four runs at once ran out as well, and so did three (two
# 64-channel runs and a 50-channel one on four cores each).
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS    ?=
SIGNOFF_CORES    ?= 6
SIGNOFF_LANE_A  := $(TOP)_64 $(TOP)_64_100 $(TOP)_100_eco
SIGNOFF_LANE_B  := $(TOP) $(TOP)_100 $(TOP)_eco
SIGNOFF_CONFIGS := $(SIGNOFF_LANE_A) $(SIGNOFF_LANE_B)
SIGNOFF_LOGS    := $(BUILD_ROOT)/signoff_logs

# The derivative's own checks, at 64 channels where they depend on the
# count, with the final netlist's equivalence and its bad case, which run at
# 64 channels only (tools/README.rst, section 5)
DIE64_CHECKS    := clock-check check-floorplan-routed views-check-cases equiv-synth equiv-flow equiv-final \
                   equiv-final-case bench-cases own-checks test-mode ring-reset room-hold gates

signoff_args = $(if $(findstring _eco,$(1)),-D build=$(BUILD) -D base=$(ECO_BASE_DIR))

.PHONY: signoff signoff-build-50 signoff-build-64 signoff-checks-50 signoff-checks-64 signoff-configs \
        signoff-lane-a signoff-lane-b \
        $(addprefix signoff-config-,$(SIGNOFF_CONFIGS))

signoff:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(HANDOFF_DIR) $(ECO_DIR) $(GRADES_DIR) $(SIGNOFF_LOGS) $(BUILD_ROOT)/die64
	$(MAKE) -j 2 signoff-build-50 signoff-build-64
	status=0; \
	$(MAKE) -j 2 -k signoff-checks-50 signoff-checks-64 || status=1; \
	$(MAKE) signoff-configs || status=1; \
	exit $$status

signoff-build-50:
	$(MAKE) synth grades
	$(MAKE) final gds views
	$(MAKE) eco eco-gds eco-views

signoff-build-64:
	$(MAKE) DIE=64 synth final gds views

signoff-checks-50:
	status=0; \
	$(MAKE) -k clock-check || status=1; \
	$(MAKE) check-floorplan-routed || status=1; \
	$(MAKE) views-check-cases || status=1; \
	$(MAKE) equiv-synth || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) -k eco-checks eco-checks-cases || status=1; \
	exit $$status

signoff-checks-64:
	$(MAKE) -k DIE=64 $(DIE64_CHECKS)

# Each run's log is printed whole once the run ends; a lane goes on after
# a failing run
signoff-configs: $(GRADE_JSONS)
	$(MAKE) -k -j 2 --output-sync=target signoff-lane-a signoff-lane-b

signoff-lane-a:
	$(MAKE) -k $(addprefix signoff-config-,$(SIGNOFF_LANE_A))

signoff-lane-b:
	$(MAKE) -k $(addprefix signoff-config-,$(SIGNOFF_LANE_B))

$(addprefix signoff-config-,$(SIGNOFF_CONFIGS)): signoff-config-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "== signoff run signoff/$*.toml $(SIGNOFF_FLAGS)"
	@start=$$(date +%s); log=$(SIGNOFF_LOGS)/$*.log; \
	signoff run -j $(SIGNOFF_CORES) signoff/$*.toml $(call signoff_args,$*) $(SIGNOFF_FLAGS) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	echo "== signoff/$*.toml took $$(( ($$(date +%s) - start) / 60 )) min, exit $$status, log $$log"; \
	exit $$status

# ----------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the Ajman-AGG block
# ----------------------------------------------------------------------

SHELL   := /bin/bash
TOP     := ajman_agg

# The die: 50 channels (releases 1.0 to 1.2) or the 64-channel derivative,
# which builds in a folder of its own. The channel count reaches the RTL
# as a define, since the RTL's default stays 50.
DIE        ?= 50
BUILD_ROOT := build
ifeq ($(DIE),50)
BUILD       := $(BUILD_ROOT)
DIE_DEFINES :=
else ifeq ($(DIE),64)
BUILD       := $(BUILD_ROOT)/die64
DIE_DEFINES := AGG_CHANNELS=64
else
$(error DIE is 50 or 64, not $(DIE))
endif
DIE_SIM_FLAGS := $(addprefix -D,$(DIE_DEFINES))
export DIE

.PHONY: all help
all: synth place

help:
	@echo "targets: synth place ci-flow equiv-flow cts route final gds views clock-check own-checks bench model formal formal-cases room-hold room-hold-cases gates gates-cases test-mode test-mode-cases ring-reset ring-reset-cases grades signoff"

# The layout is closed at the 100 MHz grade. The 78.125 MHz grade signs the
# same netlist and layout, with its own period in its sign-off configuration.
CORE_PERIOD_NS ?= 10.0
export CORE_PERIOD_NS

# kit and flow roots, unless the environment gives them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# tool commands and synthesis
include tools/tools.mk

# design descriptions of the 100 MHz grade and of the derivative die at
# both grades, which differ from design.json only in the core clock period
# and the channel define
GRADES_DIR   := $(BUILD_ROOT)/grades
GRADE_JSONS  := $(GRADES_DIR)/design_100.json $(GRADES_DIR)/design_64.json $(GRADES_DIR)/design_64_100.json

.PHONY: grades
grades: $(GRADE_JSONS)

$(GRADES_DIR)/design_100.json: $(DESIGN_JSON) scripts/grade_design.py
	@mkdir -p $(GRADES_DIR)
	$(PYTHON) scripts/grade_design.py --design $(DESIGN_JSON) --period-ns 10.0 --out $@

$(GRADES_DIR)/design_64.json: $(DESIGN_JSON) scripts/grade_design.py
	@mkdir -p $(GRADES_DIR)
	$(PYTHON) scripts/grade_design.py --design $(DESIGN_JSON) --define AGG_CHANNELS=64 --out $@

$(GRADES_DIR)/design_64_100.json: $(DESIGN_JSON) scripts/grade_design.py
	@mkdir -p $(GRADES_DIR)
	$(PYTHON) scripts/grade_design.py --design $(DESIGN_JSON) --period-ns 10.0 --define AGG_CHANNELS=64 --out $@

# layout stages
-include flow/flow.mk

# protocol models, outside CI
-include model/model.mk

# the project's own sign-off scripts
-include scripts/checks.mk

# formal proofs, outside CI
-include tests/formal/formal.mk

# room flag age at every arbiter selection
-include tests/room_hold/room_hold.mk

# clock gates of the SRAM ports and the credit table
-include tests/gates/gates.mk

# core reset from its pin in test mode
-include tests/test_mode/test_mode.mk

# ring register read across a core reset
-include tests/ring_reset/ring_reset.mk

# ECO revision: SPI-4.2 pins on the north edge
-include eco/eco.mk

# ----------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the Ajman-AGG block
# ----------------------------------------------------------------------

SHELL   := /bin/bash
TOP     := ajman_agg
BUILD   := build

.PHONY: all help
all: synth place

help:
	@echo "targets: synth place ci-flow equiv-flow cts route final gds views clock-check own-checks bench model formal formal-cases room-hold room-hold-cases gates gates-cases signoff"

# kit and flow roots, unless the environment gives them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# tool commands and synthesis
include tools/tools.mk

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

# ECO revision: SPI-4.2 pins on the north edge
-include eco/eco.mk

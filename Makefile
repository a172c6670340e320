# --------------------------------------------------------------------------
# Makefile
# Build, test and layout of the tracker
# --------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3

# The flow's installation, which holds the kit's platform files, and the
# Python that has the layout viewer's module; the machine's environment
# normally sets both
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

.PHONY: all
all: test

# ==========================================================================
# Sources
# ==========================================================================

RTL_FILES    := rtl/ctt_pkg.sv $(filter-out rtl/ctt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

# ==========================================================================
# Fragments
# ==========================================================================

include tools/tools.mk
include tools/pnr.mk
-include tools/pnr_back.mk
-include tools/pnr_top_back.mk
-include tools/own_checks.mk
-include tools/sim.mk
-include mk/bench.mk
-include mk/model.mk
-include mk/pnr.mk
-include mk/checks.mk
-include mk/own_checks.mk
-include tools/handoff.mk
-include mk/pins.mk
-include mk/repeat.mk
-include mk/mutants.mk
-include mk/spare_reach.mk

# Sunward-MRU build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

ROOT := $(CURDIR)
SYNTH_ROOT := $(ROOT)
EQ_ROOT    := $(ROOT)
PNR_ROOT   := $(ROOT)

SIGNOFF_CONFIG = signoff/sunward_mru.toml
SIGNOFF_OUT    = build/signoff

.PHONY: all ci function early signoff clean

all: place

# The layout starts from the synthesized netlist.
pnr_import: synth

# TOOL INCLUDES
include tb/bench.mk
include tools/tools.mk
include scripts/check_floorplan.mk
include scripts/checks.mk
include model/murphi/model.mk

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
ci: function place check_floorplan check_floorplan_bad early
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_RESULTS)/3_place.v SCAN=1

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*

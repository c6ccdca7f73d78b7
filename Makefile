# Sunward-MRU build and checks

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

ROOT := $(CURDIR)
SYNTH_ROOT := $(ROOT)
EQ_ROOT    := $(ROOT)
PNR_ROOT   := $(ROOT)

SIGNOFF_CONFIG = signoff/sunward_mru.toml
SIGNOFF_OUT    = build/signoff

.PHONY: all layout power_sources ci function early signoff clean

all: place

# The layout starts from the synthesized netlist.
pnr_import: synth

# TOOL INCLUDES
include tb/bench.mk
include tools/tools.mk
include scripts/check_floorplan.mk
include scripts/checks.mk
include scripts/views.mk
include model/murphi/model.mk
include eco/eco.mk

# LAYOUT
# The whole layout to GDS with its hand-off views, its picture and the supply
# feed points for the drop analysis.
layout: finish views picture_final power_sources

power_sources: finish
	python3 scripts/power_sources.py --def $(PNR_RESULTS)/6_final.def --out signoff/sunward_mru.power.toml

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# The layout checks run on the clock-tree stage here, with parasitics
# estimated from placement. The crossings are judged at SS alone: hold at FF
# is repaired again after global route, and on release-1.0 a div4 to core
# crossing read -1.7 ps at FF on the tree's estimate and +54.4 ps routed.
# make signoff judges both corners on the routed layout.
ci: function eco_ci place check_floorplan check_floorplan_bad early four_state ingress_full_proof ingress_full_proof_bad
	$(MAKE) --no-print-directory equivalence NETLIST=$(PNR_RESULTS)/3_place.v SCAN=1
	$(MAKE) --no-print-directory cts_views
	$(MAKE) --no-print-directory scan_flush scan_flush_bad reset_state_netlist crossing_report_slow \
	  crossing_report_bad clock_tree_report clock_tree_report_bad CHECK_STAGE=4_cts

# FULL SIGN-OFF
# Both releases are built and judged from this checkout. Release 1.0 is the
# routed layout with its own configuration. Release 1.1 is the functional
# ECO on that layout (eco/), judged by its own configuration, whose own
# checks run in the patched copy on the ECO's layout. The target fails if
# anything fails, and the runs' figures go to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff_1_0 || status=1; \
	$(MAKE) --no-print-directory signoff_1_1 || status=1; \
	exit $$status

# The project's own checks run on the routed layout with the sign-off's
# parasitics, whatever the verdict, and the hand-off views are checked
# against the run's figures. The touched paths' slack is reported in both
# releases, for the run records to compare.
signoff_1_0: layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory four_state layout_checks touched_paths touched_paths_bad CHECK_STAGE=6_final \
	  CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/full/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(SIGNOFF_OUT)/full/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory views_check views_check_bad VIEWS_RUN=full || status=1; \
	exit $$status

# RELEASE 1.1
ECO_CONFIG     = signoff/sunward_mru_eco.toml
ECO_COPY_MAKE  = $(MAKE) --no-print-directory -C $(ECO_SOURCE) PNR_WORK=$(PNR_WORK) PNR_VARIANT=$(ECO_VARIANT)
ECO_SIGNOFF    = $(ECO_DIR)/run/signoff/full

.PHONY: signoff_1_0 signoff_1_1 layout_1_1 eco_ci eco_function

# The ECO's layout, its exceptions for the frozen check, and its hand-off
# views, made in the copy from the ECO's layout and compared with release
# 1.0's.
layout_1_1: eco_layout
	python3 eco/frozen_except.py $(ECO_REPORTS)/5_3_eco_functional.txt signoff/sunward_mru_eco.frozen.toml
	$(ECO_COPY_MAKE) -o finish views
	$(MAKE) --no-print-directory views_compare

signoff_1_1: layout_1_1
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	$(ECO_COPY_MAKE) -o finish four_state layout_checks touched_paths touched_paths_bad CHECK_STAGE=6_final \
	  CHECK_SPEF_SLOW=$(ROOT)/$(ECO_SIGNOFF)/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(ROOT)/$(ECO_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(ECO_COPY_MAKE) views_check views_check_bad VIEWS_RUN=full || status=1; \
	exit $$status

# CI judges the ECO's lock, design and bench on the patched copy.
eco_ci: eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_ci

# The ECO's function checks on the patched copy.
eco_function: eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

clean:
	rm -rf build/*

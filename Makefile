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
include eco/d256.mk
include eco/d256_proofs.mk
include eco/mutant_proofs.mk

# LAYOUT
# The whole layout to GDS with its hand-off views, its picture and the supply
# feed points for the drop analysis.
layout: finish views picture_final power_sources

power_sources: finish
	python3 scripts/power_sources.py --def $(PNR_RESULTS)/6_final.def --out signoff/sunward_mru.power.toml

# FUNCTION
# The lock, design, bench, coverage and mutants of the newest release, on its
# patched copy.
FUNCTION_JOBS ?= 4

function: d256_source
	signoff run $(D256_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# The patched copies are made first, so that the three parts, which run side
# by side, only read them: the newest release's function checks, its own runs
# and proofs, and its layout to the clock tree. The 1.x line is not signed
# off, so none of its checks run here. In the layout part the constraint check on the placed
# design runs beside the clock tree, and the layout checks, each a session of
# its own, run side by side on the clock-tree stage, with parasitics estimated
# from placement. The crossings are judged at SS alone: hold at FF is
# repaired again after global route, and on release-1.0 a div4 to core
# crossing read -1.7 ps at FF on the tree's estimate and +54.4 ps routed.
# make signoff judges both corners on the routed layout.
.PHONY: ci_sources ci_function ci_release ci_layout ci_layout_early ci_layout_tree

ci: ci_sources
	$(MAKE) --no-print-directory -j 3 ci_function ci_release ci_layout

ci_sources:
	$(MAKE) --no-print-directory -j1 d256_source d256_reset_entry_source

ci_function:
	$(MAKE) --no-print-directory -j1 function
	$(MAKE) --no-print-directory -j1 model MODEL_SOURCES=$(MODEL_DIR)/pipeline_2_0.m \
	  MODEL_BAD_CASES=model_admission_room_two

ci_release:
	$(MAKE) --no-print-directory -j1 bench_2_0_1 bench_2_0_1_bad
	$(MAKE) --no-print-directory -j1 occupancy_proof_2_0 occupancy_proof_2_0_bad ingress_proof_2_0 \
	  ingress_proof_2_0_bad recovery_proof_2_0 recovery_proof_2_0_bad walker_live_proof walker_live_proof_bad

ci_layout:
	$(MAKE) --no-print-directory -j1 floorplan
	$(D256_COPY_MAKE) -j1 place check_floorplan_d256 check_floorplan_d256_bad
	$(MAKE) --no-print-directory -j 2 ci_layout_early ci_layout_tree

ci_layout_early:
	signoff run $(D256_CONFIG) --early $(D256_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/d256_early

ci_layout_tree:
	$(D256_COPY_MAKE) -j1 four_state
	$(D256_COPY_MAKE) -j1 equivalence NETLIST=$(D256_RESULTS)/3_place.v SCAN=1
	$(D256_COPY_MAKE) -j1 cts_views
	$(D256_COPY_MAKE) -j1 check_cell_models CHECK_STAGE=4_cts
	$(D256_COPY_MAKE) -j 5 scan_flush scan_flush_bad reset_state_netlist crossing_report_slow \
	  crossing_report_bad clock_tree_report clock_tree_report_bad CHECK_STAGE=4_cts

# FULL SIGN-OFF
# make signoff builds and judges the newest release, the full-depth derivative
# laid out afresh from synthesis (eco/d256.mk), and the runs' figures go to
# runs/signoff.csv. The 1.x line is no longer signed off (doc/releases.rst).
# Its targets below, release 1.0's routed layout, release 1.1's functional
# ECO on it and release 1.2's recovery ECO on that (eco/), are the ones that
# signed each release off at its release commit. They run outside make
# signoff and CI.
SIGNOFF_FLAGS ?= --record

# A whole sign-off of the derivative at 15 jobs ran past the machine's 47 GB,
# with up to six equivalence and simulation builds of about 7.6 GB at once.
SIGNOFF_JOBS ?= 8

signoff: signoff_2_0

# The project's own checks run on the routed layout with the sign-off's
# parasitics, whatever the verdict, and the hand-off views are checked
# against the run's figures. The touched paths' slack is reported in both
# releases, for the run records to compare.
signoff_1_0: layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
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
layout_1_1: layout eco_layout
	python3 eco/frozen_except.py $(ECO_REPORTS)/5_3_eco_functional.txt signoff/sunward_mru_eco.frozen.toml
	$(ECO_COPY_MAKE) -o finish views
	$(MAKE) --no-print-directory views_compare

signoff_1_1: layout_1_1
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) || status=1; \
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

# RELEASE 1.2
ECO12_CONFIG    = signoff/sunward_mru_eco12.toml
ECO12_COPY_MAKE = $(MAKE) --no-print-directory -C $(ECO12_SOURCE) PNR_WORK=$(PNR_WORK) PNR_VARIANT=$(ECO12_VARIANT)
ECO12_SIGNOFF   = $(ECO12_DIR)/run/signoff/full
ECO12_TOUCHED   = TOUCHED_GROUPS=$(ROOT)/eco/touched_1_2.tcl TOUCHED_BAD=touched_paths_early_mesh

.PHONY: signoff_1_2 layout_1_2 eco12_ci

# The ECO's layout, its exceptions for the frozen check, and its hand-off
# views, made in the copy and compared with release 1.1's.
layout_1_2: layout_1_1 eco12_layout
	python3 eco/frozen_except.py $(ECO12_REPORTS)/5_3_eco_recovery.txt signoff/sunward_mru_eco12.frozen.toml \
	  "$$(printf 'These cells are the removed registers, the logic that only they read or that\ntheir constant values made redundant, and the clock buffers left without\nsinks.')"
	$(ECO12_COPY_MAKE) -o finish views
	python3 eco/views_compare.py $(ECO_RUN)/views $(ECO12_RUN)/views > $(ECO12_RUN)/views_compare.txt
	@grep -v '^  ' $(ECO12_RUN)/views_compare.txt

# The touched paths of release 1.2 are reported on release 1.1's layout
# with its sign-off parasitics too, for the run record to compare.
signoff_1_2: layout_1_2
	status=0; \
	signoff run $(ECO12_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO12_SIGNOFF) || status=1; \
	$(ECO12_COPY_MAKE) -o finish four_state layout_checks touched_paths touched_paths_bad $(ECO12_TOUCHED) \
	  CHECK_STAGE=6_final CHECK_SPEF_SLOW=$(ROOT)/$(ECO12_SIGNOFF)/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(ROOT)/$(ECO12_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(ECO_COPY_MAKE) -o finish touched_paths $(ECO12_TOUCHED) TOUCHED_TAG=_1_2 CHECK_STAGE=6_final \
	  CHECK_SPEF_SLOW=$(ROOT)/$(ECO_SIGNOFF)/parasitics/SS.spef \
	  CHECK_SPEF_FAST=$(ROOT)/$(ECO_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(ECO12_COPY_MAKE) views_check views_check_bad VIEWS_RUN=full || status=1; \
	exit $$status

# CI judges the newest release's lock, design and bench on its patched copy.
eco12_ci: eco12_source
	signoff run $(ECO12_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco12_ci

clean:
	rm -rf build/*

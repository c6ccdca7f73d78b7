# RELEASE 2.0
# The full-depth derivative's flow configuration: release 1.2's, with the
# outline given rather than solved from the netlist. Each section is hashed
# into its stages' stamps, as in flow/config.mk.
export DESIGN_NAME = sunward_mru
export PLATFORM    = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR      = $(FLOW_HOME)/platforms/asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/sunward_mru.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# RVT first, so that taps, ties and fill are RVT; repair may pick the faster flavours.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS += $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
MACRO_LIBS              = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fakeram.*

export NUM_CORES = 8

# FLOORPLAN
# Release 1.2's die, taken as given: width and height in um.
export GIVEN_DIE            = 292.572 208.980
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline_given.tcl
export FOOTPRINT_TCL        = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
# Rows stop two sites short of each macro, so that the rails on M1 and M2
# keep their spacing to the macros' obstructions.
export MACRO_ROWS_HALO_X    = 0.108
export MACRO_ROWS_HALO_Y    = 0.27
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
# The constraints are read again once the tree is built, because the port
# budgets follow it, and setup and hold are repaired then at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export PROJECT_SDC           := $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# GLOBAL ROUTE
# Repair runs again on global-route parasitics, with the margins of the
# clock tree stage.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_finish.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_finish.tcl

# VIEWS
# The hand-off timing views are written one corner a session, so a typical
# corner joins the two that the layout is repaired at.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

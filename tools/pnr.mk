ifeq ($(PNR_ROOT),)
PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
PNR_WORK    ?= $(PNR_ROOT)/build/flow
PNR_VARIANT ?= base
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/sunward_mru.v
PNR_SDC     ?= $(PNR_ROOT)/constraints/flow.sdc
PNR_CONFIG_FILE ?= flow/config.mk
PNR_CONFIG   = $(PNR_ROOT)/$(PNR_CONFIG_FILE)
PNR_OUTLINE_TCL ?= flow/outline.tcl
PNR_ECO_TCL     ?= flow/eco.tcl
LAYPNR      ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

# Setup repair resizes every cell together unless it is held to the cells
# of failing paths, which the ECO on a routed layout needs.
PNR_ECO_ARGS = -few_cells

# The tree builder copies the root clock muxes out to the sinks unless told
# not to, which leaves the scan clock an unbuffered net to every copy.
PNR_CTS_ARGS = -no_gate_clones
pnr_cts_buffers = $$(sed -n 's/^export CTS_BUF_LIST *= *//p' $(PNR_CONFIG))

PNR_SDC_FILES = $(dir $(PNR_SDC))*.sdc

PNR_RESULTS = $(PNR_WORK)/results/asap7/sunward_mru/$(PNR_VARIANT)
PNR_REPORTS = $(PNR_WORK)/reports/asap7/sunward_mru/$(PNR_VARIANT)
PNR_LOGS    = $(PNR_WORK)/logs/asap7/sunward_mru/$(PNR_VARIANT)
PNR_STAMPS  = $(PNR_WORK)/stamps/$(PNR_VARIANT)

PNR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC)

# STAMPS
# A stage's stamp holds a hash of the content of all it reads, its part of
# the configuration and the stamp before it, so file dates never count and
# a stage reruns only when something it reads has changed. A section of the
# configuration runs from its capital heading to the next blank line.
pnr_section = sed -n '/^\# $(1)$$/,/^$$/p' $(PNR_CONFIG)
pnr_common  = { sed -n '1,/^\# FLOORPLAN$$/p' $(PNR_CONFIG); $(call pnr_section,ROUTING); }

# $(1) stage, $(2) stamp before it, $(3) command that prints the inputs,
# $(4) result that must exist, $(5) commands that run the stage.
define pnr_stage
	@mkdir -p $(PNR_STAMPS)
	@key=$$( { cat $(PNR_STAMPS)/$(2) 2>/dev/null; $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(PNR_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(PNR_STAMPS)/$(1) && { $(5); } && echo "$$key" > $(PNR_STAMPS)/$(1); \
	fi
endef

.PHONY: pnr_import floorplan place cts grt route eco finish views_models picture picture_final cts_views

# STAGES

# The constraints source their neighbours from their own folder, so the
# flow's copy only points at them.
pnr_import:
	$(call pnr_stage,import,,cat $(PNR_NETLIST) $(dir $(PNR_SDC))*.sdc && $(pnr_common),\
	  $(PNR_RESULTS)/1_synth.odb,\
	  mkdir -p $(PNR_RESULTS) && cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v && \
	  echo "source $(PNR_SDC)" > $(PNR_RESULTS)/1_2_yosys.sdc && $(PNR_ORFS) do-1_synth)

floorplan: pnr_import
	$(call pnr_stage,floorplan,import,\
	  $(pnr_common) && $(call pnr_section,FLOORPLAN) && \
	  cat $(PNR_ROOT)/$(PNR_OUTLINE_TCL) $(PNR_ROOT)/flow/footprint.tcl $(PNR_ROOT)/flow/macros.tcl \
	      $(PNR_ROOT)/flow/scan_swap.tcl $(PNR_ROOT)/flow/pdn.tcl $(PNR_ROOT)/flow/write_def.tcl,\
	  $(PNR_RESULTS)/2_floorplan.def,\
	  $(PNR_ORFS) do-floorplan && \
	  ODB_FILE=$(PNR_RESULTS)/2_floorplan.odb DEF_FILE=$(PNR_RESULTS)/2_floorplan.def \
	    $(LAYPNR) -exit $(PNR_ROOT)/flow/write_def.tcl > $(PNR_LOGS)/2_5_write_def.log)

place: floorplan
	$(call pnr_stage,place,floorplan,\
	  $(pnr_common) && $(call pnr_section,PLACEMENT) && \
	  cat $(PNR_ROOT)/flow/scan_stitch.tcl $(PNR_ROOT)/flow/place_report.tcl,\
	  $(PNR_RESULTS)/3_place.v,\
	  $(PNR_ORFS) do-place)

cts: place
	$(call pnr_stage,cts,place,\
	  $(pnr_common) && $(call pnr_section,CLOCK TREE) && cat $(PNR_SDC_FILES) && echo "$(PNR_CTS_ARGS)" && \
	  cat $(PNR_ROOT)/flow/cts_prepare.tcl $(PNR_ROOT)/flow/cts_finish.tcl,\
	  $(PNR_RESULTS)/4_cts.odb,\
	  $(PNR_ORFS) do-cts \
	    CTS_ARGS="-sink_clustering_enable -repair_clock_nets -buf_list {$(pnr_cts_buffers)} $(PNR_CTS_ARGS)")

grt: cts
	$(call pnr_stage,grt,cts,\
	  $(pnr_common) && $(call pnr_section,GLOBAL ROUTE) && \
	  cat $(PNR_ROOT)/flow/grt_finish.tcl $(PNR_ROOT)/flow/stage_report.tcl,\
	  $(PNR_RESULTS)/5_1_grt.odb,\
	  $(PNR_ORFS) do-5_1_grt)

# The router's fillers are placed here, so the routed database is
# 5_3_fillcell.odb; the ECO stage writes 5_route.odb from it.
route: grt
	$(call pnr_stage,route,grt,\
	  $(pnr_common) && $(call pnr_section,DETAILED ROUTE),\
	  $(PNR_RESULTS)/5_3_fillcell.odb,\
	  $(PNR_ORFS) do-5_2_route do-5_3_fillcell)

# The ECO runs on the routed database in a session of its own and writes
# 5_route.odb, which the finish stage reads.
eco: route
	$(call pnr_stage,eco,route,\
	  $(pnr_common) && echo "$(PNR_ECO_ARGS)" && cat $(PNR_ROOT)/$(PNR_ECO_TCL) $(PNR_ROOT)/flow/stage_report.tcl,\
	  $(PNR_RESULTS)/5_route.odb,\
	  rm -f $(PNR_RESULTS)/5_route.odb && \
	  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/$(PNR_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_REPAIR_ARGS="$(PNR_ECO_ARGS)" && \
	  test -f $(PNR_RESULTS)/5_route.odb)

finish: eco
	$(call pnr_stage,finish,eco,\
	  $(pnr_common) && $(call pnr_section,FINISH) && \
	  cat $(PNR_ROOT)/flow/final_rc.tcl $(PNR_ROOT)/flow/final_finish.tcl,\
	  $(PNR_RESULTS)/6_final.gds,\
	  rm -f $(PNR_RESULTS)/6_final.gds && \
	  $(PNR_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# HAND-OFF VIEWS
# The timing model of each mode at each corner, each in a session with that
# one corner loaded, and the abstract. The rest of the views is made by
# scripts/views.mk, in build/views.
PNR_VIEWS = $(PNR_ROOT)/build/views

PNR_VIEWS_RUN = for pair in SS:slow TT:typical FF:fast; do \
    corner=$$(echo $$pair | cut -d: -f1); \
    for mode in func shift; do \
      $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
        CORNERS=$$(echo $$pair | cut -d: -f2) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_DIR=$(PNR_VIEWS) \
        > /dev/null && \
      test -s $(PNR_VIEWS)/sunward_mru.$$mode.$$corner.lib || exit 1; \
    done; \
  done && test -s $(PNR_VIEWS)/sunward_mru.lef

views_models: views_sdc
	$(call pnr_stage,views_models,views_sdc,$(call pnr_section,VIEWS) && cat $(PNR_ROOT)/flow/views.tcl,\
	  $(PNR_VIEWS)/sunward_mru.shift.FF.lib,$(PNR_VIEWS_RUN))

# The own checks read the trial tree as DEF and Verilog.
cts_views: cts
	$(call pnr_stage,cts_views,cts,cat $(PNR_ROOT)/scripts/write_views.tcl,$(PNR_RESULTS)/4_cts.v,\
	  ODB_FILE=$(PNR_RESULTS)/4_cts.odb DEF_FILE=$(PNR_RESULTS)/4_cts.def VERILOG_FILE=$(PNR_RESULTS)/4_cts.v \
	    $(LAYPNR) -exit $(PNR_ROOT)/scripts/write_views.tcl > $(PNR_LOGS)/4_views.log)

picture: place
	$(call pnr_stage,picture,place,cat $(PNR_ROOT)/flow/picture.tcl,$(PNR_REPORTS)/place.png,\
	  DEF_FILE=$(PNR_RESULTS)/3_place.def IMAGE_FILE=$(PNR_REPORTS)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(PNR_ROOT)/flow/picture.tcl > $(PNR_LOGS)/picture.log)

picture_final: finish
	$(call pnr_stage,picture_final,finish,cat $(PNR_ROOT)/flow/picture.tcl,$(PNR_REPORTS)/final.png,\
	  DEF_FILE=$(PNR_RESULTS)/6_final.def IMAGE_FILE=$(PNR_REPORTS)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(PNR_ROOT)/flow/picture.tcl > $(PNR_LOGS)/picture_final.log)

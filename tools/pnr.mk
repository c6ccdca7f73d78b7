ifeq ($(PNR_ROOT),)
PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
PNR_WORK    ?= $(PNR_ROOT)/build/flow
PNR_VARIANT ?= base
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/sunward_mru.v
PNR_SDC     ?= $(PNR_ROOT)/constraints/func.sdc
PNR_CONFIG   = $(PNR_ROOT)/flow/config.mk
LAYPNR      ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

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

.PHONY: pnr_import floorplan place cts_trial cts_views picture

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
	  cat $(PNR_ROOT)/flow/outline.tcl $(PNR_ROOT)/flow/footprint.tcl $(PNR_ROOT)/flow/macros.tcl \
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

cts_trial: place
	$(call pnr_stage,cts_trial,place,\
	  $(pnr_common) && $(call pnr_section,CLOCK TREE) && \
	  cat $(PNR_ROOT)/flow/cts_trial.tcl $(PNR_ROOT)/flow/cts_finish.tcl,\
	  $(PNR_RESULTS)/4_cts.odb,\
	  $(PNR_ORFS) do-cts)

# The own checks read the trial tree as DEF and Verilog.
cts_views: cts_trial
	$(call pnr_stage,cts_views,cts_trial,cat $(PNR_ROOT)/scripts/write_views.tcl,$(PNR_RESULTS)/4_cts.v,\
	  ODB_FILE=$(PNR_RESULTS)/4_cts.odb DEF_FILE=$(PNR_RESULTS)/4_cts.def VERILOG_FILE=$(PNR_RESULTS)/4_cts.v \
	    $(LAYPNR) -exit $(PNR_ROOT)/scripts/write_views.tcl > $(PNR_LOGS)/4_views.log)

picture: place
	$(call pnr_stage,picture,place,cat $(PNR_ROOT)/flow/picture.tcl,$(PNR_REPORTS)/place.png,\
	  DEF_FILE=$(PNR_RESULTS)/3_place.def IMAGE_FILE=$(PNR_REPORTS)/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(PNR_ROOT)/flow/picture.tcl > $(PNR_LOGS)/picture.log)

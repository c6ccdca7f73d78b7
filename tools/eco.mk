# RELEASE 1.1 ECO STAGES
# The patched copy is synthesized by its own make, into build/eco/run. The
# ECO works on the release 1.0 layout in the flow variant eco, beside base.
# Its stages are stamped like the layout's, and the last one is stamped as
# the variant's finish, so that the views and checks can run on it.
ECO_VARIANT = eco
ECO_ORFS    = $(PNR_ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_STAMPS  = $(PNR_WORK)/stamps/$(ECO_VARIANT)
ECO_RESULTS = $(PNR_WORK)/results/asap7/sunward_mru/$(ECO_VARIANT)
ECO_LOGS    = $(PNR_WORK)/logs/asap7/sunward_mru/$(ECO_VARIANT)
ECO_REPORTS = $(PNR_WORK)/reports/asap7/sunward_mru/$(ECO_VARIANT)

.PHONY: eco_synth eco_functional eco_repair eco_finish eco_layout

eco_synth: eco_source
	@$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth

# A stage of the variant eco: $(1) stamp, $(2) stamp before it, $(3) inputs,
# $(4) result, $(5) commands.
eco_stage = $(call pnr_stage,$(1),$(2),$(3),$(4),$(5))

eco_functional: finish eco_synth eco_patch
	$(MAKE) --no-print-directory eco_functional_stage PNR_VARIANT=$(ECO_VARIANT)

eco_functional_stage:
	$(call eco_stage,functional,,cat $(PNR_WORK)/stamps/base/finish $(ECO_PATCH) $(PNR_ROOT)/eco/functional_eco.tcl && $(pnr_common),\
	  $(ECO_RESULTS)/5_3_fillcell.odb,\
	  rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	  cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/5_0_release.odb && \
	  cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc && \
	  cp $(ECO_START)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_3_eco_functional \
	    ECO_PATCH=$(ECO_PATCH) > /dev/null && \
	  test -f $(ECO_RESULTS)/5_3_fillcell.odb)

# The layout's own repair stage then runs on the patched database, and
# changes nothing where timing, slew and capacitance are met.
eco_repair: eco_functional
	$(MAKE) --no-print-directory eco_repair_stage PNR_VARIANT=$(ECO_VARIANT)

eco_repair_stage:
	$(call eco_stage,eco,functional,\
	  $(pnr_common) && echo "$(PNR_ECO_ARGS)" && cat $(PNR_ROOT)/flow/eco.tcl $(PNR_ROOT)/flow/stage_report.tcl,\
	  $(ECO_RESULTS)/5_route.odb,\
	  rm -f $(ECO_RESULTS)/5_route.odb && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_REPAIR_ARGS="$(PNR_ECO_ARGS)" > /dev/null && \
	  test -f $(ECO_RESULTS)/5_route.odb)

eco_finish: eco_repair
	$(MAKE) --no-print-directory eco_finish_stage PNR_VARIANT=$(ECO_VARIANT)

eco_finish_stage:
	$(call eco_stage,finish,eco,\
	  $(pnr_common) && $(call pnr_section,FINISH) && \
	  cat $(PNR_ROOT)/flow/final_rc.tcl $(PNR_ROOT)/flow/final_finish.tcl,\
	  $(ECO_RESULTS)/6_final.gds,\
	  rm -f $(ECO_RESULTS)/6_final.gds && \
	  $(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1)

# The ECO's layout with its picture.
eco_layout: eco_finish
	$(MAKE) --no-print-directory -o finish picture_final PNR_VARIANT=$(ECO_VARIANT)

# RELEASE 1.2 ECO STAGES
# The recovery ECO works on the release 1.1 layout in the flow variant eco12.
# Its patch is derived from that layout's netlist, and its chain list from
# release 1.1's with the removed flops taken out.
ECO12_VARIANT = eco12
ECO12_ORFS    = $(PNR_ORFS) FLOW_VARIANT=$(ECO12_VARIANT)
ECO12_RESULTS = $(PNR_WORK)/results/asap7/sunward_mru/$(ECO12_VARIANT)
ECO12_LOGS    = $(PNR_WORK)/logs/asap7/sunward_mru/$(ECO12_VARIANT)
ECO12_REPORTS = $(PNR_WORK)/reports/asap7/sunward_mru/$(ECO12_VARIANT)

.PHONY: eco12_synth eco12_recovery eco12_finish eco12_layout

# The mesh write inputs lose their skid mux and go straight to the input
# registers, late in the core tree. Their hold is repaired to 35 ps and must
# reach 25 ps after routing in the flow's own timing, which read these paths
# 15 ps better than sign-off on the first trial (+7.5 against -7.6 ps).
ECO12_HOLD = ECO_HOLD_MARGIN=35 ECO_HOLD_FLOOR=25 ECO_HOLD_CELLS="u_ingress.main_*"

eco12_synth: eco12_source
	@$(MAKE) --no-print-directory -C $(ECO12_SOURCE) synth

eco12_recovery: eco_finish eco12_synth eco12_patch
	$(MAKE) --no-print-directory eco12_recovery_stage PNR_VARIANT=$(ECO12_VARIANT)

eco12_recovery_stage:
	$(call eco_stage,recovery,,cat $(PNR_WORK)/stamps/$(ECO_VARIANT)/finish $(ECO12_PATCH) \
	    $(PNR_ROOT)/eco/recovery_eco.tcl $(PNR_ROOT)/eco/scan_chains_after.py && echo '$(ECO12_HOLD)' && \
	    $(pnr_common),\
	  $(ECO12_RESULTS)/5_route.odb,\
	  rm -rf $(ECO12_RESULTS) && mkdir -p $(ECO12_RESULTS) $(ECO12_LOGS) && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/5_0_release.odb && \
	  cp $(ECO_RESULTS)/6_final.sdc $(ECO12_RESULTS)/5_0_release.sdc && \
	  $(ECO12_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/eco/recovery_eco.tcl RUN_LOG_NAME_STEM=5_3_eco_recovery \
	    ECO_PATCH=$(ECO12_PATCH) $(ECO12_HOLD) > /dev/null && \
	  python3 $(PNR_ROOT)/eco/scan_chains_after.py $(ECO_RESULTS)/scan_chains.txt \
	    $(ECO12_REPORTS)/5_3_eco_recovery.txt > $(ECO12_RESULTS)/scan_chains.txt && \
	  test -f $(ECO12_RESULTS)/5_route.odb)

eco12_finish: eco12_recovery
	$(MAKE) --no-print-directory eco12_finish_stage PNR_VARIANT=$(ECO12_VARIANT)

eco12_finish_stage:
	$(call eco_stage,finish,recovery,\
	  $(pnr_common) && $(call pnr_section,FINISH) && \
	  cat $(PNR_ROOT)/flow/final_rc.tcl $(PNR_ROOT)/flow/final_finish.tcl,\
	  $(ECO12_RESULTS)/6_final.gds,\
	  rm -f $(ECO12_RESULTS)/6_final.gds && \
	  $(ECO12_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO12_LOGS)/6_finish.log 2>&1)

# The ECO's layout with its picture.
eco12_layout: eco12_finish
	$(MAKE) --no-print-directory -o finish picture_final PNR_VARIANT=$(ECO12_VARIANT)

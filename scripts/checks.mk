# The layout's folders come from the place and route include, which must come first.
# Every check reads the layout through these variables, so that it runs on the
# placed, clock-tree or routed results alike (CHECK_STAGE=6_final with a SPEF
# for each corner once the block is routed).
CHECK_STAGE     ?= 4_cts
CHECK_NETLIST   ?= $(PNR_RESULTS)/$(CHECK_STAGE).v
CHECK_DEF       ?= $(PNR_RESULTS)/$(CHECK_STAGE).def
CHECK_CHAINS    ?= $(PNR_RESULTS)/scan_chains.txt
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_SDC       ?= $(PNR_ROOT)/constraints/func.sdc
CHECK_DIR        = $(PNR_ROOT)/build/checks
CHECK_SECONDS    = 900
TOUCHED_GROUPS  ?=
TOUCHED_BAD     ?= touched_paths_early_done
TOUCHED_TAG     ?=

.PHONY: layout_checks check_cell_models crossing_report crossing_report_slow crossing_report_bad clock_tree_report \
        clock_tree_report_bad touched_paths touched_paths_mode touched_paths_bad port_budget_report \
        port_budget_report_bad

layout_checks: scan_flush scan_flush_bad reset_state_netlist crossing_report crossing_report_bad \
               clock_tree_report clock_tree_report_bad port_budget_report port_budget_report_bad

# KIT CELL MODELS
# The kit ships RVT models only; the LVT and SLVT cells have the same function,
# so run-time copies take their names. Flop outputs get 10 ps in the copies,
# so that in zero delay no flop behind fewer clock buffers can pass its new
# value to the next flop of its chain within the same edge.
KIT_MODELS        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS = $(foreach flavour,R L SL,$(CHECK_DIR)/models/cells_$(flavour).v)

check_cell_models:
	@mkdir -p $(CHECK_DIR)/models
	@ls $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_MODELS)/empty.v > /dev/null
	@for flavour in R L SL; do \
	  cat $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_MODELS)/empty.v \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	          -e 's/buf (\(QN\{0,1\}\), \(int_fwire_IQN\{0,1\}\));/buf #(0.01) (\1, \2);/' \
	    > $(CHECK_DIR)/models/cells_$$flavour.v; \
	done

# TIMING SESSIONS
# One corner is loaded in each session, so no clock latency mixes two corners.
flow_variable = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PNR_CONFIG) \
                  WORK_HOME=$(CHECK_DIR)/flow print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
CHECK_LEFS = $(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

# $(call check_session,SCRIPT,CORNER,LIBRARIES,SPEF,LOG,EDIT)
check_session = TOUCHED_GROUPS="$(TOUCHED_GROUPS)" CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(3)" CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) \
  CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CHECK_CORNER=$(2) CHECK_SPEF="$(4)" CHECK_EDIT="$(6)" \
  timeout $(CHECK_SECONDS) openroad -no_init -no_splash -exit $(PNR_ROOT)/scripts/$(1) > $(5) 2>&1

# A session passes only if it ends cleanly on its PASS line.
# $(call check_corner,SCRIPT,CORNER,LIBRARIES,SPEF,NAME)
define check_corner
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,$(1),$(2),$(3),$(4),$(CHECK_DIR)/$(basename $(1))_$(2).log,); status=$$?; \
	sed -n '/^Corner /,$$p' $(CHECK_DIR)/$(basename $(1))_$(2).log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/$(basename $(1))_$(2).log)" = "$(5) PASS" ]; then \
	  echo "$(basename $(1)) $(2): passed"; \
	else \
	  tail -n 3 $(CHECK_DIR)/$(basename $(1))_$(2).log; echo "$(basename $(1)) $(2): failed, exit $$status"; exit 1; \
	fi
endef

# A bad case edits the loaded layout, and its target passes only if the
# check reaches its verdict and fails; a crash or time-out fails the target.
# $(call check_bad,SCRIPT,CASE,NAME)
define check_bad
	@mkdir -p $(CHECK_DIR)
	@$(call check_session,$(1),slow,$(call flow_variable,SLOW_LIB_FILES),$(CHECK_SPEF_SLOW),$(CHECK_DIR)/$(2).log,$(PNR_ROOT)/tests/cases/$(2)/edit.tcl); \
	status=$$?; \
	sed -n '/^Corner /,$$p' $(CHECK_DIR)/$(2).log; \
	if [ $$status -eq 0 ] && tail -n 1 $(CHECK_DIR)/$(2).log | grep -q '^$(3) FAIL '; then \
	  echo "$(basename $(1)) failed on $(2), as it must"; \
	else \
	  echo "$(basename $(1)) did not fail on $(2), exit $$status"; exit 1; \
	fi
endef

# CROSSINGS
crossing_report: crossing_report_slow
	$(call check_corner,crossing_report.tcl,fast,$(call flow_variable,FAST_LIB_FILES),$(CHECK_SPEF_FAST),CROSSINGS)

crossing_report_slow:
	$(call check_corner,crossing_report.tcl,slow,$(call flow_variable,SLOW_LIB_FILES),$(CHECK_SPEF_SLOW),CROSSINGS)

crossing_report_bad:
	$(call check_bad,crossing_report.tcl,crossing_late_capture,CROSSINGS)

# CLOCK TREE AND CELLS
clock_tree_report:
	$(call check_corner,clock_tree_report.tcl,slow,$(call flow_variable,SLOW_LIB_FILES),$(CHECK_SPEF_SLOW),CLOCK TREE)
	$(call check_corner,clock_tree_report.tcl,fast,$(call flow_variable,FAST_LIB_FILES),$(CHECK_SPEF_FAST),CLOCK TREE)

clock_tree_report_bad:
	$(call check_bad,clock_tree_report.tcl,clock_tree_slow_leaf,CLOCK TREE)

# DIVIDED PORT BUDGETS
# Each divided port's delays as the constraints give them on the layout,
# against its budget from the clk_core pin and the gate delay of its clock.
port_budget_report:
	$(call check_corner,port_budget_report.tcl,slow,$(call flow_variable,SLOW_LIB_FILES),$(CHECK_SPEF_SLOW),PORT BUDGETS)
	$(call check_corner,port_budget_report.tcl,fast,$(call flow_variable,FAST_LIB_FILES),$(CHECK_SPEF_FAST),PORT BUDGETS)

port_budget_report_bad:
	$(call check_bad,port_budget_report.tcl,port_budget_no_correction,PORT BUDGETS)

# INGRESS NEVER REFUSED
# A k-induction proof that the sequencer never refuses a line from the ingress, so the
# skid register never holds a beat. The bad case admits beat 0 with room for one line.
PROOF_DIR = $(PNR_ROOT)/build/proofs

.PHONY: ingress_full_proof ingress_full_proof_bad

ingress_full_proof:
	@mkdir -p $(PROOF_DIR)
	@TMPDIR=/tmp timeout 600 sby -f -d $(PROOF_DIR)/ingress_full_rtl tests/ingress_full_proof.sby rtl \
	  > $(PROOF_DIR)/ingress_full_rtl.log 2>&1; status=$$?; \
	grep -E 'summary: (engine|successful|failed)' $(PROOF_DIR)/ingress_full_rtl.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/ingress_full_rtl.log; then \
	  echo "ingress_full_proof: passed"; \
	else \
	  echo "ingress_full_proof: failed, exit $$status"; exit 1; \
	fi

ingress_full_proof_bad:
	@mkdir -p $(PROOF_DIR)
	@TMPDIR=/tmp timeout 600 sby -f -d $(PROOF_DIR)/ingress_full_bad tests/ingress_full_proof.sby bad \
	  > $(PROOF_DIR)/ingress_full_bad.log 2>&1; \
	grep -E 'summary: (engine|successful|failed)' $(PROOF_DIR)/ingress_full_bad.log; \
	if grep -q 'DONE (PASS' $(PROOF_DIR)/ingress_full_bad.log; then \
	  echo "ingress_full_proof_bad: the proof passed on tests/cases/ingress_admit_room/mru_ingress.sv"; exit 1; \
	elif grep -q 'failed assertion' $(PROOF_DIR)/ingress_full_bad.log; then \
	  echo "ingress_full_proof_bad: the proof failed on tests/cases/ingress_admit_room/mru_ingress.sv, as it must"; \
	else \
	  echo "ingress_full_proof_bad: the proof did not run"; exit 1; \
	fi

# TOUCHED PATHS
# The worst setup and hold slack at the register inputs that release 1.1's
# ECO changes, and at the completion input registers, in each mode at SS and
# FF. The run records compare the two releases with it.
touched_paths:
	@for mode in func shift; do \
	  $(MAKE) --no-print-directory touched_paths_mode CHECK_SDC=$(PNR_ROOT)/constraints/$$mode.sdc \
	    CHECK_DIR=$(PNR_ROOT)/build/checks/touched$(TOUCHED_TAG)_$$mode || exit 1; \
	done

touched_paths_mode:
	$(call check_corner,touched_paths.tcl,slow,$(call flow_variable,SLOW_LIB_FILES),$(CHECK_SPEF_SLOW),TOUCHED PATHS)
	$(call check_corner,touched_paths.tcl,fast,$(call flow_variable,FAST_LIB_FILES),$(CHECK_SPEF_FAST),TOUCHED PATHS)

touched_paths_bad:
	$(call check_bad,touched_paths.tcl,$(TOUCHED_BAD),TOUCHED PATHS)

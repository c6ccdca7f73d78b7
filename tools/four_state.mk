# FOUR-STATE SIMULATIONS
FOUR_STATE_SIM     = poppy sim
FOUR_STATE_FLAGS   = --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1
FOUR_STATE_FILES   = tests/four_state.f
FOUR_STATE_DIR     = build/four_state
FOUR_STATE_SECONDS = 60

DIVIDER_PHASE_BENCH = tests/divider_phase_tb.sv
DIVIDER_PHASE_BAD   = tests/cases/divider_counter_clock/mru_clock_reset.sv
DIVIDER_HELD_BAD    = tests/cases/divider_held_in_shift/mru_clock_reset.sv
RESET_STATE_BENCH   = tests/reset_state_tb.sv
RESET_STATE_BAD     = tests/cases/control_output_unknown/mru_completion.sv

.PHONY: four_state divider_phase divider_phase_bad divider_held_bad reset_state reset_state_bad \
        reset_state_netlist

four_state: divider_phase divider_phase_bad divider_held_bad reset_state reset_state_bad

# RUN AND VERDICT
# $(call four_state_run,NAME,FILE LIST,BENCH): the log lands in the scratch folder.
four_state_run = timeout $(FOUR_STATE_SECONDS) $(FOUR_STATE_SIM) $(FOUR_STATE_FLAGS) -f $(2) $(3) \
                   --top $(basename $(notdir $(3))) > $(FOUR_STATE_DIR)/$(1).log 2>&1

# A good run passes only if Poppy exits 0 and the last line of its output is the PASS line.
define four_state_pass
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call four_state_run,$(1),$(FOUR_STATE_FILES),$(2)); status=$$?; \
	cat $(FOUR_STATE_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/$(1).log)" = "$(3) PASS" ]; then \
	  echo "$(1): passed"; \
	else \
	  echo "$(1): failed, exit $$status"; exit 1; \
	fi
endef

# A bad case swaps one RTL file for its broken copy, and its target passes only
# if the bench itself reports the fault: a run that ends any other way, such as
# a compile error or a time-out, fails the target.
define four_state_bad
	@mkdir -p $(FOUR_STATE_DIR)
	@sed 's#^rtl/$(notdir $(3))$$#$(3)#' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/$(1).f
	@grep -qx '$(3)' $(FOUR_STATE_DIR)/$(1).f || { echo "$(1): $(notdir $(3)) is not in $(FOUR_STATE_FILES)"; exit 1; }
	@$(call four_state_run,$(1),$(FOUR_STATE_DIR)/$(1).f,$(2)); status=$$?; \
	tail -n 4 $(FOUR_STATE_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && tail -n 1 $(FOUR_STATE_DIR)/$(1).log | grep -q '^$(4) FAIL '; then \
	  echo "$(1): the check failed on $(3), as it must"; \
	else \
	  echo "$(1): the check did not fail on $(3), exit $$status"; exit 1; \
	fi
endef

# TARGETS
divider_phase:
	$(call four_state_pass,divider_phase,$(DIVIDER_PHASE_BENCH),DIVIDER PHASE)

divider_phase_bad:
	$(call four_state_bad,divider_phase_bad,$(DIVIDER_PHASE_BENCH),$(DIVIDER_PHASE_BAD),DIVIDER PHASE)

divider_held_bad:
	$(call four_state_bad,divider_held_bad,$(DIVIDER_PHASE_BENCH),$(DIVIDER_HELD_BAD),DIVIDER PHASE)

reset_state:
	$(call four_state_pass,reset_state,$(RESET_STATE_BENCH),RESET STATE)

reset_state_bad:
	$(call four_state_bad,reset_state_bad,$(RESET_STATE_BENCH),$(RESET_STATE_BAD),RESET STATE)

# The layout's netlist runs with the kit's cell models. Its scan outputs follow
# the last flop of each chain, which needs no reset, so +stitched leaves them out.
reset_state_netlist: check_cell_models
	@test -f $(CHECK_NETLIST) || { echo "reset_state_netlist: missing $(CHECK_NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@timeout $(FOUR_STATE_SECONDS) $(FOUR_STATE_SIM) $(FOUR_STATE_FLAGS) -nospecify $(CHECK_CELL_MODELS) \
	  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(CHECK_NETLIST) $(RESET_STATE_BENCH) \
	  --top reset_state_tb +stitched > $(FOUR_STATE_DIR)/reset_state_netlist.log 2>&1; status=$$?; \
	cat $(FOUR_STATE_DIR)/reset_state_netlist.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/reset_state_netlist.log)" = "RESET STATE PASS" ]; then \
	  echo "reset_state_netlist: passed on $(CHECK_NETLIST)"; \
	else \
	  echo "reset_state_netlist: failed on $(CHECK_NETLIST), exit $$status"; exit 1; \
	fi

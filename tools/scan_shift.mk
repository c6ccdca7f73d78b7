# SCAN SHIFT SIMULATION
# Flushes a pattern through every chain of the routed netlist in Poppy, four
# states, with the kit's cell models and no timing. It passes only if Poppy
# exits 0, the bench prints its PASS line and no FAIL line. Poppy's warnings
# on the kit's specify blocks may follow the bench's last line.
SCAN_SHIFT_DIR     = $(PNR_ROOT)/build/scan_shift
SCAN_SHIFT_NETLIST = $(PNR_RESULTS)/6_final.v
SCAN_SHIFT_CHAINS  = $(PNR_RESULTS)/scan_chains.txt
SCAN_SHIFT_BENCH   = $(PNR_ROOT)/tests/scan_shift_tb.sv
SCAN_SHIFT_CUT     = $(PNR_ROOT)/tests/cases/scan_chain_cut/cut_chain.py
SCAN_SHIFT_SECONDS = 1800
SCAN_SHIFT_SIM     = timeout $(SCAN_SHIFT_SECONDS) poppy sim --timescale 1ns/1ps --threads $(PNR_THREADS) \
  --build-threads $(PNR_THREADS) --seed 1 -nospecify --top scan_shift_tb

.PHONY: scan_shift scan_shift_bad scan_shift_inputs

scan_shift_inputs: finish
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 $(PNR_ROOT)/scripts/kit_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --out $(SCAN_SHIFT_DIR)/kit_cells.v
	awk '/^chain /{print $$2, $$4}' $(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_DIR)/chains.txt

# $(call scan_shift_run,NETLIST,LOG)
scan_shift_run = $(SCAN_SHIFT_SIM) $(1) $(SCAN_SHIFT_DIR)/kit_cells.v $(PNR_ROOT)/tb/models/fakeram_256x128.v \
  $(PNR_ROOT)/tb/models/fakeram_256x64.v $(SCAN_SHIFT_BENCH) +chains=$(SCAN_SHIFT_DIR)/chains.txt > $(2) 2>&1

scan_shift: scan_shift_inputs
	@$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/run.log); status=$$?; \
	grep -E "^chain |^SCAN SHIFT" $(SCAN_SHIFT_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -qx "SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/run.log \
	    && ! grep -q "^SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/run.log; then \
	  echo "scan_shift: passed"; \
	else \
	  tail -n 5 $(SCAN_SHIFT_DIR)/run.log; echo "scan_shift: failed, exit $$status"; exit 1; \
	fi

# The bad case ties one scan input of chain 0 low: the target passes only if
# the bench reports chain 0 wrong.
scan_shift_bad: scan_shift_inputs
	@python3 $(SCAN_SHIFT_CUT) --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
	  --out $(SCAN_SHIFT_DIR)/cut.v
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/cut.v,$(SCAN_SHIFT_DIR)/bad.log); status=$$?; \
	grep -E "^chain  0|^SCAN SHIFT" $(SCAN_SHIFT_DIR)/bad.log; \
	if [ $$status -ne 0 ] && grep -q "^SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/bad.log \
	    && grep -qE "^chain  0: .* [1-9][0-9]* wrong" $(SCAN_SHIFT_DIR)/bad.log; then \
	  echo "scan_shift_bad: the bench failed on the cut chain, as it must"; \
	else \
	  echo "scan_shift_bad: the bench did not fail on the cut chain, exit $$status"; exit 1; \
	fi

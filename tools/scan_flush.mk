# SCAN FLUSH
# The layout's netlist shifts a pattern through all sixteen chains in the
# simulator, with the kit's cell models and the chain list of the stitch step.
SCAN_FLUSH_SIM     = poppy sim
SCAN_FLUSH_FLAGS   = --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 -nospecify
SCAN_FLUSH_BENCH   = tests/scan_flush_tb.sv
SCAN_FLUSH_MACROS  = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SCAN_FLUSH_CASE    = scan_chain_swap
SCAN_FLUSH_SECONDS = 600

.PHONY: scan_flush scan_flush_bad

# $(call scan_flush_run,NAME,NETLIST): the log lands in the checks folder.
scan_flush_run = timeout $(SCAN_FLUSH_SECONDS) $(SCAN_FLUSH_SIM) $(SCAN_FLUSH_FLAGS) $(CHECK_CELL_MODELS) \
                   $(SCAN_FLUSH_MACROS) $(2) $(SCAN_FLUSH_BENCH) --top scan_flush_tb +chains=$(CHECK_CHAINS) \
                   > $(CHECK_DIR)/$(1).log 2>&1

scan_flush: check_cell_models
	@test -f $(CHECK_NETLIST) || { echo "scan_flush: missing $(CHECK_NETLIST)"; exit 1; }
	@test -f $(CHECK_CHAINS) || { echo "scan_flush: missing $(CHECK_CHAINS)"; exit 1; }
	@$(call scan_flush_run,scan_flush,$(CHECK_NETLIST)); status=$$?; \
	grep -v 'warning:' $(CHECK_DIR)/scan_flush.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/scan_flush.log)" = "SCAN FLUSH PASS" ]; then \
	  echo "scan_flush: passed on $(CHECK_NETLIST)"; \
	else \
	  echo "scan_flush: failed on $(CHECK_NETLIST), exit $$status"; exit 1; \
	fi

# The bad case edits a copy of the netlist, and the target passes only if the
# bench itself reports the fault: a compile error or a time-out fails it.
scan_flush_bad: check_cell_models
	@python3 scripts/scan_case.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --case tests/cases/$(SCAN_FLUSH_CASE)/case.txt --out $(CHECK_DIR)/$(SCAN_FLUSH_CASE).v
	@$(call scan_flush_run,scan_flush_bad,$(CHECK_DIR)/$(SCAN_FLUSH_CASE).v); status=$$?; \
	grep -v 'warning:' $(CHECK_DIR)/scan_flush_bad.log | tail -n 20; \
	if [ $$status -ne 0 ] && tail -n 1 $(CHECK_DIR)/scan_flush_bad.log | grep -q '^SCAN FLUSH FAIL '; then \
	  echo "scan_flush: the check failed on $(SCAN_FLUSH_CASE), as it must"; \
	else \
	  echo "scan_flush: the check did not fail on $(SCAN_FLUSH_CASE), exit $$status"; exit 1; \
	fi

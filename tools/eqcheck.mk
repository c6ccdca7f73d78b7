# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.

EQ_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQ_DIR      = $(realpath $(EQ_ROOT)/build)/eq
EQ_SYNTH    = $(EQ_ROOT)/build/synth
EQ_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQ_ROOT)/design.json"))["files"]))')
NETLIST    ?= $(EQ_SYNTH)/sunward_mru.v
EQCHECK    ?= eqcheck
GATESYN    ?= gatesyn

# SCAN=1 for a netlist with stitched chains: scan_out is compared on neither side, and
# scan_en is held low.
SCAN       ?= 0

# eqcheck's own wall budget in seconds. A run that outlives it by two minutes is killed,
# and counts as a failure like any exit but 0.
EQ_WALL_S  ?= 1200

eq_libraries = $(shell cat $(EQ_SYNTH)/libraries.txt)
eq_ref_flags = $(if $(filter 1,$(SCAN)),--remove-port scan_out)
eq_constants = $(if $(filter 1,$(SCAN)),{scan_en: 0},{})

.PHONY: eqcheck

eqcheck:
	@test -n "$(realpath $(EQ_ROOT)/build)" || { echo "eqcheck: no build folder"; exit 1; }
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@test -f $(EQ_SYNTH)/libraries.txt -a -d $(EQ_SYNTH)/stages || { echo "eqcheck: run make synth first"; exit 1; }
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(EQ_ROOT) && $(GATESYN) ref --top sunward_mru $(addprefix --lib ,$(eq_libraries)) \
	  $(eq_ref_flags) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_SOURCES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(EQ_SYNTH)/stages $(EQ_DIR)/in/stages
	$(if $(filter 1,$(SCAN)),python3 $(EQ_ROOT)/tools/strip_scan_out.py $(NETLIST) $(EQ_DIR)/in/net.v,cp $(NETLIST) $(EQ_DIR)/in/net.v)
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.findings && golden_x=dont_care; \
	libs=$$(sed "s/.*/'&'/" $(EQ_SYNTH)/libraries.txt | paste -sd, - | sed 's/,/, /g'); \
	sed -e "s|@LIBRARIES@|$$libs|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CONSTANTS@|$(eq_constants)|" \
	  -e "s|@WALL_S@|$(EQ_WALL_S)|" $(EQ_ROOT)/tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && timeout -k 30 $$(( $(EQ_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  echo "eqcheck: exit $$status (0 is a proof)"; exit $$status

.PHONY: equivalence

equivalence: eqcheck

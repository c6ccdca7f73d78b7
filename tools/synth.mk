# SYNTHESIS
# The stamp holds a hash of the sources, constraints, script and tool version, so synth
# runs again only when one of them changed.

SYNTH_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_DIR     ?= $(SYNTH_ROOT)/build/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/sunward_mru.v
SYNTH_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_ROOT)/design.json"))["files"]))')
GATESYN       ?= gatesyn

synth_key = { cd $(SYNTH_ROOT) && sha256sum $(SYNTH_SOURCES) constraints/*.sdc tools/synth.tcl; \
  $(GATESYN) --version; echo $(FLOW_HOME); } | sha256sum | cut -c1-64

.PHONY: synth

synth:
	@mkdir -p $(SYNTH_DIR)
	@key=$$( $(synth_key) ); \
	if [ -f $(SYNTH_NETLIST) ] && [ "$$key" = "$$(cat $(SYNTH_DIR)/stamp 2>/dev/null)" ]; then \
	  echo "synth: inputs unchanged, kept"; \
	else \
	  rm -f $(SYNTH_DIR)/stamp && \
	  cd $(SYNTH_ROOT) && \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/gatesyn.log 2>&1 && \
	  grep -h "FLOW-040" $(SYNTH_DIR)/gatesyn.log && \
	  echo "$$key" > $(SYNTH_DIR)/stamp || { tail -20 $(SYNTH_DIR)/gatesyn.log; exit 1; }; \
	fi

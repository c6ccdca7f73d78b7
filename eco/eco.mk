# RELEASE 1.1
# The release 1.0 sources stay as they are. The ECO's RTL and test changes are
# patches applied to a copy of the project in build/eco/src, whose own build
# folder is build/eco/run. The copy's design file, with paths from the
# project's root, points the ECO's sign-off at it.
ECO_DIR       = build/eco
ECO_SOURCE   ?= $(ECO_DIR)/src
ECO_PATCHES  ?= eco/rtl.patch eco/bench.patch
ECO_DESIGN    = $(ECO_SOURCE).json
ECO_RUN       = $(ROOT)/$(ECO_DIR)/run
ECO_COPY_KEY  = git ls-files -co --exclude-standard | grep -v '^build$$' | LC_ALL=C sort | \
                tar -cf - --sort=name --mtime=@0 --owner=0 --group=0 -T - | sha256sum | cut -c1-64

.PHONY: eco_source eco_source_bench eco_patch

# The copy is made again only when a file of the project or a patch has changed.
eco_source:
	@mkdir -p $(ECO_SOURCE) $(ECO_RUN)
	@key=$$( { $(ECO_COPY_KEY); echo $(ECO_PATCHES); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_DESIGN) ] && [ "$$key" = "$$(cat $(ECO_SOURCE)/.stamp 2>/dev/null)" ]; then \
	  echo "eco_source: $(ECO_SOURCE) unchanged, kept"; \
	else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  git ls-files -co --exclude-standard | grep -v '^build$$' | tar -cf - -T - | tar -xf - -C $(ECO_SOURCE) && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  ln -s ../$(notdir $(ECO_RUN)) $(ECO_SOURCE)/build && \
	  python3 eco/design_copy.py $(ECO_SOURCE) > $(ECO_DESIGN) && \
	  echo "$$key" > $(ECO_SOURCE)/.stamp && echo "eco_source: $(ECO_SOURCE) from $(ECO_PATCHES)"; \
	fi

# The release 1.0 RTL with the release 1.1 bench, on which the new tests must fail.
eco_source_bench:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(ECO_DIR)/bench_only ECO_PATCHES=eco/bench.patch \
	  ECO_RUN=$(ROOT)/$(ECO_DIR)/bench_only_run

# GATE CHANGES
# The registers whose next state the RTL patch changes. Only their inputs
# are given new cones. Synthesis maps the rest of the design differently
# too, which the equivalence check of the result covers.
ECO_REGISTERS   = u_resync.entry_passed_q* u_resync.entry_done_q* u_resync.entry_hold_q* \
                  u_resync.renewed_q* u_resync.rgn_done_error
ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
ECO_NETLIST     = $(ECO_RUN)/synth/sunward_mru.v
ECO_PATCH       = $(ECO_RUN)/patch/patch.tcl
ECO_START       = $(PNR_WORK)/results/asap7/sunward_mru/base

eco_patch:
	@mkdir -p $(ECO_RUN)/patch
	@key=$$( { cat $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_START)/6_final.v eco/cone_patch.py; \
	  echo $(ECO_REGISTERS) $(ECO_PORT_BUFFER); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_PATCH) ] && [ "$$key" = "$$(cat $(ECO_RUN)/patch/stamp 2>/dev/null)" ]; then \
	  echo "eco_patch: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO_RUN)/patch/stamp && \
	  python3 eco/cone_patch.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_START)/6_final.v \
	    --libraries $(SYNTH_DIR)/libraries.txt --registers $(ECO_REGISTERS) --port-buffer $(ECO_PORT_BUFFER) \
	    --tcl $(ECO_PATCH) --report $(ECO_RUN)/patch/report.txt && \
	  echo "$$key" > $(ECO_RUN)/patch/stamp; \
	fi

# VIEWS AGAINST RELEASE 1.0
# The pins, LEF and scan chains as text, and each Liberty file's capacitance
# and timing arcs, of the two releases' views, for the integration notes.
ECO_VIEWS_COMPARE = $(ECO_RUN)/views_compare.txt

.PHONY: views_compare

views_compare:
	python3 eco/views_compare.py build/views $(ECO_RUN)/views > $(ECO_VIEWS_COMPARE)
	@grep -v '^  ' $(ECO_VIEWS_COMPARE)

# RELEASE 1.2
# The copy for release 1.2 takes release 1.1's patches and its own: the mesh
# write port closed at core reset entry, then the skid register and full flag
# removed, and the bench and proof changes that go with them.
ECO12_DIR      = build/eco12
ECO12_SOURCE   = $(ECO12_DIR)/src
ECO12_RUN      = $(ROOT)/$(ECO12_DIR)/run
ECO12_PATCHES  = eco/rtl.patch eco/bench.patch eco/rtl_1_2_reset_entry.patch eco/rtl_1_2_recovery.patch \
                 eco/bench_1_2.patch eco/proofs_1_2.patch
ECO12_DESIGN   = $(ECO12_SOURCE).json

.PHONY: eco12_source eco12_patch

eco12_source:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(ECO12_SOURCE) ECO_RUN=$(ECO12_RUN) \
	  ECO_PATCHES="$(ECO12_PATCHES)"

# GATE CHANGES
# The removed registers are those that the RTL patch deletes. The full flag
# and the skid register's valid flag are low from every reset on, which the
# ingress proof shows, so their loads see a constant. The mesh write ready
# takes the complement of the core reset a cycle ahead.
ECO12_REMOVE    = u_ingress.skid_* u_sequencer.full_q u_completion.retire_q
ECO12_CONSTANTS = u_sequencer.full_q=0 u_ingress.skid_valid_q=0
ECO12_TERMS     = u_ingress.mesh_wr_ready/D=!u_clock_reset.u_sync_core.reset_ahead[0]
ECO12_PATCH     = $(ECO12_RUN)/patch/patch.tcl
ECO12_START     = $(PNR_WORK)/results/asap7/sunward_mru/$(ECO_VARIANT)

eco12_patch:
	@mkdir -p $(ECO12_RUN)/patch
	@key=$$( { cat $(ECO12_START)/6_final.v eco/recovery_patch.py; \
	  echo '$(ECO12_REMOVE) $(ECO12_CONSTANTS) $(ECO12_TERMS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO12_PATCH) ] && [ "$$key" = "$$(cat $(ECO12_RUN)/patch/stamp 2>/dev/null)" ]; then \
	  echo "eco12_patch: inputs unchanged, kept"; \
	else \
	  rm -f $(ECO12_RUN)/patch/stamp && \
	  python3 eco/recovery_patch.py --layout $(ECO12_START)/6_final.v --libraries $(SYNTH_DIR)/libraries.txt \
	    --remove $(ECO12_REMOVE) --constant $(ECO12_CONSTANTS) --term '$(ECO12_TERMS)' \
	    --tcl $(ECO12_PATCH) --report $(ECO12_RUN)/patch/report.txt && \
	  echo "$$key" > $(ECO12_RUN)/patch/stamp; \
	fi

# PROOFS
# The occupancy proof and its bad case are the release 1.2 copy's own, as
# eco/proofs_1_2.patch gives them. The side-by-side proof compares release
# 1.2's ingress and sequencer with those of a copy that holds release 1.1
# with the reset entry change alone.
RESET_ENTRY_DIR     = $(ECO_DIR)/reset_entry
RESET_ENTRY_PATCHES = eco/rtl.patch eco/rtl_1_2_reset_entry.patch

.PHONY: reset_entry_source ingress_full_proof_1_2 ingress_full_proof_1_2_bad recovery_proof recovery_proof_bad

reset_entry_source:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(RESET_ENTRY_DIR)/src ECO_RUN=$(ROOT)/$(RESET_ENTRY_DIR)/run \
	  ECO_PATCHES="$(RESET_ENTRY_PATCHES)"

ingress_full_proof_1_2: eco12_source
	@$(MAKE) --no-print-directory -C $(ECO12_SOURCE) ingress_full_proof

ingress_full_proof_1_2_bad: eco12_source
	@$(MAKE) --no-print-directory -C $(ECO12_SOURCE) ingress_full_proof_bad

# SIDE BY SIDE
# A k-induction proof that release 1.2's ingress and sequencer give the
# outputs of the reset entry copy's, from reset, with mid-run core resets.
# The bad case is a removal that also loses the path B stall at admission,
# and a bounded search from reset must show an output apart.
RECOVERY_PROOF_DIR = $(ROOT)/build/proofs

recovery_proof: reset_entry_source eco12_source
	@mkdir -p $(RECOVERY_PROOF_DIR)
	@TMPDIR=/tmp timeout 600 sby -f -d $(RECOVERY_PROOF_DIR)/recovery_rtl tests/recovery_1_2_proof.sby rtl \
	  > $(RECOVERY_PROOF_DIR)/recovery_rtl.log 2>&1; status=$$?; \
	grep -E 'summary: (engine|successful|failed)' $(RECOVERY_PROOF_DIR)/recovery_rtl.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(RECOVERY_PROOF_DIR)/recovery_rtl.log \
	   && grep -q 'successful proof by k-induction' $(RECOVERY_PROOF_DIR)/recovery_rtl.log; then \
	  echo "recovery_proof: passed"; \
	else \
	  echo "recovery_proof: failed, exit $$status"; exit 1; \
	fi

recovery_proof_bad: reset_entry_source eco12_source
	@mkdir -p $(RECOVERY_PROOF_DIR)
	@TMPDIR=/tmp timeout 600 sby -f -d $(RECOVERY_PROOF_DIR)/recovery_bad tests/recovery_1_2_proof.sby bad \
	  > $(RECOVERY_PROOF_DIR)/recovery_bad.log 2>&1; \
	grep -E 'summary: (engine|counterexample|  failed)' $(RECOVERY_PROOF_DIR)/recovery_bad.log; \
	if grep -q 'DONE (PASS' $(RECOVERY_PROOF_DIR)/recovery_bad.log; then \
	  echo "recovery_proof_bad: the proof passed on tests/cases/recovery_path_b_stall/mru_ingress.sv"; exit 1; \
	elif grep -q 'DONE (FAIL, rc=2)' $(RECOVERY_PROOF_DIR)/recovery_bad.log \
	     && grep -q 'summary: counterexample trace: ' $(RECOVERY_PROOF_DIR)/recovery_bad.log; then \
	  echo "recovery_proof_bad: the proof failed on tests/cases/recovery_path_b_stall/mru_ingress.sv, as it must"; \
	else \
	  echo "recovery_proof_bad: the proof did not reach a counterexample"; exit 1; \
	fi

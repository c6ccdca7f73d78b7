# RELEASE 2.0 PROOFS
# The occupancy, ingress and side-by-side proofs of the 1.x line, run again at
# TRACKER_DEPTH 256 because each is stated for the configured depth, and with
# admission taken against the completion's read pointer. Every proof also
# elaborates tracker_depth_check, which stops elaboration at any other depth,
# and the target reads the depth back from the elaborated design (eval prints
# it in binary). The proofs' files name the copies under build/d256 by path.
D256_PROOF_DIR      = $(ROOT)/$(D256_DIR)/proofs
D256_PROOF_SECONDS  = 600
D256_PROOF_DEPTH    = tracker_depth = 16'0000000100000000
D256_RESET_ENTRY    = $(D256_DIR)/reset_entry
D256_ENTRY_PATCHES  = $(RESET_ENTRY_PATCHES) eco/rtl_2_0_depth.patch eco/rtl_2_0_admission_reference.patch

.PHONY: d256_reset_entry_source occupancy_proof_2_0 occupancy_proof_2_0_bad ingress_proof_2_0 \
        ingress_proof_2_0_bad recovery_proof_2_0 recovery_proof_2_0_bad

d256_reset_entry_source:
	@$(MAKE) --no-print-directory eco_source ECO_SOURCE=$(D256_RESET_ENTRY)/src ECO_RUN=$(ROOT)/$(D256_RESET_ENTRY)/run \
	  ECO_PATCHES="$(D256_ENTRY_PATCHES)"

# A run passes only on a k-induction proof that ends within the time limit, and
# a bad case only on a counterexample trace. A time-out, a crash or a failed
# induction step alone fails both.
define d256_proof
	@mkdir -p $(D256_PROOF_DIR)
	@TMPDIR=/tmp timeout $(D256_PROOF_SECONDS) sby -f -d $(D256_PROOF_DIR)/$(1) $(2) rtl \
	  > $(D256_PROOF_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E 'summary: (engine|successful|failed)' $(D256_PROOF_DIR)/$(1).log; \
	if ! grep -qF "$(D256_PROOF_DEPTH)" $(D256_PROOF_DIR)/$(1)/model/design.log 2>/dev/null; then \
	  echo "$@: not elaborated at tracker depth 256, exit $$status"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(D256_PROOF_DIR)/$(1).log \
	     && grep -q 'successful proof by k-induction' $(D256_PROOF_DIR)/$(1).log; then \
	  echo "$@: passed at tracker depth 256"; \
	else \
	  echo "$@: failed, exit $$status"; exit 1; \
	fi
endef

define d256_proof_bad
	@mkdir -p $(D256_PROOF_DIR)
	@TMPDIR=/tmp timeout $(D256_PROOF_SECONDS) sby -f -d $(D256_PROOF_DIR)/$(1) $(2) bad \
	  > $(D256_PROOF_DIR)/$(1).log 2>&1; \
	grep -E 'summary: (engine|counterexample|  failed)' $(D256_PROOF_DIR)/$(1).log; \
	if ! grep -qF "$(D256_PROOF_DEPTH)" $(D256_PROOF_DIR)/$(1)/model/design.log 2>/dev/null; then \
	  echo "$@: not elaborated at tracker depth 256"; exit 1; \
	elif grep -q 'DONE (PASS' $(D256_PROOF_DIR)/$(1).log; then \
	  echo "$@: the proof passed on $(3)"; exit 1; \
	elif grep -q 'DONE (FAIL, rc=2)' $(D256_PROOF_DIR)/$(1).log \
	     && grep -q 'summary: counterexample trace: ' $(D256_PROOF_DIR)/$(1).log; then \
	  echo "$@: the proof failed on $(3), as it must"; \
	else \
	  echo "$@: the proof did not reach a counterexample"; exit 1; \
	fi
endef

# TRACKER NEVER OVERFLOWS
# Release 1.2's occupancy proof with the completion's read pointer driving
# admission and RETIRE following it a cycle later. The bad case admits with
# room for two lines, and a search from reset under a filling workload must
# give an allocation into a full tracker.
occupancy_proof_2_0: d256_source
	$(call d256_proof,occupancy_rtl,tests/occupancy_2_0_proof.sby)

occupancy_proof_2_0_bad: d256_source
	$(call d256_proof_bad,occupancy_bad,tests/occupancy_2_0_proof.sby,tests/cases/admission_room_two/mru_ingress.sv)

# INGRESS NEVER REFUSED
# The derivative's ingress has no skid register, so release 1.0's proof is run
# on the reference side of the side-by-side proof, the reset entry copy at 256
# with the same admission change. That proof takes the copies as equal only
# while this skid stays empty, and this harness gives it the same resets and
# retirement. The tracker now fills, so the full flag rises while every entry
# is in use, and the proof shows that no line is offered then. The bad case
# admits with room for two lines, under the same filling workload.
ingress_proof_2_0: d256_reset_entry_source
	$(call d256_proof,ingress_rtl,tests/ingress_2_0_proof.sby)

ingress_proof_2_0_bad: d256_reset_entry_source
	$(call d256_proof_bad,ingress_bad,tests/ingress_2_0_proof.sby,tests/cases/reset_entry_admit_room/mru_ingress.sv)

# SIDE BY SIDE
# Release 2.0's ingress and sequencer against the reset entry copy, both at
# 256 and with the same admission. Both copies carry the same depth patch, so
# the package is read once, from the derivative's copy. The bad case also drops
# the path B term of the admission stall.
recovery_proof_2_0: d256_reset_entry_source d256_source
	$(call d256_proof,recovery_rtl,tests/recovery_2_0_proof.sby)

recovery_proof_2_0_bad: d256_reset_entry_source d256_source
	$(call d256_proof_bad,recovery_bad,tests/recovery_2_0_proof.sby,tests/cases/admission_path_b_stall/mru_ingress.sv)

# MUTANT PROOFS
# A control mutant of release 2.0's sign-off draw that no run can reach gets a
# proof with every block input free, run on the derivative's copy like the
# proofs of release 2.0, and a bad case on which that proof must fail.
.PHONY: walker_live_proof walker_live_proof_bad

# WALKER LIVE TERM
# Mutant 101 lets path B's fetched flag load its last read stage in a cycle in
# which the log sees the path live. The proof shows that stage empty in every
# such cycle, for the walkers of both paths, by k-induction. The bad case lets
# the path go live before its mark walker reaches HEAD, and a search from reset
# must find a read in flight in the first cycle the log sees the path live.
walker_live_proof: d256_source
	$(call d256_proof,walker_live_rtl,tests/walker_live_proof.sby)

walker_live_proof_bad: d256_source
	$(call d256_proof_bad,walker_live_bad,tests/walker_live_proof.sby,tests/cases/walker_live_early/mru_egress.sv)

# Proofs that each unit of the low-power copy equals revision 3's unit cycle for cycle at its
# ports (SymbiYosys, one task at a time, so at most two solver processes). A unit the patch leaves
# as it is passes by comparison of the files, and a unit above them only if its changes are
# test_enable connections. lp-proofs-bad runs each proof on a wrong edit of its unit and passes
# only if every one ends in a counterexample. Results go to build/lp/proofs/summary*.txt.
#
# make lp-proofs | lp-proofs-bad [LP_PROOF_LIMIT=seconds a task]

.PHONY: lp-proofs
lp-proofs: lp-source eco2-source
	lp/proofs/run.sh proofs

.PHONY: lp-proofs-bad
lp-proofs-bad: lp-source eco2-source
	lp/proofs/run.sh bad

# Proofs of revision 5 against revision 4. The partition is proved whole with EQY, the changed
# March C- controller at its default read timing, the time base for epochs of at most 131,072
# cycles, and the register file up to its new ID and EPOCH_LEN range, each with SymbiYosys (z3
# and pdr, one task at a time). The queue SRAMs' two-cycle read is a property proof over the
# dump queue and the bank BIST. Every other unit passes by comparison of the files.
# f150-proofs-bad runs each proof on a wrong edit and passes only if every one ends in a
# counterexample. Results go to build/f150/proofs/summary*.txt.
#
# make f150-proofs | f150-proofs-bad [F150_PROOF_LIMIT=seconds a run] [THREADS=n, for EQY]

.PHONY: f150-proofs
f150-proofs: f150-source eco3-source
	F150_PROOF_JOBS=$(THREADS) f150/proofs/run.sh proofs

.PHONY: f150-proofs-bad
f150-proofs-bad: f150-source eco3-source
	F150_PROOF_JOBS=$(THREADS) f150/proofs/run.sh bad

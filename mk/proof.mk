# Proofs of surviving mutants

.PHONY: proof-mutants

# Outside CI: the proof may run for up to 35 minutes
proof-mutants:
	bash tests/proof/run.sh

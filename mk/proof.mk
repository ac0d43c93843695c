# Proofs of surviving mutants

.PHONY: proof-mutants

# k-induction on a shadow model of the frame parser's line-437 mutant, with a
# control that must be seen to differ (under a minute; CI runs it)
proof-mutants:
	bash tests/proof/run.sh

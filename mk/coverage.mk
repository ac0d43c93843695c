# Line and branch coverage of both benches

.PHONY: coverage

# Run both levels in turn, stopping at the first that fails
coverage:
	signoff run signoff/lrc_dir.toml --only coverage --out build/signoff/coverage_dir -j 2
	signoff run signoff/lrc_top.toml --only coverage --out build/signoff/coverage_top -j 3

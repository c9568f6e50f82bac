SIGNOFF_CONFIG ?= signoff/rodna_dcd.toml
COVERAGE_OUT ?= build/coverage

.PHONY: coverage

# line and branch coverage of the RTL over every bench run
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(COVERAGE_OUT)

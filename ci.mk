# checks that continuous integration runs beside the flow's own targets

SIGNOFF_CONFIG := signoff/murdochite_sgs.toml
SIGNOFF_CORES ?= 8

.PHONY: ci-function ci-early

# testbench, design description, lock, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/ci/function

# constraints and taps on the placed layout
ci-early: $(BUILD)/7_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/7_place.def \
	  --out build/ci/early

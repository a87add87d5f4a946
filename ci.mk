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

.PHONY: scan_shift xprop_reset

# a pattern through every scan chain of the final netlist
scan_shift: $(BUILD)/final.v
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chain-table $(BUILD)/scan_chains.tsv \
	  --out build/scan_shift

# no control output unknown after reset, from an unknown start, on the RTL
xprop_reset:
	python3 scripts/xprop_reset.py --files $(RTL_LIST) --out build/xprop_reset \
	  --simulator "$(FOUR_STATE_SIM)"

.PHONY: signoff

# the whole sign-off from the sources: layout to GDS, the project's own checks, then the command
# a whole run at this size fits the machine's memory with four cores, not with eight
signoff: $(BUILD)/final.gds check_floorplan_routed xprop_reset scan_shift equivalence
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs

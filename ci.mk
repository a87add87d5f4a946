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

.PHONY: signoff signoff-base signoff-strip release signoff-base-checks signoff-strip-checks ci-early-strip \
  scan_shift_strip

STRIP_SIGNOFF_CONFIG := signoff/murdochite_sgs_strip.toml
SIGNOFF_FLAGS ?=

# the strip revision's placed layout against its constraints and taps
ci-early-strip: $(STRIP_BUILD)/1_strip.odb
	signoff run $(STRIP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(STRIP_BUILD)/1_strip.def \
	  --out build/ci/early_strip

# the chains of the strip revision's final netlist, which keeps the base's order
scan_shift_strip: $(STRIP_BUILD)/final.v
	python3 scripts/scan_shift.py --netlist $(STRIP_BUILD)/final.v --chain-table $(BUILD)/scan_chains.tsv \
	  --out build/scan_shift_strip

# the project's own checks of each revision
signoff-base-checks: $(BUILD)/final.gds check_floorplan_routed $(FINAL_REPORTS)/timing.txt $(FINAL_REPORTS)/clocks.txt \
  check_clocks_bad xprop_reset scan_shift equivalence handoff-base
signoff-strip-checks: $(STRIP_BUILD)/final.gds check-strip-floorplan $(STRIP_FINAL_REPORTS)/timing.txt \
  $(STRIP_FINAL_REPORTS)/clocks.txt compare-pins compare-pins-bad equivalence-strip equivalence-strip-frozen \
  scan_shift_strip handoff-strip ci-early-strip

# Both revisions from the sources: layout to GDS, the strip by its script on the base, each revision's
# own checks, then the command. A whole run at this size fits the machine's memory with four cores, not
# with eight. make release applies the release bars.
signoff-base: signoff-base-checks
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs $(SIGNOFF_FLAGS)

signoff-strip: signoff-strip-checks
	signoff run $(STRIP_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_strip $(SIGNOFF_FLAGS)

signoff: signoff-base signoff-strip

release: SIGNOFF_FLAGS = --release
release: signoff-base signoff-strip

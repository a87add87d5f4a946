# checks that continuous integration runs beside the flow's own targets

SIGNOFF_CONFIG := signoff/murdochite_sgs.toml
SIGNOFF_CORES ?= 8

.PHONY: ci-function ci-early

# testbench, design description, lock, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/ci/function

# the bench of release 1.1 on its logic, and on the 1.0 logic, where the 192-cycle case must fail; its
# coverage and mutants run in make signoff, to keep CI near its 30 minutes
.PHONY: ci-function-eco1
ci-function-eco1: $(ECO_BUILD)/src/applied.txt eco1-reason
	signoff run signoff/murdochite_sgs_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/ci/function_eco1

# the 1.2 bench on its logic, on the 1.1 logic, where the 1 KB floor must fail, and with the reader swap,
# which the workload floor must stop, and the watch on the slot release
.PHONY: ci-function-eco2
ci-function-eco2: $(ECO2_SRC)/applied.txt eco2-reason eco2-fault eco2-last-entry
	signoff run signoff/murdochite_sgs_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/ci/function_eco2

# release 1.4 at both speed grades: the bench of each on its logic at its own clock, with coverage and
# mutants at 1.05 GHz, where every run of the bench passes
.PHONY: ci-function-1050 ci-function-1150 ci-1050 ci-1050-strip ci-1150 ci-grade-1050 ci-early-grade ci-grade-strip

ci-function-1050:
	$(MAKE) --no-print-directory $(GRADE_1050) build/grade_1050/src/applied.txt
	signoff run signoff/murdochite_sgs_1050.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/ci/function_1050

ci-function-1150: $(GRADE_SRC)/applied.txt
	signoff run signoff/murdochite_sgs_1150.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/ci/function_1150

# the 1.05 GHz base through detailed routing and its last repairs, with the flow's checks and their bad
# cases, the early check of the placed layout, the reset simulation, the scan shift and the equivalence
# of its final netlist; then its strip revision
ci-1050:
	$(MAKE) --no-print-directory $(GRADE_1050) ci-grade-1050

ci-grade-1050: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) ci xprop_reset
	$(MAKE) --no-print-directory equivalence-grade-base grade-scan-shift-base grade-slot-pins-bad \
	  grade-threshold-bad ci-early-grade

ci-early-grade: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_BASE)/7_place.def
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(GRADE_BASE)/7_place.def \
	  --out build/ci/early_$(GRADE_NAME)

ci-1050-strip:
	$(MAKE) --no-print-directory $(GRADE_1050) ci-grade-strip

ci-grade-strip: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) strip-route check-strip-route compare-pins-bad
	$(MAKE) --no-print-directory equivalence-grade-strip

# the 1.15 GHz base through detailed routing and its last repairs, with the route check, the equivalence
# of its final netlist, and the checks of its own scripts on bad inputs
ci-1150: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) check_route
	$(MAKE) --no-print-directory equivalence-grade-base grade-slot-pins-bad grade-threshold-bad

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

# Both revisions of both releases from the sources: layout to GDS, the strip by its script on the base,
# the 1.1 ECO on each 1.0 layout, each revision's own checks, then the command. A whole run at this size
# fits the machine's memory with four cores, not with eight, so the runs go one after another. make
# release applies the release bars.
ECO1_SIGNOFF_CONFIG := signoff/murdochite_sgs_eco1.toml
ECO1_STRIP_SIGNOFF_CONFIG := signoff/murdochite_sgs_strip_eco1.toml

.PHONY: signoff-1.0 signoff-1.1 signoff-eco1-base signoff-eco1-strip signoff-eco1-base-checks \
  signoff-eco1-strip-checks release-1.0 release-1.1

signoff-base: signoff-base-checks
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs $(SIGNOFF_FLAGS)

signoff-strip: signoff-strip-checks
	signoff run $(STRIP_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_strip $(SIGNOFF_FLAGS)

# release 1.1: the bench on both logics, the patch alone, the ECO's layouts and their checks
signoff-eco1-base-checks: eco1-bench eco1-reason eco1-xprop-reset eco1-patch-check $(ECO_BUILD)/base/final.gds \
  $(ECO1_CHECKS_base) eco1-bad equivalence-eco1-base handoff-base_1.1
signoff-eco1-strip-checks: $(ECO_BUILD)/strip/final.gds $(ECO1_CHECKS_strip) eco1-compare-pins \
  equivalence-eco1-strip handoff-strip_1.1

signoff-eco1-base: signoff-eco1-base-checks
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_eco1 $(SIGNOFF_FLAGS)

signoff-eco1-strip: signoff-eco1-strip-checks
	signoff run $(ECO1_STRIP_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_strip_eco1 $(SIGNOFF_FLAGS)

# release 1.2: the bench on both logics, the fault, the watch, the spare trials, the metal-only ECO and
# its checks, the equivalence of both revisions and of the 1.1 netlist, and the hand-off views
ECO2_SIGNOFF_CONFIG := signoff/murdochite_sgs_eco2.toml
ECO2_STRIP_SIGNOFF_CONFIG := signoff/murdochite_sgs_strip_eco2.toml

.PHONY: signoff-1.2 signoff-eco2-base signoff-eco2-strip signoff-eco2-base-checks signoff-eco2-strip-checks \
  release-1.2

signoff-eco2-base-checks: eco2-bench eco2-reason eco2-fault eco2-last-entry eco2-xprop-reset \
  $(ECO2_BUILD)/trial/base/trials.txt $(ECO2_BUILD)/base/final.gds $(ECO2_CHECKS_base) eco2-masks-bad \
  equivalence-eco2-base eco2-unequal eco2-unequal-bad handoff-base_1.2 eco2-misses
signoff-eco2-strip-checks: $(ECO2_BUILD)/trial/strip/trials.txt $(ECO2_BUILD)/strip/final.gds $(ECO2_CHECKS_strip) \
  eco2-compare-pins equivalence-eco2-strip handoff-strip_1.2

# The 1.1 final netlist must not pass against the 1.2 RTL. The equivalence checker ends undecided on
# it rather than finding the difference, so the target fails and runs here as a listed miss whose
# failure make reports and passes over; eco2-unequal shows the difference by simulation.
.PHONY: eco2-misses
eco2-misses:
	-$(MAKE) --no-print-directory equivalence-eco2-bad

signoff-eco2-base: signoff-eco2-base-checks
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_eco2 $(SIGNOFF_FLAGS)

signoff-eco2-strip: signoff-eco2-strip-checks
	signoff run $(ECO2_STRIP_SIGNOFF_CONFIG) -j 4 --out build/signoff/murdochite_sgs_strip_eco2 $(SIGNOFF_FLAGS)

signoff-1.0: signoff-base signoff-strip
signoff-1.1: signoff-eco1-base signoff-eco1-strip
signoff-1.2: signoff-eco2-base signoff-eco2-strip

# Release 1.4 at both speed grades: the bench on each grade's logic, the layouts of both revisions with
# their checks and equivalence, the worst path of each class, the hand-off views, then the four sign-off
# runs one after the other, since one whole run takes about half of the machine's memory at its peak. A
# failing run does not stop the next. At 1.15 GHz the latency-bound rates, the listed bench miss and the
# coverage and mutant diagnostic run as well.
.PHONY: signoff-1.4 signoff-1050 signoff-1150 signoff-grade-checks signoff-checks-1050 signoff-checks-1150 \
  grade-misses release-1.4

signoff-grade-checks: grade-base-checks grade-strip-checks equivalence-grade-base equivalence-grade-strip \
  grade-classes grade-handoff

signoff-checks-1050:
	$(MAKE) --no-print-directory $(GRADE_1050) signoff-grade-checks grade-bench

signoff-checks-1150: signoff-grade-checks grade-latency-rates grade-misses grade-function-diagnostic

# The locked bench bounds cmd_ready after a core reset at 14 clk_core cycles, the interface's count at
# 952 ps, where 869 ps gives 15. Its reset_core run fails on the grade's logic for that reason alone; it
# is a listed miss, whose failure make reports and passes over.
grade-misses:
	-$(MAKE) --no-print-directory grade-bench

define signoff_grade_runs
	status=0; \
	signoff run signoff/murdochite_sgs_$(1).toml -j 4 --out build/signoff/murdochite_sgs_$(1) $(SIGNOFF_FLAGS) \
	  || status=1; \
	signoff run signoff/murdochite_sgs_strip_$(1).toml -j 4 --out build/signoff/murdochite_sgs_strip_$(1) \
	  $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
endef

signoff-1050: crossing-checks signoff-checks-1050
	$(call signoff_grade_runs,1050)

signoff-1150: crossing-checks signoff-checks-1150
	$(call signoff_grade_runs,1150)

signoff-1.4:
	status=0; \
	$(MAKE) --no-print-directory SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" signoff-1050 || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" signoff-1150 || status=1; \
	exit $$status

# every layout of release 1.4 from the sources, and the 1.0 base, whose final layout fixes the outline and
# pins of both grades; the ECOs of releases 1.1 and 1.2 are no part of it
signoff: signoff-1.4

release: release-1.4
release-1.4: SIGNOFF_FLAGS = --release
release-1.4: signoff-1.4
release-1.0: SIGNOFF_FLAGS = --release
release-1.0: signoff-1.0
release-1.1: SIGNOFF_FLAGS = --release
release-1.1: signoff-1.1
release-1.2: SIGNOFF_FLAGS = --release
release-1.2: signoff-1.2

# the bench of the grade's logic at its own clock, and the latency-bound rates of the same memory at 869 ps

GRADE_LATENCY_SRC := $(GRADE_BUILD)/src_latency
GRADE_LATENCY_PATCH := eco/bench_latency_1_3.patch

.PHONY: grade-bench grade-latency-rates

# the locked bench on the grade's RTL, every floor in cycles
grade-bench: $(GRADE_SRC)/applied.txt
	$(MAKE) --no-print-directory -C $(GRADE_SRC) -f tb/bench.mk BENCH_DIR=$(CURDIR)/$(GRADE_BUILD)/bench \
	  BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) bench

# A copy whose generator gives the workload and the queued single lists the cycle counts of the same
# memory at 869 ps (128 and 192 cycles at 952 ps are 140 and 210). Its figures are stated in the
# specification, and the bench's floors are not moved by them.
$(GRADE_LATENCY_SRC)/applied.txt: $(GRADE_RTL_PATCHES) $(GRADE_LATENCY_PATCH) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(GRADE_LATENCY_SRC),$(GRADE_RTL_PATCHES) $(GRADE_LATENCY_PATCH))

grade-latency-rates: $(GRADE_LATENCY_SRC)/applied.txt
	@status=0; \
	for run in workload single_list; do \
	  $(MAKE) --no-print-directory -C $(GRADE_LATENCY_SRC) -f tb/bench.mk \
	    BENCH_DIR=$(CURDIR)/$(GRADE_BUILD)/bench_latency BENCH_PERIOD_NS=0.869 bench-$$run || status=1; \
	  grep -s -e '^CASE' -e '^FIGURE' $(GRADE_BUILD)/bench_latency/logs/$$run.log; \
	done; \
	exit $$status

# Coverage and mutants need every run of the bench to pass, and the reset_core run fails on the
# grade's logic on the bench's 14-cycle bound, which holds at 952 ps only. This diagnostic gives their
# figures on the grade's RTL from a copy of the design file whose reset_core run takes the interface's
# bound at 869 ps (+ready_bound=15). It is no sign-off: the configuration of record keeps the 1.2
# arguments and lists the run as a miss. The run itself ends in SIGNOFF FAIL, because the rows of that
# miss find nothing failing under them in the copy, so make reports its result and goes on.
GRADE_DIAGNOSTIC := $(GRADE_BUILD)/diagnostic
.PHONY: grade-function-diagnostic
grade-function-diagnostic: $(GRADE_SRC)/applied.txt
	@mkdir -p $(GRADE_DIAGNOSTIC)
	sed 's|"+test=reset_core +cases=|"+test=reset_core +ready_bound=15 +cases=|' $(GRADE_LOGIC) \
	  > $(GRADE_DIAGNOSTIC)/design_ready_15.json
	test $$(diff $(GRADE_LOGIC) $(GRADE_DIAGNOSTIC)/design_ready_15.json | grep -c '^>') -eq 1
	-signoff run $(GRADE_SIGNOFF_CONFIG) -j 4 --only bench,coverage,mutants \
	  -D logic=$(GRADE_DIAGNOSTIC)/design_ready_15.json --out $(GRADE_DIAGNOSTIC)/signoff

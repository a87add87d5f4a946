# Release 1.3: the bench of the grade's logic at 869 ps, and the latency-bound rates of the same memory

GRADE_PERIOD_NS := 0.869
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
	    BENCH_DIR=$(CURDIR)/$(GRADE_BUILD)/bench_latency BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) bench-$$run || status=1; \
	  grep -s -e '^CASE' -e '^FIGURE' $(GRADE_BUILD)/bench_latency/logs/$$run.log; \
	done; \
	exit $$status

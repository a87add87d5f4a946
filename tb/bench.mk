# top-level testbench in Verilator, included by the root Makefile

BENCH_DIR ?= build/bench
BENCH_MAKEFILE := $(firstword $(MAKEFILE_LIST))
BENCH_BINARY := $(BENCH_DIR)/obj/sgs_tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 0.952
BENCH_RTL_LIST ?= rtl/files.f
# kit cells that the wrappers instantiate, read in place from the kit
BENCH_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
BENCH_SOURCES := tb/sgs_tb_channel_sink.sv tb/sgs_tb_list_memory.sv tb/sgs_tb_ahb_master.sv tb/sgs_tb.sv
BENCH_MACROS := $(wildcard tb/macros/*.v)
BENCH_RTL = $(shell test -f $(BENCH_RTL_LIST) && sed -e 's://.*$$::' -e '/^ *[-+]/d' $(BENCH_RTL_LIST))

# runs, by the name that make and the logs use
BENCH_RUNS := workload single_list aligned random random_seed2 reset_core reset_ahb reset_min latency retire_order errors link_guard
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_single_list := +test=single_list
BENCH_ARGS_aligned := +test=aligned
BENCH_ARGS_random := +test=random +seed=1
BENCH_ARGS_random_seed2 := +test=random +seed=2
BENCH_ARGS_reset_core := +test=reset_core
BENCH_ARGS_reset_ahb := +test=reset_ahb
BENCH_ARGS_reset_min := +test=reset_min +verilator+rand+reset+2 +verilator+seed+11
BENCH_ARGS_latency := +test=latency
BENCH_ARGS_retire_order := +test=retire_order
BENCH_ARGS_errors := +test=errors
BENCH_ARGS_link_guard := +test=link_guard

.PHONY: bench bench-build bench-model bench-checks bench-cases-check cases $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_RTL_LIST) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sgs_tb \
	  --Mdir $(BENCH_DIR)/obj -o sgs_tb -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# a run passes when the bench's last line is BENCH PASS; the simulator's own report lines start with '- '
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$*.log | tail -1); \
	figures=$$(grep '^FIGURE' $(BENCH_DIR)/logs/$*.log | sed 's/^FIGURE //' | tr '\n' ' '); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_DIR)/logs/$*.log; then \
	  printf '%-13s pass  %5.1f s  %s\n' $* $$seconds "$$figures"; \
	else \
	  printf '%-13s FAIL  %5.1f s  %s\n' $* $$seconds "$$(grep -m 3 -e ERROR -e '%Error' $(BENCH_DIR)/logs/$*.log | tr '\n' ' ')"; \
	  exit 1; \
	fi

# every run, and a count at the end; a failing run does not stop the others
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if $(MAKE) -f $(BENCH_MAKEFILE) --no-print-directory bench-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-model:
	python3 model/sgs_ref.py --self-test

cases:
	python3 model/gen_cases.py

# the committed inputs must be the ones that the generator writes now
bench-cases-check:
	@rm -rf $(BENCH_DIR)/cases
	@python3 model/gen_cases.py --out $(BENCH_DIR)/cases > /dev/null
	@for run in $$(ls $(BENCH_DIR)/cases); do diff -rq $(BENCH_DIR)/cases/$$run tests/cases/$$run || exit 1; done
	@echo "tests/cases matches model/gen_cases.py"

# every check of the bench must report a wrong expectation
bench-checks: $(BENCH_BINARY)
	python3 tb/bench_checks.py $(BENCH_BINARY) --period $(BENCH_PERIOD_NS) --work $(BENCH_DIR)/checks

# Release 1.1: the read-ahead change as an ECO on the closed 1.0 layouts of both revisions.
# The 1.0 sources stay as they are; the RTL and bench changes are patches in eco/ applied to a copy.

ECO_BUILD ?= build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SRC_1_0 := $(ECO_BUILD)/src_1_0_logic
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCH := eco/bench.patch
ECO_COPIED := rtl tb model design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco1-src eco1-bench eco1-bench-1.0-logic eco1-reason eco1-synth eco1-patch-point eco1-xprop-reset

# the copies: 1.1 (both patches) and the 1.1 bench on the 1.0 logic; cases come from the patched generator
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r $(ECO_COPIED) $(1)/
	for patch in $(2); do patch -p1 --quiet --no-backup-if-mismatch -d $(1) < $$patch; done
	cd $(1) && python3 model/gen_cases.py --out tests/cases > gen_cases.log
	sed -e 's://.*$$::' -e '/^ *$$/d' -e 's:^:$(1)/:' $(1)/rtl/files.f > $(1)/files_root.f
	sha256sum $(2) > $(1)/applied.txt
endef

$(ECO_SRC)/applied.txt: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

$(ECO_SRC_1_0)/applied.txt: $(ECO_BENCH_PATCH) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(ECO_SRC_1_0),$(ECO_BENCH_PATCH))

eco1-src: $(ECO_SRC)/applied.txt $(ECO_SRC_1_0)/applied.txt

# the bench from the copy's root, where its runs find their cases
eco1-bench: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk BENCH_DIR=$(CURDIR)/$(ECO_BUILD)/bench bench

eco1-bench-1.0-logic: $(ECO_SRC_1_0)/applied.txt
	$(MAKE) --no-print-directory -C $(ECO_SRC_1_0) -f tb/bench.mk BENCH_DIR=$(CURDIR)/$(ECO_BUILD)/bench_1_0_logic bench

# The reason for the change: the 1.1 bench fails on the 1.0 logic in the single_list run alone, at the
# 192-cycle queued case, and passes every other run.
eco1-reason: $(ECO_SRC_1_0)/applied.txt
	@status=0; $(MAKE) --no-print-directory eco1-bench-1.0-logic > $(ECO_BUILD)/reason.txt 2>&1 || status=$$?; \
	cat $(ECO_BUILD)/reason.txt | grep -v '^make'; \
	if [ $$status -eq 0 ]; then echo "error: the 1.1 bench passed on the 1.0 logic"; exit 1; fi; \
	grep -q '^single_list *FAIL' $(ECO_BUILD)/reason.txt || { echo "error: single_list did not fail"; exit 1; }; \
	grep -q 'FIGURE single_list_subrequests_per_kcycle_256_queued_192' $(ECO_BUILD)/bench_1_0_logic/logs/single_list.log \
	  || { echo "error: no 192-cycle figure"; exit 1; }; \
	test $$(grep -c ' FAIL ' $(ECO_BUILD)/reason.txt) -eq 1 || { echo "error: more than one run failed"; exit 1; }; \
	grep 'FIGURE single_list' $(ECO_BUILD)/bench_1_0_logic/logs/single_list.log

# the 1.1 logic synthesized as 1.0 was, the netlist of record of the 1.1 sign-off
eco1-synth: $(ECO_BUILD)/synth/1_synth.v

# the inner make, whose build folder this is, decides by the content of the inputs as for 1.0
ifneq ($(BUILD),$(ECO_BUILD)/synth)
$(ECO_BUILD)/synth/1_synth.v: $(ECO_SRC)/applied.txt FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD)/synth RTL_LIST=$(ECO_SRC)/files_root.f $@
endif

# four-state reset check of the 1.1 RTL
eco1-xprop-reset: $(ECO_SRC)/applied.txt
	python3 scripts/xprop_reset.py --files $(ECO_SRC)/files_root.f --out $(ECO_BUILD)/xprop_reset \
	  --simulator "$(FOUR_STATE_SIM)"

# Patch point: the nets of a 1.0 netlist that equal next_first and the complements of the four slot_ahead
# terms, found by evaluating the netlist's cones from the register values of an RTL run of the 1.0 logic
ECO_TRACE := $(ECO_BUILD)/patch_point/trace.vcd
ECO_TRACE_RUN := +test=random +seed=1
ECO_PATCH_SIGNALS := u_fetch.next_first $(foreach slot,0 1 2 3,u_fetch.slot_ahead[$(slot)])
ECO_PATCH_CONES := 'u_fetch.araddr_q*' 'u_fetch.burst_reader_q*'

$(ECO_TRACE): $(BENCH_SOURCES) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_RTL_LIST) eco/patch_point_dump.sv
	@mkdir -p $(@D)
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module patch_point_dump \
	  --Mdir $(@D)/obj -o dump -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) eco/patch_point_dump.sv > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }
	$(@D)/obj/dump $(ECO_TRACE_RUN) +trace_file=$@ +period_ns=$(BENCH_PERIOD_NS) > $(@D)/run.log 2>&1
	grep -q '^BENCH PASS' $(@D)/run.log

define eco_patch_point
	@mkdir -p $(@D)
	python3 scripts/patch_point.py --netlist $(1) --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --vcd $(ECO_TRACE) \
	  --scope patch_point_dump.bench.dut --clock clk_core --cone $(ECO_PATCH_CONES) \
	  --signal $(ECO_PATCH_SIGNALS) --hold scan_en=0 test_mode=0 --output $@
endef

$(ECO_BUILD)/base/patch_point.txt: $(ECO_TRACE) $(BUILD)/final.v scripts/patch_point.py
	$(call eco_patch_point,$(BUILD)/final.v)

$(ECO_BUILD)/strip/patch_point.txt: $(ECO_TRACE) $(STRIP_BUILD)/final.v scripts/patch_point.py
	$(call eco_patch_point,$(STRIP_BUILD)/final.v)

eco1-patch-point: $(ECO_BUILD)/base/patch_point.txt $(ECO_BUILD)/strip/patch_point.txt

# the patch alone on each revision's routed 1.0 database: its cells, the slack through the changed nets
# on the 1.0 parasitics, and the patched netlist that the equivalence check compares with the 1.1 RTL
.PHONY: eco1-patch-check

$(ECO_BUILD)/base/patch_check/slack.txt: $(ECO_BUILD)/base/patch_point.txt $(BUILD)/10_eco.odb \
  flow/eco1_patch.tcl flow/eco1_patch_check.tcl flow/settings.tcl $(FUNC_SDC)
	ECO1_FROM=$(BUILD)/10_eco ECO1_PATCH=flow/eco1_patch.tcl ECO1_PATCH_POINT=$(ECO_BUILD)/base/patch_point.txt \
	ECO1_CHECK=$(@D) CORNERS=slow $(LAYOUT) flow/eco1_patch_check.tcl > $(ECO_BUILD)/base/patch_check.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/base/patch_check.log; exit 1; }
	cat $@

$(ECO_BUILD)/strip/patch_check/slack.txt: $(ECO_BUILD)/strip/patch_point.txt $(STRIP_BUILD)/3_eco.odb \
  flow/eco1_patch.tcl flow/eco1_patch_check.tcl flow/settings.tcl $(FUNC_SDC)
	ECO1_FROM=$(STRIP_BUILD)/3_eco ECO1_PATCH=flow/eco1_patch.tcl ECO1_PATCH_POINT=$(ECO_BUILD)/strip/patch_point.txt \
	ECO1_CHECK=$(@D) CORNERS=slow $(LAYOUT) flow/eco1_patch_check.tcl > $(ECO_BUILD)/strip/patch_check.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/strip/patch_check.log; exit 1; }
	cat $@

eco1-patch-check: equivalence-eco1-patch-base equivalence-eco1-patch-strip equivalence-eco1-bad

# hand-off views of both 1.1 revisions, beside the 1.0 ones
.PHONY: handoff-1.1
$(eval $(call handoff_revision,base_1.1,$(ECO_BUILD)/base))
$(eval $(call handoff_revision,strip_1.1,$(ECO_BUILD)/strip))
handoff-1.1: handoff-base_1.1 handoff-strip_1.1

# Release 1.2: the 1 KB element rate as a change in metal alone on the 1.1 layouts of both revisions.
# The 1.0 and 1.1 sources stay as they are; the 1.2 RTL and bench changes are patches in eco/, applied
# after the 1.1 patches to copies of their own.

ECO2_BUILD ?= build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SRC_1_1 := $(ECO2_BUILD)/src_1_1_logic
ECO2_SRC_FAULT := $(ECO2_BUILD)/src_fault
ECO2_RTL_PATCH := eco/rtl_1_2.patch
ECO2_BENCH_PATCH := eco/bench_1_2.patch
ECO2_FAULT_PATCH := eco/fault_reader_swap.patch
ECO2_SPARES := eco/spares_1_2.tsv
ECO2_TRIALS := eco/spare_trials_1_2.tsv

.PHONY: eco2-src eco2-bench eco2-reason eco2-fault eco2-synth eco2-xprop-reset eco2-patch-point eco2-trial \
  eco2 eco2-base eco2-strip eco2-checks eco2-compare-pins eco2-masks eco2-masks-bad handoff-1.2 check-release-hashes \
  check-release-hashes-bad

$(ECO2_SRC)/applied.txt: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) \
  $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(ECO2_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH))

$(ECO2_SRC_1_1)/applied.txt: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(ECO2_SRC_1_1),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH))

$(ECO2_SRC_FAULT)/applied.txt: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) \
  $(ECO2_FAULT_PATCH) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(ECO2_SRC_FAULT),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) \
	  $(ECO2_FAULT_PATCH))

eco2-src: $(ECO2_SRC)/applied.txt $(ECO2_SRC_1_1)/applied.txt

eco2-bench: $(ECO2_SRC)/applied.txt
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk BENCH_DIR=$(CURDIR)/$(ECO2_BUILD)/bench bench

# The reason for the change: the 1.2 bench fails on the 1.1 logic in the single_list run alone, on the
# 1 KB floor, and passes every other run.
eco2-reason: $(ECO2_SRC_1_1)/applied.txt
	@status=0; $(MAKE) --no-print-directory -C $(ECO2_SRC_1_1) -f tb/bench.mk \
	  BENCH_DIR=$(CURDIR)/$(ECO2_BUILD)/bench_1_1_logic bench > $(ECO2_BUILD)/reason.txt 2>&1 || status=$$?; \
	grep -v '^make' $(ECO2_BUILD)/reason.txt; \
	if [ $$status -eq 0 ]; then echo "error: the 1.2 bench passed on the 1.1 logic"; exit 1; fi; \
	grep -q '^single_list *FAIL' $(ECO2_BUILD)/reason.txt || { echo "error: single_list did not fail"; exit 1; }; \
	test $$(grep -c ' FAIL ' $(ECO2_BUILD)/reason.txt) -eq 1 || { echo "error: more than one run failed"; exit 1; }; \
	grep -q 'subrequests per 1000 cycles, expected at least 4000' $(ECO2_BUILD)/bench_1_1_logic/logs/single_list.log \
	  || { echo "error: single_list did not fail on the 1 KB floor"; exit 1; }; \
	grep 'FIGURE single_list\|ERROR' $(ECO2_BUILD)/bench_1_1_logic/logs/single_list.log

# A hand-made fault that swaps the roles of the two list readers passes every run of the 1.1 bench;
# the 1.2 bench must stop it on the workload floor alone.
eco2-fault: $(ECO2_SRC_FAULT)/applied.txt
	@status=0; $(MAKE) --no-print-directory -C $(ECO2_SRC_FAULT) -f tb/bench.mk \
	  BENCH_DIR=$(CURDIR)/$(ECO2_BUILD)/bench_fault bench > $(ECO2_BUILD)/fault.txt 2>&1 || status=$$?; \
	grep -v '^make' $(ECO2_BUILD)/fault.txt; \
	if [ $$status -eq 0 ]; then echo "error: the 1.2 bench passed with the reader swap"; exit 1; fi; \
	grep -q '^workload *FAIL' $(ECO2_BUILD)/fault.txt || { echo "error: workload did not fail"; exit 1; }; \
	test $$(grep -c ' FAIL ' $(ECO2_BUILD)/fault.txt) -eq 1 || { echo "error: more than one run failed"; exit 1; }; \
	grep -q 'expected at least 2400' $(ECO2_BUILD)/bench_fault/logs/workload.log \
	  || { echo "error: workload did not fail on its floor"; exit 1; }

# the 1.2 logic synthesized as 1.0 and 1.1 were, the netlist of record of the 1.2 sign-off
eco2-synth: $(ECO2_BUILD)/synth/1_synth.v

ifneq ($(BUILD),$(ECO2_BUILD)/synth)
$(ECO2_BUILD)/synth/1_synth.v: $(ECO2_SRC)/applied.txt FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD)/synth RTL_LIST=$(ECO2_SRC)/files_root.f $@
endif

eco2-xprop-reset: $(ECO2_SRC)/applied.txt
	python3 scripts/xprop_reset.py --files $(ECO2_SRC)/files_root.f --out $(ECO2_BUILD)/xprop_reset \
	  --simulator "$(FOUR_STATE_SIM)"

# Patch point: the nets of each 1.1 netlist that carry the buffer's load, slot select, last entry and
# reset, found by evaluating the netlist's cones from the register values of RTL runs of the 1.1 logic.
# The workload run reads every slot often; the core reset run gives the reset. A slot's release term and
# its read enable are looked for too, and reported, though neither netlist has them.
ECO2_TRACE_DIR := $(ECO2_BUILD)/patch_point
ECO2_BUFFER := u_fetch.u_buffer
ECO2_SLOT_EXPRESSIONS = \
  'select[0]=!$(ECO2_BUFFER).oldest_slot[1]&!$(ECO2_BUFFER).oldest_slot[0]' 'last_entry[0]=$(ECO2_BUFFER).read_q[0]&$(ECO2_BUFFER).read_q[1]&$(ECO2_BUFFER).read_q[2]' \
  'select[1]=!$(ECO2_BUFFER).oldest_slot[1]&$(ECO2_BUFFER).oldest_slot[0]' 'last_entry[1]=$(ECO2_BUFFER).read_q[4]&$(ECO2_BUFFER).read_q[5]&$(ECO2_BUFFER).read_q[6]' \
  'select[2]=$(ECO2_BUFFER).oldest_slot[1]&!$(ECO2_BUFFER).oldest_slot[0]' 'last_entry[2]=$(ECO2_BUFFER).read_q[8]&$(ECO2_BUFFER).read_q[9]&$(ECO2_BUFFER).read_q[10]' \
  'select[3]=$(ECO2_BUFFER).oldest_slot[1]&$(ECO2_BUFFER).oldest_slot[0]' 'last_entry[3]=$(ECO2_BUFFER).read_q[12]&$(ECO2_BUFFER).read_q[13]&$(ECO2_BUFFER).read_q[14]'
ECO2_PROBES = \
  'read_enable[0]=$(ECO2_BUFFER).load&!$(ECO2_BUFFER).oldest_slot[1]&!$(ECO2_BUFFER).oldest_slot[0]' 'spent[0]=!$(ECO2_BUFFER).open_q[0]&!($(ECO2_BUFFER).read_q[0]^$(ECO2_BUFFER).fill_q[0])&!($(ECO2_BUFFER).read_q[1]^$(ECO2_BUFFER).fill_q[1])&!($(ECO2_BUFFER).read_q[2]^$(ECO2_BUFFER).fill_q[2])&!($(ECO2_BUFFER).read_q[3]^$(ECO2_BUFFER).fill_q[3])' \
  'read_enable[1]=$(ECO2_BUFFER).load&!$(ECO2_BUFFER).oldest_slot[1]&$(ECO2_BUFFER).oldest_slot[0]' 'spent[1]=!$(ECO2_BUFFER).open_q[1]&!($(ECO2_BUFFER).read_q[4]^$(ECO2_BUFFER).fill_q[4])&!($(ECO2_BUFFER).read_q[5]^$(ECO2_BUFFER).fill_q[5])&!($(ECO2_BUFFER).read_q[6]^$(ECO2_BUFFER).fill_q[6])&!($(ECO2_BUFFER).read_q[7]^$(ECO2_BUFFER).fill_q[7])' \
  'read_enable[2]=$(ECO2_BUFFER).load&$(ECO2_BUFFER).oldest_slot[1]&!$(ECO2_BUFFER).oldest_slot[0]' 'spent[2]=!$(ECO2_BUFFER).open_q[2]&!($(ECO2_BUFFER).read_q[8]^$(ECO2_BUFFER).fill_q[8])&!($(ECO2_BUFFER).read_q[9]^$(ECO2_BUFFER).fill_q[9])&!($(ECO2_BUFFER).read_q[10]^$(ECO2_BUFFER).fill_q[10])&!($(ECO2_BUFFER).read_q[11]^$(ECO2_BUFFER).fill_q[11])' \
  'read_enable[3]=$(ECO2_BUFFER).load&$(ECO2_BUFFER).oldest_slot[1]&$(ECO2_BUFFER).oldest_slot[0]' 'spent[3]=!$(ECO2_BUFFER).open_q[3]&!($(ECO2_BUFFER).read_q[12]^$(ECO2_BUFFER).fill_q[12])&!($(ECO2_BUFFER).read_q[13]^$(ECO2_BUFFER).fill_q[13])&!($(ECO2_BUFFER).read_q[14]^$(ECO2_BUFFER).fill_q[14])&!($(ECO2_BUFFER).read_q[15]^$(ECO2_BUFFER).fill_q[15])'

$(ECO2_TRACE_DIR)/obj/dump: $(ECO_SRC)/applied.txt eco/patch_point_dump.sv
	@mkdir -p $(@D)
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module patch_point_dump \
	  --Mdir $(@D) -o dump -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_CELLS) $(ECO_SRC)/tb/macros/*.v \
	  $$(cat $(ECO_SRC)/files_root.f) $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES)) eco/patch_point_dump.sv \
	  > $(ECO2_TRACE_DIR)/build.log 2>&1 || { tail -40 $(ECO2_TRACE_DIR)/build.log; exit 1; }

$(ECO2_TRACE_DIR)/%.vcd: $(ECO2_TRACE_DIR)/obj/dump
	$< +test=$* +cases=$(ECO_SRC)/tests/cases +trace_file=$@ +period_ns=$(BENCH_PERIOD_NS) > $(ECO2_TRACE_DIR)/$*.log 2>&1
	grep -q '^BENCH PASS' $(ECO2_TRACE_DIR)/$*.log

define eco2_patch_point
	@mkdir -p $(@D)
	python3 scripts/patch_point.py --netlist $(1) --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) \
	  --vcd $(ECO2_TRACE_DIR)/workload.vcd --scope patch_point_dump.bench.dut --clock clk_core \
	  --cone '$(ECO2_BUFFER).head_*' '$(ECO2_BUFFER).read_q*' '$(ECO2_BUFFER).busy_q*' \
	  --signal $(ECO2_BUFFER).load $(ECO2_SLOT_EXPRESSIONS) --probe $(ECO2_PROBES) \
	  --hold scan_en=0 test_mode=0 --output $(@D)/patch_point.txt
	python3 scripts/patch_point.py --netlist $(1) --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) \
	  --vcd $(ECO2_TRACE_DIR)/reset_core.vcd --scope patch_point_dump.bench.dut --clock clk_core \
	  --cone '$(ECO2_BUFFER).busy_q*' --signal $(ECO2_BUFFER).rst \
	  --hold scan_en=0 test_mode=0 --output $(@D)/patch_point_reset.txt
endef

$(ECO2_BUILD)/base/patch_point.txt: $(ECO2_TRACE_DIR)/workload.vcd $(ECO2_TRACE_DIR)/reset_core.vcd \
  $(ECO1_OUT)/base/final.v scripts/patch_point.py
	$(call eco2_patch_point,$(ECO1_OUT)/base/final.v)

$(ECO2_BUILD)/strip/patch_point.txt: $(ECO2_TRACE_DIR)/workload.vcd $(ECO2_TRACE_DIR)/reset_core.vcd \
  $(ECO1_OUT)/strip/final.v scripts/patch_point.py
	$(call eco2_patch_point,$(ECO1_OUT)/strip/final.v)

eco2-patch-point: $(ECO2_BUILD)/base/patch_point.txt $(ECO2_BUILD)/strip/patch_point.txt

# one run of the ECO script: $(1) revision, $(2) output folder, $(3) spare choice file
eco2_run = mkdir -p $(2)/logs && ECO2_FROM=$(ECO1_OUT)/$(1)/final ECO2_BUILD=$(2) ECO2_PATCH=flow/eco2_patch.tcl \
  ECO2_PATCH_POINT="$(ECO2_BUILD)/$(1)/patch_point.txt $(ECO2_BUILD)/$(1)/patch_point_reset.txt" \
  ECO2_SPARES=$(3) ECO2_REVISION=$(1) CORNERS="slow fast" /usr/bin/time -a -o $(2)/logs/stage_times.txt \
  -f "final.odb %e s" $(LAYOUT) flow/eco2.tcl > $(2)/logs/eco2.log 2>&1

# The spares cannot move, so each candidate choice of eco/spare_trials_1_2.tsv is routed and extracted
# on a scratch copy of the 1.1 database, and its changed paths timed at both corners. The table ranks
# them; the choice of record is eco/spares_1_2.tsv.
ECO2_CANDIDATES = $(shell awk -F'\t' '$$1 !~ /^(#|candidate)/ && NF >= 6 { print $$1 }' $(ECO2_TRIALS) | sort -u)

define eco2_trial_revision
$(ECO2_BUILD)/trial/$(1)/trials.txt: $(ECO2_TRIALS) $(ECO2_BUILD)/$(1)/patch_point.txt $(ECO1_OUT)/$(1)/final.odb \
  flow/eco2.tcl flow/eco2_patch.tcl flow/settings.tcl scripts/spare_trial.py $(FUNC_SDC) $(SHIFT_SDC)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	for candidate in $$(ECO2_CANDIDATES); do \
	  mkdir -p $$(@D)/$$$$candidate; \
	  awk -F'\t' -v OFS='\t' -v c=$$$$candidate '$$$$1 == c { $$$$1 = ""; sub(/^\t/, ""); print }' $(ECO2_TRIALS) \
	    > $$(@D)/$$$$candidate/spares.tsv; \
	  $$(call eco2_run,$(1),$$(@D)/$$$$candidate,$$(@D)/$$$$candidate/spares.tsv) || true; \
	done
	python3 scripts/spare_trial.py --trials $$(@D) --revision $(1) --chosen $(ECO2_SPARES) | tee $$@
endef
$(eval $(call eco2_trial_revision,base))
$(eval $(call eco2_trial_revision,strip))

eco2-trial: $(ECO2_BUILD)/trial/base/trials.txt $(ECO2_BUILD)/trial/strip/trials.txt

# the ECO of record on each revision's 1.1 final database, then its stream and checks
define eco2_revision
eco2-$(1): $(ECO2_BUILD)/$(1)/final.gds

eco2_$(1)_INPUTS = flow/settings.tcl flow/eco2.tcl flow/eco2_patch.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO2_SPARES) \
  $(ECO2_BUILD)/$(1)/patch_point.txt $(ECO1_OUT)/$(1)/final.odb $(ECO1_OUT)/$(1)/final.spef
eco2_$(1)_SETTINGS = $(ROUTE_ADJUSTMENT) $(ROUTE_UPPER_ADJUSTMENT) $(LAYOUT_DONT_USE)
$(ECO2_BUILD)/$(1).hash: FORCE $(ECO1_OUT)/$(1)/final.odb $(ECO2_BUILD)/$(1)/patch_point.txt
	@{ echo '$$(strip $$(eco2_$(1)_SETTINGS))'; sha256sum $$(eco2_$(1)_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(ECO2_BUILD)/$(1)/final.odb: $(ECO2_BUILD)/$(1).hash
	$$(call eco2_run,$(1),$(ECO2_BUILD)/$(1),$(ECO2_SPARES)) || { tail -20 $(ECO2_BUILD)/$(1)/logs/eco2.log; exit 1; }
	grep '^eco2' $(ECO2_BUILD)/$(1)/logs/eco2.log
	cp $(ECO1_OUT)/$(1)/scan_chains.tsv $(ECO2_BUILD)/$(1)/scan_chains.tsv
$(ECO2_BUILD)/$(1)/final.def $(ECO2_BUILD)/$(1)/final.v $(ECO2_BUILD)/$(1)/final.spef \
  $(ECO2_BUILD)/$(1)/scan_chains.tsv: $(ECO2_BUILD)/$(1)/final.odb ;

$(ECO2_BUILD)/$(1)/final.gds: $(ECO2_BUILD)/$(1)/final.odb flow/stream.py
	python3 flow/stream.py --def $(ECO2_BUILD)/$(1)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake*' --top $(TOP) --output $$@ \
	  > $(ECO2_BUILD)/$(1)/logs/stream.log 2>&1 || { tail -20 $(ECO2_BUILD)/$(1)/logs/stream.log; exit 1; }

$(ECO2_BUILD)/$(1)/reports/final/timing.txt: private BUILD = $(ECO2_BUILD)/$(1)
$(ECO2_BUILD)/$(1)/reports/final/timing.txt: $(ECO2_BUILD)/$(1)/final.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$$(call timing_reports,final,$$(@D))

$(ECO2_BUILD)/$(1)/reports/final/clocks.txt: private BUILD = $(ECO2_BUILD)/$(1)
$(ECO2_BUILD)/$(1)/reports/final/clocks.txt: $(ECO2_BUILD)/$(1)/final.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$$(call clock_reports,final,$$(@D))

$(ECO2_BUILD)/$(1)/check_route.txt: $(ECO2_BUILD)/$(1)/reports/final/timing.txt scripts/check_route.py
	python3 scripts/check_route.py --summary $(ECO2_BUILD)/$(1)/reports/eco2_route_summary.txt \
	  --timing $(ECO2_BUILD)/$(1)/reports/final --modes func shift --corners slow fast --pending signoff/pending \
	  --name $(TOP)_eco2_$(1) | tee $$@

$(ECO2_BUILD)/$(1)/check_floorplan.txt: $(ECO2_BUILD)/$(1)/final.odb scripts/check_floorplan.py flow/floorplan.toml
	python3 scripts/check_floorplan.py --def $(ECO2_BUILD)/$(1)/final.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --stage routed --revision $(1) $(STRIP_APPLIED_$(1)) | tee $$@

$(ECO2_BUILD)/$(1)/scan_shift/result.txt: $(ECO2_BUILD)/$(1)/final.odb scripts/scan_shift.py
	@mkdir -p $$(@D)
	python3 scripts/scan_shift.py --netlist $(ECO2_BUILD)/$(1)/final.v \
	  --chain-table $(ECO2_BUILD)/$(1)/scan_chains.tsv --out $$(@D) | tee $$@.new
	mv $$@.new $$@

# the layers that the change remakes, none of them below the first metal
$(ECO2_BUILD)/$(1)/masks.txt: $(ECO2_BUILD)/$(1)/final.gds $(ECO1_OUT)/$(1)/final.gds scripts/mask_layers.py
	python3 scripts/mask_layers.py --old $(ECO1_OUT)/$(1)/final.gds --new $(ECO2_BUILD)/$(1)/final.gds \
	  --layer-properties $(PLATFORM)/KLayout/asap7.lyp --top $(TOP) --output $$@.new
	mv $$@.new $$@

ECO2_CHECKS_$(1) := $(ECO2_BUILD)/$(1)/reports/final/timing.txt $(ECO2_BUILD)/$(1)/reports/final/clocks.txt \
  $(ECO2_BUILD)/$(1)/check_route.txt $(ECO2_BUILD)/$(1)/check_floorplan.txt $(ECO2_BUILD)/$(1)/scan_shift/result.txt \
  $(ECO2_BUILD)/$(1)/masks.txt
endef

$(eval $(call eco2_revision,base))
$(eval $(call eco2_revision,strip))

eco2: eco2-base eco2-strip

# pins of the two 1.2 revisions
eco2-compare-pins: $(ECO2_BUILD)/compare_pins.txt
$(ECO2_BUILD)/compare_pins.txt: $(ECO2_BUILD)/base/final.odb $(ECO2_BUILD)/strip/final.odb scripts/compare_pins.py
	python3 scripts/compare_pins.py --base $(ECO2_BUILD)/base/final.def --strip $(ECO2_BUILD)/strip/final.def | tee $@

# a mask comparison of two revisions must fail, since their cells stand in other places
eco2-masks-bad: $(ECO1_OUT)/base/final.gds $(ECO1_OUT)/strip/final.gds scripts/mask_layers.py
	@mkdir -p $(ECO2_BUILD)/masks_bad
	if python3 scripts/mask_layers.py --old $(ECO1_OUT)/base/final.gds --new $(ECO1_OUT)/strip/final.gds \
	  --layer-properties $(PLATFORM)/KLayout/asap7.lyp --top $(TOP) --output $(ECO2_BUILD)/masks_bad/masks.txt \
	  > $(ECO2_BUILD)/masks_bad/run.log 2>&1; then echo "error: two revisions compared as a metal-only change"; exit 1; fi
	grep 'below M1' $(ECO2_BUILD)/masks_bad/run.log

eco2-masks: $(ECO2_BUILD)/base/masks.txt $(ECO2_BUILD)/strip/masks.txt eco2-masks-bad

eco2-checks: $(ECO2_CHECKS_base) $(ECO2_CHECKS_strip) $(ECO2_BUILD)/compare_pins.txt eco2-masks-bad

# hand-off views of both 1.2 revisions, beside the earlier ones
$(eval $(call handoff_revision,base_1.2,$(ECO2_BUILD)/base))
$(eval $(call handoff_revision,strip_1.2,$(ECO2_BUILD)/strip))
handoff-1.2: handoff-base_1.2 handoff-strip_1.2

# the rebuilt layouts of the three releases are the released ones, GDS included
RELEASE_HASHES := signoff/release_hashes.sha256
check-release-hashes: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds \
  $(STRIP_BUILD)/final.def $(STRIP_BUILD)/final.v $(STRIP_BUILD)/final.gds \
  $(ECO1_OUT)/base/final.def $(ECO1_OUT)/base/final.v $(ECO1_OUT)/base/final.gds \
  $(ECO1_OUT)/strip/final.def $(ECO1_OUT)/strip/final.v $(ECO1_OUT)/strip/final.gds \
  $(ECO2_BUILD)/base/final.def $(ECO2_BUILD)/base/final.v $(ECO2_BUILD)/base/final.gds \
  $(ECO2_BUILD)/strip/final.def $(ECO2_BUILD)/strip/final.v $(ECO2_BUILD)/strip/final.gds
	sha256sum --check --strict $(RELEASE_HASHES)

# The slot release of 1.2 rests on the last entry of a slot arriving only with the final beat of its
# burst. A watch beside the bench checks that every load of an eighth entry finds its slot closed and
# full, in the runs that read whole slots; with +break_last_entry it must report every load.
ECO2_WATCH := $(ECO2_BUILD)/last_entry
ECO2_WATCH_RUNS := workload single_list aligned random latency link_guard

$(ECO2_WATCH)/obj/watch: $(ECO2_SRC)/applied.txt eco/last_entry_check.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module last_entry_check \
	  --Mdir $(@D) -o watch -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) $(BENCH_CELLS) $(ECO2_SRC)/tb/macros/*.v \
	  $$(cat $(ECO2_SRC)/files_root.f) $(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES)) eco/last_entry_check.sv \
	  > $(ECO2_WATCH)/build.log 2>&1 || { tail -40 $(ECO2_WATCH)/build.log; exit 1; }

.PHONY: eco2-last-entry
eco2-last-entry: $(ECO2_WATCH)/obj/watch
	@for run in $(ECO2_WATCH_RUNS); do \
	  $< +test=$$run +seed=1 +cases=$(ECO2_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) > $(ECO2_WATCH)/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(ECO2_WATCH)/$$run.log || { echo "error: $$run did not pass"; exit 1; }; \
	  grep '^LAST ENTRY' $(ECO2_WATCH)/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^LAST ENTRY PASS' $(ECO2_WATCH)/$$run.log || exit 1; \
	done
	@$< +test=aligned +break_last_entry +cases=$(ECO2_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO2_WATCH)/break.log 2>&1; \
	grep -q '^LAST ENTRY FAIL' $(ECO2_WATCH)/break.log || { echo "error: the inverted watch passed"; exit 1; }; \
	grep '^LAST ENTRY FAIL' $(ECO2_WATCH)/break.log | sed 's/^/inverted: /'

# The 1.1 final netlist is not the 1.2 logic. The equivalence checker ends undecided on it (listed miss
# eco2-misses), so a simulation shows it: the bench's single_list run drives the 1.2 RTL, and the 1.2
# and 1.1 base final netlists run beside it on the same inputs, every output compared. The 1.2 netlist
# must show no difference, which shows that the comparison itself is sound, and the 1.1 netlist one.
ECO2_LOCKSTEP := $(ECO2_BUILD)/lockstep
ECO2_LOCKSTEP_COMPARE := --compare gl12=$(ECO2_BUILD)/base/final.v=equal --compare gl11=$(ECO_BUILD)/base/final.v=differ

$(ECO2_BUILD)/lockstep.txt: $(ECO2_SRC)/applied.txt $(ECO2_BUILD)/base/final.v $(ECO_BUILD)/base/final.v \
  scripts/lockstep.py tools/tools.mk
	python3 scripts/lockstep.py $(ECO2_LOCKSTEP_COMPARE) --src $(ECO2_SRC) --out $(ECO2_LOCKSTEP) \
	  --simulator "$(LOCKSTEP_SIM)" --period-ns $(BENCH_PERIOD_NS) \
	  --bench-args "+test=single_list +seed=1 +cases=$(ECO2_SRC)/tests/cases" \
	  > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco2-unequal eco2-unequal-bad
eco2-unequal: $(ECO2_BUILD)/lockstep.txt
	@cat $<

# the judgement must fail on each wrong expectation: the 1.2 netlist taken as one that differs, and
# the 1.1 netlist as one that is equal
eco2-unequal-bad: $(ECO2_BUILD)/lockstep.txt
	@for wrong in gl12=$(ECO2_BUILD)/base/final.v=differ gl11=$(ECO_BUILD)/base/final.v=equal; do \
	  if python3 scripts/lockstep.py --log $(ECO2_LOCKSTEP)/run.log --out $(ECO2_LOCKSTEP) --compare $$wrong \
	    > $(ECO2_BUILD)/lockstep_bad.txt 2>&1; then \
	    cat $(ECO2_BUILD)/lockstep_bad.txt; echo "error: $$wrong passed"; exit 1; fi; \
	  grep -e ': the netlist' -e ': no output differs, so' $(ECO2_BUILD)/lockstep_bad.txt | sed "s/^/$${wrong%%=*} wrong: /"; \
	  grep -q '^LOCKSTEP FAIL' $(ECO2_BUILD)/lockstep_bad.txt || { echo "error: no LOCKSTEP FAIL"; exit 1; }; \
	done

# the hash check must fail on a list with one hash changed
check-release-hashes-bad: check-release-hashes
	@mkdir -p $(ECO2_BUILD)/hashes_bad
	sed -E '1s/^0/1/;t;1s/^./0/' $(RELEASE_HASHES) > $(ECO2_BUILD)/hashes_bad/release_hashes.sha256
	if sha256sum --check --strict --quiet $(ECO2_BUILD)/hashes_bad/release_hashes.sha256 > $(ECO2_BUILD)/hashes_bad/run.log 2>&1; then \
	  echo "error: a changed hash passed"; exit 1; fi
	grep FAILED $(ECO2_BUILD)/hashes_bad/run.log

# picture of the 1.2 base around the fetch buffer, with the changed nets highlighted on the placed cells
.PHONY: eco2_picture
eco2_picture: runs/layout_eco2.png
runs/layout_eco2.png: $(ECO2_BUILD)/base/final.odb flow/image.tcl
	@mkdir -p $(ECO2_BUILD)/base/images
	awk '$$1 == "changed" { print $$2 }' $(ECO2_BUILD)/base/reports/eco2_nets.txt > $(ECO2_BUILD)/base/images/changed_nets.txt
	IMAGE_DEF=$(ECO2_BUILD)/base/final.def IMAGE_PNG=$(ECO2_BUILD)/base/images/changed.png IMAGE_POWER=0 IMAGE_ROUTING=0 \
	IMAGE_RESOLUTION=0.04 IMAGE_AREA='36 58 74 112' IMAGE_HIGHLIGHT=$(ECO2_BUILD)/base/images/changed_nets.txt \
	$(LAYOUT_VIEWER_GUI) flow/image.tcl > $(ECO2_BUILD)/base/logs/image_changed.log 2>&1
	convert $(ECO2_BUILD)/base/images/changed.png -resize 700x -colors 128 -strip $@

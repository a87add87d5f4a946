# equivalence of the flow's last netlist with the RTL

EQUIVALENCE_BUILD := build/equivalence
EQUIVALENCE_NETLIST ?= $(or $(FINAL_NETLIST),$(EQUIVALENCE_BUILD)/netlists/7_place.v)
EQUIVALENCE_HINTS ?= $(BUILD)/synth_stages
EQUIVALENCE_THREADS ?= $(THREADS)
EQUIVALENCE_BUDGET_S ?= 1800

# functional mode only: scan and test mode held off, scan outputs compared nowhere
EQUIVALENCE_CLOCKS := clk_core hclk scan_clk
EQUIVALENCE_CONSTANTS := scan_en=0 test_mode=0
EQUIVALENCE_REMOVED_PORTS := scan_out

# the deliberate fault of equivalence-bad
EQUIVALENCE_BAD_NET := ret_valid
EQUIVALENCE_BAD_INVERTER := INVx1_ASAP7_75t_R

# cells without logic, left out of netlists written from a layout and dropped from the final netlist
EQUIVALENCE_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

EQUIVALENCE_LIBERTY = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
EQUIVALENCE_REFERENCE = $(EQUIVALENCE_BUILD)/reference.v
EQUIVALENCE_JOB = python3 tools/equivalence_job.py --reference $(EQUIVALENCE_REFERENCE) \
  --netlist $(EQUIVALENCE_NETLIST) --top $(TOP) --liberty $(EQUIVALENCE_LIBERTY) \
  --clock $(EQUIVALENCE_CLOCKS) --constant $(EQUIVALENCE_CONSTANTS) \
  --remove-port $(EQUIVALENCE_REMOVED_PORTS) --remove-cell $(EQUIVALENCE_PHYSICAL_CELLS) \
  --hints $(EQUIVALENCE_HINTS) \
  --budget $(EQUIVALENCE_BUDGET_S) --threads $(EQUIVALENCE_THREADS)

.PHONY: equivalence equivalence-bad

# reference from the RTL, without the scan outputs that only the layout drives
$(EQUIVALENCE_BUILD)/reference.v: $(RTL_LIST) $(RTL_SOURCES)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(EQUIVALENCE_BUILD)/reference_findings.txt -o $@ $(RTL_SOURCES) \
	  > $(EQUIVALENCE_BUILD)/reference.log 2>&1 || { tail -n 20 $(EQUIVALENCE_BUILD)/reference.log; exit 1; }

# netlist of a layout stage
$(EQUIVALENCE_BUILD)/netlists/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< '$(EQUIVALENCE_PHYSICAL_CELLS)' $@ > $(@:.v=.tcl)
	$(LAYOUT) $(@:.v=.tcl) > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

# Only exit 0 passes. Exit 2 (no answer within the budget) can hide a real
# difference, so it fails like any other code.
equivalence: $(EQUIVALENCE_BUILD)/reference.v $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIVALENCE_BUILD)/check
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/check
	cd "$$(realpath $(EQUIVALENCE_BUILD)/check)" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != 0 ]; then echo "error: $(EQUIVALENCE_NETLIST) is not proved equal to the RTL (exit $$status)"; exit 1; fi

# The same job on a copy with the driver of one output inverted must end as
# not equivalent (exit 1) and name that output.
equivalence-bad: $(EQUIVALENCE_BUILD)/reference.v $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIVALENCE_BUILD)/bad
	$(EQUIVALENCE_JOB) --work $(EQUIVALENCE_BUILD)/bad \
	  --invert-driver $(EQUIVALENCE_BAD_NET) --inverter $(EQUIVALENCE_BAD_INVERTER)
	cd "$$(realpath $(EQUIVALENCE_BUILD)/bad)" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != 1 ]; then echo "error: the inverted $(EQUIVALENCE_BAD_NET) gave exit $$status, not 1"; exit 1; fi; \
	  grep -q '$(EQUIVALENCE_BAD_NET)' report.json || { echo "error: the report does not name $(EQUIVALENCE_BAD_NET)"; exit 1; }

# The strip revision's final netlist against the RTL, and against the frozen netlist of the base, which
# make synthesizes from the frozen RTL. Each job has a folder of its own under the strip's build.
STRIP_BASE ?= $(BUILD)
STRIP_BUILD ?= build/strip
STRIP_EQUIVALENCE := $(STRIP_BUILD)/equivalence

.PHONY: equivalence-strip equivalence-strip-frozen

# the frozen netlist as a reference, without the scan outputs that only the layout drives
$(STRIP_EQUIVALENCE)/frozen.v: $(STRIP_BASE)/1_synth.v
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(STRIP_EQUIVALENCE)/frozen_findings.txt -o $@ $< \
	  > $(STRIP_EQUIVALENCE)/frozen.log 2>&1 || { tail -n 20 $(STRIP_EQUIVALENCE)/frozen.log; exit 1; }

equivalence-strip: EQUIVALENCE_NETLIST = $(STRIP_BUILD)/final.v
equivalence-strip: EQUIVALENCE_HINTS = $(STRIP_BASE)/synth_stages
equivalence-strip: $(EQUIVALENCE_BUILD)/reference.v $(STRIP_BUILD)/final.v $(STRIP_BASE)/1_synth.v
	rm -rf $(STRIP_EQUIVALENCE)/rtl
	$(EQUIVALENCE_JOB) --work $(STRIP_EQUIVALENCE)/rtl
	cd "$$(realpath $(STRIP_EQUIVALENCE)/rtl)" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != 0 ]; then echo "error: $(EQUIVALENCE_NETLIST) is not proved equal to the RTL (exit $$status)"; exit 1; fi

# registers keep their names from synthesis through the layout, so the job needs no hints
equivalence-strip-frozen: EQUIVALENCE_REFERENCE = $(STRIP_EQUIVALENCE)/frozen.v
equivalence-strip-frozen: EQUIVALENCE_NETLIST = $(STRIP_BUILD)/final.v
equivalence-strip-frozen: EQUIVALENCE_HINTS =
equivalence-strip-frozen: $(STRIP_EQUIVALENCE)/frozen.v $(STRIP_BUILD)/final.v
	rm -rf $(STRIP_EQUIVALENCE)/frozen
	$(EQUIVALENCE_JOB) --work $(STRIP_EQUIVALENCE)/frozen
	cd "$$(realpath $(STRIP_EQUIVALENCE)/frozen)" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != 0 ]; then echo "error: $(EQUIVALENCE_NETLIST) is not proved equal to the frozen netlist (exit $$status)"; exit 1; fi

# Release 1.1: the patched netlists against the 1.1 RTL of the patched copy. The patch check's netlist
# is the 1.0 layout with the patch alone, before any layout work; the final netlists are the ECO's.
# The 1.0 final netlist must fail against the 1.1 RTL. The hints come from the 1.1 synthesis, whose
# stages name the new logic; with the 1.0 stages the search took five times as long.
ECO_BUILD ?= build/eco1
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence
ECO_EQUIVALENCE_HINTS := $(ECO_BUILD)/synth/synth_stages

.PHONY: equivalence-eco1-patch-base equivalence-eco1-patch-strip equivalence-eco1-base equivalence-eco1-strip \
  equivalence-eco1-bad

$(ECO_EQUIVALENCE)/reference.v: $(ECO_BUILD)/src/applied.txt
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(ECO_EQUIVALENCE)/reference_findings.txt -o $@ $$(cat $(ECO_BUILD)/src/files_root.f) \
	  > $(ECO_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(ECO_EQUIVALENCE)/reference.log; exit 1; }

# one job: $(1) its folder under the 1.1 build, $(2) the exit code that passes, $(3) what a pass means
define eco_equivalence_job
	rm -rf $(ECO_EQUIVALENCE)/$(1)
	$(EQUIVALENCE_JOB) --work $(ECO_EQUIVALENCE)/$(1)
	cd "$$(realpath $(ECO_EQUIVALENCE)/$(1))" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != $(2) ]; then echo "error: $(EQUIVALENCE_NETLIST) against the 1.1 RTL gave exit $$status, not $(2) ($(3))"; exit 1; fi
endef

equivalence-eco1-patch-base: EQUIVALENCE_REFERENCE = $(ECO_EQUIVALENCE)/reference.v
equivalence-eco1-patch-base: EQUIVALENCE_HINTS = $(ECO_EQUIVALENCE_HINTS)
equivalence-eco1-patch-base: EQUIVALENCE_NETLIST = $(ECO_BUILD)/base/patch_check/patched.v
equivalence-eco1-patch-base: $(ECO_EQUIVALENCE)/reference.v $(ECO_BUILD)/base/patch_check/slack.txt $(ECO_BUILD)/synth/1_synth.v
	$(call eco_equivalence_job,patch_base,0,equal)

equivalence-eco1-patch-strip: EQUIVALENCE_REFERENCE = $(ECO_EQUIVALENCE)/reference.v
equivalence-eco1-patch-strip: EQUIVALENCE_HINTS = $(ECO_EQUIVALENCE_HINTS)
equivalence-eco1-patch-strip: EQUIVALENCE_NETLIST = $(ECO_BUILD)/strip/patch_check/patched.v
equivalence-eco1-patch-strip: $(ECO_EQUIVALENCE)/reference.v $(ECO_BUILD)/strip/patch_check/slack.txt $(ECO_BUILD)/synth/1_synth.v
	$(call eco_equivalence_job,patch_strip,0,equal)

equivalence-eco1-base: EQUIVALENCE_REFERENCE = $(ECO_EQUIVALENCE)/reference.v
equivalence-eco1-base: EQUIVALENCE_HINTS = $(ECO_EQUIVALENCE_HINTS)
equivalence-eco1-base: EQUIVALENCE_NETLIST = $(ECO_BUILD)/base/final.v
equivalence-eco1-base: $(ECO_EQUIVALENCE)/reference.v $(ECO_BUILD)/base/final.v $(ECO_BUILD)/synth/1_synth.v
	$(call eco_equivalence_job,base,0,equal)

equivalence-eco1-strip: EQUIVALENCE_REFERENCE = $(ECO_EQUIVALENCE)/reference.v
equivalence-eco1-strip: EQUIVALENCE_HINTS = $(ECO_EQUIVALENCE_HINTS)
equivalence-eco1-strip: EQUIVALENCE_NETLIST = $(ECO_BUILD)/strip/final.v
equivalence-eco1-strip: $(ECO_EQUIVALENCE)/reference.v $(ECO_BUILD)/strip/final.v $(ECO_BUILD)/synth/1_synth.v
	$(call eco_equivalence_job,strip,0,equal)

equivalence-eco1-bad: EQUIVALENCE_REFERENCE = $(ECO_EQUIVALENCE)/reference.v
equivalence-eco1-bad: EQUIVALENCE_HINTS = $(ECO_EQUIVALENCE_HINTS)
equivalence-eco1-bad: EQUIVALENCE_NETLIST = $(BUILD)/final.v
equivalence-eco1-bad: $(ECO_EQUIVALENCE)/reference.v $(BUILD)/final.v $(ECO_BUILD)/synth/1_synth.v
	$(call eco_equivalence_job,bad,1,not equal)

# Release 1.2: the final netlists of both revisions against the 1.2 RTL, and the 1.1 final netlist,
# which must fail against it. The hints come from the 1.2 synthesis.
ECO2_BUILD ?= build/eco2
ECO2_EQUIVALENCE := $(ECO2_BUILD)/equivalence
ECO2_EQUIVALENCE_HINTS := $(ECO2_BUILD)/synth/synth_stages

.PHONY: equivalence-eco2-base equivalence-eco2-strip equivalence-eco2-bad

$(ECO2_EQUIVALENCE)/reference.v: $(ECO2_BUILD)/src/applied.txt
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(ECO2_EQUIVALENCE)/reference_findings.txt -o $@ $$(cat $(ECO2_BUILD)/src/files_root.f) \
	  > $(ECO2_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(ECO2_EQUIVALENCE)/reference.log; exit 1; }

define eco2_equivalence_job
	rm -rf $(ECO2_EQUIVALENCE)/$(1)
	$(EQUIVALENCE_JOB) --work $(ECO2_EQUIVALENCE)/$(1)
	cd "$$(realpath $(ECO2_EQUIVALENCE)/$(1))" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != $(2) ]; then echo "error: $(EQUIVALENCE_NETLIST) against the 1.2 RTL gave exit $$status, not $(2) ($(3))"; exit 1; fi
endef

equivalence-eco2-base: EQUIVALENCE_REFERENCE = $(ECO2_EQUIVALENCE)/reference.v
equivalence-eco2-base: EQUIVALENCE_HINTS = $(ECO2_EQUIVALENCE_HINTS)
equivalence-eco2-base: EQUIVALENCE_NETLIST = $(ECO2_BUILD)/base/final.v
equivalence-eco2-base: $(ECO2_EQUIVALENCE)/reference.v $(ECO2_BUILD)/base/final.v $(ECO2_BUILD)/synth/1_synth.v
	$(call eco2_equivalence_job,base,0,equal)

equivalence-eco2-strip: EQUIVALENCE_REFERENCE = $(ECO2_EQUIVALENCE)/reference.v
equivalence-eco2-strip: EQUIVALENCE_HINTS = $(ECO2_EQUIVALENCE_HINTS)
equivalence-eco2-strip: EQUIVALENCE_NETLIST = $(ECO2_BUILD)/strip/final.v
equivalence-eco2-strip: $(ECO2_EQUIVALENCE)/reference.v $(ECO2_BUILD)/strip/final.v $(ECO2_BUILD)/synth/1_synth.v
	$(call eco2_equivalence_job,strip,0,equal)

equivalence-eco2-bad: EQUIVALENCE_REFERENCE = $(ECO2_EQUIVALENCE)/reference.v
equivalence-eco2-bad: EQUIVALENCE_HINTS = $(ECO2_EQUIVALENCE_HINTS)
equivalence-eco2-bad: EQUIVALENCE_NETLIST = $(ECO_BUILD)/base/final.v
equivalence-eco2-bad: $(ECO2_EQUIVALENCE)/reference.v $(ECO_BUILD)/base/final.v $(ECO2_BUILD)/synth/1_synth.v
	$(call eco2_equivalence_job,bad,1,not equal)

# Release 1.3: the final netlists of both grade revisions against the grade's RTL, with the hints of
# the grade's synthesis
GRADE_BUILD ?= build/grade
GRADE_EQUIVALENCE := $(GRADE_BUILD)/equivalence
GRADE_EQUIVALENCE_HINTS := $(GRADE_BUILD)/base/synth_stages

.PHONY: equivalence-grade-base equivalence-grade-strip

$(GRADE_EQUIVALENCE)/reference.v: $(GRADE_BUILD)/src/applied.txt
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --threads $(EQUIVALENCE_THREADS) \
	  --findings $(GRADE_EQUIVALENCE)/reference_findings.txt -o $@ $$(cat $(GRADE_BUILD)/src/files_root.f) \
	  > $(GRADE_EQUIVALENCE)/reference.log 2>&1 || { tail -n 20 $(GRADE_EQUIVALENCE)/reference.log; exit 1; }

define grade_equivalence_job
	rm -rf $(GRADE_EQUIVALENCE)/$(1)
	$(EQUIVALENCE_JOB) --work $(GRADE_EQUIVALENCE)/$(1)
	cd "$$(realpath $(GRADE_EQUIVALENCE)/$(1))" && \
	  { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  status=$$(cat exit_code); grep 'Verdict' run.log; \
	  if [ "$$status" != 0 ]; then echo "error: $(EQUIVALENCE_NETLIST) is not proved equal to the grade's RTL (exit $$status)"; exit 1; fi
endef

equivalence-grade-base: EQUIVALENCE_REFERENCE = $(GRADE_EQUIVALENCE)/reference.v
equivalence-grade-base: EQUIVALENCE_HINTS = $(GRADE_EQUIVALENCE_HINTS)
equivalence-grade-base: EQUIVALENCE_NETLIST = $(GRADE_BUILD)/base/final.v
equivalence-grade-base: $(GRADE_EQUIVALENCE)/reference.v $(GRADE_BUILD)/base/final.gds
	$(call grade_equivalence_job,base)

equivalence-grade-strip: EQUIVALENCE_REFERENCE = $(GRADE_EQUIVALENCE)/reference.v
equivalence-grade-strip: EQUIVALENCE_HINTS = $(GRADE_EQUIVALENCE_HINTS)
equivalence-grade-strip: EQUIVALENCE_NETLIST = $(GRADE_BUILD)/strip/final.v
equivalence-grade-strip: $(GRADE_EQUIVALENCE)/reference.v $(GRADE_BUILD)/strip/final.gds
	$(call grade_equivalence_job,strip)

# Release 1.4: the 1.2 logic with registered resets at the crossings, a new implementation on the base
# outline and pins at each speed grade. The 1.15 GHz grade is the default; GRADE_1050 selects the
# 1.05 GHz one, which an outer make passes down to every inner make.

GRADE_NAME ?= 1150
GRADE_BUILD ?= build/grade
GRADE_SDC ?= constraints/func_1150.sdc
GRADE_PERIOD_NS ?= 0.869
GRADE_LOGIC ?= eco/design_1150.json
GRADE_1050 := GRADE_NAME=1050 GRADE_BUILD=build/grade_1050 GRADE_SDC=constraints/func.sdc GRADE_PERIOD_NS=0.952 \
  GRADE_LOGIC=eco/design_1050.json

GRADE_SRC := $(GRADE_BUILD)/src
GRADE_BASE := $(GRADE_BUILD)/base
GRADE_STRIP := $(GRADE_BUILD)/strip
ECO4_RTL_PATCH := eco/rtl_1_4.patch
GRADE_RTL_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) $(ECO4_RTL_PATCH)
GRADE_SIGNOFF_CONFIG := signoff/murdochite_sgs_$(GRADE_NAME).toml
GRADE_STRIP_SIGNOFF_CONFIG := signoff/murdochite_sgs_strip_$(GRADE_NAME).toml

# settings of the grade, by stage; the settings of the 1.0 flow in the Makefile stay as they are
GRADE_SETTINGS = BUILD=$(GRADE_BASE) RTL_LIST=$(GRADE_SRC)/files_root.f FUNC_SDC=$(GRADE_SDC) \
  FLOORPLAN_DIE="222.264 171.450" PORT_RESET_BRANCH=1 SPARE_GRID="5 4" SPARE_UNITS="u_fetch u_dispatch u_retire" \
  STRIP_BASE=$(GRADE_BASE) STRIP_BUILD=$(GRADE_STRIP)

.PHONY: grade-src grade-synth

$(GRADE_SRC)/applied.txt: $(GRADE_RTL_PATCHES) $(ECO_COPIED_FILES) eco.mk
	$(call eco_copy,$(GRADE_SRC),$(GRADE_RTL_PATCHES))

grade-src: $(GRADE_SRC)/applied.txt

grade-synth: $(GRADE_BASE)/1_synth.v

# the flow's own rules, run by an inner make with the grade's settings
ifneq ($(BUILD),$(GRADE_BASE))
$(GRADE_BASE)/%: $(GRADE_SRC)/applied.txt FORCE
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $@

$(GRADE_STRIP)/%: $(GRADE_SRC)/applied.txt FORCE
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $@
endif

# worst setup path of each class (reset to ports, grant loop, SRAM reads and writes, ports, crossings)
# on a placed or routed database, with extracted wires where there are any
$(BUILD)/reports/classes_%/classes.txt: $(BUILD)/%.odb scripts/path_classes.tcl $(FUNC_SDC)
	PATHS_DB=$< PATHS_SPEF=$(wildcard $(BUILD)/$*.spef) PATHS_SDC=$(FUNC_SDC) PATHS_REPORTS=$(@D) \
	$(LAYOUT) scripts/path_classes.tcl > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	cat $@

# own checks of both revisions
# The flow's check targets run in the inner make, whose BUILD and STRIP_BUILD are the grade's folders.
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)
GRADE_CHAIN_TABLE := $(GRADE_BASE)/scan_chains.tsv

.PHONY: grade grade-base-checks grade-strip-checks grade-compare-pins grade-slot-pins grade-slot-pins-bad \
  grade-scan-shift-base grade-scan-shift-strip grade-threshold-base grade-threshold-strip grade-threshold-bad

grade: $(GRADE_BASE)/final.gds $(GRADE_STRIP)/final.gds

grade-base-checks: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_BASE)/final.gds check_route check_floorplan_routed $(GRADE_BASE)/reports/final/timing.txt \
	  $(GRADE_BASE)/reports/final/clocks.txt
	$(MAKE) --no-print-directory grade-scan-shift-base grade-threshold-base grade-threshold-bad grade-slot-pins \
	  grade-slot-pins-bad

grade-strip-checks: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_STRIP)/final.gds check-strip-route check-strip-floorplan \
	  $(GRADE_STRIP)/reports/final/timing.txt $(GRADE_STRIP)/reports/final/clocks.txt compare-pins
	$(MAKE) --no-print-directory grade-scan-shift-strip grade-threshold-strip

# a pattern through every chain, spare flops included; the strip keeps the base's chains
grade-scan-shift-base: $(GRADE_BASE)/final.gds
	python3 scripts/scan_shift.py --netlist $(GRADE_BASE)/final.v --chain-table $(GRADE_CHAIN_TABLE) \
	  --out $(GRADE_BUILD)/scan_shift_base

grade-scan-shift-strip: $(GRADE_STRIP)/final.gds
	python3 scripts/scan_shift.py --netlist $(GRADE_STRIP)/final.v --chain-table $(GRADE_CHAIN_TABLE) \
	  --out $(GRADE_BUILD)/scan_shift_strip

# The grade drops into the slot of the 1.05 GHz base: against the 1.0 base final layout, no pin of any
# edge may move, and the die stays.
grade-slot-pins: $(GRADE_BASE)/final.gds $(BUILD)/final.gds
	python3 scripts/compare_pins.py --base $(BUILD)/final.def --strip $(GRADE_BASE)/final.def --same-outline \
	  | tee $(GRADE_BUILD)/slot_pins.txt

# the same comparison must reject a north pin moved by one site
grade-slot-pins-bad:
	@mkdir -p $(GRADE_BUILD)
	if python3 scripts/compare_pins.py --base tests/cases/compare_pins/base.def \
	  --strip tests/cases/compare_pins/moved_north_pin.def --same-outline > $(GRADE_BUILD)/slot_pins_bad.txt; then \
	  cat $(GRADE_BUILD)/slot_pins_bad.txt; echo "error: the slot comparison passed a moved north pin"; exit 1; fi
	grep "^FAIL north pin clk_core moved" $(GRADE_BUILD)/slot_pins_bad.txt

# threshold share per unit on each final layout, SLVT within 35% of the cells
define grade_threshold
	python3 scripts/threshold_share.py $(1)/final.def --lef $(LEF_FILES) > $(GRADE_BUILD)/threshold_$(2).txt; \
	  status=$$?; cat $(GRADE_BUILD)/threshold_$(2).txt; exit $$status
endef

grade-threshold-base: $(GRADE_BASE)/final.gds
	$(call grade_threshold,$(GRADE_BASE),base)

grade-threshold-strip: $(GRADE_STRIP)/final.gds
	$(call grade_threshold,$(GRADE_STRIP),strip)

# the share must refuse a layout over the limit, an unknown flavour and an unparsed component
THRESHOLD_CASES := tests/cases/threshold_share
grade-threshold-bad:
	@mkdir -p $(GRADE_BUILD)/threshold_bad
	for case in slvt_over unknown_flavour unparsed_component; do \
	  if python3 scripts/threshold_share.py $(THRESHOLD_CASES)/$$case.def > $(GRADE_BUILD)/threshold_bad/$$case.txt; then \
	    cat $(GRADE_BUILD)/threshold_bad/$$case.txt; echo "error: the share passed $$case.def"; exit 1; fi; \
	done
	grep '^FAIL slvt: 5 of 12 cells, 41.7% (limit 35%)' $(GRADE_BUILD)/threshold_bad/slvt_over.txt
	grep '^error: unknown flavour of BUFx2_ASAP7_75t_X' $(GRADE_BUILD)/threshold_bad/unknown_flavour.txt
	grep '^FAIL read: unparsed component line' $(GRADE_BUILD)/threshold_bad/unparsed_component.txt

# hand-off views of both revisions beside the earlier releases', made by the inner make so that they
# take the grade's constraints
$(eval $(call handoff_revision,base_$(GRADE_NAME),$(GRADE_BASE)))
$(eval $(call handoff_revision,strip_$(GRADE_NAME),$(GRADE_STRIP)))

.PHONY: grade-handoff grade-handoff-1050
grade-handoff: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) handoff-base_$(GRADE_NAME) handoff-strip_$(GRADE_NAME)
grade-handoff-1050:
	$(MAKE) --no-print-directory $(GRADE_1050) grade-handoff
handoff: grade-handoff grade-handoff-1050

# worst path of each class on the placed trial and on the routed base
.PHONY: grade-classes
grade-classes: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_BASE)/reports/classes_7_place/classes.txt $(GRADE_BASE)/reports/classes_9_route/classes.txt

# picture of the grade base's cells and macros, drawn as the 1.0 pictures
.PHONY: grade_picture
grade_picture: runs/layout_$(GRADE_NAME).png
runs/layout_$(GRADE_NAME).png: $(GRADE_BASE)/final.gds flow/image.tcl
	@mkdir -p $(GRADE_BASE)/images
	IMAGE_DEF=$(GRADE_BASE)/final.def IMAGE_PNG=$(GRADE_BASE)/images/cells.png IMAGE_POWER=0 IMAGE_ROUTING=0 \
	IMAGE_RESOLUTION=0.1 $(LAYOUT_VIEWER) flow/image.tcl > $(GRADE_BASE)/logs/image_cells.log 2>&1
	convert $(GRADE_BASE)/images/cells.png -resize 800x -colors 128 -strip $@

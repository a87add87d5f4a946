# release 1.1: the read-ahead patch and the spare cells as one ECO on each revision's routed 1.0 database

ECO1_OUT ?= build/eco1
# the functional patch, sourced by the ECO script with the patch point file of its revision
ECO1_PATCH ?= flow/eco1_patch.tcl
# the 1.0 chain table, which the strip revision shares with the base
ECO1_CHAIN_TABLE ?= $(BUILD)/scan_chains.tsv
STRIP_BUILD ?= build/strip

.PHONY: eco1 eco1-base eco1-strip eco1-reports eco1-checks eco1-compare-pins eco1-bad

eco1: eco1-base eco1-strip

# content stamps of the ECO runs, as the flow's own
$(ECO1_OUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(strip $(eco1_$*_SETTINGS))'; sha256sum $(eco1_$*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one revision: $(1) its name, $(2) its 1.0 build folder, $(3) the routed 1.0 database there
define eco1_revision
eco1-$(1): $(ECO1_OUT)/$(1)/final.gds

# patch, spares, incremental route, repair on the changed nets, fill and the final views
eco1_$(1)_INPUTS = flow/settings.tcl flow/eco1.tcl flow/eco1_spares.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO1_PATCH) \
  $(ECO1_OUT)/$(1)/patch_point.txt $(2)/$(3).odb $(2)/final.def $(ECO1_CHAIN_TABLE)
eco1_$(1)_SETTINGS = $(HOLD_MARGIN) $(ROUTE_ADJUSTMENT) $(ROUTE_UPPER_ADJUSTMENT) $(LAYOUT_DONT_USE)
$(ECO1_OUT)/$(1).hash: $(2)/$(3).odb $(2)/final.odb $(ECO1_OUT)/$(1)/patch_point.txt
$(ECO1_OUT)/$(1)/final.odb: $(ECO1_OUT)/$(1).hash
	@mkdir -p $$(@D)/logs
	ECO1_FROM=$(2)/$(3) ECO1_BUILD=$$(@D) ECO1_PATCH=$(ECO1_PATCH) ECO1_PATCH_POINT=$(ECO1_OUT)/$(1)/patch_point.txt \
	ECO1_CHAIN_TABLE=$(ECO1_CHAIN_TABLE) ECO1_FINAL_DEF=$(2)/final.def CORNERS="slow fast" \
	/usr/bin/time -a -o $$(@D)/logs/stage_times.txt -f "$$(@F) %e s" \
	$(LAYOUT) flow/eco1.tcl 2>&1 | tee $$(@D)/logs/eco1.log
$(ECO1_OUT)/$(1)/final.def $(ECO1_OUT)/$(1)/final.v $(ECO1_OUT)/$(1)/final.spef \
  $(ECO1_OUT)/$(1)/scan_chains.tsv $(ECO1_OUT)/$(1)/spares.tsv: $(ECO1_OUT)/$(1)/final.odb ;

$(ECO1_OUT)/$(1)/final.gds: $(ECO1_OUT)/$(1)/final.odb flow/stream.py
	/usr/bin/time -a -o $$(@D)/logs/stage_times.txt -f "$$(@F) %e s" \
	python3 flow/stream.py --def $(ECO1_OUT)/$(1)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake*' --top $(TOP) --output $$@ 2>&1 \
	  | tee $$(@D)/logs/stream.log

# timing and clocks at every corner and mode by the flow's report macros, which read the build folder
$(ECO1_OUT)/$(1)/reports/final/timing.txt: private BUILD = $(ECO1_OUT)/$(1)
$(ECO1_OUT)/$(1)/reports/final/timing.txt: $(ECO1_OUT)/$(1)/final.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$$(call timing_reports,final,$$(@D))

$(ECO1_OUT)/$(1)/reports/final/clocks.txt: private BUILD = $(ECO1_OUT)/$(1)
$(ECO1_OUT)/$(1)/reports/final/clocks.txt: $(ECO1_OUT)/$(1)/final.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$$(call clock_reports,final,$$(@D))

# routing and timing gate of the flow, on the ECO's own routing summary
$(ECO1_OUT)/$(1)/check_route.txt: $(ECO1_OUT)/$(1)/reports/final/timing.txt scripts/check_route.py
	python3 scripts/check_route.py --summary $(ECO1_OUT)/$(1)/reports/eco1_route_summary.txt \
	  --timing $(ECO1_OUT)/$(1)/reports/final --modes func shift --corners slow fast --pending signoff/pending \
	  --name $(TOP)_eco1_$(1) | tee $$@

# floorplan and scan targets on the routed layout, with the revision's utilization range
$(ECO1_OUT)/$(1)/check_floorplan.txt: $(ECO1_OUT)/$(1)/final.odb scripts/check_floorplan.py flow/floorplan.toml
	python3 scripts/check_floorplan.py --def $(ECO1_OUT)/$(1)/final.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --stage routed --revision $(1) $(STRIP_APPLIED_$(1)) | tee $$@

# a pattern through every chain of the final netlist, spare flops included
$(ECO1_OUT)/$(1)/scan_shift/result.txt: $(ECO1_OUT)/$(1)/final.odb scripts/scan_shift.py
	@mkdir -p $$(@D)
	python3 scripts/scan_shift.py --netlist $(ECO1_OUT)/$(1)/final.v \
	  --chain-table $(ECO1_OUT)/$(1)/scan_chains.tsv --out $$(@D) | tee $$@.new
	mv $$@.new $$@

ECO1_CHECKS_$(1) := $(ECO1_OUT)/$(1)/reports/final/timing.txt $(ECO1_OUT)/$(1)/reports/final/clocks.txt \
  $(ECO1_OUT)/$(1)/check_route.txt $(ECO1_OUT)/$(1)/check_floorplan.txt $(ECO1_OUT)/$(1)/scan_shift/result.txt
endef

$(eval $(call eco1_revision,base,$(BUILD),10_eco))
$(eval $(call eco1_revision,strip,$(STRIP_BUILD),3_eco))

eco1-reports: $(ECO1_OUT)/base/reports/final/timing.txt $(ECO1_OUT)/base/reports/final/clocks.txt \
  $(ECO1_OUT)/strip/reports/final/timing.txt $(ECO1_OUT)/strip/reports/final/clocks.txt

# pins of the two 1.1 revisions: west, south and east pins unmoved, north pins in order on their layers
eco1-compare-pins: $(ECO1_OUT)/compare_pins.txt
$(ECO1_OUT)/compare_pins.txt: $(ECO1_OUT)/base/final.odb $(ECO1_OUT)/strip/final.odb scripts/compare_pins.py
	python3 scripts/compare_pins.py --base $(ECO1_OUT)/base/final.def --strip $(ECO1_OUT)/strip/final.def \
	  | tee $@

# the ECO must stop on a chain table whose chain 0 is one flop longer than the netlist's
eco1-bad: $(BUILD)/10_eco.odb $(BUILD)/final.odb $(ECO1_OUT)/base/patch_point.txt
	@mkdir -p $(ECO1_OUT)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "0" { $$3 += 1 } { print }' $(ECO1_CHAIN_TABLE) > $(ECO1_OUT)/bad/scan_chains.tsv
	if ECO1_FROM=$(BUILD)/10_eco ECO1_BUILD=$(ECO1_OUT)/bad ECO1_CHAIN_TABLE=$(ECO1_OUT)/bad/scan_chains.tsv \
	  ECO1_PATCH=$(ECO1_PATCH) ECO1_PATCH_POINT=$(ECO1_OUT)/base/patch_point.txt \
	  ECO1_FINAL_DEF=$(BUILD)/final.def CORNERS="slow fast" $(LAYOUT) flow/eco1.tcl > $(ECO1_OUT)/bad/eco1.log 2>&1; then \
	  echo "error: the ECO ran with a wrong chain table"; exit 1; fi
	grep "eco1 spares: chain 0 holds" $(ECO1_OUT)/bad/eco1.log

eco1-checks: $(ECO1_CHECKS_base) $(ECO1_CHECKS_strip) $(ECO1_OUT)/compare_pins.txt eco1-bad

# picture of the 1.1 base's cells and macros, drawn as the 1.0 pictures
.PHONY: eco1_picture
eco1_picture: runs/layout_eco1.png
runs/layout_eco1.png: $(ECO1_OUT)/base/final.odb flow/image.tcl
	@mkdir -p $(ECO1_OUT)/base/images
	IMAGE_DEF=$(ECO1_OUT)/base/final.def IMAGE_PNG=$(ECO1_OUT)/base/images/cells.png IMAGE_POWER=0 IMAGE_ROUTING=0 \
	IMAGE_RESOLUTION=0.1 $(LAYOUT_VIEWER) flow/image.tcl > $(ECO1_OUT)/base/logs/image_cells.log 2>&1
	convert $(ECO1_OUT)/base/images/cells.png -resize 800x -colors 128 -strip $@

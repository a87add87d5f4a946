# strip revision: the north edge moved south on the routed base database

# the base build that the strip starts from, which make rebuilds from the frozen RTL
STRIP_BASE ?= $(BUILD)
STRIP_BUILD ?= build/strip
STRIP_LOGS := $(STRIP_BUILD)/logs
# Depth in um of the band below the old edge into which the strip's cells are pressed. At 62% a band
# of depth b holds them at 62% x b / (b - s); 80 um keeps that under 68% for the strip of 7.02 um.
STRIP_BAND ?= 80

# the floorplan check prints the strip that the revision applied
STRIP_APPLIED_strip = --applied-strip $(STRIP_BUILD)/strip_height.txt

STRIP_TIMED = /usr/bin/time -a -o $(STRIP_LOGS)/stage_times.txt -f "$(@F) %e s"
STRIP_ENV = STRIP_BASE=$(STRIP_BASE) STRIP_BUILD=$(STRIP_BUILD) STRIP_HEIGHT=$(STRIP_BUILD)/strip_height.txt \
  STRIP_BAND=$(STRIP_BAND)

.PHONY: strip strip-height strip-place strip-route strip-eco strip-finish strip-images strip-route-reports \
  strip-final-reports check-strip-floorplan check-strip-route compare-pins compare-pins-bad strip_picture

strip: $(STRIP_BUILD)/final.gds $(STRIP_BUILD)/images/final.png
strip-height: $(STRIP_BUILD)/strip_height.txt
strip-place: $(STRIP_BUILD)/1_strip.odb
strip-route: $(STRIP_BUILD)/2_route.odb
strip-eco: $(STRIP_BUILD)/3_eco.odb
strip-finish: $(STRIP_BUILD)/final.odb
strip-images: $(STRIP_BUILD)/images/final.png

# strip height from the free core area of the base, in whole rows
$(STRIP_BUILD)/strip_height.txt: $(STRIP_BASE)/10_eco.odb flow/strip_height.py flow/outline.py flow/floorplan.toml
	@mkdir -p $(@D) $(STRIP_LOGS)
	STRIP_BASE_DEF=$(STRIP_BASE)/10_eco.def STRIP_HEIGHT=$@ \
	$(STRIP_TIMED) $(LAYOUT_PYTHON) flow/strip_height.py 2>&1 | tee $(STRIP_LOGS)/0_strip_height.log

# new outline, pins and grid, the strip's cells pressed south and legalized, global routes of the
# nets that lost their wires
$(STRIP_BUILD)/1_strip.odb: $(STRIP_BUILD)/strip_height.txt $(STRIP_BASE)/10_eco.odb flow/strip.tcl \
  flow/settings.tcl $(FUNC_SDC)
	$(STRIP_ENV) CORNERS="slow fast" $(STRIP_TIMED) $(LAYOUT) flow/strip.tcl 2>&1 | tee $(STRIP_LOGS)/1_strip.log

# repair on the global routes, then detailed routing of the changed nets
$(STRIP_BUILD)/2_route.odb: $(STRIP_BUILD)/1_strip.odb flow/strip_route.tcl flow/settings.tcl $(FUNC_SDC)
	$(STRIP_ENV) CORNERS="slow fast" $(STRIP_TIMED) $(LAYOUT) flow/strip_route.tcl 2>&1 | tee $(STRIP_LOGS)/2_route.log

# last repairs on the extracted routes in both modes, by the base's own ECO script
$(STRIP_BUILD)/3_eco.odb: $(STRIP_BUILD)/2_route.odb flow/eco.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	BUILD=$(STRIP_BUILD) CORNERS="slow fast" ECO_MODE=func ECO_FROM=2_route ECO_TO=3_eco \
	$(STRIP_TIMED) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(STRIP_LOGS)/3_eco_func.log
	BUILD=$(STRIP_BUILD) CORNERS="slow fast" ECO_MODE=shift ECO_FROM=3_eco ECO_TO=3_eco \
	$(STRIP_TIMED) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(STRIP_LOGS)/3_eco_shift.log

# fill, final database, DEF, netlist and parasitics by the base's finish script, which reads
# 10_eco.odb of its build folder
$(STRIP_BUILD)/final.odb: $(STRIP_BUILD)/3_eco.odb flow/finish.tcl flow/settings.tcl
	ln -sf 3_eco.odb $(STRIP_BUILD)/10_eco.odb
	BUILD=$(STRIP_BUILD) $(STRIP_TIMED) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(STRIP_LOGS)/4_finish.log
$(STRIP_BUILD)/final.def $(STRIP_BUILD)/final.v $(STRIP_BUILD)/final.spef: $(STRIP_BUILD)/final.odb ;

$(STRIP_BUILD)/final.gds: $(STRIP_BUILD)/final.odb flow/stream.py
	$(STRIP_TIMED) python3 flow/stream.py --def $(STRIP_BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake*' --top $(TOP) --output $@ 2>&1 | tee $(STRIP_LOGS)/5_stream.log

$(STRIP_BUILD)/images/final.png: $(STRIP_BUILD)/final.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(STRIP_BUILD)/final.def IMAGE_PNG=$@ IMAGE_POWER=0 IMAGE_RESOLUTION=0.3 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(STRIP_LOGS)/image_final.log 2>&1

# timing of a strip database ($(1)) in both modes at the slow and fast corners, into folder $(2)
define strip_timing_reports
	@mkdir -p $(2)
	rm -f $(2)/timing.txt $(2)/timing.new
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	  TIMING_DB=$(STRIP_BUILD)/$(1).odb TIMING_SPEF=$(STRIP_BUILD)/$(1).spef TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	  TIMING_REPORTS=$(2) CORNERS=$$corner $(LAYOUT) flow/timing_report.tcl > $(2)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(2)/timing_$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner" $$(cat $(2)/timing_$${mode}_$${corner}_summary.txt) >> $(2)/timing.new; \
	done; done
	mv $(2)/timing.new $(2)/timing.txt
	cat $(2)/timing.txt
endef

# clock insertion, skew and slew of a strip database ($(1)) in both modes at every corner, into folder $(2)
define strip_clock_reports
	@mkdir -p $(2)
	rm -f $(2)/clocks.txt $(2)/clocks.new
	for mode in func shift; do for corner in slow typical fast; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	  CLOCK_DB=$(STRIP_BUILD)/$(1).odb CLOCK_SPEF=$(STRIP_BUILD)/$(1).spef CLOCK_MODE=$$mode CLOCK_SDC=$$sdc \
	  CLOCK_REPORT=$(2)/clocks_$${mode}_$$corner.txt CORNERS=$$corner \
	  $(LAYOUT) scripts/clock_report.tcl > $(2)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(2)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  cat $(2)/clocks_$${mode}_$$corner.txt >> $(2)/clocks.new; \
	done; done
	mv $(2)/clocks.new $(2)/clocks.txt
	cat $(2)/clocks.txt
endef

STRIP_ROUTE_REPORTS := $(STRIP_BUILD)/reports/route
STRIP_FINAL_REPORTS := $(STRIP_BUILD)/reports/final
strip-route-reports: $(STRIP_ROUTE_REPORTS)/timing.txt
strip-final-reports: $(STRIP_FINAL_REPORTS)/timing.txt $(STRIP_FINAL_REPORTS)/clocks.txt

$(STRIP_ROUTE_REPORTS)/timing.txt: $(STRIP_BUILD)/2_route.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call strip_timing_reports,2_route,$(@D))

$(STRIP_FINAL_REPORTS)/timing.txt: $(STRIP_BUILD)/final.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call strip_timing_reports,final,$(@D))

$(STRIP_FINAL_REPORTS)/clocks.txt: $(STRIP_BUILD)/final.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call strip_clock_reports,final,$(@D))

# floorplan and scan targets on the routed strip layout, utilization within a point of 66%
check-strip-floorplan: $(STRIP_BUILD)/final.odb
	python3 scripts/check_floorplan.py --def $(STRIP_BUILD)/final.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --stage routed --revision strip $(STRIP_APPLIED_strip) | tee $(STRIP_BUILD)/check_floorplan.txt

# the strip's routing: no overflow, router marker or unrouted net, and no negative slack that is not pending
check-strip-route: $(STRIP_ROUTE_REPORTS)/timing.txt
	python3 scripts/check_route.py --summary $(STRIP_BUILD)/reports/2_route_summary.txt --timing $(STRIP_ROUTE_REPORTS) \
	  --modes func shift --corners slow fast --pending signoff/pending --name $(TOP)_strip | tee $(STRIP_BUILD)/check_route.txt

# pins of the two revisions: west, south and east pins unmoved, north pins in order on their layers
compare-pins: $(STRIP_BASE)/final.odb $(STRIP_BUILD)/final.odb
	python3 scripts/compare_pins.py --base $(STRIP_BASE)/final.def --strip $(STRIP_BUILD)/final.def \
	  | tee $(STRIP_BUILD)/compare_pins.txt

# the comparison must reject an east pin that moved by four M4 tracks
compare-pins-bad:
	@mkdir -p $(STRIP_BUILD)
	if python3 scripts/compare_pins.py --base tests/cases/compare_pins/base.def \
	  --strip tests/cases/compare_pins/moved_east_pin.def > $(STRIP_BUILD)/compare_pins_bad.txt; then \
	  cat $(STRIP_BUILD)/compare_pins_bad.txt; echo "error: the pin comparison passed a moved east pin"; exit 1; fi
	cat $(STRIP_BUILD)/compare_pins_bad.txt
	grep -q "^FAIL east pin ch0_sub_ready moved" $(STRIP_BUILD)/compare_pins_bad.txt

# picture of the strip revision's cells and macros for the README, drawn as the base's
strip_picture: runs/layout_strip.png

runs/layout_strip.png: $(STRIP_BUILD)/final.odb flow/image.tcl
	@mkdir -p $(STRIP_BUILD)/images
	IMAGE_DEF=$(STRIP_BUILD)/final.def IMAGE_PNG=$(STRIP_BUILD)/images/cells.png IMAGE_POWER=0 IMAGE_ROUTING=0 \
	IMAGE_RESOLUTION=0.1 $(LAYOUT_VIEWER) flow/image.tcl > $(STRIP_LOGS)/image_cells.log 2>&1
	convert $(STRIP_BUILD)/images/cells.png -resize 800x -colors 128 -strip $@

# the strip script must stop on a west pin in the top tenth of the shrunk edge and on a macro in the strip
STRIP_GUARDS ?= $(STRIP_BUILD)/guards
.PHONY: strip-guard-pin-bad strip-guard-macro-bad

strip-guard-pin-bad:
	rm -rf $(STRIP_GUARDS)/pin
	@mkdir -p $(STRIP_GUARDS)/pin
	if STRIP_BASE_DEF=tests/cases/strip_guard_pin.def STRIP_HEIGHT=$(STRIP_GUARDS)/pin/strip_height.txt \
	  $(LAYOUT_PYTHON) flow/strip_height.py > $(STRIP_GUARDS)/pin/strip_height.log 2>&1; then \
	  tail -2 $(STRIP_GUARDS)/pin/strip_height.log; \
	  echo "error: the strip height script passed a west pin in the top tenth of the shrunk edge"; exit 1; fi
	grep -x "error: west or east pin cmd_valid at 147.808 um lies above 145.314 um, the top tenth of the shrunk edge" \
	  $(STRIP_GUARDS)/pin/strip_height.log \
	  || { tail -5 $(STRIP_GUARDS)/pin/strip_height.log; \
	  echo "error: the strip height script stopped for another reason"; exit 1; }

# The base database is written from a DEF that holds only the outline, two rows and the macro. The
# script reads the base's parasitics and constraints before it reaches the guard, so it gets a SPEF
# of the clock net alone and a clock without paths.
strip-guard-macro-bad:
	rm -rf $(STRIP_GUARDS)/macro
	@mkdir -p $(STRIP_GUARDS)/macro
	STRIP_GUARD_DEF=tests/cases/strip_guard_macro.def STRIP_BASE=$(STRIP_GUARDS)/macro \
	  $(LAYOUT) tests/cases/strip_guard_macro_db.tcl > $(STRIP_GUARDS)/macro/base.log 2>&1 \
	  || { tail -5 $(STRIP_GUARDS)/macro/base.log; exit 1; }
	cp tests/cases/strip_guard_macro.spef $(STRIP_GUARDS)/macro/10_eco.spef
	if STRIP_BASE=$(STRIP_GUARDS)/macro STRIP_BUILD=$(STRIP_GUARDS)/macro \
	  STRIP_HEIGHT=tests/cases/strip_guard_macro_height.txt STRIP_BAND=$(STRIP_BAND) \
	  FUNC_SDC=tests/cases/strip_guard_macro.sdc CORNERS=slow \
	  $(LAYOUT) flow/strip.tcl > $(STRIP_GUARDS)/macro/strip.log 2>&1; then \
	  tail -5 $(STRIP_GUARDS)/macro/strip.log; echo "error: the strip script passed a macro in the strip"; exit 1; fi
	grep -F 'strip: macro g_channel\[7\].u_queue.u_ram.u_macro reaches into the strip' $(STRIP_GUARDS)/macro/strip.log \
	  || { tail -5 $(STRIP_GUARDS)/macro/strip.log; echo "error: the strip script stopped for another reason"; exit 1; }

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := murdochite_sgs
THREADS := 8
BUILD := build/flow
LOGS := $(BUILD)/logs

# the netlist that the equivalence check compares with the RTL
FINAL_NETLIST := $(BUILD)/final.v

RTL_LIST ?= rtl/files.f
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl

include tools/tools.mk
include tb/bench.mk
include model/model.mk

# kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef

# threshold flavours; synthesis mixes all three, and the first gives the tap cells
VT_FLAVOURS := RVT LVT SLVT
VT_TAG = $(patsubst %VT,%,$(1))
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
MACRO_NAMES := fakeregfile_128x64 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# flops without a scan twin, latches, and the fractional cells whose pins are hard to reach;
# synthesis maps no scan flops, which the scan swap brings in after the floorplan
DONT_USE_COMMON := *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL*
SYNTH_DONT_USE := $(DONT_USE_COMMON) SDFH*
LAYOUT_DONT_USE := $(DONT_USE_COMMON)

# file list paths count from the checkout, or else from the list's folder
RTL_SOURCES = $(foreach file,$(shell test -f $(RTL_LIST) && sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^ *[-+]/d' $(RTL_LIST)), \
  $(if $(filter /%,$(file)),$(file),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file))))

export TOP THREADS BUILD PLATFORM LEF_FILES VT_FLAVOURS
export SLOW_LIBERTY := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
export FAST_LIBERTY := $(FAST_CELL_LIBS) $(MACRO_LIBS)
export TYPICAL_LIBERTY := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
export LAYOUT_DONT_USE FUNC_SDC SHIFT_SDC SCAN_SWAP SCAN_STITCH FLOORPLAN_DIE PORT_RESET_BRANCH SPARE_GRID SPARE_UNITS
export SDC_DIR := /opt/signoff

.PHONY: all synth floorplan macros pins pdn taps place cts route eco finish images layout_picture route_reports final_reports \
  check_floorplan check_floorplan_routed check_floorplan_bad check_route check_route_bad check_clocks_bad ci clean FORCE

all: finish

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.def
pins: $(BUILD)/4_pins.def
pdn: $(BUILD)/5_pdn.odb
taps: $(BUILD)/6_taps.odb
place: $(BUILD)/7_place.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
finish: $(BUILD)/final.gds $(BUILD)/images/final.png

# wall time of each stage, added to one list
TIMED = /usr/bin/time -a -o $(LOGS)/stage_times.txt -f "$(@F) %e s"

# content stamps: a stage runs again only when the hash of its inputs and settings changes
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(strip $($*_SETTINGS))'; sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
synth_INPUTS = tools/synthesis.tcl $(RTL_LIST) $(RTL_SOURCES) $(FUNC_SDC)
synth_SETTINGS = $(VT_FLAVOURS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)
$(BUILD)/synth.hash: $(synth_INPUTS)
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	THREADS=$(THREADS) TOP=$(TOP) RTL_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBERTY="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(BUILD)/synth_stages \
	SYNTH_STAT=$(BUILD)/synth_cells.txt SYNTH_ESTIMATE=$(BUILD)/synth_estimate.txt \
	SYNTH_PATHS=$(BUILD)/synth_paths.txt SYNTH_REGISTERS=$(BUILD)/synth_registers.tsv \
	SYNTH_NETLIST=$@ $(TIMED) $(SYNTHESIS) 2>&1 | tee $(LOGS)/1_synth.log
	python3 flow/cell_stats.py --netlist $@ --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) \
	  --output $(BUILD)/synth_stats.txt | tee -a $(LOGS)/1_synth.log

# floorplan: outline from the netlist's area, rows and tracks
floorplan_INPUTS = flow/settings.tcl flow/floorplan.tcl flow/floorplan.toml $(BUILD)/1_synth.v $(FUNC_SDC)
floorplan_SETTINGS = $(FLOORPLAN_DIE)
$(BUILD)/floorplan.hash: $(floorplan_INPUTS)
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(TIMED) $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# macro grid and context table
macros_INPUTS = flow/macros.py flow/outline.py flow/floorplan.toml $(BUILD)/2_floorplan.def
$(BUILD)/macros.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/3_macros.def: $(BUILD)/macros.hash
	$(TIMED) $(LAYOUT_PYTHON) flow/macros.py 2>&1 | tee $(LOGS)/3_macros.log

# pins by edge
pins_INPUTS = flow/pins.py flow/outline.py flow/floorplan.toml $(BUILD)/3_macros.def
$(BUILD)/pins.hash: $(BUILD)/3_macros.def
$(BUILD)/4_pins.def: $(BUILD)/pins.hash
	$(TIMED) $(LAYOUT_PYTHON) flow/pins.py 2>&1 | tee $(LOGS)/4_pins.log

# power grid
pdn_INPUTS = flow/settings.tcl flow/pdn.tcl $(BUILD)/4_pins.def
$(BUILD)/pdn.hash: $(BUILD)/4_pins.def
$(BUILD)/5_pdn.odb: $(BUILD)/pdn.hash
	$(TIMED) $(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/5_pdn.log

# taps
taps_INPUTS = flow/settings.tcl flow/taps.tcl $(BUILD)/5_pdn.odb
$(BUILD)/taps.hash: $(BUILD)/5_pdn.odb
$(BUILD)/6_taps.odb: $(BUILD)/taps.hash
	$(TIMED) $(LAYOUT) flow/taps.tcl 2>&1 | tee $(LOGS)/6_taps.log

# scan swap, placement, scan stitch, repair
place_INPUTS = flow/settings.tcl flow/place.tcl flow/port_reset_branch.tcl flow/spares.tcl $(SCAN_SWAP) $(SCAN_STITCH) $(FUNC_SDC) \
  $(BUILD)/6_taps.odb
place_SETTINGS = $(PORT_RESET_BRANCH) $(SPARE_GRID) $(SPARE_UNITS)
$(BUILD)/place.hash: $(BUILD)/6_taps.odb
$(BUILD)/7_place.odb: $(BUILD)/place.hash
	$(TIMED) $(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/7_place.log

# clock trees and repair at both corners; the tree is built to 60 ps of slew so that the routed clock
# nets stay under the constraints' clock-path limit of 75 ps at the slow corner
export CTS_MAX_SKEW := 40
export CTS_MAX_SLEW := 60
# The router's own extraction differs from sign-off's, which uses OpenROAD's extractor with the kit's via
# resistances. On the sized base layout at the fast corner, functional hold read from -4.5 to +5.2 ps
# against sign-off per endpoint (worst endpoint +1.8 against +6.3 ps), so hold repair keeps 6 ps in hand.
export HOLD_MARGIN := 6
cts_INPUTS = flow/settings.tcl flow/cts.tcl flow/cts_shift.tcl $(LAYOUT_OPTIONS) $(FUNC_SDC) $(SHIFT_SDC) \
  $(BUILD)/7_place.odb
cts_SETTINGS = $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(HOLD_MARGIN)
$(BUILD)/cts.hash: $(BUILD)/7_place.odb
$(BUILD)/8_cts.odb: $(BUILD)/cts.hash
	CORNERS="slow fast" $(TIMED) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/8_cts.log
	CORNERS="slow fast" $(TIMED) $(LAYOUT) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/8_cts_shift.log

# global and detailed routing; the global router derates M2 to M5 by a quarter and M6 and M7 by a
# tenth for the detours of detailed routing, which starts only within ROUTE_SLACK_FLOOR ps of setup
# closure
export ROUTE_ADJUSTMENT := 0.25
export ROUTE_UPPER_ADJUSTMENT := 0.1
export ROUTE_SLACK_FLOOR := 20
# setup repair on the global routes keeps this much in hand for detailed routing, which lost up to
# 10 ps against the estimate on the extracted wires
export ROUTE_SETUP_MARGIN := 10
route_INPUTS = flow/settings.tcl flow/route.tcl $(LAYOUT_OPTIONS) $(FUNC_SDC) $(BUILD)/8_cts.odb
route_SETTINGS = $(ROUTE_ADJUSTMENT) $(ROUTE_UPPER_ADJUSTMENT) $(ROUTE_SLACK_FLOOR) $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN)
$(BUILD)/route.hash: $(BUILD)/8_cts.odb
$(BUILD)/9_route.odb: $(BUILD)/route.hash
	CORNERS="slow fast" $(TIMED) $(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/9_route.log

# last repairs on the extracted routes, as a script on the routed database
eco_INPUTS = flow/settings.tcl flow/eco.tcl $(LAYOUT_OPTIONS) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/9_route.odb
eco_SETTINGS = $(HOLD_MARGIN)
$(BUILD)/eco.hash: $(BUILD)/9_route.odb
$(BUILD)/10_eco.odb: $(BUILD)/eco.hash
	CORNERS="slow fast" ECO_MODE=func ECO_FROM=9_route ECO_TO=10_eco \
	$(TIMED) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/10_eco_func.log
	CORNERS="slow fast" ECO_MODE=shift ECO_FROM=10_eco ECO_TO=10_eco \
	$(TIMED) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/10_eco_shift.log

# fill, the final database and DEF that sign-off reads, netlist and parasitics
finish_INPUTS = flow/settings.tcl flow/finish.tcl $(BUILD)/10_eco.odb
$(BUILD)/finish.hash: $(BUILD)/10_eco.odb
$(BUILD)/final.odb: $(BUILD)/finish.hash
	$(TIMED) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/11_finish.log
$(BUILD)/final.v: $(BUILD)/final.odb ;

# GDS: the routed DEF through the kit's layer map, with the cells' own layouts; the SRAM macros have
# none and stay black boxes
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	$(TIMED) python3 flow/stream.py --def $(BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --allow-empty 'fake*' --top $(TOP) --output $@ 2>&1 | tee $(LOGS)/12_stream.log

# timing of a routed layout ($(1)) in both modes at the slow and fast corners, into folder $(2)
define timing_reports
	@mkdir -p $(2)
	rm -f $(2)/timing.txt $(2)/timing.new
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	  TIMING_DB=$(BUILD)/$(1).odb TIMING_SPEF=$(BUILD)/$(1).spef TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	  TIMING_REPORTS=$(2) CORNERS=$$corner $(LAYOUT) flow/timing_report.tcl > $(2)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(2)/timing_$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner" $$(cat $(2)/timing_$${mode}_$${corner}_summary.txt) >> $(2)/timing.new; \
	done; done
	mv $(2)/timing.new $(2)/timing.txt
	cat $(2)/timing.txt
endef

# clock insertion, skew and slew of a routed layout ($(1)) in both modes at every corner, into folder $(2)
define clock_reports
	@mkdir -p $(2)
	rm -f $(2)/clocks.txt $(2)/clocks.new
	for mode in func shift; do for corner in slow typical fast; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC); fi; \
	  CLOCK_DB=$(BUILD)/$(1).odb CLOCK_SPEF=$(BUILD)/$(1).spef CLOCK_MODE=$$mode CLOCK_SDC=$$sdc \
	  CLOCK_REPORT=$(2)/clocks_$${mode}_$$corner.txt CORNERS=$$corner \
	  $(LAYOUT) scripts/clock_report.tcl > $(2)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(2)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  cat $(2)/clocks_$${mode}_$$corner.txt >> $(2)/clocks.new; \
	done; done
	mv $(2)/clocks.new $(2)/clocks.txt
	cat $(2)/clocks.txt
endef

ROUTE_REPORTS := $(BUILD)/reports/route
FINAL_REPORTS := $(BUILD)/reports/final
route_reports: $(ROUTE_REPORTS)/timing.txt $(ROUTE_REPORTS)/clocks.txt
final_reports: $(FINAL_REPORTS)/timing.txt $(FINAL_REPORTS)/clocks.txt

$(ROUTE_REPORTS)/timing.txt: $(BUILD)/9_route.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_reports,9_route,$(@D))

$(ROUTE_REPORTS)/clocks.txt: $(BUILD)/9_route.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call clock_reports,9_route,$(@D))

$(FINAL_REPORTS)/timing.txt: $(BUILD)/final.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_reports,final,$(@D))

$(FINAL_REPORTS)/clocks.txt: $(BUILD)/final.odb scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call clock_reports,final,$(@D))

# pictures: the floorplan with its power grid, the placed cells and the routed layout
images: $(BUILD)/images/floorplan.png $(BUILD)/images/place.png $(BUILD)/images/final.png

$(BUILD)/images/floorplan.png: $(BUILD)/6_taps.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/6_taps.def IMAGE_PNG=$@ IMAGE_POWER=1 IMAGE_RESOLUTION=0.15 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_floorplan.log 2>&1

$(BUILD)/images/place.png: $(BUILD)/7_place.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/7_place.def IMAGE_PNG=$@ IMAGE_POWER=0 IMAGE_RESOLUTION=0.15 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_place.log 2>&1

$(BUILD)/images/final.png: $(BUILD)/final.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$@ IMAGE_POWER=0 IMAGE_RESOLUTION=0.3 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_final.log 2>&1

# picture of the cells and macros for the README, without wires
layout_picture: runs/layout.png

# cells vanish below about 0.1 um a pixel, so the picture is drawn at that and then scaled down
runs/layout.png: $(BUILD)/final.odb flow/image.tcl
	@mkdir -p $(BUILD)/images
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$(BUILD)/images/cells.png IMAGE_POWER=0 IMAGE_ROUTING=0 \
	IMAGE_RESOLUTION=0.1 $(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_cells.log 2>&1
	convert $(BUILD)/images/cells.png -resize 800x -colors 128 -strip $@

# floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/7_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/7_place.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) | tee $(BUILD)/check_floorplan.txt

# utilization of the routed layout, within a point of the target
check_floorplan_routed: $(BUILD)/final.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --stage routed | tee $(BUILD)/check_floorplan_routed.txt

# the check must reject a west pin in the top tenth of its edge
check_floorplan_bad:
	@mkdir -p $(BUILD)
	if python3 scripts/check_floorplan.py --def tests/cases/west_pin_top_tenth.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --checks pins > $(BUILD)/check_floorplan_bad.txt; then \
	  cat $(BUILD)/check_floorplan_bad.txt; echo "error: the check passed a west pin in the top tenth"; exit 1; fi
	cat $(BUILD)/check_floorplan_bad.txt
	grep -q "west pin cmd_valid .* top tenth" $(BUILD)/check_floorplan_bad.txt

# The routed design after the ECO stage: no overflow, router marker or unrouted net, and no negative slack
# that is not pending. The route stage itself may leave a few picoseconds of hold, which the ECO repairs
# on the extracted wires (-1.0 ps at one end of scan_in[15] on the layout of commit 2f509fb).
ECO_REPORTS := $(BUILD)/reports/eco

$(ECO_REPORTS)/timing.txt: $(BUILD)/10_eco.odb flow/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_reports,10_eco,$(@D))

# overflow and unrouted nets of the route stage, and the router markers of both stages
$(ECO_REPORTS)/summary.txt: $(BUILD)/10_eco.odb
	@mkdir -p $(@D)
	markers=$$(cat $(BUILD)/reports/10_eco_*_drc.rpt 2>/dev/null | grep -c 'violation type' || true); \
	awk -v eco=$$markers '$$1 == "router_violations" { $$2 += eco } { print }' \
	  $(BUILD)/reports/9_route_summary.txt > $@
	cat $@

check_route: $(ECO_REPORTS)/timing.txt $(ECO_REPORTS)/summary.txt
	python3 scripts/check_route.py --summary $(ECO_REPORTS)/summary.txt --timing $(ECO_REPORTS) \
	  --modes func shift --corners slow fast --pending signoff/pending --name $(TOP) | tee $(BUILD)/check_route.txt

# the route check must reject router markers, an unrouted net, an overflow and an unlisted setup miss
check_route_bad:
	@mkdir -p $(BUILD)
	if python3 scripts/check_route.py --summary tests/cases/route_bad/summary.txt --timing tests/cases/route_bad \
	  --modes func --corners slow --pending tests/cases/route_bad/pending --name $(TOP) > $(BUILD)/check_route_bad.txt; then \
	  cat $(BUILD)/check_route_bad.txt; echo "error: the route check passed a bad route"; exit 1; fi
	cat $(BUILD)/check_route_bad.txt
	test $$(grep -c "^FAIL" $(BUILD)/check_route_bad.txt) -eq 4

# the clock report must reject a clock pin over a clock path slew limit
check_clocks_bad: $(BUILD)/9_route.odb
	@mkdir -p $(BUILD)/reports/bad
	if CLOCK_DB=$(BUILD)/9_route.odb CLOCK_SPEF=$(BUILD)/9_route.spef CLOCK_MODE=func CORNERS=typical \
	  CLOCK_SDC="$(FUNC_SDC) tests/cases/clock_slew_limit.sdc" CLOCK_REPORT=$(BUILD)/reports/bad/clocks.txt \
	  $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/reports/bad/clocks.log 2>&1; then \
	  cat $(BUILD)/reports/bad/clocks.txt; echo "error: the clock report passed a 5 ps clock slew limit"; exit 1; fi
	grep -m 3 "^FAIL clk_core" $(BUILD)/reports/bad/clocks.txt
	grep -q "^FAIL clk_core func typical: slew" $(BUILD)/reports/bad/clocks.txt

ci: check_floorplan check_floorplan_bad check_route check_route_bad $(ROUTE_REPORTS)/clocks.txt check_clocks_bad \
  check_lef_pins_bad check_liberty_arcs_bad size_table_bad strip-guard-pin-bad strip-guard-macro-bad

clean:
	rm -rf $(BUILD)
include tools/equivalence.mk
include strip.mk
include handoff.mk
include size.mk
include eco.mk
include eco_layout.mk
include eco2.mk
include grade.mk
include grade_logic.mk
include ci.mk
include crossing.mk

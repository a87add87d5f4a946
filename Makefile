SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := murdochite_sgs
THREADS := 8
BUILD := build/flow
LOGS := $(BUILD)/logs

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
export LAYOUT_DONT_USE FUNC_SDC SHIFT_SDC SCAN_SWAP SCAN_STITCH
export SDC_DIR := /opt/signoff

.PHONY: all synth floorplan macros pins pdn taps place images check_floorplan check_floorplan_bad ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.def
pins: $(BUILD)/4_pins.def
pdn: $(BUILD)/5_pdn.odb
taps: $(BUILD)/6_taps.odb
place: $(BUILD)/7_place.odb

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
	SYNTH_NETLIST=$@ $(SYNTHESIS) 2>&1 | tee $(LOGS)/1_synth.log
	python3 flow/cell_stats.py --netlist $@ --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) \
	  --output $(BUILD)/synth_stats.txt | tee -a $(LOGS)/1_synth.log

# floorplan: outline from the netlist's area, rows and tracks
floorplan_INPUTS = flow/settings.tcl flow/floorplan.tcl flow/floorplan.toml $(BUILD)/1_synth.v $(FUNC_SDC)
$(BUILD)/floorplan.hash: $(floorplan_INPUTS)
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# macro grid and context table
macros_INPUTS = flow/macros.py flow/outline.py flow/floorplan.toml $(BUILD)/2_floorplan.def
$(BUILD)/macros.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/3_macros.def: $(BUILD)/macros.hash
	$(LAYOUT_PYTHON) flow/macros.py 2>&1 | tee $(LOGS)/3_macros.log

# pins by edge
pins_INPUTS = flow/pins.py flow/outline.py flow/floorplan.toml $(BUILD)/3_macros.def
$(BUILD)/pins.hash: $(BUILD)/3_macros.def
$(BUILD)/4_pins.def: $(BUILD)/pins.hash
	$(LAYOUT_PYTHON) flow/pins.py 2>&1 | tee $(LOGS)/4_pins.log

# power grid
pdn_INPUTS = flow/settings.tcl flow/pdn.tcl $(BUILD)/4_pins.def
$(BUILD)/pdn.hash: $(BUILD)/4_pins.def
$(BUILD)/5_pdn.odb: $(BUILD)/pdn.hash
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/5_pdn.log

# taps
taps_INPUTS = flow/settings.tcl flow/taps.tcl $(BUILD)/5_pdn.odb
$(BUILD)/taps.hash: $(BUILD)/5_pdn.odb
$(BUILD)/6_taps.odb: $(BUILD)/taps.hash
	$(LAYOUT) flow/taps.tcl 2>&1 | tee $(LOGS)/6_taps.log

# scan swap, placement, scan stitch, repair
place_INPUTS = flow/settings.tcl flow/place.tcl $(SCAN_SWAP) $(SCAN_STITCH) $(FUNC_SDC) $(BUILD)/6_taps.odb
$(BUILD)/place.hash: $(BUILD)/6_taps.odb
$(BUILD)/7_place.odb: $(BUILD)/place.hash
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/7_place.log

# pictures: the floorplan with its power grid, and the placed cells
images: $(BUILD)/images/floorplan.png $(BUILD)/images/place.png

$(BUILD)/images/floorplan.png: $(BUILD)/6_taps.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/6_taps.def IMAGE_PNG=$@ IMAGE_POWER=1 IMAGE_RESOLUTION=0.15 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_floorplan.log 2>&1

$(BUILD)/images/place.png: $(BUILD)/7_place.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/7_place.def IMAGE_PNG=$@ IMAGE_POWER=0 IMAGE_RESOLUTION=0.15 \
	$(LAYOUT_VIEWER) flow/image.tcl > $(LOGS)/image_place.log 2>&1

# floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/7_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/7_place.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) | tee $(BUILD)/check_floorplan.txt

# the check must reject a west pin in the top tenth of its edge
check_floorplan_bad:
	@mkdir -p $(BUILD)
	if python3 scripts/check_floorplan.py --def tests/cases/west_pin_top_tenth.def --settings flow/floorplan.toml \
	  --lef $(LEF_FILES) --checks pins > $(BUILD)/check_floorplan_bad.txt; then \
	  cat $(BUILD)/check_floorplan_bad.txt; echo "error: the check passed a west pin in the top tenth"; exit 1; fi
	cat $(BUILD)/check_floorplan_bad.txt
	grep -q "west pin cmd_valid .* top tenth" $(BUILD)/check_floorplan_bad.txt

ci: place check_floorplan check_floorplan_bad

clean:
	rm -rf $(BUILD)

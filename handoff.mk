# hand-off views of both revisions

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# folder of the strip revision's final database, netlist and GDS
STRIP_BUILD ?= build/strip

# ports whose arcs in the timing model are compared with flat timing of the routed block
HANDOFF_ARC_PORTS := cmd_valid cmd_ready m_axi_rvalid m_axi_rdata[0] ret_data[0] ch0_cpl_valid ch0_sub_valid \
  ahb_hwrite ahb_hreadyout ahb_hrdata[0]
HANDOFF_ARC_TOLERANCE := 3

# a layout script ($(1)) with its log ($(2)), whose end is shown when it fails
handoff_run = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -5 $(2); false; }

# a hand-off SDC ($(3)) on a database ($(1)) and its parasitics ($(2)) must read without the sign-off
# procedures, give the slacks of the mode's own SDC ($(5)) with the same corners loaded, and read at the
# fast corner alone; its summaries and logs start with $(4). The arguments are stripped, since a call split
# over recipe lines gets a space.
handoff_sdc_check = $(call handoff_sdc_runs,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip $(5)))
handoff_sdc_runs = { HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_SDC=$(3) CORNERS="slow fast" \
  HANDOFF_SUMMARY=$(4)_again.txt $(call handoff_run,flow/handoff_sdc_check.tcl,$(4)_again.log); } && \
  { HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_SDC=$(3) CORNERS=fast \
  HANDOFF_SUMMARY=$(4)_fast.txt $(call handoff_run,flow/handoff_sdc_check.tcl,$(4)_fast.log); } && \
  diff $(5) $(4)_again.txt

.PHONY: handoff handoff-base handoff-strip handoff_checks_bad check_lef_pins_bad check_liberty_arcs_bad \
  check_handoff_sdc_bad

handoff-1.0: handoff-base handoff-strip

# views and checks of one revision: $(1) its name, $(2) the folder of its final database
define handoff_revision
handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

# the source folder, so that views from another folder are written again
$(HANDOFF)/$(1)/work/source.txt: FORCE
	@mkdir -p $$(@D)/logs
	@echo $(abspath $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/work/$(TOP).spef &: $(2)/final.odb \
  flow/handoff_layout.tcl flow/settings.tcl $(HANDOFF)/$(1)/work/source.txt
	HANDOFF_DB=$(2)/final.odb HANDOFF_LEF=$(HANDOFF)/$(1)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(TOP).v \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/work/$(TOP).spef \
	$$(call handoff_run,flow/handoff_layout.tcl,$(HANDOFF)/$(1)/work/logs/layout.log)
	sed -i '1i # abstract of $(2)/final.odb, written by flow/handoff_layout.tcl' $(HANDOFF)/$(1)/$(TOP).lef
	sed -i '1i // netlist of $(2)/final.odb without fill and tap cells, written by flow/handoff_layout.tcl' \
	  $(HANDOFF)/$(1)/$(TOP).v

# one extraction serves every corner, since the kit has one set of extraction rules
$(HANDOFF)/$(1)/$(TOP)_%.spef: $(HANDOFF)/$(1)/work/$(TOP).spef
	ln -f $$< $$@

$(HANDOFF)/$(1)/$(TOP).gds: $(2)/final.gds $(HANDOFF)/$(1)/work/source.txt
	cp $$< $$@

# constraints of each mode, written out so that they need none of the sign-off procedures; the port
# budgets take their reference registers with the slow and fast corners loaded, and the port driver
# loses the name of the slow library, which a session of another corner lacks
$(HANDOFF)/$(1)/$(TOP)_%.sdc: $(2)/final.odb $(HANDOFF)/$(1)/work/$(TOP).spef flow/handoff_sdc.tcl flow/settings.tcl \
  $(FUNC_SDC) $(SHIFT_SDC)
	CORNERS="slow fast" HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/work/$(TOP).spef \
	HANDOFF_MODE_SDC=$$(if $$(filter shift,$$*),$(SHIFT_SDC),$(FUNC_SDC)) HANDOFF_SDC=$$@ \
	HANDOFF_SUMMARY=$(HANDOFF)/$(1)/work/sdc_$$*_read.txt \
	$$(call handoff_run,flow/handoff_sdc.tcl,$(HANDOFF)/$(1)/work/logs/sdc_$$*.log)
	sed -i -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' \
	  -e '1i # $$* mode of $(2)/final.odb, written by flow/handoff_sdc.tcl from $$(if $$(filter shift,$$*),$(SHIFT_SDC),$(FUNC_SDC))' $$@

# the written SDC against the mode's own
$(HANDOFF)/$(1)/work/check_sdc_%.txt: $(HANDOFF)/$(1)/$(TOP)_%.sdc flow/handoff_sdc_check.tcl
	$$(call handoff_sdc_check,$(2)/final.odb,$(HANDOFF)/$(1)/work/$(TOP).spef,$$<,$(HANDOFF)/$(1)/work/sdc_$$*, \
	  $(HANDOFF)/$(1)/work/sdc_$$*_read.txt)
	{ echo "PASS $$* sdc: read alone as the mode's SDC"; cat $(HANDOFF)/$(1)/work/sdc_$$*_again.txt; } | tee $$@

# the timing models see no port driver, since the model would count the clock port's driver into
# every arc
$(HANDOFF)/$(1)/work/model.sdc: $(FUNC_SDC)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $$@

# timing model of each corner in a session of its own, since with several corners loaded the fast
# model takes the slow clock-to-output
$(HANDOFF)/$(1)/$(TOP)_%.lib: $(2)/final.odb $(HANDOFF)/$(1)/work/$(TOP).spef $(HANDOFF)/$(1)/work/model.sdc \
  flow/handoff_model.tcl flow/settings.tcl
	CORNERS=$$* HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/work/$(TOP).spef \
	HANDOFF_SDC=$(HANDOFF)/$(1)/work/model.sdc HANDOFF_LIBERTY=$$@ \
	$$(call handoff_run,flow/handoff_model.tcl,$(HANDOFF)/$(1)/work/logs/model_$$*.log)
	sed -i '1i /* functional mode at the $$* corner, of $(2)/final.odb, written by flow/handoff_model.tcl */' $$@

# pins of the abstract against the placed pins
$(HANDOFF)/$(1)/work/check_lef_pins.txt: $(HANDOFF)/$(1)/$(TOP).lef scripts/check_lef_pins.py
	python3 scripts/check_lef_pins.py --lef $$< --def $(2)/final.def --top $(TOP) | tee $$@

# port arcs of each model against flat timing of the same corner, in a session of its own
$(HANDOFF)/$(1)/work/check_arcs_%.txt: $(HANDOFF)/$(1)/$(TOP)_%.lib $(HANDOFF)/$(1)/$(TOP)_func.sdc \
  $(HANDOFF)/$(1)/work/model.sdc flow/handoff_arcs.tcl scripts/check_liberty_arcs.py
	rm -rf $(HANDOFF)/$(1)/work/arcs_$$*
	CORNERS=$$* HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/work/$(TOP).spef \
	HANDOFF_SDC=$(HANDOFF)/$(1)/work/model.sdc HANDOFF_ARCS=$(HANDOFF)/$(1)/work/arcs_$$* \
	HANDOFF_ARC_PORTS="$(HANDOFF_ARC_PORTS)" \
	$$(call handoff_run,flow/handoff_arcs.tcl,$(HANDOFF)/$(1)/work/logs/arcs_$$*.log)
	python3 scripts/check_liberty_arcs.py --liberty $(HANDOFF)/$(1)/$(TOP)_$$*.lib \
	  --flat $(HANDOFF)/$(1)/work/arcs_$$* --sdc $(HANDOFF)/$(1)/$(TOP)_func.sdc \
	  --ports $(foreach port,$(HANDOFF_ARC_PORTS),'$(port)') --top $(TOP) --corner $$* \
	  --tolerance $(HANDOFF_ARC_TOLERANCE) | tee $$@

HANDOFF_VIEWS_$(1) := $(TOP).v $(TOP).gds $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
HANDOFF_CHECKS_$(1) := check_lef_pins.txt $(foreach corner,$(HANDOFF_CORNERS),check_arcs_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),check_sdc_$(mode).txt)

# list of the views with their sums and sizes, once every check has passed
$(HANDOFF)/$(1)/manifest.txt: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_VIEWS_$(1))) \
  $$(addprefix $(HANDOFF)/$(1)/work/,$$(HANDOFF_CHECKS_$(1)))
	cd $(HANDOFF)/$(1) && { echo "# $(1) revision from $(2), listed by handoff.mk"; \
	  for view in $$(HANDOFF_VIEWS_$(1)); do echo "$$$$(sha256sum $$$$view) $$$$(stat -c %s $$$$view)"; done; } > $$(@F)
	grep -h "^PASS [a-z ]*:" $$(addprefix $(HANDOFF)/$(1)/work/,$$(HANDOFF_CHECKS_$(1)))
	cat $$@
endef

$(eval $(call handoff_revision,base,$(BUILD)))
$(eval $(call handoff_revision,strip,$(STRIP_BUILD)))

# the pin check must pass an abstract that matches the placed pins, and reject a copy with a short
# outline, a moved pin, a pin on the wrong layer, a wrong direction, a missing pin and a missing strap
check_lef_pins_bad:
	@mkdir -p $(HANDOFF)
	python3 scripts/check_lef_pins.py --lef tests/cases/lef_pins/good.lef --def tests/cases/lef_pins/block.def \
	  --top $(TOP)
	if python3 scripts/check_lef_pins.py --lef tests/cases/lef_pins/bad.lef --def tests/cases/lef_pins/block.def \
	  --top $(TOP) > $(HANDOFF)/check_lef_pins_bad.txt; then \
	  cat $(HANDOFF)/check_lef_pins_bad.txt; echo "error: the pin check passed a bad abstract"; exit 1; fi
	cat $(HANDOFF)/check_lef_pins_bad.txt
	test $$(grep -c "^FAIL \(outline\|pin\)" $(HANDOFF)/check_lef_pins_bad.txt) -eq 6

# the arc check must reject a fast model that holds the slow clock-to-output of cmd_ready and a hold
# arc of cmd_valid 5 ps high, and pass the other three arcs of cmd_valid
check_liberty_arcs_bad:
	@mkdir -p $(HANDOFF)
	if python3 scripts/check_liberty_arcs.py --liberty tests/cases/liberty_arcs/model.lib \
	  --flat tests/cases/liberty_arcs/flat --sdc tests/cases/liberty_arcs/ports.sdc --ports cmd_valid cmd_ready \
	  --top $(TOP) --corner fast --tolerance $(HANDOFF_ARC_TOLERANCE) > $(HANDOFF)/check_liberty_arcs_bad.txt; then \
	  cat $(HANDOFF)/check_liberty_arcs_bad.txt; echo "error: the arc check passed a bad model"; exit 1; fi
	cat $(HANDOFF)/check_liberty_arcs_bad.txt
	test $$(grep -c "^FAIL fast clk_core->cmd_ready" $(HANDOFF)/check_liberty_arcs_bad.txt) -eq 4
	test $$(grep -c "^FAIL fast cmd_valid->clk_core hold fall" $(HANDOFF)/check_liberty_arcs_bad.txt) -eq 1
	test $$(grep -c "^PASS fast cmd_valid" $(HANDOFF)/check_liberty_arcs_bad.txt) -eq 3

# the SDC check must reject constraints that source the sign-off procedures (the first reading stops),
# that name the slow library (the reading at the fast corner stops) and that hold the clocks alone
# (the slacks differ); it runs on the base revision's database
check_handoff_sdc_bad: $(HANDOFF)/base/$(TOP)_func.sdc
	rm -f $(HANDOFF)/sdc_bad_*
	for name in procedures slow_driver clocks_only; do \
	  if $(call handoff_sdc_check,$(BUILD)/final.odb,$(HANDOFF)/base/work/$(TOP).spef, \
	    tests/cases/handoff_sdc/$${name}.sdc,$(HANDOFF)/sdc_bad_$${name},$(HANDOFF)/base/work/sdc_func_read.txt); then \
	  echo "error: the SDC check passed $$name.sdc"; exit 1; fi; done
	grep "sign-off procedure at_mean_arrival" $(HANDOFF)/sdc_bad_procedures_again.log
	test ! -e $(HANDOFF)/sdc_bad_procedures_again.txt
	test -e $(HANDOFF)/sdc_bad_slow_driver_again.txt -a ! -e $(HANDOFF)/sdc_bad_slow_driver_fast.txt
	test -e $(HANDOFF)/sdc_bad_clocks_only_fast.txt

handoff_checks_bad: check_lef_pins_bad check_liberty_arcs_bad check_handoff_sdc_bad

# load logic of the registers that cross between clk_core and hclk

CROSSING_NETLIST ?= $(GRADE_BASE)/1_synth.v
CROSSING_BAD_NETLIST ?= build/flow/1_synth.v
CROSSING_OUT := build/crossing_resets
CROSSING_CASES := tests/cases/crossing_resets
CROSSING_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
CROSSING_CHECK = python3 scripts/crossing_resets.py --top $(TOP) --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) \
  --clock clk_core hclk --test-clock scan_clk --constant test_mode scan_en --reset core_rst_n hresetn \
  --physical $(foreach cell,$(CROSSING_PHYSICAL_CELLS),'$(cell)')

.PHONY: crossing-resets crossing-resets-bad

# Both resets assert without a clock edge, so a crossing register whose load logic reads one can take
# some bits of a word at an edge and miss the others. Such loads must be decided from registers only.
CROSSING_NAME ?= check

crossing-resets:
	@mkdir -p $(CROSSING_OUT)
	$(CROSSING_CHECK) --netlist $(CROSSING_NETLIST) > $(CROSSING_OUT)/$(CROSSING_NAME).txt; \
	  status=$$?; tail -n 1 $(CROSSING_OUT)/$(CROSSING_NAME).txt; exit $$status

# the synthesized netlist of each grade, and in make signoff also the final netlists of both revisions
.PHONY: crossing-grade crossing-grade-final crossing-checks-synth crossing-checks

crossing-grade: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_BASE)/1_synth.v
	$(MAKE) --no-print-directory crossing-resets CROSSING_NETLIST=$(GRADE_BASE)/1_synth.v \
	  CROSSING_NAME=synth_$(GRADE_NAME)

crossing-grade-final: $(GRADE_SRC)/applied.txt
	$(GRADE_MAKE) $(GRADE_BASE)/final.gds $(GRADE_STRIP)/final.gds
	$(MAKE) --no-print-directory crossing-resets CROSSING_NETLIST=$(GRADE_BASE)/final.v \
	  CROSSING_NAME=base_$(GRADE_NAME)
	$(MAKE) --no-print-directory crossing-resets CROSSING_NETLIST=$(GRADE_STRIP)/final.v \
	  CROSSING_NAME=strip_$(GRADE_NAME)

crossing-checks-synth: $(CROSSING_BAD_NETLIST)
	$(MAKE) --no-print-directory crossing-resets-bad
	$(MAKE) --no-print-directory $(GRADE_1050) crossing-grade
	$(MAKE) --no-print-directory crossing-grade

crossing-checks: crossing-checks-synth
	$(MAKE) --no-print-directory $(GRADE_1050) crossing-grade-final
	$(MAKE) --no-print-directory crossing-grade-final

# The 1.0 logic loads its crossing registers from the raw resets, so its netlist must fail with the
# configuration handshake and the counter snapshot named. The small cases give the other messages.
crossing-resets-bad:
	@mkdir -p $(CROSSING_OUT)
	status=0; $(CROSSING_CHECK) --netlist $(CROSSING_BAD_NETLIST) > $(CROSSING_OUT)/bad.txt || status=$$?; \
	tail -n 1 $(CROSSING_OUT)/bad.txt; \
	if [ $$status != 1 ]; then cat $(CROSSING_OUT)/bad.txt; echo "error: exit $$status, not 1"; exit 1; fi
	for name in cfg_source cfg_req cfg_ack cfg_valid snap_req snap_ack snapshot_stray_rbeats snapshot_retired; do \
	  grep -q "^offender u_cdc\.$$name[^a-z_].*_reset\.chain" $(CROSSING_OUT)/bad.txt \
	    || { echo "error: no offender u_cdc.$$name"; exit 1; }; \
	done
	for case in torn_load unsynchronized_reset no_crossing unknown_cell unparsed_statement; do \
	  if $(CROSSING_CHECK) --netlist $(CROSSING_CASES)/$$case.v > $(CROSSING_OUT)/$$case.txt; then \
	    cat $(CROSSING_OUT)/$$case.txt; echo "error: the check passed $$case.v"; exit 1; fi; \
	done
	grep '^offender u_cdc.cfg_source (hclk to clk_core): u_ahb_reset.chain' $(CROSSING_OUT)/torn_load.txt
	grep '^offender u_ahb_reset.chain (hclk to clk_core): reset synchronizer output reaches u_cdc.ahb_rst_seen' \
	  $(CROSSING_OUT)/unsynchronized_reset.txt
	grep '^error: no register crosses between the clock domains' $(CROSSING_OUT)/no_crossing.txt
	grep '^error: cells missing from the Liberty files: DFFHQNx9_ASAP7_75t_R' $(CROSSING_OUT)/unknown_cell.txt
	grep "^error: .*unparsed_statement.v:20: expected a name, found '@'" $(CROSSING_OUT)/unparsed_statement.txt
	$(CROSSING_CHECK) --netlist $(CROSSING_CASES)/registered_load.v | tail -n 1

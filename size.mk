# cells and area per unit of the frozen netlist, and their growth to the routed layout
SIZE_BUILD ?= $(BUILD)
SIZE_INPUTS = $(SIZE_BUILD)/1_synth.v $(SIZE_BUILD)/final.def $(SIZE_BUILD)/final.v
SIZE_LIBRARIES = --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --lef $(LEF_FILES)

.PHONY: size_table size_table_bad

size_table: $(SIZE_BUILD)/size_table.rst
	cat $<

$(SIZE_BUILD)/size_table.rst: $(SIZE_INPUTS) scripts/size_table.py
	python3 scripts/size_table.py --synthesized $(SIZE_BUILD)/1_synth.v --routed-def $(SIZE_BUILD)/final.def \
	  --routed-netlist $(SIZE_BUILD)/final.v $(SIZE_LIBRARIES) > $@

# the tables must refuse a netlist with a cell that no library holds
size_table_bad:
	@mkdir -p $(SIZE_BUILD)
	if python3 scripts/size_table.py --synthesized tests/cases/size_table_bad/synthesized.v \
	  --routed-def tests/cases/size_table_bad/routed.def --routed-netlist tests/cases/size_table_bad/routed.v \
	  $(SIZE_LIBRARIES) > $(SIZE_BUILD)/size_table_bad.txt 2>&1; then \
	  cat $(SIZE_BUILD)/size_table_bad.txt; echo "error: the size tables passed a netlist with an unknown cell"; exit 1; fi
	cat $(SIZE_BUILD)/size_table_bad.txt
	grep -q "masters in no liberty file: NAND9x1_ASAP7_75t_R" $(SIZE_BUILD)/size_table_bad.txt

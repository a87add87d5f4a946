`verilator_config

// the package lists every field format, and no one unit reads them all
lint_off -rule UNUSEDPARAM -file "*/sgs_pkg.sv"

// scan_in is read only by the chains that are inserted after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'scan_in'*"

// the slave decodes a 4 KB window of word addresses, treats every size as a
// word and every burst as single transfers, and ignores protection
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_haddr'*"
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_hsize'*"
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_hprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/murdochite_sgs.sv" -match "*'ahb_hwdata'*"

// hresetn clears the reset synchronizers and is also a synchronous reset of
// the AHB address phase, which the bus allows because it is released on hclk
lint_off -rule SYNCASYNCNET -file "*/murdochite_sgs.sv" -match "*'hresetn'*"

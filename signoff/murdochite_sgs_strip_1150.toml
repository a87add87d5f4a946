include = "signoff/murdochite_sgs_1150.limits.toml"
# the 1.4 logic at 869 ps: the RTL and bench of the grade's copy that make writes under build/grade/src
design = "$logic"

# the grade's base build, whose frozen netlist and final layout the strip revision is held to
[vars]
logic = "eco/design_1150.json"
base = "build/grade/base"
build = "build/grade/strip"

[files]
synth = "$base/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the strip revision is a script on the routed base: the logic, the ports and the edge and order of the
# pins stay, while cells, north pins and the outline move
[frozen]
start = "$base/final.def"
keep = ["logic", "ports", "pin_order"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_1150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with their typical-only kit views
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# configuration handshake, hclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req*"]
reason = "configuration request, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_source*"]
reason = "configuration word, held in the source register from request to acknowledge and taken when the synchronized request rises"

# configuration handshake, clk_core to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack*"]
reason = "configuration acknowledge, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_valid*"]
reason = "level that tells the hclk side whether the core holds a complete configuration, so that the whole set is sent again after a core reset"

# counter snapshots
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_req*"]
reason = "snapshot request, hclk to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_ack*"]
reason = "snapshot acknowledge, clk_core to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_*"]
reason = "counter snapshot, held from the acknowledge until the hclk side has loaded it"

# reset state of each domain, seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset.*"]
reason = "the core ignores configuration requests while the hclk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*"]
reason = "the hclk side waits for the core to leave reset before it sends the configuration"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed, so the tester drives both resets directly on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the three-stage synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.*"]
modes = ["func"]
reason = "asserted asynchronously and released through the three-stage synchronizer u_ahb_reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_bus_reset.*"]
modes = ["func"]
reason = "one flop holds ahb_hreadyout high from the assertion of hresetn to the first hclk edge after its release, and one stage serves because AHB-Lite releases HRESETn on hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.pending*", "u_regs.hrdata*"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn on hclk, so the address-phase and read-data registers take it as a synchronous reset and a transfer in the first cycle after release is held"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# fields that the specification leaves unread or fixes
[[allow]]
what = "unread_input"
names = [
  "cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]",
  "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
  "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]",
]
reason = "the low four bits of the 16-byte aligned list address are ignored, and bits 127 to 117 of a command are reserved"

[[allow]]
what = "unread_input"
names = [
  "m_axi_rdata[98]", "m_axi_rdata[99]", "m_axi_rdata[100]", "m_axi_rdata[101]", "m_axi_rdata[102]", "m_axi_rdata[103]",
  "m_axi_rdata[104]", "m_axi_rdata[105]", "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]",
  "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]",
  "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]",
  "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]",
  "m_axi_rdata[226]", "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]",
  "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]",
  "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]",
  "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]",
  "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]",
]
reason = "bits 127 to 98 of each 16-byte list element are reserved"

[[allow]]
what = "unread_input"
names = [
  "ch*_cpl_data[8]", "ch*_cpl_data[9]", "ch*_cpl_data[10]", "ch*_cpl_data[11]", "ch*_cpl_data[12]", "ch*_cpl_data[13]",
  "ch*_cpl_data[14]", "ch*_cpl_data[15]", "ch*_cpl_data[16]", "ch*_cpl_data[17]", "ch*_cpl_data[18]", "ch*_cpl_data[19]",
  "ch*_cpl_data[20]", "ch*_cpl_data[21]", "ch*_cpl_data[22]", "ch*_cpl_data[23]", "ch*_cpl_data[24]", "ch*_cpl_data[25]",
  "ch*_cpl_data[26]", "ch*_cpl_data[27]", "ch*_cpl_data[28]", "ch*_cpl_data[29]", "ch*_cpl_data[30]", "ch*_cpl_data[31]",
  "ch*_cpl_data[32]", "ch*_cpl_data[33]", "ch*_cpl_data[34]",
]
reason = "the byte offset of a completion is carried for the peer and for tracing, and the block does not interpret it"

[[allow]]
what = "unread_input"
names = [
  "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]",
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "registers are 32-bit words in a 4 KB window, every size acts as 32 bits, bursts and protection are not decoded, and no register field lies above bit 10"

[[allow]]
what = "constant_output"
names = [
  "ahb_hresp", "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos",
  "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "ret_data[60]", "ret_data[61]", "ret_data[62]", "ret_data[63]",
]
reason = "The slave always answers OKAY. List reads use one ID and aligned 32-byte INCR bursts of at most four beats with fixed attributes, and the top four bits of a retire word are zero."

# power from the run named after the workload

# strip outline: die 222.264 x 164.430 um
[[goal]]
figure = "die_area_um2"
max = 36547

# utilization of the strip outline: cells, taps apart as sign-off counts them, over the core less the
# 10,960 um2 that the macros and their halos take
[[goal]]
figure = "utilization_pct"
value = "100 * cell_area_um2 / (core_area_um2 - 10960.1)"
min = 65
max = 67

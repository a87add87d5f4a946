# Murdochite-SGS, 1.15 GHz grade: the specification's limits with clk_core at 869 ps

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the plan of about 84,000 placed instances
cells = 168000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power scaled from 2.0 and 3.5 mW at 1.05 GHz by the clock ratio, rounded up
[power]
macro_mw.fakeregfile_128x64 = 2.2
macro_mw.fakeram_256x128 = 3.9

[timing]
# longest bound on a crossing between clk_core and hclk or on an asynchronous input: one clk_core period
max_delay_ns = 0.869

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan_clk drives both trees in shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port: driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# command, AXI4 read master and retire ports: adjacent command processor
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# channel ports: memory fabric
[[timing.port]]
name = "ch*_sub_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "ch*_cpl_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports carry no data in functional mode; the channel figure bounds the chain ends
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# shift mode: every port, 40% of the scan_clk period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained subrequest rates, per 1,000 clk_core cycles
# workload, 256 B granule
[[goal]]
figure = "bench_subrequests_per_kcycle"
min = 2400

# one list of 1 KB elements, list latency 16 cycles
[[goal]]
figure = "bench_single_list_subrequests_per_kcycle_1k"
min = 4000

# one long list with a second command queued, list latency 128 and 192 cycles
[[goal]]
figure = "bench_single_list_subrequests_per_kcycle_256_queued"
min = 1600

[[goal]]
figure = "bench_single_list_subrequests_per_kcycle_256_queued_192"
min = 1600

# the base outline of the 1.05 GHz grade: die 222.264 x 171.450 um
[[goal]]
figure = "die_area_um2"
max = 38108

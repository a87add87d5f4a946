# Murdochite-SGS

Murdochite-SGS is the scatter-gather splitter and completion tracker of an enterprise
storage controller. It takes DMA commands on a 128-bit valid/ready port, reads their
scatter-gather lists over a 256-bit AXI4 read master, cuts every element at 4 KB pages and
at a programmable channel interleave granule, and issues 64-bit subrequests to eight memory
channels through four splitter lanes and a crossbar. It counts issued and completed bytes
per channel and slot in sixteen tally SRAMs and returns one retire word per command, in
command order for each requester. Registers sit on AHB-Lite. The block is one flat level,
`murdochite_sgs`, in ASAP7 at 1.05 GHz, with 25 SRAM macros.

![Base layout](runs/layout.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the chip-level notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The base revision is routed, streamed to GDS and has been through a whole sign-off run on its
sized outline, in which every check passed on its items. That run still ended in SIGNOFF FAIL,
because two rows of the open list it read had nothing left under them; the list is now empty,
and a whole run with it has not been made, so the design is **not signed off**. The strip
revision, the hand-off views (LEF, Liberty) and the pin comparison of the two revisions are
not done yet. The RTL is frozen at commit a491760.

Targets against measured results, from the whole sign-off run on the sized outline
([runs/second_signoff.rst](runs/second_signoff.rst), RTL of commit a491760, layout of commit
4725104) unless marked (F) for the flow's own reports at that commit.

| Target | Limit | Measured | State |
|---|---|---|---|
| clk_core period | 952 ps | setup slack +30.1 ps (func, SS) | met |
| hold, every mode and corner | 0 ps | +6.1 ps worst | met |
| hclk, scan shift | 2.5 ns, 10 ns | met in the same run | met |
| port budgets (380, 480, 1100 ps) | the specification's | sdc 24 of 24, constrained 19 of 19 | met |
| SLVT share | at most 35% | 3.6% (F) | met |
| utilization, base outline | 62% | 61.7% (F, range 61 to 63%) | met |
| routing layers | M2 to M7, power M8 and M9 | no signal wire above M7 | met |
| static IR drop | at most 3% | 1.64% (estimate, abstract SRAM power) | met |
| sustained subrequest rate | at least 2400 per 1000 cycles | 2448 | met |
| completion-to-retire latency | at most 9 cycles | 7 | met |
| router DRC, DRC, LVS | none | none | met |
| equivalence to RTL | proved | final netlist proved | met |
| coverage | 90% lines and branches | 100%, 100% | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | met |
| scan chains | 16, shift through each | 15 of 1218 to 1219, 1 of 211; shift passes (F) | met |
| placed instances | about 84,000 | 113,949 (LANES = 4) | over, see below |

The base outline is a die of 222.264 x 171.450 um (38,107 um2) with a core of 220.104 x
169.290 um (37,261 um2); the routed cells with taps take 16,229 um2 of the 26,301 um2 that
the macros and their halos leave free, 61.7% (record
[runs/ir_and_outline.rst](runs/ir_and_outline.rst)).

The design is one flat level, so flat timing across a hierarchy does not arise.

No value of `LANES` brings the design within a tenth of the planned 84,000 instances:
synthesis gives 91,047 cells at LANES 2, 92,972 at 3, 95,441 at 4 and 97,536 at 5. Two lanes
cannot reach the specification's rate (two subrequests a cycle at most), and four lanes give
2448, so LANES stays at the planned 4. The count and the reason are in the specification.

Timing and power figures rest on the abstract SRAM views (typical-only timing with a 10%
derate, a fixed power per macro) and are estimates.

Open items stand in [signoff/pending](signoff/pending) with their figures, under project keys: the placed-instance count, the strip revision, the hand-off views and the whole run still to be made.

## Building

The tools the project needs are the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 kit
of the flow scripts in `$FLOW_HOME`. Make `build/` a link to a folder under `/var/cache`
before the first run.

| Command | What it does |
|---|---|
| `make bench` | builds and runs the testbench (eleven runs) |
| `make model` | runs the Murphi protocol models (outside CI, needs the rumur package) |
| `make ci` | runs the flow from synthesis through detailed routing with its own checks |
| `make finish` | writes the final database, DEF, netlist and GDS under `build/flow/` |
| `make equivalence` | proves the final netlist equal to the RTL |
| `make ci-function`, `make ci-early` | the sign-off command on the RTL and on the placed layout |

The test command is `bash .ci/run`, which runs `make ci-function`, `make ci`,
`make ci-early` and `make equivalence` and ends with a line of passed and failed steps.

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

The design is **not signed off**. The base revision is routed, streamed to GDS and has been
through one whole sign-off run. The strip revision, the hand-off views (LEF, Liberty) and
the RTL freeze are not done yet.

Targets against measured results. Figures marked (S1) come from the first whole sign-off run
(record [runs/first_signoff.rst](runs/first_signoff.rst), RTL of commit a491760, layout of the
flow just before commit d216e62). Figures marked (F) come from the flow's own reports at the
commit named in [runs/runs.csv](runs/runs.csv).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| clk_core period | 952 ps | setup slack +19.2 ps (func, SS) | S1 | met |
| hold, every mode and corner | 0 ps | +6.2 ps (shift, FF) | S1 | met |
| hclk, scan shift | 2.5 ns, 10 ns | met in the same run | S1 | met |
| port budgets (380, 480, 1100 ps) | as locked | sdc 24 of 24, constrained 19 of 19 | S1 | met |
| SLVT share | at most 35% | 5.6% | F | met |
| utilization, base outline | 62% | 58.7% | F | open |
| routing layers | M2 to M7, power M8 and M9 | no signal wire above M7 | S1 | met |
| static IR drop | at most 3% | 3.66% VDD, 3.92% VSS (estimate, abstract SRAM power) | S1 | open |
| sustained subrequest rate | at least 2400 per 1000 cycles | 2448 | S1 | met |
| completion-to-retire latency | at most 9 cycles | 7 | S1 | met |
| router DRC, DRC, LVS, antenna | none | none | S1 | met |
| equivalence to RTL | proved | synthesized, placed and routed netlists proved | S1, F | met |
| coverage | 90% lines and branches | 100%, 100% | S1 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | S1 | met |
| placed instances | about 84,000 | 113,590 (LANES = 4) | S1 | over, see below |

No value of `LANES` brings the design within a tenth of the planned 84,000 instances:
synthesis gives 91,047 cells at LANES 2, 92,972 at 3, 95,441 at 4 and 97,536 at 5. Two lanes
cannot reach the specification's rate (two subrequests a cycle at most), and four lanes give
2448, so LANES stays at the planned 4. The count and the reason are in the specification.

Timing and power figures rest on the abstract SRAM views (typical-only timing with a 10%
derate, a fixed power per macro) and are estimates.

Open items stand in [signoff/pending](signoff/pending) with their figures.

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

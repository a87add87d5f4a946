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
[doc/interface.rst](doc/interface.rst), the chip-level notes and hand-off views in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Two revisions are delivered: the base outline, and the strip revision, whose north edge
moves south by 7.02 um (26 rows) for the grown host interface block. The strip revision is
made by a script on the routed base database, not by a new run of the flow. The RTL is
frozen at commit a491760.

Both revisions are signed off. Each passed a whole run of the sign-off command with the
release bars (SIGNOFF PASS for `murdochite_sgs` and for `murdochite_sgs_strip`), and each
passed the project's own checks: the floorplan and scan targets, the clock report with its
75 ps clock-path limit at every corner and mode, the scan shift through every chain, the
four-state reset check and the equivalence proofs. The strip revision is also proved equal
to the frozen netlist, and the pin comparison finds no moved west, south or east pin and the
north pins in order. The hand-off views of both revisions are built and checked by `make
handoff`.

## Release 1.0

Release 1.0 is the commit that adds this section, with the base flow of commit 2f509fb,
the strip script of commit e20b96d and the RTL of commit a491760. The release runs are
recorded in [runs/release.rst](runs/release.rst): `murdochite_sgs` SIGNOFF PASS (29 checks
passed) and `murdochite_sgs_strip`
SIGNOFF PASS (30 checks passed). Their figures are in [runs/signoff.csv](runs/signoff.csv).
The strip revision and its layout picture are described in
[runs/strip.rst](runs/strip.rst).

Targets against measured results. Base figures come from the release run of the base
([runs/release.rst](runs/release.rst)), strip figures from the release run of the strip
revision, on the base flow of commit 2f509fb and the strip script of commit e20b96d. (F) marks the flow's own reports and
scripts on the same layouts.

| Target | Limit | Base | Strip | State |
|---|---|---|---|---|
| clk_core period | 952 ps | setup slack +29.8 ps (func, SS) | setup slack +27.8 ps (func, SS) | met |
| hold, every mode and corner | 0 ps | +8.7 ps worst | +8.7 ps worst | met |
| hclk, scan shift | 2.5 ns, 10 ns | met | met | met |
| port budgets (380, 480, 1100 ps) | the specification's | sdc 24 of 24, constrained 19 of 19 | sdc 24 of 24, constrained 19 of 19 | met |
| clock-path slew | 75 ps, every corner and mode | 67.7 ps (F) | 67.6 ps (F) | met |
| SLVT share | at most 35% | 5.3% (F) | 5.2% (F) | met |
| utilization | 62% base, 66% strip | 62.7% (F, range 61 to 63%) | 66.7% (F, range 65 to 67%); 66.0% by the sign-off goal without taps | met |
| die area | base at most 38,108 um2, strip at most 36,547 um2 | 38,107 um2 | 36,547 um2 | met |
| routing layers | M2 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 | met |
| static IR drop | at most 3% | 1.55% (estimate) | 1.55% (estimate) | met |
| sustained subrequest rate | at least 2400 per 1000 cycles | 2448 | same RTL | met |
| completion-to-retire latency | at most 9 cycles | 7 | same RTL | met |
| router DRC, DRC, LVS | none | none | none | met |
| equivalence | to the RTL; strip also to the frozen netlist | proved (sign-off and own) | proved, both (own); frozen logic, ports and pin order unchanged (sign-off) | met |
| pin comparison | west, south, east unmoved; north in order | | 0 moved of 556 west, 928 east; 152 north in order (F) | met |
| coverage | 90% lines and branches | 100%, 100% | same bench | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same bench | met |
| scan chains | 16, shift through each | 15 of 1218 to 1219, 1 of 211; shift passes (F) | shift passes (F) | met |
| placed instances | about 84,000 first estimate, about 117,000 corrected plan | 117,371 | 117,788 (F) | as corrected |

The planned size was corrected once, in the specification, from the unit and growth tables
that `make size_table` writes: the frozen netlist has 101,145 cells, and the layout adds
16.0% (scan flops, clock tree, repair, hold and port buffers). No value of `LANES` from 2 to
5 brings the block within a tenth of the first estimate of 84,000, and two lanes cannot
reach the specification's rate, so `LANES` stays at 4.

The base outline is a die of 222.264 x 171.450 um with a core of 220.104 x 169.290 um. The
strip revision has a die of 222.264 x 164.430 um with a core of 220.104 x 162.270 um. The
design is one flat level, so flat timing across a hierarchy does not arise.

Timing, power and drop figures rest on the abstract SRAM views (typical-only timing with a
10% derate at every corner, and for power the views' own internal and leakage power with the
specification's fixed 2.0 mW for each 128x64 macro and 3.5 mW for the context table added on
top, 193.7 mW of the 222.8 mW on the workload) and are estimates. The drop is pessimistic for
that reason.

Nothing is open in [signoff/pending](signoff/pending). What was noticed and left alone is
listed in the run records: the tightest routing corner of the strip revision east of the top
macro row, the base's ECO script that may repair setup with logic changes on another base,
and the strip script's guards, which have no failing test input. `make signoff` as a whole
was not run from an empty build folder. Its parts were run one by one on the layouts that
sign-off judged, and a clean-clone CI run rebuilt the base's final DEF and the strip's
routed DEF byte for byte.

## Building

The tools the project needs are the sign-off command `signoff`, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the ASAP7 kit
of the flow scripts in `$FLOW_HOME`. Make `build/` a link to a folder under `/var/cache`
before the first run.

| Command | What it does |
|---|---|
| `make bench` | builds and runs the testbench (twelve runs) |
| `make model` | runs the Murphi protocol models (outside CI, needs the rumur package) |
| `make ci` | runs the flow from synthesis through detailed routing and the ECO stage with its own checks |
| `make finish` | writes the base's final database, DEF, netlist and GDS under `build/flow/` |
| `make strip` | runs the strip script on the routed base and writes its final views under `build/strip/` |
| `make equivalence`, `make equivalence-strip`, `make equivalence-strip-frozen` | proves the base's and the strip's final netlists equal to the RTL, and the strip's to the frozen netlist |
| `make compare-pins` | compares the pins of the two revisions |
| `make handoff` | builds and checks the hand-off views of both revisions under `build/handoff/` |
| `make size_table` | writes the size tables of the specification |
| `make signoff` | rebuilds both revisions from the sources, runs every own check and the sign-off command on each |
| `make release` | the same with the release bars |
| `make ci-function`, `make ci-early`, `make ci-early-strip` | the sign-off command on the RTL and on the placed layouts |

The test command is `bash .ci/run`, which runs `make ci-function`, `make ci`, `make ci-early`,
the four-state reset check, `make equivalence`, the scan shift, and the strip revision
through detailed routing with its equivalence to the RTL, and ends with a line of passed and
failed steps. Its steps took about 32 minutes in a clean clone (commit 3bc228d, with the
route check of commit f49487d rerun in the same clone). The strip's
early check (about 6 minutes more), its equivalence to the frozen netlist, its scan shift,
the pin comparison of the final layouts and the hand-off views run only in `make signoff`.

# Murdochite-SGS

Murdochite-SGS is the scatter-gather splitter and completion tracker of an enterprise
storage controller. It takes DMA commands on a 128-bit valid/ready port, reads their
scatter-gather lists over a 256-bit AXI4 read master, cuts every element at 4 KB pages and
at a programmable channel interleave granule, and issues 64-bit subrequests to eight memory
channels through four splitter lanes and a crossbar. It counts issued and completed bytes
per channel and slot in sixteen tally SRAMs and returns one retire word per command, in
command order for each requester. Registers sit on AHB-Lite.

The block is one flat level, `murdochite_sgs`, in ASAP7 with 25 SRAM macros and about
114,000 placed cells, on a die of 222.264 x 171.450 um. Every release has two revisions: the
base outline, and the strip revision, whose north edge is moved south by 7.02 um (26 rows)
for the grown host interface block by a script on the routed base database. The delivered
logic is release 1.4: the release 1.2 logic with registered resets at the clock-domain
crossings, laid out anew at two clock grades, 1.05 GHz and 1.15 GHz, on the outline and pins
of release 1.0.

![Release 1.4 base at 1.05 GHz](runs/layout_1050.png)

The [specification](doc/plan.rst) gives the design, its floorplan and clocking, the
[interface specification](doc/interface.rst) the ports and registers, the
[integration notes](doc/integration.rst) the chip-level notes and hand-off views, and the
[design review](doc/design_review.rst) the review table. The releases, their runs and
their full tables of targets are in [Murdochite-SGS releases](doc/releases.rst).

## Targets against measured results

| Figure | Target | 1.05 GHz, base | 1.05 GHz, strip | 1.15 GHz, base | 1.15 GHz, strip |
|---|---|---|---|---|---|
| clk_core period, worst setup slack | 952 ps (1.05 GHz), 869 ps (1.15 GHz) | +19.6 ps (S) | +20.3 ps (S) | +35.1 ps at 869 ps (S) | +16.1 ps at 869 ps (Q) |
| worst hold slack, every mode and corner | 0 ps | +6.0 ps (S) | +4.4 ps (S) | +7.0 ps (S) | +7.5 ps (Q) |
| port budgets | 380 ps west, 480 ps east, 1.1 ns AHB-Lite | met (S) | met (S) | met (S) | met (Q) |
| SLVT share | at most 35% of cells | 9.7% (F) | 9.6% (F) | 8.5% (F) | 8.5% (F) |
| clock-path slew, every corner and mode | 75 ps | 59.2 ps (F) | 60.1 ps (F) | 63.6 ps (F) | 63.1 ps (F) |
| utilization, sign-off goal; floorplan check | 62% base, 66% strip (61 to 63%, 65 to 67%) | 61.53% (S); 62.25% (F) | 65.56% (S); 66.32% (F) | 61.49% (S); 62.21% (F) | not run; 66.30% (F) |
| static IR drop, estimate | at most 3% per rail | 1.671% (S) | 1.671% (S) | 1.809% (S) | not run |
| power on the workload, estimate |  | 224.0 mW (S) | 224.0 mW (S) | 245.3 mW (S) | not run |
| DRC, LVS, router violations | none | none (S, F) | none (S, F) | none (S, F) | router: none (F); DRC, LVS not run |
| crossing registers loaded from flops only | no asynchronous net in a load cone | 0 of 149 offend (F) | 0 of 149 offend (F) | 0 of 149 offend (F) | 0 of 149 offend (F) |
| workload rate, per 1,000 cycles | at least 2,400 | 2,805 (S) | 2,805 (S) | 2,805 (S) | the base's logic |
| aligned case | 4,000 | 4,000 (S) | 4,000 (S) | 4,000 (S) | the base's logic |
| one list of 1 KB elements | at least 4,000 | 4,000 (S) | 4,000 (S) | 4,000 (S) | the base's logic |
| one long list, next command queued, list latency 128 / 192 cycles | at least 1,600 | 2,762 / 1,891 (S) | 2,762 / 1,891 (S) | 2,762 / 1,891 (S) | the base's logic |
| completion-to-retire latency | at most 9 cycles | 7 cycles (S) | 7 cycles (S) | 7 cycles (S) | the base's logic |
| final netlist equal to the release's RTL | proved | proved (S, F) | proved (S, F) | proved (S, F) | proved (F); logic 0 changes against the base (Q) |
| pin comparison | west, south, east unmoved, north in order | no pin moved against the 1.0 base (F) | passes (F) | no pin moved against the 1.0 base (F) | passes (F) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (S) | SIGNOFF PASS, 29 checks (S) | not signed off: SIGNOFF OPEN, 25 checks pass, bench, coverage, mutants and gatesim open on the reset_core run (S) | not signed off: whole run stopped for time; frozen, slack and electrical pass (Q) |

S marks the sign-off runs that `make signoff` made as one command from a clean clone of
commit 9e56f85, with an empty build folder and `HOME` (run names `r14_clean_*` in
[runs/runs.csv](runs/runs.csv), figures in [runs/signoff.csv](runs/signoff.csv)), and F the
project's own checks of the same layouts (runs `r14_1050_flow_*`, `r14_1150_flow_*` and
`r14_crossing_check`), which are byte for byte those that make builds from commit 1bb1c24 on
(run record [Release 1.4: registered resets at the crossings](runs/release_1_4.rst)).
In the 1.15 GHz strip column Q is a run of the sign-off command with `--only frozen,slack,electrical`
(no sign-off) on the same layout, since its whole run in the clean `make signoff` was stopped
for the session's time (run `r14_quick_slack`); "not run" marks a figure with no run on that
layout. Timing, power and drop rest on the abstract SRAM views and are estimates. The
1.15 GHz power and drop take 2.2 mW for each 128x64 macro and 3.9 mW for the context table.
The power adds the specification's fixed macro power to the views' own, so the drop is
pessimistic.

## Status

Release 1.4 at 1.05 GHz is signed off in both revisions: `murdochite_sgs_1050` and
`murdochite_sgs_strip_1050` ended in SIGNOFF PASS (29 checks each) in the clean `make signoff`
run of commit 9e56f85, and every own check passed. It replaces release 1.2 as the delivered
1.05 GHz logic. The release bars (`make release`) have not been applied to it.

Release 1.4 at 1.15 GHz is not signed off. Its layouts pass every layout, timing, power and
drop check that was run, and the own checks, but the locked testbench bounds cmd_ready after
a core reset at 14 clk_core cycles, the interface's count at 952 ps, while at 869 ps the count
is 15 and the logic takes 15. Its reset_core run therefore fails, and the gate-level,
coverage and mutant checks that need it to pass cannot pass either; these are listed in
[signoff/pending](signoff/pending). A copy of the design file with the bound at 869 ps passes
every run, with 100% of lines (1,101) and branches (398) covered and 30 of 30 and 20 of 20
mutants caught (`make grade-function-diagnostic`, run `r14_1150_diagnostic` of commit 1bb1c24,
no sign-off). In the clean `make signoff`
run the 1.15 GHz base ended in SIGNOFF OPEN with 25 checks passed and only those four open. The strip's whole run was stopped after its first checks, so
it has no whole run on this layout; its frozen, slack and electrical checks pass in a run of
their own, and the strip's rows in runs/signoff.csv are still those of the release 1.3 layout.
This is listed in signoff/pending.

Releases 1.0, 1.1 and 1.2 stay signed off as released; their layouts rebuild at commit
2459bd8, and the 1.0 base, which make still builds, equals its released hashes.

## Building

Sign-off is the installed command `signoff`, which the project needs beside its flow tools.
A revision counts as signed off only when its run ends in SIGNOFF PASS. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step that each
runs are listed in [tools/README.rst](tools/README.rst). The flow also needs OpenROAD,
KLayout, Verilator and the ASAP7 kit of the flow scripts in `$FLOW_HOME`. Link `build/` to a
folder under `/var/cache` before the first run.

`make signoff` builds the 1.0 base, whose final layout fixes the outline and pins, and both
revisions of both release 1.4 grades from a clean checkout, runs the crossing check on every
netlist and each grade's own checks, and then the four sign-off runs one after the other.
`make signoff-1050` and `make signoff-1150` do one grade, and `make release` applies the
release bars. `make handoff` builds and checks the hand-off views of both grades in both
revisions under `build/handoff/`. `make model` runs the Murphi protocol models outside CI
(apt package rumur).

The ECO scripts and patches of releases 1.1 and 1.2 stay in the tree with their make targets
(`make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make check-release-hashes`) but
are no part of `make signoff`, CI or `make handoff`. They run in `make signoff` at commit
2459bd8, and in a clean clone of commit 30fa648 they rebuilt the released 1.0, 1.1 and 1.2
layouts to all 18 hashes in `signoff/release_hashes.sha256`.

The test command is `bash .ci/run`. It runs the bench of release 1.4 at both clocks, the
crossing check, the 1.05 GHz base through detailed routing with the flow's checks, the
four-state reset check, equivalence, the scan shift and the early check, its strip revision
through detailed routing with its equivalence, and the 1.15 GHz base through detailed routing
with its equivalence, and ends with a line of passed and failed steps. The other make targets
and what runs only in `make signoff` are listed in [Murdochite-SGS releases](doc/releases.rst).

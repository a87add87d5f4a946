# Murdochite-SGS

Murdochite-SGS is the scatter-gather splitter and completion tracker of an enterprise
storage controller. It takes DMA commands on a 128-bit valid/ready port, reads their
scatter-gather lists over a 256-bit AXI4 read master, cuts every element at 4 KB pages and
at a programmable channel interleave granule, and issues 64-bit subrequests to eight memory
channels through four splitter lanes and a crossbar. It counts issued and completed bytes
per channel and slot in sixteen tally SRAMs and returns one retire word per command, in
command order for each requester. Registers sit on AHB-Lite.

The block is one flat level, `murdochite_sgs`, in ASAP7 with 25 SRAM macros and about
118,000 placed cells, on a die of 222.264 x 171.450 um. Every release has two revisions: the
base outline, and the strip revision, whose north edge is moved south by 7.02 um (26 rows)
for the grown host interface block by a script on the routed base database. Releases 1.0,
1.1 and 1.2 form the 1.05 GHz grade, the last two as changes on the closed layouts before
them. Release 1.3 is a 1.15 GHz grade of the 1.2 logic, implemented anew on the same outline
and pins.

![Base layout](runs/layout.png)

The [specification](doc/plan.rst) gives the design, its floorplan and clocking, the
[interface specification](doc/interface.rst) the ports and registers, the
[integration notes](doc/integration.rst) the chip-level notes and hand-off views, and the
[design review](doc/design_review.rst) the review table. The releases, their runs and
their full tables of targets are in [Murdochite-SGS releases](doc/releases.rst).

## Targets against measured results

| Figure | Target | 1.05 GHz, release 1.2, base | 1.05 GHz, release 1.2, strip | 1.15 GHz grade (release 1.3), base | 1.15 GHz grade, strip |
|---|---|---|---|---|---|
| clk_core period, worst setup slack | 952 ps (1.05 GHz), 869 ps (1.15 GHz) | +28.9 ps (S) | +28.4 ps (S) | +20.6 ps at 869 ps (G) | +18.8 ps at 869 ps (G) |
| worst hold slack, every mode and corner | 0 ps | +8.7 ps (S) | +8.7 ps (S) | +5.0 ps (G) | +7.3 ps (G) |
| port budgets | 380 ps west, 480 ps east, 1.1 ns AHB-Lite | met (R) | met (R) | met (G); reset to ch1_cpl_ready +86.0 ps (G) | met (G); reset to ch1_cpl_ready +87.9 ps (G) |
| SLVT share | at most 35% of cells | met (F) | met (F) | 11.7% (F) | 11.7% (F) |
| clock-path slew, every corner and mode | 75 ps | 67.7 ps (F) | 67.9 ps (F) | 59.5 ps (F) | 59.4 ps (F) |
| utilization, sign-off goal; floorplan check | 62% base, 66% strip (61 to 63%, 65 to 67%) | 62.19% (S); 62.91% (C) | 66.22% (S); 66.97% (C) | 61.64% (G); 62.37% (F) | 65.63% (G); 66.38% (F) |
| static IR drop, estimate | at most 3% per rail | 1.553% (S) | 1.553% (S) | 1.762% (G) | 1.901% (G) |
| power on the workload, estimate | | 223.9 mW (S) | 223.9 mW (S) | 245.4 mW (G) | 245.4 mW (G) |
| DRC, LVS, router violations | none | none (R, F) | none (R, F) | none (G, F) | none (G, F) |
| workload rate, per 1,000 cycles | at least 2,400 | 2,805 (S) | 2,805 (S) | 2,805 (G) | 2,805 (G) |
| aligned case | 4,000 | 4,000 (S) | 4,000 (S) | 4,000 (G) | 4,000 (G) |
| one list of 1 KB elements | at least 4,000 | 4,000 (S) | 4,000 (S) | 4,000 (G) | 4,000 (G) |
| one long list, next command queued, list latency 128 / 192 cycles | at least 1,600 | 2,762 / 1,891 (S) | 2,762 / 1,891 (S) | 2,762 / 1,891 (G) | 2,762 / 1,891 (G) |
| completion-to-retire latency | at most 9 cycles | 7 cycles (S) | 7 cycles (S) | 7 cycles (G) | 7 cycles (G) |
| final netlist equal to the release's RTL | proved | proved (S, F) | proved (S, F) | proved (F) | proved (F) |
| pin comparison with the base | west, south, east unmoved, north in order | | passes (F) | no pin moved against the 1.0 base (F) | passes (F) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars (R) | SIGNOFF PASS, 30 checks, release bars (R) | not signed off: SIGNOFF OPEN, 26 checks pass, bench, coverage, mutants and gatesim open on the reset_core run (O) | not signed off: SIGNOFF OPEN, 26 checks pass, bench, coverage, mutants and gatesim open on the reset_core run (O) |
| runs, commit | | S `eco2_record_base`, R `eco2_release_base`, F own checks, of 401f8cd; C `clean_eco2_base` of 9ac43ee | S `eco2_record_strip`, R `eco2_release_strip`, F own checks, of 401f8cd; C `clean_eco2_strip` of 9ac43ee | G `grade_record_base`, O `grade_open_base`, F own checks, of c970b65 | G `grade_record_strip`, O `grade_open_strip`, F own checks, of c970b65 |

The run names are those of [runs/runs.csv](runs/runs.csv). S is the recording sign-off run,
whose figures stand in [runs/signoff.csv](runs/signoff.csv), and R the release run with the
release bars, both on the layouts that make built from commit 401f8cd
([Release 1.2 sign-off](runs/release_1_2.rst)). F marks the project's own checks of that
commit ([Release 1.2: the 1 KB element rate in metal alone](runs/eco2.rst)), and C the clean
`make signoff` run of commit 9ac43ee, whose final DEFs and netlists are byte for byte those
of 401f8cd ([Three releases from a clean checkout](runs/clean_signoff_1_2.rst)). In the 1.15 GHz
columns G is the grade's recording sign-off run, O a whole run with the open list (commits
38491f0 and b0b65a3), and F the own checks, all on the layouts of commit c970b65 ([Release 1.3: the 1.15 GHz grade](runs/grade.rst)); the grade's power and
drop take 2.2 mW for each 128x64 macro and 3.9 mW for the context table. "Met" gives
a check's verdict where the record holds no figure. Timing, power and drop rest on the
abstract SRAM views and are estimates. The power adds the specification's fixed macro power
to the views' own, so the drop is pessimistic.

## Status

Releases 1.0, 1.1 and 1.2 are signed off in both revisions, each configuration with SIGNOFF
PASS in a whole run with the release bars. Their figures above come from the 1.2 layouts of
commit 401f8cd. The rebuilt 1.0, 1.1 and 1.2 layouts are held to their released hashes, now
with the GDS, which is written without dates: in a clean clone of commit 30fa648 all 18
hashes of their final DEFs, netlists and GDS matched.

Release 1.3, the 1.15 GHz grade, is not signed off. Both revisions pass every layout,
timing, power and drop check of the sign-off command, and the own checks, on the layouts of
commit c970b65 ([Release 1.3: the 1.15 GHz grade](runs/grade.rst)). The locked testbench
bounds cmd_ready after a core reset at 14 clk_core cycles, the interface's count at 952 ps,
while at 869 ps the count is 15 and the grade's logic takes 15. Its reset_core run therefore
fails, and the gate-level, coverage and mutant checks that need it to pass cannot pass
either. These, and the clean-checkout run of `make signoff` on the grade's commit, which has
not been made, are listed in [signoff/pending](signoff/pending). One check stays a listed
miss of `make signoff` for release 1.2: the equivalence checker ends undecided on the 1.1
final netlist against the 1.2 RTL, and a lockstep simulation shows the two unequal
(`make eco2-unequal`).

## Building

Sign-off is the installed command `signoff`, which the project needs beside its flow tools.
A revision counts as signed off only when its run ends in SIGNOFF PASS. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step that each
runs are listed in [tools/README.rst](tools/README.rst). The flow also needs OpenROAD,
KLayout, Verilator and the ASAP7 kit of the flow scripts in `$FLOW_HOME`. Link `build/` to a
folder under `/var/cache` before the first run.

| Release | Layouts | Own checks and sign-off |
|---|---|---|
| 1.0 | `make finish strip` | `make signoff-1.0` |
| 1.1 | `make eco1-base eco1-strip`, on the 1.0 layouts | `make signoff-1.1` |
| 1.2 | `make eco2-base eco2-strip`, on the 1.1 layouts | `make signoff-1.2` |
| 1.3 | `make grade`, a new implementation of the 1.2 logic at 869 ps | `make signoff-1.3` |

`make signoff` rebuilds every layout of the four releases from a clean checkout, checks the
final DEFs, netlists and GDS of the 1.0, 1.1 and 1.2 layouts against their released hashes
in `signoff/release_hashes.sha256`, and signs off release 1.3, its two runs one after the
other. `make release` and `make release-1.0` to `make release-1.3` do the same with the
release bars. `make handoff` builds and checks the hand-off views of every release in both
revisions under `build/handoff/`. `make model` runs the Murphi protocol models outside CI
(apt package rumur).

The test command is `bash .ci/run`. It runs the function checks of the four releases, the
flow at full size through detailed routing, the early check on the placed layout, the
four-state reset check, equivalence, the scan shift, the strip revision through detailed
routing, and the grade's base through detailed routing with its equivalence, and ends with a
line of passed and failed steps. The other make targets and what
runs only in `make signoff` are listed in [Murdochite-SGS releases](doc/releases.rst).

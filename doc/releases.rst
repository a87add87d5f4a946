Murdochite-SGS releases
=======================

Every release of the block comes in two revisions. The base revision has a die of
222.264 x 171.450 um with a core of 220.104 x 169.290 um. The strip revision gives up a
full-width strip of 7.02 um (26 rows) on the north edge to the grown host interface block,
so its die is 222.264 x 164.430 um with a core of 220.104 x 162.270 um. It is made by a
script on the routed base database, not by a new run of the flow. The block is one flat
level, so flat timing across a hierarchy does not arise.

Releases 1.1 and 1.2 are changes on the closed layouts of the release before them. Their RTL
and bench changes are patches in ``eco/`` that make applies to copies, so the 1.0 sources,
flow and strip script stay as they are. Release 1.3 was a new implementation of the 1.2 logic
at 1.15 GHz. Release 1.4 mends the crossing registers of the 1.2 logic and is a new run of the
flow at both clock grades, 1.05 GHz and 1.15 GHz, on the outline and pins of the 1.0 base; it
replaces releases 1.2 and 1.3 as the delivered logic. ``make signoff``, CI and ``make
handoff`` build release 1.4 and the 1.0 base, whose final layout fixes its outline and pins.
The ECO scripts and patches of releases 1.1 and 1.2 stay in the tree and keep their make
targets. They are run by ``make signoff`` at commit 2459bd8, and ``make check-release-hashes``
rebuilt the 1.0, 1.1 and 1.2 layouts to all 18 hashes of ``signoff/release_hashes.sha256`` in
a clean clone of commit 30fa648. The GDS is written without dates, so a rebuilt GDS has the
same bytes.

In the tables, (F) marks a figure from the project's own checks and reports on the layouts
that sign-off judged. Timing, power and drop figures rest on the abstract SRAM views and are
estimates: the macros' timing is typical-only with a 10% derate at every corner, and the
power is the views' own internal and leakage power with the specification's fixed 2.0 mW
for each 128x64 macro and 3.5 mW for the context table added on top (193.7 mW of the
222.8 mW of release 1.0 on the workload). The drop is pessimistic for that reason.

Release 1.0
-----------

Release 1.0 is commit 2828e69, with the base flow of commit 2f509fb, the strip script of
commit e20b96d and the RTL of commit a491760. ``make release-1.0`` rebuilds both revisions
from a clean checkout and runs their own checks and sign-off runs with the release bars.
Later releases leave the 1.0 sources, flow and strip script unchanged.

Both revisions pass sign-off with the release bars: ``murdochite_sgs`` SIGNOFF PASS (29
checks passed) and ``murdochite_sgs_strip`` SIGNOFF PASS (30 checks passed), as the run record
"Release 1.0: sign-off of both revisions" shows. Their figures are in ``runs/signoff.csv``,
where the base's record was later renewed from the released layout by a recording run. The
strip revision and its layout picture are described in the run record "Strip revision on the
routed base".

Base figures come from the release run of the base, strip figures from the release run of
the strip revision, on the base flow of commit 2f509fb and the strip script of commit
e20b96d.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base
     - Strip
     - State
   * - clk_core period
     - 952 ps
     - setup slack +29.8 ps (func, SS)
     - setup slack +27.8 ps (func, SS)
     - met
   * - hold, every mode and corner
     - 0 ps
     - +8.7 ps worst
     - +8.7 ps worst
     - met
   * - hclk, scan shift
     - 2.5 ns, 10 ns
     - met
     - met
     - met
   * - port budgets (380, 480, 1100 ps)
     - the specification's
     - sdc 24 of 24, constrained 19 of 19
     - sdc 24 of 24, constrained 19 of 19
     - met
   * - clock-path slew
     - 75 ps, every corner and mode
     - 67.7 ps (F)
     - 67.6 ps (F)
     - met
   * - SLVT share
     - at most 35%
     - 5.3% (F)
     - 5.2% (F)
     - met
   * - utilization
     - 62% base, 66% strip
     - 62.7% (F, range 61 to 63%)
     - 66.7% (F, range 65 to 67%); 66.0% by the sign-off goal without taps
     - met
   * - die area
     - base at most 38,108 um2, strip at most 36,547 um2
     - 38,107 um2
     - 36,547 um2
     - met
   * - routing layers
     - M2 to M7, power M8 and M9
     - no signal wire above M7
     - no signal wire above M7
     - met
   * - static IR drop
     - at most 3%
     - 1.55% (estimate)
     - 1.55% (estimate)
     - met
   * - sustained subrequest rate
     - at least 2400 per 1000 cycles
     - 2448
     - same RTL
     - met
   * - completion-to-retire latency
     - at most 9 cycles
     - 7
     - same RTL
     - met
   * - router DRC, DRC, LVS
     - none
     - none
     - none
     - met
   * - equivalence
     - to the RTL; strip also to the frozen netlist
     - proved (sign-off and own)
     - proved, both (own); frozen logic, ports and pin order unchanged (sign-off)
     - met
   * - pin comparison
     - west, south, east unmoved; north in order
     -
     - 0 moved of 556 west, 928 east; 152 north in order (F)
     - met
   * - coverage
     - 90% lines and branches
     - 100%, 100%
     - same bench
     - met
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - same bench
     - met
   * - scan chains
     - 16, shift through each
     - 15 of 1218 to 1219, 1 of 211; shift passes (F)
     - shift passes (F)
     - met
   * - placed instances
     - about 84,000 first estimate, about 117,000 corrected plan
     - 117,371
     - 117,788 (F)
     - as corrected

The planned size was corrected once, in the specification ("Size"), from the unit and growth
tables that ``make size_table`` writes. The frozen netlist has 101,145 cells, and the layout
adds 16.0% (scan flops, clock tree, repair, hold and port buffers). No value of ``LANES`` from
2 to 5 brings the block within a tenth of the first estimate of 84,000, and two lanes cannot
reach the specification's rate, so ``LANES`` stays at 4.

No sign-off check of release 1.0 is open. Two things were noticed and left alone, and the run
record "Strip revision on the routed base" describes them: the tightest routing corner of the
strip revision, east of the top macro row, and the base's ECO script, which may repair setup
with logic changes on another base. The strip script's guards have failing inputs
(``make strip-guard-pin-bad strip-guard-macro-bad``), which CI runs. ``make signoff`` as one
command on a clean checkout of commit e3a6de9 with an empty build folder rebuilt both 1.0
revisions with the same final DEFs and netlists, byte for byte, and both passed sign-off
again (run record "Both releases from a clean checkout").

Release 1.1
-----------

Release 1.1 changes the list fetch's read-ahead, so that one long list with the next command
queued keeps at least 1,600 subrequests per 1,000 cycles at list latencies of 128 and 192
cycles, where 1.0 gives 1,254 at 192 cycles. The younger list reader holds one buffer slot,
and a second one only while the classifier's command has less than 64 KB left.

It is an ECO on the closed 1.0 layout of each revision, made by ``make eco1-base eco1-strip``
with the RTL patch of commit 933bcf8, the bench patch of commit 7650b11 and the ECO script of
commit 6fba182. The patch point in each 1.0 netlist was found by simulation against the RTL,
and eight cells (0.77 um2) redefine next_first on its existing net. The ECO also places 36
groups of spare cells for later changes in metal alone, 486 cells (56.95 um2) in all:
inverters, buffers, NAND2, NOR2, AOI22, OAI22 and XOR2 with a tie cell in each group, and 18
scan flops stitched into the chains. The integration notes describe the spare cells and how a
metal-only change uses them ("Spare cells", "Later changes in metal").

``make release-1.1`` rebuilds the release from a clean checkout: the 1.0 layouts first (as
``make finish strip`` does), then the copy of the sources with the patches, the 1.1 synthesis
of record, the patch point of each revision, the ECO, the own checks and the two sign-off
runs. The configurations are ``signoff/murdochite_sgs_eco1.toml`` and
``signoff/murdochite_sgs_strip_eco1.toml``. The rule, the runs that chose it and the failing
1.0 run are in the run record "Release 1.1 read-ahead rule", the ECO and its own checks in
"Release 1.1 ECO on both revisions", and the sign-off runs in "Release 1.1 sign-off".

Both revisions pass sign-off with the release bars: ``murdochite_sgs_eco1`` SIGNOFF PASS (30
checks passed) and ``murdochite_sgs_strip_eco1`` SIGNOFF PASS (30 checks passed), with the
configurations and record of commit 2de0270 on the layouts of commit 8ef1dab. The same clean
``make signoff`` run of commit e3a6de9 rebuilt both 1.1 revisions, with final DEFs and
netlists byte for byte those of the release runs, and signed them off again without the
release bars.

Sign-off figures come from those release runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base 1.1
     - Strip 1.1
     - State
   * - one long list, next command queued, 256 B
     - at least 1,600 at 128 and 192 cycles
     - 2,742 and 1,882 (1.0: 1,828 and 1,254)
     - same RTL
     - met
   * - sustained subrequest rate, workload
     - at least 2,400
     - 2,796 (1.0: 2,448)
     - same RTL
     - met
   * - aligned case
     - 4,000
     - 4,000
     - same RTL
     - met
   * - clk_core period
     - 952 ps
     - setup slack +29.2 ps
     - setup slack +28.4 ps
     - met
   * - hold, every mode and corner
     - 0 ps
     - +8.7 ps worst
     - +8.7 ps worst
     - met
   * - frozen against 1.0
     - placement, ports, pins, pin order, outline, M8, M9
     - 0 changes; 504 cells added, 183 nets rerouted
     - 0 changes; 509 cells added, 223 nets rerouted
     - met
   * - static IR drop
     - at most 3%
     - 1.55% (estimate)
     - 1.55% (estimate)
     - met
   * - router DRC, DRC, LVS
     - none
     - none
     - none
     - met
   * - equivalence
     - final netlist to the 1.1 RTL
     - proved (F)
     - proved (F)
     - met
   * - utilization
     - 62% base, 66% strip
     - 62.91% (F); 62.19% by the goal
     - 66.97% (F); 66.22% by the goal
     - met
   * - clock-path slew
     - 75 ps
     - 67.7 ps (F)
     - 67.9 ps (F)
     - met
   * - scan chains
     - 16, shift through each with the spare flops
     - 1,219 to 1,220 and 211; shift passes (F)
     - shift passes (F)
     - met
   * - router violations, overflow
     - none
     - none
     - none
     - met
   * - coverage, mutants on the 1.1 logic
     - 90%; 26 of 30, 14 of 20
     - 100% and 100%; 30 of 30, 20 of 20
     - same bench
     - met
   * - pin comparison of the 1.1 revisions
     - west, south, east unmoved; north in order
     -
     - passes (F)
     - met
   * - spares and patch
     - under about 60 um2
     - 57.72 um2
     - 57.72 um2
     - met
   * - placed instances
     -
     - 117,875
     - 118,297 (F)
     -

A list of 1 KB elements gives 3,555 rather than the 4,000 that the plan's element-length
condition implies, in releases 1.0 and 1.1, because a buffer slot stays busy one cycle after
its last entry has been read. Release 1.1 changes only the read-ahead rule, and release 1.2
removes this limit.

Release 1.2
-----------

Release 1.2 frees an element buffer slot in the cycle in which its last entry is read, so a
list of 1 KB elements at a 256 B granule keeps the lanes at 4,000 subrequests per 1,000
cycles (list latency 16 cycles, fold mask 0, every channel ready), where 1.0 and 1.1 give
3,555. It is a change in metal alone on the 1.1 layout of each revision. Twelve spare gates
of release 1.1 (groups 13 and 27) are connected, no cell is added, removed, moved or resized,
fill and ties included, and the 25 changed nets are routed again on M2 to M7.

.. image:: ../runs/layout_eco2.png
   :alt: Release 1.2 base around the fetch buffer, changed nets highlighted

The RTL and bench changes are patches in ``eco/`` (``rtl_1_2.patch``, ``bench_1_2.patch``)
that make applies after the 1.1 patches to copies of their own under ``build/eco2/``, so the
1.0 and 1.1 sources, copies, syntheses and configurations are unchanged.
``make eco2-base eco2-strip`` makes both revisions from the 1.1 final databases, with the
spare choice of ``eco/spares_1_2.tsv``, which ``make eco2-trial`` checks against trial routes
of every candidate in ``eco/spare_trials_1_2.tsv``. ``make signoff-1.2`` runs the own checks
and the sign-off command on both configurations, ``signoff/murdochite_sgs_eco2.toml`` and
``signoff/murdochite_sgs_strip_eco2.toml``. The change, the spare trials and the ECO are
described in the run record "Release 1.2: the 1 KB element rate in metal alone", and the
integration notes list the spares used and left and the masks that change ("Spares used",
"Masks").

Both revisions pass sign-off on the layouts, bench and configurations of commit 401f8cd (run
record "Release 1.2 sign-off"). The recording runs gave ``murdochite_sgs_eco2`` SIGNOFF PASS
and ``murdochite_sgs_strip_eco2`` SIGNOFF PASS with 29 checks each. With the release bars both
passed again with 30 checks, and each record check found the figures equal to its recording
run (27 of 27). The base's release run ran with ``signoff/pending`` emptied while three rows
were still open (the strip's release run, the clean ``make signoff`` run and the check of the
1.1 netlist), and was not run again. The strip's release run was started with the list empty
once the other two had closed. Both frozen checks read 0 cells added, removed, moved and
resized against the 1.1 layout, with 25 and 26 nets rerouted, and the project's own checks
pass on both revisions.

The 1.1 final netlist must come out unequal to the 1.2 RTL. The equivalence checker ends
undecided instead of finding them unequal, and that check stays a listed miss of
``make signoff``. A lockstep simulation of the 1.2 and the 1.1 base final netlists beside the
1.2 RTL under the bench (``make eco2-unequal``, commit 0bf4fe2) shows the difference.

Figures come from the runs of commit 401f8cd (layouts, bench and own checks) and the sign-off
runs named above.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base 1.2
     - Strip 1.2
     - State
   * - 1 KB elements, list latency 16 cycles
     - at least 4,000, over at least 1,024 elements
     - 4,000 over 1,152 elements (1.1: 3,555, which fails the floor)
     - same RTL
     - met
   * - workload
     - at least 2,400
     - 2,805
     - same RTL
     - met
   * - aligned case
     - 4,000
     - 4,000
     - same RTL
     - met
   * - one long list, next command queued, 256 B
     - at least 1,600 at 128 and 192 cycles
     - 2,762 and 1,891
     - same RTL
     - met
   * - change in metal alone
     - no cell added, removed, moved or resized; fill and ties kept
     - 0 cell changes (F); 12 spare gates connected
     - 0 cell changes (F); 12 spare gates connected
     - met
   * - nets changed, rerouted, rerouted without a change, clock nets
     - stated
     - 25, 25, 0, 0 (F)
     - 25, 26, 1, 0 (F)
     -
   * - layers that differ from 1.1
     - none below M1
     - M1 to M7, V1 to V6 (F)
     - M1 to M7, V1 to V6 (F)
     - met
   * - clk_core period
     - 952 ps
     - setup slack +26.7 ps (F)
     - setup slack +24.5 ps (F)
     - met
   * - hold, every mode and corner
     - 0 ps
     - +9.0 ps worst (F)
     - +9.0 ps worst (F)
     - met
   * - changed paths, trial routes
     - spares chosen by slack
     - +52.3 ps setup, best of six (F)
     - +62.7 ps setup, best of six (F)
     - met
   * - clock-path slew
     - 75 ps, every corner and mode
     - 67.7 ps (F)
     - 67.9 ps (F)
     - met
   * - equivalence
     - final netlist to the 1.2 RTL
     - proved (F)
     - proved (F)
     - met
   * - scan chains
     - shift through each, spare flops included
     - 1,219 to 1,220 and 211; shift passes (F)
     - shift passes (F)
     - met
   * - pin comparison of the 1.2 revisions
     - west, south, east unmoved; north in order
     -
     - passes (F)
     - met
   * - router violations, overflow, unrouted nets
     - none
     - none (F)
     - none (F)
     - met
   * - frozen against 1.1, sign-off
     - base layers, ports, pins, pin order, outline, M8, M9
     - 0 changes; 0 cells added, removed, moved, resized; 25 nets rerouted
     - 0 changes; 0 cells added, removed, moved, resized; 26 nets rerouted
     - met
   * - clk_core period and hold, sign-off
     - 952 ps; 0 ps
     - setup +28.9 ps, hold +8.7 ps
     - setup +28.4 ps, hold +8.7 ps
     - met
   * - static IR drop, sign-off
     - at most 3%
     - 1.55% (estimate)
     - 1.55% (estimate)
     - met
   * - router DRC, DRC, LVS, sign-off
     - none
     - none
     - none
     - met
   * - utilization goal, sign-off
     - 61 to 63% base, 65 to 67% strip
     - 62.19%
     - 66.22%
     - met
   * - coverage, mutants on the 1.2 logic
     - 90%; 26 of 30, 14 of 20
     - 100% and 100%; 30 of 30, 20 of 20
     - same bench
     - met
   * - 1.1 final netlist against the 1.2 RTL (F)
     - not equal
     - equivalence checker undecided (exit 2, listed miss); lockstep simulation: 12,965
       differences, first at core sample 218 (``m_axi_arvalid``), while the 1.2 netlist shows
       none in 9,301 and 3,542 samples (commit 0bf4fe2)
     -
     - met by simulation

Release 1.3, the 1.15 GHz grade
-------------------------------

Release 1.3 was the release 1.2 logic implemented anew at a clk_core period of 869 ps, on the
die, macro places and pins of the 1.0 base, with its own constraints
(``constraints/func_1150.sdc``) and flow settings (``grade.mk``). Its layouts are those of
commit c970b65, described in the run record "Release 1.3: the 1.15 GHz grade". It was not
signed off: every layout, timing, power and drop check passed on both revisions, but the
locked testbench bounds cmd_ready after a core reset at 14 clk_core cycles, the interface's
count at 952 ps, while at 869 ps the count is 15 and the logic takes 15. Release 1.4 carries
the same grade with the mended logic.

Release 1.4, the crossing mend at both grades
---------------------------------------------

In the 1.2 logic the load enables, requests and acknowledges of the registers that cross
between hclk and clk_core were decided combinationally from resets that assert without a
clock edge, so a reset asserted close to a load edge could hand the other domain a torn
configuration word or counter snapshot. Release 1.4 takes the reset of every such register
from a registered copy in the reset synchronizer, which asserts at the first edge after the
reset and is released at the same edge (specification, Configuration and Resets). The RTL
change is ``eco/rtl_1_4.patch``, applied after the 1.1 and 1.2 patches to the grades' copies
(``build/grade_1050/src``, ``build/grade/src``). The structural check
``scripts/crossing_resets.py`` finds 147 offending crossing registers of 149 in the 1.2 logic
and none in the 1.4 logic. The fault, the test and the runs are described in the run record
"Release 1.4: registered resets at the crossings".

Both grades are the same flow and settings (``grade.mk``: the 1.0 base die, a reset branch to
the port gates, 32 spare groups), with the constraints of each clock. The 1.05 GHz grade
builds under ``build/grade_1050/`` and is signed off by ``signoff/murdochite_sgs_1050.toml``
and ``signoff/murdochite_sgs_strip_1050.toml`` (the specification's limits, with the rate
goals of releases 1.1 and 1.2), the 1.15 GHz grade under ``build/grade/`` by
``signoff/murdochite_sgs_1150.toml`` and ``signoff/murdochite_sgs_strip_1150.toml``.
``make signoff-1050`` and ``make signoff-1150`` run each grade's own checks and its two
sign-off runs. The README gives the figures and which revisions are signed off.

.. image:: ../runs/layout_1050.png
   :alt: Release 1.4 base at 1.05 GHz, cells and macros

The pictures ``runs/layout_1050.png`` and ``runs/layout_1150.png`` are drawn by ``make
grade_picture`` from each grade's final base layout.

Rebuilding
----------

``make signoff`` builds the 1.0 base and both revisions of both release 1.4 grades from the
sources, runs the crossing check on every synthesized and final netlist, the own checks of
each grade, and the four sign-off runs one after the other (``make signoff-1.4``, or
``make signoff-1050`` and ``make signoff-1150`` for one grade). ``make release`` does the same
with the release bars. ``make signoff-1.0``, ``make signoff-1.1`` and ``make signoff-1.2``
keep signing off the released layouts of those releases and are no part of ``make signoff``.

``make signoff`` has been run as one command on a fresh clone with an empty build folder
twice. On commit e3a6de9, before release 1.2, it built both revisions of releases 1.0 and 1.1
and signed off all four in 335 minutes (run record "Both releases from a clean checkout"). On
commit 9ac43ee, with an empty ``HOME`` as well, it rebuilt every layout of the three releases,
found the 1.0 and 1.1 final DEFs and netlists equal to their released hashes, passed every
own check, ran the undecided equivalence of the 1.1 netlist as its listed miss, and signed
off both 1.2 revisions (SIGNOFF PASS, 30 checks each, record 27 of 27). It ended with exit 0
after 233 minutes (run record "Three releases from a clean checkout"). The lockstep
simulation (``make eco2-unequal``) joined ``make signoff`` after that run. The clean run of
release 1.4 is described in the run record "Release 1.4: registered resets at the crossings".

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench``
     - builds and runs the testbench (twelve runs)
   * - ``make model``
     - runs the Murphi protocol models (outside CI, needs the rumur package)
   * - ``make ci``
     - runs the flow from synthesis through detailed routing and the ECO stage with its own
       checks
   * - ``make finish``
     - writes the base's final database, DEF, netlist and GDS under ``build/flow/``
   * - ``make strip``
     - runs the strip script on the routed base and writes its final views under
       ``build/strip/``
   * - ``make equivalence``, ``make equivalence-strip``, ``make equivalence-strip-frozen``
     - proves the base's and the strip's final netlists equal to the RTL, and the strip's to
       the frozen netlist
   * - ``make compare-pins``
     - compares the pins of the two revisions
   * - ``make handoff``
     - builds and checks the hand-off views of every release in both revisions under
       ``build/handoff/``
   * - ``make size_table``
     - writes the size tables of the specification
   * - ``make eco1-bench``, ``make eco1-reason``
     - the 1.1 bench on the 1.1 logic, and on the 1.0 logic, where only the 192-cycle case must
       fail
   * - ``make eco1-patch-check``
     - the patch alone on both 1.0 layouts, its slack and its equivalence to the 1.1 RTL
   * - ``make eco1-base eco1-strip``, ``make eco1-checks``
     - the release 1.1 ECO on both 1.0 layouts under ``build/eco1/``, and its own checks
   * - ``make equivalence-eco1-base``, ``make equivalence-eco1-strip``
     - proves the 1.1 final netlists equal to the 1.1 RTL
   * - ``make eco2-bench``, ``make eco2-reason``, ``make eco2-fault``, ``make eco2-last-entry``
     - the 1.2 bench on the 1.2 logic, on the 1.1 logic (only the 1 KB floor must fail) and
       with the reader swap (only the workload floor must fail), and the watch on the slot
       release
   * - ``make eco2-patch-point``, ``make eco2-trial``
     - the patch nets of both 1.1 netlists, and the trial routes of every candidate spare
       choice
   * - ``make eco2-base eco2-strip``, ``make eco2-checks``, ``make eco2-masks``
     - the release 1.2 change in metal alone on both 1.1 layouts under ``build/eco2/``, its own
       checks, and the layers that differ from 1.1
   * - ``make equivalence-eco2-base``, ``make equivalence-eco2-strip``
     - proves the 1.2 final netlists equal to the 1.2 RTL
   * - ``make eco2-unequal``, ``make eco2-unequal-bad``
     - simulates the 1.2 and 1.1 base final netlists beside the 1.2 RTL under the bench: the
       1.2 netlist must show no difference, the 1.1 netlist one; and the judgement on wrong
       expectations, which must fail
   * - ``make check-release-hashes``
     - compares the rebuilt 1.0, 1.1 and 1.2 final DEFs, netlists and GDS with their released
       hashes
   * - ``make grade``, ``make grade-base-checks``, ``make grade-strip-checks``
     - both revisions of the 1.15 GHz grade of release 1.4 under ``build/grade/`` and their own
       checks (floorplan, route, timing and clock reports, scan shift, threshold share per unit,
       the pins against the 1.0 base and between the revisions); with the variables of
       ``GRADE_1050`` in ``grade.mk`` on the command line, the same for the 1.05 GHz grade under
       ``build/grade_1050/``
   * - ``make crossing-checks-synth``, ``make crossing-checks``, ``make crossing-resets-bad``
     - the structural check of the crossing registers on both grades' synthesized netlists, and
       on their final netlists as well; and its failure on the 1.0 netlist and on small bad
       cases
   * - ``make grade-classes``, ``make grade-latency-rates``, ``make grade-bench``
     - the worst path of each class on the placed and routed base, the latency-bound rates at
       140 and 210 cycles, and the locked bench on the grade's logic
   * - ``make equivalence-grade-base``, ``make equivalence-grade-strip``
     - proves the grade's final netlists equal to its RTL
   * - ``make grade-function-diagnostic``
     - coverage and mutants on the grade's RTL with the interface's reset bound at 869 ps, no
       sign-off
   * - ``make ci-function-1050``, ``make ci-function-1150``, ``make ci-1050``,
       ``make ci-1050-strip``, ``make ci-1150``
     - the steps of continuous integration
   * - ``make ci-function``, ``make ci-early``, ``make ci-early-strip``
     - the sign-off command on the 1.0 RTL and on the placed 1.0 layouts

Continuous integration
----------------------

The test command, ``bash .ci/run``, runs six steps on release 1.4: the sign-off command's
lock, design, bench, coverage and mutant checks on the 1.05 GHz logic (``make
ci-function-1050``), its lock, design and bench checks on the 1.15 GHz logic, whose
reset_core run is a listed miss (``make ci-function-1150``), the crossing check on both
grades' synthesized netlists with its bad cases (``make crossing-checks-synth``), the 1.05 GHz
base through detailed routing with the flow's checks and their bad cases, the four-state
reset check, the equivalence of its final netlist, the scan shift and the early check of the
placed layout (``make ci-1050``), its strip revision through detailed routing with its
equivalence (``make ci-1050-strip``), and the 1.15 GHz base through detailed routing with its
route check and equivalence (``make ci-1150``). It ends with a line of passed and failed
steps. In a clean clone of commit 92c0337 with an empty build folder and an empty ``HOME`` the
six steps passed in 1,775 seconds (30 minutes, run ``ci_clean_r14``), the 1.05 GHz base taking
1,083 of them. The
strips' scan shift, floorplan check and pin comparison, the crossing check of the final
netlists, the 1.15 GHz strip, the worst path by class, the hand-off views and the sign-off
runs run only in ``make signoff``.

Release 1.3: the 1.15 GHz grade
===============================

Release 1.3 implements the release 1.2 logic anew with clk_core at 869 ps, on the die and
pins of the 1.0 base, so that it drops into the same slot of the SoC floorplan. The strip
revision is made from the grade's routed base by the unchanged strip script. The figures
below come from the layouts that make builds from commit c970b65 unless a row names another
run.

Synthesis at 869 ps
-------------------

The grade's copy (``build/grade/src``: the 1.0 sources with the 1.1 and 1.2 patches) is
synthesized with ``constraints/func_1150.sdc``, which differs from the 1.05 GHz constraints
in the clk_core period and the three one-period bounds (869 ps). Synthesis gives 96,033
cells and 13,306 um2 of standard cells (1.2 at 952 ps: 97,328 and 13,392 um2), 8.7% of them
SLVT. Its layout estimate reads the clock 138 ps short, with hresetn to ahb_hreadyout as the
latest path. The same estimate read 88 ps short for release 1.2, which closed with +28.9 ps,
so the estimate alone was not taken as a reason to mend the RTL, and the placed trials
decided.

Trials
------

Every trial is the full flow at 869 ps with scan flops, clock gates, the 5% derates, the
typical-only margin on the SRAM views and the clock uncertainty in. The worst setup path of
each class is read by ``scripts/path_classes.tcl`` (``make grade-classes``), at placement
with ideal clocks and on the routed base with extracted wires.

.. list-table:: Worst setup slack by class, ps
   :header-rows: 1

   * - Class
     - Trial 1, placed
     - Trial 1, routed
     - Layout of record, routed
   * - core reset to west and east ports
     - +80.1
     - +77.7
     - +59.0
   * - grant loop (ends in the lanes)
     - +58.4
     - +56.8
     - +56.7
   * - SRAM reads
     - +34.7
     - +37.4
     - +39.4
   * - SRAM writes
     - +195.0
     - +189.2
     - +172.3
   * - input ports
     - +39.6
     - +25.7
     - +20.2
   * - clk_core to hclk, hclk to clk_core (869 ps bounds)
     - +626.3, +484.6
     - +572.8, +383.8
     - +524.9, +371.3

Trial 1 ran without spare cells and without a reset branch of its own. It closed in the
flow at +26.6 ps of setup and +6.9 ps of hold, with no overflow, router marker or unrouted
net. The floorplan check read 61.92% on the base (16,285.3 um2 of cells over 26,301.3 um2
free) and 65.95% on the strip (16,327.1 over 24,756.2), which ended at +16.8 ps. The trials
decided the following.

* The synthesis at 869 ps is the synthesis of record, and the RTL is not mended: every class
  closes with more than 20 ps to spare.
* The floorplan script takes the die of the 1.0 base (``FLOORPLAN_DIE``), and the macro and
  pin scripts, which derive their places from the core, then place every macro and every pin
  where the 1.0 base has them: the pin comparison against the 1.0 base final layout finds no
  pin moved on any edge.
* The reset to the ports closes without a branch of its own at 869 ps, since repair
  buffers the reset net. The port gates still share the registers' reset tree (a BUFx3 with
  12 port gates and two buffers of the registers' tree), so the branch of the plan follows.
* Threshold choice is left to placement repair, which swaps some 40,000 cells by threshold
  and sizes 4,000 up at placement. SLVT stays near 12% of the cells.

Trial 2 added 32 spare groups (50.6 um2) and one reset driver for each edge and polarity in
front of the port gates. It closed at +28.4 ps and +6.5 ps, at 62.38% on the base and 66.76%
on the strip (+35.0 ps). The repairs had merged the new drivers back into the reset tree,
though: the east driver was gone and the west one kept two of its four gates. The branch of
record is a trunk driver for each edge and a BUFx3 leaf for every four port gates in their
order along the edge, dont_touch, which the repairs leave alone. The first sign-off run of
that layout stopped in the netlist reader on a cell and a net both named
``port_reset_west_1``, so the drivers now carry the suffix ``_drive``.

Layout of record
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - setup slack in the flow, slow corner
     - +19.8 ps
     - +10.7 ps
   * - hold slack in the flow, functional and shift mode
     - +8.2 ps, +6.4 ps
     - +7.4 ps, +7.4 ps
   * - overflow, router markers, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - cells, cell area, floorplan check
     - 114,728, 16,403.2 um2, 62.37%
     - 115,142, 16,434.1 um2, 66.38%
   * - SLVT, LVT, RVT share of cells
     - 11.7%, 17.2%, 71.1%
     - 11.7%, 17.2%, 71.2%

The base keeps 19.8 ps of setup at the slow corner, more than the 5 ps that the strip needs
in reserve, and the strip lost 9.1 ps of it. The port reset branch drives 16 east port gates from four leaves and 4 west
port gates from one. The path from the reset synchronizer to ch1_cpl_ready now runs through
the trunk and a leaf and closes with 59.0 ps, where the budget from the mean clock arrival of
the port registers is 359 ps east and 459 ps west. Its 59.0 ps against 77.7 ps in trial 1
come from the clock of the synchronizer's last stage, which arrives 42 ps after the mean.

Threshold share by unit on the base (``make grade-threshold-base``; cells that synthesis left
without a unit name take the unit of the nearest named register, and units under 1,000
cells are left out of the table):

.. list-table::
   :header-rows: 1

   * - Unit or layout group
     - Cells
     - SLVT
     - LVT
     - RVT
   * - g_channel
     - 42,306
     - 13.6%
     - 22.5%
     - 63.8%
   * - g_lane
     - 8,361
     - 3.1%
     - 16.0%
     - 80.9%
   * - u_cdc
     - 1,196
     - 6.3%
     - 4.7%
     - 89.0%
   * - u_dispatch
     - 1,601
     - 2.2%
     - 8.7%
     - 89.1%
   * - u_fetch
     - 15,364
     - 2.1%
     - 5.5%
     - 92.4%
   * - u_intake
     - 3,003
     - 3.9%
     - 18.1%
     - 78.0%
   * - u_open_count
     - 16,429
     - 12.0%
     - 27.4%
     - 60.7%
   * - u_retire
     - 4,970
     - 30.4%
     - 12.3%
     - 57.3%
   * - u_xbar
     - 2,050
     - 7.9%
     - 7.5%
     - 84.6%
   * - layout clock tree
     - 743
     - 0.0%
     - 100.0%
     - 0.0%
   * - layout hold repair
     - 7,541
     - 0.2%
     - 0.0%
     - 99.8%
   * - layout port buffers
     - 1,235
     - 3.2%
     - 2.8%
     - 94.1%
   * - layout spares
     - 432
     - 51.9%
     - 37.0%
     - 11.1%
   * - layout timing repair
     - 8,829
     - 32.7%
     - 12.2%
     - 55.2%
   * - total
     - 114,728
     - 11.7%
     - 17.2%
     - 71.1%

Of the 13,419 SLVT cells the channel slices hold 43%, timing repair 22%, the open-channel
array 15% and the retire unit 11%, which has the highest share of its own cells (30.4%).
Hold repair is regular-threshold, and the clock tree LVT.

Spare cells
-----------

The 32 groups sit on a grid of five columns and four rows over the core and four on the
quartiles of the registers of each of u_fetch, u_dispatch and u_retire. Each group has an
inverter, a buffer, NAND2, NOR2 and XOR2 at a small and a medium drive, AOI22 and OAI22,
and a tie cell. Every second group adds a scan flop, which the tree clocks and the stitch
puts on a chain. The small drives are SLVT and the medium ones and the flops LVT, so that a
spare term can meet 869 ps. The set takes 50.6 um2. After closure the strip holds 16,434.1
um2 against 16,586.7 um2 at 67%, so the set could have been three times larger. It is kept
at about the size of release 1.1's, because trial 2 and the layout of record, which differ
only in the reset branch, ended 93 um2 apart on the strip (16,527.1 and 16,434.1 um2).

Sign-off
--------

Both revisions were run with the recording flag on the layouts of commit c970b65
(``signoff run signoff/murdochite_sgs_1150.toml --record``, and the same for the strip), which
wrote the figures of ``runs/signoff.csv``. Side by side with a simulation beside them, the
two runs filled the machine's memory, and the kernel stopped the strip's run twice, so it was
run again on its own after the base had passed its heavy checks. Every layout, timing, power
and drop check passes on the base::

   PASS  slack        45 of 45 items passed
           setup/func/SS 0.020617 ns, ch7_sub_ready to g_channel[7].u_queue.buffer_valid[0]/D
           output_setup/func/SS 0.086018 ns, u_core_reset.chain[2]/QN to ch1_cpl_ready
           hold/shift/FF 0.005009 ns, ch6_cpl_data[47] to g_channel[6].u_tally.port_error/D
   PASS  clocks       13 of 13 items passed
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes against the 1.0 base)
   PASS  ir           drop/VDD 1.762 % (at most 3), drop/VSS 1.4761 %
   PASS  power        total 245.4 mW on the workload, mode func, corner TT
   PASS  drc, lvs, routing, equiv, rtl, crossings, electrical, sdc, constrained, exceptions
   PASS  goals        7 of 7 items passed (utilization_pct 61.641, die_area_um2 38107)
   ERROR coverage     run test=reset_core of sgs_tb does not pass: cmd_ready still low 14 cycles after the reset
   ERROR mutants      with no mutant on, run test=reset_core does not pass
   FAIL  gatesim      synth/ and final/test=reset_core fail from every start on the same bound
   OPEN  bench        16 of 17 items passed
   SIGNOFF FAIL murdochite_sgs_1150 (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench

The reset_core run of the locked bench fails on the grade's logic, and with it the three
checks that need every run to pass. The bench bounds cmd_ready after a core reset at 14
clk_core cycles, the count that the interface specification gives at 952 ps for its bound of
7 clk_core and 3 hclk cycles. At 869 ps the hclk part takes nine core edges instead of eight,
so the count is 15, and the grade's logic, the unchanged 1.2 RTL, takes 15 in transfers 6, 7
and 9 of the run. The design meets the interface's bound (13.0 ns against 13.6 ns), the bench
files are locked and the design file keeps the 1.2 arguments, so the run is a miss listed in
``signoff/pending``, with the gate-level, coverage and mutant checks behind it. The rows for
those three were added after the recording runs, which therefore end in SIGNOFF FAIL. A
whole run of the base with the rows in place, on the same layout and commit 38491f0, ended
open, and its record check found the figures within 2% of the recording run::

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        16 of 17 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF OPEN murdochite_sgs_1150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

A whole run of the strip with the rows in place (commit b0b65a3) ended the same way:
SIGNOFF OPEN, 26 passed, open bench, coverage, mutants and gatesim, record 27 of 27. The
release bars need nothing open and were not applied.

A copy of the design file whose reset_core run takes the interface's bound at 869 ps
(``+ready_bound=15``, ``make grade-function-diagnostic``) passes every run of the bench
(worst 15 cycles) and gives 100% of lines (1,097) and of branches (398), and 30 of 30 mutants
and 20 of 20 in control logic caught. That run is no sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - floorplan and scan targets (``check_floorplan.py``)
     - 7 of 7, 62.37%, 16 chains over 18,504 flops
     - 7 of 7, 66.38%, strip of 7.020 um applied
   * - route check (overflow, markers, unrouted nets, slack)
     - passes
     - passes
   * - clock-path slew, every corner and mode, limit 75 ps
     - at most 59.5 ps (clk_core, slow)
     - at most 59.4 ps (scan_clk, slow)
   * - scan shift through every chain, spare flops included
     - passes, 18,504 flops, clk_core chains of 1,219 and 1,220, hclk chain of 211
     - passes, the base's chains
   * - equivalence of the final netlist to the grade's RTL
     - proved
     - proved
   * - pins against the 1.0 base final layout
     - 0 moved on every edge, die the same
     -
   * - pins of the strip against the grade's base
     -
     - west, south and east unmoved, north in order, 7.020 um south
   * - threshold share per unit
     - SLVT 11.7% of the cells, at most 32.7% in a group (timing repair)
     - SLVT 11.7%
   * - hand-off views (LEF pins, Liberty arcs of three corners, SDC of both modes)
     - pass
     - pass

The strip's run gave the same verdict with the same cause (25 checks passed; coverage,
mutants and gatesim failed on the reset_core run, bench open)::

   PASS  slack        45 of 45 items passed
           setup/func/SS 0.018799 ns, ch5_sub_ready to g_channel[5].u_queue.buffer_valid[1]/D
           output_setup/func/SS 0.087925 ns, u_core_reset.chain[2]/QN to ch1_cpl_ready
   PASS  frozen       logic, ports, pin_order: 0 changes against the grade's base
   PASS  ir           drop/VDD 1.9014 % (at most 3), drop/VSS 1.5791 %
   PASS  goals        8 of 8 items passed (utilization_pct 65.632, die_area_um2 36547)
   SIGNOFF FAIL murdochite_sgs_strip_1150 (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench

Hold is +5.0 ps on the base (fast corner, shift mode, from the input ch6_cpl_data[47]) and
+7.3 ps on the strip, against +6.4 ps and +7.4 ps in the flow. The reset path to ch1_cpl_ready
reads +86.0 ps (base) and +87.9 ps (strip) in the sign-off runs, against +59.0 ps in the own
class report on the routed base, which takes the port reference from the constraints read in
a session of the router. The difference of about 27 ps was not traced.

Earlier releases and CI
-----------------------

The grade changed the floorplan and placement scripts (the fixed die, the reset branch and
the spare cells, each only where the grade's settings ask for it) and the stream script
(no dates). In a clean clone of commit 30fa648 with an empty build folder and an empty
``HOME``, ``bash .ci/run`` passed its twelve steps in 2,323 seconds, and
``make check-release-hashes`` then rebuilt the 1.1 and 1.2 layouts on CI's 1.0 layouts and
found all 18 listed hashes equal, the final DEF, netlist and GDS of each of the six layouts.
``make check-release-hashes-bad`` failed on a changed hash as it must. ``make signoff`` as one
command from a clean checkout was not run on the grade's commit.

Whole sign-off run with the clock-path slew limit
================================================

The routed layout of the clock-path slew record (flow of commit 2f509fb, RTL of commit a491760)
was given to the sign-off command whole, with four cores, from a copy of its final DEF, GDS and
synthesized netlist. The bench and the cases were those of commit 1c21db6, which the run read
when its bench check started. It ran in 53 minutes. Every check passed on its items but the
record::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       19 of 20 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_busy_bank_completion_to_retire_cycles
   SIGNOFF FAIL murdochite_sgs (not signed off): 28 passed; failed: record

The one failure is the figure of the new latency case, which the record did not hold yet. Every
other figure lay within 2% of the record of the second whole run. The bench figures were then
written to ``runs/signoff.csv`` by a run of the bench check alone with ``--record``, since a
release run compares with the record and cannot write it.

The flow's final report and sign-off now agree on hold at the fast corner within 0.3 ps
(+9.0 ps against +8.7 ps), where they differed by 4.3 ps on the layout of the second run.

==========================  ==================  ==================
Figure                      second whole run    this run
==========================  ==================  ==================
setup slack (func, SS)      +30.1 ps            +29.8 ps
hold slack (worst)          +6.1 ps             +8.7 ps
IR drop (worst rail)        1.64%               1.55%
cell area                   16,038 um2          16,298 um2
placed cells                113,949             117,371
clock skew                  100.2 ps            149.8 ps
power (workload)            222.9 mW            222.8 mW
==========================  ==================  ==================

The clock skew that sign-off reports is that of the worst clock and mode, scan_clk in shift
mode, where the clk_core and hclk trees meet. The flow's clock report gives 149.7 ps there,
against 101.3 ps before, because the hclk tree is now about 45 ps shorter (insertion 145 to
181 ps at the slow corner, against 194 to 239 ps). Shift mode has 1.2 ns of setup slack and
its hold is repaired like the functional mode's. clk_core in functional mode has 35.3 ps.

The power and drop rest on the abstract SRAM views (193.7 mW of macro power, the views' own
power with the specification's fixed 51.5 mW on top) and are estimates.

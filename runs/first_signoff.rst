First whole sign-off run
========================

Made on the RTL of commit a491760 and a layout of the flow just before commit d216e62 (before its port buffers and scan-enable slew repair).

The routed base layout of the first route record (LANES = 4, the outline of the first
placement, 58.6% of the free core area) was given to the sign-off command whole, with
four cores. It ran in 54 minutes. Every check that judges the design passed but two, and the
other failures were rows of the open list under which nothing failed any more::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  sdc          24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 44 pins over; worst ...u_bank.lookup_from_stored$_SDFF_PP0_/SE 0.4071 ns (at most 0.32)
         fail port_buffers: 366 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.6644 % (at most 3), 25.7 mV at g_channel[4].u_tally.g_bank[1].u_bank.u_bank.u_macro
         fail drop/VSS: 3.9219 % (at most 3), 27.5 mV at g_channel[4].u_queue.u_ram.u_macro
   ERROR record       runs/signoff.csv has no row for murdochite_sgs

Equivalence, the RTL comparison, gate-level simulation from random starts, structure,
crossings, placement, macros, grid, routing, antenna, DRC, LVS, parasitics, corners, slack
and clocks passed on their items. The figures of the run:

==========================  ==========
Figure                      Value
==========================  ==========
synthesized cells           101,145
placed cells                113,590
setup slack (func, SS)      +19.2 ps
hold slack (shift, FF)      +6.2 ps
clock skew                  108.7 ps
clock-pin slew (TT)         41.3 ps
power (workload)            222.5 mW
macro power                 193.7 mW
IR drop (VSS)               3.92%
workload                    2448 subrequests per 1000 cycles
mutants (all, control)      29 of 30, 17 of 20
coverage (lines, branches)  100%, 100%
==========================  ==========

The scan-enable slew and the missing port buffers were already mended in the flow when the
run ended (the place stage buffers every port and repair takes the scan-enable tree to the
slew limit), and a later electrical and slack check on that layout passed. The drop sits at
the macros in the middle of the east band, which draw most of the block's power, and is
taken up in the power grid next. The stale rows were removed from the open list.

Not run here: the scan shift simulation and the floorplan check on this layout, which are
the project's own scripts, and a record run.

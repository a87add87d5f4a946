Whole sign-off run on the sized base outline
============================================

The routed layout of the IR drop and outline record (die 222.264 x 171.450 um, 61.7% of the
free core, RTL of commit a491760) was given to the sign-off command whole, with four cores and
``--record``. It ran in 49 minutes. Every check passed on its items::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row murdochite_sgs:ir:drop/VDD: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row murdochite_sgs:record: remove the row
   SIGNOFF FAIL murdochite_sgs (not signed off): 27 passed; failed: ir, record

The two failures are rows of the open list that the run read at its start and under which
nothing failed: the drop is 1.64% on VDD, and the run wrote ``runs/signoff.csv``. The rows
were removed and the open list is now empty. A whole run with the empty list has not been
made yet, so the base revision is not signed off.

==========================  ==================  ==================
Figure                      first whole run     this run
==========================  ==================  ==================
die (um)                    226.098 x 174.420   222.264 x 171.450
setup slack (func, SS)      +19.2 ps            +30.1 ps
hold slack (worst)          +6.2 ps             +6.1 ps
IR drop (worst rail)        3.92%               1.64%
cell area                   15,984 um2          16,038 um2
placed cells                113,590             113,949
clock skew                  108.7 ps            100.2 ps
power (workload)            222.5 mW            222.9 mW
==========================  ==================  ==================

The power and drop rest on the abstract SRAM views (193.7 mW of fixed macro power) and are
estimates.

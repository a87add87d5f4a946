Release 1.0: sign-off of both revisions
=======================================

Both revisions were given to the sign-off command whole with the release bars
(``--release``), with four cores, one run at a time. The base ran on the layout of the flow
of commit 2f509fb with the bench and configuration of commit d1b6bb8, and the strip revision
on the strip script of commit e20b96d applied to that base, with the configuration of commit
f49487d. The project's own checks ran on the same layouts.

Base revision
-------------

The run took 55 minutes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS murdochite_sgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record it compared with holds the bench figures of the third whole run and the other
figures of the second, each within 2% of this run's, since a release run cannot write the
record.

Strip revision
--------------

The run took 68 minutes, part of it beside other jobs::

   PASS  frozen       3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS murdochite_sgs_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check against the base's final DEF found no change of logic, ports or pin order
(417 cells added, none removed, 209 resized, 61,542 moved, 68,222 nets routed again). The
goals held the strip die at 36,547 um2 and the utilization, cells without taps over the
core less the macros and their halos, at 65.98% (65 to 67%). Its record was written by a run
of the checks that give the recorded figures with ``--record``, on the same layout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - floorplan and scan targets (utilization, keep-outs, pins, macros, layers, SLVT,
       chains)
     - 7 of 7, utilization 62.69%
     - 7 of 7, utilization 66.74%
   * - clock report, every pin of every tree at every corner and mode against 75 ps
     - pass, 67.7 ps worst
     - pass, 67.6 ps worst
   * - scan shift through every chain of the final netlist
     - pass, 16 chains
     - pass, 16 chains
   * - four-state reset check of the RTL
     - 22 control outputs known
     - same RTL
   * - equivalence of the final netlist
     - to the RTL, proved
     - to the RTL and to the frozen netlist, proved
   * - pin comparison of the two revisions
     - 
     - 0 moved of 556 west, 0 south and 928 east pins; 152 north pins in order on their
       layers
   * - hand-off views (LEF pins, Liberty arcs at three corners, SDC read alone)
     - pass
     - pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - die
     - 222.264 x 171.450 um (38,107 um2)
     - 222.264 x 164.430 um (36,547 um2)
   * - setup slack (func, SS)
     - +29.8 ps
     - +27.8 ps
   * - hold slack (worst)
     - +8.7 ps
     - +8.7 ps
   * - IR drop (worst rail)
     - 1.55%
     - 1.55%
   * - cell area (taps apart)
     - 16,298 um2
     - 16,335 um2
   * - placed cells
     - 117,371
     - 117,788
   * - power (workload)
     - 222.8 mW
     - 222.8 mW

The power and drop rest on the abstract SRAM views and are estimates, and the drop is
pessimistic because the specification's fixed macro power is added to the views' own.

Release 1.1 sign-off
====================

Both 1.1 configurations were first run with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals --record`` on the layouts
of ``runs/eco1.rst``, which wrote their figures to ``runs/signoff.csv`` (commit 2de0270). Every
check of those runs passed, the goals included:

.. list-table::
   :header-rows: 1

   * - Figure
     - murdochite_sgs_eco1
     - murdochite_sgs_strip_eco1
   * - setup slack, worst mode and corner
     - +29.2 ps
     - +28.4 ps
   * - hold slack, worst mode and corner
     - +8.7 ps
     - +8.7 ps
   * - power on the workload
     - 223.9 mW (1.0: 222.8)
     - 223.9 mW
   * - utilization by the goal's formula (range)
     - 62.19% (61 to 63)
     - 66.22% (65 to 67)
   * - queued single list at 128 / 192 cycles (goal 1,600)
     - 2,742 / 1,882
     - 2,742 / 1,882
   * - workload (goal 2,400)
     - 2,796
     - 2,796
   * - placed cells
     - 117,875
     - 118,297
   * - wire length
     - 840,748 um
     - 831,790 um

The power is 1.1 mW above the 1.0 base's, whose workload run is that of the 1.0 logic at 2,448
subrequests per 1,000 cycles; the split between the spare flops' clock load and the change of
activity was not analysed. A trial run of the base configuration with ``--only
frozen,structure,crossings,placement,equiv`` passed its checks but the frozen table's fill
exception, which matched nothing, since the check leaves fill out; the exception was removed.

Whole runs with the release bars
--------------------------------

``signoff run signoff/murdochite_sgs_eco1.toml -j 4 --release`` on the base layout of
``runs/eco1.rst`` (commit 2de0270 for the configuration and record), 60 minutes::

   PASS  frozen       7 of 7 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  slack        45 of 45 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 2308 s
   PASS  gatesim      24 of 24 items passed, 2960 s
   PASS  drc          3 of 3 items passed, 3452 s
   PASS  mutants      2 of 2 items passed, 3614 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS murdochite_sgs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen against the 1.0 final DEF: no change of placement, ports, pins, pin order, outline, M8
or M9; 504 cells added, none removed, moved or resized, 183 nets rerouted. Setup +29.2 ps,
hold +8.7 ps, IR drop 1.55% (estimate), power 223.9 mW, 117,875 placed cells. The rtl check
notes that 1,301 of 59,869 compare points rest on 20,000 random cycles (the tally banks'
store_over registers), as in release 1.0; the final netlist is also proved equal to the 1.1
RTL by the project's own equivalence check.

``signoff run signoff/murdochite_sgs_strip_eco1.toml -j 4 --release`` followed it on the strip
layout, 57 minutes::

   PASS  frozen       7 of 7 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  slack        45 of 45 items passed, 732 s
   PASS  ir           2 of 2 items passed, 2136 s
   PASS  gatesim      24 of 24 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3116 s
   PASS  mutants      2 of 2 items passed, 3268 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS murdochite_sgs_strip_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Frozen against the strip's 1.0 final DEF: no change of placement, ports, pins, pin order,
outline, M8 or M9; 509 cells added, none removed, moved or resized, 223 nets rerouted (the
ECO's own count was 216 for 152 changed nets). Setup +28.4 ps, hold +8.7 ps, IR drop 1.55%
(estimate), utilization 66.22% by the goal's formula, die 36,547 um2, 118,297 placed cells.

Both release 1.1 configurations are signed off with the release bars, with nothing in
``signoff/pending``. Not run: ``make signoff`` or ``make release-1.1`` as one command from a
clean checkout; the runs above were made on the layouts that make built step by step.

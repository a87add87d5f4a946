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

Not yet recorded at this commit: the whole run of ``murdochite_sgs_eco1`` with ``--release``
had started, and that of ``murdochite_sgs_strip_eco1`` follows it.

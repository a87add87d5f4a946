Release 1.2 sign-off
====================

Both 1.2 revisions were judged by the sign-off command on the layouts, synthesis and copies
that ``make`` wrote from commit 401f8cd (run record "Release 1.2: the 1 KB element rate in
metal alone"), one whole run at a time with ``-j 4``. The first run of each configuration
recorded its figures in ``runs/signoff.csv``; the release runs applied the release bars and
compared their figures with that record.

Recording runs
--------------

``signoff run signoff/murdochite_sgs_eco2.toml -j 4 --record`` (22:20 to 23:29)::

   PASS  frozen       7 of 7 items passed, 505 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 3639 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS murdochite_sgs_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/murdochite_sgs_strip_eco2.toml -j 4 --record`` (23:29 to 00:46)::

   PASS  frozen       7 of 7 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS murdochite_sgs_strip_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Strip 1.2
   * - setup slack, func, slow corner
     - +28.9 ps
     - +28.4 ps
   * - hold slack
     - +8.7 ps
     - +8.7 ps
   * - frozen against 1.1 (base layers, ports, pins, pin order, outline, M8, M9)
     - 0 changes; 0 cells added, removed, resized or moved; 25 nets rerouted
     - 0 changes; 0 cells added, removed, resized or moved; 26 nets rerouted
   * - 1 KB rate, workload, queued at 128 and 192 cycles
     - 4,000; 2,805; 2,762 and 1,891
     - same RTL
   * - coverage, mutants
     - 100% of lines and branches; 30 of 30 and 20 of 20
     - 100% of lines and branches; 30 of 30 and 20 of 20
   * - static IR drop, VDD
     - 1.553%
     - 1.553%
   * - power on the workload
     - 223.9 mW
     - 223.9 mW
   * - utilization goal
     - 62.19% (61 to 63)
     - 66.22% (65 to 67)

Release runs
------------

``signoff run signoff/murdochite_sgs_eco2.toml -j 4 --release`` (00:46 to 02:05), with
``signoff/pending`` empty::

   PASS  frozen       7 of 7 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 4171 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS murdochite_sgs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the release run lies within the record of the recording run.

``signoff run signoff/murdochite_sgs_strip_eco2.toml -j 4 --release`` was started at 02:06,
after the base's, and was ended by the end of that session before its verdict. It was run
again on 2026-12-27 from 07:52 to 08:58, after the clean ``make signoff`` run and the lockstep
simulation had closed the other open items, with ``signoff/pending`` empty and nothing else
open::

   PASS  frozen       7 of 7 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 3959 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS murdochite_sgs_strip_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the strip's release run lies within the record of its recording run.

Open
----

Nothing. ``make signoff`` from a clean checkout, which now rebuilds every layout of the three
releases, checks the 1.0 and 1.1 ones against their released hashes and signs off release
1.2, was run after the recording runs and the base's release run (run record "Three releases
from a clean checkout") and made the same final DEFs and netlists. The base's release run
ran with ``signoff/pending`` emptied while three rows were open (the strip's release run, the
clean ``make signoff`` run and the check of the 1.1 netlist); it was not run again. The 1.1
final netlist, which the equivalence checker leaves undecided against the 1.2 RTL, was shown
unequal to it by a lockstep simulation (run record "Release 1.2: the 1 KB element rate in
metal alone").

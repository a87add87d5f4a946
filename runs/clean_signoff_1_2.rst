Three releases from a clean checkout
====================================

``make signoff`` was run once as one command on a fresh clone of commit 9ac43ee, placed beside
the specification folder as a new user's checkout would be, with ``build/`` a link to a new,
empty folder under ``/var/cache`` and an empty ``HOME``. No target was built beforehand and
nothing was run by hand in that checkout between its start and its end. The command was
``make signoff`` without ``-j``, so make ran its recipes one after another; the layout steps
use their own 8 threads and each sign-off run ``-j 4``, as the Makefile sets.

It ran from 03:53 to 07:47 UTC on 2026-12-27 (233 minutes) and ended with exit 0. The largest
resident memory that ``/usr/bin/time -v`` reported for it was 16.2 GB.

What it built and ran, in make's order (times from the log's order and the run folders' files):

.. list-table::
   :header-rows: 1

   * - Part
     - From (UTC)
     - Result
   * - release 1.0 base and strip, release 1.1 ECO on both: synthesis, layout to GDS, the strip
       script, the 1.1 patch, bench and ECO, each as make builds them for the hash check
     - 03:53
     - built
   * - hashes of the rebuilt 1.0 and 1.1 final DEFs and netlists against
       ``signoff/release_hashes.sha256``, and the check on a list with one hash changed
     - 04:31
     - all eight equal (``OK``); the changed list fails (``build/flow/final.def: FAILED``)
   * - release 1.2 base: the 1.2 bench on the 1.2 logic (12 of 12 runs pass), on the 1.1 logic
       (only single_list fails, 3,555 against the 1 KB floor of 4,000), with the reader swap
       (only workload fails, 2,168 against 2,400), the slot watch, the four-state reset check,
       the patch points, the six trial routes (choice of record c6), the ECO, route check,
       floorplan check (62.91%), scan shift, masks (13 layers differ, none below M1) and its
       bad case, equivalence to the 1.2 RTL, hand-off views
     - 04:31
     - own checks passed; equivalence EQUIVALENT (exit 0)
   * - listed miss: the 1.1 base final netlist against the 1.2 RTL
     - 04:47
     - INCONCLUSIVE (exit 2) where exit 1 is wanted; make reports the error and passes over it,
       as the Makefile states
   * - sign-off run ``murdochite_sgs_eco2``
     - 04:47
     - SIGNOFF PASS, 30 checks passed, 72 minutes
   * - release 1.2 strip: the six trial routes (choice of record c5), the ECO, route check,
       floorplan check (66.97%), scan shift, masks, pin comparison of the 1.2 revisions, equivalence to
       the 1.2 RTL, hand-off views
     - 05:59
     - own checks passed; equivalence EQUIVALENT (exit 0)
   * - sign-off run ``murdochite_sgs_strip_eco2``
     - 06:22
     - SIGNOFF PASS, 30 checks passed, 84 minutes

Verdict lines, copied from the log of the run::

   SIGNOFF PASS murdochite_sgs_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS murdochite_sgs_strip_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of the two runs (sign-off's ``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - murdochite_sgs_eco2
     - murdochite_sgs_strip_eco2
   * - setup slack (func, slow corner)
     - +28.9 ps
     - +28.4 ps
   * - hold slack (worst, fast corner)
     - +8.7 ps
     - +8.7 ps
   * - frozen against 1.1
     - 0 cells added, removed, moved, resized; 25 nets rerouted
     - 0 cells added, removed, moved, resized; 26 nets rerouted
   * - 1 KB rate, workload, queued at 128 and 192 cycles
     - 4,000; 2,805; 2,762 and 1,891
     - same RTL
   * - coverage, mutants
     - 100% of lines and branches; 100% and 100%
     - 100% of lines and branches; 100% and 100%
   * - static IR drop, VDD
     - 1.553%
     - 1.553%
   * - power on the workload
     - 223.9 mW
     - 223.9 mW
   * - utilization goal
     - 62.19%
     - 66.22%
   * - record check against runs/signoff.csv
     - 27 of 27 equal
     - 27 of 27 equal

The same layouts
----------------

The final DEF and netlist of both 1.2 layouts and the 1.2 synthesis netlist that this run
made are byte for byte the files that the recording and release runs of the run record
"Release 1.2 sign-off" judged (SHA-256). The GDS files differ in their bytes; a comparison of
their layouts with KLayout's ``LayoutDiff`` (an ad-hoc script, not part of the project) found
the geometry of both identical, and the same script reported the 1.2 and the 1.1 base
streams as different.

What this run does not show
---------------------------

- It ran without the release bars (``make signoff``); ``make release`` from a clean checkout
  was not run. The release bars were applied by the whole release runs of the run record
  "Release 1.2 sign-off" on the same layouts.
- It ran on commit 9ac43ee. The lockstep simulation that shows the 1.1 final netlist unequal
  to the 1.2 RTL (``make eco2-unequal``, ``make eco2-unequal-bad``) came in commit 0bf4fe2,
  after this run started, and was run on its own (run record "Release 1.2: the 1 KB element
  rate in metal alone"); ``make signoff`` includes it from that commit on, but no run of
  ``make signoff`` from a clean checkout has included it.
- The 1.0 and 1.1 sign-off runs are not part of ``make signoff`` any longer; their layouts
  were rebuilt and checked by hash only (``make signoff-1.0`` and ``make signoff-1.1`` sign
  them off; run record "Both releases from a clean checkout").

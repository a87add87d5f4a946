Both releases from a clean checkout
===================================

``make signoff`` was run once as one command on a fresh clone of commit e3a6de9, placed beside
the specification folder as a new user's checkout would be, with ``build/`` a link to a new,
empty folder under ``/var/cache`` and an empty ``HOME``. No target was built beforehand and
nothing was run by hand between its start and its end. The command was ``make signoff``
without ``-j``, so make ran its recipes one after another; the layout steps use their own 8
threads and each sign-off run ``-j 4``, as the Makefile sets.

It ran from 15:09 to 20:44 UTC on 2026-12-26 (335 minutes) and ended with exit 0.
The largest resident memory that ``/usr/bin/time -v`` reported for it was 17.2 GB.

What it built and ran, in make's order:

.. list-table::
   :header-rows: 1

   * - Part
     - From (UTC)
     - Result
   * - release 1.0 base: synthesis, layout to GDS, own checks (floorplan, route, clocks,
       four-state reset, scan shift, equivalence, hand-off views)
     - 15:09
     - own checks passed
   * - sign-off run ``murdochite_sgs``
     - 15:25
     - SIGNOFF PASS, 29 checks passed, 58 minutes
   * - release 1.0 strip: the strip script on the routed base, its early check, own checks
       (floorplan, pin comparison and its bad case, equivalence to the RTL and to the frozen
       netlist, scan shift, hand-off views)
     - 16:23
     - own checks passed
   * - sign-off run ``murdochite_sgs_strip``
     - 16:48
     - SIGNOFF PASS, 30 checks passed, 63 minutes
   * - release 1.1: patched copy of the sources, 1.1 bench on the 1.1 and the 1.0 logic,
       four-state reset check, 1.1 synthesis, patch point and patch check, the ECO on the base,
       its own checks, its bad chain table, equivalence, hand-off views
     - 17:51
     - own checks passed; the 1.0 logic failed only its 192-cycle case, as required
   * - sign-off run ``murdochite_sgs_eco1``
     - 18:19
     - SIGNOFF PASS, 30 checks passed, 64 minutes
   * - release 1.1 strip: the ECO on the strip, its own checks, pin comparison of the 1.1
       revisions, equivalence, hand-off views
     - 19:23
     - own checks passed
   * - sign-off run ``murdochite_sgs_strip_eco1``
     - 19:41
     - SIGNOFF PASS, 30 checks passed, 63 minutes

Times are those of the run folders' first and last files.

Verdict lines, copied from the log of the run::

   SIGNOFF PASS murdochite_sgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS murdochite_sgs_strip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS murdochite_sgs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS murdochite_sgs_strip_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of the four runs (sign-off's ``figures`` line of each):

.. list-table::
   :header-rows: 1

   * - Figure
     - murdochite_sgs
     - murdochite_sgs_strip
     - murdochite_sgs_eco1
     - murdochite_sgs_strip_eco1
   * - setup slack
     - +29.8 ps
     - +27.8 ps
     - +29.2 ps
     - +28.4 ps
   * - hold slack
     - +8.7 ps
     - +8.7 ps
     - +8.7 ps
     - +8.7 ps
   * - workload, subrequests per 1,000 cycles
     - 2,448
     - 2,448
     - 2,796
     - 2,796
   * - one list, next command queued, 128 / 192 cycles
     - 1,828 / not in the 1.0 bench
     - 1,828 / not in the 1.0 bench
     - 2,742 / 1,882
     - 2,742 / 1,882
   * - power on the workload
     - 222.8 mW
     - 222.8 mW
     - 223.9 mW
     - 223.9 mW
   * - die area
     - 38,107 um2
     - 36,547 um2
     - 38,107 um2
     - 36,547 um2

They equal the figures of the release runs (run records "Release 1.0: sign-off of both
revisions" and "Release 1.1 sign-off"), and each run's ``record`` check found every figure
equal to the project's sign-off record.

The same layouts
----------------

The layouts that this run made were compared with the ones that the earlier release runs
judged (the working build folders of those runs):

- The final DEF and netlist of all four layouts (1.0 base, 1.0 strip, 1.1 base, 1.1 strip)
  and the 1.1 synthesis netlist are byte for byte the same files (SHA-256).
- The GDS files differ in their bytes. A comparison of their layouts with KLayout's
  ``LayoutDiff`` (an ad-hoc script, not part of the project) found the geometry of all four
  identical; the same script reported a 1.0 base and a
  1.0 strip GDS as different, so it does tell layouts apart.

What this run does not show
---------------------------

- It ran without the release bars (``make signoff``). The release bars were applied by the
  whole runs of the run records "Release 1.0: sign-off of both revisions" and "Release 1.1
  sign-off" on the same layouts;
  ``make release`` from a clean checkout was not run.
- It was run on this machine, whose tools were already installed; the tools' installation is
  what CI's script does, and CI does not run ``make signoff``.

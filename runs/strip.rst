Strip revision on the routed base
=================================

Made with the strip script of commit e20b96d on the routed base of commit 2f509fb (RTL of
commit a491760). The picture shows the strip revision, to compare with the base's in
``runs/layout.png``.

.. image:: layout_strip.png

The script starts from the base's database after its ECO stage (``10_eco.odb``), which is
routed, has no fill yet, and is what the finish stage turns into the final database, so the
base's ECO and finish scripts serve the strip too. The strip is 26 rows, 7.02 um: the exact
6% of the free area is 7.17 um (26.6 rows), and 27 rows would put the top tenth of the new
edge at 147.74 um, below the top of cmd_valid (147.81 um), which may not move.

Decisions
---------

Four trials on a copy of the base decided the method.

- The grid was first built again for the new outline with the base's own grid commands.
  On the routed design that also dropped two via stacks at the south edge, far from the
  strip. The grid is now cut at the new edge and kept as it was below it, and the straps
  that crossed the old edge end past the new one as they did before.
- The router's incremental global route refused the new outline (GRT-0076, nets without
  guides and pins off the die). A plain global route keeps every sound wire and routes only
  the nets whose wires were removed, so the script removes the wires of every net above the
  new edge and of every moved cell and routes those.
- Pressing the strip's cells into a band 40 um deep left 14 gcell edges over capacity. An
  incremental global placement moved cells up to 154 um and lost 134 ps of setup. A band of
  80 um holds the pressed cells at about 68% (62% x 80 / 73) and routed with no overflow.
- Setup repair on the global routes runs only under 10 ps of slack and does not rebuild
  logic, so that the logic stays the frozen netlist's. It was +15.2 ps and did not run; hold
  repair added 413 buffers and resized 243 cells.

Results
-------

Flow reports and own checks of the strip revision on the final base (``build/strip``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - die
     - 222.264 x 171.450 um
     - 222.264 x 164.430 um
   * - utilization of the free core (floorplan check)
     - 62.7%
     - 66.7% (range 65 to 67%)
   * - functional setup slack, slow corner
     - +25.9 ps
     - +24.5 ps
   * - functional hold slack, fast corner
     - +9.0 ps
     - +9.0 ps
   * - shift setup slack, slow corner
     - 1216.0 ps
     - 1213.5 ps
   * - clock-path slew, worst (limit 75 ps)
     - 67.7 ps
     - 67.6 ps
   * - clk_core skew, slow corner
     - 35.3 ps
     - 36.7 ps
   * - placed instances
     - 117,371
     - 117,788
   * - overflow, router markers, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The pin comparison of the two final DEFs::

   west: 556 pins, 0 moved
   south: 0 pins, 0 moved
   east: 928 pins, 0 moved
   north: 152 pins, 0 off their layers, order the same, edge moved south by 7.020 um, 0 moved along it
   west and east pins in the top tenth: 0 in the base (above 154.305 um), 0 in the strip (above 147.987 um)
   PASS

The strip's final netlist was proved equal to the RTL (47 s) and to the frozen netlist
(about 3 minutes with its reference), the scan shift passed through all 16 chains, and the
hand-off views of the strip passed their checks. The script moved 61,501 cells, by at most
8.9 um, and routed 67,150 nets again. The sign-off figures of the strip, its frozen check
among them, are in the release record.

Open or weak
------------

- The corner east of the top macro row reaches 85 to 100% local density. It routes clean but
  is the tightest area of the strip revision.
- The base's ECO stage repairs setup without restriction. It repaired nothing here, but on
  another base it could rebuild logic that the frozen check would refuse.
- The guards of the strip height (a west or east pin in the top tenth) and of the macros (a
  macro in the strip) have no failing test input.

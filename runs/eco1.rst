Release 1.1 ECO on both revisions
=================================

Made by ``make eco1-base eco1-strip`` with the ECO script of commit 6fba182 and the patch of
commit 933bcf8, on the routed 1.0 databases after their ECO stages (base: flow of commit
2f509fb; strip: strip script of commit e20b96d on that base). Each run takes under a minute
on eight threads, and the GDS 11 to 18 seconds.

The picture shows the 1.1 base (``make eco1_picture``); the spare groups are too small to
see at this scale, and their places are tabled in the integration notes.

.. image:: layout_eco1.png

Patch
-----

``make eco1-patch-check`` placed the patch alone on each 1.0 layout before any layout work.
Both patch point searches (22,308 cycles of the random run) found the same nets in both
revisions: next_first on ``_023465_``, and the complements of the four slot_ahead terms on
``_023417_``, ``_023410_``, ``_023424_`` and ``_023439_``. Eight cells, 0.773 um2::

   cell eco1_patch_none_ahead AND4x1_ASAP7_75t_R
   cell eco1_patch_remain_low_0 .. _3 AND4x1_ASAP7_75t_R
   cell eco1_patch_active INVx1_ASAP7_75t_R
   cell eco1_patch_tail AND5x1_ASAP7_75t_R
   cell eco1_patch_next_first OA21x2_ASAP7_75t_SL

On the 1.0 parasitics at the slow corner (new wires not counted), the path through next_first
keeps 58.5 ps of setup on the base and 58.2 ps on the strip, against 94.8 and 94.5 ps before;
the other changed nets keep more than 73 ps. Both patched netlists were proved equal to the
1.1 RTL, and the 1.0 netlist was proved unequal to it (NOT-EQUIVALENT, exit 1).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - cells added (patch, spares, hold buffers)
     - 8, 486, 10
     - 8, 486, 15
   * - utilization by the floorplan check (1.0)
     - 62.91% (62.69%)
     - 66.97% (66.74%)
   * - hold at the fast corner after routing, before repair
     - -4.2 ps
     - -2.2 ps
   * - setup, func slow / hold, func fast (flow's reports)
     - +27.0 / +9.0 ps
     - +24.5 / +9.0 ps
   * - clock-path slew, worst of every corner and mode
     - 67.7 ps
     - 67.9 ps
   * - nets changed / rerouted / rerouted without a change
     - 147 / 179 / 32
     - 152 / 216 / 64
   * - router markers, overflow, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

The hold misses after routing were on the spare flops' scan inputs, short paths from the
neighbouring flop of the chain; the repair buffered them with every other instance and net
dont_touch, and changed 18 nets on the base and 26 on the strip. The nets rerouted without a
change are neighbours that the router moved; one on the base is a clock leaf net. The 1.0
placement, the power grid (SPECIALNETS) and the M8 and M9 layers are unchanged.

Own checks of both layouts (``make eco1-checks``, equivalence and ``eco1-xprop-reset``) pass:
floorplan 7 of 7, route check, scan shift through 16 chains of 18,506 flops (clk_core chains
1,219 to 1,220, hclk 211), the four-state reset check of the 1.1 RTL (22 control outputs
known), both final netlists equal to the 1.1 RTL, and the pin comparison of the two 1.1
revisions (no west, south or east pin moved, north pins in order). ``make handoff-1.1`` built
and checked the 1.1 views of both revisions.

Sign-off's frozen check on a first trial run of the base (``--only
frozen,structure,crossings,placement,equiv``) found 0 changes of placement, ports, pins, pin
order, outline, M8 and M9, with 504 cells added and 183 nets rerouted. It failed only on its
fill exception, which matched nothing, since the check leaves fill out; the exception was
removed. Structure, crossings, placement and equivalence passed.

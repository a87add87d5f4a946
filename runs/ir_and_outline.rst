Static IR drop and the base outline
===================================

Made with the flow of commit 4725104 and the RTL of commit a491760.

A whole sign-off run on the routed layout of the first route record passed everything but the
static drop, which stood over the 3% limit on both rails at the register files in the middle of
the east band::

   fail drop/VDD: 3.6644 % (at most 3), 25.7 mV at g_channel[4].u_tally.g_bank[1].u_bank.u_bank.u_macro (167.53, 92.544)
   fail drop/VSS: 3.9219 % (at most 3), 27.5 mV at g_channel[4].u_queue.u_ram.u_macro (145.12, 92.16)

The same layout used 58.7% of the free core area against the 62% of the base outline. Both were
fixed in one run of the flow, since the grid and the outline each force a new placement.

Cause
-----

The macros draw 193.7 mW of the 222.5 mW, about 11 mA for each register file, and the solver
takes that current from the middle of the macro's M4 supply bars. The segment currents of the
failing run show the path. The bars fed M5 straps 2.7 um apart, which fed the core's M6 straps
5.4 um apart, but M6 only reached M7 at the core's M7 straps, 21.6 um apart. The current then ran
up to 12 um along the 0.288 um M6 straps, and the largest via currents of the whole net were the
M6 to M7 stacks beside the band::

   M6,160.0080,93.7640,M6,164.5420,93.7640,2.567e-03
   M6,203.2080,93.7640,M7,203.2080,93.7640,5.974e-03

Summed along the worst path from the macro to M9, M6 took 15.4 mV and the M4 bars 4.5 mV of the
25.7 mV. M7, M8 and M9 have the same sheet resistance in sign-off (0.40 ohm a square), so the top
layers bring no relief unless they are wider or closer.

Fix
---

Every macro now has M7 straps of its own (0.544 um, 2.7 um pitch), joined to the core's M6 below
with the same cut pitch as the core and to M8 above, so that M6 carries the current at most
1.35 um. The macro M5 straps moved from 2.7 to 1.5 um pitch, which keeps them 1 um from the pin
edge. M8 and M9 carry no signals, so they went from 1.6 um at 21.6 um pitch to 2.0 um (the
layer's widest) at 10.8 um pitch. This doubles the M9 pin shapes to 20 on VDD and 21 on VSS and
halves the lateral runs on M7 and M8. The core's M6 and M7 straps are unchanged, because both
layers carry signals.

Outline
-------

The outline is sized from the routed area. The routed layout had 16,196 um2 of cells with taps
from 13,591 um2 synthesized, so the growth factor in the floorplan settings went from 1.25 to
1.19 at the unchanged 62% and aspect of 1.3. The core went from 223.938 x 172.260 um to
220.104 x 169.290 um, which still holds the four macro rows below the strip (7.17 um).

Results
-------

================================  ===================  ===================
Figure                            before               after
================================  ===================  ===================
die (um)                          226.098 x 174.420    222.264 x 171.450
free core area (um2)              27,616               26,301
cells with taps (um2)             16,196               16,229
utilisation, routed               58.65%               61.70%
router markers                    0                    0
edges over capacity (last GR)     0                    0
setup, func, slow (ps)            +28.6                +27.9
hold, func, fast (ps)             +7.8                 +1.8
hold, shift, fast (ps)            +7.8                 +9.3
power (mW)                        222.48               222.91
drop, VDD                         3.66% (25.7 mV)      1.64% (11.5 mV)
drop, VSS                         3.92% (27.5 mV)      1.42% (10.0 mV)
worst macro drop, VDD / VSS (mV)  25.7 / 27.5          4.5 / 5.5
================================  ===================  ===================

The worst drop is now at the macro clock buffers in the rows between the macro columns, not at
the macros::

   PASS drop/VDD: 1.6433 % (at most 3), 11.5 mV at clkbuf_macro_12 (148.014, 141.21)
   PASS drop/VSS: 1.4227 % (at most 3), 9.96 mV at clkbuf_macro_24 (148.014, 122.58)

Sign-off's grid, routing and DRC checks pass on the new layout (7 of 7, 6 of 6 and 3 of 3
items), so the new straps reach every supply pin, the router's checker finds no marker, short or
open, and the new V6 and V8 arrays keep the deck's cut spacing. The deck ran on 83 of the die's
414 windows.

The routed floorplan check passes with 61.70% in its range of 61% to 63%, and at placement with
60.03%. The route check passes in both modes at both corners. Func hold at the fast corner
fell from 7.8 to 1.8 ps on the smaller outline, which is positive but thin. The final netlist
is proved equal to the RTL once the 367,522 fill and tap cells, which have no connections and
no Liberty, are dropped from the checker's copy, and the same job with ``ret_valid`` inverted
ends as not equivalent.

Open
----

The power and IR run (``--only power,ir``) ended as a fail only because the two pending rows
for the drop now have nothing to excuse, and those rows must be removed. The utilization row
of the pending list is stale for the same reason. Sign-off's own slack, clocks and electrical
checks have not been run on this layout, only the flow's reports.

First routed layout
===================

Made with the flow of commit d216e62 and the RTL of commit a491760; the columns before the last show intermediate versions of that flow.

The placed design of the first placement record was taken through the clock tree, global and
detailed routing, the ECO stage and the finish stage. The first route failed in detail, and five
changes, each from the router's report or the congestion report, took it to a clean route. Every
run used 8 threads and the committed RTL and constraints of the day.

The first detailed route stopped with 1,647 markers after five rounds::

   [WARNING DRT-9910] 1647 violations are left after 5 rounds; this layout does not close.
   [ERROR RCX-0577] 315 faults of the layout; no parasitics are kept.

Of these, 490 touched the four queue macros of the even channels and 680 the VDD and VSS bars
inside them, all at x = 131.0 um, the west pin edge of the first macro column. Those queues faced
the centre while their read data go to the output stage and port on the east, so the router
climbed from M4 to M7 on the pins themselves. A V4 cut on a 24 nm pin always breaks the M4 spacing
to the supply bar 24 nm inside it, so a V4 blockage 0.1 um around each macro pin column now keeps
the access vias in the halo. The global route also ended 702 tracks over the derated capacity,
548 of them on M6 over the first column, and M6 and M7 were derated by a tenth instead of a
quarter, since they carry long straight wires with few pin vias.

The second route left 36 markers, 12 on each of M1 to M3, each a full macro height long between
the two macros of a back-to-back pair::

   srcs: inst:g_channel\[0\].u_queue.u_ram.u_macro inst:g_channel\[0\].u_tally.g_bank\[0\]...
   bbox = (141.0380, 2.1600) - (141.0480, 35.7600) on Layer M1

The pair stood 10 nm apart, under the 18 nm spacing of the obstructions that cover the whole
macro on those layers. The macro script now starts the right macro of a pair on the first site
past that spacing (64 nm), and the floorplan check allows a gap under two sites.

The third route was clean in detail, but three to seven gcell edges stayed over the derated
capacity, again over the even queues, and 4.7% of the die was above 100% of what detailed routing
can fill. The macro order in each row was changed so that the column facing the centre holds a
tally bank, whose pins all meet its own pipeline, and every queue faces a logic channel or the
east strip where its output stage lies. The tightest area fell to 1.7% of the die. The last one
or two edges over capacity sat in the open-channel array north of the crossbar, and placement was
made routability driven at a target density of 0.62 in place of 0.68, after which both global
routes ended with no edge over capacity.

Two timing faults showed once the route was clean. The SDC takes the reference pins of its port
budgets from the clock arrivals at the time it is read, so each session now reads it after the
parasitics, as sign-off does; read before them, a single-corner report and the flow differed by
up to 23 ps at the channel completion ports. Setup repair in functional mode also removed the
hold buffers that the shift-mode repair had put on the crossings (-21.3 ps at
``u_cdc.cfg_fold[1]`` in shift mode at the fast corner), so those buffers are now kept.

A sign-off run on that layout (placement, macros, grid, routing, antenna, parasitics, slack,
clocks and electrical) passed all but electrical, with 19.2 ps of setup and 6.2 ps of hold::

   fail slew/func/SS: 44 pins over; worst ...lookup_from_stored$_SDFF_PP0_/SE 0.4071 ns (at most 0.32)
   fail port_buffers: 366 ports meet logic with no buffer or pad between: ahb_haddr[10], ...

scan_en is constant in both modes, so the repairs had left one branch of its tree at 407 ps, and
the flow's own count, taken under the same case analysis, showed none. Design repair now runs with
scan_en free, and the reports count slew that way too. Placement now puts a buffer on every port
(542 inputs and 702 outputs). The port buffer on scan_clk then stood between the strong buffer
and the clock muxes, so that buffer now drives the mux net itself.

=============================  ===========  ===========  ========  ===========  ======
Figure                         first route  V4 blockage  pair gap  macro order  final
=============================  ===========  ===========  ========  ===========  ======
router markers                 1,647        36           0         0            0
edges over capacity (last GR)  702          12           7         1            0
setup, func, slow (ps)         no SPEF      -4.8         +2.8      +21.8        +28.6
hold, func, fast (ps)          no SPEF      +8.2         +4.5      -5.6         +7.8
hold, shift, fast (ps)         not timed    not timed    +3.6      -0.2         +7.8
design area (um2)              24,226       not kept     24,227    24,315       24,342
=============================  ===========  ===========  ========  ===========  ======

The design area counts cells and macros. The final run routed 113,844 cells (fill, taps and
macros apart) in 16,196 um2 with the taps, 58.7% of the 27,616 um2 that the macros and halos leave
free, so the outline can shrink to reach the 62% of the specification. SLVT cells are 5.6% of the
cells. scan_en reaches its 18,535 loads through 1,023 buffers, with at most 84 loads on a net.
Hold took 1,732 buffers at the clock tree, 381 for shift mode and 1,146 on the global routes. The
ECO stage found nothing to repair in either mode, and the GDS holds every cell but the two SRAM
macros, which have no layout. A clean build from synthesis to the routed reports and checks of
``make ci`` took 169 s, and with the ECO, finish, GDS and final reports about 3.5 minutes.

Sign-off's electrical and slack checks on the final layout passed, with 30.4 ps of setup and
8.8 ps of hold over both modes and corners, against the flow's 28.6 ps and 7.8 ps. Its placement,
macros, grid, routing, antenna, parasitics and clocks checks passed on the layout before the last
two fixes and were not run again.

The ECO stage's repair path ran once, on an earlier routed database from before the port
reference fix, and took functional setup from -3.8 ps to +2.4 ps with 241 hold buffers and a
detailed route from 3 markers to none. Not run here: sign-off's DRC and LVS on the GDS, power and
IR drop. The setup and hold figures of the second to fourth columns come from sessions that read
the SDC before the parasitics, and the second column's from both corners in one session.

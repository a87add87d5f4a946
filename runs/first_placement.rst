First full-size placement
=========================

Made with the flow and RTL of commit c251e0b (RTL of commit 5505d09), before the reset synchronizer fix of commit 35f17a3.

The RTL with ``LANES`` = 4 was taken through synthesis, floorplan, macro grid,
pins, power grid, taps and placement, with the scan swap and stitch in place and
the functional constraints at the slow corner (5% OCV, the SDC's uncertainties,
ideal clocks). Synthesis gave 95,441 cells, 18,441 of them flops and 47 clock
gates, in 13,240 um2. The outline came out at 221.8 by 170.6 um, tall enough for
the four-row macro band.

::

   standard cells 95441
   floorplan: core 221.832 x 170.640 um
   macros: free core area 26917.1 um2, strip 7.280 um, top of macros and halos 146.840 um
   scan stitch: 16 chains, clk_core lengths 1214 to 1215, hclk length 211
   g_channel[2].u_tally.g_bank[0].u_bank.store_issued[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  898.92  831.32   67.61 (MET)
   ahb_hreadyout (output)               -148.00  109.69 -257.69 (VIOLATED)
   Total          6599781       1427437           21.63%             0 /  0 /  0
   PASS utilization: 57.53% (15485.6 um2 of cells over 26917.1 um2 free), placed base range 56.0% to 63.0%

Every clk_core endpoint meets, the worst by 67.6 ps in the tally banks' store
registers, the open-channel done bits, the retire port address and the lanes'
block-end registers. The one failing endpoint is the path from ``hresetn`` to
``ahb_hreadyout``: the reset's 952 ps ``set_max_delay`` also subtracts the port's
1.1 ns output delay, which no layout can meet, so it is left to the constraints.
The trial global route ends with no overflow, with the busiest gcells at the
west-facing pins of the first column pair.

Synthesis's own timing missed clk_core by 727 ps on ``u_cdc.stray_cpl_count``
and by 662 ps from the lanes' ``req_valid`` to the crossbar's ``credit_ok``, and
it then eased the whole clock. Placement repair closed both, but the
netlist is bigger than it would be if those two paths were mended in the RTL.

Three settings were fixed by trial runs on the RTL just before this one.

=========================================  =============================  =============================
Item                                       Before                         After
=========================================  =============================  =============================
growth factor of the outline               1.15: 62.1% placed, no room    1.25: 57.5% placed
                                           for the tree and hold buffers
halo of the macro power grid               2 um: 12 rails above the top   1 um: none
                                           macros without a via up
supplies of the re-created scan flops      18,327 floating                0
=========================================  =============================  =============================

Not run here: clock tree, routing, DRC, hold with real clocks, and the early
sign-off run, which needs the design description that the sign-off
configuration names.

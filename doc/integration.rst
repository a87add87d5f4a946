Murdochite-SGS integration notes
================================

``murdochite_sgs`` is one flat hard block in ASAP7. It sits between the command processor,
which lies to its west, and the memory fabric with the eight channel controllers, to its
east. The host interface block lies to its north. The SoC carries one instance. This note
gives what the chip team needs to place, connect, time and test it. The behaviour at every
port is specified in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Ports timed against it
   * - clk_core
     - 952 ps
     - 30 ps, 8 ps
     - command, AXI4, retire, channel ports
   * - hclk
     - 2.5 ns
     - 75 ps, 8 ps
     - AHB-Lite
   * - scan_clk
     - 10 ns
     - 30 ps, 8 ps
     - every port in shift mode

clk_core and hclk are asynchronous, and every crossing between them is synchronized inside
the block. Both enter on the north edge and pass through a clock mux that selects scan_clk
when test_mode is 1. The clk_core tree is rooted at the core center. Insertion delay and
skew at the port registers are reported with each signed-off revision.

Resets
------

core_rst_n resets everything on clk_core and hresetn the register block on hclk. Both are
active low, asserted asynchronously and synchronized inside the block, and the two may be
asserted and released in any order. Each must be held low for at least 8 cycles of its own
clock with that clock running.

The block cannot abandon an AXI read response or a channel completion, so the resets must
overlap as follows.

- core_rst_n must be asserted whenever the command processor's command, AXI4 and retire
  interfaces or any channel controller is reset, and must not be released before them.
- hresetn must overlap the reset of the AHB-Lite master in the same way.

From the assertion of core_rst_n every ready and valid output of the core is low. From
the assertion of hresetn the AHB-Lite slave drives ahb_hreadyout high, also in the middle
of a stalled data phase, and ignores every transfer while hresetn is low. After a core
reset cmd_ready stays low until the core holds the configuration again, within the bound
derived in the interface specification. A reset of one domain alone leaves the other
domain running.

Port budgets
------------

Every data port is registered inside the block, and no path runs combinationally from an
input to an output. The budgets below are the external delays in functional mode at SS,
0.63 V, 100 C, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
   * - cmd_*, m_axi_*, ret_*
     - west
     - 380 ps
   * - ch<c>_sub_*, ch<c>_cpl_*
     - east
     - 480 ps
   * - ahb_*
     - north
     - 1.1 ns
   * - scan_in, scan_out (functional mode)
     - north
     - 480 ps

In shift mode every port has 4 ns on each side, 40% of the scan period. Ports are driven
by a BUFx2 and loaded with 4 fF. The chip-level timing must give the block at least these
budgets at every corner.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layers
   * - west
     - command, AXI4, retire, from north to south
     - 556
     - M4 and M6 in turn
   * - east
     - channel 0 to 7 from south to north, each channel's subrequest port south of its
       completion port
     - 928
     - M4 and M6 in turn
   * - north
     - AHB-Lite, clocks and resets, test
     - 152
     - M5 and M7 in turn
   * - south
     - none
     - 0
     -

West and east pins all lie below 0.9 times the edge height of the later revision, so no
west or east pin is in the top tenth of its edge in either revision. Signals route on M2 to
M7 inside the block. M8 and M9 carry power, and the supply pins are on M9.

SRAM models
-----------

The 25 macros (24 fakeregfile_128x64 and one fakeram_256x128) come from the PDK as
abstract views. Their Liberty timing is typical only, and sign-off adds a 10% derate to it
at the slow and fast corners. Their power is a fixed 2.0 mW for each 128x64 macro and
3.5 mW for the context table. They have no layout, so the GDS holds each macro as an
abstract cell with its LEF outline and pins, which the chip team must replace with the
real memory layout. Every timing, power and IR-drop figure that involves a macro is
therefore an estimate, and each hand-off report marks the figures that rest on these
views.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - test_mode
     - 1 selects scan_clk on both trees and hands both resets to their ports
   * - scan_en
     - 1 shifts, and enables every clock gate through its test enable
   * - scan_in[15:0], scan_out[15:0]
     - 16 chains, chains 0 to 14 on clk_core and balanced, chain 15 on hclk

In shift mode scan_clk runs at 100 MHz. The reset synchronizers are not scanned, and in
test mode each reset reaches its domain directly from its port. The bypass is built from
fixed cells, so that case analysis on test_mode removes every path through it in
functional mode. The functional mode has test_mode and scan_en at 0.

Strip change
------------

In the next stepping the host interface block to the north grows, and the north edge of
this block moves south by a full-width strip of 7.02 um (26 placement rows, 5.87% of the
core area that the macros and their halos leave free). The die of the later revision is
222.264 x 164.430 um. Both revisions are delivered.

.. list-table::
   :header-rows: 1

   * - Item
     - Later revision
   * - west, south and east pins
     - same positions and layers
   * - north pins
     - move south with the edge, same order and layers
   * - logic
     - proved equivalent to the frozen netlist of the base revision
   * - cells and macros
     - may move, buffers and sizing may change, no macro was in the strip
   * - utilization
     - 66%, against 62% in the base revision
   * - targets
     - the same as the base revision

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their final databases, those of
the base revision under ``build/handoff/base/`` and those of the later revision under
``build/handoff/strip/``. The two folders hold the same files under the same names, so the
chip team can exchange one set for the other. Each folder also holds ``manifest.txt``, with
the checksum and size of every view, and ``work/``, with the reports of the checks below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - netlist
     - ``murdochite_sgs.v``
     - Verilog netlist of the routed block with its scan chains stitched, without fill and
       tap cells, which carry no logic, and without supply connections
   * - GDS
     - ``murdochite_sgs.gds``
     - merged layout of the block, each macro an empty cell under the name of its abstract view
   * - LEF
     - ``murdochite_sgs.lef``
     - abstract with the outline, the pins and the blocked layers
   * - Liberty
     - ``murdochite_sgs_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode at SS, TT and FF, one cell ``murdochite_sgs``
   * - SPEF
     - ``murdochite_sgs_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block
   * - SDC
     - ``murdochite_sgs_func.sdc``, ``murdochite_sgs_shift.sdc``
     - constraints of the functional and shift modes

The kit has one set of extraction rules, so the three SPEF files are the same extraction
under three names. They come from the router's own extractor. Sign-off extracts again with
OpenROAD's, and on the base revision the two read functional hold at the fast corner from
4.5 ps worse to 5.2 ps better per endpoint.

Abstract and supply
~~~~~~~~~~~~~~~~~~~

The LEF outline is the die, with its origin at the lower left corner, 222.264 by 171.450 um
in the base revision. Every layer from M1 to M9 is blocked over the whole outline, so the
chip routes nothing across the block. The signal pins lie on the edges as listed under
Pins, and the chip reaches each from outside the outline on the pin's own layer.

The supply pins VDD and VSS are the block's M9 straps, 2 um wide, which run from south to
north over the core. Each net has a strap every 10.8 um, and each VDD strap lies 3.6 um
east of a VSS strap. The base revision has 21 VSS and 20 VDD straps. The chip feeds the
straps from above. The block's own static drop, given in the README with the other
targets, was computed with every M9 strap fed along its length, so the drop of the chip's
grid down to the straps must fit in what that leaves of the 3% limit.

Timing model
~~~~~~~~~~~~

Each model describes the functional mode, with test_mode and scan_en at 0, so scan_clk,
test_mode and scan_en have no arcs. The 345 inputs that the block does not read and the 37
outputs that it holds constant (reserved fields and fixed AXI4 attributes) have none either.
clk_core and hclk carry the smallest and largest clock insertion delay of the block, macro
clock pins included. Every other input has a setup and a hold arc against its clock, and
every other output a clock-to-output arc, as tables over the clock's slew at its pin and
over the data slew or the load. The reset ports have a setup arc only, for the release at
the first flop of their synchronizer. The block was closed with a BUFx2 at each input and
4 fF on each output, and the tables reach 92 fF of load and about 320 ps of slew.

The setup and hold arcs include the block's 5% on-chip variation and the 10% derate of the
macros. The clock-to-output and insertion delay arcs include no derate, and take the chip's
own 5% on the block's instance as any cell does. No arc includes clock uncertainty. The
minimum period and pulse width on the clock pins summarize paths inside the block, which
are signed off with the block, and they were not compared with flat timing.

Constraints at the chip
~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the chip must supply the following to the block.

- clk_core with a period of 952 ps and hclk with a period of 2.5 ns, asynchronous to each
  other. Every crossing between them is bounded inside the block.
- test_mode and scan_en held at 0.
- Arrivals at the inputs and required times at the outputs within the port budgets above.
  With the timing model the chip times these paths directly against the arcs.
- Its own clock uncertainty, and its 5% on-chip variation on the block's instance.
- core_rst_n and hresetn, each asserted asynchronously and overlapping the resets of its
  peers as described under Resets. The block puts no clock on its reset ports, and bounds
  the path from each to its synchronizer to one clk_core period.

In shift mode scan_clk runs at 10 ns, test_mode and scan_en are 1, and every port has
4 ns on each side. There is no timing model of the shift mode. The chip times it with the
shift SDC, or flat with the netlist and the SPEF.

The SDC files are the block's own constraints as the timer holds them after reading the
routed database, its parasitics and the mode's constraint file. They need none of the
sign-off procedures and name no library, so they can be read with any one corner. The port
budgets count from the clock arrival at one named register of the block, the register
nearest the mean arrival at the slow and fast corners together. Sign-off, which reads the
mode's own file with one corner at a time, takes the register nearest the mean at that
corner, so port slacks can differ from its figures by a few picoseconds.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Every view set passes three checks before its manifest is written.

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
   * - pins
     - the LEF against the routed DEF: outline, pin names, directions, uses, layers and
       shapes, exact to 1 nm
   * - arcs
     - at each corner, the model's setup, hold and clock-to-output arcs of cmd_valid,
       cmd_ready, m_axi_rvalid, m_axi_rdata[0], ret_data[0], ch0_cpl_valid, ch0_sub_valid,
       ahb_hwrite, ahb_hreadyout and ahb_hrdata[0] against flat timing of the routed block
       with its SPEF at the same corner, rise and fall, within 3 ps, with the chip's 5%
       applied to the clock-to-output arcs
   * - constraints
     - each SDC read alone gives the same worst setup and hold slack at the slow and fast
       corners, and the same gaps in the constraints, as the mode's own file read with the
       same corners, and it reads with the fast corner alone

The other ports' arcs, the insertion delays, the obstructions of the LEF and the shift mode
are not checked. The GDS is the layout that sign-off checks, and the netlist is the final
netlist of the layout without the cells that the equivalence check also leaves out.

Figures that rest on the SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 macros have abstract views, described under SRAM models. Every data port is
registered in flops, so no port arc of the timing model passes through a macro. The SPEF
holds no parasitics inside the macros. The following figures rest on the abstract views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abstract view behind it
   * - the block's internal setup and hold slack, and the minimum period in the models
     - typical-only macro timing with the 10% derate at every corner
   * - the block's power and static IR drop
     - the internal and leakage power of the macros' abstract Liberty views on the workload,
       with a fixed 2.0 mW for each 128x64 macro and 3.5 mW for the context table added on
       top, so the memory power is partly counted twice and the drop is pessimistic

The views of the two revisions differ only in the outline, the north pins and the
placement inside, so the chip team can swap one for the other. Whether each revision is
signed off, and any misses that remain, are stated in the README and in the run records.

Release 1.1
-----------

Release 1.1 changes how the list fetch shares its element buffer between the current list
and the next command's list, and adds spare cells for later changes in metal. Each revision
was made from its final 1.0 layout by one ECO script. Every 1.0 cell was locked in place,
eight patch cells (``eco1_patch_*``) and the spare cells were placed in free sites, the nets
they touch were routed again, and fill was placed in the gaps that remained. The base layers
therefore change, and release 1.1 needs a full mask set. The spare cells are there so that
later changes can be made in metal alone.

Ports and timing
~~~~~~~~~~~~~~~~

The ports, pins, outline and timing budgets of the block do not change. The sign-off
configuration of each 1.1 revision holds its placement, ports, pins, pin order, outline and
the M8 and M9 layers to the final 1.0 layout of the same revision; fill cells are not part of
that comparison.
What a peer sees change is the order of the list reads and the sustained rates.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against 1.0
   * - ports, pins and their layers, outline, supply straps
     - the same
   * - clocks, resets, port budgets, constraints of both modes
     - the same
   * - registers
     - the same
   * - list reads on the AXI4 read master
     - the same protocol rules, but the next command's list takes fewer buffer slots, so
       the order and number of list bursts change, as given in "List read-ahead" of the
       interface specification
   * - sustained subrequest rates
     - higher for long lists with a command queued and on the workload, as given in
       "Subrequest rate" of the interface specification
   * - scan chains
     - the same 16 chains and ports, with the 18 spare flops added to the clk_core chains
       (at most 1,220 flops a chain)

The netlist holds the spare cells with their outputs unconnected. A chip-level check for
floating outputs will list them, and their instance names all begin with ``spare_``.

Spare cells
~~~~~~~~~~~

Each revision holds 36 groups of spare cells, 486 cells with 56.95 um2 in all. Every group
holds one of each gate in the table below and one TIELOx1, and the even-numbered groups also
hold one scan flop. The gates come at a small and a medium drive where the kit has both
outside its fractional cells, which the flow does not use. AOI22 and OAI22 exist only at x1,
and the smallest buffer is BUFx2. Every spare cell is of the regular threshold flavour
(``_ASAP7_75t_R``). ``make eco1-base`` and ``make eco1-strip`` write the counts to
``spare_cells.txt`` and the groups to ``spares.tsv`` under ``build/eco1/<revision>/``.

=========  =========  =====  ==========
Cell       Function   Cells  Area (um2)
=========  =========  =====  ==========
INVx1      inverter   36     1.575
INVx2      inverter   36     2.100
BUFx2      buffer     36     2.624
BUFx3      buffer     36     3.149
NAND2x1    NAND2      36     3.149
NAND2x2    NAND2      36     5.249
NOR2x1     NOR2       36     3.149
NOR2x2     NOR2       36     5.249
AOI22x1    AOI22      36     5.249
OAI22x1    OAI22      36     5.249
XOR2x1     XOR2       36     6.299
XOR2x2     XOR2       36     5.774
SDFHx1     scan flop  18     6.561
TIELOx1    tie low    36     1.575
total                 486    56.949
=========  =========  =====  ==========

Groups 0 to 23 lie on a grid of six columns and four rows over the core, numbered by row
from the south and by column from the west. Groups 24 to 27 lie among the registers of the
fetch unit, 28 to 31 among those of the dispatcher and 32 to 35 among those of the retire
unit, because later fixes are most likely to touch these units. The four points of a unit
sit at the quartiles of the places of its registers. A point that falls in a macro halo or a
placement blockage moves to the nearest free point, so some groups lie off their grid
column. The table gives each point in the base revision, in um from the lower left corner of
the die as in the LEF. The cells of a group were set down side by side from that point and
legalized in the free sites around it, and the final DEF gives the place of each cell.

=====  =======  =======  ====================  ==========
Group  x (um)   y (um)   Placed by             Spare flop
=====  =======  =======  ====================  ==========
0      17.922   22.241   grid row 0, column 0  chain 3
1      56.106   22.241   grid row 0, column 1
2      92.790   22.241   grid row 0, column 2  chain 7
3      125.474  22.241   grid row 0, column 3
4      156.158  22.241   grid row 0, column 4  chain 13
5      210.342  22.241   grid row 0, column 5
6      17.922   64.564   grid row 1, column 0  chain 3
7      56.106   64.564   grid row 1, column 1
8      92.790   64.564   grid row 1, column 2  chain 7
9      125.474  64.564   grid row 1, column 3
10     156.158  64.564   grid row 1, column 4  chain 11
11     210.342  64.564   grid row 1, column 5
12     19.422   106.886  grid row 2, column 0  chain 2
13     56.106   106.886  grid row 2, column 1
14     92.790   106.886  grid row 2, column 2  chain 9
15     125.474  106.886  grid row 2, column 3
16     156.158  106.886  grid row 2, column 4  chain 11
17     210.342  106.886  grid row 2, column 5
18     19.422   149.209  grid row 3, column 0  chain 4
19     56.106   149.209  grid row 3, column 1
20     92.790   149.209  grid row 3, column 2  chain 6
21     129.474  149.209  grid row 3, column 3
22     166.158  149.209  grid row 3, column 4  chain 12
23     202.842  149.209  grid row 3, column 5
24     10.692   28.350   fetch                 chain 1
25     51.570   28.350   fetch
26     10.692   89.370   fetch                 chain 1
27     51.570   89.370   fetch
28     64.044   46.440   dispatch              chain 5
29     69.984   46.440   dispatch
30     64.044   62.910   dispatch              chain 5
31     69.984   62.910   dispatch
32     5.616    10.260   retire                chain 0
33     17.334   10.260   retire
34     5.616    148.230  retire                chain 0
35     17.334   148.230  retire
=====  =======  =======  ====================  ==========

The strip revision has the same groups, but its grid divides the shorter core (162.27 um
against 169.29 um), so the grid rows lie at 21.364, 61.931, 102.499 and 143.066 um. Groups
21 to 23 then fall on macros of the top row. Group 21 moves west to x = 125.474 um, and
groups 22 and 23 move north to y = 149.066 um. The strip script moved some retire registers
south, so group 32 lies at x = 5.670 um and group 34 at y = 143.100 um. The flop of group 20
is stitched into chain 8 instead of chain 6.

Ties and spare flops
~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low by the TIELOx1 of its group, through the net
``spare_NN_low`` (NN is the group number), and every gate output is left open. The gates,
the tie cells and the tie nets are dont_touch in the database, so that repair leaves them as
they are. The spare flops are not, because a dont_touch flop stops the clock tree tools.

Each spare flop (``spare_NN_flop``, an SDFHx1) has its D pin tied low through the tie net of
its group, so in functional mode it loads 0 on every clock. Its clock comes from the nearest
ungated leaf net of the clk_core tree, a leaf that drives only scan flops and is reached
from clk_core through the clock mux and buffers without a clock gate. The flop joins the
nearest clk_core chain that keeps the 15 chains within one flop of each other. It is placed
in the chain ahead of that chain's nearest flop, whose scan input it takes over, and it
shares that flop's scan enable net. Its QN output drives that flop's SI through
``spare_NN_scan``. All spare flops are on clk_core, so there is no spare flop for the
register block on hclk.

The chain lengths are read from ``scan_chains.tsv``, which ``make eco1-base`` and
``make eco1-strip`` write. In the strip revision chain 6 holds 1,219 flops and chain 8
holds 1,220, and the other chains are as in the base. The 16 chains hold 18,506 flops.

=====  ========  ========  =================  ========
Chain  Clock     1.0       Spare flops        1.1
=====  ========  ========  =================  ========
0      clk_core  1,218     2 (groups 32, 34)  1,220
1      clk_core  1,218     2 (groups 24, 26)  1,220
2      clk_core  1,219     1 (group 12)       1,220
3      clk_core  1,218     2 (groups 0, 6)    1,220
4      clk_core  1,219     1 (group 18)       1,220
5      clk_core  1,218     2 (groups 28, 30)  1,220
6      clk_core  1,219     1 (group 20)       1,220
7      clk_core  1,218     2 (groups 2, 8)    1,220
8      clk_core  1,219     0                  1,219
9      clk_core  1,218     1 (group 14)       1,219
10     clk_core  1,219     0                  1,219
11     clk_core  1,218     2 (groups 10, 16)  1,220
12     clk_core  1,219     1 (group 22)       1,220
13     clk_core  1,218     1 (group 4)        1,219
14     clk_core  1,219     0                  1,219
15     hclk      211       0                  211
=====  ========  ========  =================  ========

Later changes in metal
~~~~~~~~~~~~~~~~~~~~~~

A later change is made on the 1.1 database of each revision, with every cell locked,
including the unused spares and the fill. Only the signal wires on M2 to M7 and the vias
down to the cell pins change. The cells, the power grid and the M8 and M9 straps stay as
they are.

1. A group near the logic to be changed is chosen from ``spares.tsv`` or from the cell
   places in the final DEF.
2. Each input of a spare gate that is used is cut from ``spare_NN_low`` and connected to its
   new driver. An input that the new function does not need stays tied low.
3. Each load that changes is cut from its old driver and connected to the spare output. A
   spare of drive x1 or x2 can take only a few loads. A net with many loads keeps its
   buffer tree, and the new logic drives the root of that tree, as the read-ahead patch of
   release 1.1 does on the existing ``next_first`` net.
4. A spare flop that is used takes its new function on D, through spare gates where it needs
   an enable, since its clock is ungated. It has only the QN output, so a true output needs
   a spare inverter. The flop should stay in its chain, so that the scan still tests it.
   Then its SI, SE and QN connections stay, and QN also drives the new loads. A flop that
   is taken out of its chain must have its predecessor's net joined again to the next
   flop's SI, and its own SI and SE tied low, and it is then a functional flop that the scan
   does not reach.

After every such change the chain table (``scan_chains.tsv``) must be written again from the
netlist, and the scan shift run through every chain must be repeated. The equivalence proof
against the changed RTL, timing in both modes at every corner, and the checks of the routing
are repeated as for release 1.1. Such a change moves no cell, so its frozen check can hold
every cell of the 1.1 layout, fill included.

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also builds the 1.1 views of both revisions from their 1.1 final databases,
beside the 1.0 views under ``build/handoff/`` (``base_1.1/`` and ``strip_1.1/``). They hold
the same files under the same names as the 1.0 views, described under Hand-off views, and
pass the same three checks before their manifest is written. The chip team can therefore
exchange a 1.0 set for the 1.1 set of the same revision. The figures that rest on the SRAM
views are estimates in release 1.1 as well. Whether each 1.1 revision is signed off is
stated in the README and in the run records.

Release 1.2
-----------

Release 1.2 frees an element buffer slot in the cycle in which its last entry is read, one
cycle earlier than 1.1, so that a list of 1 KB elements keeps the lanes at the full rate. It
is a change in metal alone on the 1.1 layout of each revision: twelve spare gates of release
1.1 are connected, and no cell is added, removed, moved or resized, fill and ties included.
The ports, pins, outline, timing budgets, registers and scan chains are those of 1.1. What a
peer sees change is the sustained rate and, slightly, the order of list reads, since a slot
can take the next burst one cycle sooner.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against 1.1
   * - ports, pins and their layers, outline, supply straps, M8 and M9
     - the same
   * - cells and their places, fill and tie cells included
     - the same; twelve spare gates take inputs and drive loads
   * - clocks, resets, port budgets, constraints of both modes
     - the same
   * - registers and scan chains
     - the same; no spare flop is used
   * - sustained subrequest rates
     - 4,000 on 1 KB elements at a list latency of 16 cycles (1.1: 3,555), the others a
       little higher, as given in "Subrequest rate" of the interface specification

Spares used
~~~~~~~~~~~

Each slot's term uses a NAND2, a NOR2 and an AOI22 or OAI22 of one group. The groups are
those of release 1.1 ("Spare cells" above), and both revisions use groups 13 and 27.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slot
     - Group
     - Cells
   * - base
     - 0
     - 27
     - ``spare_27_NAND2x1``, ``spare_27_NOR2x1``, ``spare_27_AOI22x1``
   * - base
     - 1
     - 13
     - ``spare_13_NAND2x1``, ``spare_13_NOR2x1``, ``spare_13_AOI22x1``
   * - base
     - 2
     - 27
     - ``spare_27_NAND2x2``, ``spare_27_NOR2x2``, ``spare_27_OAI22x1``
   * - base
     - 3
     - 13
     - ``spare_13_NAND2x2``, ``spare_13_NOR2x2``, ``spare_13_OAI22x1``
   * - strip
     - 0
     - 13
     - ``spare_13_NAND2x1``, ``spare_13_NOR2x1``, ``spare_13_AOI22x1``
   * - strip
     - 1
     - 13
     - ``spare_13_NAND2x2``, ``spare_13_NOR2x2``, ``spare_13_OAI22x1``
   * - strip
     - 2
     - 27
     - ``spare_27_NAND2x1``, ``spare_27_NOR2x1``, ``spare_27_AOI22x1``
   * - strip
     - 3
     - 27
     - ``spare_27_NAND2x2``, ``spare_27_NOR2x2``, ``spare_27_OAI22x1``

In both revisions groups 13 and 27 keep INVx1, INVx2, BUFx2, BUFx3, XOR2x1, XOR2x2 and
their TIELOx1, and have no spare flop. The other 34 groups are untouched, with every cell of
the table in "Spare cells" and the 18 spare flops of the even groups. The used gates stay
dont_touch, with every input connected.

Masks
~~~~~

The GDS of each 1.2 revision differs from its 1.1 GDS on these layers, and on no other
(``make eco2-masks``): M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. A respin
with the metal-only change remakes these thirteen masks. Every layer below M1 is the same,
as are V7, M8, V8, M9 and the pin shapes. M1 counts as changed because the new vias to the cell pins
carry M1 landing shapes; the M1 shapes of the cells themselves do not change.

Hand-off views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also builds the 1.2 views of both revisions, under ``build/handoff/base_1.2/``
and ``build/handoff/strip_1.2/``, with the same files, names and checks as the 1.0 and 1.1
views. Whether each 1.2 revision is signed off is stated in the README and in the run
records.

Release 1.4, both clock grades
------------------------------

Release 1.4 is the release 1.2 logic with the crossing registers mended, implemented anew at
two clk_core periods: 952 ps (1.05 GHz), which replaces release 1.2, and 869 ps (1.15 GHz),
for an SoC that runs the memory fabric faster. For the SoC the die, the macro places, every
pin with its edge, layer, place and order, the supply pins, the port budgets in absolute time
and the constraints of both modes are those of the 1.0 base, so either grade drops into the
same slot, and its strip revision into the strip's slot. The registers, the scan chains'
ports and the cycle behaviour at every port are those of release 1.2. At 869 ps cmd_ready
rises 15 clk_core edges after a core reset instead of 14, since the hclk part of the
configuration handshake takes nine edges of the faster clock (interface specification,
Resets).

The mend changes what the other domain sees when a reset is asserted close to a clock edge:
every register that carries the configuration, the counter snapshot, a request or an
acknowledge across takes its reset from a registered copy, one edge after the reset, so the
other side receives a whole word or none (specification, Configuration). A transfer that was
due at the edge of the assertion can still complete with the values written before it. No
port, pin, timing arc or constraint changes for it.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.05 GHz grade
     - 1.15 GHz grade
   * - clk_core period, crossing and reset-input bounds
     - 952 ps
     - 869 ps
   * - ports, pins and their layers, outline, supply pins
     - the same as the 1.0 base (no pin moved on any edge, ``make grade-slot-pins``)
     - the same
   * - cells and their places, spare cells
     - a new layout; 32 spare groups with SLVT and LVT cells in place of 1.1's 36 RVT groups
     - the same kinds of groups on the same grid
   * - threshold mix of the cells (base)
     - 9.7% SLVT, 12.8% LVT, 77.5% RVT
     - 8.5% SLVT, 20.4% LVT, 71.1% RVT
   * - power on the workload, estimate (base)
     - 224.0 mW (release 1.2: 223.9 mW)
     - 245.3 mW (release 1.3: 245.4 mW)
   * - static IR drop, estimate (base)
     - 1.671% with 2.0 mW for each 128x64 macro and 3.5 mW for the context table
     - 1.809% with 2.2 and 3.9 mW

The power and drop are estimates on the abstract SRAM views, as described under "Figures
that rest on the SRAM views", with the macro power scaled by the clock. The timing of both
grades also rests on the typical-only macro views with the 10% derate. The spare cells sit in
32 groups (``spare_00`` to ``spare_31``) of the same kinds as release 1.1's, whose small drives
are SLVT and medium drives and flops LVT; they are placed with the logic and the spare flops
are on the chains. ``make handoff`` builds the views of both revisions of both grades under
``build/handoff/base_1050/``, ``build/handoff/strip_1050/``, ``build/handoff/base_1150/`` and
``build/handoff/strip_1150/``, with the same files, names and checks as the earlier views and
each grade's constraints. Whether each revision is signed off is stated in the README and in
the run record "Release 1.4: registered resets at the crossings".

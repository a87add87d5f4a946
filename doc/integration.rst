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

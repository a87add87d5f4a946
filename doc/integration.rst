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
this block moves south by a full-width strip of about 6 um (6% of the core area that the
macros leave free). Both revisions are delivered.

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

The Makefile builds each view from the routed database of each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - netlist
     - Verilog netlist of the routed block, with scan chains stitched
   * - GDS
     - merged layout of the block, macros as abstract cells
   * - LEF
     - abstract view with the outline, pins and routing blockages
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the functional and shift modes

The views of the two revisions differ only in the outline, the north pins and the
placement inside, so the chip team can swap one for the other. Whether each revision is
signed off, and any misses that remain, are stated in the README and in the run records.

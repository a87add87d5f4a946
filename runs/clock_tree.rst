Clock tree and the SRAM clock pins
==================================

Made with the flow of commit d216e62 and the RTL of commit a491760; the flow changed between the runs recorded here, and the last run is the committed one.

The clock trees for clk_core and hclk are built from the clock muxes, which are moved to the centre
of their registers first, with the 49 SRAM clock pins taken off the network and put back after the
tree. These runs decided how the macros join the register tree. Each was judged on the placed
design with both corners loaded, before timing repair.

The first run hung each macro pin on the nearest leaf net of the register tree. One leaf then
carried six macro pins of 25 fF each, and its registers saw 414 ps of slew::

   39  182.2  217.6   64.0  317.9 ^ clkbuf_leaf_121__020107_/Y (BUFx12_ASAP7_75t_L)
               414.0  129.6  447.5 ^ g_channel[1].u_tally.entry_bytes[10]$_DFFE_PP_/CLK
                            -156.9   slack (VIOLATED)

Hold repair then took 10,824 buffers (4.0% of the area). In the second run each macro got a
buffer of its own, fed from the net above the nearest leaf. Hold fell to -69.3 ps, but the
macros were clocked about 60 ps after the registers that read them, so the read paths out of the
tally banks had 1.6 ps of setup slack, and 990 of the 1,576 hold misses were macro inputs, which
need 50 ps of hold. Feeding the buffer one level higher clocks the macros one buffer ahead of
the registers. The last change gives each clock pin its own buffer, placed halfway between its
feed and the pin, since one buffer with both pins of a macro left 72 ps of slew at the pins at the
typical corner.

=========================================  ===========  ===========  ===========  ===========
Macro clock pins                           on a leaf    own buffer   one level    a buffer a
                                                                     higher       pin (final)
=========================================  ===========  ===========  ===========  ===========
worst hold before repair (ps)              -156.9       -69.3        -79.6        -53.4
hold ends failing before repair            2,272        1,576        779          609
hold buffers after repair                  10,824       2,679        not run      1,732
setup slack of the macro read paths (ps)   -            1.6          59.8         -
macro clock pin slew, typical (ps)         -            -            71.6         42.2
=========================================  ===========  ===========  ===========  ===========

The first and last columns count the ends that hold repair found within its 5 ps margin, the
other two the ends below zero. The worst hold ends left after the third change are scan-in pins between gated and ungated
branches and the port registers of the channel completion and AXI read ports, which lie later
than the mean arrival that their input delays count from. Hold in shift mode is repaired in a
second session with the shift constraints (381 buffers on the final run), because the crossings
between the two trees and the reset inputs have no hold check in functional mode. The scan_clk
wire from its north pin to the muxes had 110 ps of slew at the slow corner until a buffer at the
pin, kept from the later repairs, drove it.

On the final layout the registers of clk_core see 186.8 to 259.2 ps of insertion at the typical
corner, a mean of 215.9 ps and 36.2 ps of skew, with at most 43.3 ps of slew at a register clock
pin and 39.0 ps at a macro clock pin. Sign-off's clock check on the layout before the last fixes
read 41.3 ps at the register clock pins and at most 13.2 ps between a port register and the mean.
Not checked: the slew at the clock pins of the clock gates reaches 74 ps at the typical corner
(98 ps at the slow one), which no limit binds today but a clock path limit of 60 ps in the SDC
would fail.

Clock-path slew limit and the macro clock branches
==================================================

Made with the flow of commit 2f509fb and the RTL of commit a491760, on the base outline.

Both modes' constraints now limit every clock path to 75 ps (``set_max_transition
-clock_path``), and ``make final_reports`` reads the slew at every pin of every tree at the
slow, typical and fast corners in both modes and fails on any pin over it. The first run with
the limit failed at 35 pins of the clk_core tree at the slow corner, all on one feed net::

   FAIL clk_core func slow: slew 96.7 ps over 75 ps at clkbuf_leaf_22__020161_/A
   FAIL clk_core func slow: slew 91.0 ps over 75 ps at g_channel[1].u_tally.g_bank[0].u_bank.u_pipe_gate.u_cell/CLK
   FAIL clk_core func slow: slew 90.4 ps over 75 ps at clkbuf_macro_26/A

Cause
-----

The tree builder limits the slew at register clock pins only (60 ps). The 49 macro clock pins are
taken off the clock before the tree is built and hung on it afterwards, each on a buffer of its
own placed halfway between the pin and the nearest net two levels above the register leaves.
The east band holds 24 of the 25 macros and lies 100 to 170 um from the nearest such nets, so
one feed net took 22 of the macro buffers, each with about 50 um of wire. The clock gates and
leaf buffers on that net saw up to 97 ps. The layout behind the second whole sign-off run had
spread its macro buffers better by chance (65.5 ps worst).

Fix
---

Three runs decided the structure. A limit of eight macro buffers for each feed left 21 pins over
the limit, now at the macro pins themselves, because a buffer halfway along a 100 um path has
50 um of wire on each side. Trunks from nets three levels above the leaves failed because only
three such nets exist, and two trunk wires of 93 and 130 um on one of them read 102 ps. The fix
now in the flow gives each band row of macros one trunk buffer at the middle of its clock pins,
fed from a net two levels above the leaves that feeds no other trunk, and each macro a buffer
beside its clock pins. The driver of each feed takes the root's BUFx16f for the extra trunk wire
(with a BUFx12, one feed read 75.4 ps). The macros then take as many buffers as the registers.

Hold repair now keeps 6 ps in hand instead of 5, to cover the offset between the router's
extraction and sign-off's (see the review table, row RL-2).

Results
-------

Flow reports of the final layout (``make final_reports``), slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of the second whole sign-off run
     - First run with the limit
     - Final (commit 2f509fb)
   * - clock tree pins over 75 ps, every corner and mode
     - no limit set (65.5 ps worst)
     - 35
     - 0 (67.7 ps worst)
   * - clk_core skew at the registers
     - 36.2 ps
     - 43.3 ps
     - 35.3 ps
   * - macro clock insertion against register mean
     - 237.5 to 269.8 against 291.6 ps
     - 242.9 to 279.2 against 297.4 ps
     - 256.3 to 297.1 against 289.8 ps
   * - functional setup slack
     - +27.9 ps
     - +5.9 ps
     - +25.9 ps
   * - functional hold slack, fast corner
     - +1.8 ps
     - +8.9 ps
     - +9.0 ps
   * - hold buffers
     - 3,365
     - 10,431
     - 6,900
   * - utilization of the free core
     - 61.7%
     - 63.8%
     - 62.7%

The macros are now clocked with the registers rather than about one buffer ahead of them, and
the hold buffers doubled, most of them on paths into the macros' 50 ps hold time and on the
port paths. The utilization stays within the routed base range of 61 to 63%. The read paths
out of the macros kept 48.7 ps of setup slack in the run with the macros still ahead, and the
worst path of the final layout does not start at a macro.

Release 1.4: registered resets at the crossings
===============================================

Release 1.4 is the release 1.2 logic with the crossing registers mended, laid out anew at
both speed grades (952 ps and 869 ps) on the die and pins of the 1.0 base. The figures below
come from the layouts that make builds from commit 1bb1c24 and later (the RTL, flow and
settings of the layouts did not change after it), unless a row names another run.

The fault
---------

In ``sgs_cdc`` the load enable of the unreset configuration source (``cfg_load``), the
configuration and snapshot requests, the two acknowledges, ``cfg_valid`` and the enable of the
held counter copy were decided combinationally from ``hclk_rst`` or ``rst``. Both assert
without a clock edge, and the assertion arc is untimed. A reset asserted inside the setup
window of a load edge can reach some of these flops before the edge and the rest after it,
so the other domain can be handed a granule and fold word that was never written, with a
request pulse, or a torn 128-bit counter snapshot with an acknowledge pulse. Zero-delay
simulation cannot show this, and the locked bench passes on the faulty logic.

The test
--------

``scripts/crossing_resets.py`` (``make crossing-checks-synth``, ``make crossing-checks``)
reads a synthesized or final netlist with the kit's Liberty files, finds each register's clock
domain through buffers, clock gates and the clock mux, and takes every register whose output
reaches a data or enable input in the other domain as a crossing source. The combinational
cone of a source's D input may hold no asynchronous net: a reset port, or the output of a
flop with an asynchronous clear or preset. A reset synchronizer stage that crosses may land
only on synchronizer first stages.

.. list-table:: Crossing check (run ``r14_crossing_check``, commit 6522f7a)
   :header-rows: 1

   * - Netlist
     - Crossing registers
     - Offenders
   * - 1.0 synthesized netlist (its ``sgs_cdc`` is that of 1.2)
     - 149
     - 147: ``cfg_source`` 14, ``cfg_req``, ``cfg_ack``, ``cfg_valid``, ``snap_req``,
       ``snap_ack`` 1 each, the four snapshot copies 4 x 32
   * - 1.4 synthesized netlist, 952 ps and 869 ps
     - 149
     - 0
   * - 1.4 final netlists, both revisions of both grades
     - 149
     - 0

Each offender names ``u_ahb_reset.chain[2]`` or ``u_core_reset.chain[2]`` in its cone. A copy of
the 1.4 final netlist at 952 ps in which every load of the registered copy was moved back to
the raw reset net failed with 131 offenders. ``make crossing-resets-bad`` requires the failure
on the 1.0 netlist and the messages of six small netlists in ``tests/cases/crossing_resets``.

The mend
--------

A first version registered each reset inside ``sgs_cdc``. It released the crossing registers
one hclk edge after the reset, so the request after the release of hresetn came at the fifth
hclk edge instead of the fourth, and the locked bench failed all twelve runs at 952 ps at its
start, where both resets are released:

::

  workload      FAIL    0.5 s  ERROR 37 [start]: cmd_ready still low 14 cycles after the reset
  ...
  0 passed, 12 failed

The version of record (``eco/rtl_1_4.patch``) takes the registered copy in ``sgs_reset_sync``
from the stage before the last, so it asserts at the first edge after the reset and is
released at the same edge as the reset. ``cfg_load``, ``cfg_req`` and ``snap_req`` take the hclk
copy, and ``cfg_ack``, ``cfg_valid`` with the captured word, ``snap_ack`` and the snapshot enable
take the core copy. No release count changes: the locked bench with the 1.2 arguments passes
12 of 12 runs at 952 ps with the 1.2 figures.

Layouts
-------

Both grades are the same flow and settings (``grade.mk``), differing in the clock constraints
(``constraints/func.sdc``, ``constraints/func_1150.sdc``). The flow figures are the own reports
of the final databases.

.. list-table:: Flow and own checks (runs ``r14_1050_flow_*`` and ``r14_1150_flow_*``, layouts of commit 1bb1c24)
   :header-rows: 1

   * - Figure
     - 952 ps base
     - 952 ps strip
     - 869 ps base
     - 869 ps strip
   * - synthesized cells
     - 97,505
     -
     - 96,166
     -
   * - setup slack, slow corner, func
     - +19.9 ps
     - +19.7 ps
     - +32.6 ps
     - +15.3 ps
   * - hold slack, fast corner
     - +5.8 ps
     - +5.4 ps
     - +7.1 ps
     - +7.7 ps
   * - overflow, router markers, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - utilization, floorplan check
     - 62.25%
     - 66.32%
     - 62.21%
     - 66.30%
   * - SLVT share of cells
     - 9.7%
     - 9.6%
     - 8.5%
     - 8.5%
   * - worst clock-path slew, every corner and mode
     - 59.2 ps
     - 60.1 ps
     - 63.6 ps
     - 63.1 ps
   * - scan shift, 16 chains, 18,506 flops
     - passes
     - passes
     - passes
     - passes
   * - final netlist equal to the 1.4 RTL
     - proved
     - proved
     - proved
     - proved
   * - pins
     - none moved against the 1.0 base
     - 0 west, south, east moved; north in order
     - none moved against the 1.0 base
     - 0 west, south, east moved; north in order

The worst path of each class on the routed bases (``make grade-classes``) is an input port
at both grades (ch1_sub_ready, +19.9 ps at 952 ps; ch0_sub_ready, +32.6 ps at 869 ps), and
the core reset to the ports has +101.9 ps and +55.8 ps.

The hand-off arc check of the 869 ps base first failed on one arc at the slow corner:

::

  FAIL slow clk_core->cmd_ready early rise: model 542.3 ps, flat 557.0 ps, difference -14.7 ps

The flat figure was the path of worst slack, from ``u_core_reset.chain[2]`` through the port
reset branch, whose required time the reset-to-port bound moves. The earliest rise is the path
from ``u_intake.ready_q``, 542.6 ps, which the model gives. The arc script now reports the 20
worst paths through each port and compares the model with their extreme arrival.

Sign-off
--------

The recording run of the 1.05 GHz base (``--record``, on the layout of commit 1bb1c24) ended
in SIGNOFF PASS with 29 checks. ``make signoff SIGNOFF_FLAGS=--record`` was then run as one
command on a clean clone of commit 9e56f85 with an empty build folder and an empty ``HOME``.
It rebuilt the 1.0 base, whose final DEF, netlist and GDS equal their released hashes, and
every release 1.4 layout, byte for byte those of the main build, ran the crossing check on all
six netlists and its bad cases, every own check of both grades, and the four sign-off runs one
after the other.

.. list-table:: Sign-off runs of the clean make signoff (runs ``r14_clean_*``, commit 9e56f85; the 869 ps strip's figures from ``r14_quick_slack``)
   :header-rows: 1

   * - Figure
     - 952 ps base
     - 952 ps strip
     - 869 ps base
     - 869 ps strip
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 25 checks; bench, coverage, mutants, gatesim open
     - stopped after its first checks
   * - setup, hold slack
     - +19.6 ps, +6.0 ps
     - +20.3 ps, +4.4 ps
     - +35.1 ps, +7.0 ps
     - +16.1 ps, +7.5 ps (``--only`` run)
   * - static IR drop, VDD
     - 1.671%
     - 1.671%
     - 1.809%
     - not run
   * - power on the workload
     - 224.0 mW
     - 224.0 mW
     - 245.3 mW
     - not run
   * - utilization goal
     - 61.53%
     - 65.56%
     - 61.49%
     - not run
   * - frozen items
     - ports, pins, pin order, outline against the 1.0 base: 4 of 4
     - logic, ports, pin order against the 952 ps base: 0 changes
     - ports, pins, pin order, outline against the 1.0 base: 4 of 4
     - logic, ports, pin order against the 869 ps base: 0 changes (``--only`` run)

The 1.15 GHz base ended open only on the bench's reset_core run and the three checks that need
it (the listed rows of the locked 14-cycle bound, which 869 ps turns into 15 cycles); every
layout, timing, power and drop check passed. The whole run of the 1.15 GHz strip, the last
step, was stopped after its first checks for the session's time, so that strip has a run of
the command with ``--only frozen,slack,electrical`` (run ``r14_quick_slack``) and no whole run;
it stays listed in ``signoff/pending``. The run log ended:

::

  SIGNOFF PASS murdochite_sgs_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS murdochite_sgs_strip_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN murdochite_sgs_1150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
  make[1]: *** [ci.mk:203: signoff-1150] Terminated

The check lines of the 1.05 GHz base's run in the clean ``make signoff``:

::

  signoff 1.6d: murdochite_sgs_1050 (block, asap7); logs in build/signoff/murdochite_sgs_1050
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 82 s
  PASS  placement    4 of 4 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 120 s
  PASS  structure    7 of 7 items passed, 149 s
  PASS  grid         7 of 7 items passed, 162 s
  PASS  design       14 of 14 items passed, 184 s
  PASS  frozen       4 of 4 items passed, 338 s
  PASS  equiv        6 of 6 items passed, 500 s
  PASS  lvs          7 of 7 items passed, 500 s
  PASS  bench        17 of 17 items passed, 510 s
  PASS  macros       11 of 11 items passed, 1121 s
  PASS  parasitics   3 of 3 items passed, 1152 s
  PASS  electrical   13 of 13 items passed, 1153 s
  PASS  slack        45 of 45 items passed, 1158 s
  PASS  corners      11 of 11 items passed, 1158 s
  PASS  crossings    16 of 16 items passed, 1183 s
  PASS  rtl          7 of 7 items passed, 1204 s
  PASS  power        4 of 4 items passed, 1592 s
  PASS  routing      6 of 6 items passed, 1827 s
  PASS  ir           2 of 2 items passed, 2086 s
  PASS  gatesim      24 of 24 items passed, 2930 s
  PASS  exceptions   3 of 3 items passed, 3328 s
  PASS  clocks       13 of 13 items passed, 3329 s
  PASS  constrained  19 of 19 items passed, 3329 s
  PASS  sdc          24 of 24 items passed, 3330 s
  PASS  drc          3 of 3 items passed, 3336 s
  PASS  mutants      2 of 2 items passed, 3548 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS murdochite_sgs_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The check lines of the 1.05 GHz strip's run in the same ``make signoff``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 78 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  structure    7 of 7 items passed, 134 s
  PASS  grid         7 of 7 items passed, 135 s
  PASS  bench        17 of 17 items passed, 139 s
  PASS  design       14 of 14 items passed, 166 s
  PASS  frozen       3 of 3 items passed, 453 s
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  crossings    16 of 16 items passed, 578 s
  PASS  lvs          7 of 7 items passed, 644 s
  PASS  parasitics   3 of 3 items passed, 1338 s
  PASS  electrical   13 of 13 items passed, 1339 s
  PASS  slack        45 of 45 items passed, 1345 s
  PASS  corners      11 of 11 items passed, 1347 s
  PASS  macros       11 of 11 items passed, 1462 s
  PASS  rtl          7 of 7 items passed, 1556 s
  PASS  routing      6 of 6 items passed, 1949 s
  PASS  power        4 of 4 items passed, 1955 s
  PASS  ir           2 of 2 items passed, 2684 s
  PASS  gatesim      24 of 24 items passed, 2858 s
  PASS  drc          3 of 3 items passed, 3068 s
  PASS  mutants      2 of 2 items passed, 3360 s
  PASS  exceptions   3 of 3 items passed, 3374 s
  PASS  clocks       13 of 13 items passed, 3375 s
  PASS  constrained  19 of 19 items passed, 3375 s
  PASS  sdc          24 of 24 items passed, 3377 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS murdochite_sgs_strip_1050: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The check lines of the 1.15 GHz base's run in the same ``make signoff``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 89 s
  OPEN  coverage     1 of 2 items passed, 113 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  structure    7 of 7 items passed, 154 s
  PASS  design       14 of 14 items passed, 168 s
  PASS  grid         7 of 7 items passed, 194 s
  PASS  frozen       4 of 4 items passed, 433 s
  PASS  lvs          7 of 7 items passed, 595 s
  PASS  equiv        6 of 6 items passed, 640 s
  PASS  parasitics   3 of 3 items passed, 1178 s
  PASS  electrical   13 of 13 items passed, 1178 s
  PASS  slack        45 of 45 items passed, 1185 s
  PASS  corners      11 of 11 items passed, 1198 s
  PASS  crossings    16 of 16 items passed, 1199 s
  PASS  macros       11 of 11 items passed, 1406 s
  PASS  power        4 of 4 items passed, 1926 s
  PASS  routing      6 of 6 items passed, 2008 s
  OPEN  bench        16 of 17 items passed, 2009 s
  PASS  rtl          7 of 7 items passed, 2051 s
  PASS  ir           2 of 2 items passed, 2253 s
  OPEN  mutants      0 of 1 items passed, 2517 s
  OPEN  gatesim      22 of 24 items passed, 3057 s
  PASS  drc          3 of 3 items passed, 3567 s
  PASS  exceptions   3 of 3 items passed, 4277 s
  PASS  clocks       13 of 13 items passed, 4278 s
  PASS  constrained  19 of 19 items passed, 4278 s
  PASS  sdc          24 of 24 items passed, 4278 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN murdochite_sgs_1150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

The crossing check is structural: it reads no logic values, so it would also flag a cone that
reaches a reset only through gates that are constant in function, and it does not judge
synchronizer depth or whether the handshake holds the data stable. The registered copy
samples an asynchronously cleared stage, so it can go metastable when a reset asserts close
to an edge; each load then still sees one value, but its resolution time is not analysed. No
netlist simulation with delays was run. A probe copy of the bench (not committed) printed the
first counter load 17 to 20 ns after each release of hresetn in the reset_ahb run (run
``r14_probe_counters``), within the 20 ns that the interface specification derives.

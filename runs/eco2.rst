Release 1.2: the 1 KB element rate in metal alone
=================================================

Release 1.2 makes a list of 1 KB elements at a 256 B granule sustain 4,000 subrequests per
1,000 cycles (list latency 16 cycles, fold mask 0, every channel ready), where releases 1.0
and 1.1 give 3,555. The change is made on the final 1.1 database of each revision by
reconnecting spare cells of release 1.1, with no cell added, removed, moved or resized. The
figures below come from the runs of commit 401f8cd unless a row says otherwise.

Reason
------

The 1.2 bench (``eco/bench_1_2.patch``) states every rate of the specification as a floor
that fails its run, and reads a 1 KB list of 1,536 elements, of which 1,152 are measured.
On the 1.1 logic (``make eco2-reason``) the single_list run alone fails::

   single_list   FAIL    0.3 s  ERROR 9149 [256 1k 16 0]: 3555 subrequests per 1000 cycles, expected at least 4000
   11 passed, 1 failed

A hand-made fault that takes the younger list reader for the current one
(``eco/fault_reader_swap.patch``, applied after the 1.2 RTL patch) passes all twelve runs of
the 1.1 bench, with the workload at 2,168. The 1.2 bench stops it on the workload floor
alone (``make eco2-fault``)::

   workload      FAIL    0.6 s  ERROR 9824 [workload]: 2168 subrequests per 1000 cycles, expected at least 2400
   11 passed, 1 failed

The change
----------

A slot whose eight entries have been read stays in the classifier's match for one more
cycle in 1.1, in which no entry is offered. The first form of the change took such a slot
out of the match: ``!open_q[s] && read_q[s] == fill_q[s]`` masked into the busy term of each
slot's match gate. Neither 1.1 netlist has a net for that term, but each has two nets whose
OR is its complement (``open_q | bit 1 differs`` and ``bit 0, 2 or 3 differs``), so one spare
AOI22 or OAI22 a slot would have built it. Trial routes on scratch copies of the base gave
-247.6, -265.8 and -269.6 ps of setup through the changed paths for three spare choices. The
two nets come from slow regular-threshold compare logic of the busy register, which arrives
about 690 ps after the clock edge, against about 460 ps that the match path to the head
register allows. These trials were made with an earlier form of the patch script, which is
not kept.

The change of record frees the slot one cycle earlier instead: ``busy_q[s]`` falls in the
cycle in which the slot's eighth entry is loaded into the head register,
``load && oldest_slot == s && &read_q[s][2:0]``. The last entry of a slot is written only by
the final beat of a burst, which also closes the slot, so a slot is always closed and full
when its last entry is read. A watch beside the bench checks this on every such load
(``make eco2-last-entry``: 192, 328, 832, 40, 254 and 45 loads in the workload, single_list,
aligned, random, latency and link_guard runs, none failing; the same watch inverted reports
all 832 loads of the aligned run). A slot of a short or cancelled burst still leaves one
cycle after its last read, as in 1.1.

The patch
---------

The patch point files of both 1.1 netlists (``make eco2-patch-point``, from RTL runs of the
1.1 logic) give one or more nets for the buffer's ``load``, each slot's select
(``oldest_slot == s``) and the complement of its last entry (``&read_q[s][2:0]``), and for
``rst``. The release term and the read enable ``load && oldest_slot == s`` have no net in
either netlist. Each slot's register ``busy_q[s]`` takes its data from a gate with ``!rst``
on one input, and that input moves to three spare gates::

   nand     NAND2 (load, select)
   nor      NOR2 (nand, !last)
   release  AOI22 or OAI22 (rst, nor), giving !rst & !(load & select & last)

That is twelve gates for the four slots, six from each of two groups. Of the candidate nets
for a signal, the patch takes the one with a pin nearest the spare, and for ``rst`` the one
nearest the register, since a far branch of the core reset tree also times the ports. The
first trials took a far reset branch and moved the worst path of the base, a reset path to
``ch5_cpl_ready``, from +27.0 to -1.7 ps.

Spare choice
------------

Each candidate of ``eco/spare_trials_1_2.tsv`` was routed and extracted on a scratch copy of
the 1.1 database, and its changed paths timed at the slow and fast corners with the
sign-off derates and the clock uncertainty of the constraints (``make eco2-trial``). The
table gives the worst setup at the slow corner and hold at the fast corner through every
changed net, the worst of the whole design, and the routed length of the new nets.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Groups
     - Base setup / hold (ps)
     - Base new wire (um)
     - Strip setup / hold (ps)
     - Strip new wire (um)
   * - c1
     - 7, 27
     - +4.6 / +79.9
     - 105.7
     - -3.4 / +80.3
     - 112.9
   * - c2
     - 7, 27
     - +28.4 / +82.8
     - 101.8
     - +21.4 / +83.2
     - 109.2
   * - c3
     - 27, 30
     - -18.9 / +82.7
     - 129.5
     - -19.1 / +83.3
     - 129.9
   * - c4
     - 13, 27
     - +46.1 / +88.0
     - 147.8
     - +55.2 / +87.5
     - 140.0
   * - c5
     - 13, 27
     - +45.7 / +88.0
     - 147.4
     - +62.7 / +88.0
     - 139.6
   * - c6
     - 13, 27
     - +52.3 / +88.0
     - 148.0
     - +55.2 / +88.0
     - 139.8

The choice of record (``eco/spares_1_2.tsv``) is c6 on the base and c5 on the strip, the
best of each revision; ``scripts/spare_trial.py`` fails if the file names another, and was
seen to fail on a file that names c4 for the base. Group 27 lies about 12 um from the logic
of the slot match and group 13 about 30 um, yet the pairs with group 13 leave the most slack.
Why group 7, about 16 um away, leaves less was not traced.

The ECO
-------

``make eco2-base eco2-strip`` runs ``flow/eco2.tcl`` on each 1.1 ``final.odb``: the patch, an
incremental global route of the changed nets on M2 to M7 and a detailed route, then a check
that every cell of 1.1 has its master, place, orientation and status. Nothing is repaired.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Strip
   * - spare gates used
     - 12 (groups 13 and 27)
     - 12 (groups 13 and 27)
   * - nets changed, rerouted, rerouted without a change, clock nets rerouted
     - 25, 25, 0, 0
     - 25, 26, 1 (``_090322_``), 0
   * - worst setup through a changed net, slow corner
     - +52.3 ps
     - +62.7 ps
   * - worst setup and hold of the design, 1.1 and 1.2 (ECO session)
     - +27.0 / +9.0 and +27.1 / +9.0 ps
     - +24.5 / +9.0 and +24.5 / +9.0 ps
   * - router markers, overflow, unrouted nets
     - 0, 0, 0
     - 0, 0, 0

Own checks
----------

Run on both revisions of commit 401f8cd by ``make eco2-checks``, the equivalence targets and
``make handoff-1.2``, and the mask comparison again with the script of commit 41f34d8:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Strip
   * - timing reports, worst setup and hold of every mode and corner
     - +26.7 ps (func, slow), +9.0 ps (fast)
     - +24.5 ps (func, slow), +9.0 ps (fast)
   * - route check (overflow, router markers, unrouted nets, negative slack)
     - passed
     - passed
   * - clock-path slew, every corner and mode, limit 75 ps
     - 67.7 ps
     - 67.9 ps
   * - floorplan and scan targets
     - 7 of 7
     - 7 of 7, "strip of 7.020 um, 26 rows, applied"
   * - scan shift through every chain, spare flops included
     - SCAN SHIFT PASS, 18,506 flops
     - SCAN SHIFT PASS, 18,506 flops
   * - layers that differ from the 1.1 GDS
     - M1 to M7 and V1 to V6; none below M1
     - M1 to M7 and V1 to V6; none below M1
   * - final netlist against the 1.2 RTL
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - hand-off views (LEF, Liberty of each corner, SPEF, SDC, GDS and their checks)
     - written, checks passed
     - written, checks passed

The pin comparison of the two 1.2 revisions passes: the north edge moved south by 7.020 um
with its 152 pins in order on their layers, and no west or east pin moved. The four-state
reset check of the 1.2 RTL passes (``make eco2-xprop-reset``). The mask comparison was seen
to fail on the 1.1 base and strip streams, whose front-end layers differ
(``make eco2-masks-bad``). The rebuilt 1.0 and 1.1 final DEFs and netlists match
``signoff/release_hashes.sha256`` (``make check-release-hashes``), and the check fails on a
list with one hash changed.

The 1.1 netlist against the 1.2 RTL
-----------------------------------

The 1.1 final netlist of the base must end not equal to the 1.2 RTL
(``make equivalence-eco2-bad``, which passes only on exit 1). The checker ends undecided
instead. The first setting is the make target; the others were tried by hand on copies of
its job folder, and are not kept:

.. list-table::
   :header-rows: 1

   * - Setting
     - Verdict
   * - registers free (mode replace), hints of the 1.2 synthesis, as for the other jobs
     - INCONCLUSIVE (exit 2): no relation between the registers was found
   * - the same with the hints of the 1.1 synthesis
     - INCONCLUSIVE (exit 2), the same diagnosis
   * - registers paired one to one (mode strict)
     - INCONCLUSIVE (exit 2): registers without partner
   * - mode replace from the reset (core_rst_n and hresetn low for four ticks)
     - INCONCLUSIVE (exit 2): the wall budget of 1,800 s ran out

The 1.2 base netlist with only slot 0's moved pin put back on ``!rst`` also ends undecided
(exit 2) in the first setting. The difference lies in one register's next state, and it
reaches a port only after a list burst has been written and read, which the checker does not
find. The check stays as it is, failing: ``make signoff`` runs it as a listed miss.

The difference is shown by simulation instead (``make eco2-unequal``, ``scripts/lockstep.py``,
commit 0bf4fe2). The bench's ``single_list`` run (seed 1, the 1.2 cases, 0.952 ns) drives the
1.2 RTL, and the 1.2 and the 1.1 base final netlists run beside it in the four-state
simulator, from an unknown start, on the same inputs, with the kit's cell models. Every
output but ``scan_out`` is compared at the falling edge of its clock once both resets have
been released for 16 cycles: valid, ready and response outputs in every sample, data outputs
where the RTL's valid is high. The bench passed on the RTL, as it must.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Samples compared (clk_core, hclk)
     - Differences
     - First difference
   * - 1.2 base final netlist (must show none)
     - 9,301 and 3,542
     - 0
     -
   * - 1.1 base final netlist (must show one)
     - 9,301 and 3,542
     - 12,965
     - core sample 218: ``m_axi_arvalid`` 1 in the RTL, 0 in the netlist; the RTL reads the
       list at 0x1200 in that cycle, the netlist one cycle later

The first difference lies in the first case of the run (256 B elements, 4 KB pages, list
latency 128): with the slot freed as its last entry is read, the 1.2 logic issues the next
list read a cycle earlier. One input sequence from reset thus gives other outputs on the 1.1
netlist than on the 1.2 RTL, so the two are not equal. This is a simulation, not a proof of
the whole state space; the 1.2 netlist's clean comparison over the same run shows that the
comparison itself does not report differences where the logic is equal. The judgement was
seen to fail on both wrong expectations, the 1.2 netlist taken as one that differs and the
1.1 netlist as one that is equal (``make eco2-unequal-bad``). The whole run takes about 15
seconds.

The lockstep comparison in the open simulator
---------------------------------------------

The same comparison built with the open simulator that runs the bench showed the 1.2
netlist differing from the 1.2 RTL, where the four-state simulator shows no difference. The
cause lies in the zero-delay register models of the comparison together with that
simulator's scheduling. It lies neither in the netlist nor in the bench's inputs, which change
at falling edges or a fraction of a period after a rising edge (commands, the AHB master, the
list memory, the resets), never in the time step of a rising edge.

The kit's registers are user-defined primitives with no delay from clock to output, and the
netlist's clock tree of buffers, clock muxes and clock gates has no delay either. Every
register of a clock therefore loads in one time step, and it must take the state that the
registers feeding it held before that step. The four-state simulator keeps this order. The
open simulator turns each register primitive into a block triggered by its clock that writes
the register's state at once rather than as a nonblocking update, and runs these blocks in
an order that it fixes when it builds the model. Most readers come before the registers
that they read, but not all, and a register that runs after one that it reads takes the
value loaded at the same edge, as in a hold violation.

The first such register was found in a trace of the build with the 1.2 netlist alone, by
checking at every rising edge of 0 to 1,300 ns that each register took the D that it had
before the edge. Apart from the reset synchronizers, whose asynchronous reset the check
does not model, and two registers without reset in the first two cycles of the core reset,
one register did not, at clk_core cycle 256::

   244188 g_lane[2].u_lane.elem_done_cmd[2]$_DFF_P_ clocked Q 0 -> 1 D before 0 D at 1
     changed at 244188 g_lane[2].u_lane.present_cmd[2]$_DFFE_PP_ -> 1

Both registers sit on one leaf of lane 2's gated clock (``clknet_leaf_2__020167_``), and
the RTL has ``elem_done_cmd <= present_cmd``, so the lane's finished-element command number
changed a cycle early. It is the only register found, so the first output difference of
that build stems from it: at core sample 1,370 ``ret_valid`` is 1 in the netlist and 0 in
the RTL, and the retire word at sample 1,460 is missing. Where such a race falls depends on the order that the
simulator chose, which changes with whatever is built beside the netlist: the build with
both netlists showed its first difference at the first CFG_STATUS read (hclk sample 2,
``ahb_hrdata`` 1 in the netlist) and also lost the retire word at sample 1,460, while the
build with the 1.2 netlist alone showed no CFG_STATUS difference. A fault of the netlist
would not depend on this. A model of two SDFHx1 registers in series, the first behind an
ICGx3 and the second on the ungated clock, shows the same: the second register loaded the
first one's new value at every edge, and with one more process in the model it no longer did.

``scripts/lockstep.py`` now writes copies of the kit's register cell models with every
register and latch output delayed by 1 ps (23 outputs, clock gate outputs unchanged) and
uses them for both netlists, in either simulator. No register output then changes in the
time step of the edge that samples it, so the order of evaluation no longer matters. The
delay is below the least nonzero spacing of clk_core and hclk rising edges at 0.952 ns
(4 ps), so every crossing between the two clocks is sampled as in the RTL. A delay of 20 ps
would not be: at 0.952 ns, 15 hclk edges each fall 4, 8, 12 and 16 ps after a clk_core
edge in this run. At 0.954 ns the two clocks' edges come within 1 ps, so the comparison is not
meant for that period.

.. list-table::
   :header-rows: 1

   * - Simulator and build, clk_core period
     - Register models
     - 1.2 netlist differences
     - 1.1 netlist differences
   * - open, both netlists, 0.952 ns
     - kit, no delay
     - 14,204
     - 20,766
   * - open, 1.2 netlist alone, 0.952 ns
     - kit, no delay
     - 19,925
     - not built
   * - open, 1.2 netlist alone, 0.952 ns
     - delayed 1 ps
     - 0
     - not built
   * - open, 1.2 netlist alone, 1.0 ns
     - delayed 1 ps
     - 0
     - not built
   * - four-state, both netlists, 0.952 ns (``make eco2-unequal``)
     - kit, no delay
     - 0
     - 12,965
   * - four-state, both netlists, 0.952 ns (``make eco2-unequal``)
     - delayed 1 ps
     - 0
     - 12,965
   * - four-state, both netlists, 1.0 ns
     - delayed 1 ps
     - 0
     - 12,965

Every run compared 9,301 clk_core and 3,542 hclk samples at 0.952 ns (9,341 and 3,737 at
1.0 ns), and the bench passed in each. The four-state runs with the delay give the figures
of the record above unchanged, with the 1.1 netlist's first difference again at core sample
218 (226 at 1.0 ns), and ``make eco2-unequal-bad`` still fails on both wrong expectations.
The make target takes about 30 seconds.

The open simulator's builds were made by hand from the file list that
``scripts/lockstep.py`` writes, with the options of ``tb/bench.mk`` and the compiler at -O0,
four jobs. The 1.2 netlist alone took about 11 minutes to translate and 9 to compile, with
7.1 GB at most, and its run 28 minutes at 0.952 ns, against 13 minutes for the traced build
without the delay. A build of both netlists with a trace was stopped by the kernel for want
of memory after 42 minutes at 10 GB, while the sign-off runs used most of the machine, so
the open simulator was not run on both netlists with the delay, and it has no make target.
The make target stays with the four-state simulator.

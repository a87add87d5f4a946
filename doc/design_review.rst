Murdochite-SGS design review
============================

The plan was reviewed twice against the requirements by reviewers who had no part in it
(rows DR and SR). Rows LF are faults of the reviewed plan that were found later, in
simulation and in timing. Rows RL come from a reading of the landed layout scripts,
constraints and run records, and each ends with its resolution. Rows ER are the review of the
release 1.1 plan (the read-ahead change as an ECO with spare cells), and rows RR come from a
reading of release 1.0 before it. Rows MR are the review of the release 1.2 plan (the 1 KB
element rate as a change in metal alone), and rows RS come from a reading of release 1.1.
Rows GR are the review of the release 1.3 plan (a 1.15 GHz grade of the 1.2 logic), and rows
RG come from a reading of release 1.2 and from the grade's own runs. Each row gives a case
that failed, its severity, the fix now in
the specification, and the testbench run (``+test=NAME``) with the cases that cover it, or
the flow run. A case is named by its label, which the testbench prints as a ``CASE`` line
when the case starts. The protocol models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The context table has no write mask, so writing the order link into the previous
       tail's word overwrote its tag, length and status. A requester's second command
       arriving in the cycle its only command retired was read out before the link was
       written, and never retired.
     - serious
     - Head and tail in flops, changed in one place. Link updates are read-modify-write,
       a pending-link register gives a retire of the tail its successor, and a slot is
       picked only after its own context write. At most 4 port cycles a command and one
       command every 4 cycles.
     - retire_order, cases DR-1 -4 to DR-1 +8 (second command swept from 4 cycles before
       to 8 after the first's last completion, two other requesters retiring),
       sgs_pipeline model
   * - DR-2
     - The head advanced only when the context word returned two cycles after the pick, so
       the same head slot was picked and freed three times.
     - serious
     - A requester is not picked again until its previous retire has advanced its head.
     - retire_order, cases DR-2 and DR-2 reverse (three commands of one requester done
       together and in reverse order), sgs_pipeline model
   * - DR-3
     - A lane ran dry at every element boundary, giving 4 x 16/17 = 3.76 subrequests a
       cycle with 4 KB elements at a 256 B granule.
     - serious
     - Each lane holds a next element, filled while the current one is cut, and
       precomputes its first piece.
     - aligned, case DR-3 (4,000 subrequests per 1,000 cycles)
   * - DR-4
     - Reserving space in a 16-element buffer allowed two bursts in flight, 2.4
       subrequests a cycle at a 100-cycle list latency.
     - serious
     - A 32-element buffer with up to four bursts outstanding. The specification states
       the list latency and command size for the full rate. The claim that this hides
       128 cycles was wrong (LF-1).
     - workload, case workload (2,448 subrequests per 1,000 cycles)
   * - DR-5
     - An over-completion or a completion for a free slot left issued and completed
       unequal for good, so the slot never became done and its requester hung.
     - serious
     - A channel is open while issued exceeds completed, a completion adds at most the
       difference and sets OVER, allocation clears count and issue-done, and completions
       for free slots are dropped and counted.
     - errors, cases DR-5 duplicate, DR-5 overlong and DR-5 stale, sgs_protocol model
       (faulty completion)
   * - DR-6
     - Flops behind a closed clock gate missed the synchronous reset, so a full output
       buffer kept its valid bit and sent a stale subrequest after reset.
     - serious
     - Every clock gate is enabled while its domain is in reset.
     - reset_core, case DR-6 (full queues and output buffers at the reset), reset_min
       (random start state), four-state reset simulation
   * - DR-7
     - A core reset alone let old R beats land on the first list read after reset and old
       completions on a reused slot. Forcing every ready low broke the AHB-Lite rule that
       hreadyout is high in reset.
     - serious
     - core_rst_n overlaps the resets of its port peers and hresetn that of the AHB-Lite
       master. Stray R beats and completions are dropped and counted. hreadyout is high
       during hresetn and transfers are ignored.
     - reset_core, cases core mid and DR-7 reads, reset_ahb, cases ahb mid and ahb
       ignored 0 to 7, errors, case DR-7 stray
   * - DR-8
     - hresetn during a granule capture could deliver a code nobody wrote, and a core
       reset alone restored the default granule while the register still read 2 KB.
     - serious
     - The core ignores requests while the hclk domain is in reset. After either reset the
       whole configuration is sent again and cmd_ready stays low until the core holds it.
     - reset_core, case DR-8 core (first command after the reset cut at 2 KB), reset_ahb,
       cases DR-8 ahb 0 to 31, reset_min
   * - DR-9
     - A granule change from 4 KB to 256 B while a command was cut sent one command's data
       under two address mappings.
     - serious
     - Granule and fold are latched per command at intake.
     - random (both seeds), cases DR-9 0 onward (granule and fold changed every 8
       commands during traffic)
   * - DR-10
     - Eight channel slices stacked on a 159 um east edge got 19 um each, but a 128x64
       macro is 33.6 um tall.
     - serious
     - A grid of four rows and six columns at a 36.72 um pitch (the track grid of the
       macros' M4 pins), row r holding channels 2r and 2r+1 level with their pins, and
       three rows of eight below 157 um.
     - floorplan check (macros legal and below the strip, channel pins inside their row)
   * - DR-11
     - An outline sized from the synthesized netlist lands near 67% once scan flops, taps
       and buffers are in.
     - serious
     - The outline is sized from the placed, scan-inserted design of the first full pass at
       62% and fixed at RTL freeze.
     - utilization measured on the routed base and strip databases
   * - DR-12
     - Credits counted as free entries less grants not yet dequeued used 64 of the 128
       entries.
     - minor
     - Credits are 128 less the grants not yet dequeued, allowing for the cycle's grant
       and dequeue.
     - aligned, cases DR-12 0 to DR-12 7 (sub_ready held low, exactly 128 grants)
   * - DR-13
     - A two-entry output buffer refilled from registered state gave two subrequests every
       three cycles with ready held high.
     - minor
     - Three-entry output buffer, with ready also reaching the read request.
     - aligned, cases DR-13 0 to DR-13 7 (full queue, then ready high, one transfer a
       cycle)
   * - DR-14
     - One hclk chain cannot match 15 balanced core chains, since the register block holds
       a few hundred flops.
     - minor
     - The core chains are balanced, and the hclk chain is stated as shorter.
     - scan shift simulation through every chain, floorplan check of the chains
   * - SR-1
     - Retire reads overtook status writes to the context table, so a failed command could
       retire with good status.
     - serious
     - Status bits per slot in flops beside the open-channel counts, set no later than the
       count update or issue-done, cleared at allocation and merged into the retire word.
       No status writes to the table, so a command costs 4 port cycles.
     - errors, case failed (commands with a failed completion, a reserved element, a read
       error and a list in unwritten memory retire with their error, the good ones after
       them without), sgs_pipeline model
   * - SR-2
     - An AHB write in the first cycle after hresetn rose was acknowledged and lost.
     - serious
     - The address-phase register is reset directly from hresetn, and hreadyout is low in
       the data phase until the register block leaves reset.
     - reset_ahb, cases ahb mid (write in the first cycle after the release) and ahb
       stalled (hresetn again during that stalled data phase), reset_min, cases min ahb
       and min both
   * - SR-3
     - Only a last element ended a command, so a list that looped back on itself hung
       every requester.
     - serious
     - Splitting stops at the total length, with LEN_ERR when the list is shorter or
       longer, and LIST_ERR after 16 elements in a row that carry no bytes (LF-3).
     - errors, case lists (self-link, 15 and 16 links in a row, a loop back to the start,
       lists longer and shorter than the total, total length 0), link_guard, cases empty
       runs, guard restart and empty loops, sgs_protocol model (self-linking list)
   * - SR-4
     - hresetn in the middle of a configuration transfer could put a corrupt granule into
       use.
     - serious
     - The source register has no reset and is reloaded only when request and
       synchronized acknowledge are both low and the core has been seen out of reset.
     - reset_ahb, cases DR-8 ahb 0 to 31 (hresetn in each core cycle of a transfer),
       reset_core, cases core transfer 0 to 31, reset_min
   * - SR-5
     - Element addresses at or above 16 TB aliased onto other data in the 41-bit
       channel-local address.
     - serious
     - Range check before dispatch. The element is not issued and the command ends with
       ADDR_ERR.
     - errors, case 16 TB (an element ending on the last byte below 2^44 and four that
       reach or pass it)
   * - LF-1
     - The plan held that four bursts of eight elements hide a list latency of 128 cycles.
       With one list read at a time the fetch delivered 0.250 elements a cycle up to 116
       cycles and 0.230 at 128, because the block's own stages add to the round trip. The
       next list was read only after the current one had ended, so every command boundary
       cost a list latency, and the workload gave 2,112 subrequests per 1,000 cycles,
       below the specification's goal of 2,400.
     - serious
     - The buffer is four burst slots of eight elements, each tagged with its command, and
       a second reader fetches the next command's list into at most two slots while the
       current list is read. The specification states the rate condition from the
       measured figures.
     - workload, case workload (2,448 subrequests per 1,000 cycles), aligned, case DR-3
       (4,000), random, errors, cases failed and lists, link_guard, reset_core, case DR-7
       reads (list order and list ends across the overlap)
   * - LF-2
     - Synthesis built the test bypass of the reset synchronizers with a consensus term on
       the raw reset that case analysis of test_mode could not cut. In functional mode
       1,346 paths from core_rst_n and 162 from hresetn reached logic behind the
       synchronizers, and hresetn reached ahb_hreadyout 257.7 ps late.
     - serious
     - The bypass is built from fixed cells of the kit, an inverter and an AO22.
     - functional-mode timing of the placed and routed design (paths from the reset
       ports), four-state reset simulation
   * - LF-3
     - The guard of SR-3 counted only link elements, so a list that linked back through a
       zero-length data element, or an endless run of zero-length data elements, never
       ended its command.
     - serious
     - The guard counts every element that carries no bytes, links and zero-length data
       elements alike, and the sixteenth ends the command with LIST_ERR. A data element
       with a nonzero length clears the count.
     - link_guard, cases empty runs, guard restart and empty loops, errors, case failed
       (a list in unwritten memory)
   * - RL-1
     - The clock-gate clock pins reached 98 ps at the slow corner, and the constraints set no
       clock-path transition limit, so nothing bound the slew of the trees.
     - moderate
     - Fixed. Both modes limit every clock path to 75 ps, as derived in the specification,
       and ``make signoff`` runs the clock report of the final layout at every corner and
       mode and fails on any tree pin over it (``check_clocks_bad`` shows it failing on a
       5 ps limit). Meeting it took a trunk buffer per band row for the macro clock pins:
       buffers for each pin halfway to a far feed had left 82 to 144 ps at macro pins and
       97 ps on an overloaded feed.
     - final clock report of each revision, every corner and mode (67.7 ps base and 67.6 ps
       strip worst, slow corner), sign-off slew and clock checks
   * - RL-2
     - The flow's final report gave functional hold at the fast corner as +1.8 ps where
       sign-off read +6.1 ps on the same layout, so closure decisions rested on figures
       that did not match sign-off.
     - moderate
     - Fixed. The cause is the extractor: the router's own engine against OpenROAD's with
       the kit's via resistances, which sign-off runs. With OpenROAD's extraction the
       flow's report read +6.3 ps. Per endpoint the router's extraction reads hold from
       4.5 ps worse to 5.2 ps better, which the flow's settings state, and hold repair now
       keeps 6 ps in hand in the tree, route and ECO stages.
     - comparison of 20,000 hold endpoints on both extractions of one layout; on the layout
       of the release the flow read +9.0 ps and sign-off +8.7 ps
   * - RL-3
     - Two mutants survived: the dispatcher's lane pointer and the tally's completion wait
       count.
     - minor
     - Fixed by tests, with the design and the mutant draw unchanged. The interface
       specification now states the dispatcher's turn order (each element goes to the next
       lane with a free next-element register) and the tally withhold (grants stop in the
       second cycle after a completion has waited 4, so a retire behind a busy bank comes
       exactly 13 cycles after its completion). Both rules are tested, and every mutant of
       the draw is now caught.
     - aligned, cases lanes 1 to 6 with gaps 0 to 3; latency, cases latency busy 0 to 7;
       mutants check (30 of 30, 20 of 20)
   * - RL-4
     - The rate of one long list was not measured, though the read-ahead leaves the current
       list two of the four burst slots once a next command is queued.
     - moderate
     - Already handled in the RTL, now measured and stated. A lone list of 256 elements of
       4 KB gives 3,601 subrequests per 1,000 cycles at a 256 B granule, and 1,828 with a
       second command queued behind it, above the SoC's 1,600. At a 4 KB granule a lone
       list gives 228. With a command queued the rate falls below 1,600 from a list latency
       of about 148 cycles, which the interface specification states as a known limit.
     - single_list run
   * - RL-5
     - The planned size was stated three ways (about 105,000 in the specification, 113,949
       in the README, and a row against the first estimate of 84,000 in the open list).
     - minor
     - Fixed. The specification gives the size once, with the cells and area of each unit
       and the growth from synthesis to the layout by kind, and corrects the plan to about
       117,000 placed instances. The open row is removed.
     - ``make size_table`` on the final layout
   * - RL-6
     - Sign-off counted 193.7 mW of macro power against the specification's 51.5 mW, and
       the records did not say why.
     - minor
     - Fixed. The figure is the power of the macros' abstract Liberty views on the
       workload, 142.2 mW, with the specification's fixed 51.5 mW added on top. The
       specification, integration notes and README state the composition and mark the drop
       as a pessimistic estimate.
     - second whole sign-off run, power report per instance
   * - RL-7
     - The plan, the review table and the open list called a goal of the specification a
       "locked" goal.
     - minor
     - Fixed. The goals are named as the specification's.
     - none needed
   * - ER-1
     - Spares at 0.5% of the cell area (83 um2) take the strip revision from 66.74% to
       67.07% by the floorplan check, outside its range of 65 to 67%.
     - serious
     - The spare set is sized from the strip's headroom: 36 groups, 486 cells, 56.95 um2,
       57.72 um2 with the patch. The floorplan check reads 62.91% on the base and 66.97% on
       the strip, within range.
     - floorplan check of both 1.1 layouts
   * - ER-2
     - The 1.0 netlist keeps register names only, so next_first and ahead_count cannot be
       found by name, and copying the changed registers' fan-in cones would take some 300
       fetch registers' cones.
     - serious
     - The nets equal to next_first and the complements of the four slot_ahead terms are
       found by evaluating the netlist's cones from the register values of an RTL run
       (``scripts/patch_point.py``), the registers by name. Eight cells redefine next_first on
       its existing net. The 1.0 layouts with the patch alone are proved equal to the 1.1
       RTL before any layout work, and the 1.0 netlist is proved unequal to it. The path
       through next_first keeps 58.5 ps of setup at the slow corner on the 1.0 parasitics,
       against 94.8 ps before.
     - ``make eco1-patch-check``; equivalence of both final 1.1 netlists
   * - ER-3
     - Placing spares changes the base layers, so a 1.1 of spares and a metal-only change
       would need a full mask set anyway, while a metal-only rule takes sizing and buffering
       from the one path that changes.
     - serious
     - Release 1.1 is one ordinary ECO on the routed 1.0 layouts: patch cells placed with
       every 1.0 cell locked, spares placed in the same run, repair only on the changed nets.
       The [frozen] table holds placement, ports, pins, pin order, outline and the M8 and M9
       layers.
     - frozen check of each 1.1 revision against its 1.0 final DEF
   * - ER-4
     - Spare scan flops off the chains fail the floorplan check's count of flops on no chain,
       and a spare flop used later would be an untested functional flop.
     - minor
     - The 18 spare flops are clocked from the nearest ungated clk_core leaf and stitched
       into the nearest chain that keeps the core chains within one flop of each other; the
       chain count stays 16.
     - scan shift through every chain of both 1.1 layouts, floorplan check
   * - ER-5
     - The fallback rule (a second slot only while the current reader has no burst left to
       issue) depends on what the reader cannot know before the list's last beat.
     - minor
     - Dropped. The planned one-slot rule was measured first and gave 2,249 on the workload,
       below 2,400, because the current reader issues bursts past its list's end into the
       slots the younger reader no longer takes (289 bursts read for 192). The rule of 1.1
       gives the second slot while the classifier's command has less than 64 KB left, which
       the fetch unit holds: workload 2,796, queued 2,742 and 1,882, aligned 4,000.
     - workload, aligned and single_list runs on both logics; run record "Release 1.1
       read-ahead rule"
   * - ER-6
     - The frozen kinds compare cells only, while the router also moves neighbouring wires
       and clock trunks, and the 1.0 layouts keep only 8.7 ps of hold slack.
     - minor
     - The [frozen] table also holds the M8 and M9 layers. The ECO counts the nets it
       rerouted against the nets it changed: 179 for 147 on the base and 216 for 152 on the
       strip, the rest being neighbours that the router moved. Whole sign-off runs judge
       hold on both revisions.
     - ECO net report of each revision, frozen check figures, whole runs of both 1.1
       revisions
   * - RR-1
     - ``make signoff`` from a clean checkout with an empty build folder was run only by a
       reader of release 1.0, not by the project, so the records did not show it.
     - minor
     - Fixed: ``make signoff`` builds and signs off both releases. It was run once as one
       command on a clean checkout of commit e3a6de9 with an empty build folder and ended with
       exit 0 in 335 minutes, with SIGNOFF PASS on all four configurations and every own
       check passing; the README says so. With release 1.2, ``make signoff`` rebuilds all
       three releases, checks 1.0 and 1.1 by hash and signs off 1.2; it was run once as one
       command on a clean checkout of commit 9ac43ee and ended with exit 0 in 233 minutes.
     - Run records "Both releases from a clean checkout" and "Three releases from a clean
       checkout"
   * - RR-2
     - The strip script's guards (a macro reaching into the strip, a west or east pin in the
       top tenth of the new edge) had never been seen to fail.
     - minor
     - Fixed. Each guard has a bad input under ``tests/cases/strip_guard_*`` and a target that
       passes only when the guard stops the script with its own message.
     - ``make strip-guard-pin-bad strip-guard-macro-bad`` (in CI)
   * - RR-3
     - The record of the base kept the non-bench figures of the second whole run, not the
       release run's.
     - minor
     - Fixed. A recording run on the released layout renewed them (setup +29.8 ps, hold
       +8.7 ps, power 222.8 mW, cell area 16,297.7 um2).
     - recording run of the base with every figure-bearing check
   * - RR-4
     - The base's ECO stage repairs setup without restriction and may rebuild logic.
     - minor
     - The 1.1 ECO sizes and buffers only the changed nets, with every other instance and
       net dont_touch during its repair, as the specification states where it describes the
       ECO. The 1.0 ECO stage is frozen with 1.0 and stays as it is.
     - ECO report of both 1.1 revisions (18 and 26 nets changed by the repair)
   * - MR-1
     - The slack of the changed paths "on the 1.1 parasitics" leaves out the new wires, as the
       1.1 patch check did. Spares cannot move, a leg of about 50 um adds some 55 ps at the
       slow corner, and the 1.1 layouts keep 29.2 ps (base) and 28.4 ps (strip) of setup
       slack with no sizing allowed afterwards.
     - serious
     - Each candidate spare choice is routed and extracted on a scratch copy of the 1.1
       database, and its changed paths timed at the slow and fast corners with the sign-off
       derates and uncertainty, before the layout work. The choice of record is the best of
       six on each revision: +52.3 ps (base) and +62.7 ps (strip) of setup through the
       changed nets, with the worst of each design unchanged. The first form of the change
       missed by 248 to 270 ps in every trial and was replaced (see MR-5).
     - ``make eco2-trial`` (run record "Release 1.2: the 1 KB element rate in metal
       alone"); whole sign-off runs of both 1.2 revisions
   * - MR-2
     - Applying the 1.2 patch to the 1.1 copy makes make resynthesize "1.1" from the 1.2 RTL,
       so the 1.1 bench and sign-off run 1.2 logic and signoff-1.1 fails equivalence
       against the released netlists, and no copy with the 1.1 RTL and the 1.2 bench is left
       for the reason run.
     - serious
     - Fixed. The 1.2 patches go to copies of their own: ``build/eco2/src`` (both 1.1
       patches, then the 1.2 patches, with its own design file) and ``build/eco2/src_1_1_logic``
       (the 1.1 RTL with the 1.2 bench). The 1.1 copy, its synthesis and its configurations
       are unchanged, and the rebuilt 1.0 and 1.1 final DEFs and netlists are checked against
       their released hashes.
     - ``make eco2-reason`` (fails on the 1.1 logic as it must); ``make check-release-hashes``
   * - MR-3
     - The incremental route moved 32 unchanged nets on the base and 64 on the strip in 1.1,
       one a clock leaf; with 8.7 ps of hold left, a miss on such a net had no permitted
       repair.
     - minor
     - Repair is allowed on the changed nets and the nets the router moved, by other spares,
       spare buffers and rerouting. None was needed. The base rerouted its 25 changed nets and
       no other, the strip its 25 and one more (``_090322_``), and no clock net on either.
     - ECO net report of both 1.2 revisions; whole sign-off runs
   * - MR-4
     - "1 KB elements sustain 4,000" is false at the workload's 128-cycle list latency (about
       910 per 1,000 cycles from four bursts per round trip), and the bench case ran at 16
       cycles, fold mask 0, within one 4 KB page of list.
     - minor
     - Fixed. The specification states the requirement with its conditions (list latency 16
       cycles, fold mask 0, every channel ready, at least 1,024 elements measured) and
       derives the 20-cycle bound beside condition 2. The bench's 1 KB list holds 1,536
       elements over six 4 KB pages and measures 1,152, with a floor of 4,000.
     - bench single_list, 1 KB case: 3,555 on the 1.1 logic (fails), 4,000 on the 1.2 logic
   * - MR-5
     - "Closed and fully read" has no name in the 1.1 RTL, the correspondence script compares
       named signals bitwise, so the term may come out constant or not be found, and
       rebuilding four 4-bit compares takes about 16 XOR2 where the fetch groups hold 8.
     - minor
     - The term was given bit by bit (``!open_q[s]`` and the XNOR of each bit pair of
       ``read_q[s]`` and ``fill_q[s]``). No net carries it in either netlist; two nets a slot
       carry the halves of its complement, but they arrive too late for the match path (MR-1).
       The change of record frees the slot as its last entry is read. Its term,
       ``load && oldest_slot == s && &read_q[s][2:0]``, is given as products of named bits:
       ``load``, each slot's select and last entry and ``rst`` each have nets in both
       netlists, the read enable has none, and the term is rebuilt from those nets with three
       spare gates a slot, twelve in all, six from each of groups 13 and 27.
     - patch point files of both 1.1 netlists; equivalence of both 1.2 final netlists to the
       1.2 RTL (proved). The 1.1 final netlist against the 1.2 RTL must end not equal, but
       the checker ends undecided on it (exit 2) in every setting tried, so that check is a
       listed miss; ``make eco2-unequal`` shows the difference by simulating both final
       netlists beside the 1.2 RTL under the bench (the 1.2 netlist without a difference,
       the 1.1 netlist a cycle late on a list read)
   * - RS-1
     - The bench set no floor on the workload rate: a hand-made fault that swaps the two list
       readers' roles passed every bench run while the workload fell to about 2,160.
     - serious
     - Fixed. Every rate of the specification is a floor in the 1.2 bench. The fault
       (``eco/fault_reader_swap.patch``) still passes all twelve runs of the 1.1 bench at
       2,168, and the 1.2 bench stops it on the workload floor alone.
     - ``make eco2-fault`` (in CI)
   * - RS-2
     - On the strip revision the floorplan check printed a strip of 6.749 um, recomputed from
       the already shrunk core, while the strip is 7.02 um (26 rows).
     - minor
     - Fixed. On the strip revision the check prints the strip from the revision's own strip
       height report ("strip of 7.020 um, 26 rows, applied"), or no strip where none is given.
       The base prints the strip it reserves (7.170 um, the planned 6% share).
     - floorplan check of both revisions (``check-strip-floorplan``, the 1.1 and 1.2 checks)
   * - RS-3
     - A stopped report run of the 1.0 Makefile left ``timing.new`` behind, and the next run
       appended to it.
     - minor
     - Fixed. The timing and clock report macros remove ``timing.new`` and ``clocks.new``
       before they start. A run over a folder that held a partial line wrote four lines and no
       more.
     - ``reports/final/timing.txt`` of the 1.2 base, made over a planted partial file
   * - GR-1
     - The outlines and pins are fixed, and the floorplan check allows 61 to 63% in the base
       and 65 to 67% in the strip: 63% of 26,301 um2 leaves about 80 um2 over the 1.05 GHz
       base without spares, the 1.1 strip sits at 66.97%, and at 952 ps repair already took
       514 um2 of buffers, 50 um2 of sizing and 578 um2 of hold buffers.
     - serious
     - Fixed. The area budget is stated in the specification's release 1.3 plan. Repair swaps
       thresholds before it sizes or buffers. The floorplan check ran on routed trials of
       both revisions before the synthesis of record was chosen (61.92% and 65.95% without
       spares), and the spare set (32 groups, 50.6 um2) was checked against the strip's
       headroom after closure (152.6 um2 left below 67%).
     - floorplan check of both grade layouts: 62.37% (base) and 66.38% (strip);
       ``make grade-threshold-base``: SLVT 11.7% of the cells (run record "Release 1.3:
       the 1.15 GHz grade")
   * - GR-2
     - The 1.05 GHz grade's worst path is the core reset to ch5_cpl_ready (+27 ps at 952 ps),
       set by the reset net's wiring and load. With the absolute 480 ps budget the required
       time falls by 83 ps at 869 ps, so the same arrival misses by about 56 ps.
     - serious
     - Fixed. The reset-to-port budgets are stated (359 ps east, 459 ps west, from the port
       registers' mean clock arrival). The port gates take the core reset from a branch of
       their own, a trunk driver for each edge and a leaf buffer for every four gates, kept
       out of the repairs, and the branch was timed on placed and routed trials at 869 ps
       before the layout of record (+80.1 ps placed, +77.7 ps routed without the branch).
     - ``make grade-classes``: reset to the ports +59.0 ps on the routed base; whole sign-off
       runs of both grade revisions
   * - GR-3
     - "Sustained rates rise with the clock" is false where list latency bounds the rate: 128
       and 192 cycles at 952 ps are about 140 and 210 cycles at 869 ps, which gives about
       1,727 per 1,000 cycles in the queued case, the same rate per second as the 1.05 GHz
       grade.
     - minor
     - Fixed. The specification limits the claim to lane-bound rates and states the
       latency-bound ones at 140 and 210 cycles by formula and by a run of a patched copy of
       the bench: 2,526 and 1,730 (formula), 2,543 and 1,737 (run) for the queued case, 2,584
       and 2,588 for the workload.
     - ``make grade-latency-rates``; the bench on the grade's logic (floors in cycles)
   * - GR-4
     - The strip costs about 2 ps of setup and its script repairs only small misses, so a
       grade base closed within a few picoseconds leaves the script a miss that it can't
       repair.
     - minor
     - Fixed. The grade's base closes with +19.8 ps of setup at the slow corner in the flow,
       and the unchanged strip script gives +10.7 ps on the strip.
     - strip revision of the grade: frozen check, equivalence to the grade's frozen netlist,
       whole sign-off run
   * - RG-1
     - The lockstep comparison built with the open simulator showed the 1.2 netlist differing
       from the 1.2 RTL (a status read and a retire word one cycle apart) at three periods,
       and the cause was not traced.
     - minor
     - Traced and fixed in the harness. The kit's register models and the netlist's clock tree
       have no delay, and the open simulator evaluates register models in an order fixed at
       build time, so a register can take a value that another register loaded at the same
       edge (``g_lane[2].u_lane.elem_done_cmd[2]`` from ``present_cmd[2]`` at cycle 256). The
       comparison's copies of the register models now delay every output by 1 ps, below the
       4 ps least spacing of the two clocks' edges. Both simulators then show no difference on
       the 1.2 netlist, and the netlist is not at fault.
     - ``make eco2-unequal``; the open-simulator build recorded in the run record "Release 1.2:
       the 1 KB element rate in metal alone" (0 differences at 0.952 and 1.0 ns, 19,925 before)
   * - RG-2
     - The GDS files carried dates, so the release hashes left the GDS out and the 1.2 clean
       run compared geometry by hand.
     - minor
     - Fixed. The stream script writes no dates (zero time stamps in the library and cell
       records), and the hash list covers the final DEF, netlist and GDS of the six released
       layouts. A rebuild of the 1.0 base in a scratch folder gave the listed DEF, netlist and
       GDS byte for byte.
     - ``make check-release-hashes`` and ``check-release-hashes-bad``
   * - RG-3
     - The README had grown to 290 lines, and its first table stood under Release 1.0.
     - minor
     - Fixed. The README gives the design, one picture and one table of targets against
       results for the newest release of each grade, and how each release is rebuilt. The
       release narratives are in "Murdochite-SGS releases".
     - README
   * - RG-4
     - The locked bench bounds cmd_ready after a core reset at 14 clk_core cycles, the
       interface specification's count at 952 ps. At 869 ps the same count is 15 (the hclk
       part takes nine core edges instead of eight), and the reset_core run fails on the
       grade's logic in three transfers that take 15. The coverage and mutant checks, which
       need every run to pass, cannot run on the grade.
     - serious
     - None in the design: the interface bound holds (15 edges are 13.0 ns against 13.6 ns),
       the bench is locked and the grade's design file keeps the 1.2 arguments. The
       specification states the count at 869 ps, and the run is a listed miss in
       signoff/pending, so the grade is not signed off.
     - bench reset_core on the grade's logic (fails, listed); ``make grade-bench``

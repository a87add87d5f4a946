Murdochite-SGS design review
============================

The plan was reviewed twice against the requirements by reviewers who had no part in it.
Each row gives a case that failed in the plan, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers it. Runs
marked as planned are not yet in the testbench. The protocol models are run by
``make model``.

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
     - retire_order (second command swept from 4 cycles before to 8 after the first's
       last completion, another requester retiring every cycle), sgs_pipeline model
   * - DR-2
     - The head advanced only when the context word returned two cycles after the pick, so
       the same head slot was picked and freed three times.
     - serious
     - A requester is not picked again until its previous retire has advanced its head.
     - retire_order (three commands of one requester done in one cycle), sgs_pipeline
       model
   * - DR-3
     - A lane ran dry at every element boundary, giving 4 x 16/17 = 3.76 subrequests a
       cycle with 4 KB elements at a 256 B granule.
     - serious
     - Each lane holds a next element, filled while the current one is cut, and
       precomputes its first piece.
     - aligned (4.00 grants a cycle over 10,000 cycles)
   * - DR-4
     - Reserving space in a 16-element buffer allowed two bursts in flight, 2.4
       subrequests a cycle at a 100-cycle list latency.
     - serious
     - A 32-element buffer with up to four bursts outstanding hides 128 cycles at 0.25
       elements a cycle. The specification states the list latency and command size for
       the full rate.
     - workload (subrequests_per_kcycle)
   * - DR-5
     - An over-completion or a completion for a free slot left issued and completed
       unequal for good, so the slot never became done and its requester hung.
     - serious
     - A channel is open while issued exceeds completed, a completion adds at most the
       difference and sets OVER, allocation clears count and issue-done, and completions
       for free slots are dropped and counted.
     - errors, sgs_protocol model (faulty completion)
   * - DR-6
     - Flops behind a closed clock gate missed the synchronous reset, so a full output
       buffer kept its valid bit and sent a stale subrequest after reset.
     - serious
     - Every clock gate is enabled while its domain is in reset.
     - reset_min (random start state), reset_core, four-state reset simulation
   * - DR-7
     - A core reset alone let old R beats land on the first list read after reset and old
       completions on a reused slot. Forcing every ready low broke the AHB-Lite rule that
       hreadyout is high in reset.
     - serious
     - core_rst_n overlaps the resets of its port peers and hresetn that of the AHB-Lite
       master. Stray R beats and completions are dropped and counted. hreadyout is high
       during hresetn and transfers are ignored.
     - reset_core, reset_ahb
   * - DR-8
     - hresetn during a granule capture could deliver a code nobody wrote, and a core
       reset alone restored the default granule while the register still read 2 KB.
     - serious
     - The core ignores requests while the hclk domain is in reset. After either reset the
       whole configuration is sent again and cmd_ready stays low until the core holds it.
     - reset_ahb, reset_core (first command after the reset cut at 2 KB), reset_min
   * - DR-9
     - A granule change from 4 KB to 256 B while a command was cut sent one command's data
       under two address mappings.
     - serious
     - Granule and fold are latched per command at intake.
     - random (granule changed during traffic), config (planned)
   * - DR-10
     - Eight channel slices stacked on a 159 um east edge got 19 um each, but a 128x64
       macro is 33.6 um tall.
     - serious
     - A grid of four rows and six columns at a 37.6 um pitch, row r holding channels 2r
       and 2r+1 level with their pins, and three rows of eight below 157 um.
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
     - credits (planned, sub_ready held low, exactly 128 grants)
   * - DR-13
     - A two-entry output buffer refilled from registered state gave two subrequests every
       three cycles with ready held high.
     - minor
     - Three-entry output buffer, with ready also reaching the read request.
     - aligned, credits (planned, full queue with ready high, one transfer a cycle)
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
     - errors, sgs_pipeline model
   * - SR-2
     - An AHB write in the first cycle after hresetn rose was acknowledged and lost.
     - serious
     - The address-phase register is reset directly from hresetn, and hreadyout is low in
       the data phase until the register block leaves reset.
     - reset_ahb (access in the first cycle after the release), reset_min
   * - SR-3
     - Only a last element ended a command, so a list that looped back on itself hung
       every requester.
     - serious
     - Splitting stops at the total length, with LEN_ERR when the list is shorter or
       longer, and LIST_ERR after 16 links in a row without data.
     - errors, sgs_protocol model (self-linking list)
   * - SR-4
     - hresetn in the middle of a configuration transfer could put a corrupt granule into
       use.
     - serious
     - The source register has no reset and is reloaded only when request and
       synchronized acknowledge are both low and the core has been seen out of reset.
     - reset_min (hresetn in each cycle of a transfer), reset_ahb
   * - SR-5
     - Element addresses at or above 16 TB aliased onto other data in the 41-bit
       channel-local address.
     - serious
     - Range check before dispatch. The element is not issued and the command ends with
       ADDR_ERR.
     - errors

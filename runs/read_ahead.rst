Release 1.1 read-ahead rule
===========================

The reason for release 1.1 is one long list with the next command queued: on the 1.0 logic
the queued case at a list latency of 192 cycles gives 1,254 subrequests per 1,000 cycles,
against the specification's 1,600. The 1.1 bench (``eco/bench.patch`` of commit 7650b11) was run on the 1.0
RTL first, by ``make eco1-reason`` and by the sign-off command with the 1.0 logic as design::

   signoff run signoff/murdochite_sgs_eco1.toml --only design,bench -D logic=eco/design_1_0_logic.json
   PASS  design       14 of 14 items passed, 14 s
   FAIL  bench        16 of 17 items passed, 40 s
           fail run/test=single_list,cases=cases: BENCH FAIL, after: ERROR 8489 [256 4k 192 32]:
           1254 subrequests per 1000 cycles, expected at least 1600

Every other run of the 1.1 bench passes on the 1.0 logic.

Rule
----

The planned rule was a younger reader of one slot (the 1.0 rule less one). Five rules were
tried on the bench with a one-line change of ``next_first`` in a scratch copy of the RTL of
commit a491760, with the bench of commit 2828e69,
measured with the 1.0 bench and a scratch copy of the single_list run with the 192-cycle
case added. Only the chosen rule is kept in the project (``eco/rtl.patch``).

.. list-table::
   :header-rows: 1

   * - Younger reader may hold
     - workload
     - queued, 128
     - queued, 192
     - list bursts, workload
   * - two slots (release 1.0)
     - 2,448
     - 1,828
     - 1,254
     - 241
   * - one slot
     - 2,249
     - 2,742
     - 1,882
     - 289
   * - one, and two while the current list holds at most one slot
     - 2,278
     - 2,742
     - 1,882
     - not kept
   * - one, and two while the classifier is behind the current list
     - 2,249
     - 2,742
     - 1,882
     - not kept
   * - one, and two while the classifier's command has less than 128 KB left
     - 2,457
     - 2,742
     - 1,882
     - not kept
   * - one, and two while the classifier's command has less than 64 KB left (release 1.1)
     - 2,796
     - 2,742
     - 1,882
     - 241

A slot-level estimate had given about 2,650 on the workload for the one-slot rule; the
bench gave 2,249, below the specification's 2,400. The burst count shows the cause. A
reader sees the end of its list only when the last element arrives, a round trip after it
issued the last burst, and until then it keeps issuing. With the younger reader limited to
one slot, the current reader takes the slots that the younger one would have held: the
workload's lists hold 192 bursts, and 289 were read. Each extra burst holds a slot for a
round trip and is then dropped. Allowing the second slot while the classifier's command has
less than 64 KB left gives those slots to the next list exactly near a command's end, and a
long list keeps three slots until then. The 128 KB threshold lets the second slot go at the
start of the workload's 128 KB commands and gains little over 1.0.

Result
------

1.1 bench (commit 7650b11) on the 1.1 logic (commit 933bcf8) (``make eco1-bench``, and the sign-off command with ``--only
design,bench,coverage,mutants``): twelve runs pass, workload 2,796, aligned 4,000, single_list
3,601 alone, 228 at 4 KB, 2,742 and 1,882 queued at 128 and 192 cycles, 3,555 for 1 KB
elements; coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20 caught.

The 1 KB figure is 3,555 in both releases rather than the 4,000 of the plan's condition 1:
a buffer slot whose eight entries have been read stays busy for one more cycle, in which the
classifier is offered nothing, so eight elements pass every nine cycles. A scratch change
that leaves a closed, fully read slot out of the match gave 4,000 and changed no other
figure; it is not part of release 1.1, which changes only the read-ahead rule.

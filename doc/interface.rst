Murdochite-SGS interface specification
======================================

This specification states what is seen at every port and register of ``murdochite_sgs``,
so that the block can be verified from it alone. Every data port is registered at the
boundary, and no path runs combinationally from an input to an output.

A valid and ready port transfers one word at each rising edge of its clock at which valid
and ready are both high. Once the block raises a valid, it holds valid and the data stable
until the transfer, and peers must do the same on the block's inputs. All ports except the
AHB-Lite slave are on clk_core. Addresses and lengths are in bytes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - clk_core, hclk, scan_clk
     - in
     - 1
     - core clock, AHB clock, scan shift clock
   * - core_rst_n, hresetn
     - in
     - 1
     - core reset and AHB reset, active low
   * - test_mode, scan_en
     - in
     - 1
     - scan test mode and shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan chain outputs
   * - cmd_valid, cmd_ready
     - in, out
     - 1
     - command handshake
   * - cmd_data
     - in
     - 128
     - command word
   * - m_axi_arid
     - out
     - 4
     - always 0
   * - m_axi_araddr
     - out
     - 64
     - list read address, 32-byte aligned
   * - m_axi_arlen
     - out
     - 8
     - beats minus one, 0 to 3
   * - m_axi_arsize
     - out
     - 3
     - always 3'b101 (32 bytes)
   * - m_axi_arburst
     - out
     - 2
     - always 2'b01 (INCR)
   * - m_axi_arlock
     - out
     - 1
     - always 0
   * - m_axi_arcache
     - out
     - 4
     - always 4'b0011
   * - m_axi_arprot
     - out
     - 3
     - always 3'b000
   * - m_axi_arqos
     - out
     - 4
     - always 0
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1
     - read address handshake
   * - m_axi_rid
     - in
     - 4
     - a beat with an ID other than 0 is dropped and counted
   * - m_axi_rdata
     - in
     - 256
     - two list elements, element 0 in bits 127:0
   * - m_axi_rresp
     - in
     - 2
     - any value but OKAY is a list read error
   * - m_axi_rlast
     - in
     - 1
     - last beat of a burst, high on any other beat or low on the last is a list read
       error
   * - m_axi_rvalid, m_axi_rready
     - in, out
     - 1
     - read data handshake, rready high whenever the core is out of reset
   * - ret_valid, ret_ready
     - out, in
     - 1
     - retire handshake
   * - ret_data
     - out
     - 64
     - retire word
   * - ch<c>_sub_valid, ch<c>_sub_ready
     - out, in
     - 1
     - subrequest handshake of channel c (0 to 7)
   * - ch<c>_sub_data
     - out
     - 64
     - subrequest word
   * - ch<c>_cpl_valid, ch<c>_cpl_ready
     - in, out
     - 1
     - completion handshake of channel c (0 to 7)
   * - ch<c>_cpl_data
     - in
     - 48
     - completion word
   * - ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hready
     - in
     - 1, 2, 1, 1
     - AHB-Lite transfer control
   * - ahb_haddr
     - in
     - 32
     - register address, bits 11:2 decoded and bits 31:12 ignored
   * - ahb_hsize, ahb_hburst, ahb_hprot
     - in
     - 3, 3, 4
     - ignored, every access acts as a 32-bit single transfer
   * - ahb_hwdata
     - in
     - 32
     - write data
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1
     - transfer done, response (always OKAY)
   * - ahb_hrdata
     - out
     - 32
     - read data

Words
-----

Command (cmd_data)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 63:0
     - list address
     - address of the first list element, bits 3:0 ignored and taken as zero
   * - 95:64
     - total length
     - bytes the command moves, T
   * - 111:96
     - tag
     - returned in the retire word
   * - 115:112
     - requester
     - one of 16 requesters, sets the retire order
   * - 116
     - write
     - copied into every subrequest (1: the transfer writes memory)
   * - 127:117
     - reserved
     - ignored

List element (16 bytes, little endian in an R beat)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 63:0
     - address
     - data address, or for a link the address of the next segment (bits 3:0 taken as zero)
   * - 95:64
     - length
     - bytes, ignored for a link
   * - 97:96
     - type
     - 0 data, 1 link, 2 last (a data element that ends the list), 3 reserved (list error)
   * - 127:98
     - reserved
     - ignored

Subrequest (ch<c>_sub_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 40:0
     - channel-local address
     - the piece's address with the three channel bits removed (see Cutting)
   * - 52:41
     - length minus one
     - piece length 1 to 4,096
   * - 60:53
     - slot
     - the command's slot, returned in each completion
   * - 61
     - write
     - from the command
   * - 62
     - element last
     - last piece of its element, or of the part that rule 2 issues
   * - 63
     - command last
     - last piece of the element at which the command ends. A command that ends at an
       element that issues nothing (rules 4, 6, 7 and 8) has no piece with this bit

Completion (ch<c>_cpl_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 7:0
     - slot
     - slot of the subrequest completed
   * - 34:8
     - byte offset
     - not read by the block
   * - 46:35
     - length minus one
     - bytes completed minus one
   * - 47
     - error
     - sets CPL_ERR for the command

Retire word (ret_data)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rule
   * - 31:0
     - bytes
     - the command's total length T as accepted
   * - 39:32
     - status
     - zero for success, bits below
   * - 55:40
     - tag
     - from the command
   * - 59:56
     - requester
     - from the command
   * - 63:60
     - zero
     -

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - CPL_ERR
     - a completion counted for the command had error = 1
   * - 1
     - OVER
     - a completion carried more bytes than the command had issued and not yet completed
       on that channel (only the difference is counted)
   * - 2
     - LIST_ERR
     - a list read returned RRESP other than OKAY or RLAST on the wrong beat, an element
       had type 3, or 16 elements in a row carried no bytes
   * - 3
     - ADDR_ERR
     - a data element's first or last byte lies at or above 2^44 (16 TB)
   * - 4
     - LEN_ERR
     - the list held fewer or more data bytes than T, or T is 0
   * - 7:5
     -
     - zero

Several bits can be set together. A command with any bit set still retires in its place
in its requester's order.

Cutting and channel fold
------------------------

The granule is 256 << G bytes for the granule code G (0 to 4, 256 B to 4 KB), and
g = 8 + G. Each command uses the granule code and fold mask that the core held when the
command was accepted.

A data element of address A and length L is cut into pieces. A piece starts at A and runs
to the next multiple of the granule or to the end of the element, whichever comes first,
and the next piece starts where it ended. Pieces never cross 4 KB because the granule
divides 4 KB. Each piece becomes one subrequest, on channel

.. math::

   c = A[g{+}2{:}g] \oplus \bigoplus_{k=1,\ \text{fold}[k-1]=1}^{11} A[g{+}3k{+}2 : g{+}3k]

where address bits at or above 44 read as zero, and with the channel-local address
{A[43:g+3], A[g-1:0]} (41 bits). Pieces of one element are issued in address order on
each channel. Pieces on different channels, and pieces of different elements, may be
issued in any order.

Example. With G = 0 (256 B) and the reset fold mask 0x7FF, a data element at
0x12_3456_7F80 of 768 bytes in slot 5 gives four subrequests.

.. list-table::
   :header-rows: 1

   * - Piece address
     - Length
     - Channel
     - Channel-local address
     - Subrequest word (write 0)
   * - 0x12_3456_7F80
     - 128
     - 3
     - 0x2_468A_CF80
     - 0x00A0_FE02_468A_CF80
   * - 0x12_3456_8000
     - 256
     - 0
     - 0x2_468A_D000
     - 0x00A1_FE02_468A_D000
   * - 0x12_3456_8100
     - 256
     - 1
     - 0x2_468A_D000
     - 0x00A1_FE02_468A_D000
   * - 0x12_3456_8200
     - 128
     - 2
     - 0x2_468A_D000
     - 0x40A0_FE02_468A_D000

The last row has the element-last bit set, and the command-last bit also if the command
ends at this element. With the fold mask 0 the first piece goes to channel 7 and the others
stay where they are. With G = 2 (1 KB) the element is cut only at 0x12_3456_8000, into
pieces of 128 and 640 bytes, both on channel 0.

End of a command
~~~~~~~~~~~~~~~~

The lanes issue at most T bytes for a command. Data and last elements are taken in list
order, with R the bytes still allowed.

1. An element with L <= R is issued whole and R falls by L. If R reaches 0 the command
   ends there, with LEN_ERR unless the element is a last element.
2. An element with L > R is issued for its first R bytes only, and the command ends with
   LEN_ERR.
3. A last element that leaves R > 0 ends the command with LEN_ERR.
4. A data element of length 0 issues nothing and is skipped. A last element of length 0
   still ends the command.
5. T = 0 ends the command at once without reading the list. It retires with LEN_ERR and
   bytes 0.
6. A list read error or an element of type 3 ends the command at that point with
   LIST_ERR. Pieces already issued stand.
7. Sixteen elements in a row that carry no bytes, link elements and data elements of
   length 0 alike, end the command with LIST_ERR at the sixteenth. A data element with
   L > 0 starts the count again. A last element of length 0 is not counted, and ends the
   command with LEN_ERR because R > 0.
8. A data element with L > 0 and A + L - 1 >= 2^44 (computed in at least 65 bits) is not
   issued, and the command ends with ADDR_ERR. This is checked over the whole L, also when
   L > R.

A command ends exactly once. Nothing more of it is issued after its end, and the rest of
its list is not used. A link element makes the next read start at its address, and
elements after a link in the same burst are not used.

AXI4 read master
----------------

The block reads each list in bursts of 1 to 4 beats (2 to 8 elements) that never cross a
4 KB boundary, always with m_axi_arid 0, so responses return in order. At most 4 bursts
are outstanding. Room for a burst is reserved in the 32-element buffer before its AR is
sent, so m_axi_rready is high whenever the core is out of reset. The next command's list
can be read while the current one is still being read (see "List read-ahead"). A list is
read ahead of the elements seen so far, so up to four bursts past a link, a last element or
the end of the command can be outstanding, and their beats are taken and dropped. Bursts
past the end can lie at the target of a link that comes after it. The block never reads a
list again once it has ended the command, which it does before any piece of the element at
which the command ends is issued.

An R beat with m_axi_rid other than 0, or one that arrives when no burst has completed its
AR handshake, is dropped and counted in STRAY_RBEATS. m_axi_rlast must be high on the last
beat of each burst by ARLEN and low on the others. A beat that breaks this rule, or has
m_axi_rresp other than OKAY, is a list read error for the command whose list it carries.

Subrequest ports
----------------

Each channel has a 128-entry queue. Exactly 128 subrequests can wait in a channel at once,
and a channel with ch<c>_sub_ready held low stops granting after the 128th. With ready held
high a port takes one subrequest every cycle. A subrequest never leaves its port before it
has been counted as issued for its slot, so a completion can be returned as soon as the
subrequest has been taken.

Subrequest rate
~~~~~~~~~~~~~~~

The block has four lanes, and each lane issues at most one subrequest a cycle. The
dispatcher hands the elements to the lanes in turn: each element goes to the first lane,
counting on from the lane that took the previous element, whose next-element register is
free. Elements handed out one after another therefore run in different lanes while lanes
have room, whatever the time between them.

The sustained rate depends on the traffic. The figures below were measured with a list
latency of 128 cycles unless stated, fold mask 0x7FF, one subrequest a cycle taken at every
port, and a window that leaves out the start and the end of the traffic. The SoC needs 1,600
subrequests per 1,000 cycles at a 256 B granule, also for one long list with the next
command queued behind it, at list latencies of 128 and 192 cycles. The figures and floors
are for LANES = 4, the built configuration. With LANES = n the lanes bound every case at
n x 1,000 per 1,000 cycles. Release 1.1 changes only how the list reads share the element
buffer (see "List read-ahead" below), and release 1.2 only when a buffer slot is freed.

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 10 10 22

   * - Traffic (run)
     - Granule
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Limited by
   * - 48 commands of 32 elements of 4 KB, 16 requesters (workload)
     - 256 B
     - 2,448
     - 2,796
     - 2,805
     - list reads at command boundaries
   * - one command of 256 elements of 4 KB, nothing queued behind it (single_list)
     - 256 B
     - 3,601
     - 3,601
     - 3,601
     - channel conflicts between lanes
   * - the same list (single_list)
     - 4 KB
     - 228
     - 228
     - 230
     - list reads, four burst slots
   * - the same list with a second command queued behind it (single_list)
     - 256 B
     - 1,828
     - 2,742
     - 2,762
     - list reads, two or three burst slots
   * - the same, at a list latency of 192 cycles (single_list)
     - 256 B
     - 1,254
     - 1,882
     - 1,891
     - list reads, two or three burst slots
   * - one command of 1,536 elements of 1 KB, list latency 16 cycles, fold mask 0 (single_list)
     - 256 B
     - 3,555
     - 3,555
     - 4,000
     - classifier, one element a cycle (1.0 and 1.1: one idle cycle every eight elements)
   * - commands of 32 aligned 4 KB elements, list latency 16 to 24 cycles, fold mask 0 (aligned)
     - 256 B
     - 4,000
     - 4,000
     - 4,000
     - lanes

Release 1.0 figures are from the 1.0 bench and the single_list run of the 1.1 bench on the
1.0 RTL; release 1.1 figures are from the 1.1 bench on the 1.1 RTL (``make eco1-bench``).
The 1.2 bench reads a 1 KB list of 1,536 elements where the earlier benches read 256, and
gives the same 3,555 on the 1.1 RTL (``make eco2-reason``); release 1.2 figures are from the
1.2 bench on the 1.2 RTL (``make eco2-bench``, commit 401f8cd).

A list read alone keeps all four burst slots, 32 elements per round trip of about the list
latency plus 12 cycles, or 0.228 elements a cycle at a latency of 128 cycles. At a 4 KB
granule each element is one subrequest, so this is the rate. At 256 B it would allow 3,657,
but the fold gives every 4 KB element its own order of channels, and lanes that meet on a
channel wait for each other.

With 1 KB elements the lanes need one element a cycle, which the classifier passes while the
buffer holds the next one. Up to release 1.1 a slot whose eight entries have all been read
stays busy for one more cycle, and in that cycle no entry is offered, so the classifier
passes eight elements every nine cycles: 4 x 8 / 9 = 3.555 subrequests a cycle. Release 1.2
frees a slot in the cycle in which its eighth entry is read, and 1 KB elements then keep the
lanes at 4,000 per 1,000 cycles at a list latency of 16 cycles, fold mask 0 and every
channel ready, over a list of 1,536 elements (24 KB of list, six 4 KB pages). Four bursts of
eight elements per round trip of about L + 12 cycles feed one element a cycle only up to a
list latency of about 20 cycles, so at longer latencies the list read limits 1 KB elements.

List read-ahead
~~~~~~~~~~~~~~~

Once a next command is queued, its list is read ahead into the buffer while the current
list is still being read, and the slots it takes wait full until the current list has ended.

In release 1.0 the next list may take two of the four slots. The current list then gets 16
elements per round trip, 256 / (L + 12) subrequests a cycle for a list latency of L cycles at
a 256 B granule, which falls below the SoC's need for L above 148 cycles.

In release 1.1 the next list takes one slot, and a second one only while the classifier's
command has less than 64 KB left to classify. A long list therefore keeps three slots,
384 / (L + 12) subrequests a cycle, until its last 64 KB. Near the end of a command, the
second slot lets the next list's reading hide the command boundary, and keeps the current
reader from issuing bursts past an end of list that it has not seen yet: such bursts hold a
slot for a round trip and are dropped. A one-slot limit alone gives 2,249 on the workload,
where 289 list bursts were read for the 192 that the lists hold (241 in release 1.0), which
is below the specification's 2,400. The rule uses only the fetch unit's own state, so it
does not depend on the traffic behind the current command.

Completion ports and tally rules
--------------------------------

A completion is taken when ch<c>_cpl_valid and ch<c>_cpl_ready are both high. Ready comes
from a flop and is low in a cycle in which the port's two buffer entries and its port
register all hold completions, so up to three completions wait at a port. A completion
dropped at the check (below) still counts as held in the cycle after it.

For each slot and channel the block counts issued and completed bytes. A channel is open
for a slot while issued exceeds completed. A completion of n bytes (length minus one plus
one) for an allocated slot adds min(n, issued - completed) to completed. If n exceeds that
room the slot gets OVER. If its error bit is 1 the slot gets CPL_ERR.

Each channel has two tally banks, one for even and one for odd slots. An issue always
takes its bank first. A completion for the same slot is applied together with the issue,
and a completion for another slot of that bank waits in the port buffer. Once a completion
has waited 4 cycles, the channel grants nothing in the second cycle after the fourth, which
leaves the bank free for the completion in the cycle after that. Grants never stop for a
completion that has waited fewer than 4 cycles.

A completion is checked in the cycle after it is taken. If its slot is not allocated then,
or is allocated in that same cycle, the completion is dropped, counted in STRAY_CPL, and
changes nothing else. A slot is allocated in the second cycle after its command's
handshake on the command port. A completion taken in or after the allocation cycle of its
slot counts toward the new command. An older one that is still waiting in the block at
the allocation is cancelled without being counted in STRAY_CPL, so it never reaches the
new command. STRAY_CPL counts only completions dropped at the check.

A slot is done when its command has ended, every piece of it has been counted as issued,
and no channel is open for it. The block does not check that a completion belongs to a
subrequest it sent. A completion is charged to whichever command holds its slot when it is
counted.

Retire order
------------

Each command retires exactly once, with one retire word. Retire words of one requester
leave in the order in which that requester's commands were accepted. The order between
requesters is free. Without contention a command's retire word is in the retire output
register at most 9 cycles after its last completion was in the completion port register.
If issues for another slot keep the bank of that completion busy, and nothing else
contends, the retire word is there exactly 13 cycles after it: the 7 cycles of the planned
path, 4 cycles of waiting, and 2 until the stopped grant frees the bank.
Back-pressure on ret_ready never loses or reorders a word.

Registers
---------

The registers are on the AHB-Lite slave. Addresses are byte offsets within the block, and
every access acts as a 32-bit access to the word that holds the address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5347_5301
     - block identifier
   * - 0x04
     - GRANULE
     - RW
     - 0
     - bits 2:0 granule code, writes of 5 to 7 are stored as 4
   * - 0x08
     - FOLD
     - RW
     - 0x7FF
     - bits 10:0 fold mask
   * - 0x0C
     - CFG_STATUS
     - RO
     - 0
     - bit 0 is 1 when the core holds the current GRANULE and FOLD
   * - 0x10
     - STRAY_RBEATS
     - RO
     - 0
     - R beats dropped, saturating at 2^32 - 1
   * - 0x14
     - STRAY_CPL
     - RO
     - 0
     - completions dropped, saturating at 2^32 - 1
   * - 0x18
     - CMD_ACCEPTED
     - RO
     - 0
     - commands accepted, wrapping
   * - 0x1C
     - CMD_RETIRED
     - RO
     - 0
     - retire words sent, wrapping

Other offsets read 0 and ignore writes. ahb_hresp is always OKAY. Unused bits read 0. The
four counters are kept in the core, are cleared by a core reset, and reach the registers
as a snapshot that is refreshed continuously. A read returns counts at most 9 hclk and
9 clk_core cycles old (10 for CMD_ACCEPTED and 11 for STRAY_CPL), counted from each event's
handshake on its port to the edge that samples the read's address phase, and 3 hclk and
2 clk_core cycles more where synchronizers take an extra edge. After hresetn the counters
read 0 until the first snapshot (see Resets).

A write to GRANULE or FOLD starts a transfer of both values to the core, and CFG_STATUS
bit 0 is 0 until the core holds them. Commands accepted before that point use the values
the core held before. A write while a transfer is running is sent after it, so the core
always ends up with the last values written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - several lanes request one channel in one cycle
     - one is granted, round-robin among the lanes, and the others wait. Per channel,
       pieces of one element keep their address order, and the order between elements and
       commands is free.
   * - two lanes request one channel in consecutive cycles
     - the grants alternate between them, so the channel port shows alternating pieces of
       the two elements
   * - an issue and a completion reach one tally bank in one cycle, for the same slot
     - both are applied in one update
   * - an issue and a completion reach one tally bank in one cycle, for different slots
     - the issue goes first and the completion waits in the port buffer. A completion that
       has waited 4 cycles stops that channel's grants for one cycle (see Completion ports
       and tally rules)
   * - updates for one slot on several channels in one cycle
     - all are applied in the same cycle
   * - a completion for a slot that is not allocated
     - dropped and counted in STRAY_CPL
   * - a duplicate completion, or one for bytes never issued, while the slot is allocated
     - counted against the command that holds the slot. If the channel has bytes open the
       completion closes them, and the command can retire before its data has in fact
       completed, with no error bit. The real completion that follows is dropped as stray
       if the slot is free, or charged to the slot's next command as OVER. Peers must not
       send such completions
   * - a duplicate completion, or one for bytes never issued, taken as its slot's command
       retires
     - charged to that command if its slot is still allocated when the completion is
       checked, and otherwise handled as any completion for a free or newly allocated
       slot. Whether the retiring command's retire word carries OVER is free. An OVER that
       misses the retire word never reaches the slot's next command
   * - a completion that arrives as its slot is freed and allocated again
     - one taken before the allocation cycle is charged to the previous command, dropped
       and counted in STRAY_CPL, or cancelled, and never reaches the new command. One
       taken in or after the allocation cycle is charged to the new command
   * - an R beat with no outstanding read, or with m_axi_rid other than 0
     - dropped and counted in STRAY_RBEATS
   * - a command accepted for a requester in the cycle its only command retires
     - the new command becomes the requester's head and retires normally
   * - a retire of a requester's tail while the link to its next command is being written
     - the retire takes the successor from the pending link, and the link write is dropped
   * - an intake write, a link update and a retire read on the context table in one cycle
     - a link write that completes a link read goes first, then the retire read, then a
       link read, then the intake write. A command's own retire never overtakes its intake
       write
   * - several requesters with a done head in one cycle
     - one retire is picked each cycle, round-robin, and the order between requesters is
       free
   * - a GRANULE or FOLD write while commands run
     - commands already accepted keep their settings. Commands accepted after the core
       holds the new values use them
   * - a GRANULE or FOLD write while a transfer to the core is running
     - sent after it. The core never holds a mix of old and new values
   * - a counter read while the counter changes
     - returns the last snapshot, within the age given under Registers

Resets
------

No port accepts or offers a transfer while the logic behind it is in reset. core_rst_n
must overlap the resets of the command, AXI4, retire and channel peers, and hresetn the
reset of the AHB-Lite master. Each reset must be held low for at least 8 cycles of its own
clock with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During core_rst_n and after its release
     - During hresetn alone
   * - command
     - cmd_ready low from the assertion. It rises once the core holds a complete
       configuration again, within the bound below. A transfer that was running when the
       core reset began is completed first, so cmd_ready can rise on values that a later
       write replaces. CFG_STATUS shows when the core holds the current values.
     - unaffected. Commands accepted before the re-sent configuration arrives use the
       values the core held.
   * - AXI4 read
     - m_axi_arvalid and m_axi_rready low from the assertion. rready rises at the fourth
       clk_core edge after the release (three edges of the reset synchronizer, then the
       ready flop), or the fifth where the release falls close to an edge. A stray beat is
       dropped and counted.
     - unaffected
   * - retire
     - ret_valid low from the assertion. Commands in flight are lost and are not retired.
     - unaffected
   * - subrequest
     - ch<c>_sub_valid low from the assertion. Queued subrequests are lost.
     - unaffected
   * - completion
     - ch<c>_cpl_ready low from the assertion, high again at the same edge as
       m_axi_rready. A completion for a slot not allocated since the reset is dropped and
       counted.
     - unaffected
   * - AHB-Lite
     - unaffected. The counters read as 0 after the next snapshot, and CFG_STATUS reads 0
       until the configuration is held again.
     - ahb_hreadyout high from the assertion, also in a stalled data phase, and every
       transfer ignored while hresetn is low. GRANULE and FOLD return to their reset
       values, which are then sent to the core. The four counters read 0 until the first
       snapshot after the release, at most 20 ns later at the nominal clocks (22.5 ns where
       a synchronizer takes an extra edge).

After a core reset, cmd_ready rises once the core holds the configuration again. The
steps below run one after the other from the release of core_rst_n, with both clocks
running and hresetn high, and each count is in edges of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - clk_core
     - hclk
   * - core reset synchronizer releases
     - 3
     -
   * - the hclk side sees the core out of reset (two-flop synchronizer)
     -
     - 2
   * - the hclk side raises the request with the whole configuration
     -
     - 1
   * - the core sees the request (two-flop synchronizer)
     - 2
     -
   * - the core captures the configuration
     - 1
     -
   * - the intake raises cmd_ready
     - 1
     -

cmd_ready is therefore high within 7 clk_core and 3 hclk cycles of the release of
core_rst_n, 14.2 ns at the nominal clocks. In clk_core edges, the first edge after the
request comes at most ceil(3 x 2.5 / 0.952) = 8 edges after the synchronizer releases, so
cmd_ready is high from edge 3 + 8 + 3 = 14 after the release. At the 869 ps clock of the
1.15 GHz grade the hclk part takes ceil(3 x 2.5 / 0.869) = 9 edges, so cmd_ready is high from
edge 15, still within the bound of 7 clk_core and 3 hclk cycles (13.6 ns). When hresetn is released
last, the register block leaves its reset at the third hclk edge after the release and
raises the request at the fourth, and cmd_ready follows at the fourth clk_core edge after
that, within 4 hclk and 4 clk_core cycles (13.8 ns). Both bounds are counted from the
later of the two releases. A synchronizer whose input changes close to a sampling edge can
take one more edge of its clock. In silicon this adds up to 2 clk_core cycles and 1 hclk
cycle, 18.6 ns in all.

The AHB address-phase register is reset by hresetn itself. An address phase sampled at an
hclk edge at which hresetn is low is ignored. The first address phase that can be taken is
the one sampled at the first edge at which hresetn is high. The register block's own reset
ends 2 hclk cycles later, so the data phase of that transfer has ahb_hreadyout low for up
to 2 cycles and then completes normally. A write then takes effect and a read returns the
register's value.

Hiiumaa-ASE interface specification
===================================

Hiiumaa-ASE takes send commands from the host queues, cuts each message into
256-byte chunks, picks one of the destination group's path slots for every
chunk and hands a chunk descriptor to the transport pipeline. Acknowledgments
from the fabric raise or lower the cost of the slot that carried the chunk and
mark the chunk done. When every chunk of a message has been acknowledged, the
message is retired on the completion interface and its message ID is reused.

This document gives what is seen at the ports and registers, with enough
detail to verify the block from. Bit fields are little-endian, and a field
written ``[a:b]`` occupies bits a down to b of its word. Reserved input bits
are ignored, and reserved output bits are zero.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``GROUPS``
     - 1,024
     - destination groups (10-bit group number)
   * - ``MESSAGES``
     - 1,024
     - outstanding messages (10-bit message ID)
   * - ``CHUNKS``
     - 64
     - most chunks in one message (6-bit chunk index)
   * - ``SLOTS``
     - 6
     - path slots per group, slots 0 and 1 minimal (package constant, 6 to 8)
   * - ``LINKS``
     - 64
     - global links, each with an 8-bit load
   * - cost
     - 7 bits
     - slot cost, 0 to 127, saturating
   * - generation
     - 4 bits
     - per message ID, counts retirements
   * - epoch
     - 2 bits
     - counts core resets

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ref_clk``
     - in
     - 100 MHz PLL reference; the PLL multiplies it by ``PLL_DIV`` (reset value 8)
   * - ``reg_clk``
     - in
     - 200 MHz register port clock
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock, replaces both internal clocks when ``scan_mode`` is high
   * - ``core_rst_n``
     - in
     - asynchronous core reset, active low
   * - ``reg_rst_n``
     - in
     - asynchronous register port reset, active low
   * - ``core_clk_north``, ``core_clk_east``
     - out
     - copies of the core clock for the host queues and the transport pipeline
   * - ``scan_mode``, ``scan_en``
     - in
     - test mode and shift enable, both low in normal operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains

The core clock (``core_clk``, 800 MHz) comes from the PLL. Every port of the
command, chunk, acknowledgment, link-load and completion interfaces is
sampled and driven by ``core_clk`` registers next to the pins. The
neighbours take their clock from ``core_clk_north`` (commands and
completions) and ``core_clk_east`` (chunks, acknowledgments and link load).
Each is fed from the core clock's tree so that its edge leaves the pin close
to the mean clock arrival of the port registers that it serves. The table
gives the measured offset, the edge at the pin less that mean, from run
route-10.
A neighbour counts its budgets from the forwarded edge and allows
for the offset. The register port works on ``reg_clk`` alone, and ``ref_clk``
drives only the PLL.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Offset at SS (ps)
     - Offset at FF (ps)
   * - ``core_clk_north``
     - 245 (commands and completions)
     - -19.2
     - -22.7
   * - ``core_clk_east``
     - 228 (chunks, acknowledgments and link load)
     - -43.0
     - -38.2

Every offset must lie within 5% of the period (62.5 ps) of the mean.

All clocks are asynchronous to each other.

Interfaces
----------

Every valid/ready interface transfers a word at a rising ``core_clk`` edge at
which both valid and ready are high. A sender holds valid and data steady
until the transfer. ``cmd_ready``, ``ack_ready``, ``chk_valid`` and
``cpl_valid`` are low whenever the core is in reset, and remain low after the
reset until the memory clear and the configuration load described under
Resets have finished.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 1, 1, 128
     - in, out, in
     - north
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - 1, 1, 64
     - out, in, out
     - north
   * - ``chk_valid``, ``chk_ready``, ``chk_data``
     - 1, 1, 128
     - out, in, out
     - east
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - 1, 1, 64
     - in, out, in
     - east
   * - ``ll_valid``, ``ll_data``
     - 1, 32
     - in, in
     - east
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 8, 32
     - in
     - west
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - west

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - tag
     - host tag, returned in the completion
   * - ``[25:16]``
     - group
     - destination group
   * - ``[31:26]``
     - last
     - number of chunks minus one (0 to 63)
   * - ``[47:32]``
     - node
     - destination endpoint within the group, copied to every descriptor
   * - ``[79:48]``
     - reserved
     -
   * - ``[127:80]``
     - address
     - 48-bit byte address of the message buffer

Chunk descriptor
~~~~~~~~~~~~~~~~

One descriptor is sent for each chunk, in command order, and within a message
in chunk order (index 0 first).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[47:0]``
     - address
     - command address + 256 x index, modulo 2^48
   * - ``[63:48]``
     - node
     - from the command
   * - ``[73:64]``
     - group
     - destination group
   * - ``[83:74]``
     - via
     - intermediate group of the slot (the destination group for slots 0 and 1)
   * - ``[89:84]``
     - link
     - global link of the slot
   * - ``[92:90]``
     - slot
     - chosen path slot
   * - ``[98:93]``
     - index
     - chunk index
   * - ``[104:99]``
     - last
     - from the command
   * - ``[114:105]``
     - id
     - message ID
   * - ``[118:115]``
     - generation
     - generation of the message ID
   * - ``[120:119]``
     - epoch
     - core reset epoch
   * - ``[127:121]``
     - reserved
     -

Acknowledgment word
~~~~~~~~~~~~~~~~~~~

The receiver echoes the descriptor's fields and adds its congestion
feedback.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - id
     - message ID
   * - ``[13:10]``
     - generation
     -
   * - ``[15:14]``
     - epoch
     -
   * - ``[21:16]``
     - index
     - chunk index
   * - ``[27:22]``
     - last
     -
   * - ``[37:28]``
     - group
     -
   * - ``[40:38]``
     - slot
     -
   * - ``[41]``
     - ecn
     - the chunk met an ECN mark
   * - ``[43:42]``
     - rtt
     - round-trip bucket, 0 (fast) to 3 (slow)
   * - ``[63:44]``
     - reserved
     -

Completion word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - tag
     - host tag of the command
   * - ``[25:16]``
     - group
     -
   * - ``[31:26]``
     - last
     -
   * - ``[41:32]``
     - id
     - message ID that is now free
   * - ``[63:42]``
     - reserved
     -

Link-load word
~~~~~~~~~~~~~~

``ll_valid`` has no ready. A word is taken at every edge at which
``ll_valid`` is high, and is dropped while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[5:0]``
     - link
     - global link number
   * - ``[7:6]``
     - reserved
     -
   * - ``[15:8]``
     - load
     - new load of that link, 0 to 255
   * - ``[31:16]``
     - reserved
     -

All 64 loads are zero after a core reset.

Path selection
--------------

Each chunk gets one slot. The slot's intermediate group and link are fixed
functions of the destination group ``g`` and the hash seed ``s``
(``HASH_SEED``):

.. list-table::
   :header-rows: 1

   * - Slot
     - via
     - link
   * - 0
     - ``g``
     - ``g mod 64``
   * - 1
     - ``g``
     - ``(g + 32) mod 64``
   * - k = 2 to ``SLOTS`` - 1
     - ``rotl10(g, (3k) mod 10) xor s xor (k << 7)``, 10 bits
     - ``via mod 64``

``rotl10(x, n)`` rotates the 10-bit value ``x`` left by ``n`` bits. For
example, with ``s`` = 0 and ``g`` = 5, slot 2 goes via ``rotl10(5, 6)`` xor
256 = 320 xor 256 = 64, on link 0.

The total of slot ``k`` is ``cost[g][k] + load[link] + (k >= 2 ? BIAS : 0)``,
computed without overflow. The chosen slot has the smallest total. Among
equal totals the first slot at or after the rotating pointer ``p``, counting
upward modulo ``SLOTS``, is taken. ``p`` is 0 after a core reset and advances
by one, modulo ``SLOTS``, after every descriptor, so descriptor number ``n``
since reset (counting from 0) breaks ties from slot ``n mod SLOTS``.

Timing of a selection
~~~~~~~~~~~~~~~~~~~~~

With the output queue empty, ``chk_ready`` high and no bank conflict, a
command accepted at edge 0 gives its first descriptor on ``chk_`` after edge
7, and a one-chunk command each cycle gives one descriptor each cycle. A
chunk's decision is made at the edge before its descriptor is first valid
if the queue was empty, and earlier otherwise. The decision uses the link
loads as written by ``ll_`` words accepted at least 3 edges before the
decision edge, and no later word, and the slot costs described below. The
bound of 10 cycles from command to first descriptor holds without bank
conflicts, with ``chk_ready`` high and while at least 128 IDs are free. With
only a few IDs free the free list needs a cycle for each 32-ID word that it
reads. The bound for a command that waits for the last free ID is given under
Messages and the completion tracker.

While ``chk_ready`` is low, chunks are still decided until the output queue
is full. At most 32 decided descriptors wait, so the decision for a
descriptor falls no earlier than the edge at which the descriptor 32 places
before it was taken.

Slot costs and feedback
-----------------------

Costs are kept for every group and slot, in eight banks selected by
``g[2:0]``. An acknowledgment whose epoch equals the current epoch and whose
slot is below ``SLOTS`` updates ``cost[group][slot]``:

* ``delta = (ecn ? ECN_WEIGHT : 0) + w[rtt]``, with ``w`` = 0, 1, 2, 4 for
  buckets 0 to 3
* if ``delta`` is 0, the cost falls by one unless it is already 0
* otherwise the cost becomes ``min(cost + delta, 127)``

The update does not depend on the message state, so a duplicate or late
acknowledgment from the current epoch also updates the cost. An
acknowledgment from another epoch updates nothing and is counted in
``EPOCH_DROPS``.

An acknowledgment accepted at edge A reads its bank at edge A + 1 and writes
the new cost at edge A + 3. A selection for the same group can read the bank
no earlier than edge A + 2, so the first decision that can see the update
falls at edge A + 6, and every decision from then on sees it. The
acknowledgment therefore affects selection within 6 cycles. Back-to-back acknowledgments to one group are all
applied, in order of acceptance.

Aging
~~~~~

Every cost decays in a paced sweep. A counter runs from 0 to
``AGE_INTERVAL`` - 1 and wraps. Bank ``b`` takes one aging step when the
counter equals ``b``. The step reads one row of the bank (the slot costs of one group,
rows in increasing order and wrapping after 127) and writes back every cost
of it as ``cost > 0 ? cost - 1 - (cost >> 3) : 0``. With the default interval
of 64, each cost is aged once every 8,192 cycles (10.2 us).

The counter holds 0 while the core is not ready. Bank 0 reads the row of its
first step at the edge that raises ``cmd_ready``, and the count then runs on
from 1. A register port reset leaves the counter running. When a new interval
reaches the core, a count at or above the new interval less one wraps to 0 at
the next edge, and a lower count runs on to the new limit.

An aging step and an acknowledgment to the same row both apply, in the order
of their bank reads. The order matters, because a raise saturates at 127 and
an aging step takes more from a higher cost and stops at 0. For example, a
cost of 125 with a raise of 4 read first becomes 127 and then 111, and with
the aging step read first it becomes 109 and then 113.

Bank arbitration
~~~~~~~~~~~~~~~~

A bank has one read per cycle. The aging step has priority in its reserved
cycle. Otherwise, when the selector and the feedback want the same bank in
one cycle, the one that lost the previous conflict on that bank wins, and the
feedback wins the first conflict after reset. The loser waits one cycle. An
acknowledgment and a selection for one group in one cycle therefore keep
their order of bank access, and the selection sees the acknowledgment only if
the acknowledgment's bank access came first and the rule above holds. The
bench may accept either outcome for a decision within 6 cycles of an
acknowledgment to the same bank.

Conflicts, aging steps and the acknowledgments queued ahead of it delay an
acknowledgment's bank read by at most 16 edges. An acknowledgment accepted at
edge A therefore reads its bank no later than edge A + 17, and every decision
from edge A + 22 on sees it.

Messages and the completion tracker
-----------------------------------

A command is given a free message ID. The free list searches upward from
the last ID given and wraps, one 32-ID word at a time, and hands out the free
IDs of the word that it has read in increasing order. Up to four IDs already
taken wait in the free list and two more in the chunker, and up to 31 more
wait in the word being read, so at most 37 IDs are found ahead of the
commands. The word that holds a command's ID is therefore read no earlier
than the acceptance of the command 38 places before it. An ID freed behind
the search, or freed after the search read its word, waits for the next lap,
so the order is round-robin but not exact. After a core reset the IDs 0, 1, 2
and so on are given in order while all are free, and an ID is never given
while its message is outstanding. The ID and its current generation go into every
descriptor of the message. An ID is in use from the moment the chunker takes
it from the free list, up to two IDs ahead of the commands that will carry
them. An ID with all its chunks acknowledged is
retired, and its generation advances by one (modulo 16) at the completion
test. The ID is freed when its completion is taken.

An acknowledgment reaches the tracker only if its epoch is the current one.
The tracker then checks, in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - index greater than last
     - dropped
     - ``MALFORMED_DROPS``
   * - ID not in use, or generation differs
     - dropped (stale or late)
     - ``STALE_DROPS``
   * - chunk already acknowledged
     - dropped (duplicate)
     - ``DUPLICATE_DROPS``
   * - otherwise
     - chunk marked; if every chunk from 0 to last is now marked, the message
       completes
     - ``ACKS``

The tracker uses the last field of the acknowledgment. A message completes
only when every chunk from 0 to last has been acknowledged, and it has no
timeout. The transport pipeline must therefore deliver one acknowledgment of
every chunk, or the message and its ID stay outstanding until the next core
reset.

An acknowledgment that completes a message ends the message's use of the ID
at once, so later acknowledgments to it are stale even while the completion
waits for ``cpl_ready``. Completions held by ``cpl_ready`` fill the retirement queue
and then stop ``ack_ready``, and with it the slot-cost feedback. Completions are sent in the order in which the messages
completed. Back-to-back acknowledgments to one message are all applied.

With ``cpl_ready`` high and no earlier completion still in the tracker, an
acknowledgment accepted at edge A that completes its message gives its
completion on ``cpl_`` after edge A + 9. It comes one edge later when the
context read has to let a context write go first, because the write is the
message's own or the bank's write queue is full.

An acknowledgment can be stale and still match when its ID has been reused a
multiple of 16 times since it was sent. With round-robin reuse and at most
half of the IDs outstanding, an ID is given again at most once every 512
messages, because every lap of the search gives at least every ID that was
free when the search passed it, so the generation covers acknowledgments up to 8,192 messages old
(10.5 us at one message per cycle). The transport pipeline must drop
acknowledgments older than that. The epoch covers acknowledgments from the
three previous core resets.

When no ID is free, commands wait in the two-entry command buffer and
``cmd_ready`` falls once it is full. Descriptors are never sent without an
ID. When the command at the head of the buffer waits for an ID that becomes
the only free one, and the completion that frees it is taken at edge C, the
command's first descriptor is on ``chk_`` after edge C + 13 to C + 16, with
``chk_ready`` high and no bank conflict. The span depends on where the free
list's search stands when the ID comes back.

Register port
-------------

An access starts at a rising ``reg_clk`` edge at which ``reg_req`` is high
and no access is pending. The requester holds ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` until the block raises ``reg_ack`` for one
cycle, with read data on ``reg_rdata`` in that cycle. At the edge where
``reg_ack`` is high the requester may drop ``reg_req`` or present the next
access. Unmapped addresses read as zero and ignore writes. ``reg_ack`` stays
low during a register port reset, and no access is taken.

The requester samples ``reg_ack`` high at the second rising ``reg_clk`` edge
after the one at which the access starts, so back-to-back accesses take three
cycles each. Two kinds of write can take longer. A configuration write that
meets the resend of the configuration after a reset (see below) is
acknowledged up to two cycles later, and a write to ``SNAPSHOT`` that finds a
copy under way up to 14 cycles later.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Reset by
     - Fields
   * - 0x00
     - ``PLL_CONTROL``
     - RW
     - 0
     - core reset
     - ``[0]`` hold the PLL in reset
   * - 0x01
     - ``PLL_DIV``
     - RW
     - 8
     - core reset
     - ``[5:0]`` PLL multiplier, 3 to 8 (see below). The block is timed at
       8. A write of 0 is forbidden, because the PLL then never locks. A
       write is taken only while ``PLL_CONTROL[0]`` is set and is ignored
       otherwise.
   * - 0x02
     - ``STATUS``
     - RO
     -
     -
     - ``[0]`` PLL locked, ``[1]`` core in reset, ``[2]`` the counter
       snapshot is older than the last core reset or was cleared to zero by
       a register reset (until the next snapshot), ``[3]`` snapshot busy,
       ``[4]`` core ready (memory clear and configuration load done)
   * - 0x04
     - ``BIAS``
     - RW
     - 16
     - register reset
     - ``[7:0]`` nonminimal bias
   * - 0x05
     - ``AGE_INTERVAL``
     - RW
     - 64
     - register reset
     - ``[15:0]`` cycles between aging steps of one bank; values below 8
       are stored as 8
   * - 0x06
     - ``ECN_WEIGHT``
     - RW
     - 16
     - register reset
     - ``[6:0]``
   * - 0x07
     - ``HASH_SEED``
     - RW
     - 0
     - register reset
     - ``[9:0]``
   * - 0x08
     - ``SNAPSHOT``
     - WO
     -
     -
     - any write takes a snapshot of every counter, and a read returns zero
   * - 0x10 to 0x17
     - counters
     - RO
     - 0
     - register reset
     - snapshot of ``CHUNKS``, ``ACKS``, ``COMPLETIONS``, ``LL_WORDS``,
       ``EPOCH_DROPS``, ``STALE_DROPS``, ``DUPLICATE_DROPS``,
       ``MALFORMED_DROPS``, in that order

The counters run in the core, are 32 bits wide, wrap, and are cleared by a
core reset. ``CHUNKS`` counts descriptors sent, ``ACKS`` acknowledgments that
marked a chunk, ``COMPLETIONS`` completions taken, and ``LL_WORDS`` link-load
words taken. A write to ``SNAPSHOT`` sets ``STATUS[3]`` until the copies are
readable, which takes at most 16 ``reg_clk`` cycles while the core runs.
Counter reads while ``STATUS[3]`` is set return the previous snapshot. A
write to ``SNAPSHOT`` while ``STATUS[3]`` is set waits until the earlier
copies are readable, which delays its ``reg_ack``, and then starts a new copy.
While the core is in reset no snapshot is taken, ``STATUS[3]`` clears, and
the counters read as the last snapshot with ``STATUS[2]`` set.

Configuration (``BIAS``, ``AGE_INTERVAL``, ``ECN_WEIGHT``, ``HASH_SEED``)
reaches the core within 16 ``reg_clk`` cycles of the write's ``reg_ack``. The
register block sends the whole configuration again after either reset ends,
so the core always runs with the values that read back. Each update is held
for three ``reg_clk`` cycles (15 ns). The core takes it through a two-stage
synchronizer and loads it in the next cycle, which needs up to four core
cycles when the first stage misses the change. Four core cycles fit in 15 ns
with a ``PLL_DIV`` of 3 (13.3 ns) but not with 2 (20 ns), so 3 is the lowest
multiplier.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves alone
   * - ``core_rst_n``
     - 20 ns
     - the PLL, ``PLL_CONTROL`` and ``PLL_DIV``, every core register, queue
       and counter, the message IDs, generations and link loads; the epoch
       advances by one
     - the register port, the configuration registers and the last counter
       snapshot
   * - ``reg_rst_n``
     - 10 ns
     - the register port, the configuration registers (to their reset
       values) and the counter snapshot
     - the PLL and its control, every core register, traffic and the epoch

Both are asserted asynchronously and released by synchronizers in their own
domains. The minimum lengths cover the asynchronous clears and the PLL's
reset input. Every synchronous register is cleared later, while the PLL
relocks (core) or during the two-cycle release (register port).

After ``core_rst_n`` rises, the PLL locks within 2 us of ``ref_clk``. The
core leaves reset four ``core_clk`` cycles after lock, clears every cost and
chunk bitmap row in 128 cycles, and then waits until the register block has
sent the configuration. Only then do ``cmd_ready`` and ``ack_ready`` rise and
``STATUS[4]`` set. Commands, acknowledgments and link-load words in flight at
a core reset are lost, and outstanding messages are never completed. Any
later acknowledgment for them carries an old epoch and is dropped.

``reg_clk`` must run from every core reset until ``STATUS[4]`` sets, because
the register block sends the configuration again only when it sees the core
leave reset. A core that restarts while ``reg_clk`` is stopped may never
become ready. At other times ``reg_clk`` may stop, and traffic runs on.

A register port reset alone leaves traffic running, and ``STATUS`` shows
the core's state and a write to ``SNAPSHOT`` is taken from the first access
after it. The configuration returns to its reset values, which the core
takes within 16 ``reg_clk`` cycles of the reset's release. A configuration
write that the reset cuts off may still reach the core before the reset
values do, and the core then runs with the written value until they arrive.

Register accesses during a core reset are served. Configuration writes are
kept and reach the core when it leaves reset, ``PLL_CONTROL`` and
``PLL_DIV`` are held at their reset values and ignore writes, and counter
reads return the last snapshot. The two PLL registers see ``core_rst_n``
through a two-stage ``reg_clk`` synchronizer. A write to either of them that
starts at or before the first rising ``reg_clk`` edge after ``core_rst_n``
rises is therefore ignored, and one that starts at the third edge or later is
taken. At the second edge either outcome is allowed.

PLL bring-up
~~~~~~~~~~~~

To change the multiplier, software writes 1 to ``PLL_CONTROL``, which resets
the PLL and, through loss of lock, the core. It then writes ``PLL_DIV`` and
writes 0 to ``PLL_CONTROL``, and polls ``STATUS[4]``.

Test mode
~~~~~~~~~

With ``scan_mode`` high, ``scan_clk`` clocks every register, the PLL is held
in reset, and the core reset follows ``core_rst_n`` alone, so a capture
cycle with ``scan_en`` low acts on the logic. ``scan_en`` high shifts the
chains from ``scan_in`` to ``scan_out``. In test mode every input and output
has a budget of 2.0 ns against ``scan_clk``.

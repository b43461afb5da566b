Completion protocol model check
===============================

Every message holds one of the 1,024 message IDs from the cycle its command is taken until its completion is
accepted on ``cpl_``. The free list hands out IDs round-robin from the last one given. For each ID the tracker
keeps a live bit and a 4-bit generation in flops, and the core keeps a 2-bit reset epoch that neither reset
clears and that steps by one at every release of the core reset. A descriptor carries the message ID, chunk
index, chunk count, generation and epoch, and its acknowledgment echoes all five. Acknowledgments return in any
order, can be duplicated, and can be late: after their message retired, after the ID was reused, or after a
core reset.

An acknowledgment passes three filters. The acknowledgment input in ``spray_core`` drops it when its epoch is
not the current one. The tracker then drops it as stale when the ID is not live or the generation differs, and
as a duplicate when its chunk bit is already set. Otherwise the tracker sets the bit in the bitmap word of the
ID. When every chunk from 0 to the acknowledgment's last is then marked, zero is written instead, the live bit
is cleared, the generation is incremented and the ID is queued for retirement. Retirement reads the message
context from its bank, presents the completion, and returns the ID to the free list once the completion has
been accepted.

We checked this protocol with two small Murphi models, run by rumur. The first follows whole messages
through allocation, duplication, late delivery and a core reset. The second follows the bitmap bank
read-modify-write and the retirement through the context bank, one clock edge at a time. It runs with two
timings: the plan's, in which the bank samples the address at edge 1 and the new word is written at edge 3,
and the tracker's as built, in which the update is registered once more and written at edge 4. In both
models every acknowledgment carries its descriptor's last chunk, so there the rule is the same as the word
equalling the mask of the chunk count, which is how the models test it. ``make model``
runs both models, and ``make model-counterexamples`` reproduces every counterexample below.

Decisions
---------

The protocol left some points open. The models were written with the choices below, and each choice that
matters has a counterexample run that shows what goes wrong without it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Question
     - Decision
     - Reason
   * - When the generation increments
     - At the completion test, in the same cycle as the zero write and the clearing of the live bit.
     - The tracker is then the only writer of generations apart from reset, and the free list hands out an
       ID with its current generation and no read-modify-write on its one-ID-per-cycle path. Between the
       test and the next allocation the cleared live bit already drops every acknowledgment, so an increment
       at allocation would protect nothing more. Moving both updates to the acceptance of the completion
       brings back the fault that the design review found for a duplicate arriving while the completion
       waits (run ``retire_at_acceptance``).
   * - What a core reset does to generations
     - They are reset to zero with the live bits, free list, queues and pipelines.
     - The epoch alone separates acknowledgments from before the reset. Keeping the generations would not
       help, because a message still outstanding at the reset never incremented its generation, so its ID
       comes back with the same value anyway. Zero also gives simulation a defined value.
   * - A retirement read of an ID whose context write is still queued
     - The read stalls. It is not issued while its bank's write queue holds an entry for the same ID, and the
       bank drains the queue in those cycles, so the stall lasts at most the queue depth.
     - The completion data then always comes from the bank's read register, and no 32-bit queue select sits
       in front of the completion register. Forwarding from the newest matching entry passes as well
       (run ``tracker_pipe_forwarding``). Forwarding from the oldest one fails, because one ID can have two
       writes queued (run ``context_oldest_entry``).
   * - Where live and generation are compared
     - Either in the test cycle against the flops, or sampled with the bitmap read if every completion still
       in the write history also marks the acknowledgment stale. The tracker as built does the second.
     - Sampled with the read and without that forwarding, a duplicate that follows the completing
       acknowledgment closely passes the check and completes the message a second time (runs
       ``table_check_at_entry`` and ``registered_no_completion_forward``).
   * - Forwarding depth in a bitmap bank
     - Every update written at or after the edge at which the bank samples the address. That is two updates
       with the plan's timing and three with the registered update.
     - One fewer, and an acknowledgment a few cycles behind another to the same word misses it (runs
       ``forwarding_one_deep`` and ``registered_forwarding_two_deep``).
   * - Context write before acknowledgment
     - A message's context write is in its bank's write queue before any acknowledgment of the message reaches
       the tracker. The message model sends descriptors only after that. The design may send them earlier,
       because the acknowledgment input holds back an acknowledgment whose ID matches a context post still
       waiting for ``ctx_ready``.
     - Otherwise the retirement can read the bank before the write has even reached the queue, and no stall
       or forwarding sees it (run ``chunks_before_context``).
   * - Flow control of the retirement queue
     - ``trk_ready`` is low unless the retirement queue has a free place for every acknowledgment taken and
       not yet past the test.
     - See Findings.
   * - Which counter takes a dropped acknowledgment
     - The first filter that drops it: epoch, then stale, then duplicate.
     - A duplicate that arrives after its message's completion test is therefore counted as stale.

Rules for the specification
---------------------------

The epoch and generation widths bound how long an acknowledgment may stay in the fabric, and the message
model shows that the bound is exact. With a 1-bit generation, an acknowledgment delivered after its ID was
allocated twice more completes the later message (run ``generation_wrap``), and with 2 bits the same happens
after four more allocations but never after three (runs ``generation_wrap_wide`` and ``messages_generation``).
The epoch behaves the same way with core resets. For the design's widths, an acknowledgment is dropped
correctly if, when it reaches the tracker's test, its ID has been allocated at most 15 more times since the
allocation it belongs to, and if at most 3 core resets have been released between its descriptor and its
acceptance on ``ack_``. The transport pipeline must deliver or discard every acknowledgment, duplicates
included, within these limits. With round-robin allocation one ID is reused 15 times only after 15 of its own
message lifetimes, and under light load after 15 passes over all 1,024 IDs.

The other rules follow from the decisions above: where live and generation are compared, forwarding of every
update in flight, the read stall on a matching context write, descriptors after the context write, and the
``trk_ready`` credit.

Models
------

``model/protocol/messages.m`` holds the message-level model. The tracker takes one acknowledgment at a time as
one step, and a core reset with its bitmap sweep is one step as well. The fabric holds up to three
acknowledgments, duplicates any of them at any time, and delivers them in any order. The host gives successive
messages on one ID different host tags, so that a stale context is always seen. A ghost record per ID holds
the latest allocation, its tag and count, and the chunks acknowledged by its own acknowledgments. Each
acknowledgment carries two ghost ages, the allocations of its ID and the core resets since it was made, and
the fabric forgets it once an age passes the lifetime under test.

``model/protocol/tracker_pipe.m`` holds the cycle model of one bitmap bank and one context bank, with two IDs
that share both (IDs 0 and 8 in the design). Each rule is one clock edge with all inputs chosen freely: an
acknowledgment of the latest allocation of an ID or of the one before, ``cpl_ready``, an allocation with its
posted context write, and a retirement read of some ID outside the model, which takes the context bank for the
edge. The tables are the bitmap words, live bits, generations, free bits and context words. The pipeline has
the port register, the sampled address, the read register, the test, and a history of the last three updates
for forwarding, then a retirement queue, the context read, and the completion register. Constants select the
plan's timing or the registered update, where live and generation are read and the forwarding is three deep.
A ghost reference classifies every acknowledgment at the test and holds the expected bitmap word.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - ``messages.m``
     - ``tracker_pipe.m``
   * - Message IDs
     - 1,024
     - 2, one context bank
     - 2, one bitmap bank and one context bank
   * - Chunks per message
     - 1 to 64
     - 1 or 2 (1 in the wide runs)
     - 1 or 2
   * - Generation
     - 4 bits
     - 1 bit (2 in ``messages_generation``)
     - 1 bit
   * - Reset epoch
     - 2 bits
     - 1 bit (2 in ``messages_epoch``)
     - not modelled
   * - Core resets
     - any
     - 1 (3 in ``messages_epoch``)
     - none
   * - Acknowledgments in flight
     - any
     - 3 in the fabric
     - 3 in the pipeline, 4 with the registered update
   * - Bitmap write
     - edge 4
     - no timing
     - edge 3, or edge 4 in ``tracker_pipe_registered``
   * - Acknowledgment lifetime
     - 15 reuses, 3 resets
     - 1 reuse and 1 reset (3 and 3 in the wide runs)
     - the latest allocation and the one before
   * - Context write queue
     - 2 to 4 entries
     - 2
     - 2
   * - Retirement queue
     - 8, with the ``trk_ready`` credit
     - 2
     - 3, with the ``trk_ready`` credit

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - How it is checked
   * - Ownership
     - The tracker accepts only acknowledgments of the ID's latest allocation made since the last core reset,
       a completion needs every chunk acknowledged by that allocation, and no message completes twice. The
       cycle model compares the handling of each acknowledgment (stale, duplicate, update or completion) and
       each written word with its reference.
   * - Order
     - An ID is allocated only after its completion was accepted, with a zero bitmap word and the live bit
       clear, and the free bits always agree with the ghost records.
   * - Data
     - Every completion carries the host tag (and in the message model the chunk count) of its own
       allocation, never a context that was not written.
   * - Deadlock
     - Once traffic stops, a quiescent state must be reachable from every state: no message outstanding, every
       ID free, queues, pipeline and fabric empty. The message model uses a rumur liveness property. The
       cycle model runs, from every state it reaches, 24 edges with ``cpl_ready`` high and each missing
       acknowledgment delivered once, which reaches quiescence from states entered with ``cpl_ready`` held
       low and ``trk_ready`` low.

Cover properties make sure the cases of interest happen in the passing runs, and a cover that is never hit
fails the run. Among them are a pre-reset acknowledgment dropped by epoch, an earlier allocation's
acknowledgment dropped while its ID is live again, a retirement while its context write is still queued,
the test meeting the update one and two edges ahead, an acknowledgment one cycle behind the completion of its
message,
reuse of an ID with an acknowledgment of its last allocation still in the pipeline, and ``trk_ready`` low.

Results
-------

We used rumur 2025.02.02, with the verifiers compiled by ``cc -O2 -mcx16`` and run on four threads. Its own
deadlock detection is off, because the deadlock property above replaces it. The six runs of ``make model``
take about 13 minutes in all, and the counterexample runs about five.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - as in Sizes
     - 5,634,892
     - 27,579,028
     - 117 s
     - no error
   * - ``messages_generation``
     - 2-bit generation, lifetime 3 reuses, 1 chunk
     - 4,837,256
     - 23,864,776
     - 89 s
     - no error
   * - ``messages_epoch``
     - 2-bit epoch, 3 resets, lifetime 3 resets, 1 chunk
     - 1,193,710
     - 6,005,616
     - 23 s
     - no error
   * - ``tracker_pipe``
     - plan timing, read stall on a matching context write
     - 867,840
     - 16,361,560
     - 112 s
     - no error
   * - ``tracker_pipe_registered``
     - registered update, three-deep forwarding, live and generation read with the word
     - 1,566,072
     - 27,550,312
     - 188 s
     - no error
   * - ``tracker_pipe_forwarding``
     - plan timing, forwarding from the newest matching context write instead of the stall
     - 1,443,400
     - 31,881,980
     - 194 s
     - no error

Counterexamples
---------------

Each counterexample run changes the constants in its row and must report the error below. They run on one
thread, so the trace is the same every time, and each trace is kept in its log under ``build/model``. Each one
is also a line of the protocol case list among the test inputs, from which the testbench builds a directed
case.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Change
     - Trace
   * - ``generation_wrap``
     - ack lifetime 2 reuses, 1-bit generation
     - A one-chunk message on ID 0 is acknowledged and the acknowledgment duplicated. The original completes
       it. ID 1 stays busy, so ID 0 is allocated twice more, and the duplicate completes the third message
       before its own acknowledgment arrives.
   * - ``generation_wrap_wide``
     - lifetime 4 reuses, 2-bit generation
     - The same after four reuses.
   * - ``epoch_wrap``
     - 2 resets, 1-bit epoch
     - An acknowledgment of a message outstanding over two core resets matches epoch and generation (both
       back at their old values) and completes the next message on its ID.
   * - ``epoch_wrap_wide``
     - 4 resets, 2-bit epoch
     - The same after four resets.
   * - ``retire_at_acceptance``
     - live and generation updated when the completion is accepted
     - The duplicate of a one-chunk message's acknowledgment arrives while the completion waits. It finds the
       ID live and the word zeroed and is taken as a new chunk of the next message on that ID.
   * - ``context_no_stall``
     - no stall, no forwarding
     - A one-chunk message completes before its context write leaves the queue, and the retirement reads a
       word that was never written.
   * - ``chunks_before_context``
     - descriptors may precede the context write
     - The acknowledgment returns and the message retires while its context write has not reached the queue.
   * - ``forwarding_one_deep``
     - one-deep forwarding
     - A two-chunk message gets its chunk 0 acknowledgment and, one idle cycle later, a duplicate. The
       duplicate samples the word at the edge where the first writes it, finds the bit clear and is taken as
       new. With chunk 1 in its place, the bit of chunk 0 is lost and the message never completes.
   * - ``table_check_at_entry``
     - live and generation read with the word, plan timing
     - The acknowledgment of a one-chunk message and its duplicate arrive on consecutive cycles. The
       duplicate passed its check before the first completed, sees the forwarded zero word, and completes
       the message again.
   * - ``registered_forwarding_two_deep``
     - two-deep forwarding, registered update
     - The duplicate of a one-chunk message's acknowledgment follows it after two idle cycles. The
       completion has left the two-deep history but has not yet cleared the live bit that the duplicate
       read, and the message completes again.
   * - ``registered_no_completion_forward``
     - no completion forwarding, registered update
     - As in ``table_check_at_entry``.
   * - ``context_unguarded``
     - no stall, no forwarding, cycle model
     - Reads of other IDs hold the context bank while a one-chunk message is allocated and acknowledged at
       once. Its retirement read goes first and finds its own write still queued.
   * - ``context_oldest_entry``
     - forwarding from the oldest matching entry
     - With the writes held as above, an ID retires by forwarding, is allocated again, and queues a second
       write behind its first. The second retirement takes the first write's context.

.. list-table:: Counterexample runs
   :header-rows: 1

   * - Run
     - States to the error
     - Time
   * - ``generation_wrap``
     - 235,700
     - 3 s
   * - ``generation_wrap_wide``
     - 298,601
     - 4 s
   * - ``epoch_wrap``
     - 1,520
     - 0 s
   * - ``epoch_wrap_wide``
     - 2,301
     - 0 s
   * - ``retire_at_acceptance``
     - 510
     - 0 s
   * - ``context_no_stall``
     - 519
     - 0 s
   * - ``chunks_before_context``
     - 421
     - 0 s
   * - ``forwarding_one_deep``
     - 36,003
     - 6 s
   * - ``table_check_at_entry``
     - 10,575
     - 2 s
   * - ``registered_forwarding_two_deep``
     - 67,396
     - 13 s
   * - ``registered_no_completion_forward``
     - 10,575
     - 3 s
   * - ``context_unguarded``
     - 71,222
     - 13 s
   * - ``context_oldest_entry``
     - 526,226
     - 190 s

Findings
--------

The plan says that live and generation are read on every acknowledgment but not in which cycle. A read in the
test cycle needs no more than the flops. A read together with the bitmap word, as in the tracker as built, is
safe only because the completions in the write history are forwarded along with the words, and both runs of
that structure pass.

The forwarding in a bitmap bank must cover every update written at or after the edge at which the macro
samples the address. That is two updates with the plan's timing and three in the tracker as built, which has
three.

The retirement queue has no flow control in the plan. With ``cpl_ready`` held low every outstanding message can
complete, up to 1,024 of them, so the tracker must drop ``trk_ready`` as in the decision above, and the tracker
as built does. Because ``ack_ready`` follows ``trk_ready``, holding completions also stops the slot cost
feedback, and the specification should say so. With two IDs the model cannot overflow a queue of three, so this
fault was found by reading and not by a run.

Reads first on a context bank can hold a posted write for as long as retirements of IDs in that bank follow
each other, so a message can retire with its own context write still queued in normal operation, and the stall
is not a rare path. The design lets a full write queue go first, which bounds the wait of the second entry but
not of a single one.

Open points
-----------

The epoch has no reset, so it is unknown at power-up in a four-state simulation and stays unknown after every
increment. It reaches the descriptors and the epoch compare of the acknowledgment input, so a simulation with
traffic needs a value deposited at time zero. Clearing it with ``reg_rst_n`` is no remedy, since a register
reset alone in mid-traffic would then strand every outstanding message. The models take any power-up value,
since only differences between epochs matter.

What the models leave out
-------------------------

* The drop counters. The models check which filter drops an acknowledgment, not the counts.
* In the message model, the cycle timing of the tracker, the sweep and the reset, the two IDs prefetched by
  the chunker, the slot cost feedback, and back-pressure on ``ack_ready``. The fabric never loses an
  acknowledgment of an outstanding message.
* In the cycle model, core resets and epochs, acknowledgments two or more allocations old (the ID is not
  reused while one of the previous allocation is still in the pipeline), the check of the chunk index
  against the count, and the completions of the IDs outside the model. A read at the edge that writes the
  same row is taken to return the old word, and forwarding makes the result the same either way.
* Of the design's retirement path, the priority of a full context write queue over the read, the
  three-entry completion queue in front of ``cpl_``, and the depth of eight. The model reads first
  whenever it can, which holds the writes longer than the design does.
* The deadlock check of the cycle model follows one drain schedule, so it shows that quiescence is reachable
  and does not search all schedules.
* Sizes beyond those in the table, in particular more than two IDs per bank and messages of more than two
  chunks.

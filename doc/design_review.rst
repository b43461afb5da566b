Design review
=============

These are the faults found in the plan before design work, and a second set
of cases found later against the plan and the requirements. Each row gives
the failing case, its severity, the fix now in the specification or the
reason for none, and the bench run or flow run that shows the fix. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1: one-chunk messages need a context write and a retirement read
       per cycle on four single-port context banks
     - serious
     - posted write queue per context bank, reads first, ready on ``ctx_``
     - ``test=single`` (977 or more per 1,000 cycles)
   * - DR-2: the aging sweep starves on a busy bank, so a slot raised by an
       ECN burst never decays
     - serious
     - one reserved read per bank every ``AGE_INTERVAL`` cycles, ahead of
       both other readers
     - ``test=aging``
   * - DR-3: a sweep in every idle cycle uses up the idle power budget
     - serious
     - the paced sweep of DR-2 with the slice clock gates closed between
       steps
     - idle-versus-load power report
   * - DR-4: feedback had no flow control across the partition boundary,
       and cost updates were lost
     - serious
     - acknowledgment input inside ``spray_core`` with a feedback queue,
       ``trk_`` with valid and ready, ``ack_ready`` registered from both
     - ``test=aging`` (full-rate acknowledgments on one group, no update
       lost)
   * - DR-5: one command entry with a registered ``cmd_ready`` loses a
       cycle per message
     - serious
     - two-entry command buffer and two prefetched IDs
     - ``test=single``
   * - DR-6: the pipeline tables left out the memory's own edge, and an
       acknowledgment reached selection after 7 or 8 cycles
     - serious
     - acknowledgment registered once inside ``spray_core`` beside the cost
       banks; decision that first sees it at edge 5, ``chk_valid`` at edge 7
     - ``test=conflicts`` (latency assertions of 10 and 6 cycles)
   * - DR-7: the register port could not serve a core domain in reset
     - serious
     - register block in the ``reg_clk`` domain, held configuration with an
       update toggle, counter snapshots, core-reset status bit
     - ``test=pll``, ``test=resets``
   * - DR-8: stale, duplicate and late acknowledgments could complete the
       wrong message
     - serious
     - live bit and generation per ID, reset epoch, round-robin allocation
     - protocol model, ``test=stale``
   * - DR-9: a selection held by ``chk_ready`` back-pressure missed
       acknowledgments
     - serious
     - a chunk enters arbitration only against a free place in the output
       queue
     - ``test=backpressure``
   * - DR-10: ``reg_rst_n`` alone disturbed the PLL
     - serious
     - PLL control reset by the core reset only; PLL reset is the OR of the
       core reset, the PLL reset bit and ``scan_mode``
     - ``test=resets``
   * - DR-11: synchronous resets need clock edges that a PLL in reset does
       not give
     - minor
     - asynchronously cleared enables on the four handshake outputs, clock
       gates open during reset
     - four-state simulation, bench checks during reset
   * - DR-12: scan shift toggled the PLL's reset and divider
     - minor
     - ``scan_mode`` is ORed into the PLL reset
     - scan shift simulation
   * - DR-13: hold buffers on memory inputs were not in the cell budget
     - minor
     - write masks tied in the wrappers, buffers budgeted at both levels
     - hold buffer count of the first routed run
   * - DR-14: two utilization figures, and a dense partition
     - minor
     - flat utilization by the project's own script, partition strip at
       about 58%
     - floorplan check at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1: the neighbours had no clock of known phase to ``core_clk``, so
       the port budgets could not hold in silicon
     - serious
     - ``core_clk_north`` and ``core_clk_east`` outputs fed from the tree
       at the port registers' mean arrival, constrained as generated clocks;
       ``core_clk_east`` leaves between the link-load and chunk pins
     - bench samples every port on these clocks; ``make forwarded-clock`` in
       run route-10: -19.2 and -43.0 ps at SS, -22.7 and -38.2 ps at FF
       (north, east), within 62.5 ps
   * - R2-2: one-bit generation and epoch repeat, so an old acknowledgment
       could complete a new message
     - serious
     - 4-bit generation and 2-bit epoch, with the acknowledgment lifetime
       they cover stated in the interface specification
     - protocol model, ``test=stale``
   * - R2-3: ``reg_rst_n`` alone changed the epoch and stranded every
       outstanding message
     - serious
     - the epoch lives in the core, has no reset and advances at each core
       reset release
     - ``test=resets``
   * - R2-4: after a reset of one domain, the core's configuration depended
       on whether the update count was odd or even
     - serious
     - the register block sends the whole configuration after either reset
       ends, and the core keeps ``cmd_ready`` and ``ack_ready`` low until it
       has loaded it
     - ``test=config``
   * - R2-5: scan mode held the core in reset, so capture cycles tested
       nothing
     - serious
     - in test mode the core reset follows ``core_rst_n`` alone
     - ``test=scan``
   * - R2-6: the slot-cost memories were never initialised
     - serious
     - every cost row is cleared in 128 cycles after each core reset,
       beside the bitmap clear
     - ``test=resets``

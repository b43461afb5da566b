route-2: reset from random starts, partition closure and the top's balanced tree
================================================================================

Both levels were synthesized again after the reset change below and taken to
GDS. The partition's views were written from its routed database, one corner
per session, and the top was built on them. ``signoff run`` was run in full
on both levels.

Changes from route-1
--------------------

- RTL: ``core_rst_n`` clears a synchronizer of its own at the top, and the
  partition takes it on a new input ``rst_raw_n``. With lock already low at
  power-up, the lock-qualified reset never changed and the synchronizers kept
  their random start, so the free-list and selector assertions fired on the
  first clock edge. The twelve bench runs now pass in RTL from five random
  starts, all ones and all zeros (84 runs), and gate-level simulation passes.
- Flow: ``remove_buffers`` in global placement was given one list argument
  and removed every buffer of the design, port buffers included. It now takes
  the names one by one, and 59 of the 60 partition ports that met logic
  directly have their buffer.
- Flow: each memory's clock pins get a BUFx12 of their own beside the leaf
  buffer nearest to them. The two pins (50 fF) on a register leaf net gave
  70 to 74 ps of clock slew at TT against 60.
- Flow: ``repair_design`` keeps 15% slew and 10% capacitance margin at the
  tree and at global routing.
- Partition: M5 straps at 2.7 um and M7 straps at 5.4 um, twice as dense.
- Partition: ``scan_in`` is budgeted like the ports toward the top's
  registers in both modes, so the flow repairs its hold.
- Final stage: a cell on a path that still misses hold at FF goes to the next
  slower threshold. One BUFx2 went from LVT to RVT in the partition.
- Top: BUFx12 stages at the root of the top's own tree clock its registers as
  late as the partition's at SS, from the partition's measured latency.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router markers
     - Cells
     - Cell area (um2)
   * - spray_core
     - global route
     - +6.5
     - +5.4
     - 0
     -
     - 28,139
     - 3,926
   * - spray_core
     - final, extracted
     - +39.2
     - +1.3
     -
     - 0
     - 28,139
     - 3,926

Register clock latency in the partition is 392 to 471 ps at SS (skew 79 ps)
and 219 to 279 ps at FF. Its mean latency behind the clock pin is 394.4 ps at
SS, 294.6 ps at TT and 237.9 ps at FF.

Sign-off of the partition
-------------------------

With the rows of ``signoff/pending`` as they stood before the run, every
check passed except those rows, which the command reported as no longer
failing, and ``electrical``::

    FAIL  electrical   12 of 14 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Static drop, gate-level simulation from random starts, hold in both modes,
clock slew at TT and signal slew now pass. Power is 29.7 mW on the workload
run at TT. The run with the updated ``signoff/pending`` is described below.

Attempts that did not land
--------------------------

- An ECO stage on the routed partition (incremental global route, 7 hold
  buffers and a scan-enable port buffer, then detailed route) made the
  detailed router route every net again, with 288,260 violations after half
  of its first pass. It was stopped, and the threshold swap above replaced it
  for hold.
- Balancing the top at FF took nine root stages. Their delay at SS is about
  twice that at FF, so the top's registers came 210 ps after the partition's
  at SS, and the ports that pass straight into the partition missed setup by
  up to 120 ps at global routing. The run was stopped.
- Budgeting the partition's pass-through inputs 80 ps early (``-min -80``)
  took about 1,200 hold cells on those inputs and left setup at -77 ps after
  global routing. That run was stopped too, and the budgets stay at zero.

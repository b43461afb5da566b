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
   * - hiiumaa
     - global route
     - +27.0
     - -18.9
     - 0
     -
     - 43,585
     - 7,381
   * - hiiumaa
     - final, extracted
     - +15.4
     - -17.3
     -
     - 0
     - 43,585
     - 7,381

Register clock latency in the partition is 392 to 471 ps at SS (skew 79 ps)
and 219 to 279 ps at FF. Its mean latency behind the clock pin is 394.4 ps at
SS, 294.6 ps at TT and 237.9 ps at FF.

At the top the partition's clock pin sits 322 ps behind the clock's source
at SS, so its registers are clocked at 717 ps. Three BUFx12 stages at the
root of the top's own tree brought the top's registers from 705 ps to 729 ps
(the first stage, which takes the root net's wire off the tree, made them
20 ps earlier). Register latency at the top is 690 to 792 ps at SS (skew
102 ps) and 398 to 473 ps at FF. Global routing of the top had no overflow,
and its detailed route ended with no violations. No cell on the top's
remaining hold paths could take a slower threshold, since those paths run
straight from a register or port to a memory or scan pin.

Sign-off of the partition
-------------------------

With the rows of ``signoff/pending`` as they stood before the run, every
check passed except those rows, which the command reported as no longer
failing, and ``electrical``::

    FAIL  electrical   12 of 14 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Static drop, gate-level simulation from random starts, hold in both modes,
clock slew at TT and signal slew now pass. Power is 29.7 mW on the workload
run at TT. With ``signoff/pending`` updated to the run's results, ``signoff run`` of the
partition gives SIGNOFF OPEN with 26 checks passed and only the scan enable's
port buffer open. Its setup slack is +40.8 ps and its hold slack +1.28 ps
(``runs/excerpts/route2_spray_core_signoff.txt``).

Sign-off of the top
-------------------

``signoff run signoff/hiiumaa.toml`` on the route-2 top gives setup +14.3 ps
at SS. These failed, and stand in ``signoff/pending``::

    FAIL  electrical   slew/func/SS: 4 pins over; worst clkbuf_0_tracker_clk/A 0.3329 ns
                       port_buffers: 353 ports meet logic with no buffer or pad between
    FAIL  slack        hold/func/FF: -0.017255 ns, u_tracker.gen_bitmap[0].u_bitmap_bank.wr_data[23]_reg/QN
                         to u_tracker.gen_bitmap[2].u_bitmap_bank.u_macro/wdata_in[23]; 24 endpoints
                       hold/shift/SS: -0.46234 ns, reg_rdata[30]_reg/QN to u_tracker.test_ack[0]_reg/SI; 14 endpoints
                       output_hold/shift/SS: -0.17301 ns, reg_rdata[10]_reg/QN to reg_rdata[10]; 33 endpoints
    FAIL  clocks       port_skew/func/SS/core_clk: 0.062533 ns (at most 0.0625), free_valid_reg/CLK
                       slew/func/TT: 130.75 ps (at most 60), u_reg_block.u_lock_sync/stage[0]_reg/CLK; 70 pins
    FAIL  equiv, rtl   macros: 8 of 1649 macro inputs differ: u_spray/scan_in[0] to [7]
    FAIL  crossings    an entry for core_ready_reg that no crossing takes any longer

The crossing entry was removed after the run, and ``--only crossings`` then
passed. ``levels`` is open because the partition's run is OPEN. These passed:
lvs, drc (72 of 360 windows), routing, grid, ir (1.50% on VDD, 1.65% on VSS,
limit 2.0%), gatesim from random starts, bench, coverage (100% of lines,
99.6% of branches), mutants (90%), power (98.8 mW on the workload at TT),
macros, sdc, constrained and exceptions. The summary lines are in
``runs/excerpts/route2_hiiumaa_signoff.txt``.

Own target checks
-----------------

``make slvt-share`` gives 8.5% SLVT (6,071 of 71,724 cells) and
``make flat-utilization`` 56.0% (cells and taps with the macros, over the
core), or 43.8% counting standard cells only over the core less the macros.
Both failed on their broken inputs (``runs/excerpts/route2_targets.txt``).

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

RTL freeze
----------

The RTL is frozen at the commit that adds this record. Sign-off of both
levels found no fault in the RTL after the reset change of this run, and the
remaining misses are in the layout and the flow. From here on an RTL change
needs a reason from a report, a review or a failing test, and coverage runs
in continuous integration at both levels.

The flat utilization measured on route-2 is 56.0%: 11,486 um2 of cells and
taps and 6,799 um2 of macros over the top's core of 32,640 um2. At 52% the
same content needs a core of 35,163 um2. With the 2.16 um core margin, an
aspect ratio of 1.6:1 and rows of 0.27 um, that gives a die of
242.784 x 151.74 um (36,840 um2) and a core of 238.464 x 147.42 um
(35,154 um2, 52.0%), against today's 234.144 x 146.34 um.

Hiiumaa-ASE power
=================

Most of the block's power goes to its twenty memories and the PLL. The
standard cells are a small share, and their idle power is set mainly by the
clock. The core clock leaves the PLL at the south edge, passes the core
clock mux and runs on a short ungated trunk to the partition's clock pin and
to the top's unit clock gates. Each unit has its own gate, and synthesis
adds gates for register groups behind it, so a unit with no work sees only
the trunk and the clock pin of its gate. The register domain has a small tree
of its own on ``reg_clk`` (200 MHz). The PLL draws 4 mW from ``VDDPLL``.

The specification limits standard-cell idle power to 15% of full-load power,
with the PLL locked and only link-load updates arriving. The memories and the
PLL are left out of that ratio and are reported beside it.

Workload windows
----------------

Both windows come from one run of the testbench's sustained workload
(``+test=workload``, reference clock at 10 ns, so the core clock runs at
1.25 ns) on the final netlists of both levels. The run prints the start and
end of each window as ``FIGURE idle_start_ns``, ``idle_end_ns``,
``load_start_ns`` and ``load_end_ns``.

.. list-table::
   :header-rows: 1

   * - Window
     - Length
     - What the bench does
   * - idle
     - 3,200 cycles (4.0 us)
     - The PLL is locked and the core is out of reset, configured and
       drained after the aging calibration. No command, acknowledgment or
       register access is sent. A link-load word arrives in half of the
       cycles, at random, and the window opens 200 cycles after these words
       start. The aging sweep keeps its default interval of 64 cycles.
   * - full load
     - 4,800 cycles (6.0 us)
     - Six commands are always queued, so ``cmd_valid`` stays high, and
       ``chk_ready`` is held high. Every descriptor is acknowledged 48 to
       120 cycles after it is taken, and an acknowledgment is held back
       while the selector is about to read its bank. A link-load word
       arrives in 12% of the cycles. The window opens 600 cycles after the
       generator starts and measures 985 chunks and 984 acknowledgments per
       1,000 cycles.

In the idle window of route-5 the dump shows ``cmd_valid``, ``ack_valid``
and ``reg_req`` low throughout and 1,601 link-load words (``ll_valid``
sampled at the falling edges of ``core_clk_east``).

Measurement
-----------

``make idle-power`` builds the bench on the final netlists with Verilator.
The cells are modelled from the functions in the kit's Liberty files, so the
simulation has no cell delays. After a first run has given the window
times, the run is repeated twice, each time dumping the values of one
window. An ``sta`` session per window then links both levels flat,
reads each level's SPEF (the partition's under ``u_spray``), the top's
functional SDC and the TT libraries, reads the dump and sums the power of
every instance into these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
   * - clock tree ahead of the gates
     - Clock buffers, inverters and muxes between a clock source and the
       first clock gate, the leaf buffers of ungated registers included
   * - gated clock tree
     - The clock gates and every clock cell behind one
   * - registers
     - Flip-flops and synchronizers
   * - combinational
     - All other standard cells
   * - leakage
     - Leakage of every standard cell of the level
   * - memories, PLL
     - Reported beside the standard cells, leakage included

A clock cell is one whose outputs all carry a clock, as in ``report_power``.
The first four groups are dynamic power (internal and switching). The
partition's level holds every cell under ``u_spray``. The check fails when
fewer than 95% of the pins take their activity from the dump, when a clock
cell is not reached from a clock source, or when the groups differ from
``report_power``'s own groups by more than 0.1% of the standard-cell power.
It writes the table to ``build/targets/idle-power/final/power_report.txt``,
and the figures below are copied from that file.

Results
-------

Standard-cell power at TT in mW, from ``make idle-power`` on the route-10
netlists and parasitics (a clean build of 5c479db):

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Idle
     - Full load
   * - hiiumaa
     - clock tree ahead of the gates
     - 0.492
     - 0.492
   * - hiiumaa
     - gated clock tree
     - 0.047
     - 2.618
   * - hiiumaa
     - registers
     - 0.132
     - 1.722
   * - hiiumaa
     - combinational
     - 0.005
     - 0.903
   * - hiiumaa
     - leakage
     - 0.160
     - 0.151
   * - hiiumaa
     - standard cells
     - 0.836
     - 5.885
   * - spray_core
     - clock tree ahead of the gates
     - 0.332
     - 0.332
   * - spray_core
     - gated clock tree
     - 0.108
     - 2.421
   * - spray_core
     - registers
     - 0.219
     - 2.371
   * - spray_core
     - combinational
     - 0.141
     - 0.733
   * - spray_core
     - leakage
     - 0.038
     - 0.034
   * - spray_core
     - standard cells
     - 0.838
     - 5.891
   * - both
     - standard cells
     - 1.674
     - 11.776

The macros in the same run, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Idle
     - Full load
   * - hiiumaa
     - twelve memories (bitmap and context banks)
     - 1.547
     - 44.615
   * - hiiumaa
     - PLL
     - 4.004
     - 4.004
   * - spray_core
     - eight cost banks
     - 2.650
     - 14.036

Idle is 14.2% of full load (1.674 of 11.776 mW), within the specification's
limit. With the memories and the PLL, the full-load window comes to
74.43 mW.

The tree ahead of the gates draws the same 0.824 mW in both windows, since
it switches at every edge. It is half of the idle figure, so the margin to
the limit depends on keeping that trunk short. At idle the top's memories
draw only their leakage. The cost banks are clocked for the aging sweep
alone, one step per bank every 64 cycles.

Sign-off's figure
-----------------

The first sign-off run of route-5 (at 2eb6571) reports 98.43 mW for
``hiiumaa`` on the full-load window. That figure holds more than the
table above. Sign-off counts the partition with the 29.52 mW of its own
run, and the configuration of that commit added ``power.macro_mw``
(1.2 mW) to the Liberty power of every memory. Its total breaks down as
follows, in mW, from its per-instance table (``power/instances.tsv``):

.. list-table:: Sign-off power at TT, route-5, first run
   :header-rows: 1

   * - Part
     - hiiumaa
     - spray_core
   * - standard cells
     - 5.885
     - 5.884
   * - memories, Liberty power
     - 44.617
     - 14.037
   * - memories, 1.2 mW each added by the configuration
     - 14.400
     - 9.600
   * - PLL
     - 4.004
     -
   * - level total
     - 68.905
     - 29.520

The 1.2 mW is what the requirement assumes for each SRAM in the drop
budget. ``power.macro_mw`` adds to the Liberty figure instead of replacing
it, and the Liberty views already give 1.6 to 4.4 mW a bank on this window,
so the configuration at 8d17d2a gives none. Its run reads 74.4 mW at the
top with the partition's 19.9 mW, 24.0 mW less than the first, 9.6 mW of it
in the partition. Route-10's sign-off, with the same configuration, reads
74.5 mW at the top and 20.0 mW in the partition.

In route-5 the standard cells agreed with our check within 0.1% at the top
and 0.5% in the partition. Each sign-off level is run alone, with a
configured load of 10 fF on every output port and the partition seen from
the top through its abstract, while our check sees the real nets across the
boundary. We take that to be the cause, but have not traced it.

Estimates
---------

- The memories have only the kit's typical views, so their power is
  whatever those Liberty files state.
- The PLL's 4 mW is the clocking team's figure, which we wrote into the
  PLL's Liberty view as leakage.
- Activity comes from a simulation without cell delays, so glitches are
  not counted, and combinational power is low by that amount.
- Only TT is reported, on the flow's own extraction of each level.
- Both windows come from one run with one seed, and the idle link-load rate
  is the bench's choice. About 0.8% of the pins take no value from the dump,
  and ``sta`` propagates activity to them.

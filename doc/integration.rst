Hiiumaa-ASE integration notes
=============================

Hiiumaa-ASE reaches the chip as one hard block, ``hiiumaa``, of 242.784 x
151.74 um in ASAP7. It contains the hardened partition ``spray_core``, twenty
SRAMs and its own PLL, and it runs at 800 MHz from that PLL. Signals are
routed on M1 to M7, and the block's supply grid on M8 and M9 takes the
flip-chip bumps directly. What is seen at the ports and registers is given in
the interface specification. Every figure here comes from run route-4 unless
the text says otherwise. The flow has changed since that run in the feed of
the forwarded clocks, the east clock pin and the power grid, and the figures
that these changes move are marked as pending the final run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Upper right (um)
   * - die
     - 0, 0
     - 242.784, 151.74
   * - core (2.16 um margin)
     - 2.16, 2.16
     - 240.624, 149.58
   * - partition ``u_spray``
     - 162.816, 2.304
     - 236.256, 144.054
   * - PLL ``u_clock_reset.u_pll`` (R0)
     - 106.32, 2.16
     - 136.32, 32.16
   * - PLL keep-out (6 um, rows cut)
     - 100.32, 2.16
     - 142.32, 38.16

The twelve tracker memories stand in four columns against the west edge. The
partition fills the east side, with channels of 4.4 um east of it and 5.5 um
north of it for the buffers of the ports that pass through the top.

Pins
----

Every signal pin is 0.192 um deep and stands on a routing track. Bit 0 of a
bus stands at the west end of a north bus and at the north end of an east or
west bus.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span along the edge (um)
     - Pins
   * - commands
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - north
     - M5
     - x 164.796 to 234.252
     - 130
   * - north clock
     - ``core_clk_north``
     - north
     - M5
     - x 156.828
     - 1
   * - completions
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - north
     - M5
     - x 19.980 to 150.828
     - 66
   * - chunks
     - ``chk_valid``, ``chk_ready``, ``chk_data[127:0]``
     - east
     - M4
     - y 103.932 to 142.044
     - 130
   * - east clock
     - ``core_clk_east``
     - east
     - M4
     - y 103.788
     - 1
   * - link load
     - ``ll_valid``, ``ll_data[31:0]``
     - east
     - M4
     - y 94.188 to 103.644
     - 33
   * - acknowledgments
     - ``ack_valid``, ``ack_ready``, ``ack_data[63:0]``
     - east
     - M4
     - y 74.652 to 93.900
     - 66
   * - register port
     - ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - west
     - M4
     - y 119.724 to 148.188
     - 76
   * - resets
     - ``core_rst_n``, ``reg_rst_n``
     - west
     - M4
     - y 148.572 and 132.108
     - 2
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4
     - y 113.340 to 119.340
     - 17
   * - reference clock
     - ``ref_clk``
     - south
     - M5
     - x 121.308
     - 1
   * - test clock and mode
     - ``scan_clk``, ``scan_mode``
     - south
     - M5
     - x 98.316 and 96.300
     - 2

Each transport and command pin stands opposite the partition's pin of the
same name. ``ref_clk`` stands directly below the PLL's reference pin. The
floorplan places ``core_clk_east`` on the east edge between ``ll_data[0]``
and ``chk_valid``, 0.144 um from each, so that no pin of the interfaces that
it times lies more than 40 um from it. Route-4 still had it at the south-east
corner (y 1.068 um), and every other position in the table is that run's.

Power
-----

The block has three supplies, all on M9 straps 1.6 um wide that run from y
2.151 to 149.589 um. Each strap is a block pin over its whole length.

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Straps (centre x, um)
     - Load
   * - ``VDD``
     - 0.63, 0.70, 0.77 V (SS, TT, FF)
     - 11, at 12.16 and every 22.5 um to 237.16
     - everything but the PLL
   * - ``VSS``
     - 0 V
     - 10, at 16.16 and every 22.5 um to 218.66
     - everything, the PLL included
   * - ``VDDPLL``
     - 0.70 V at every corner
     - 2, at 113.82 and 120.82
     - the PLL alone, 4 mW

The bumps stand in rows every 22.5 um about the core's centre line
(y 75.87 um), from y 8.37 to 143.37 um. In each row a bump sits on one strap
of every M9 pair, on the ``VDD`` strap and the ``VSS`` strap in turn, so the
bumps form a checkerboard on a 22.5 um grid and each net repeats every 45 um.
``VDDPLL`` takes two bumps of its own over the PLL, one on each of its
straps, the first centred at y 12.60 um and the second at y 24.76 um, where
the straps cross the PLL's M8 supply bars. The database and the hand-off views carry
the straps and not the bumps. The sign-off configuration derives the bump
sites from the grid, so the package bump map must place the bumps there.
``VSS`` reaches the PLL's ground pins through the core's M9 straps over it,
so the PLL's ground is the core's.

Below the M9 straps the grid has M8 straps every 10.8 um and M5 to M7
straps that carry ``VDD`` and ``VSS`` alone. Each memory has M5 straps of its
own, 0.216 um wide every 2.16 um, across its M4 supply pins. Route-4 was built
before both changes. Its M5 to M7 straps were shared with ``VDDPLL`` across
the core, and the core's M5 straps (5.4 um pitch) crossed a memory's 8.36 um
width only once per net.

On the sign-off workload the block draws 98.4 mW at TT in route-4, of which
the partition draws 29.6 mW. The twenty memories take 82.7 mW of it, which
includes the 1.2 mW that the sign-off configuration adds to each memory's
Liberty power as margin.

.. list-table:: Sign-off power at TT, route-4
   :header-rows: 1

   * - Part
     - Power (mW)
   * - twenty memories, Liberty power
     - 58.7
   * - twenty memories, 1.2 mW each added by the sign-off configuration
     - 24.0
   * - PLL
     - 4.0
   * - standard cells, both levels
     - 11.76
   * - total
     - 98.4

The breakdown and the idle measurement are given in the power document
(Hiiumaa-ASE power, sections Results and Sign-off's figure). Idle
standard-cell power is 14.4% of full load (``make idle-power``, route-4).

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2.5% per rail, the PLL's net
included. Drops of the two levels add, so the budget is shared out inside the
block and nothing of it is left for the package. The partition's share is
0.5%, and its own sign-off, which feeds it at its M7 pins, read 0.23%
(``VDD``) and 0.24% (``VSS``) in route-4. The top's share is 2.0% on every
net.

Sign-off now feeds the top at its bump sites, at three points 7.5 um apart
along the strap under each bump pad of about 16 um. The sign-off run of
route-4 fed every net over the whole length of its M9 straps, which leaves
out the run along each strap from its bump, so its figures are too low.
Route-4's layout read with the bump feed points gives these figures:

.. list-table:: Static drop at the top, full-load window
   :header-rows: 1

   * - Net
     - Route-4, fed over whole straps
     - Route-4, fed at the bumps
     - Final run
   * - ``VDD``
     - 1.49% (10.4 mV)
     - 2.12% (14.9 mV), at a bitmap bank
     - pending
   * - ``VSS``
     - 1.66% (11.6 mV)
     - 2.38% (16.6 mV), at a bitmap bank
     - pending
   * - ``VDDPLL``
     - 0.015% (0.108 mV)
     - 22.05% (154 mV), at the PLL
     - pending

With the bumps as sources, route-4 misses the 2.0% share on ``VDD`` and
``VSS`` at the bitmap banks, whose supply pins the core's M5 straps crossed
too sparsely. The memories' own M5 straps are meant to close that gap. The
``VDDPLL`` figure is not understood (see Known limits).

PLL
---

The PLL is the clocking team's 30 x 30 um black box. Its figures enter the
design in these places:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where it is given
   * - supply
     - 4 mW from ``VDDPLL`` at 0.7 V, locked or not
     - the PLL's Liberty views (SS, TT and FF), as leakage on ``VDDPLL``,
       with ``VDDPLL`` mapped to 0.7 V at every corner
   * - reference
     - 100 MHz
     - the top's SDC of both modes, ``ref_clk`` of 10 ns on its port
   * - output
     - 800 MHz
     - the functional SDC, ``core_clk`` of 1.25 ns on the PLL's ``clk_out``
       pin. ``PLL_DIV`` resets to 8 in the RTL package, and the behavioural
       model divides the measured reference period by it.
   * - insertion
     - 70 ps from ``ref_clk`` to ``clk_out``
     - the functional SDC, as source latency of ``core_clk`` at every
       corner (the Liberty views give no arc)
   * - lock
     - within 2 us of reset release (200 reference edges)
     - the behavioural model
   * - layers
     - pins on M5 (signals) and M8 (supply), obstruction on M1 to M5
     - the PLL's LEF

The PLL layout check (``tests/views/check_pll_layout.tcl``) measures the
PLL's surroundings in the final top database. On route-4 it gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Route-4
   * - centre, from the die's centre line
     - 0.12 um (half the 0.24 um placement step)
     - 0.072 um west, on the core's south edge
   * - nearest logic cell
     - 6 um
     - 6.132 um
   * - nearest tap cell
     - 6 um
     - 6.024 um
   * - nearest filler
     - 6 um
     - 6.132 um
   * - signal shapes over the PLL
     - M6 and M7 only
     - one M6 wire (the partition's ``scan_in[7]``), and M5 stubs onto
       the PLL's own ten pins
   * - ``VDDPLL`` pins and loads
     - two M9 pins, the PLL alone
     - two M9 straps, the PLL alone
   * - ``VDD`` or ``VSS`` shapes touching ``VDDPLL``
     - none
     - none of 114,190
   * - ``VDDPLL`` shapes beyond its straps and the PLL
     - none
     - 1,410 wires and vias on M5 to M8 (missed, see Known limits)

The divider is written only while the PLL is in reset. In the register
block, a write to ``PLL_DIV`` is taken only while ``PLL_CONTROL[0]`` is set,
and that bit is ORed into the PLL's reset together with the inverted
``core_rst_n`` and ``scan_mode``. Both registers return to their reset
values (8 and 0) on a core reset, through a synchronizer of ``core_rst_n``
in the ``reg_clk`` domain, while the PLL is held in reset by the same
``core_rst_n``. The bench run ``test=pll`` checks the outcome at the
register port and at the clock: a bring-up with a multiplier of 10 gives a
core period of a tenth of the reference within 2 ps, a write of 12 outside
reset is ignored (read back and period), and a core reset returns 8 and
ignores writes. It passes on the RTL and on the synthesized and final
netlists in the route-4 sign-off. No check watches the PLL's ``div`` pins
against its ``rst`` directly, and the model samples ``div`` only as ``rst``
falls, so a divider change while the PLL runs would not be seen in the
model's clock. That the divider has settled before the reset falls rests on
the design alone. At least one register access (several ``reg_clk`` cycles)
separates the last ``PLL_DIV`` write from the ``PLL_CONTROL`` write that
releases the reset, and the SDC bounds the ``div`` and ``rst`` wires to one
core period.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Use
   * - ``ref_clk``
     - south pin, to the PLL
     - 10 ns
     - both
     - the PLL's reference only, running in shift too
   * - ``core_clk``
     - PLL output through the core clock mux
     - 1.25 ns
     - func
     - every register but the register block's
   * - ``reg_clk``
     - west pin, through the register clock mux
     - 5 ns
     - func
     - register port and register block
   * - ``scan_clk``
     - south pin, through both muxes
     - 10 ns
     - shift
     - every scan register
   * - ``core_clk_north``, ``core_clk_east``
     - copies of the core clock, fed to leave at the mean register arrival
     - 1.25 ns (10 ns in shift)
     - both
     - clocks for the host queues and the transport pipeline

All clocks are asynchronous to each other. In route-4 the clock latency of
the top's registers is 534 to 703 ps at SS and 347 to 423 ps at FF, and their
mean ``core_clk`` arrival is 623.0, 476.2 and 392.9 ps at SS, TT and FF.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each forwarded clock leaves through a clock buffer and a port buffer that
stand at its pin. Its offset is the rising edge at the pin less the mean
``core_clk`` arrival at the top's registers, both taken midway between early
and late arrival. The port budgets count from that mean, so a neighbour must
allow for the offset (see Interface budgets). ``make handoff`` prints the
offset of every corner in the log of that corner's Liberty session.

In route-4 the clock buffers hung on a delay chain of the top's tree, 144 um
from the ports, so both copies left their pins long after the mean. The flow
now takes each clock buffer off the tree and feeds it through BUFx12
repeaters, one every 50 um, from the tree net whose arrival brings the port
to the mean at SS. The way to ``core_clk_east`` runs around the partition's north-west
corner and down the east channel, because the partition blocks every layer
across it. A trial of that step on the route-4 placement gave -5.1 ps
(north) and +5.4 ps (east) at SS. The feed is matched at SS only, so the TT
and FF offsets of the final run are measured, not matched.

.. list-table:: Forwarded clock offsets (final run pending)
   :header-rows: 1

   * - Clock
     - Corner
     - Route-4, edge at the pin (ps)
     - Route-4, offset (ps)
     - Final run, offset (ps)
   * - ``core_clk_north``
     - SS
     - 1,026.5
     - +403.5
     - pending
   * - ``core_clk_north``
     - TT
     - 763.3
     - +287.1
     - pending
   * - ``core_clk_north``
     - FF
     - 610.3
     - +217.3
     - pending
   * - ``core_clk_east``
     - SS
     - 1,051.8
     - +428.8
     - pending
   * - ``core_clk_east``
     - TT
     - 787.1
     - +310.9
     - pending
   * - ``core_clk_east``
     - FF
     - 632.8
     - +239.8
     - pending

The route-4 figures come from ``make handoff`` on the route-4 build, with
10 fF on each port. ``make forwarded-clock`` checks the same edges at SS and
FF against a different reference, the mean arrival at the port registers of
the clock's own interfaces (the partition's included), and requires them
within 62.5 ps (5% of the period).

With ``scan_mode`` high, both clock muxes pass ``scan_clk``, so every
register and both forwarded clocks run on it, and the PLL is held in reset.
``scan_mode`` must be static in either mode, since the design is timed with
it held at 0 or 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - 20 ns
     - the PLL, ``PLL_CONTROL`` and ``PLL_DIV``, every core register,
       queue and counter, the message IDs and link loads, and advances the
       epoch
     - the register port, configuration and counter snapshot
   * - ``reg_rst_n``
     - 10 ns
     - the register port, configuration and counter snapshot
     - the PLL and its control, the core and its traffic

Both resets are asserted asynchronously and may be released in either
order. After ``core_rst_n`` rises, the PLL locks within 2 us. The core leaves
reset four ``core_clk`` cycles after lock, clears its cost and bitmap rows in
128 cycles and waits for the configuration from the register block. Only
then do ``cmd_ready`` and ``ack_ready`` rise and ``STATUS[4]`` set.
``cmd_ready``, ``ack_ready``, ``chk_valid`` and ``cpl_valid`` are low
throughout. ``ref_clk`` must run for the PLL to lock, and ``reg_clk`` must
run for ``PLL_CONTROL`` to clear after power-up, because that register is
cleared on ``reg_clk`` edges.

Scan
----

The block has eight chains, shifted at 100 MHz on ``scan_clk`` with
``scan_mode`` high and ``scan_en`` high. Chain ``i`` enters the partition's
segment ``i`` first from ``scan_in[i]``, continues through the top's flops
and leaves on ``scan_out[i]``. In test mode every input and output has 2.0 ns
outside the block against ``scan_clk``. The shift simulation passes at both
levels in route-4 (``make check-scan-LEVEL``).

.. list-table:: Chain lengths, route-4
   :header-rows: 1

   * - Chain
     - Partition flops
     - Top flops
     - Length
   * - 0
     - 560
     - 1,090
     - 1,650
   * - 1
     - 560
     - 1,089
     - 1,649
   * - 2
     - 559
     - 1,090
     - 1,649
   * - 3
     - 560
     - 1,089
     - 1,649
   * - 4
     - 560
     - 1,090
     - 1,650
   * - 5
     - 559
     - 1,089
     - 1,648
   * - 6
     - 560
     - 1,090
     - 1,650
   * - 7
     - 559
     - 1,089
     - 1,648

Interface budgets
-----------------

Each budget is the time outside the block, counted from a reference edge,
which the functional SDC places at the mean arrival of the interface's clock
at the top's registers (``at_mean_arrival``, the clock pin of the register
nearest that mean at every corner). For an input the budget is the latest
arrival at the pin after the reference edge. For an output it is the time
that the neighbour needs before the next edge, so the block drives the pin
that much before it. The early budget is 0 ps on every port, on both sides.
Inside the block 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation are taken.

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Neighbour's clock
     - Inputs (ps)
     - Outputs (ps)
   * - commands (north)
     - mean ``core_clk``
     - ``core_clk_north``
     - 600 (``cmd_valid``, ``cmd_data``)
     - 600 (``cmd_ready``)
   * - completions (north)
     - mean ``core_clk``
     - ``core_clk_north``
     - 550 (``cpl_ready``)
     - 550 (``cpl_valid``, ``cpl_data``)
   * - chunks (east)
     - mean ``core_clk``
     - ``core_clk_east``
     - 500 (``chk_ready``)
     - 500 (``chk_valid``, ``chk_data``)
   * - acknowledgments (east)
     - mean ``core_clk``
     - ``core_clk_east``
     - 625 (``ack_valid``, ``ack_data``)
     - 625 (``ack_ready``)
   * - link load (east)
     - mean ``core_clk``
     - ``core_clk_east``
     - 450 (``ll_valid``, ``ll_data``)
     -
   * - register port (west)
     - mean ``reg_clk``
     - ``reg_clk``
     - 2,000 (``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``)
     - 2,000 (``reg_ack``, ``reg_rdata``)
   * - every data port in shift
     - mean ``scan_clk``
     - ``scan_clk``
     - 2,000
     - 2,000

For example, ``chk_data`` must reach the transport pipeline's register 500 ps
before the next edge, so the block drives it by 750 ps after the reference
edge. ``core_rst_n``, ``reg_rst_n`` and ``scan_in`` in the functional mode
carry no budget, since the block bounds them internally to one core period.

The core-clock interfaces must be timed from these budgets and the
forwarded clock offsets, not from the top's Liberty, which has no arcs for
them (see Timing views).

Budgets seen from the neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A neighbour clocks its registers from the forwarded clock, whose edge leaves
the pin one offset after the reference edge. For an interface budget of B ps
and an offset of d ps at the same corner, the neighbour's own limits are
these:

.. list-table::
   :header-rows: 1

   * - Port of the block
     - Neighbour's late limit
     - Neighbour's early limit
   * - input
     - data at the pin within B - d after the forwarded edge
     - data changes no earlier than the reference edge, d before the
       forwarded edge
   * - output
     - data reaches the pin B + d before the next forwarded edge, which the
       neighbour has for its wire and setup
     - data may change at the reference edge, d before the forwarded edge,
       so the neighbour's hold must allow for d

Route-4's offsets show why the offset matters. At SS, ``cmd_valid``
(B = 600 ps, d = +403.5 ps) left the neighbour 196.5 ps from its clock edge
to the pin, and ``cmd_ready`` could change 403.5 ps before the neighbour's
capturing edge, so the neighbour would have needed over 400 ps of hold delay
on it. An offset near zero, as the flow now aims for at SS, leaves the
budgets as they stand.

Timing views
------------

The top's Liberty views are written by ``write_timing_model`` from the final
database and its SPEF, one session a corner, with the functional SDC read
without its ``set_driving_cell`` line. ``write_timing_model`` attaches arcs
only to clocks that are defined on ports. ``core_clk`` is created on the
PLL's ``clk_out`` pin inside the block, so the ports that it times carry
capacitance only. The hand-off of route-4 gives the ports these models:

.. list-table::
   :header-rows: 1

   * - Ports
     - In the top's Liberty
     - Timed by
   * - ``cmd_*``, ``cpl_*``, ``chk_*``, ``ack_*``, ``ll_*``
     - capacitance only, no timing arcs
     - the budgets and forwarded clock offsets above
   * - ``core_clk_north``, ``core_clk_east``
     - ``rising_edge`` and ``falling_edge`` groups related to the pin itself
       (at SS and 1.44 fF, 974.4 and 999.6 ps, the latency from the PLL),
       which OpenSTA drops on reading (STA-1212)
     - the forwarded clock offsets above
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata[15:0]``
     - setup and hold against ``reg_clk``
     - the Liberty or the budgets
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output against ``reg_clk``
     - the Liberty or the budgets
   * - ``reg_clk``
     - insertion of 354.4, 270.2 and 221.1 ps (max, at SS, TT and FF)
     - balancing of the chip's ``reg_clk`` tree
   * - ``core_rst_n``, ``reg_rst_n``
     - one setup arc each against ``reg_clk``
     - the minimum low times under Resets
   * - ``scan_out[0]``
     - clock-to-output against ``reg_clk``
     - the shift SDC
   * - ``ref_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out[7:1]``
     - capacitance only
     - the shift SDC
   * - ``reg_wdata[31:16]``
     - capacitance only
     - nothing, since no register reads them

The Liberty views are of the functional mode. The shift mode exists only as
the shift SDC, so a chip-level test timing run needs the top's netlist, SPEF
and that SDC. The partition's clock is defined on its own port, so its views
carry full arcs, which the top's flow uses and a chip flow does not need.

Routing over the block
----------------------

No chip wire can cross ``hiiumaa`` on M1 to M9. Its signals use M1 to M7
and its grid takes M8 (straps every 10.8 um) and M9 (pairs every 22.5 um),
and the top's abstract blocks every layer that it occupies over the whole
outline. The M9 obstruction therefore covers the M9 supply pins too, which
can be reached only from above, by the bumps. Inside the block, the
partition's abstract blocks M1 to M7, and only the top's M8 and M9 supply
straps pass over it. The PLL blocks M1 to M5. Signals cross it on M6 and M7
only, which in route-4 is one M6 wire besides the core grid's M6 and M7
straps.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff``. The partition's LEF and Liberty views are the ones
written from its routed database, and the hand-off refuses any that a
placement view has replaced.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - Notes
   * - GDS
     - ``hiiumaa.gds``, ``spray_core.gds``
     -
     - the kit's cell layouts merged, the partition's layout inside the
       top's. The memory and PLL cells are empty, as their owners supply
       them.
   * - LEF abstract
     - ``hiiumaa.lef``, ``spray_core.lef``
     -
     - pins and supply straps, every occupied layer blocked
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, functional mode
     - timing models from the final database and SPEF, each corner in a
       session of its own
   * - Verilog
     - ``hiiumaa.v``, ``spray_core.v``
     -
     - final netlists with scan and clock tree
   * - SPEF
     - ``hiiumaa.spef``, ``spray_core.spef``
     - all corners
     - the kit has one set of extraction rules
   * - SDC
     - ``LEVEL.sdc``, ``LEVEL_shift.sdc``
     - functional, shift
     - the block's own constraints, one file a mode
   * - manifest
     - ``manifest.tsv``
     -
     - one line a view, with its file, level, view, corner, mode, run,
       commit and SHA-256 checksum

The PLL's views (LEF, Liberty at SS, TT and FF, CDL and model) stand in
``macros/pll800`` in the repository and are built from the clocking team's
figures. The memories have typical views only, used at every corner with a
10% derate, and the PLL's views carry the same derate, so any figure that
rests on them is an estimate.

Both SDC files of each level source ``/opt/signoff/sdc.tcl``, the sign-off
tool's script that finds the mean-arrival reference of the port budgets
(``at_mean_arrival``). A chip flow must provide that file or replace those
lines with its own reference.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` reads every view of the folder back with OpenROAD and
KLayout. Its negative run (``make check-views-negative``) removes the pin
``ll_valid`` from the top's LEF and must fail on it. On the hand-off of
route-4 the check passed, and the negative run failed as required, at the
LEF, at the interface and at the Liberty of all three corners.

.. list-table::
   :header-rows: 1

   * - Part
     - What is checked
     - Route-4
   * - manifest
     - every view listed once, with the expected level, view, corner and
       mode, one run and commit for all, and a matching checksum
     - 20 views of run route-4
   * - GDS
     - one top cell named for the level and as large as its LEF, and at the
       top the partition's cell as large as the partition's LEF
     - 242.784 x 151.74 um and 73.44 x 141.75 um
   * - netlist
     - links in each mode against the kit, the memories, the PLL and the
       partition's hand-off views at SS, every logic cell with a Liberty cell
     - 429,907 instances at the top, 144,389 in the partition
   * - SPEF
     - every net with a load annotated
     - passed at both levels
   * - SDC
     - both modes read on the linked netlist, every name and query matched
     - top 5 clocks (func) and 4 (shift), partition 1
   * - LEF
     - class BLOCK, every port a pin of its direction on the outline, on a
       layer of M1 to M7 that runs across its edge, the supply pins on their
       layer (M9 at the top, M7 in the partition), every layer blocked over
       the whole outline (M1 to M9 at the top, M1 to M7 in the partition)
     - 525 and 606 signal pins
   * - interface
     - at the top, every port bit of the interface specification a pin of
       its direction on its edge, and no other pin
     - 525 port bits
   * - Liberty
     - each corner read, pins as in the LEF, the nominal voltage and
       temperature of the kit's corner, clock insertion falling from SS to
       FF
     - 528 pins and 94 arc sets at the top

Known limits
------------

- Route-4 shares the core grid's M5, M6 and M7 straps with ``VDDPLL``, which
  runs through the whole core as 31 M5, 55 M6 and 23 M7 straps with 1,299
  vias and two M8 bars (PLL layout check). It touches no other net. The
  grid now names ``VDD`` and ``VSS`` on those straps, which leaves
  ``VDDPLL`` with its two M9 straps, but no build has been routed with it.
- Fed at its bumps, route-4 drops 2.12% on ``VDD`` and 2.38% on ``VSS`` at
  the bitmap banks, over the top's 2.0% share. The memories' own M5 straps
  are not yet in a routed build.
- Fed at its bumps, route-4 reads 22.05% on ``VDDPLL``. In that solution
  the PLL's current runs from the feed points north to the far end of the
  straps and back, although each strap is one continuous shape in the
  database. The cause is not traced.
- No hand-off view has been tried in a chip-level run. The SDC files need
  the sign-off tool's ``sdc.tcl`` or a reference of the chip flow's own, and
  no integration tool has been tried on the M9 supply pins under the M9
  obstruction.
- The forwarded clock offsets and the drop figures of the final run are
  pending. The new clock feed has run only as a trial on the route-4
  placement.
- A build of route-4's flow from a clean checkout missed signal slew at the
  top by 1.8 ps (321.8 ps at SS, limit 320) on the select inputs of the two
  clock muxes, driven from ``scan_mode``. The flow now repairs that net,
  which took its estimated slew on the route-4 tree from 303.6 to 187.1 ps,
  but no build has been routed with it.
- Ten pins of route-4's top clock tree that are not register clock pins
  exceed the 60 ps clock slew target at TT, up to 99.9 ps at the completion
  gate's clock pin. Register clock pins reach 37.6 ps. The flow now puts
  repeaters on long wires to split leaves and upsizes every clock buffer
  whose loads see more than 60 ps at SS, which no routed build has tried.
- Flat timing of route-4 misses hold in shift by 5.4 ps at FF (9 paths) and
  4.2 ps at SS (2 paths), into the partition's configuration registers,
  which route-4's shift SDC excluded at the partition's pins. In a capture
  cycle both ends of those paths run on ``scan_clk``, so the shift SDC now
  keeps their hold checks and the top's shift hold repair sees them. Hold in
  shift at the top has 1.15 ps of margin at FF.
- The final stage mends setup and hold by threshold swaps only, since a
  routed ECO stage rerouted every net in route-2.
- The bench assumes bounds that the specification leaves open: at most 32
  decided descriptors waiting, at most 16 edges from an acknowledgment to
  its bank read, and at most 16 IDs found ahead by the free list.
- Mutants survive that hold a clock gate open, the context queue's full
  flag at the top, the partition's raw reset synchronizer and
  acknowledgment port reset, an aging turn's arbitration term and the
  inverted clock of one link-load group's gate (route-4 sign-off scores of
  100% and 95% at the top, 90% and 85% in the partition).
- The block holds 74,636 standard cells against the plan's 48,000, mostly
  in the top's message state and free list.

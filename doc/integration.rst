Hiiumaa-ASE integration notes
=============================

Hiiumaa-ASE reaches the chip as one hard block, ``hiiumaa``, of 242.784 x
151.74 um in ASAP7. It contains the hardened partition ``spray_core``, twenty
SRAMs and its own PLL, and it runs at 800 MHz from that PLL. Signals are
routed on M1 to M7, and the block's supply grid on M8 and M9 takes the
flip-chip bumps directly. What is seen at the ports and registers is given in
the interface specification. The block is signed off in run route-10, a
clean build of 5c479db: both levels pass sign-off and every own check
passes. Route-10 holds the register block's reset mend, so its top was laid
out again; its partition is byte-equal to that of runs route-8 and route-9
(release 1.0.1, whose views predate the mend). Figures below are route-10's
unless a run is named. The power breakdown by sign-off configuration and
the earlier drop figures come from route-5 (built at 2eb6571, sign-off
repeated at 8d17d2a, which changes only the memories' power in the sign-off
configuration).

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
it times lies more than 40 um from it. The positions in the table are those
of route-10's LEF, which is byte-equal to route-8's.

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
the straps cross the PLL's M8 supply bars. The database and the hand-off
views carry the straps and not the bumps. The sign-off configuration
derives the bump sites from the grid, so the package bump map must place the
bumps there.
``VSS`` reaches the PLL's ground pins through the core's M9 straps over it,
so the PLL's ground is the core's.

Below the M9 straps the grid has M8 straps every 10.8 um and M5 to M7
straps that carry ``VDD`` and ``VSS`` alone. Each memory has M5 straps of its
own, 0.216 um wide every 2.16 um, across its M4 supply pins.

On the sign-off workload, route-5's first sign-off run reports 98.4 mW at
TT, of which the partition draws 29.5 mW. That run counted each memory at
its Liberty power plus 1.2 mW, which the sign-off configuration added as
margin.

.. list-table:: Sign-off power at TT, route-5, first run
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
     - 11.77
   * - total
     - 98.4

The requirement assumes 1.2 mW for each SRAM, and the Liberty views give
1.6 to 4.4 mW a bank on this workload, so the configuration at 8d17d2a adds
nothing. Its run reads 74.4 mW at the top, the partition's 19.9 mW
included, 24.0 mW less than the first, and route-5's own check gave
74.39 mW for the standard cells, memories and PLL on the same window.
Route-10 reads 74.5 mW at the top, the partition's 20.0 mW included, and
our own check gives 74.43 mW. The breakdown and the idle measurement are
given in the power document (Hiiumaa-ASE power, sections Results and
Sign-off's figure). Idle standard-cell power is 14.2% of full load in
route-10 (``make idle-power``).

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2.5% per rail, the PLL's net
included. Drops of the two levels add, so the budget is shared out inside the
block and nothing of it is left for the package. The partition's share is
0.5%, and its own sign-off, which feeds it at its M7 pins, read 0.235%
(``VDD``) and 0.244% (``VSS``) in route-5's first run. The top's share is
2.0% on every net.

Sign-off feeds the top at its bump sites, at three points 7.5 um apart
along the strap under each bump pad of about 16 um (105 points on ``VDD``,
95 on ``VSS``). The ``VDDPLL`` points lie where its straps cross the PLL's
M8 supply bars, six in all.

.. list-table:: Static drop at the top, full-load window
   :header-rows: 1

   * - Net
     - Route-5, first run
     - Route-5, sign-off at 8d17d2a
     - Route-10
   * - ``VDD``
     - 1.70% (11.9 mV), at bitmap bank 0
     - 1.34% (9.4 mV)
     - 1.34% (9.36 mV), at bitmap bank 0
   * - ``VSS``
     - 2.12% (14.8 mV), at bitmap bank 0
     - 1.67% (11.7 mV)
     - 1.67% (11.7 mV), at bitmap bank 0
   * - ``VDDPLL``
     - 0.025% (0.17 mV), at the PLL
     - 0.02% (0.17 mV)
     - 0.025% (0.173 mV), at the PLL

The first run counted each memory at its Liberty power plus 1.2 mW, and
``VSS`` missed the top's share by 0.12%. The run at 8d17d2a counts the
memories at their Liberty power alone, and every net passes. The
partition then reads 0.18% (``VDD``) and 0.22% (``VSS``). Route-10, with the
same configuration, reads 0.19% and 0.23% in the partition.

Route-4, fed from bumps north of the PLL's keep-out, read 22% on
``VDDPLL``, and the new grid read 44% with those feed points. The drop
solver had no node between each strap's last via and its end, where those
points lay. With the bumps over the PLL's supply bars, a trial read 0.19%,
and route-5 reads the 0.025% above.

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
PLL's surroundings in the final top database. On route-10 it gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Route-10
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
     - two nets on M6 and M7, besides M5 stubs onto the PLL's own ten pins
   * - ``VDDPLL`` pins and loads
     - two M9 pins, the PLL alone
     - two M9 straps, the PLL alone
   * - ``VDD`` or ``VSS`` shapes touching ``VDDPLL``
     - none
     - none of 119,363
   * - ``VDDPLL`` shapes beyond its straps and the PLL
     - none
     - none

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
netlists in the route-10 sign-off, at both levels. No check watches the PLL's
``div`` pins against its ``rst`` directly, and the model samples ``div``
only as ``rst`` falls, so a divider change while the PLL runs would not be
seen in the model's clock. That the divider has settled before the reset
falls rests on the design alone. At least one register access (several
``reg_clk`` cycles) separates the last ``PLL_DIV`` write from the
``PLL_CONTROL`` write that releases the reset, and the SDC bounds the
``div`` and ``rst`` wires to one core period.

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

All clocks are asynchronous to each other. In route-10 the mean ``core_clk``
arrival at the top's registers is 645.5, 493.9 and 407.5 ps at SS, TT and FF
(``make handoff``).

Forwarded clocks
~~~~~~~~~~~~~~~~

Each forwarded clock leaves through a clock buffer and a port buffer that
stand at its pin. The clock buffer is fed through BUFx12 repeaters, one
every 50 um, from the tree net whose arrival brings the port to the mean
register arrival at SS. The way to ``core_clk_east`` runs around the
partition's north-west corner and down the east channel, because the
partition blocks every layer across it. The feed is matched at SS only, so
the TT and FF offsets are measured, not matched.

An offset is the rising edge at the pin less a mean ``core_clk`` arrival,
both taken midway between early and late arrival. Two means are used.
``make handoff`` takes the mean over the top's registers, which is the
reference of the port budgets, and prints the offset of every corner in the
log of that corner's Liberty session, with 10 fF on each port.
``make forwarded-clock`` takes the mean over the port registers of the
clock's own interfaces, the partition's included, at SS and FF, and
requires the offset within 62.5 ps (5% of the period). The interface
specification quotes the second.

.. list-table:: Forwarded clock offsets, route-10
   :header-rows: 1

   * - Clock
     - Corner
     - Edge at the pin (ps)
     - Offset from the top's registers (ps)
     - Offset from the port registers (ps)
   * - ``core_clk_north``
     - SS
     - 609.1
     - -36.4
     - -19.2
   * - ``core_clk_north``
     - TT
     - 465.7
     - -28.1
     - not checked
   * - ``core_clk_north``
     - FF
     - 383.5
     - -24.0
     - -22.7
   * - ``core_clk_east``
     - SS
     - 595.7
     - -49.8
     - -43.0
   * - ``core_clk_east``
     - TT
     - 458.5
     - -35.4
     - not checked
   * - ``core_clk_east``
     - FF
     - 379.0
     - -28.5
     - -38.2

``make forwarded-clock`` reads the pin edges 0.1 to 0.4 ps later than the
hand-off sessions (609.5, 596.1, 383.6 and 379.1 ps).

``core_clk_north`` serves 245 port registers (46 at the top, 199 in the
partition) and ``core_clk_east`` 228, all in the partition. In route-4 the
clock buffers hung on a delay chain of the top's tree, 144 um from the
ports, and both copies left their pins over 400 ps after the mean at SS.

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
     - the PLL and its control, the core and its traffic, and the register
       block's synchronizers of the core's state, so that ``STATUS`` and
       ``SNAPSHOT`` serve the first access after the reset

Both resets are asserted asynchronously and may be released in either
order. After ``core_rst_n`` rises, the PLL locks within 2 us. The core leaves
reset four ``core_clk`` cycles after lock, clears its cost and bitmap rows in
128 cycles and waits for the configuration from the register block. Only
then do ``cmd_ready`` and ``ack_ready`` rise and ``STATUS[4]`` set.
``cmd_ready``, ``ack_ready``, ``chk_valid`` and ``cpl_valid`` are low
throughout. ``ref_clk`` must run for the PLL to lock. ``reg_clk`` must run
from every core reset, power-up included, until ``STATUS[4]`` sets, because
``PLL_CONTROL`` is cleared on ``reg_clk`` edges and the register block sends
the configuration again only when it sees the core leave reset. A core that
restarts while ``reg_clk`` is stopped may never become ready. At other times
``reg_clk`` may stop, and traffic runs on.

Scan
----

The block has eight chains, shifted at 100 MHz on ``scan_clk`` with
``scan_mode`` high and ``scan_en`` high. Chain ``i`` enters the partition's
segment ``i`` first from ``scan_in[i]``, continues through the top's flops
and leaves on ``scan_out[i]``. In test mode every input and output has 2.0 ns
outside the block against ``scan_clk``. Every scan flop inverts, and no
inverter lies on a chain, so ``scan_out[i]`` shows the bit shifted in as
many cycles earlier as the chain has flops, inverted when that count is odd.

The chains below are traced from the ports of the hand-off netlists of both
levels (``hiiumaa.v`` with ``spray_core.v`` inside it) and follow the stitched
order flop for flop. Those netlists pass the shift and capture simulation in
run route-10 (``make check-scan-LEVEL`` in its clean ``make signoff``).

.. list-table:: Chain lengths, route-10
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

In route-10 every offset from the top's registers is negative, so the
forwarded edge comes first. At SS, ``chk_valid`` (B = 500 ps,
d = -49.8 ps) leaves the neighbour 450.2 ps for its wire and setup, and an
input of the east interfaces must not change within 49.8 ps of the
forwarded edge (28.5 ps at FF), which the neighbour's clock-to-output and
wire must cover. For the north interfaces the figure is 36.4 ps. In
route-4, with d = +403.5 ps at SS, ``cmd_ready`` could change 403.5 ps
before the neighbour's capturing edge.

Timing views
------------

The top's Liberty views are written by ``write_timing_model`` from the final
database and its SPEF, one session a corner, with the functional SDC read
without its ``set_driving_cell`` line. ``write_timing_model`` attaches arcs
only to clocks that are defined on ports. ``core_clk`` is created on the
PLL's ``clk_out`` pin inside the block, so the ports that it times carry
capacitance only. The hand-off of route-10 gives the ports these models:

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
       (at SS and 1.44 fF, 550.3 and 535.2 ps, the latency from the PLL),
       which OpenSTA drops on reading (STA-1212)
     - the forwarded clock offsets above
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata[15:0]``
     - setup and hold against ``reg_clk``
     - the Liberty or the budgets
   * - ``reg_ack``, ``reg_rdata``
     - clock-to-output against ``reg_clk``
     - the Liberty or the budgets
   * - ``reg_clk``
     - insertion of 421.8, 315.1 and 253.7 ps (max, at SS, TT and FF)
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
straps pass over it. The PLL blocks M1 to M5. Signals may cross it on M6
and M7 only, and in route-10 two nets do, on M6 and M7.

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
     - the block's own constraints, one file a mode, written by OpenSTA's
       ``write_sdc`` from the final database and SPEF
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

The project's SDC files find the reference of each port budget with the
sign-off tool's ``at_mean_arrival``, the register clock pin nearest the mean
arrival at every corner. The hand-off SDC files need no such script. They
are written by ``flow/scripts/handoff_sdc.tcl`` with SS, TT and FF loaded,
so every port delay names its reference pin (``-reference_pin``), and they
source nothing. Derates on the memories and the PLL are written by cell
name (``*/pll800``), so they hold with any one corner's libraries loaded.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` reads every view of the folder back with OpenROAD and
KLayout, and each SDC file alone in sta with the hand-off netlist, SPEF and
Liberty. At the top, the worst setup and hold slacks at SS and FF with the
hand-off SDC must lie within 1 ps of those with the project's SDC, in both
modes. Its negative runs (``make check-views-negative``) must each fail on
one broken view of the top: the pin ``ll_valid`` removed from the LEF, a
partition pin renamed in the functional SDC, and the port delay on a worst
path moved by 5 ps. On the hand-offs of route-7, route-8 and route-10 the
check passed in ``make signoff`` (manifest, GDS and twelve sessions without
a fault). The negative runs are not part of ``make signoff``. On the
hand-offs of route-7 and route-8 each of the three failed as required, and on route-4's the LEF run was seen to
fail at the LEF, at the interface and at the Liberty of all three corners.

.. list-table::
   :header-rows: 1

   * - Part
     - What is checked
     - Route-10
   * - manifest
     - every view listed once, with the expected level, view, corner and
       mode, one run and commit for all, and a matching checksum
     - 18 views of run 5c479db
   * - GDS
     - one top cell named for the level and as large as its LEF, and at the
       top the partition's cell as large as the partition's LEF
     - 242.784 x 151.74 um and 73.44 x 141.75 um
   * - netlist
     - links in each mode against the kit, the memories, the PLL and the
       partition's hand-off views at SS, every logic cell with a Liberty cell
     - 430,192 instances at the top, 144,391 in the partition
   * - SPEF
     - every net with a load annotated
     - passed at both levels
   * - SDC
     - both modes read on the linked netlist, every name and query matched
     - top 5 clocks (func) and 4 (shift), partition 1
   * - SDC alone
     - both modes read in sta with only the hand-off views, every name
       matched, and at the top the worst slacks within 1 ps of the
       project's SDC
     - every name matched; every slack equal in both modes (at FF, setup
       +335.6 ps and hold +6.3 ps in func, hold +3.3 ps in shift)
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
     - 528 pins and 95 timing groups (SS view) at the top

Known limits
------------

- Both levels pass sign-off in route-10 (26 checks in the partition, 28 at
  the top), and every own check passes. Route-7's builds
  missed flat hold at SS by 0.8 ps at ``snapshot[159]_reg/D``, a path out
  of the partition, because the partition's Liberty views hold one delay
  table for each arc, taken from the late path: for the output
  ``st_epoch_drops[31]`` the partition alone gives 516.0 ps on its early
  path and 542.8 ps on its late one at SS, and the view 539 ps. A hold
  check on a path out of the partition that is timed on these views alone
  is optimistic by that spread. The flow now gives the top's ECO repair the
  partition's early delays as the arcs' minimum; a chip-level flow that
  reads the views should allow for the same spread, or time the block flat.
  Clock slew at TT reaches 50.2 ps at a register clock pin in the
  partition (limit 60).
- Hold margins are small in route-10: +5.2 ps in the partition (FF),
  +5.8 ps at the top (FF, shift; +8.1 ps functional), and with both levels
  timed flat +13.0 ps at SS and +4.8 ps at FF.
- Release 1.0's views cannot be rebuilt. A clean build of its commit gave
  another partition, missed hold by 1.5 ps and stopped at the top's clock
  tree (see the run record Release 1.0). Clean builds of route-8 and
  route-9 on two machines of one kind gave the same views. Route-10's top
  was built once, so its repeat has not been compared; its partition
  repeated route-8's byte for byte. No other kind of
  machine or tool version has been tried, so a chip team that rebuilds the
  block must still sign its own build off.
- No hand-off view has been tried in a chip-level run, and no integration
  tool has been tried on the M9 supply pins under the M9 obstruction. The
  SDC files name register clock pins of the final netlist as port delay
  references, so they hold only for that netlist.
- The final stage of both levels starts from the routed ECO stage, which
  repairs setup and hold to margins of 5 ps and routes only the nets that it
  touched. A pass that ends with negative slack is followed by another on
  its own extraction, up to three. In route-8 the top's hold ended below that margin (+2.4 ps): the
  ECO's clock step made one branch of the tracker's tree 13.4 ps earlier
  after routing, which the repair in the same session did not see. Route-10
  ends at +5.8 ps with the same flow, so another layout can end below the
  margin again.
- Mutants survive that hold a clock gate open, invert the clock of one
  link-load group's gate, leave the partition's raw reset synchronizer or
  acknowledgment port unreset, and change the context queue's full flag at
  the top (route-10 sign-off scores of 100% and 95% at the top, 90% and 90%
  in the partition). None of them can be seen at the top's ports. A
  register block that resends the configuration every three cycles shows
  only in late ``reg_ack`` edges, which the register port bench
  (``tests/bench/reg_port_tb.sv``) catches.
- The block holds 74,561 standard cells in route-10 against the plan's first
  estimate of 48,000 placed cells (now about 57,000): 28,203 in the
  partition and 46,358 at the top, where 8,538 are hold buffers and 5,266
  clock tree cells.

Hiiumaa-ASE implementation plan
===============================

Hiiumaa-ASE is built in two levels. The partition ``spray_core`` holds the
whole transport side: the chunker, the path selector with its link-load
vector, the eight slot-cost banks and their slices, the acknowledgment input
and the tagger. The top ``hiiumaa`` holds the completion tracker with its
twelve memories, the free list, the register block, the PLL, clocking and
reset, and places the partition as instance ``u_spray``. What is seen at the
ports and registers is given in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - chunker
     - ``chunker``
     - spray_core
     - two-entry command buffer, two prefetched message IDs, one chunk per
       cycle, posts the message context
   * - selector
     - ``selector``
     - spray_core
     - intermediate-group hash, link map, 64-way load select per slot, sums
       and the minimum over the slots
   * - link-load vector
     - ``link_loads``
     - spray_core
     - 64 loads of 8 bits, written by ``ll_`` words
   * - cost bank slice (8)
     - ``cost_slice``
     - spray_core
     - read arbitration, read register, read-modify-write with forwarding,
       paced aging sweep, post-reset clear
   * - acknowledgment input
     - ``ack_input``
     - spray_core
     - port register, epoch check, feedback queue, ``trk_`` output
   * - tagger
     - ``tagger``
     - spray_core
     - descriptor assembly and the credit-managed output queue
   * - completion tracker
     - ``tracker``
     - hiiumaa
     - bitmap read-modify-write, live and generation bits, completion test,
       retirement through the context banks
   * - free list
     - ``free_list``
     - hiiumaa
     - 1,024-bit free vector, round-robin search, one ID per cycle
   * - register block
     - ``reg_block``
     - hiiumaa
     - register port, configuration and counter crossings, PLL control
   * - clocking and reset
     - ``clock_reset``
     - hiiumaa
     - PLL, clock muxes, reset synchronizers, port enables

Partition ports
---------------

Besides the ``cmd_``, ``chk_``, ``ack_`` and ``ll_`` interfaces, which it
takes unchanged from the top, ``spray_core`` has the ports below. Every
partition port is registered inside the partition, except ``clk``,
``rst_n``, ``rst_raw_n`` and the scan ports. The ``cfg_`` inputs are held values from the
``reg_clk`` domain, qualified by ``cfg_toggle``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - asynchronous core reset, low while ``core_rst_n`` is low or the PLL
       is unlocked outside test mode
   * - ``rst_raw_n``
     - 1
     - in
     - ``core_rst_n`` itself, so that the partition's reset is asserted
       even where the PLL had already lost lock
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - the partition's segment of each of the eight chains
   * - ``trk_valid``, ``trk_ready``, ``trk_data``
     - 1, 1, 26
     - out, in, out
     - acknowledgment fields for the tracker: ``{last, index, generation, id}``
   * - ``id_valid``, ``id_ready``, ``id_data``
     - 1, 1, 14
     - in, out, in
     - free message IDs: ``{generation, id}``
   * - ``ctx_valid``, ``ctx_ready``, ``ctx_data``
     - 1, 1, 42
     - out, in, out
     - message context writes: ``{last, group, tag, id}``
   * - ``cfg_bias``, ``cfg_age_interval``, ``cfg_ecn_weight``,
       ``cfg_hash_seed``
     - 8, 16, 7, 10
     - in
     - held configuration
   * - ``cfg_toggle``
     - 1
     - in
     - changes once for every configuration update
   * - ``st_chunks``, ``st_ll_words``, ``st_epoch_drops``
     - 32 each
     - out
     - running counters, sampled by the top's snapshot
   * - ``st_ready``
     - 1
     - out
     - cost clear done and configuration loaded since the last reset

Sizes
-----

Two 800 Gb/s ports carry 200 GB/s, which is 781 M chunks/s at 256 bytes.
At 800 MHz that is 0.977 chunks per cycle, so the block must make one path
decision and take one acknowledgment in almost every cycle. The bench's goal
of 977 per 1,000 cycles is this figure rounded up.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Rows x bits
     - Derivation
   * - slot costs
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 1,024 groups over 8 banks (``group[2:0]``), 6 slots of 7 bits use 42
       bits (56 at the largest setting of 8 slots)
   * - chunk bitmaps
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 1,024 IDs over 8 banks (``id[2:0]``), one bit per chunk
   * - message context
     - ``fakeram7_256x32``
     - 4
     - 256 x 32
     - 1,024 IDs over 4 banks (``id[1:0]``), tag 16 + group 10 + last 6 bits

The cost banks are two-port, so a bank can be read for a decision or an
acknowledgment and written by an earlier read-modify-write in the same cycle.
Selection and feedback on different banks therefore never wait for each
other. On one bank they alternate, and the aging step takes one cycle in
``AGE_INTERVAL`` (1 in 64 by default), which leaves 984 decisions per 1,000
cycles on a bank that carries all traffic.

The plan first estimated 48,000 placed cells, about 28,000 in ``spray_core``
and 20,000 in the top's own logic, and left ``SLOTS`` (6 to 8) to bring the
count near that figure. With ``SLOTS`` at 6, the low end of its range, the
design places 56,663 cells, 23,041 in the partition and 33,622 at the top
(route-6). The partition came in under its share, so the estimate went wrong
at the top, whose message state and free list are held in flops rather than
memories. Of the top's 8,738 synthesized flops, 5,120 hold the message state
(a live bit and a 4-bit generation for each of 1,024 IDs) and 1,500 the free
list. With their read multiplexers and write decode they make most of the
top's 33,528 synthesized cells. The planned size is therefore about
57,000 placed cells, 23,000 in the partition and 34,000 at the top. No
function was cut to reach the first figure.

Pipeline
--------

An edge is counted from the edge that accepts the transfer. A memory samples
its address at an edge, and its data is registered one edge later, because
its clock-to-output of 218 ps (240 ps with the 10% derate for its typical-only
view) leaves too little of the 1,220 ps cycle for logic on both sides. Request
registers therefore drive the arbitration, which drives the memory pins
directly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Selection (command accepted at edge 0)
     - Feedback (acknowledgment accepted at edge 0)
   * - 1
     - chunk 0 in the chunker's output register
     - the bank samples the row address
   * - 2
     - arbitration, the bank samples the row address, intermediate groups
       hashed
     - cost word in the read register
   * - 3
     - cost word in the read register, links known, 64-way load selects
     - folded word written and forwarded
   * - 4
     - bank mux and forwarding, registered
     -
   * - 5
     - one sum per slot, registered
     -
   * - 6
     - minimum over the slots, rotating priority
     -
   * - 7
     - descriptor in the output queue, ``chk_valid`` from its register
     -

A selection of the same group can read the bank no earlier than edge 2 of
the acknowledgment, because edge 1 is the acknowledgment's own read. Its bank
mux then registers at edge 4 with the forwarded word, so the first decision
that sees the update falls 6 edges after the acknowledgment. The
command-to-descriptor latency of 7 leaves 3 edges of the allowed 10 for wire
stages found in layout.

The compare, the forwarded-data select, the saturating fold and the
write-data select of a cost slice form a single-cycle loop, because the next
read of the same row may follow at once. The row compare uses only the 7-bit
row address, and the fold works on one 7-bit field selected by the slot.

A chunk enters arbitration only when the tagger has a free place for it.
Credits cover the six edges from arbitration to the queue and the two edges
of credit return, so an eight-place queue sustains one chunk per cycle, and
``chk_ready`` back-pressure stalls the chunker rather than a chunk between
its cost read and its decision.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Registers
   * - ``core_clk``
     - PLL output pin
     - 1.25 ns
     - func
     - everything but the register block
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - func
     - none, PLL reference only
   * - ``reg_clk``
     - port ``reg_clk``
     - 5 ns
     - func
     - register port and register block
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - shift
     - every scan register, through the clock muxes

All clocks are asynchronous to each other. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation. The memories and the PLL have
typical-only views and carry a 10% derate.

Two clock muxes, one for the core and one for the register domain, select
``scan_clk`` when ``scan_mode`` is high. The PLL output enters the core mux
at the south edge, far from most registers, and tree power ahead of the first
clock gates counts as idle power. The ungated trunk is therefore short and
runs on upper layers with few buffers to the partition's clock pin and to the
top's unit gates. ``core_clk_north`` and ``core_clk_east`` are taken from the
tree at the depth of the port registers, so the neighbours see the core clock
with a known offset.

The partition's clock pin hangs on the root net, and its registers sit the
partition's own insertion delay behind it. BUFx12 stages at the root of the
top's own tree delay the top's registers until they are clocked as late as
the partition's at SS, from the latency that the partition's views report.
Each memory's clock pins take a BUFx12 of their own beside the leaf buffer
nearest to them, so a memory is clocked at the depth of its neighbouring
registers without loading their leaf net.

Every crossing between ``core_clk`` and ``reg_clk`` is either a single bit
through a two-stage synchronizer or held data qualified by a synchronized
toggle. Crossings and asynchronous inputs are bounded to one core period by
``set_max_delay -ignore_clock_latency`` with the hold check removed.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a
synchronizer in the core domain. The core reset also stays asserted while the
PLL is unlocked, except in test mode, where it follows ``core_rst_n`` alone so
that capture cycles act on the logic. At the top and in the partition,
``core_rst_n`` alone and the lock-qualified reset each clear a synchronizer,
and the logic's reset is the AND of the two outputs. A fall of ``core_rst_n``
thus reaches every register even where lock was already low and the
lock-qualified reset did not change. At the top, the lock-qualified reset is
taken from the port synchronizer's output, so it stays low for two edges after
the clock starts. Both levels leave reset four ``core_clk`` edges after lock. The PLL's reset is the OR of the
asynchronous core reset, ``PLL_CONTROL[0]`` and ``scan_mode``. ``reg_rst_n``
resets the register port and configuration and leaves the PLL control alone,
and the register block's synchronizers of the core's state too: these and the
PLL control take ``core_rst_n`` through a synchronizer on ``reg_clk``, so
``STATUS`` and the snapshot handshake are valid from the first access after a
register port reset.

Registers of the datapath use synchronous resets, because the ASAP7 scan
registers have no asynchronous reset. The core clock does not run while the
PLL is in reset, so ``cmd_ready``, ``ack_ready``, ``chk_valid`` and
``cpl_valid`` are gated by enables that the raw reset clears asynchronously,
and unit clock gates are held open during reset so that synchronous resets
act once the clock runs.

The reset epoch has no reset at all. It advances at each release of the core
reset, so a register reset alone never changes it, and its power-up value is
arbitrary.

Floorplan
---------

The die is 234.144 x 146.34 um (1.6 : 1) with a core of 229.824 x 142.02
um. It was sized at eight slots, when both levels placed 10,173 um2 of
cells and taps beside 6,799 um2 of macros (16 register files of 280.9 um2,
four RAMs of 351.1 um2 and the 900 um2 PLL), which is 52.0% of the core.
Utilization is counted flat by the floorplan check, with the partition's
own cells and banks in place of its outline. At six slots it reads 50.2%,
and the outline is sized again at RTL freeze. Heights are multiples of the
0.27 um row and widths of the 0.054 um site.

``spray_core`` is a strip of 73.44 x 141.75 um flush with the east edge, so
every transport pin faces it and the top's nets to those pins cross only the
core margin. Its 8 cost banks (1,024 groups over 8 banks, 8.36 x 33.6 um
each) hold 2,247 um2 and its cells 3,512 um2, so its width gives 58%
utilization. Its origin stands on a multiple of 0.192 um, where the M4 and
M6 tracks of both levels meet. The banks stand in two face-to-face column
pairs, two banks high, on the strip's south edge. Their pins are on the west
edge on M4 and cannot be rotated, so the west column of each pair is
mirrored and both face a 15 um channel that holds the slice logic and about
five hold buffers for each bank input. The bank mux sits between the pairs,
and no read bus runs more than about 40 um. Commands enter on the strip's
north edge, chunks, link loads and acknowledgments on its east edge above
the banks, and the ``trk_``, ``id_`` and ``ctx_`` pins face the tracker on
its west edge. The clock pin is at its south-west corner, nearest the PLL.

The top's twelve memories stand in four columns on the west edge, each of
two bitmap banks with a context bank above them. The columns form two
face-to-face pairs, and the tracker's bank logic fills the channels between
them. The tracker, free list, message state and register block lie between
the memories and the partition.

The PLL stands at the centre of the south edge, on a multiple of 0.24 um so
that its pins fall on the tracks, with a 6 um keep-out in which the rows are
cut. The reference clock pin is directly below its ``ref_clk`` pin, and
``scan_clk`` and ``scan_mode`` are beside it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``cmd_`` (east part, above the partition), ``cpl_`` (west part),
       ``core_clk_north``
   * - east
     - ``chk_``, ``ll_``, ``ack_``, ``core_clk_east``
   * - west
     - ``reg_``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - south
     - ``ref_clk``, ``scan_clk``, ``scan_mode``

Power grid
----------

Signals use M1 to M7. The top's grid has M8 and M9 straps fed from a
flip-chip bump array on a 45 um pitch, with VDD and VSS bumps in a
checkerboard, each on one strap of the M9 pairs, which repeat every 22.5 um.
Below M8 the grid has M1 and M2 followpins and M5, M6 and M7 straps of VDD
and VSS. Each memory has M5 straps of its own every 2.16 um, which take its
M4 supply pins up to the core's M6 straps. The partition brings its supply
pins up to M7, where the top's M8 straps land on them. Sign-off feeds the
top's grid at the bump sites, three points along the strap under each pad
(``signoff/bump_sources.py`` writes them), and not over whole straps.

``VDDPLL`` is a net of its own. Two M9 straps cross the PLL between the VDD
and VSS pairs and reach its M8 pins, fed by two bumps over the PLL, one on
each strap. From bumps north of the keep-out, the 1.6 um straps alone would
drop about 1.7% of the supply on the way to the PLL's pins. They run the whole core height, because the grid generator does
not shorten them, and touch no other net. ``VSS`` reaches the PLL's ground
pins through the core's M9 straps, so the ground is joined in metal.

The static drop limit of 2.5% per rail is shared out: 0.5% inside the
partition and 2.0% at the top, ``VDDPLL`` included. The budget assumes
1.2 mW for each SRAM. The SRAMs' Liberty views give more (up to 4.4 mW for a
bitmap bank at full load), and the drop is computed at that figure, with the
PLL at 4 mW.

route-5: forwarded clocks at the registers' phase, constant nets, bump-fed grid
==============================================================================

Both levels were built from an empty build folder in a fresh clone, and
``make signoff`` ran on the result. The partition, and the top's synthesis,
floorplan and scan swap, came from a clone of 44e0e83, whose inputs for
those stages equal those of the later commits (the stage stamps, which hash
every input, did not change). The top was built again from its power grid
at 7fbb0dd and from its shift-mode hold stage at 2eb6571, after the first
build of it (the baseline below) showed the misses that those commits
address. ``make signoff`` then ran at 2eb6571. Its sign-off runs were
repeated at 8d17d2a, which changes only the sign-off configuration's
memory power (see Drop).

Changes from route-4
--------------------

- Forwarded clocks: each clock buffer of ``core_clk_north`` and
  ``core_clk_east`` comes off the tree and is fed by BUFx12 repeaters from
  the tree net whose arrival brings the port to the core clock's mean at SS
  (``cts.tcl``). ``core_clk_east`` now leaves between the link-load and chunk
  pins, and its feed runs around the partition's north-west corner.
- Constant nets: every repair of the flow lifts case analysis on each held
  driver (``repair_design_all``), so ``scan_mode``, ``scan_en`` and the
  partition's tied chunk bits are repaired too.
- Clock slew: weak clock buffers are upsized after port balance; long
  clock wires get repeaters after the tree (``clock_feed.tcl``, in the top's
  shift-mode hold stage).
- Shift hold at the partition's ``cfg_`` pins is timed and repaired at the
  top; the shift SDC no longer excludes it.
- Grid: the M5 to M7 straps carry only VDD and VSS (route-4 had shared them
  with VDDPLL over the whole core), each memory has M5 straps of its own, and
  sign-off feeds the top at its bump sites (``signoff/bump_sources.py``),
  with the VDDPLL bumps over the PLL.
- Global placement runs on one thread: on four, a busy machine gave another
  placement from the same inputs, which is why a clean build and the build
  folder differed in route-4.

Baseline: the first build of the top
------------------------------------

The first top build (clone of 44e0e83, shift hold margin 8 ps, no clock
feed) was not signed off. Its own checks found:

::

   FAIL clock-slew hiiumaa func tt: worst 80.2 ps at clock_leaf_175282/A, ... 3 over, limit 60 ps
   FAIL clock-slew hiiumaa shift tt: worst 81.7 ps at shift_balance_05337/A, ... 5 over, limit 60 ps
   FAIL flat-timing shift ff hold: worst slack -2.6 ps at u_reg_block.request_data[2]_reg/D, 2 endpoints negative

The shift-mode pins were the scan clock's port buffer (a BUFx2) 50 um from
the core clock mux, and the register clock's drive buffer 136 um from its
mux. ``clock_feed.tcl`` feeds such wires from repeaters. The shift-mode hold
stage's margin went from 8 to 12 ps: on that tree 8, 12 and 15 ps took 932,
2,442 and 4,269 buffers. Feeding every clock net over 40 ps at SS took 50
repeaters and a shift hold repair that ran out of buffers, so the feed
stays at 55 ps and only the upsizing threshold came down to 45 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa
   * - Sign-off at 8d17d2a
     - PASS (26 checks)
     - FAIL: electrical (signal slew); 27 checks pass
   * - Setup at SS
     - +18.8 ps
     - +53.4 ps
   * - Hold, worst corner and mode
     - +1.8 ps (FF)
     - +2.2 ps (shift, FF); +2.9 ps (functional, FF)
   * - Static drop, VDD and VSS
     - 0.18%, 0.22%
     - 1.34%, 1.67% (bumps as sources); VDDPLL 0.02%
   * - Power, workload at TT
     - 19.9 mW
     - 74.4 mW with the partition
   * - Cells, placed and routed
     - 23,052 and 28,187
     - 33,626 and 45,841
   * - Hold buffers
     - 4,043
     - 7,924 (route-4: 8,467)
   * - Clock tree cells
     - 1,192
     - 5,306
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Own checks of ``make signoff`` at 2eb6571: flat timing passes in both modes
at SS and FF (worst hold +0.5 ps at SS, +1.2 ps in shift at FF); the
forwarded clocks lie -1.2 and -36.3 ps (SS), -14.4 and -29.9 ps (FF) from
their port registers' mean (north, east; window 62.5 ps); idle power 14.2%
(1.666 of 11.736 mW); flat utilization 52.4%; SLVT 8.2%; the PLL's
surroundings, the scan shift simulation of both levels, the four-state
check, the formal proofs and the hand-off views' read-back pass. The
floorplan check of the top failed three items that still described the
floorplan before the freeze outline; with the check brought up to date
(d62ec1c) both levels pass. Clock slew at TT passes in the partition and
fails at the top on two leaf-split buffer inputs (71.0 and 70.5 ps, limit
60), down from ten pins and 99.9 ps in route-4.

Signal slew
-----------

::

   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 17 pins over; worst u_message_state.gen_block[4].gen_entry[29].u_entry_gate.u_icg/SE 0.3532 ns (at most 0.32)

The pins are clock-gate test enables of the message state, 76 of them on
one net of the scan enable tree, driven by a BUFx24 that repair had placed,
over 38 x 25 um. Global routing estimated the net under 272 ps. A threshold
swap of the driver changes nothing (369.8, 367.4 and 368.5 ps at SS for R,
SL and L on extracted wires), so the net must be split. On a copy of the
routed top, the ECO stage (``eco.tcl`` with ``eco_slew.tcl``, margins 0)
split it behind two BUFx16f cells and took the wires off three nets. The
router's first run stopped on a pin without access (DRT-1231), its second
left 22 markers (shorts and end-of-line spacing in the crowded
message-state rows), and a repeat in a fresh session on the 208 nets near
them cleared every one:

::

   FIGURES 7_3_eco cells_changed 2 threshold_swaps 0 cells_removed 0 nets_rerouted 209 neighbours_rewired 0 drc_markers 0
   FIGURES 7_3_eco setup_wns_ps 51.7 setup_tns_ps 0.0 hold_wns_ps 2.9 hold_tns_ps 0.0 cells 45843

It took 41 minutes. An earlier version of the stage, which repeated the
router in the same session, kept the 22 markers. Since 9021bba the top's
final stage starts from the ECO stage; no build with it was signed off in
this round, so the miss stands in ``signoff/pending``.

Drop
----

With the memories at their Liberty power plus the 1.2 mW that the sign-off
configuration added to each, the first top run read 2.118% on VSS at
bitmap bank 0 (limit 2.0); VDD and VDDPLL passed. The requirement assumes
1.2 mW per SRAM for the drop, and ``power.macro_mw`` adds to the Liberty
figure instead of replacing it, so the configuration now gives none and the
memories draw their Liberty power (1.6 to 4.4 mW a bank at full load). The
repeated run reads 1.34% on VDD and 1.67% on VSS.

Not run
-------

``signoff run --release`` was not run, since the top does not pass. The
partition's ECO stage was not exercised on route-5.

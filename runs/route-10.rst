route-10: register block reset mend, top laid out again
=======================================================

In the register block, the synchronizers of the PLL lock, the core's reset
and the core's readiness took the register port reset. A register port
reset alone, with the core running traffic, started them again at 0, and
the port executes an access from the first ``reg_clk`` edge after its own
two-cycle release, two edges before they showed the core's state again.
So the first access after such a reset read ``STATUS`` as 0x00000006 (core
in reset, PLL not locked, core not ready) instead of 0x15, and a first
access that wrote ``SNAPSHOT`` was acknowledged and dropped, since the
snapshot logic holds its request clear while it sees the core in reset.
``STATUS[2]`` after a register port reset was set only through that path.
The bench's ``test=resets`` case, which makes these two accesses, failed on
the RTL of 3d087d4 (the same RTL as release 1.0.1) with "STATUS read
00000006 as the first access after a register port reset, with the core
running". The interface specification then held a sentence that described
the wrong read as intended; it is deleted.

Change
------

- ``rtl/reg_block.sv`` (1f022bd): the three core-state synchronizers, the
  snapshot acknowledgment synchronizer and the core-restart edge register
  take ``pll_rst_n``, the core reset as released on ``reg_clk`` (the same
  reset as ``PLL_CONTROL`` and ``PLL_DIV``), and never the register port
  reset. ``snapshot_stale`` resets to 1, so ``STATUS[2]`` is set by the
  register port reset itself, which clears the copies. No other register
  of the block mirrors the core: the request, acknowledgment and
  configuration registers are the port's own state.
- ``tb/hiiumaa_tb.sv`` holds the ``test=resets`` case with the two first
  accesses after a register port reset in mid-traffic.
- The interface specification's Resets paragraph and the integration
  notes' reset table say that a register port reset leaves these
  synchronizers alone (5c479db).

The partition's RTL did not change. Its synthesis stamp covers every RTL
file, so it was built again, and gave the same bytes.

Build
-----

One ``make signoff SIGNOFF_FLAGS=--record`` of 5c479db in a fresh clone,
with an empty build folder and an empty home, beside one CI run of the same
commit for its first 19 minutes (14 of 14 steps passed). It took 5 h
35 min and exited without error; the top's detailed routing and its routed
ECO stage took 55 min each. Every stage's output of the partition and its
views are byte-equal to route-9's build s2 and route-8's build g1; of its
files only the ECO stage's own extraction differs, in its date line
(``runs/excerpts/route10_repeat.txt``). The top's synthesis netlist differs
from route-8's, so every stage of the top is new; of its files only the LEF
is byte-equal to route-8's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa, route-10
     - hiiumaa, route-8
   * - Sign-off
     - PASS (26 checks)
     - PASS (28 checks)
     - PASS (28 checks)
   * - Setup at SS
     - +41.4 ps
     - +63.2 ps
     - +56.8 ps
   * - Hold, worst corner and mode
     - +5.2 ps (FF, both modes)
     - +5.8 ps (FF, shift), +8.1 ps (FF, functional)
     - +2.4 ps (FF, both modes)
   * - Synthesis cells
     - 22,963
     - 33,369
     - 33,514
   * - Cells, routed
     - 28,203
     - 46,358
     - 46,137
   * - ECO stage: cells added
     - none
     - 2 clock repeaters
     - 25 hold buffers (shift), 1 clock repeater
   * - ECO stage: hold before its repair and after its routing
     - +5.2 and +5.2 ps
     - shift +5.8 and +5.8 ps, functional +6.8 and +8.1 ps
     - shift +2.7 and +2.4 ps, functional +5.4 and +2.4 ps
   * - Flat timing: setup at SS, hold at SS and FF
     -
     - +39.3, +13.0, +4.8 ps
     - +36.4, +13.0, +2.4 ps
   * - Static drop
     - 0.19% VDD, 0.23% VSS
     - 1.34% VDD, 1.67% VSS, 0.02% VDDPLL
     - the same
   * - Signal slew at SS
     - 273.5 ps
     - 277.0 ps
     - 289.3 ps
   * - Port skew at SS, core clock
     - 36.6 ps
     - 14.2 ps
     - 11.2 ps
   * - Power at TT
     - 20.0 mW
     - 74.5 mW
     - 74.4 mW
   * - Forwarded clocks, north and east, at SS and FF
     -
     - -19.2 and -43.0 ps, -22.7 and -38.2 ps
     - -5.3 and -37.9 ps, -17.4 and -31.3 ps
   * - Idle power
     -
     - 14.2%
     - 14.3%

The ECO stage's clock step gave two clock nets a repeater: a leaf of the
tracker's tree (two of nine loads at 61.1 ps) and ``delaynet_0_reg_clk``
(one load at 72.2 ps). No setup or hold repair was needed at the 5 ps
margins, and the shift repair added nothing. The stage's first routing run
of the four touched nets stopped with DRT-1231 and left one net without
wires; its repeat routed 651 nets again and left no marker, as the stage
is built to do. ``runs/excerpts/route10_*_signoff.txt`` hold the check
lines of both sign-off runs, and ``runs/excerpts/route10_targets.txt`` the
own checks' summary lines, which all pass.

The bench's ``test=resets`` case passes on the RTL and on the synthesized
and final netlists of both levels in sign-off (bench 17 of 17 at the top,
15 of 15 in the partition; gate-level simulation 24 of 24 at each). Mutant
scores are 100% at the top (control 95%) and 90% in the partition (control
90%), as in route-8; the top's surviving mutant, the context queue's full
flag held low, is the one listed in the README.

The scan checks of both final netlists pass: eight chains traced, equal to
the stitched list, with the same lengths as route-9 (560, 560, 559, 560,
560, 559, 560, 559 in the partition; 1,650, 1,649, 1,649, 1,649, 1,650,
1,648, 1,650, 1,648 in all), and the shift and capture simulation passes
at both levels; the copies with chain 3 cut fail on chain 3, as required.
The floorplan checks of both stitched databases pass (top placed
utilization 46.5%). The hand-off views hold the partition's nine views
byte-equal to route-8's and the top's LEF byte-equal to route-8's; the
read-back check passes, and on the hand-off views alone sta reads the same
slacks with the hand-off and the project's SDC, the lowest being hold
+3.3 ps at FF in the shift mode, where the partition is timed on its
Liberty views (the top's sign-off reads +5.8 ps there).

What failed or went unchecked
-----------------------------

- The top was built once. Its repeat, which route-8 and route-9 showed for
  the earlier netlist, has not been compared for this one.
- No ``signoff run --release`` was made of this commit, and no release.
- The negative runs of the target and view checks
  (``make check-targets-negative check-views-negative``) were not run on
  this build; they were last seen to fail as required on route-8.
- The first-access case is two trials of the bench (a ``STATUS`` read, then
  a ``SNAPSHOT`` write), each with the register port reset low for 10 ns,
  the specified minimum, from a falling ``reg_clk`` edge in mid-traffic.
  Other reset lengths and phases were not simulated.
- The ECO stage's first routing run lost one net's wires (DRT-1231); the
  stage's repeat mended it, and sign-off's routing and LVS checks pass on
  the result. The cause inside the router was not traced.

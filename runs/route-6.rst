route-6: routed ECO stage, both levels signed off
=================================================

Two builds ran from empty build folders in fresh clones with empty homes,
each with one ``make signoff SIGNOFF_FLAGS=--record``. Build A is a clone
of 716be88, the first with the top's final stage on the routed ECO stage.
Build B is a clone of 1eb1be0, which adds clock repeaters to the ECO stage.
While B built, bbb02af (the pending list without the signal slew row, and
the README) was pulled into it, so its sign-off runs read that list. Every
figure in the README comes from build B.

Changes from route-5
--------------------

- The top's final stage starts from the routed ECO stage
  (``flow/scripts/eco.tcl``), which repairs setup, hold in both modes, slew
  and load on extracted parasitics, splits nets that their strongest
  driver cannot bring under the slew limit (``eco_slew.tcl``), and routes
  only the nets that it touched.
- Clock nets whose loads see over 60 ps on extracted wires at any corner
  get a BUFx12 for those loads in the ECO stage (``eco_clock.tcl``). On a
  copy of route-5's routed top, the leaf net that global routing had led
  34 um round a memory column got one repeater, its two leaf buffers fell
  from 71.0 to 12.2 ps at TT, and their arrival moved by -3.7 ps. The stage
  took 37 minutes there, left 0 markers, and kept setup at +51.5 ps and
  hold at +2.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa
   * - Sign-off, build B at bbb02af
     - PASS (26 checks)
     - PASS (28 checks)
   * - Sign-off, build A at 716be88
     - PASS (26 checks)
     - FAIL: electrical, only because the signal slew row stood in the
       pending list with nothing failing under it
   * - Setup at SS
     - +46.5 ps
     - +72.0 ps
   * - Hold, worst corner and mode
     - +2.8 ps (FF)
     - +3.2 ps (shift, FF); +7.2 ps (functional, FF)
   * - Signal slew at SS
     - 257.1 ps
     - 293.6 ps (limit 320)
   * - Port skew at SS
     - 32.9 ps
     - 46.1 ps (core clock)
   * - Static drop, VDD and VSS
     - 0.17%, 0.22%
     - 1.34%, 1.67% (bumps as sources); VDDPLL 0.02%
   * - Power, workload at TT
     - 19.9 mW
     - 74.4 mW with the partition
   * - Cells, placed and routed
     - 23,041 and 28,214
     - 33,622 and 46,307
   * - Hold buffers
     - 4,078
     - 8,424 (route-5: 7,924)
   * - Clock tree cells
     - 1,195
     - 5,280
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Own checks of build B, all passed: flat timing (setup +44.1 ps at SS,
hold +2.0 ps at SS and +2.8 ps at FF in both modes); clock slew at TT
(worst 54.5 ps at the top, 50.0 ps in the partition; register clock pins
39.1 and 38.6 ps); forwarded clocks -4.3 and -39.4 ps at SS, -16.5 and
-31.6 ps at FF (north, east; window 62.5 ps); idle power 14.3% (1.675 of
11.701 mW); flat utilization 52.5%; SLVT 8.2%; the PLL's surroundings; the
floorplan check, the scan shift simulation (chains of 1,648 to 1,650 flops)
and the cell counts of both levels; the four-state check; the formal
proofs; the hand-off views and their read-back. Every negative run failed
as it should: those that ``make signoff`` holds (scan, formal proof), and
``make check-targets-negative check-views-negative``, run afterwards on
build B. Build A passed the same own checks.

In build B the ECO stage found no clock net over the limit and no net to
split (the worst signal slew was 293.6 ps on extracted wires). It repaired
one shift hold endpoint at FF (-2.3 to +3.2 ps) with one cell and routed
three nets again in 25 minutes. In build A it split the scan enable net of
68 loads at 310.8 ps and routed three nets again.

::

   FIGURES 7_3_eco cells_changed 1 threshold_swaps 0 cells_removed 0 nets_rerouted 3 neighbours_rewired 1 drc_markers 0
   FIGURES 7_3_eco setup_wns_ps 73.1 setup_tns_ps 0.0 hold_wns_ps 7.2 hold_tns_ps 0.0 cells 46307
   SIGNOFF PASS spray_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hiiumaa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Build-to-build differences
--------------------------

The two builds, and route-5 before them, placed both levels identically
(every placement figure equal), yet they differ from the clock tree on.
The partition's trees of A and B are equal and differ from route-5's (skew
at SS 62.1 ps here, 74.9 ps in route-5) although the inputs hash the same.
A and B then differ after detailed routing of the partition (final setup
+50.3 and +47.2 ps), so the top reads different partition views, and its
tree differs too (after the tree, setup -6.5 ps in A and +84.7 ps in B).
Each build met every target, and its own figures are consistent, but the
same inputs do not give the same layout twice.

The partition's global-route databases of A and B, written out as DEF,
differ in ten hold buffers only (``hold6191`` to ``hold6200``): the same
cells at the same sites on the same nets, numbered in another order. The
hold repair of that stage runs on four threads, and the order in which it
names its buffers follows the threads. Every other line is equal, and from
that point the detailed router, whose work follows net and cell order,
gives routes that differ on most nets. Naming the repair's cells in an
order that does not follow the threads, or running that repair on one
thread, is the next step; neither was tried. Why the partition's tree of
this session differs from route-5's was not found.

Not done
--------

The clock repeater rule was exercised only on the copy of route-5's top:
neither clean build had a clock load over the limit after routing. No
attempt was made on the cause of the hold buffers (8,424 at the top, most
on scan inputs behind 139 ps of core clock skew at SS).

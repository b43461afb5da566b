route-9: scan chains of the final netlists, and a build on a second machine
===========================================================================

Up to route-8 the scan shift simulation read the stitch stage's netlist
(``5_stitch.v``) with the chain list that stitching wrote, and the floorplan
check counted scan flops and scan enables on the placed database, which has
no chains yet. Every stage after stitching edits the scan paths of the
netlist that is handed off: the tree stage's hold repair buffers scan inputs
(6,272 of the top's 8,241 hold buffers in route-8 sit on chains that end at
a scan input), the routed ECO repairs hold in the shift mode and splits
nets, and sign-off's equivalence holds ``scan_en`` at 0. A chain that a
later stage cut or reordered would have passed every check. This run moves
the scan check to the final netlists and builds the design again from
clean clones.

Change
------

- ``tests/scan/chains.tcl`` traces each chain on a linked block from
  ``scan_in[i]`` through buffers, inverters, scan flops (SI to QN) and, at
  the top, the partition's segment ``i``, to ``scan_out[i]``. It reports an
  open, a fork, a flop met twice and every scan flop on no chain.
- ``make check-scan-LEVEL`` links each level's ``final.v`` (the hand-off
  netlist; at the top with the partition's ``final.v`` inside it), traces
  its chains, requires them to equal the stitched list flop for flop, and
  runs the shift and capture simulation on ``final.v`` with the traced
  lengths and polarities. Its negative run cuts chain 3 in a copy of
  ``final.v`` (the SI of the 101st element moved to the 99th flop's QN) and
  must see the trace find chain 3 forked and the simulation, given the
  lengths of the netlist as built, find chain 3 one flop short.
- The floorplan check reads the stitched database (``5_stitch.odb``; the
  stitch stage follows placement directly, so CI now stitches the
  partition) and adds a chains rule: eight chains traced, every scan flop on
  one, each top chain entering the partition first, each level's own parts
  within one flop of each other. ``check-floorplan-negative-LEVEL`` cuts
  chain 3 in memory and must fail on that rule alone; CI runs it on the
  partition.

No flow stage changed, so the layout is route-8's.

Builds
------

- Build s1: a fresh clone of b70f84f (the route-8 records, flow as in
  9829d53), ``make signoff`` with an empty home. It ran on a different
  machine from route-8's builds, of the same kind.
- Build s2: a fresh clone of 59c52a3, which holds the new checks,
  ``make signoff SIGNOFF_FLAGS=--record`` with an empty home, on the same
  machine as s1, at another path. The figures below come from this build.

The first version of the trace (ca4c8d2) counted the partition instance
once for all chains and failed the top's stitched database with "u_spray is
already on chain 0" on chains 1 to 7. It now keys the segment by its scan
input. A build begun from ca4c8d2 was stopped at the partition's ECO stage
and build s2 started from the fix.

Results
-------

Build s1 gave SIGNOFF PASS at spray_core (27 checks) and hiiumaa (29
checks), and every own check of its commit passed: flat timing (setup
+36.4 ps at SS, hold +13.0 ps at SS and +2.4 ps at FF), clock slew,
forwarded clocks, idle power 14.3%, flat utilization 52.4%, SLVT 8.2%, the
PLL's surroundings, the old scan and floorplan checks, four-state, formal,
cell classes and the hand-off views with their read-back. It took 4 h 21
min beside build s2, a CI run and short simulations. Every stage's output
of both levels and all 18 hand-off views are byte-equal to route-8's build
g1, which ran on another machine; the only files that differ are the ECO
stage's own extractions, in their date line
(``runs/excerpts/route9_repeat.txt``). The figures are therefore route-8's.

The new checks, run with the scripts of 59c52a3 on build s1's files:

.. list-table::
   :header-rows: 1

   * - Check
     - spray_core
     - hiiumaa
   * - Floorplan check, chains rule (``5_stitch.odb``)
     - PASS, own lengths 559 to 560
     - PASS, own lengths 1,089 to 1,090, 1,648 to 1,650 in all
   * - Same, chain 3 cut in memory
     - FAIL on chains alone (open after 100 elements, 460 flops on no chain)
     - FAIL on chains alone (open after 100 elements, 990 flops on no chain)
   * - Trace of ``final.v``
     - 8 chains, equal to the stitched list, no inverter
     - 8 chains, equal to the stitched list, partition's too
   * - Shift and capture on ``final.v``
     - PASS, 5,232 shift cycles, 1 s of simulation after 64 s of compiling
     - PASS, 15,042 shift cycles, 5 s after 336 s
   * - Copy of ``final.v`` with chain 3 cut
     - trace: chain 3 forks; simulation: chain 3 one flop short
     - trace: chain 3 forks; simulation: chain 3 one flop short

The capture counts on the partition's ``final.v`` (1,219 bits changed by
the capture, 1,277 that follow the load only out of reset) equal those on
its ``5_stitch.v``, which the old check simulates. The old check of
b70f84f passed on the cut copy of the partition's ``final.v``, since it
does not read it (``runs/excerpts/route9_old_scan_check.txt``).

Build s2, the clean ``make signoff SIGNOFF_FLAGS=--record`` of 59c52a3,
took 4 h 28 min beside build s1 and exited without error. It
gave SIGNOFF PASS at spray_core (26 checks) and hiiumaa (28 checks; the
record check, which is not applicable with ``--record``, makes the
difference to build s1's counts), and every own check passed, the new scan
checks included (``runs/excerpts/route9_scan.txt``,
``runs/excerpts/route9_*_signoff.txt``). The trace and simulation results are
those of the table above, compile times apart. The sign-off record it wrote equals the committed
``runs/signoff.csv``. Its stage outputs and hand-off views are byte-equal
to build s1's and route-8's, with the same two date lines apart
(``runs/excerpts/route9_repeat.txt``).

What failed or went unchecked
-----------------------------

- The simulation has no delays: it shows that every chain shifts and
  captures through the final netlist's cells, clock tree and clock gates
  included. Shift timing is sign-off's, in the shift mode.
- The trace reads the netlist, and sign-off's LVS ties the layout to that
  netlist. The chain order is compared with the stitched list; no scan
  description is handed off, so the list is not checked against one.
- The old check's blindness was shown at the partition only (run by hand
  from b70f84f's scripts on a copy of build s1's files); at the top the old
  check reads the same stitch-stage files and no run was made.

route-7: repeatable builds, release 1.0.1
=========================================

A clean build of release 1.0's commit did not reach sign-off: the partition
came out other than route-6's and missed hold by 1.5 ps at FF, and the top's
clock tree stage stopped with ODB-1200 (see the note in the release 1.0
record). This run fixes both faults at their cause, makes the flow give the
same layout from any clean checkout, and takes the partition through the
routed ECO stage.

Why builds differed
-------------------

Every experiment below started from one database of route-6 build B and ran
one stage at a time on this machine.

- Global placement on one thread began differently on three machines of one
  kind (first conjugate-gradient residual 0.0000880 in route-5, 0.0000794 in
  route-6, 0.0001044 here), and here it followed the size of the process's
  environment. Twelve runs that differed only in an unused variable of 37 to
  444 bytes gave five different solutions, one for each band of lengths.
  With address randomization off, four runs gave what four runs with it on
  gave, so the layout follows the order of the program's memory, not its
  addresses. The same placement from a checkout with a longer path came out
  differently again.
- The clock tree stage on four threads mirrored 10,632 cells in one run and
  10,631 in another, from the same database. On one thread two runs gave
  the same database, equal to build A's. Route-6 builds A and B therefore
  first differed here, and not at the global-route hold repair that the
  route-6 record names.
- Global routing with its hold repair on one thread gave build B's database
  again, twice.

Fixes
-----

- Every stage that writes the design runs in a fixed environment
  (``flow/tool.sh``): from ``/``, with only the flow's variables, and with
  the checkout seen through a link under ``/tmp`` whose path has the same
  length for every checkout. Two checkouts with paths of different length
  then placed alike.
- Every OpenROAD stage runs on one thread, OpenMP included, and detailed
  routing sets four for itself. Two partition builds from checkouts of
  equal path length gave byte-equal databases, GDS, SPEF and netlists
  through the final stage.
- The SPEF carries no date and the GDS no time stamps
  (``flow/scripts/gds_dates.py``), and the synthesized netlist no source
  locations, which named the checkout.
- A masked set of the processor's features for glibc's math routines was
  tried first and dropped: a run without the mask matched one with it.
- The memory clock step of the tree stage chooses one leaf for each memory
  and clock, from the mean position of its clock pins, and puts the
  memory's buffer there. Chosen pin by pin, the write and read pins of one
  memory could land on different nets.
- The partition now goes through the routed ECO stage like the top. The
  ECO repairs setup and hold at both corners and in both modes on extracted
  parasitics, port and scan inputs included, with margins of 5 ps. The
  hold margin covers the 1.5 ps by which the clean partition build's final
  figure and sign-off differed, and the 0.8 ps that the partition lost in
  flat timing in route-6, with room to spare. The ECO and final stages stop
  the build on a negative setup or hold slack, a figure printed as -0.0 ps
  included (``flow/scripts/slack_check.tcl``, with its negative run
  ``make check-slack-negative``).
- The hand-off SDC files are written from the final database
  (``flow/scripts/handoff_sdc.tcl``) and stand alone.

Builds
------

Two ``make signoff SIGNOFF_FLAGS=--record`` runs of cd61685 ran side by
side on one machine, each in a fresh clone with an empty build folder and
an empty home, at paths of different length (``.../f1/repo`` and
``.../release_build_b/repo``). Every stage's output of both levels is
byte-equal between them, and so are the 18 hand-off views
(``runs/excerpts/route7_repeat.txt``). Each took 2 h 30 min to the end of
the top's sign-off and 3 h 10 min in all. Before them, two partition builds
of 33aecd7 at paths of different length had given equal databases through
the final stage, and so had two of 7638ea8 at paths of equal length.

Results
-------

Figures of build f1; build B's are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa
   * - Sign-off, both builds
     - PASS (26 checks)
     - PASS (28 checks)
   * - Setup at SS
     - +41.4 ps
     - +56.8 ps
   * - Hold, worst corner and mode
     - +5.2 ps (FF, both modes)
     - +2.7 ps (FF, both modes)
   * - ECO stage, hold before and after
     - +5.2 and +5.2 ps (both modes)
     - +6.2 and +2.7 ps (functional), +4.7 and +2.7 ps (shift)
   * - Signal slew at SS
     - 273.5 ps
     - 289.3 ps (limit 320)
   * - Port skew at SS
     - 36.6 ps
     - 11.2 ps (core clock)
   * - Static drop, VDD and VSS
     - 0.19%, 0.23%
     - 1.34%, 1.67% (bumps as sources); VDDPLL 0.02%
   * - Power, workload at TT
     - 20.0 mW
     - 74.4 mW
   * - Cells, placed and routed
     - 23,040 and 28,203
     - 33,625 and 46,113 (8,217 hold buffers, 5,290 clock tree)

In f1 the partition entered the ECO stage above its 5 ps margin, and the
stage added nothing. In a partition build of 7638ea8 at another layout, it
added three hold buffers, one of them on the ``chk_ready`` input, which
took setup from +40.5 to +10.9 ps there. ``runs/excerpts/route7_*_signoff.txt`` hold the check
lines of both sign-off runs.

Own checks all pass but one (``runs/excerpts/route7_targets.txt``):

.. code-block:: text

   FAIL flat-timing func ss hold: worst slack -0.8 ps at snapshot[159]_reg/D, 1 endpoints negative, limit 0 ps
   FAIL flat-timing shift ss hold: worst slack -0.8 ps at snapshot[159]_reg/D, 1 endpoints negative, limit 0 ps
   PASS flat-timing func ss setup: worst slack 36.8 ps at u_spray/st_chunks[28]_reg/D, 0 endpoints negative, limit 0 ps
   PASS flat-timing func ff hold: worst slack 2.7 ps at u_tracker.test_ack[21]_reg/D, 0 endpoints negative, limit 0 ps

The endpoint samples the partition's ``st_epoch_drops[31]_reg`` through an
inverter and the partition's output buffer. Flat, the data arrives at
701.0 ps at SS. Timed at the top on the partition's SS view, as the top's
ECO stage times it, it arrives at 721.3 ps, 20.3 ps later, and the check
reads +19.6 ps, so the repair left it alone. Route-6 passed the same
endpoint flat at +2.0 ps. The view holds a single delay table for each
arc (``write_timing_model``), and it follows the late path. The partition
timed alone at SS, without derates and with 1.8 fF on the pin, gives that
output 516.0 ps on the early path and 542.8 ps on the late one, and the
view's table reads 539 ps there. Every hold check at the top on a path
out of the partition is optimistic by that spread, which the 5 ps ECO
margin does not cover. The miss stands in the pending list, and the
design is not signed off. The top's hold repair needs the partition's early
arcs, or flat timing, and that change needs a new pair of clean builds.
In a probe session on build f1 at SS, the partition's early delay for that
output (516.0 ps) was assigned to the view's arc as its minimum
(``set_assigned_delay -cell -min``). The top then timed the path at
-3.3 ps, 2.5 ps short of the flat figure, so a repair on such arcs would
have mended it.

After the release builds, this became a step of the flow. The partition's
view sessions (``abstract_routed.tcl``) write each output's early delay,
unloaded, at each corner, and the top's routed ECO stage assigns them as
the view arcs' minimum in both repair sessions
(``early_arcs_apply.tcl``). On a copy of build f1, the view session
wrote the same SS figures as the probe and left the views unchanged, and
the top's ECO stage and final stage, run again from f1's routed top, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build f1
     - Copy with early arcs
   * - ECO cells added
     - 1 hold buffer (shift), 1 clock repeater
     - 25 hold buffers (shift), 1 clock repeater
   * - Flat hold at SS
     - -0.8 ps
     - +13.0 ps
   * - Flat hold at FF
     - +2.7 ps
     - +2.4 ps
   * - Flat setup at SS
     - +36.8 ps
     - +36.4 ps
   * - Top's ECO figures, hold at FF
     - +2.7 ps
     - +2.4 ps

No sign-off run or clean build of that flow has been made.

``make -k check-targets-negative check-views-negative`` on the second
build, with the broken-LEF run changed to the shared step of the later
commit 3d72fe9, failed every check on its broken input as required, the new
slack check and the two SDC runs included (``runs/excerpts/route7_negative.txt``).

What failed or went unchecked
-----------------------------

- Flat timing, above. No rebuild with a fix was possible in this run.
- The two release builds ran on one machine. Whether another machine of
  the same kind gives the same layout is not known: global placement on
  one thread gave three different starts on three machines before the
  environment was fixed, and no build under ``flow/tool.sh`` has yet run
  elsewhere.
- The top's hold margin ends at +2.7 ps, under the 5 ps that the ECO aims
  at; the loss in the ECO's routing was not traced here (the route-8
  record traces it).
- A rehearsal build of the top at 7638ea8 (t1) failed the sign-off
  ``record`` check only, because it ran without ``--record`` after the
  partition's figures had moved; its other checks passed.

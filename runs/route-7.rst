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

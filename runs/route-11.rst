route-11: ECO passes and the register port bench
================================================

A clean checkout of c6a9d04 stopped ``make signoff`` on two other machines
at the top's routed ECO stage, whose one pass ended with functional hold at
-0.5 ps ("7_3_eco_figures.txt gives hold_wns_ps -0.5"). On this machine the
same commit's top came out as in route-10, and its ECO stage ended at
+8.1 ps. The ECO stage repairs on the extraction of its input, so the
wires of the cells that it adds are estimated, and the detailed router can
rewire neighbours of the nets that it routes again (651 nets in route-10's
top, after a DRT-1231 stop). A pass therefore cannot promise its own
margin, and a miss after it stopped the build with no second try.

A register block whose ``core_running_last`` reset is inverted passed every
run of the bench. The register then never holds the core's running state,
so every cycle of a running core looks like a restart, and the block sends
the configuration again every three ``reg_clk`` cycles. The core takes the
same values each time, so the only effect at the top's ports is that a
configuration write waits for the next free transfer, up to two cycles, at
any time. The interface specification allows that delay only for a write
that meets the resend after a reset. No run of the main bench fails on
it, and that bench already holds sign-off's limit of twelve runs.

Change
------

- ``flow/scripts/eco.tcl`` (f37e97e, fb0fd67): a pass that ends with
  negative setup or hold slack in either mode renames its database and
  figures under its number and starts the stage again on that database,
  which is extracted anew, so the next repair sees the routed wires of the
  cells added before. A miss after the third pass, or a missing or unread
  figure, stops the build as before. A pass that closes ends the stage.
- ``tests/bench/reg_port_tb.sv`` (cfdca5c): a second bench of the top,
  listed under ``[[extra_bench]]`` in ``signoff/hiiumaa.toml``, so that
  sign-off's coverage and mutant checks run it. It brings the chip up,
  then holds every register access to the acknowledgment edge that the
  specification gives: configuration writes after idle gaps of 3 to 9
  cycles and back to back, reads of every mapped and some unmapped
  registers, writes that must change nothing, and snapshots. After a core
  reset and after a register port reset it allows the specified late
  acknowledgments and then holds the exact edge again.
- ``make reg-port-bench`` runs it with the runs that sign-off takes, and
  ``make reg-port-bench-negative`` on a copy of the RTL with the
  ``core_running_last`` reset inverted, where every run must fail. Both
  are CI steps, and the first is part of ``make signoff``.

No RTL changed.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Inverted ``core_running_last`` reset
   * - reg_port_tb ``+seed=1``
     - BENCH PASS (2,498 ``reg_clk`` cycles, 5 acknowledgments late where
       allowed)
     - BENCH FAIL at 2,790.4 ns: write ``BIAS`` after 3 idle cycles, no
       ``reg_ack`` at edge 2 after the start
   * - reg_port_tb ``+seed=2 +pll_div=3``
     - BENCH PASS (2,557 cycles, 3 late where allowed)
     - BENCH FAIL at 3,350.4 ns: write ``BIAS`` after 4 idle cycles, no
       ``reg_ack`` at edge 2 after the start

Sign-off's coverage check of the top passes with the new bench (lines
100%, branches 99.6%). Its mutant draw does not hold this mutant, so the
catch is shown by the negative run alone. Four more changes to the
register block were made by hand and simulated with both benches:

.. list-table::
   :header-rows: 1

   * - Change
     - Main bench (12 runs)
     - Register port bench
   * - resend flag resets to 0
     - fails ``test=resets`` and ``test=config``
     - passes
   * - configuration hold counter resets to 3
     - passes
     - passes
   * - configuration hold counter resets to 0
     - passes
     - passes
   * - ``SNAPSHOT`` stall term removed
     - passes
     - passes

The two counter values move the first transfer after a register port
reset one cycle later or two earlier, and every acknowledgment stays
within the two cycles that the specification allows a write that meets
that transfer. Without the stall term a second ``SNAPSHOT`` write is
acknowledged while the first copy is under way; the specification bounds
that delay from above only, and no run reads other counter values on it.

The ECO stage's pass decision was run on made-up figure files: a miss in
pass 1 renames the database and figures and starts pass 2, a miss in pass
3 stops, and a missing file or unread figure stops at once. A second pass
on the partition's closed ECO database of this build ran to the end in
12 min, changed no cell and routed no net, and read the same figures
(setup +40.7 ps, hold +5.2 ps in both modes).

Build
-----

A fresh clone of f37e97e on this machine, with an empty build folder and
an empty home, ran ``make -j2 gds-hiiumaa views-spray_core``. The
partition's ECO stage closed in pass 1 and then stopped, because the
stage's closing branch ended the script with a ``return`` outside a
procedure, which OpenROAD takes as an error; make deleted the database.
fb0fd67 mends that branch, and the same build went on from the routed
partition, whose stamps were unchanged, to both final databases and GDS
(4 h 3 min after the restart). While it ran, the checkout moved to
cfdca5c, which adds the register port bench and changes no flow input
(the bench, its script, the CI script, the sign-off configuration's extra
bench and the Makefile's bench targets). ``make signoff
SIGNOFF_FLAGS=--record`` then ran in the same build; its layout step found
every stamp unchanged and rebuilt nothing.

Every stage's output of both levels, and the partition's views, are
byte-equal to route-10's (MD5 as listed in
``runs/excerpts/route10_repeat.txt``); only the ECO stages' own SPEF
differs, in its date line. Both ECO stages closed in pass 1. The top's
took the same course as in route-10: two clock repeaters, a first routing
run that stopped with DRT-1231 on one scan enable pin, a repeat that
routed 651 nets and left no marker, and functional hold +6.8 ps before its
repair and +8.1 ps after its routing (shift +5.8 ps). Stage times at the
top were 33 min for the tree, 74 min for detailed routing and 88 min for
the ECO stage, which ran beside a CI run and the bench probes.

Results
-------

Both sign-off runs pass: SIGNOFF PASS at spray_core (26 checks) and at
hiiumaa (28 checks), with the same check lines and item counts as
route-10 (``runs/excerpts/route11_*_signoff.txt``), and the figures that
``--record`` wrote to ``runs/signoff.csv`` are equal to route-10's. The
layout being the same bytes, every figure of the route-10 record stands
for route-11:

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa
   * - Setup at SS
     - +41.4 ps
     - +63.2 ps
   * - Hold, worst corner and mode
     - +5.2 ps (FF, both modes)
     - +5.8 ps (FF, shift), +8.1 ps (FF, functional)
   * - ECO stage: passes, cells added
     - 1, none
     - 1, 2 clock repeaters
   * - Cells, routed
     - 28,203
     - 46,358

Of the own checks that ``make signoff`` runs after the sign-off command,
these had passed when this record was written, with route-10's figures:
the target checks (SLVT share 9.8%, flat utilization 52.5%, idle power
14.2%, clock slew in 12 sessions, flat timing with setup +39.3 ps at SS and
hold +13.0 ps at SS and +4.8 ps at FF, both forwarded clocks, and the
PLL's surroundings), the scan checks of both final netlists with their
cut copies failing on chain 3 as required, both floorplan checks, the
four-state check, the formal proofs with their negative run, and the
register port bench (2 of 2 runs). The cell counts, the hand-off views
and their read-back check were still running, so they are not part of
route-11's record.

What failed or went unchecked
-----------------------------

- The miss of the other machines was not reproduced here, so the second
  pass has not run on a real miss; on this machine the top repeats
  route-10 byte for byte. The cause of the difference between machines was
  not traced.
- The main bench cannot take another run, and sign-off counts an extra
  bench in the coverage and mutant checks but not at a release, so a
  release's mutant check does not run the register port bench.
- The three hand-made changes above that pass both benches stay open.

route-8: early partition arcs at the top, release 1.0.1 rebuilt
===============================================================

Route-7's two clean builds passed sign-off at both levels, but flat timing
missed hold at SS by 0.8 ps at ``snapshot[159]_reg/D`` in both modes. The
path leaves the partition at ``st_epoch_drops[31]``, and the partition's
Liberty view, which holds one table an arc from the late path, timed it
20.3 ps later than flat timing did, so the top's ECO stage saw +19.6 ps and
added nothing (route-7 record). This run builds the flow that times those
paths on the partition's early delays, twice from clean clones, and makes
release 1.0.1 from it.

Change
------

- The partition's view sessions (``flow/scripts/abstract_routed.tcl``, one
  session a corner) write each output's early delay, unloaded, beside the
  Liberty view: ``spray_core_<corner>_early.txt``, 600 outputs at each of
  SS, TT and FF.
- Both repair sessions of the top's routed ECO stage assign them as the
  view arcs' minimum (``set_assigned_delay -cell -min``, in
  ``flow/scripts/early_arcs_apply.tcl``), so that hold repair at the top
  sees what the partition alone gives on the early path. The late arcs stay
  the view's own.

Nothing else in the flow changed from route-7's release commit cd61685.
The hand-off views are written by the same scripts; the early-delay files
are a flow input of the top and not a hand-off view.

Builds
------

Two ``make signoff SIGNOFF_FLAGS=--record`` runs of 9829d53 ran side by
side on one machine, each in a fresh clone with an empty build folder and
an empty home, at paths of different length (``.../g1/repo`` and
``.../release_g2/checkout_b``). Each took about 3 h 10 min.

- Every stage's output of both levels is byte-equal between the two builds,
  and so are the 18 hand-off views (``runs/excerpts/route8_repeat.txt``).
- Every stage of the partition, and the top up to and including its routed
  database, is byte-equal to route-7 build f1's as well: that build ran a
  day earlier from a third path, with the step above absent. Only the top's
  ECO stage and what follows it differ.
- The ``--record`` runs of both builds wrote the same sign-off record.
- The one file that differs between the builds is the ECO stage's own
  extraction (``7_3_eco.spef``, read back by its report session), in its
  date line only. The final SPEF is written with its date blanked.

Results
-------

Figures of build g1; build g2's are the same. Route-7's (build f1) beside
them where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - spray_core
     - hiiumaa, route-8
     - hiiumaa, route-7
   * - Sign-off, both builds
     - PASS (26 checks)
     - PASS (28 checks)
     - PASS (28 checks)
   * - Setup at SS
     - +41.4 ps
     - +56.8 ps
     - +56.8 ps
   * - Hold, worst corner and mode
     - +5.2 ps (FF, both modes)
     - +2.4 ps (FF, both modes)
     - +2.7 ps (FF, both modes)
   * - ECO stage: cells added
     - none
     - 25 hold buffers (shift), 1 clock repeater
     - 1 hold buffer (shift), 1 clock repeater
   * - ECO stage: hold before its repair and after its routing
     - +5.2 and +5.2 ps
     - shift +2.7 and +2.4 ps, functional +5.4 and +2.4 ps
     - shift +4.7 and +2.7 ps, functional +6.2 and +2.7 ps
   * - Flat timing: setup at SS, hold at SS and FF
     - 
     - +36.4, +13.0, +2.4 ps
     - +36.8, **-0.8**, +2.7 ps
   * - Cells, routed
     - 28,203
     - 46,137
     - 46,113

The partition's figures, its IR drop (0.19% and 0.23%), the top's signal
slew (289.3 ps), drop (1.34%, 1.67%, VDDPLL 0.02%), port skew, power
(74.4 mW) and clock arrivals are route-7's to the figure shown; the top's
setup at FF moved from +324.7 to +323.6 ps. ``runs/excerpts/route8_*_signoff.txt``
hold the check lines of both sign-off runs of build g1, whose verdicts build
g2 repeated.

Every own check passes in both builds (``runs/excerpts/route8_targets.txt``,
the same lines in both):

.. code-block:: text

   PASS flat-timing func ss setup: worst slack 36.4 ps at u_spray/st_chunks[28]_reg/D, 0 endpoints negative, limit 0 ps
   PASS flat-timing func ss hold: worst slack 13.0 ps at u_spray/g_slice[0].u_slice.age_turn_reg/SI, 0 endpoints negative, limit 0 ps
   PASS flat-timing func ff hold: worst slack 2.4 ps at u_tracker.test_ack[21]_reg/D, 0 endpoints negative, limit 0 ps
   PASS flat-timing: 4 sessions, no negative setup slack at SS or hold slack at SS and FF

The ECO's shift repair, which now sees the early arcs, added 25 hold
buffers where route-7's added one. The worst flat hold at SS is now
+13.0 ps, at a scan input inside the partition, so route-7's miss at
``snapshot[159]_reg/D`` meets hold by at least that. The top's ECO and
final stages gave what the probe on a copy of build f1 gave (route-7
record): the same ECO cells, and the same flat hold and setup to the tenth
of a ps.

``make -k check-targets-negative check-views-negative`` on build g2 failed
every check on its broken input as required: the seven target checks, the
four PLL layout runs, the cell classes, both slack-check runs and the three
hand-off view runs (``runs/excerpts/route8_negative.txt``).

Why the top's hold ends under the ECO's margin
----------------------------------------------

The ECO stage aims at 5 ps of hold, and the top ended at +2.7 ps in
route-7 and +2.4 ps here, at ``u_tracker.test_ack[21]_reg/D`` at FF in
both modes (launched by ``u_tracker.lookup_ack[21]_reg``). The sessions
below read route-7 build f1's databases, which hold the same endpoint at
+2.7 ps, with the flow's SDC, SS and FF loaded
(``report_checks -path_delay min -corner ff``); they are not part of the
flow.

- On the routed database before the ECO, extracted anew, the path met hold
  by 16.1 ps: the launch clock reached ``lookup_ack[21]_reg/CLK`` at
  364.3 ps, 30.6 ps of it in the leaf buffer ``clock_leaf_175278``.
- On the final database and its SPEF, the launch clock arrives at
  350.9 ps, with 17.3 ps in the same buffer, and the path meets hold by
  2.7 ps.

The ECO's clock step (``flow/scripts/eco_clock.tcl``) gave the net
``clknet_3_3_0_tracker_clk_regs`` a repeater for one load at 66.0 ps of
slew. That net also drives ``clock_leaf_175278``; with the far load moved
to the repeater, the leaf buffer's input got faster, and after routing its
branch's clock came 13.4 ps earlier. A third session repeated the ECO's
functional session on f1's routed database up to its repair: right after
the clock step, the path read +15.0 ps there, with 29.6 ps in the leaf
buffer, so the repair at a 5 ps margin had nothing to do. The split net is
still timed on its routed parasitics, the far load's wire included, until
the stage routes and extracts it. The path therefore lost its margin in
the clock, not in its data. In both runs the top still meets hold, by
2.4 and 2.7 ps. A fix would route and extract the clock step's nets before
the repair (a session of its own), and has not been built.

Hold buffers
------------

The top holds 8,241 hold buffers (18% of its 46,137 routed cells), and the
partition 4,057. Their count by stage, from the top's logs: 4,087 after
the tree in the functional repair (2,817 endpoints, worst -61.3 ps),
2,501 in the shift repair (1,777 endpoints, worst -108.9 ps, margin
12 ps), 1,628 at global route (margin 15 ps) and 25 in the ECO's shift
repair. Each
buffer was sorted by the pins that its chain of hold buffers ends on, in
the final databases (a Tcl session on build g1, not part of the flow): at
the top 6,272 end on a scan input (76%), 425 on a register's data input,
200 on a memory pin and 1,344 on logic gates; in
the partition 2,939 of 4,057 end on a scan input (72%). Chains are
stitched by place only, so a scan input takes its data straight from a
neighbour's output with no logic between, and any later capture clock
needs buffers: the core clock's arrivals spread over 80.7 ps at FF at the
top (143.6 ps at SS). The flow's functional SDC leaves the scan enable
free, so the functional repair mends those paths too. Ordering chains by
clock leaf, or a delay cell on each scan input, would address this; none
was tried.

What failed or went unchecked
-----------------------------

- The two builds ran on one machine. Whether another machine of the same
  kind gives the same layout is not known.
- The top's hold ends under the ECO's 5 ps aim, above.
- The early delays are taken with the outputs unloaded, which makes them
  earlier than loaded; no other loading was tried.

route-4: outline of RTL freeze, port buffers, shift-mode hold, port balance
===========================================================================

The partition was built again from global placement (new hold budget) and
the top from its floorplan (new outline) on the partition's routed views,
both to GDS, and ``signoff run`` was run in full on both. The RTL is
unchanged since route-2. The figures below come from the build folder at
commits f7a1040 and 68076f3 (the flow), with ``signoff/pending`` emptied
after the first sign-off of the top; a build from a clean checkout of
68076f3 (``make signoff``) is recorded at the end.

Changes from route-3
--------------------

- Top floorplan: the outline of RTL freeze, 242.784 x 151.74 um (1.6:1).
  The partition stands 4.4 um off the core's east edge and 5.5 um below its
  north edge, and those channels take the port buffers of the nets that
  pass straight through the top. Every such port now has a buffer.
- Partition constraints: the pass-through inputs are repaired for hold
  against data 20 ps before the reference (``doc/constraints.rst``).
- Clock tree (``cts.tcl``): inner stages of the tree builder's delay chains
  are BUFx2 (41 in the partition, 67 at the top); the last stage of each
  chain stays a BUFx12.
- Clock drive (``clock_drive.tcl``) at both levels: a BUFx12 behind every
  clock gate, mux or clock port whose net spans over 15 um or sees over
  45 ps at SS (3 in the partition, 5 at the top). Leaf splits stay at the
  top only.
- Port balance (``port_balance.tcl``) at both levels: leaf buffers, clock
  gates and single registers on port paths move on the tree toward their
  clock's mean. The partition moved 7 leaves and the tagger gate (worst
  port register 35.7 ps from the mean at SS, estimated); the top moved the
  completion gate onto another net of its delay chain (44.3 ps).
- Shift-mode hold (``shift_hold.tcl``), a stage of the top after the tree:
  114 endpoints with the shift SDC, 153 buffers, -63.7 to +6.5 ps.
- Repair of slew and load after every hold repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router markers
     - Cells
     - Cell area (um2)
   * - spray_core
     - global route
     - +17.8
     - +7.7
     - 0
     -
     - 28,203
     - 3,902
   * - spray_core
     - final, extracted
     - +38.4
     - +4.8
     -
     - 0
     - 28,203
     - 3,902
   * - hiiumaa
     - global route
     - +13.4
     - +15.0
     - 0
     -
     - 46,433
     - 7,537
   * - hiiumaa
     - final, extracted
     - +68.3
     - +4.3
     -
     - 0
     - 46,433
     - 7,537

Register latency at the top is 534 to 703 ps at SS (skew 169 ps) and 347 to
423 ps at FF (76 ps); in the partition 383 to 451 ps at SS (68 ps, against
115 ps in route-3). Detailed routing of the top took 40 minutes on 4
threads.

Sign-off of the partition
-------------------------

``signoff run signoff/spray_core.toml`` gives SIGNOFF PASS with 28 checks
passed: setup +40.3 ps at SS, hold +4.8 ps, port skew 36.7 ps at SS (limit
62.5), clock slew 46.6 ps at TT, static drop 0.23% (VDD) and 0.24% (VSS),
29.6 mW on the workload at TT, mutants 90% and 85%, and the record within
2% of ``runs/signoff.csv`` (``runs/excerpts/route4_spray_core_signoff.txt``).
The run before port balance was added to the partition failed port skew:
45 of 625 port registers over, worst 66.8 ps early at SS (the tagger
queue, whose gate had gained a drive buffer).

Sign-off of the top
-------------------

``signoff run signoff/hiiumaa.toml`` with the route-3 pending rows still
listed passed every check, so each pending row failed as 'nothing fails
under it': port buffers (0 ports without one), hold at every corner in
both modes (worst +1.15 ps in shift at FF, +4.3 ps in the functional mode
at FF), port skew (37.2 ps at SS, limit 62.5), clock slew 37.6 ps at TT,
signal slew (290 ps at SS, limit 320), setup +68.3 ps, drop 1.49% (VDD) and
1.66% (VSS), DRC and LVS clean, mutants 100% and 95%, and 98.4 mW on the
workload at TT, which now includes the partition's own 29.6 mW
(``runs/excerpts/route4_hiiumaa_signoff.txt``). The pending rows were then
removed and the run repeated with ``--record``; its result is at the end of
the excerpt.

The workload power of route-3's top (69.3 mW) had left out the partition's:
sign-off counts a hardened block with the power of its own run under
``build/signoff``, and the build folder then held several partial partition
runs. The clean build's 99.0 mW included it.

Own target checks
-----------------

On the route-4 netlists (``runs/excerpts/route4_targets.txt``):

- ``slvt-share``: 8.2% (6,085 of 74,636 cells), limit 32%.
- ``flat-utilization``: 52.5% over the top's new core.
- ``idle-power``: idle is 14.3% of full load (1.681 of 11.724 mW of
  standard cells at TT), limit 15% (17.8% in route-3).
- ``clock-slew``: the partition passes at every pin of its tree (48.5 ps).
  The top has 10 pins over 60 ps at TT: the completion gate's clock pin
  (99.9 ps), which port balance hung on a BUFx2 stage of a delay chain, and
  the next stage (81 ps); the inputs of four leaf-split buffers (up to
  89.4 ps); three pins of one net at 61.5 ps. Register clock pins are at
  46.6 ps.
- ``flat-timing``: functional setup +39.6 ps at SS, hold +12.5 ps at SS and
  +4.3 ps at FF (route-3: -15.6 ps at FF). In shift, hold misses by 4.2 ps
  at SS (2 endpoints) and 5.4 ps at FF (9): the partition's configuration
  registers' data inputs from the top's configuration registers. The top's
  shift SDC removes hold on those paths at the partition's pins
  (``set_false_path -hold -to``), which the flat run cannot apply to a
  hierarchical pin, so the check times paths that sign-off does not.

Build from a clean checkout
---------------------------

``make signoff`` in a clean checkout of 68076f3, with an empty build folder
and an empty home, built both levels to GDS in one pass (the top waited for
the partition's routed views) and ran sign-off. The partition gave SIGNOFF
PASS with 27 checks passed (``lock`` is not applicable outside the
project's workspace). The top's run failed signal slew at SS on two pins,
the clock muxes' select inputs (321.8 ps, limit 320), driven from the
``scan_mode`` port: case analysis holds that port in both modes, and
``repair_design`` does not repair a net held constant. ``place.tcl`` lifts
the case for ``scan_en`` while it repairs, but not for ``scan_mode``. The
checkout's ``signoff/pending`` still held the route-3 rows, which failed
since nothing failed under them.

After this run, ``shift_hold.tcl`` lifts the ``scan_mode`` case while it
repairs slew and load. Run alone on the route-4 tree of the top, it resized
the select net's driver, and the muxes' select pins went from 303.6 to
187.1 ps of estimated slew at SS. No build has been routed with it yet.

route-3: partition signed off, the top's clock drive and shift balance
======================================================================

Both levels were built again from their scan stage with the changes below,
the partition to its routed views and the top on them, and ``signoff run``
was run in full on both. The RTL is unchanged since route-2. The figures
below come from the build folder of commits 0033849 and 985b6ec; a build from
a clean checkout of 3561867 (``make signoff``) is recorded at the end.

Changes from route-2
--------------------

- Scan: each chain now enters the partition first, straight from its
  ``scan_in`` port as the RTL wires it, and walks the top's band west to
  ``scan_out``. Scan insertion no longer rewires the partition's scan
  inputs, so ``equiv`` and ``rtl`` compare them as in the RTL and pass.
- Scan: a ``scan_out`` port that synthesis tied straight to a constant gets
  a buffer of its own. The partition's ``scan_out[7]`` had met its last
  flop's logic net directly.
- Top tree (``clock_drive.tcl``): a BUFx12 at every clock gate, clock mux
  and clock port whose wire spans more than 15 um (five in this run), two
  repeaters on the 158 um feed to the partition's clock pin, and 53 leaf
  buffers that split the nets whose slew at SS exceeded 55 ps.
- Top tree (``shift_balance.tcl``): 13 BUFx12 stages on the register clock
  mux's scan input. In shift the register clock's registers were 299 ps
  ahead of the core clock's at SS, and are now within 10 ps of them. The
  functional clocks do not pass these stages.
- Top: hold repair at global route keeps 15 ps and runs a second round
  after the first round's buffers are legalized.
- Final stage: a cell on a path that misses setup at SS may take a faster
  threshold. No cell needed it in this run.
- Bench: six more mutants are caught (see the sign-off below).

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
     - +25.3
     - +7.2
     - 0
     -
     - 28,151
     - 3,905
   * - spray_core
     - final, extracted
     - +36.3
     - +3.2
     -
     - 0
     - 28,151
     - 3,905
   * - hiiumaa
     - global route
     - -12.0
     - -1.2
     - 0
     -
     - 46,427
     - 7,552
   * - hiiumaa
     - final, extracted
     - +29.4
     - -0.1
     -
     - 0
     - 46,427
     - 7,552

The top's one setup miss at global route was the tracker clock gate's
enable (a gate near the root, 500 ps ahead of its launching register); it
came out of detailed routing with slack. The two hold rounds took 3,355 and
558 buffers.

Register latency at the top is 543 to 753 ps at SS (skew 210 ps, against
102 ps in route-2) and 348 to 476 ps at FF. The split leaves add a stage to
some registers and not to others, which widened the skew and moved three
port registers past the port skew limit.

Sign-off of the partition
-------------------------

``signoff run signoff/spray_core.toml --record`` gives SIGNOFF PASS with 28
checks passed: setup +37.2 ps at SS, hold +3.2 ps at FF, in both modes at
every corner, static drop 0.24%, clock slew 43.4 ps at TT, 29.7 mW on the
workload at TT, coverage 100% of lines, mutants 90% (all) and 85%
(control). Its figures are recorded in ``runs/signoff.csv``
(``runs/excerpts/route3_spray_core_signoff.txt``).

Sign-off of the top
-------------------

``signoff run signoff/hiiumaa.toml`` gives setup +30.3 ps at SS. With
``signoff/pending`` as it stood before the run, these failed::

    FAIL  electrical   port_buffers: 353 ports meet logic with no buffer or pad between
    FAIL  slack        hold/func/FF: -0.27 ps, cmd_data[10] to u_spray/cmd_data[10]; 2 endpoints
                       hold/shift/SS: -90.1 ps, snapshot_request_reg/QN to u_counters.u_request_sync/stage[0]_reg/D; 4 endpoints
                       hold/shift/FF: -61.3 ps; 61 endpoints
    FAIL  clocks       port_skew/func/SS/core_clk: 92.7 ps (at most 62.5), port_valid_reg; 3 of 46 port registers
    FAIL  crossings    scan_in to u_spray.scan_in has no entry
    FAIL  levels       read while the partition's run was still going

Clock slew at TT (56.4 ps, limit 60), the clock-gate roots' signal slew,
output hold in shift and ``equiv`` and ``rtl`` now pass. The crossing entry
was added after the run and ``--only crossings`` passed, as did
``--only levels`` once the partition's run had ended. The rest passed: lvs,
drc, routing, grid, ir (1.49% on VDD, 1.65% on VSS, limit 2.0%), gatesim,
bench, coverage (100% of lines, 99.6% of branches), mutants (100% all, 95%
control), power (69.3 mW on the workload at TT), macros, sdc, constrained
and exceptions (``runs/excerpts/route3_hiiumaa_signoff.txt``).

The remaining shift misses are hops between the register and core clocks
and inputs of the register-to-core synchronizers, which only shift times.
The flow repairs hold in the functional mode, where those paths cross
between clocks.

Own target checks
-----------------

On the route-3 netlists (``runs/excerpts/route3_targets.txt``):

- ``slvt-share``: 8.1% (6,077 of 74,578 cells), limit 32%.
- ``flat-utilization``: 56.5% over the top's core.
- ``flat-timing``: setup +32.6 ps and hold +8.3 ps at SS in the functional
  mode, but hold -15.6 ps at FF on 140 endpoints inside the partition, at
  the command buffer behind the pass-through inputs. Sign-off on the
  partition's timing view read -0.3 ps there.
- ``clock-slew``: every register clock pin is under 60 ps at TT (43.4 ps in
  the partition, 56.4 ps at the top), but 7 pins of the partition's tree
  (88 ps at the tagger gate's first buffer) and 31 at the top (132 ps behind
  the message-state entry gates) exceed it. These are the inputs of the
  first buffer behind a clock gate.
- ``idle-power``: idle is 17.8% of full load (2.19 of 12.29 mW of standard
  cells at TT), limit 15%.

Build from a clean checkout
---------------------------

``make signoff`` in a clean checkout of 3561867, with an empty build folder
and an empty home, synthesized both levels and took them to GDS. The
partition's netlist differs from the build folder's in net names from
placement on, and the top's final stage read setup +41.9 ps and hold
-2.8 ps at FF. The top had been placed on the partition's placement views,
which the routed views overwrote before the tree; the second make of the
same command therefore placed the top again, on the routed views. The top's
floorplan and placement stamps now depend on the routed views.

The second make's sign-off gave SIGNOFF PASS for the partition, within 2% of
the figures recorded from the build folder, and SIGNOFF FAIL for the top with
25 checks passed. The top's setup slack was +35.6 ps. Its misses were of the
kinds listed above (shift hold -95.6 ps on 5 paths at SS, pass-through hold
-1.9 ps at FF on 10 inputs, port skew 105.4 ps), and signal slew exceeded
320 ps on 85 pins, up to 474 ps at message-state value registers, which the
build folder's top passed. Power on the workload was 99.0 mW. The own target
checks of that build had not finished when this record was written.

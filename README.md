# Hiiumaa-ASE

Hiiumaa-ASE is the adaptive path-spraying engine of a dragonfly-network NIC.
It cuts each send command into 256-byte chunks, picks one of the destination
group's path slots for every chunk from slot costs and global link loads,
and retires a message once every chunk has been acknowledged. It is built in
ASAP7 for 800 MHz from its own PLL, in two levels: the top `hiiumaa` and the
hardened partition `spray_core`, with 20 SRAMs and the PLL.

![Routed partition, run route-3](runs/images/route3_spray_core.png)

The partition `spray_core` is **signed off**: its full `signoff run` in run
route-3 gives SIGNOFF PASS with 28 checks passed. The design as a whole is
**not signed off**. The top's full sign-off in route-3 passes 24 checks, and
its remaining misses stand in `signoff/pending`: shift-mode hold between the
register and core clocks (up to 90 ps on a few paths), 0.3 ps of hold at FF
on two pass-through inputs, three port registers over the port skew limit,
and the pass-through ports without buffers at the top. Of the project's own
target checks, idle power, flat hold at FF and clock slew at the first buffer
behind some clock gates are missed.

![Routed top level, run route-3](runs/images/route3_hiiumaa.png)

## Targets and results

Figures come from run route-3, built at commits 0033849 and 985b6ec, with
sign-off and the own checks at commit 3561867, unless the source says
otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.25 ns | +37.2 ps (spray_core, sign-off); +30.3 ps (hiiumaa, sign-off); +32.6 ps (flat) | route-3 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +3.2 ps (spray_core, sign-off, both modes); -0.3 ps (hiiumaa at FF, 2 pass-through inputs), -90 ps (hiiumaa in shift, 4 paths at SS); -15.6 ps (flat, FF, 140 endpoints in the partition) | route-3 |
| Chunks per 1,000 cycles | at least 977 | 985 (sustained workload), 987 (one-chunk messages) | bench, route-3 sign-off |
| Acknowledgments per 1,000 cycles | at least 977 | 984 (sustained workload), 987 (one-chunk messages) | bench, route-3 sign-off |
| Command to first chunk | at most 10 cycles | 7 cycles | bench `test=conflicts` |
| Acknowledgment to selection | within 6 cycles | 6 cycles | bench `test=conflicts` |
| Outline | 1.6:1 | 234.144 x 146.34 um (1.6000) | place-2 |
| Utilization, flat | 52% at RTL freeze | 56.5% (cells and taps with the macros, over the core); 44.3% (standard cells over the core less the macros) | `make flat-utilization`, route-3 |
| SLVT share | at most 32% of cells | 8.1% (6,077 of 74,578 cells) | `make slvt-share`, route-3 |
| Placed cells | about 48,000 | 74,578 standard cells after routing (28,151 + 46,427, with clock and hold buffers); 56,804 at placement | route-3, place-2 |
| Static IR drop | 0.5% partition, 2.0% top | 0.24% (spray_core); 1.49% VDD, 1.65% VSS (hiiumaa) | route-3 |
| Clock slew at TT | 60 ps | register clock pins 43.4 ps (spray_core), 56.4 ps (hiiumaa); first buffers behind some clock gates up to 88 ps (spray_core) and 132 ps (hiiumaa) | sign-off and `make clock-slew`, route-3 |
| DRC and LVS | clean | clean (spray_core and hiiumaa) | route-3 |
| Power, workload at TT | | 69.3 mW (hiiumaa run; 99.0 mW in the clean build and 98.8 mW in route-2, a difference not yet explained), 29.7 mW (spray_core run) | route-3 |
| Idle power | at most 15% of full load | 17.8% (2.19 of 12.29 mW of standard cells at TT) | `make idle-power`, route-3 |
| Scan | eight chains through the partition | eight chains of 1,648 to 1,650 flops, each entering the partition first | `tests/scan`, route-3 |

## RTL freeze

The RTL is frozen at the commit that adds run route-2. An RTL change now
needs a reason from a report, a review or a failing test, and coverage of
both levels runs in `make ci`. The flat utilization measured on route-2 is
56.0%. At 52% and 1.6:1 the outline becomes a die of 242.784 x 151.74 um
(36,840 um2) with a core of 238.464 x 147.42 um (run route-2).

## Status

Closed:

- Interface specification, plan, design review table and the protocol models.
- Full-size RTL of both levels, PLL views, memory models and cell wrappers.
- The self-checking testbench: all twelve runs pass in sign-off, and in RTL
  from five random starts, all ones and all zeros.
- Gate-level simulation from random starts at both levels.
- Coverage (100% of lines, 99.6% of branches at the top) and mutants (top
  100% and 95%, partition 90% and 85%) in the route-3 sign-off runs.
- The four-state reset check (`make fourstate`, and its negative run).
- Synthesis, floorplan, power grid, scan flops and chains, placement, clock
  tree, routing and GDS at both levels, with the floorplan check and the
  scan shift simulation passing.
- The partition: SIGNOFF PASS in route-3, recorded in `runs/signoff.csv`.
- At the top in sign-off: setup at every corner, IR drop, clock slew at the
  register pins, signal slew, gate-level simulation, DRC, LVS, routing,
  power, equivalence with the RTL, crossings and the partition's level.
- Own target checks run on the final netlists and produce figures (each
  sta session takes about a minute); each was seen to fail on a broken
  input.
- Hold exceptions inside one clock each have a proof or an assertion
  (`doc/constraints.rst`).

Open:

- The top's sign-off misses in `signoff/pending` (run route-3): hold in
  shift on 4 paths at SS (up to 90 ps) and 61 at FF, between the register
  and core clocks, which the flow does not repair, since it times shift
  only in sign-off; 0.3 ps of hold at FF on two pass-through inputs; three
  core clock port registers up to 92.7 ps from the mean, limit 62.5 ps,
  since the split clock leaves give some registers an extra stage; and 353
  pass-through ports without buffers at the top. `runs/signoff.csv` has no
  row for the top yet.
- Own checks that fail: idle power is 17.8% of full load (limit 15%); flat
  timing misses hold at FF by 15.6 ps on 140 endpoints of the partition's
  command buffer, where sign-off on the partition's timing view reads
  -0.3 ps, and in shift as sign-off does; clock slew at TT exceeds 60 ps at
  the first buffer behind 7 clock gates of the partition and 31 of the top.
  The top's clock drive step (`clock_drive.tcl`) judges a gate's wire by
  its span and is not applied in the partition.
- `make signoff` from a clean checkout of 3561867 (empty build folder and
  home) built both levels to GDS and signed them off. It had first placed
  the top on the partition's placement views, which the routed views then
  overwrote, so the same command built the top again; the top's placement
  now waits for the routed views (`flow/route.mk`). The partition gave
  SIGNOFF PASS within 2% of its recorded figures. The top gave SIGNOFF FAIL
  with 25 checks passed: setup +35.6 ps, the same kinds of misses as
  route-3 (shift hold -95.6 ps on 5 paths at SS, pass-through hold -1.9 ps
  at FF on 10 inputs, port skew 105.4 ps), and signal slew over 320 ps on 85
  pins (474 ps at message-state value registers), which route-3 passed. Its
  placement differs from the build folder's, and the repair of that slew is
  not robust; the own checks of that run had not finished at landing.
- A routed ECO stage (incremental global route, then detailed route)
  rerouted every net with 288,260 violations in route-2 and was dropped. The
  final stage mends setup and hold by threshold swaps only.
- The forwarded clocks' phase at both corners is not measured.
- The outline of RTL freeze (below) is not yet applied to the floorplan.
- The bench assumes bounds that the specification leaves open: at most 32
  decided descriptors waiting, at most 16 edges from an acknowledgment to its
  bank read, and at most 16 IDs found ahead by the free list.
- The bench cannot see a clock gate held open (it reaches no signal inside
  the design), so mutants that only do that survive: in the partition the
  tagger gate's test pin and one slice gate's enable. Also surviving: the
  context queue's full flag at the top (`context_store.sv:131`, whose stall
  we found unobservable at the ports), the partition's raw reset
  synchronizer and acknowledgment port reset (no effect from the top), the
  arbitration term of an aging turn (`cost_slice.sv:65`, which needs a test
  that predicts the arbitration state), and the inverted clock of one
  link-load group's gate (which needs a load word timed two edges before a
  decision).
- `make abstract-spray_core` writes the placement views over the routed
  ones in the same folder, so the views must be written again with
  `make views-spray_core` after it.
- The cell count is above the plan's 48,000, mostly in the top's message
  state (4-bit generation per ID) and free list.

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at both levels signs the design off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog 13, and `rumur` (Debian package) for
the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the sources, bench and coverage at both levels, mutants, the PLL view check, the four-state check, the partition's flow through placement with its floorplan check, and early sign-off of both levels |
| `make all` | synthesis and placement of both levels |
| `make route-all` | clock tree, routing, final database and GDS of both levels, and the partition's routed views |
| `make signoff` | both levels to GDS, `signoff run` at the partition and the top, and the own target checks |
| `make check-targets` | own checks of the targets that `signoff` does not measure (SLVT share, flat utilization, idle power, clock-tree slew, flat timing); `make check-targets-negative` runs each on a broken input |
| `make check-scan-LEVEL` | scan shift simulation of a stitched level, and its broken-copy run |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed level |
| `make fourstate` | four-state reset simulation of the RTL in Icarus |
| `make model` | the protocol models in rumur (outside CI) |

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder; everything in it is rebuilt from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the wrappers |
| `macros/` | PLL views (LEF, Liberty, CDL, model), own memory and cell models |
| `tb/`, `model/` | testbench, reference model and protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tests/` | CI driver and the project's own checks |
| `doc/` | interface specification, plan, design review, protocol models |
| `runs/` | run table and run records |

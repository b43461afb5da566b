# Hiiumaa-ASE

Hiiumaa-ASE is the adaptive path-spraying engine of a dragonfly-network NIC.
It cuts each send command into 256-byte chunks, picks one of the destination
group's path slots for every chunk from slot costs and global link loads,
and retires a message once every chunk has been acknowledged. It is built in
ASAP7 for 800 MHz from its own PLL, in two levels: the top `hiiumaa` and the
hardened partition `spray_core`, with 20 SRAMs and the PLL.

![Routed partition, run route-4](runs/images/route4_spray_core.png)

Both levels are **signed off** in run route-4: the partition `spray_core`
gives SIGNOFF PASS with 28 checks passed, and the top `hiiumaa` SIGNOFF PASS
with 29 checks passed (run with `--record`, which wrote the top's rows of
`runs/signoff.csv`). `signoff/pending` is empty. These results come from
the build folder; a build of the same flow from a clean checkout missed the
signal slew limit at the top by 1.8 ps on two pins, a net the flow did not
repair, which the flow now repairs but has not yet routed (see Open). Of the project's own target checks, clock slew at a few
pins of the top's tree that are not register clock pins, and flat hold in
shift at the partition's configuration registers, are missed.

![Routed top level, run route-4](runs/images/route4_hiiumaa.png)

## Targets and results

Figures come from run route-4, built and signed off at commits f7a1040 and
68076f3, unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.25 ns | +40.3 ps (spray_core, sign-off); +68.3 ps (hiiumaa, sign-off); +39.6 ps (flat) | route-4 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +4.8 ps (spray_core, sign-off, both modes); +1.15 ps (hiiumaa, sign-off, shift at FF), +4.3 ps (functional at FF); flat: +4.3 ps functional at FF, -5.4 ps in shift at FF on 9 configuration registers (see Open) | route-4 |
| Chunks per 1,000 cycles | at least 977 | 985 (sustained workload), 988 (one-chunk messages) | bench, route-4 sign-off |
| Acknowledgments per 1,000 cycles | at least 977 | 984 (sustained workload), 987 (one-chunk messages) | bench, route-4 sign-off |
| Command to first chunk | at most 10 cycles | 7 cycles | bench `test=conflicts` |
| Acknowledgment to selection | within 6 cycles | 6 cycles | bench `test=conflicts` |
| Outline | 1.6:1 | 242.784 x 151.74 um (1.6000), the outline of RTL freeze | route-4 |
| Utilization, flat | 52% at RTL freeze | 52.5% (cells and taps with the macros, over the core); 40.3% (standard cells over the core less the macros) | `make flat-utilization`, route-4 |
| SLVT share | at most 32% of cells | 8.2% (6,085 of 74,636 cells) | `make slvt-share`, route-4 |
| Placed cells | about 48,000 | 74,636 standard cells after routing (28,203 + 46,433, with clock and hold buffers); 56,804 at placement (place-2) | route-4 |
| Static IR drop | 0.5% partition, 2.0% top | 0.23% VDD, 0.24% VSS (spray_core); 1.49% VDD, 1.66% VSS (hiiumaa) | route-4 |
| Clock slew at TT | 60 ps | register clock pins 46.6 ps (spray_core), 37.6 ps (hiiumaa, sign-off); every pin of the partition's tree 48.5 ps; 10 other pins of the top's tree up to 99.9 ps | sign-off and `make clock-slew`, route-4 |
| Port skew | 5% of the period from the mean | 36.7 ps (spray_core), 37.2 ps (hiiumaa) at SS | route-4 |
| DRC and LVS | clean | clean (spray_core and hiiumaa) | route-4 |
| Power, workload at TT | | 98.4 mW (hiiumaa with the partition's 29.6 mW) | route-4 |
| Idle power | at most 15% of full load | 14.3% (1.681 of 11.724 mW of standard cells at TT) | `make idle-power`, route-4 |
| Scan | eight chains through the partition | eight chains of 1,648 to 1,650 flops, each entering the partition first; shift simulation passes at both levels | `make check-scan-LEVEL`, route-4 |

## RTL freeze

The RTL is frozen at the commit that adds run route-2. An RTL change now
needs a reason from a report, a review or a failing test, and coverage of
both levels runs in `make ci`. The flat utilization measured on route-2 is
56.0%. At 52% and 1.6:1 the outline becomes a die of 242.784 x 151.74 um
(36,840 um2) with a core of 238.464 x 147.42 um (run route-2). The top
is built on that outline from run route-4, where the flat utilization came
to 52.5%.

## Status

Closed:

- Interface specification, plan, design review table and the protocol models.
- Full-size RTL of both levels, PLL views, memory models and cell wrappers.
- The self-checking testbench: all twelve runs pass in sign-off, and in RTL
  from five random starts, all ones and all zeros.
- Gate-level simulation from random starts at both levels.
- Coverage (100% of lines, 99.6% of branches at the top) and mutants (top
  100% and 95%, partition 90% and 85%) in the route-4 sign-off runs.
- The four-state reset check (`make fourstate`, and its negative run).
- Synthesis, floorplan, power grid, scan flops and chains, placement, clock
  tree, routing and GDS at both levels, with the floorplan check and the
  scan shift simulation passing.
- The outline of RTL freeze, with channels beside the partition for the
  buffers of the ports that pass through the top.
- The partition: SIGNOFF PASS in route-4 (28 checks).
- The top: SIGNOFF PASS in route-4 (29 checks), recorded in
  `runs/signoff.csv`. Its first run that round passed every check but
  failed the route-3 pending rows, under which nothing failed any more.
- Own target checks that pass on route-4: SLVT share, flat utilization,
  idle power (14.3%), clock slew at every pin of the partition's tree, and
  flat timing in the functional mode at SS and FF. Each own check was seen
  to fail on a broken input (`make check-targets-negative`, route-4).
- Hold exceptions inside one clock each have a proof or an assertion
  (`doc/constraints.rst`).

Open:

- `make signoff` from a clean checkout of 68076f3 (empty build folder and
  home) built both levels to GDS in one pass. The partition gave SIGNOFF
  PASS (27 checks; `lock` is not applicable outside the project's
  workspace). The top failed signal slew by 1.8 ps: 321.8 ps at SS (limit
  320) on the select inputs of the two clock muxes, driven from the
  `scan_mode` port. Case analysis holds that port in both modes, so
  `repair_design` leaves its net alone; `place.tcl` lifts the case only for
  `scan_en`. The build folder's top had the same net under the limit. Since
  route-4, `shift_hold.tcl` lifts the `scan_mode` case while it repairs;
  on the route-4 tree of the top that took the pins' estimated slew at SS
  from 303.6 to 187.1 ps, but no build has yet been routed with it. That
  checkout still listed the route-3 pending rows, each of which failed as
  nothing failed under it; every other check that had finished passed
  (see `runs/route-4.rst`).
- Own checks that fail on route-4: clock slew at TT exceeds 60 ps at 10
  pins of the top's tree that are not register clock pins. The worst
  (99.9 ps) is the completion gate's clock pin, which `port_balance.tcl`
  hung on a BUFx2 stage of a delay chain; that stage should become a BUFx12
  when a gate moves onto it. Four inputs of leaf-split buffers reach up to
  89.4 ps, since a split leaves the upstream wire as long as before. Flat
  timing misses hold in shift by 5.4 ps at FF on 9 paths into the
  partition's configuration registers, which the top's shift SDC excludes
  at the partition's pins and the flat run cannot exclude at a
  hierarchical pin; that the paths carry no shift data rests on reasoning,
  not on a test.
- Hold in shift at the top has 1.15 ps of margin at FF (route-4).
- A routed ECO stage (incremental global route, then detailed route)
  rerouted every net with 288,260 violations in route-2 and was dropped. The
  final stage mends setup and hold by threshold swaps only.
- The forwarded clocks' phase at both corners is not measured.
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
- The partition's floorplan comment still derives its height (141.75 um)
  from the first outline's core; the strip now stands in the taller core
  of the freeze outline with a channel above it.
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

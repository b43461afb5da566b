# Hiiumaa-ASE

Hiiumaa-ASE is the adaptive path-spraying engine of a dragonfly-network NIC.
It cuts each send command into 256-byte chunks, picks one of the destination
group's path slots for every chunk from slot costs and global link loads,
and retires a message once every chunk has been acknowledged. It is built in
ASAP7 for 800 MHz from its own PLL, in two levels: the top `hiiumaa` and the
hardened partition `spray_core`, with 20 SRAMs and the PLL.

![Routed partition, run route-2](runs/images/route2_spray_core.png)

The design is **not signed off**. In run route-2 the partition's full
sign-off gives SIGNOFF OPEN with 26 checks passed and one open item, the scan
enable's port buffer. The top's first full sign-off gives SIGNOFF FAIL with 22
checks passed: it misses hold by up to 17 ps at FF on memory inputs, hold in
shift on the register port's scan hops, clock slew at TT, and port buffers on
the nets that pass into the partition. Every miss stands in
`signoff/pending` with its figure.

![Routed top level, run route-2](runs/images/route2_hiiumaa.png)

## Targets and results

Figures come from the commit that adds run route-2 (runs place-2, route-2,
and the sign-off runs of that commit), unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.25 ns | +40.8 ps (spray_core, sign-off); +14.3 ps (hiiumaa, sign-off) | route-2 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +1.3 ps (spray_core, sign-off, both modes); -17.3 ps (hiiumaa at FF, 24 memory inputs), -462 ps (hiiumaa in shift, 14 scan hops from reg_clk registers) | route-2 |
| Chunks per 1,000 cycles | at least 977 | 985 (sustained workload), 987 (one-chunk messages) | bench, route-2 sign-off |
| Acknowledgments per 1,000 cycles | at least 977 | 984 (sustained workload), 987 (one-chunk messages) | bench, route-2 sign-off |
| Command to first chunk | at most 10 cycles | 7 cycles | bench `test=conflicts` |
| Acknowledgment to selection | within 6 cycles | 6 cycles | bench `test=conflicts` |
| Outline | 1.6:1 | 234.144 x 146.34 um (1.6000) | place-2 |
| Utilization, flat | 52% at RTL freeze | 56.0% (cells and taps with the macros, over the core); 43.8% (standard cells over the core less the macros) | `make flat-utilization`, route-2 |
| SLVT share | at most 32% of cells | 8.5% (6,071 of 71,724 cells) | `make slvt-share`, route-2 |
| Placed cells | about 48,000 | 56,804 (23,294 + 33,510) | place-2 |
| Static IR drop | 0.5% partition, 2.0% top | 0.26% VDD and VSS (spray_core); 1.50% VDD, 1.65% VSS (hiiumaa) | route-2 |
| Clock slew at TT | 60 ps | 37.7 ps (spray_core); 131 ps on 70 of 8,738 pins (hiiumaa) | route-2 |
| DRC and LVS | clean | clean (spray_core and hiiumaa; the top's deck ran on 72 of 360 windows) | route-2 |
| Power, workload at TT | | 98.8 mW (hiiumaa run), 29.7 mW (spray_core run) | route-2 |
| Idle power | at most 15% of full load | not measured | |
| Scan | eight chains through the partition | eight chains of 1,648 to 1,650 flops, shift simulation passes at both levels | `tests/scan`, route-2 |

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
- Gate-level simulation from random starts (the core reset now clears a
  synchronizer of its own from `core_rst_n`, at the top and in the
  partition).
- Coverage (100% of lines, 99.3% and 99.6% of branches) and mutants (90%)
  in the route-2 sign-off runs of both levels.
- The four-state reset check (`make fourstate`, and its negative run).
- Synthesis, floorplan, power grid, scan flops and chains, placement, clock
  tree, routing and GDS at both levels, with the floorplan check and the
  scan shift simulation passing.
- The partition's timing in both modes at every corner, its IR drop, clock
  and signal slew, gate-level simulation, DRC and LVS in sign-off.
- At the top in sign-off: setup at every corner, IR drop, gate-level
  simulation, DRC, LVS, routing, power and the crossings (after the entry
  fix noted in run route-2).

Open:

- The partition's scan enable has no port buffer in route-2
  (`signoff/pending`). Global placement now inserts one; that was checked
  through the partition's placement only, and both levels still have to be
  built again with it.
- The top's sign-off misses in `signoff/pending`: hold at FF on 24 memory
  inputs (up to 17 ps) after detailed routing, hold in shift on 14 scan hops
  and 33 outputs of the register port, clock slew at TT (70 pins, up to
  131 ps) and signal slew at four clock-gate roots, one port register 0.03 ps
  over the port skew limit, and the 353 pass-through ports without buffers.
  Two rows start with `tool:`: `equiv` and `rtl` compare the partition's scan
  inputs, which scan insertion rewires, as functional inputs.
- A routed ECO stage (incremental global route, then detailed route) rerouted
  every net with 288,260 violations after half a pass and was dropped. The
  final stage's threshold swap mends hold only where a path has a gate.
- The top's tree is balanced at SS against the partition's latency. Its root
  stages gain about half as much at FF, so the pass-through inputs have no
  hold margin to spare there.
- Own target checks (`tests/targets`): `slvt-share` and `flat-utilization`
  run and were seen to fail on broken inputs. `clock-slew` judges every pin
  of the partition's tree at TT against 60 ps, and at the top it did not
  finish. `flat-timing` and `idle-power` produced no figure: OpenSTA did not
  finish reading the top's SDC on the flat netlist (its mean-arrival port
  budgets) within 17 minutes.
- The forwarded clocks' phase at both corners is not measured.
- The partition's pass-through budgets were tried at 80 ps early for hold,
  which cost 77 ps of setup, and stay at zero (run route-2).
- `make signoff` is written and was not run from a clean checkout.
- The outline of RTL freeze (below) is not yet applied to the floorplan.
- The bench assumes bounds that the specification leaves open: at most 32
  decided descriptors waiting, at most 16 edges from an acknowledgment to its
  bank read, and at most 16 IDs found ahead by the free list.
- `make abstract-spray_core` writes the placement views over the routed
  ones in the same folder, so the views must be written again with
  `make views-spray_core` after it.
- A gate-level run of the route-1 netlist from an all-zero start raised
  `chk_valid` before the core was ready. That start is not part of sign-off
  and was not repeated on the route-2 netlist.
- Mutant survivors that need better tests. At the top: the generation bit
  of one message ID (`message_state.sv:83`), the ID compare of the hand-out
  (`message_state.sv:43`), the context queue's full flag
  (`context_store.sv:131`), and two clock-gate enables (`ack_input.sv:155`,
  `chunker.sv:204`). In the partition: the configuration-loaded flag
  (`spray_core.sv:201`), one aging row bit (`cost_slice.sv:89`), the
  arbitration terms of the aging turn and the first conflict
  (`cost_slice.sv:63`, `cost_slice.sv:65`), a slice clock-gate enable
  (`spray_core.sv:346`), the acknowledgment port's reset
  (`ack_input.sv:57`), and two clock-gate pins of the link-load groups and
  the tagger (`clock_gate.sv:10`). These are from the route-1 commit.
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

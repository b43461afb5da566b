# Hiiumaa-ASE

Hiiumaa-ASE is the adaptive path-spraying engine of a dragonfly-network NIC.
It cuts each send command into 256-byte chunks, picks one of the destination
group's path slots for every chunk from slot costs and global link loads,
and retires a message once every chunk has been acknowledged. It is built in
ASAP7 for 800 MHz from its own PLL, in two levels: the top `hiiumaa` and the
hardened partition `spray_core`, with 20 SRAMs and the PLL.

![Routed top level, run route-5](runs/images/route5_hiiumaa.png)

**The design is not signed off.** In run route-5 the partition gives
SIGNOFF PASS (26 checks). The top gives SIGNOFF FAIL on one check: signal
slew reaches 353 ps at SS (limit 320) on 17 clock-gate test-enable pins of
the message state, all on one net of the scan enable tree, which routing
made 30% slower than global routing had estimated. Every other check of the
top passes, the drop with the bumps as sources among them (1.67% at most,
limit 2.0%). Of the project's own checks, clock slew at TT misses at two
pins of the top's tree (71.0 and 70.5 ps, limit 60), and every other one
passes. Both misses stand in `signoff/pending` with their figures and
causes.

Route-5 was built from empty build folders in fresh clones with empty
homes: the partition and the top's first stages in one, the top again from
its power grid in a second that took those results over, after the first
build of the top showed the misses that commits 7fbb0dd and 2eb6571
address. `make signoff` then ran on the whole (see `runs/route-5.rst`).

## Targets and results

Figures come from run route-5 (`runs/route-5.rst`): the build at commit
2eb6571, `make signoff` at 2eb6571, and its sign-off runs repeated at
8d17d2a, which changed only the memories' power in the sign-off
configuration.

| Target | Limit | Result | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.25 ns | +18.8 ps (spray_core), +53.4 ps (hiiumaa), +11.1 ps (flat) | sign-off, `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +1.8 ps (spray_core, FF), +2.2 ps (hiiumaa, shift, FF), +2.9 ps (hiiumaa, functional, FF); flat +0.5 ps (SS), +1.2 ps (shift, FF) | sign-off, `make flat-timing` |
| Chunks per 1,000 cycles | at least 977 | 985 (sustained workload), 988 (one-chunk messages) | bench in sign-off |
| Acknowledgments per 1,000 cycles | at least 977 | 984 (sustained workload), 987 (one-chunk messages) | bench in sign-off |
| Command to first chunk | at most 10 cycles | 7 cycles | bench `test=conflicts` |
| Acknowledgment to selection | within 6 cycles | 6 cycles | bench `test=conflicts` |
| Outline | 1.6:1, 52% at RTL freeze | 242.784 x 151.74 um (1.6000); flat utilization 52.4% routed, 46.5% placed | sign-off goals, `make flat-utilization`, floorplan check |
| SLVT share | at most 32% of cells | 8.2% (6,075 of 74,028) | `make slvt-share` |
| Placed cells | about 48,000 | 56,678 placed, 74,028 routed (23,052 and 28,187 in the partition, 33,626 and 45,841 at the top) | `make cell-classes` |
| Static IR drop, bumps as sources | 0.5% partition, 2.0% top | 0.18% VDD, 0.22% VSS (spray_core); 1.34% VDD, 1.67% VSS, 0.02% VDDPLL (hiiumaa) | sign-off |
| Clock slew at TT | 60 ps | register clock pins 40.9 ps (spray_core), 42.9 ps (hiiumaa); every tree pin of the partition 53.3 ps; two pins of the top's tree 71.0 and 70.5 ps | sign-off, `make clock-slew` |
| Signal slew | 320 ps | spray_core within; hiiumaa 353.2 ps on 17 pins | sign-off |
| Port skew | 5% of the period from the mean | 47.2 ps (spray_core), 11.1 ps (hiiumaa, core clock) at SS | sign-off |
| Forwarded clocks | 62.5 ps from their port registers' mean | north -1.2 ps (SS), -14.4 ps (FF); east -36.3 ps (SS), -29.9 ps (FF) | `make forwarded-clock` |
| DRC, LVS, router markers | clean | clean, 0 (both levels) | sign-off |
| Power, workload at TT | | 74.4 mW (hiiumaa, with the partition's 19.9 mW); memories at their Liberty power, an estimate from typical-only views | sign-off |
| Idle power | at most 15% of full load | 14.2% (1.666 of 11.736 mW of standard cells) | `make idle-power` |
| Scan | eight chains through the partition | chains of 1,648 to 1,650 flops, each entering the partition first; shift simulation passes at both levels | `make check-scan-LEVEL` |
| Mutants | | top 100% (control 95%), partition 90% (control 90%) | sign-off |

## Status

Closed:

- Interface specification, plan, design review table, protocol models, and
  the three bounds that the bench relies on, now stated in the
  specification and checked by the bench.
- Full-size RTL of both levels (frozen since route-2), PLL views, memory
  models and cell wrappers.
- The self-checking testbench, gate-level simulation, coverage and mutants
  in sign-off; a formal proof that no context bank queue takes a write
  without room (`make formal`, with its negative run).
- The four-state reset check and the scan shift simulation of both levels.
- The partition: SIGNOFF PASS in route-5 (26 checks; `lock` needs the
  project's workspace).
- Every sign-off check of the top but signal slew, among them timing at
  every corner and mode, port skew, DRC, LVS, equivalence, crossings and
  the drop with the bumps as sources.
- The forwarded clocks: `core_clk_east` now leaves between the link-load
  and chunk pins, and both copies are fed from the tree at their port
  registers' phase (route-4: 423 and 436 ps late at SS; route-5: -1.2 and
  -36.3 ps).
- Nets held constant by case analysis are repaired in every repair of the
  flow, and the scan_mode net's slew miss of the clean route-4 build is gone.
- Flat timing in shift at the partition's configuration registers: the top's
  shift SDC now times those paths and the flow repairs them.
- A clean build and the build folder differed because global placement
  on four threads follows the machine's load; it now runs serially.
- The placement abstract no longer writes over routed partition views.
- Hand-off views (`make handoff`) and their read-back check
  (`make check-views`), integration notes (`doc/integration.rst`) and the
  power report (`doc/power.rst`), in which the own idle check and
  sign-off's power now agree by level and group.
- Own checks that pass on route-5: flat timing, forwarded clocks, idle
  power, flat utilization, SLVT share, the PLL's surroundings, the floorplan
  check of both levels and the cell counts by class. Each own check failed on
  its broken input (`make check-targets-negative check-views-negative` on
  route-5, `runs/excerpts/route5_targets.txt`).

Open:

- Signal slew at the top (see above). A threshold swap of the driver does
  not help (369.8 to 367.4 ps on extracted wires), so the net must be split.
  The routed ECO stage (`flow/scripts/eco.tcl` with `eco_slew.tcl`) splits
  it behind two BUFx16f cells and routes only the changed nets again. On a
  copy of route-5's routed top it left 0 router markers after 209 nets were
  routed again (setup and hold unchanged, 41 minutes). Since 9021bba the
  top's final stage starts from that stage; no build with it has been
  signed off yet, so the miss stays in `signoff/pending`.
- Clock slew at two pins of the top's tree, 71.0 and 70.5 ps at TT (limit
  60): leaf-split buffers that placement estimated under 55 ps at SS. Three
  changes have worked on this class (drive buffers behind gates, leaf
  repeaters and upsizing after port balance, repeaters on long clock wires
  after the tree); route-4 had ten pins up to 99.9 ps.
- Hold margins are thin: +1.8 ps in the partition and +2.2 ps at the top
  (shift, FF), +0.5 ps flat at SS.
- Hold buffers are 14% of the partition's cells and 17% of the top's; at
  the top 77% of them (route-4 count) sit on scan inputs, a result of the
  core clock's 140 ps of skew at SS and of scan chains ordered by place
  only. No attempt on their cause was made in this round.
- Mutants that survive cannot be told apart at the top's ports, so the
  bench, which sees only those, cannot catch them. The reasons come from
  the RTL, and traces of every top output in runs with three seeds were
  identical to the unmutated design's; none of them is proved formally.
  - The inverted clock of link-load group 6's gate: the group loads at the
    falling edge, and at the one rising edge where that shows, the selector
    takes the word from the port register in both designs.
  - The raw reset synchronizer's stage without reset: in the top the raw
    reset is the core reset, which already holds the lock-qualified reset
    low, so the partition's reset does not change.
  - The tagger's gate and cost slice 7's gate held open: with their enables
    low, every register behind them keeps its value.
  - The acknowledgment port's valid flag without reset: it differs only at
    the first edge of a reset, which lasts at least four edges and clears
    whatever that edge took.
  - The context queue's full flag held low (top): a full posted-write
    queue always wins its bank, so only the timing of `ctx_ready` changes;
    the formal proof covers the queue.
- The cell count is above the plan's 48,000, mostly in the top's message
  state (4-bit generation per ID) and free list.
- `signoff run --release` has not been run: a release needs every check
  passed.

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` at both levels signs the design off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog 13, SymbiYosys (`sby`) for the
formal proofs, KLayout, and `rumur` (Debian package) for the protocol
models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off of the sources, bench and coverage at both levels, mutants, the PLL view check, the four-state check, the formal proofs, the partition's flow through placement with its floorplan check, and early sign-off of both levels |
| `make all` | synthesis and placement of both levels |
| `make route-all` | clock tree, routing, final database and GDS of both levels, and the partition's routed views |
| `make signoff` | both levels to GDS, `signoff run` at the partition and the top, the own target checks, scan shift simulation, floorplan checks, four-state check, formal proofs, cell counts, and the hand-off views with their read-back check; `SIGNOFF_FLAGS=--record` or `--release` pass on to the sign-off runs |
| `make check-targets` | own checks of the targets that `signoff` does not measure (SLVT share, flat utilization, idle power, clock-tree slew, flat timing, forwarded clocks, the PLL's surroundings); `make check-targets-negative` runs each on a broken input |
| `make handoff`, `make check-views` | hand-off views of both levels with their manifest, and their read-back check (`check-views-negative` on a broken LEF) |
| `make cell-classes` | standard cells of both levels by class, placed and routed |
| `make check-scan-LEVEL` | scan shift simulation of a stitched level, and its broken-copy run |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed level |
| `make fourstate`, `make formal` | four-state reset simulation of the RTL in Icarus; proofs of the context store's queues in sby |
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
| `doc/` | interface specification, plan, design review, constraints, power, integration notes, protocol models |
| `runs/` | run table and run records |

# Hiiumaa-ASE

Hiiumaa-ASE is the adaptive path-spraying engine of a dragonfly-network NIC.
It cuts each send command into 256-byte chunks, picks one of the destination
group's path slots for every chunk from slot costs and global link loads,
and retires a message once every chunk has been acknowledged. It is built in
ASAP7 for 800 MHz from its own PLL, in two levels: the top `hiiumaa` and the
hardened partition `spray_core`, with 20 SRAMs and the PLL.

![Routed top level, run route-10](runs/images/route10_hiiumaa.png)

**Signed off: run route-11, commit cfdca5c.** A clean build of the flow
of fb0fd67, in a fresh clone with an empty build folder and an empty home,
and `make signoff SIGNOFF_FLAGS=--record` of cfdca5c in the same build,
which changes no flow input, gave SIGNOFF PASS at the partition (26
checks) and at the top (28 checks) (`runs/route-11.rst`). The pending list
is empty. Route-11 adds to route-10 the routed ECO stage's further passes
and the register port bench. Every stage's output of both levels is
byte-equal to route-10's, so route-10's figures below stand for it, and
both ECO stages closed in their first pass. Its own checks passed
as far as they had run when this was written: targets, scan, floorplan,
four-state, formal and the register port bench; the cell counts and the
hand-off views with their read-back had not ended (route-10's passed on
the same layout). Route-10 (`runs/route-10.rst`)
built the register block's reset mend: a register port reset leaves the
synchronizers of the core's state alone, so `STATUS` reads the running core
and a `SNAPSHOT` write is taken in the first access after that reset (the
bench's `test=resets` case).

Release 1.0.1 (route-8, `runs/release-1.0.1.rst`) predates the mend: its
RTL fails the `test=resets` case. No release has been made of route-10 or
route-11, and `signoff run --release` has not been run on them.

## Targets and results

Figures come from run route-10, a clean `make signoff` of 5c479db
(`runs/route-10.rst`, `runs/excerpts/route10_*.txt`). Route-11's layout
is the same bytes, and its sign-off figures (`runs/signoff.csv`) are
equal.

| Target | Limit | Result | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.25 ns | +41.4 ps (spray_core), +63.2 ps (hiiumaa), +39.3 ps (flat) | sign-off, `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +5.2 ps (spray_core, FF), +5.8 ps (hiiumaa, FF, shift; +8.1 ps functional); flat +13.0 ps (SS), +4.8 ps (FF) | sign-off, `make flat-timing` |
| Chunks per 1,000 cycles | at least 977 | 985 (sustained workload), 988 (one-chunk messages) | bench in sign-off |
| Acknowledgments per 1,000 cycles | at least 977 | 984 (sustained workload), 987 (one-chunk messages). Both runs, which give the chunk figures too, send commands to one pair of banks at a time and hold each acknowledgment back while its bank is that of a selection in flight, the requirement's "on different banks". With random groups the two meet on one bank in about one cycle in eight and take turns there, and neither rate reaches 977 | bench in sign-off |
| Command to first chunk | at most 10 cycles | 7 cycles | bench `test=conflicts` |
| Acknowledgment to selection | within 6 cycles | 6 cycles | bench `test=conflicts` |
| Outline | 1.6:1, 52% at RTL freeze | 242.784 x 151.74 um (1.6000); flat utilization 52.5% routed, 46.5% placed | sign-off goals, `make flat-utilization`, floorplan check |
| SLVT share | at most 32% of cells | 9.8% (7,337 of 74,561) | `make slvt-share` |
| Placed cells | about 48,000 | 56,614 placed, 74,561 routed (23,040 and 28,203 in the partition, 33,574 and 46,358 at the top); planned size corrected to about 57,000 in the plan | `make cell-classes` |
| Static IR drop, bumps as sources | 0.5% partition, 2.0% top | 0.19% VDD, 0.23% VSS (spray_core); 1.34% VDD, 1.67% VSS, 0.02% VDDPLL (hiiumaa) | sign-off |
| Clock slew at TT | 60 ps | register clock pins 50.2 ps (spray_core), 44.6 ps (hiiumaa); every tree pin 50.2 ps (spray_core), 51.2 ps (hiiumaa) | sign-off, `make clock-slew` |
| Signal slew | 320 ps | 273.5 ps (spray_core), 277.0 ps (hiiumaa) at SS | sign-off |
| Port skew | 5% of the period from the mean | 36.6 ps (spray_core), 14.2 ps (hiiumaa, core clock) at SS | sign-off |
| Forwarded clocks | 62.5 ps from their port registers' mean | north -19.2 ps (SS), -22.7 ps (FF); east -43.0 ps (SS), -38.2 ps (FF) | `make forwarded-clock` |
| DRC, LVS, router markers | clean | clean, 0 (both levels) | sign-off |
| Power, workload at TT | | 74.5 mW (hiiumaa, with the partition's 20.0 mW); memories at their Liberty power, an estimate from typical-only views | sign-off |
| Idle power | at most 15% of full load | 14.2% (1.674 of 11.776 mW of standard cells) | `make idle-power` |
| Scan | eight chains through the partition | chains of 1,648 to 1,650 flops, each entering the partition first; traced from the ports of both final netlists (`final.v`, the hand-off netlists) in the stitched order, whose shift and capture simulation passes at both levels | `make check-scan-LEVEL`, floorplan check |
| Mutants | | top 100% (control 95%), partition 90% (control 90%) | sign-off |

## Status

Closed:

- Interface specification, plan, design review table, protocol models, and
  the three bounds that the bench relies on, now stated in the
  specification and checked by the bench.
- Full-size RTL of both levels, PLL views, memory models and cell
  wrappers. The partition's RTL is frozen since route-2; the top's changed
  once since, in the register block's reset mend built in route-10.
- The register port's first access after a register port reset alone:
  the register block's synchronizers of the PLL lock, the core's reset and
  readiness and the snapshot acknowledgment take the core reset as released
  on `reg_clk`, so `STATUS` reads the running core and a `SNAPSHOT` write is
  taken (bench `test=resets`, which fails on the RTL before the mend).
- The register port's acknowledgment timing: a second bench of the top
  (`tests/bench/reg_port_tb.sv`, `make reg-port-bench`), which sign-off's
  coverage and mutant checks also run, holds every access to its specified
  `reg_ack` edge, configuration writes after idle gaps of every phase and
  back to back included. A register block whose `core_running_last` reset
  is inverted resends the configuration every three cycles while the core
  runs, which shows at the ports only as late acknowledgments; every run
  of the main bench passes on it, and both runs of this bench fail
  (`make reg-port-bench-negative`, in CI).
- The self-checking testbench, gate-level simulation, coverage and mutants
  in sign-off; a formal proof that no context bank queue takes a write
  without room (`make formal`, with its negative run).
- The four-state reset check, and the scan chain trace and shift simulation
  of both levels' final netlists.
- Route-11: SIGNOFF PASS at both levels from a clean build of fb0fd67's
  flow and `make signoff` of cfdca5c, with every stage's output byte-equal
  to route-10's.
- Route-10: SIGNOFF PASS at both levels from a clean `make signoff` of
  5c479db, with every own check passing. Its partition is byte-equal to
  route-8's at every stage and in its views.
- Release 1.0.1, before the mend: SIGNOFF PASS at both levels from two
  clean `make signoff` runs of the same commit (route-8), and `signoff run
  --release` at both levels on the release commit. The builds repeat byte
  for byte: databases
  of every stage, GDS, SPEF, netlists and all 18 hand-off views (only the
  ECO stage's own SPEF differs, in its date line). Every stage that writes
  the design runs on one thread (detailed routing on four) and in a fixed
  environment (`flow/tool.sh`), since OpenROAD's placement followed the
  thread timing, the size of the process's environment and the checkout's
  path. The partition, and the top up to its routed database, also came
  out equal to route-7's build of a day before. Route-9's builds s1 and s2
  on a second machine gave the same bytes.
- Every own check passes in route-10: flat timing (setup +39.3 ps at SS, hold +13.0 ps at SS and +4.8 ps at
  FF), clock slew, forwarded clocks, idle power, flat
  utilization, SLVT share, the PLL's surroundings, floorplan and scan
  checks, cell counts, four-state check, formal proofs, hand-off views and
  their read-back.
- Hold on paths out of the partition: the partition's Liberty views hold
  one table an arc, from the late path, so the partition's view sessions
  also write each output's early delay, and the top's ECO repair assigns
  them as the arcs' minimum (`early_arcs_apply.tcl`). This cleared
  route-7's flat-hold miss of 0.8 ps at `snapshot[159]_reg/D`.
- The routed ECO stage (`flow/scripts/eco.tcl`, with `eco_slew.tcl` and
  `eco_clock.tcl`) at both levels: repair of setup and hold, both modes,
  at 5 ps margins on extracted parasitics, nets split where their
  strongest driver cannot meet the slew limit, clock loads over 60 ps given
  a repeater, and only touched nets routed again. A pass of the ECO stage
  that ends with negative setup or hold slack in either mode hands its
  database to another pass, which repairs on that database's own
  extraction; a miss after the third pass stops the build, as one does in
  the final stage (`flow/scripts/slack_check.tcl`,
  `make check-slack-negative`). The
  tree holds no ECO script or metal-change patch made for one layout; the
  ECO stages are part of every build, route-10's included.
- The memory clock step of the tree stage gives each memory one leaf for
  both its clock pins, where a clean build had stopped with ODB-1200.
- The forwarded clocks: `core_clk_east` leaves between the link-load and
  chunk pins, and both copies are fed from the tree at their port
  registers' phase.
- Nets held constant by case analysis are repaired in every repair of the
  flow; flat shift hold at the partition's configuration registers is timed
  and repaired at the top.
- Hand-off views (`make handoff`) with stand-alone SDC files written from
  the final database, and their read-back check (`make check-views`),
  integration notes (`doc/integration.rst`) and the power report
  (`doc/power.rst`).

`.ci/run` in a fresh clone, started with an empty environment and home,
passed 16 of 16 steps at cfdca5c in 30 minutes, beside the route-11
build; later commits change only records and documents.

Open:

- Route-10's top was built once: its repeat has not been compared. The
  builds of route-8 and route-9 repeated byte for byte on two machines of
  one kind, and route-10's partition repeated theirs. No other kind of
  machine, and no other tool version, has been tried.
- A clean checkout of c6a9d04 stopped at the top's routed ECO stage on
  two other machines, with functional hold at -0.5 ps after the stage's
  single pass. On this machine the same flow repeats route-10 byte for
  byte and its ECO stage ends at +8.1 ps in its first pass, so the added
  passes have not yet met a real miss: they were run on made-up figure
  files and once on the partition's closed database (route-11 record).
  Why the other machines' layout differs was not traced.
- The register port bench is an extra bench, which sign-off runs in its
  coverage and mutant checks but not at a release. The main bench holds
  its limit of twelve runs and passes on the register block that resends
  the configuration every three cycles.
- No release has been made of route-10: `signoff run --release` has not
  been run on it, and release 1.0.1's views predate the register block's
  reset mend.
- Hold margins are thin: the ECO stage aims at 5 ps, and in route-10 the
  top ends at +5.8 ps (FF, shift) and the partition at +5.2 ps; timed on
  the hand-off views alone, with the partition on its Liberty views, the
  top reads +3.3 ps there. Route-8's
  top ended below that aim, at +2.4 ps at FF in both modes, and the
  loss is traced (route-8 record): the ECO's clock step gave one leaf net
  of the tracker's tree a repeater, which made its branch's clock 13.4 ps
  earlier after routing, while the repair in the same session still timed
  that net on its old wire and read +15.0 ps at the endpoint. The fix,
  routing and extracting the clock step's nets before the repair, has not
  been built, so a new layout can end below the aim again.
- Hold buffers are 14% of the partition's cells and 18% of the top's
  (8,538 in route-10). In route-8, 6,272 of the top's 8,241 sat on
  chains that end at a scan input: chains are stitched by place only, so a scan input takes a
  neighbour's output with no logic between, against 80.7 ps of core clock
  skew at FF, and the functional repair mends those paths too, since the
  flow's SDC leaves the scan enable free. Chain ordering by clock leaf or
  a delay cell on each scan input were not tried.
- Mutants that survive cannot be told apart at the top's ports, so the
  bench, which sees only those, cannot catch them. The reasons below come
  from reading the RTL; no trace comparison or proof of them is part of the
  repository.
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
- Three changes to the register block, made by hand and not drawn by
  sign-off, pass both benches. A reset value of 3 or of 0 for the
  configuration's hold counter moves the first configuration transfer after
  a register port reset one cycle later or two cycles earlier, and the
  acknowledgment of a write that meets that transfer stays within the
  specified two cycles of delay. With
  the `SNAPSHOT` stall term removed, a second `SNAPSHOT` write is
  acknowledged while the first copy is under way; the specification bounds
  that delay from above only, and no run of either bench reads other
  counter values on it. A fourth, the
  resend flag reset to 0, fails the main bench's `test=resets` and
  `test=config` cases.
- The cell count is above the plan's first estimate of 48,000, mostly in
  the top's message state and free list, which are held in flops. The plan
  now gives about 57,000.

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
| `make ci` | the landing checks: sign-off of the sources, bench and coverage at both levels, mutants, the PLL view check, the four-state check, the formal proofs, the partition's flow through placement and scan stitching with its floorplan and chain check, and early sign-off of both levels |
| `make all` | synthesis and placement of both levels |
| `make route-all` | clock tree, routing, final database and GDS of both levels, and the partition's routed views |
| `make signoff` | both levels to GDS, `signoff run` at the partition and the top, the own target checks, scan shift simulation, floorplan checks, four-state check, formal proofs, cell counts, and the hand-off views with their read-back check; `SIGNOFF_FLAGS=--record` or `--release` pass on to the sign-off runs |
| `make check-targets` | own checks of the targets that `signoff` does not measure (SLVT share, flat utilization, idle power, clock-tree slew, flat timing, forwarded clocks, the PLL's surroundings); `make check-targets-negative` runs each on a broken input |
| `make handoff`, `make check-views` | hand-off views of both levels with their manifest, and their read-back check, in which each SDC is also read alone in sta and at the top timed against the project's SDC (`check-views-negative` on a broken LEF and two broken SDC files) |
| `make cell-classes` | standard cells of both levels by class, placed and routed |
| `make check-scan-LEVEL` | chain trace and scan shift simulation of a level's final netlist, and the same on a copy with one chain cut, which must fail |
| `make check-floorplan-LEVEL` | floorplan and scan targets of a placed and stitched level, chains included; `check-floorplan-negative-LEVEL` cuts a chain and must fail |
| `make fourstate`, `make formal` | four-state reset simulation of the RTL in Icarus; proofs of the context store's queues in sby |
| `make reg-port-bench` | the register port bench in Verilator, with the runs that sign-off takes; `reg-port-bench-negative` runs it on a register block whose core-restart edge is a level, and must fail |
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

# Waxwing match-action engine array

`mae_array` is the match-action stage of one direction of a 400G SmartNIC. It takes 256-bit parsed
header vectors from the parser, runs each on a hardware thread that makes up to four table lookups,
merges the returned action data into the vector and hands the vectors to the deparser in arrival order.
It holds eight hardened tiles (`mae_tile`, two engines of four threads each), eight 256x256 table banks
behind registered request and response bands, a reorder buffer of two 64x256 SRAMs and an APB
register file. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with Yosys and OpenROAD.

<img src="runs/mae_array_route.png" width="360" alt="routed top level: tiles north and south, bank pairs and their logic columns on the spine, reorder buffer SRAMs east">

The design is **not signed off**. The tile signs off: its `signoff run` gives SIGNOFF PASS on the fourth
pass after its second ECO round (commit b16f194), and again on the current RTL (acb692b), rebuilt from an
empty build folder to the same final DEF and netlist, and its own checks pass. The top does not: its one
whole `signoff run` was on the first pass, and on the current RTL it has been built to global route on
the routed tile's views (5cb714e) and detailed-routed, not yet through its ECO stage (see Status).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates unless a row says otherwise.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile, sign-off | SIGNOFF PASS | PASS, 28 checks, on the tile rebuilt from an empty build folder with the short core reset cases; PASS again after the global-route script's change rebuilt it to the same views | *Short core reset*, Tile rebuild and sign-off, acb692b; *Top global route with the router's rip-up rounds*, 5cb714e (first PASS: *Tile fourth pass*, b16f194) |
| setup and hold, tile, sign-off | no negative slack | setup +8.8 ps at SS, hold +5.2 ps | same run |
| clocks, tile, sign-off | 60 ps clock slew at TT, port registers within 50 ps of their mean | 34.6 ps, 25.2 ps; mean insertion 260 ps | same run |
| DRC, LVS, routing, tile | kit rules | pass (LVS by metal trace, the kit has no deck); no antenna rules in the kit | same run |
| IR drop, tile alone, virus power | 0.4% (tile's share; 0.5% at 1.25 times) | VDD 0.206%, VSS 0.198% (0.258% and 0.248% at 1.25 times) | same run; *Power-virus run and drop maps* |
| tile power, virus run (TT) | none | 3.426 mW (clock 0.928, sequential 1.142, combinational 1.355) | same run |
| tile utilization, routed | 54% square | 54.50% (final-figures check) | same run |
| sustained lookups, four a packet | 2,000 per 1,000 cycles | 2,666 | bench run workload, same run |
| bank reads a cycle, power virus | 8 | 8.00 | bench run virus, same run |
| lookup round trip | at most 7 cycles | 5 (E0 to E5) | tile latency assertions in every bench run |
| coverage of lines and branches | 90% | tile 100% and 100%, top 100% and 99.5% | `signoff run --only lock,design,bench,mutants,coverage` at each level on f2132c4, with the short core reset cases |
| mutants caught | 26 of 30, 14 of 20 in control logic | tile 30 and 20; top 29 and 20 (the survivor is the equivalent retry increment mutant) | same runs |
| tile cells | about 26,000 | 29,351 (synthesis, flops holding the RTL values) | *Tile fourth pass*, 6086d13 |
| top cells | 41,000 planned from the function (sign-off size limit 57,000) | 40,688 (synthesis) | *Top second pass*, 6086d13 |
| SLVT share | at most 25% of cells | 0% at both levels | stage reports |
| top tree stage, tap structure | setup and hold met | setup +11.0 ps, hold +3.3 ps, 3,923 hold buffers (12,666 before) | *Top clock taps*, 9ffe836 |
| clock insertion and skew, top, tree stage estimate | 600 ps, 100 ps flat | tile pins 327 to 334 ps, tile flops 525 to 589 ps, the top's registers and SRAM pins 520.5 to 589.8 ps (trial with the delay buffers legalized in each round) | *Top clock taps*, section Delay buffers legalized in each round |
| top global route, second pass | no overflow, setup within about 20 ps, hold met | 6 gcells; setup -214.2 ps, hold -71.0 ps (old clock structure) | *Top second pass*, fa612b8 |
| top global route, tap structure | no overflow, setup within about 20 ps, hold met | 7 gcells; setup -33.3 ps at one endpoint (TNS -33.3 ps), hold -33.1 ps: not yet | *Top clock taps*, Repair on the final route, 2dd3a34 |
| top global route, rebuilt by `make` with the signed tile's views | no overflow, setup within about 20 ps, hold met | 9 gcells; setup -69.5 ps (TNS -159.9 ps), hold -53.6 ps at 435 endpoints, taps up to 85 ps later than the tree stage's estimate: not yet | *Top clock on the global route*, 45e9346 |
| top global route, hold on the routed clock | no overflow, setup within about 20 ps, hold met | 9 gcells; setup -115.0 ps (TNS -2,511.1 ps), hold -0.7 ps: not yet | *Top clock on the global route*, Global route with the routed clock, b87387a |
| top tree stage, clock on M6 and M7 | taps within the tolerance of their target | target 535.9 ps on the estimate, taps -17.0 to +13.7 ps from it | *Top clock on the global route*, ebaed5b |
| top tree stage, trunk of inverters (trial on the tile's tree-stage views) | 600 ps insertion flat, with the derate | tile pins 284.2 to 291.5 ps (301.8 to 308.8 with BUFx12f), target 527.5 ps, setup +15.0 ps | *Top clock trunk of inverters*, 9d7d15d |
| top global route, trunk of inverters (same trial) | no overflow, setup within about 20 ps, hold met | 11 gcells; setup -50.5 ps (TNS -1,401.1 ps, -45.3 ps at `dps_valid` before the hold repair), hold +0.3 ps; target 557.5 ps (+30.0 ps on the route): not yet | *Top clock trunk of inverters*, a700c89 |
| top tree stage on the signed tile's views | setup and hold met | setup -11.6 ps at one scan link, hold left to the route; target 516.9 ps | *Top on the signed tile's views*, d45d2fd |
| top global route on the signed tile's views, hold repaired on every net's routed parasitics | no overflow, setup within about 20 ps, hold met | 5 gcells; setup -53.6 ps (TNS -255.6 ps), hold +0.1 ps with 5,724 buffers; south tile pins 24.5 ps after the north, which puts `u_tile_4`'s latest flops near 613 ps with the derate: not yet | *Top on the signed tile's views*, d45d2fd |
| top tree stage, register chain | setup and hold met | setup +15.0 ps, hold -71.2 ps (left to the route); spine paths' reconvergence credit 39.9 ps against 24.3 ps, bank result to response band +46.8 ps | *Top register chain and layer assignment*, 668a80a |
| top global route, register chain and resistance-aware routes | no overflow, setup within about 20 ps, hold met | stopped in the final repair with GRT-0183 after the second full route; no database | *Top register chain and layer assignment*, 668a80a |
| top routed database of d45d2fd routed again resistance-aware (probe) | setup within about 20 ps | setup -6.2 ps (TNS -15.5 ps), hold -21.5 ps before a hold repair; overflow not read | *Top register chain and layer assignment*, d45d2fd |
| top global route by `make`: register chain, late feeds moved at the route, keepout under the SRAM corners, final repair on read-back parasitics | no overflow, setup within about 20 ps, hold met | 1 gcell; setup -36.8 ps (TNS -64.6 ps), hold -5.6 ps: not yet | *Top final repair*, 7d8de6c |
| setup rounds on that route's final database (probe) | setup within about 20 ps | setup +15.0 ps (TNS 0), hold -5.6 ps; overflow not measured again | *Top final repair*, 7d8de6c |
| hold endpoints buffered after the rounds (probe) | setup within about 20 ps, hold met | setup +15.0 ps (TNS 0), hold +5.7 ps with 22 buffers; overflow not measured again | *Top final repair*, a7428cb |
| top global route by `make` with setup rounds and hold buffers | no overflow, setup within about 20 ps, hold met | 1 gcell; setup +15.2 ps (TNS 0), hold +6.0 ps: timing met, overflow not yet | *Top final repair*, a7428cb |
| top global route on the new reset gates, trial on the tile's tree-stage views | no overflow, setup within about 20 ps, hold met | 3 gcells, each over by one track, from the incremental routes after the final repair; setup +15.2 ps (TNS 0), hold +6.0 ps: overflow not yet | *Top global route on the new reset gates*, 9eb9c5d |
| top global route with the router's rip-up rounds, on the routed tile's views | no overflow, setup within about 20 ps, hold met | 2 gcells, each over by one track; setup +15.0 ps (TNS 0), hold +5.3 ps: detailed routing starts from up to 4 gcells, as the tile's does from about 30. Its detailed route (1 h 38 min) ended with 0 violations, setup -34.6 ps and hold +12.3 ps on the placement estimate, before the ECO stage | *Top global route with the router's rip-up rounds*, 5cb714e |
| top, sign-off | SIGNOFF PASS | first pass only: slack, clocks, electrical, IR drop (VDD 2.0037% against 2%), DRC, LVS, routing and macros open | *Top first pass*, Sign-off run |
| IR drop, virus power, every placement | 3% at 1.25 times | worst 0.74% (`u_tile_5`, VSS) on the first pass | *Top first pass*, Sign-off run (IR map) |
| plain channel width | at most 12 um | 3.888 um (top, routed first pass) | *Top first pass*, final figures |
| scan shift, four-state after reset | every chain flushes; no unknown control output | tile: pass on its signed netlist; top: pass on the first pass | *Tile fourth pass*, *Top first pass* |
| final netlist against the RTL (sign-off's rtl check) | equal | tile: pass (347 of 347 outputs, 5,120 registers); top: pass on the second pass's tree-stage netlist (292 of 292 outputs, 10,790 registers) | *Tile fourth pass*, *Top second pass* |

## Status

Closed: specification and interface, design review, Murphi models of the lookup protocol and the
reorder buffer, reference model and testbench (twelve runs pass under sign-off, with coverage and
mutants), both levels synthesized with flops that hold their registers' values, scan flops swapped in
and stitched into chains (four in the tile, seventeen at the top) and ordered by clock arrival after the
tree, both levels placed at full size on the outlines fixed at RTL freeze, the tile signed off, the
tile's virus record and drop maps, the tile rebuilt from a clean clone to the same final DEF and
netlist as the signed one, `make handoff` and the chip integration notes, and the project's own
checks written and each seen to fail on a damaged input: scan shift simulation, four-state simulation
after reset, final figures (SLVT share, utilization, plain channels), flat timing with the flat clock
tree, the per-placement IR map and the drop maps.

Open, with the reason in `signoff/pending` and the run records:

- The top's clock structure (*Top clock taps*, *Top clock on the global route*): taps in a grid of the
  core, fed from the tiles' trunk, settle within 17 ps of their target at the tree stage. Routed globally,
  the taps came 28 ps later on average and up to 85 ps at an SRAM in the crowded row, which caused the
  hold misses at the SRAM inputs (-62.5 ps), and the tile pins 43 ps later. The top's clock now takes M6
  and M7 only, and the global-route stage balances the taps again on its route and repairs hold with the
  routed clock nets. That stage (b87387a) met hold (-0.7 ps) and left 9 overflowing gcells, but setup
  fell to -115.0 ps: its setup repair ran outside the incremental route, and the tree stage's hold chains
  on SRAM write-data paths cost up to 260 ps once the route moved the clock. Both are changed (8589f40,
  fe0d44d), and the trunk's rows no longer end with an overshooting delay buffer. The trunk is now made of
  inverters (9d7d15d), which brings the tile pins about 13 ps earlier on the tree stage. In a trial on the
  tile's tree-stage views the global route with these changes passed the hold SPEF that had stopped it,
  met hold (+0.3 ps) with 11 overflowing gcells, but its hold buffers left setup at -50.5 ps on spine
  paths whose launch and capture taps hang on different trunk points. Insertion is still open by a few picoseconds: on the route the
  target rose by 30 ps again, which puts the tiles' latest flops near 602 ps with the 5% derate that the
  flat script applies. Each path between two taps pays about 50 ps of derate on its unshared clock path.
  Built by `make` on the signed tile's views with the hold repair on every net's routed parasitics
  (d45d2fd, *Top on the signed tile's views*), the global route met hold (+0.1 ps) with 5 overflowing
  gcells and setup -53.6 ps (TNS -255.6 ps, down from -1,401.1 ps), the misses now on long spine wires
  rather than hold buffers. The south row's tile pins came 24.5 ps after the north's, since their H nets
  went on M2 to M4, which puts the latest tile flops near 613 ps with the derate; the global-route stage now
  takes the south delay buffers out again where that brings the rows closer. In a probe of that step the
  latest tile pin came at 306.2 ps instead of 329.9 ps, which puts the latest tile flops near 589 ps with
  the derate. Read with its full clock paths, each of the two worst spine paths lost about 80 ps to clock
  path that its launch and capture do not share, since their taps parted at the trunk's branch point
  (*Top register chain and layer assignment*). Every tap is now fed from one register chain at the
  middle of the taps, which raised the spine paths' reconvergence credit from 24.3 to 39.9 ps at the tree
  stage. A re-route of the d45d2fd database with resistance-aware layer assignment read setup -6.2 ps
  instead of -53.6 ps, but the whole global-route stage with it stopped in its final repair (GRT-0183).
  Only the second full route is resistance-aware now, a tap that stays late on the route gets its feed
  from an earlier chain point, and a keepout below each SRAM's pin-edge corner moved the bank logic
  that had crowded there (*Top final repair*). Built so by `make` (7d8de6c), the global route read setup
  -36.8 ps (TNS -64.6 ps), hold -5.6 ps and one overflowing gcell, where the stage's repair had read
  +15.2 ps: the nets that the final repair changes are routed only at its end. One round of setup repair
  on the finished route took a probe of it to +15.0 ps, and 22 hold buffers after it took hold to
  +5.7 ps. The stage now ends with both steps, and built so by `make` (a7428cb) the global route reads setup
  +15.2 ps (TNS 0) and hold +6.0 ps. One overflowing gcell (M6 over bank 5) is still open, so the stage
  stops before detailed routing and the top has not been detailed-routed. On the current RTL a trial by
  `make` on the tile's tree-stage views (9eb9c5d) read the same timing with 3 overflowing gcells in the
  band south of the SRAM row instead. Both full routes had none: the gcells come with the incremental
  routes after the final repair, which route each changed net alone (*Top global route on the new reset
  gates*). Packing the bank columns after global placement, which would keep bank nets off the SRAMs,
  took the placed timing to -777.1 ps (*Top region packing probe*). The incremental routes had ended with
  `-allow_congestion`, which turns off the router's own rip-up rounds. Without it (5cb714e) the stage on
  the routed tile's views read setup +15.0 ps and hold +5.3 ps and still left 2 gcells, each over by one
  track. The top's detailed route now starts from up to four such gcells, as the tile's does from about 30
  (*Top global route with the router's rip-up rounds*).
- The floorplan's regions (bank columns, APB strip) are not kept by the placers: 8,018 of 12,035 region
  cells lay outside, and with the cells grouped as the placers read them, global placement diverged
  (*Top on the signed tile's views*, section Regions).
- The top is detailed-routed around the signed tile (0 violations, *Top global route with the router's
  rip-up rounds*), but its ECO and final stages, its whole `signoff run` and the confirmation of the fixes
  to its first-pass DRC, LVS and IR misses have not run.
- Flat timing of the routed first-pass top fails: setup -143.4 ps at SS, hold -40.1 ps at FF, clock
  insertion 732.6 ps and skew 235.7 ps at SS (*Top first pass*, Flat timing). It has not been run on the
  tap structure.
- Not done yet: the top's virus figures and drop maps, the per-placement IR map with each tile's
  per-pin currents on a routed second-pass top, the top's hand-off from a signed database and release
  1.0. `make handoff-mae_tile` writes the tile's 13 views from its signed database.

## RTL freeze

The RTL is frozen at commit 5ff7b3b (bucket reads passed along the SRAM row in two chains, a change that
the top's congestion report called for). The runs of the first physical pass since then (both levels to
global route, the tile's detailed route) called for no further RTL change: the tie above is a flow
matter. A change after this point needs a reason from a report, a review or a failing test, and is
listed here:

- commit 661b6e5: the tile's assertions (and the dispatch port's) arm after six cycles of reset. Reason:
  a failing test, sign-off's gate-level runs of the top, which stopped at the tile's
  `response_requested` assertion at the second clock edge from random starts. No logic changed: the
  counter and flag feed only assertions, which synthesis leaves out.
- commit 1997ae9: the multicycle path from the command executor's read select to its result, with the
  assertion `read_select_held` in `mae_command_executor`. Reason: a report, the top's global route on
  the tap structure, which read -134.8 ps on that path as a single-cycle one (*Top clock taps*). No
  logic changed.
- commit dccfe5c: the assertion `read_select_held` arms after three cycles of reset, as the tile's do. Reason: a failing
  test, sign-off's gate-level runs of the tile's rebuilt database in the array's bench, which stopped at
  that assertion in all 24 runs from random start states. No logic changed: the counter and flag feed only
  the assertion.
- commits 841107e, 547271e and acb692b: the reset gates of the parser and deparser ports release at the fifth and
  fourth `clk` edge after `rst_n` rises instead of the second (five and four flops instead of two each),
  and the tile's look-back assertions hold only where its reset has read high at the last `ROUND_TRIP`
  edges. Reason: failing tests, `rst_n` pulses shorter than the release pipeline in reset_core and random,
  after which a parser transfer was lost, a vector from before the reset left, and `response_latency`
  fired (*Short core reset*). The top's logic changed at the two gates. The tile's synthesized netlist is
  byte for byte the one before the change.

Measured areas, from the global-route stage reports of the first pass (*Tile first pass*, *Top first
pass*), and the square core they give at the specification's utilization (cells and taps plus macros,
over the core):

| level | cells and taps (um2) | macros (um2) | core now | utilization now | core at the target |
|---|---|---|---|---|---|
| `mae_tile` | 4,830.0 (4,795.6 and 34.4) | none | 90.72 um | 58.69% | 94.58 um at 54%, die 96.77 um on the 0.432 um tile grid |
| `mae_array` | 9,508.2 (9,102.0 and 406.2) | 94,469.8 (tiles of 92.88 um) | 444.96 um | 52.52% | 447.17 um at 52%; 459.68 um with tiles of 96.77 um (100,368.6 of macros) |

The tile's cell area includes 5,968 hold buffers and the top's 15,259; better trees and scan order would
lower both, so the outlines are set from the areas of the routed pass that follows.

The tile's routed third pass sets its outline: 4,733.0 um2 of cells and taps (final figures, fill left
out) in a 93.69 um core, 53.92%, where exactly 54% would give 93.62 um; its die is 95.85 um. With those
tiles the top's floorplan script gives a 455.76 um core and a 460.08 um die, and the top's trial held
52.19% after its clock tree (*Top grid cuts and tile abstract strips*). The floorplan scripts now set these
outlines. The tile's fourth pass keeps its outline: its flops hold the RTL values, which took 3 points of
utilization at placement, and the scan order by clock arrival saved about 2,200 hold buffers, so that the
routed tile holds 54.48% (*Tile fourth pass*).

## Using it

| command | what it does |
|---|---|
| `make` | builds both levels to GDS, the tile first, with the tile's routed views |
| `make mae_tile-gplace` | one level up to one stage (stages: synth, floorplan, pdn, scan, gplace, place, cts, groute, route, eco, eco_second, final) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make handoff` | both levels' GDS, DEF, LEF, netlists, Liberty and SPEF per corner and SDC of each mode, copied to `build/handoff/<level>/`, stopping on a missing or empty view |
| `make scan-shift`, `make four-state`, `make final-figures`, `make flat-timing`, `make ir-map` | the project's own checks, each with a `-fault` target where it has one |
| `make drop-maps` | a static drop map and the five worst windows of each rail of each level, from the sign-off voltage files, under `build/drop_maps/`. `make drop-maps-fault` shows the generator stopping on damaged files |
| `make model` | runs the Murphi models (needs Debian's `rumur`), outside CI |
| `make pictures` | layout pictures of both levels under `build/<level>/reports/` |
| `make ci` | the test command: what `.ci/run` runs on every landing |

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile's flow through
global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or a supply pin off its net), the top's synthesis, `signoff run --early` on both levels,
the floorplan target check on the placed tile and the checks that show the flow checks and the target
check failing on damaged inputs.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD with its `sta`, KLayout, Icarus Verilog (the project's own simulations),
Verilator, GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place. `rumur` is needed for `make model`
only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mae_pkg.sv` holds the sizes |
| `sim/` | models for simulation: `fakeram7_64x256`, which the kit ships as a stub, and the clock gate |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC of each level and mode |
| `flow/` | stage scripts and the settings and hooks of each level |
| `checks/` | the project's own checks (floorplan targets, final figures, flat timing, IR map) and their damaged-input tests |
| `tests/` | the scan shift and four-state simulations and their damaged-input tests |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, verification, models, flow, floorplan, chip integration |
| `runs/` | run table, run records and layout pictures |

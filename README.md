# Waxwing match-action engine array

`mae_array` is the match-action stage of one direction of a 400G SmartNIC. It takes 256-bit parsed
header vectors from the parser, runs each on a hardware thread that makes up to four table lookups,
merges the returned action data into the vector and hands the vectors to the deparser in arrival order.
It holds eight hardened tiles (`mae_tile`, two engines of four threads each), eight 256x256 table banks
behind registered request and response bands, a reorder buffer of two 64x256 SRAMs and an APB
register file. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with Yosys and OpenROAD.

<img src="runs/mae_array_eco_final.png" width="360" alt="final top level: tiles north and south, bank pairs and their logic columns on the spine, reorder buffer SRAMs east">

The design is **not signed off**. The tile signs off: its `signoff run` gives SIGNOFF PASS on the current
RTL (acb692b, and again on 5cb714e), rebuilt from an empty build folder to the same final DEF and netlist,
and its own checks pass. The top does not yet: its `signoff run` on the current layout (81cc3fb) leaves
five pins over the slew limit, one port register's clock skew and one VDD drop spot open, and its drc
check passes (see Status). Its routing misses came from the SLVT swap stage, and on the database of
the mended stage (3ded488) routing, lvs and slack pass.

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
| SLVT share | at most 25% of cells | tile 0%, top 0.04% (23 cells, from the SLVT swap) | final-figures check; *Top ECO and sign-off* |
| top, sign-off | SIGNOFF PASS | not yet: three checks open, electrical (5 pins over the slew limit), clocks (port skew 58.0 ps against 50 ps, 1 of 791 port registers) and ir (VDD 2.93% against 2%); slack, routing, drc, rtl, lvs, grid, gatesim and the other function and logic checks pass (see Status) | *Top ECO and sign-off*, 81cc3fb, routing on 3ded488, drc on 68cf15f |
| setup and hold, top, sign-off | no negative slack | setup +9.1 ps at SS, hold +2.3 ps at FF, in both modes | same run |
| top ECO round, routed and extracted | setup and hold met, no slew miss | setup -8.2 ps, hold +1.5 ps, 5 slew pins (the worst 414 ps at SS), then +9.1 ps after 23 cells took SLVT | *Top ECO and sign-off*, 0ce54f1 and 81cc3fb |
| flat timing, both levels | setup and hold met, insertion 600 ps, skew 100 ps | setup -57.3 ps at SS, hold -4.8 ps at FF, insertion 557.5 ps, skew 149.5 ps at SS | *Top ECO and sign-off*, Flat timing |
| IR drop, top, virus power | 2% | VDD 2.93% in one spot at the clock register chain (37 nodes over 2%), VSS 1.48%, at 150 mW, each tile drawing the 3.426 mW of its own run | *Top ECO and sign-off* |
| IR drop, virus power, every placement | 3% at 1.25 times | worst 0.63% (`u_tile_6`, VSS; VDD 0.62% at `u_tile_5`), an estimate and not a sign-off result: the top's run gives each tile the total power of its own run, not the tile's measured current at each supply pin (*Verification*, section Parts not built yet) | `make ir-map` on the run of 81cc3fb, *Top ECO and sign-off* |
| plain channel width | at most 12 um | 3.942 um (top) | final-figures check on 81cc3fb, *Top ECO and sign-off* |
| top utilization, routed | 52% square | 52.03% | same check |
| scan shift, four-state after reset | every chain flushes; no unknown control output | pass on both levels' final netlists | *Tile fourth pass*, *Top ECO and sign-off* |
| final netlist against the RTL (sign-off's rtl check) | equal | tile: pass (347 of 347 outputs, 5,120 registers); top: pass on its final netlist | *Tile fourth pass*; *Top ECO and sign-off* |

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

The top is built by `make` through detailed routing (0 violations), one ECO round and an SLVT swap
to GDS on the current RTL and the signed tile's views (*Top ECO and sign-off*). Its `signoff run`
there passes slack (setup +9.1 ps at SS, hold +2.3 ps at FF), routing, drc, rtl, lvs, grid, macros, power, placement,
gatesim and the other function and logic checks, and its scan shift simulation, four-state simulation
and final figures pass.

Open, with the reason in `signoff/pending` and the run records:

- Five pins at the top are over the 320 ps slew limit at SS (the worst 414 ps), and two at TT. Each is
  the input of a buffer fed by a BUFx2 that the ECO round's repair placed on the placement estimate,
  and the round's full re-route then gave a long wire. SLVT drivers do not mend them, and a detailed
  route of the changed nets alone routed the whole die again (*Top ECO and sign-off*).
- One of 791 port registers at the top is clocked 58.0 ps before their mean at SS, against 50 ps
  (`g_bank[0].u_bank/lookup_tag[31]`).
- VDD drops 2.93% against 2% at the top's virus power (150 mW), in one spot at the row ends beside bank
  4's SRAM, where the clock register chain and seven of its tap feed buffers sit. Only 37 of 3,193,127
  nodes are over 2%, and VSS drops 1.48%.
- Flat timing fails: setup -57.3 ps at SS (the profile writes from `cfg_profile` into the tiles), hold
  -4.8 ps at FF (the top's `dsp_data` registers into tile 3's dispatch port), and skew 149.5 ps at SS,
  with every flop 408.0 to 557.5 ps from the clock pin (insertion within its 600 ps).
- The floorplan's regions (bank columns, APB strip) are not kept by the placers: 8,018 of 12,035 region
  cells lay outside, and with the cells grouped as the placers read them, global placement diverged
  (*Top on the signed tile's views*, section Regions).
- Not done yet: the top's IR run with the tile's per-pin currents, the top's hand-off from a signed
  database and release 1.0. `make handoff-mae_tile` writes the tile's 13 views from its signed database.

The run records in `runs/` give the history of each item.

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
| `make mae_tile-gplace` | one level up to one stage (stages: synth, floorplan, pdn, scan, gplace, place, cts, groute, route, eco, eco_second, vt_swap, final) |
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

Tile first pass: scan chains, clock tree and global route
=========================================================

The tile was built by ``make mae_tile`` at four threads from synthesis to its clock tree with the
scripts of commit cebe93d. Global route and the stages after it were run by hand with the stage
scripts of commit d13ecb3, since ``make`` would have rebuilt the tile from synthesis for a settings
change that does not touch the earlier stages.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - WNS at SS
     - hold at FF
     - runtime
   * - synthesis
     - 25,621
     - --
     - --
     - --
     - 45 s
   * - global placement, chains stitched
     - 25,954
     - 51.89%
     - -20.3 ps
     - --
     - 5.0 min
   * - detailed placement
     - 25,954
     - 51.89%
     - -4.2 ps
     - --
     - 37 s
   * - clock tree
     - 32,442
     - 58.46%
     - +6.1 ps
     - +13.3 ps
     - 49 min

Die 92.88 um, core 90.72 um: the floorplan now allows 5% growth after the scan swap, against 1% before,
for the tree and hold buffers. Slack before the tree is with ideal clocks; after it SS and FF are
loaded together, with placement parasitics. No SLVT cell.

Scan chains
-----------

The stitch script wrote four chains of 1,280, 1,280, 1,280 and 1,279 flops, 2.1 to 2.3 mm of wire each,
against 66 mm in name order. The floorplan target check followed every chain from its ``scan_in`` port
to its ``scan_out`` port and found every scan flop once. The first run of the stage crashed in
``repair_design`` right after the stitch (signal 11 in ``Graph::slew``): the stitch edits the netlist
under the timing graph of the timing-driven placement. The graph is now rebuilt after the stitch.

Clock tree and hold
-------------------

The first tree run stopped at the hold repair::

    [INFO RSZ-0046] Found 4301 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5531 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Without the chains, the tile of the earlier placement (90.99 um die) had needed 981 hold buffers. Every scan link is a flop-to-flop path
with almost no wire, and at FF the clock-to-output of an LVT ``SDFH`` does not cover the 10 ps hold
uncertainty, the 15 ps margin and the skew between neighbours. The limit was raised to 40% of the
cells, and the second run inserted 5,968 hold buffers (+9.9% of cell area). The tree's latency over
both corners runs from 126 to 294 ps; the tree's spread at one corner is measured by the flat clock
check, which has not run on the routed tile yet.

The hold buffers take the tile to 58.46%, above the 54% target. Fewer, better placed hold buffers
(chains ordered within each clock-gate branch, or a smaller margin once routed parasitics are known)
and a matching growth allowance in the floorplan are for the next pass.

Global route
------------

The first global route of the tile, at a flat 0.25 layer adjustment, left M2 at 63% of its tracks,
and its detailed route had not ended its first pass after 50 minutes. With the adjustments now in the
flow (0.6 on M2, 0.45 on M3) the route had no overflow and M2 at 68% of its derated tracks, and the
repairs with its parasitics ended at +0.2 ps of setup and +15.0 ps of hold (the repair log's last
lines). The incremental route after the repairs then ran for over ten minutes without ending, twice,
and the stage now routes again in full after the repairs.

With that change the stage ran once more on the same clock tree database. Its first route needed
extra congestion iterations this time and ended without overflow, the repairs again ended at +0.2 ps
of setup and +14.2 ps of hold, and the second full route then left 102 overflowing gcells, which
stopped the stage (the database is written before the check). Its report reads::

    utilization_pct  58.69
    wns_ps           -49.6
    tns_ps           -31544.8
    hold_wns_ps      -70.2
    overflow_gcells  102

The repairs had warned of missing routes on the nets that they changed (EST-0026), and the report's
global-route parasitics come from the second route, so these figures and the repairs disagree. Which
one holds is for the extracted parasitics to tell. Detailed route
--------------

Detailed routing was started on this database by hand with the stage script of commit 2b0ecd8 at eight
threads. It ran the same iterations as the rerun below (the counts matched at every iteration that was
read), ending with no violation after seven, in 2 hours 19 minutes::

    [INFO DRT-0267] cpu time = 15:38:10, elapsed time = 02:19:03
    [ERROR DPL-0050] No fillers found for RVTN.

The route ended clean after 2 hours 19 minutes, and the filler placement then stopped: the filler list
held only LVT fillers, and repair had put RVT cells (``VT`` swaps) into the rows, whose implant needs its
own. The stage wrote its database only after the fill, so the route was lost. Commit cc1a162 writes
``9_route_unfilled.odb`` before the fill and gives the fill LVT and RVT fillers (a fill of the global-route
database with both placed 121,924 fillers without error), and the tile's route stops after ten
iterations. The route was started again at ten threads with the stage script of commit cc1a162. Its iterations,
from the router's summary lines (``DRT-0199``) and the elapsed time of each::

    iteration 0    13,761 violations    19 min (after 16 min of pin access)
    iteration 1     2,696 violations    30 min
    iteration 2     2,122 violations    26 min   (eolKeepOut on M2 873, spacing on M3 235)
    iteration 3        31 violations    18 min
    iteration 4         4 violations    14 min   (two M3 and one M4 spacing, one M3 short)
    iteration 5         4 violations     1 min
    iteration 6         0 violations    21 min   (stubborn tiles)
    [INFO DRT-0267] cpu time = 16:56:39, elapsed time = 02:11:08
    [INFO DPL-0001] Placed 121924 filler instances.

Most of the time goes to the first three iterations, whose violations sit on M2 and M3 (end-of-line
keep-out and spacing): the tile is at 58.7% with its hold buffers, and M2 and M3 carried 66% and 67% of
their derated tracks at global route. A larger outline (see RTL freeze in the README) is the cure that
the next pass takes.

The final stage (commit cc1a162) wrote the database, netlists, DEF and extracted SPEF in one minute. Its
report, with the extracted parasitics at SS alone, reads::

    cells            154586      (121,924 of them fillers)
    wns_ps           200.4
    hold_wns_ps      -24.0

The report counts fillers in its cell area (its utilization reads 100%); the final-figures check leaves
them out. The first GDS merge then stopped (``Cannot determine format from filename in Layout.write``):
its temporary file ended in ``.tmp``, from which KLayout takes no format. Commit 2b76b81 names it
``final.tmp.gds``, and the merge took 40 seconds.

Sign-off
--------

``signoff run signoff/mae_tile.toml -j 12`` on the final database, GDS and synthesized netlist (commit
2b76b81) took 15 minutes. Its verdict line, before the open items were brought up to it::

    SIGNOFF FAIL mae_tile (not signed off): 9 passed; failed: gatesim, equiv, crossings, placement, grid,
    routing, antenna, power, ir, drc, lvs, corners, parasitics; open: rtl, structure, slack, clocks,
    electrical, record

Each of the thirteen failed checks failed only on its own stale open item (``nothing fails under the
pending row ...: remove the row``): gate-level simulation, equivalence, crossings, placement, grid,
routing, power (3.37 mW, virus run), static IR drop (0.240% on VSS and 0.228% on VDD against
the tile's 0.4%), DRC on 36 of 100 windows, LVS by metal trace, corners and parasitics pass. Those rows
were removed. What stays open, from the tool's lines::

    fail setup/func/SS: -0.042681 ns, u_merge/response_thread[2]$_SDFF_PN0_/QN to
         g_thread[5].u_thread/vector[153]$_DFFE_PP_/D; 690 of 10280 endpoints miss, by 8.392 ns in all
    fail hold/func/FF: -0.0401 ns, u_completion_port/cpl_data[68]$_DFF_P_/QN to
         u_completion_port/cpl_data[72]$_DFF_P_/SI; 13 of 10280 endpoints miss, by 0.3356 ns in all
    fail slew/func/TT: 200.25 ps (at most 60), u_completion_port/cpl_data[58]$_DFF_P_/CLK; 7 of 5119 pins over
    fail port_skew/func/SS/clk: 0.079948 ns (at most 0.05), 7 of 773 port registers over
    fail slew/func/SS: 194 pins over; worst g_thread[0].u_thread/_1153_/A2 1.192 ns (at most 0.32)
    fail capacitance/func/SS: 4 pins over; worst u_dispatch_port/dispatch_vector[134]$_DFF_P_/QN 60.5 fF
    fail unread_input: test_mode
    fail outputs: 347 of 347 outputs differ from the RTL (rtl check)

Reading of these, as far as it went in this session:

- Seven registers have a 200 ps clock slew (the worst ``u_completion_port/cpl_data[58]``), seven port
  registers are over the skew limit with the same one worst, and the worst hold misses are scan links
  between completion-port data registers. Whether they all sit on one weakly driven leaf was not read;
  that is the next step, in the database.
- The setup misses run from the merge unit's response thread to the threads' vector registers, as the
  global route's report said (-49.6 ps there); the extracted figure is -42.7 ps.
- ``test_mode`` is a port of the tile that no logic of the tile reads; commit 25b9d61 lists it under
  ``[[allow]]`` with that reason, and a structure-only run then passed but for its stale open item.
- The 194 slew misses and the rtl check's differences are not read yet. Equivalence and gate-level
  simulation pass on the same netlist, so the rtl check's figure needs its own reading before it is
  taken for a fault of the netlist.

A second run, ``signoff run signoff/mae_tile.toml -j 14 --record``, with the stale rows removed (and
before the ``test_mode`` entry), wrote the tile's figures to ``runs/signoff.csv`` (the tool's own file)
in 19 minutes::

    SIGNOFF FAIL mae_tile (not signed off): 21 passed; failed: record; open: rtl, structure, slack,
    clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``record`` failed only on its stale open item, which was then removed; antennas are not judged, since
the kit has no antenna rules.

The project's own checks on the final netlist and database (by hand, the commands of ``make
scan-shift``, ``make four-state`` and ``make final-figures`` for the tile alone):

- scan shift: ``SCAN SHIFT PASS: mae_tile, 4 chains`` (1,536 cycles in 27 s; chain 3 inverts, 1,279 flops).
- four-state: ``FOUR STATE PASS: mae_tile build/mae_tile/final.v``.
- final figures: SLVT share 0.00% (pass); ``FAIL utilization 58.69% within 54% (-2, +1)``, the cell area
  of 4,830.0 um2 with taps (fill of 3,400.1 um2 left out) giving a 94.58 um core at 54%.

Reading of the misses, and an ECO trial
---------------------------------------

A flow session on the final database with sign-off's own extracted SPEF files for SS and FF (read by
``read_spef -corner``) and the functional SDC gave the same worst slacks as sign-off: -42.68 ps setup and
-40.10 ps hold. From that session:

- All 690 setup misses start at four registers of the merge unit, ``response_thread[2:0]`` and
  ``response_valid`` (687 of them at ``response_thread[2]``). The path has fourteen cells of about 930 ps,
  launched at 283 ps of clock through the six delay buffers of the ungated branch and captured behind
  a thread's clock gate at 225 ps (early arrival). The hold slack at those four registers' D pins is
  27 to 33 ps at FF.
- The seven registers over the clock slew and port skew limits are seven of the twenty sinks of the
  leaf ``clknet_leaf_11_u_completion_port/output_clk``; they are clocked at 359 ps against 296 ps for
  the other thirteen. The same seven are the capturing registers of all thirteen hold misses
  (scan links ``cpl_data[68]`` to ``cpl_data[72]`` and so on, and the vector-to-completion paths).
- The slew misses are at far loads of nets whose routed wire detours: ``dispatch_vector[134]`` spans
  45 um from its flop to its eight thread loads, and its routed wire is 292.5 um long (155 um on M4,
  96 um on M3), for 60.5 fF on an SDFHx1 output. The resizer's ``repair_design`` with the same SPEF
  found 38 slew violations where the report lists 194: it judges each driver, and these nets break the
  limit only at their far loads.

``flow/scripts/eco.tcl`` is an ECO stage for these: the flow's own extraction of the routed wires (its
figures equal sign-off's: -42.7 ps, -40.1 ps, 194 slew pins, 4 capacitance pins), a buffer for the
sinks of a clock net that arrive over 20 ps after its median sink, a buffer at the centre of the loads
over the slew limit of each net, ``repair_timing`` for setup (margin 5 ps) and hold (margin 6 ps),
legalisation with every unchanged cell locked, removal of the wires of every changed net, incremental
global route and detailed route. Its one run on the tile (three threads, beside the top's route), from
its report::

    routed, extracted        setup_wns_ps -42.7  hold_wns_ps -40.1  slew_pins 194  cap_pins 4
    clock buffer for 7 sinks of clknet_leaf_11_u_completion_port/output_clk at 65.07 3.18 um
    electrical: 38 nets split
    after edits (estimates)  setup_wns_ps -42.7  hold_wns_ps   0.7  slew_pins  56  cap_pins 3
    after repair (estimates) setup_wns_ps   8.1  hold_wns_ps   6.8  slew_pins  56  cap_pins 3
    changed cells 122, changed nets 268, wires removed 222

The setup repair resized 85 cells (67 of them to LVT from RVT) and the hold repair added 7 buffers. The
figures after the edits are estimates: the new nets have no wires yet, and the 56 slew pins are read on
the old wires. The detailed route of the changed nets then went wrong::

    Completing 20% with 0 violations.       elapsed time = 00:17:59, memory = 12644.79 (MB)
    Completing 30% with 594163 violations.  elapsed time = 00:20:43, memory = 14311.26 (MB)

against 2,909 at the same point of the tile's first route. The router read 448,658 guides, as many as
the full route, and was rerouting every net; the database's wires were not kept. The run was stopped
(its memory beside the top's route came to 43 of 47 GB); no database was written. The cause is not
known: the session ran ``global_route -start_incremental`` on a database read from disk, whose guides
(32,950 of 32,953 nets have them) may not be those of the incremental route, and the tile's route was
run without ``-save_guide_updates``. A second trial in a scratch folder made one edit only (the clock
buffer: one new cell, two changed nets, one wire removed) and went the same way: 10% of the first
iteration after 4 min 44 s at 7.6 GB, as with 268 changed nets, so the router's work does not follow the
size of the change. It was stopped at 01:33 when the machine's free memory fell under 4 GB beside the
top's route. Until the cause is found, the tile's settings leave the ECO's edits empty and the final
stage reads the route's database.

Hold margin
-----------

The tree stage of the tile was run again in a scratch checkout from the same placed database (three
threads, 65 minutes) with the hold repair's margin at 6 ps instead of 15 ps; 6 ps covers the 4 to 6 ps
by which flat timing reads hold inside a block worse than the block alone. From its log and report::

    [INFO RSZ-0046] Found 2750 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3243 hold buffers.          (5,968 at 15 ps, 4,301 endpoints)
    cell_area_um2    4578.4     utilization_pct  56.05   (58.46% after the first pass's tree)
    wns_ps           6.3        hold_wns_ps      3.8     (placement parasitics, SS and FF)

Commit f349844 sets the flow's hold margin to 6 ps for both levels; what routing then adds
is for the ECO stage. The same scratch checkout then ran the global route stage on that tree (three
threads, 16 minutes)::

    overflowing gcells 0                        (102 in the first pass)
    M2 67.06%  M3 63.80%  M4 57.36%  M5 39.55%  M6 25.92% of derated tracks
    [INFO RSZ-0046] Found 164 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 164 hold buffers.
    utilization_pct  56.20    wns_ps -9.9    tns_ps -148.4    hold_wns_ps 0.1   (global-route parasitics)

against -49.6 ps of setup at the first pass's global route. The detailed route of this database was
not run.

.. image:: mae_tile_route.png
   :width: 400

.. image:: mae_tile_cts.png
   :width: 400

Top clock on the global route
=============================

The top was rebuilt by ``make`` from synthesis with the signed tile's views (fourth pass after its second
ECO round), eight threads, so that the database that goes to detailed routing is the one that the
committed scripts make. The tree stage repeated the committed structure's figures. The global route
then showed that the taps, balanced on the placement estimate, do not stay balanced once the clock is
routed, and that this is where the top's hold misses come from.

Rebuild and first global route
------------------------------

Commit 45e9346, ``make build/mae_array/8_groute.odb`` with the tile's views and databases taken as they
are (``-o``), eight threads. The tree stage took 405 s, the global route 84 min::

    cts      setup +15.4 ps, hold +1.0 ps, 56,567 cells, 51.89%
    groute   setup -69.5 ps (TNS -159.9 ps), hold -53.6 ps, 9 overflowing gcells, 39 pins over the
             slew limit, 58,555 cells, 52.08%

       slack  depth  path
       -69.5   10  g_bank[7].u_bank/u_sram.u_macro/rd_out[172] -> result[172]$_DFF_P_/D
       -26.2   12  g_bank[7].u_bank/u_sram.u_macro/rd_out[216] -> result[216]$_DFF_P_/D
       -16.0   12  bank_retry[9]$_SDFF_PN0_/QN -> g_bank[1].u_bank/lookup_tag[24]$_DFF_P_/D
       -12.3   10  g_bank[1].u_bank/result_action[50]$_DFF_P_/QN -> g_band[0].u_response_band.rsp_action[50]$_DFF_P_/D

Two faults of the stage's tail came first, both found on the last route of the previous record
(*Top clock taps*) in sessions of their own:

- The second full route left 149 pins over the 320 ps slew limit, on wires of 80 to 98 um that small
  buffers drive on the lower layers. The repair before it had judged them on the first route's wires.
  ``repair_design`` on the final route took them to 1 (commit 03dd633).
- The buffers that it adds were moved up to 40 um by legalization, and the incremental route after it
  then stopped on GRT-0116. It now routes with congestion allowed and reports the final overflow
  (commit 45e9346).

Hold and the routed clock
-------------------------

The route left 435 hold misses at FF, down to -62.5 ps, almost all at SRAM inputs (bank address and chip
enable, reorder write data). The worst path, with the global-route parasitics and then with the
placement estimate on the same database::

                                          global route   placement estimate
    clk_feed_20_1/Y                          178.7 ps        179.0 ps
    clk_tap_delay_clk_tap_sram_4_0/Y         277.4 ps        211.8 ps
    g_bank[4].u_bank/u_sram.u_macro/clk      436.8 ps        364.4 ps
    data arrival at addr_in[5]               419.6 ps        416.1 ps
    slack                                    -62.5 ps         +6.9 ps

The data path is the same under both; the SRAM's clock is 72 ps later, nearly all of it on the one feed
wire into its tap. Every tap was measured the same way (SS, late arrival at what the tap balances):

.. list-table::
   :header-rows: 1

   * - tap
     - tree-stage estimate (ps)
     - global route (ps)
     - later by (ps)
   * - ``clk_tap_sram_4``
     - 562.2
     - 647.2
     - 85.0
   * - ``clk_tap_free_10``
     - 550.1
     - 619.3
     - 69.2
   * - ``clk_tap_gate_7``
     - 546.8
     - 609.7
     - 62.9
   * - ``clk_tap_sram_8``
     - 550.5
     - 607.7
     - 57.2
   * - ``clk_tap_sram_1``
     - 556.7
     - 613.2
     - 56.4
   * - all 40 taps
     - 
     - 
     - 27.7 on average, 3 earlier

The tree stage lays each clock wire on M5 along its Steiner tree, while the router took M4 to M7 and
went round the crowded SRAM row. The tile pins came later too: the taps' target (tile pins' mean plus
the tile's own insertion) went from 556.5 ps to 599.7 ps.

Three changes follow (commits cc7712e and the two after it):

- The top's clock wires take M6 and M7 only, and the tree stage estimates them on M6. In a trial on the
  same database the route's target fell from 599.7 to 578.7 ps; the rebuilt tree stage balances to
  535.9 ps on the estimate.
- The global-route stage balances the taps again on its first route (``groute_clock_taps``), with the tree
  stage's target and tolerance, routing each round's delay buffers before it measures again. In the
  trial the taps went from -52.1 to +33.7 ps of the target to -10.7 to +16.8 ps in three rounds.
- Hold is repaired on the final route with the routed clock: the clock nets' global-route parasitics are
  written to a SPEF and read back over a placement estimate of the data nets (``groute_final_hold``).
  Hold repair on global-route parasitics alone had not finished its first iteration after 12 minutes
  at 564 endpoints, since it routes each change.

Getting there took three faults, each seen before the stage ran: the estimate refuses an open
incremental route (EST-0005), the ``is_clock`` property found no clock net (the nets are now traced from
the clock ports), and after the tap rounds the next repair stopped on EST-0104 until a placement estimate
was made. Trials on the tile's route showed the last two fixes at work: without the estimate
``repair_design`` stopped on EST-0104 after a full route, and with it the repair ran. The hold method
there traced 487 clock nets, wrote one SPEF per corner, and read hold -30.7 ps on the mixed parasitics
(+1.7 ps on the route alone); it buffered 221 endpoints, and the route after it read hold +6.7 ps and
setup +16.4 ps, as before.

The tree stage of the rebuild also stopped once: with the M6 estimate the trunk's second row balance
needed a delay buffer and reused a name of the first (commit ebaed5b gives each the next free number). The tree stage then ran (483 s): target 535.9 ps, taps -17.0
to +13.7 ps from it, setup +14.5 ps, hold +1.6 ps, 55,929 cells at 51.86%.

Tile rebuilt from a clean clone
-------------------------------

A clean clone of commit 03dd633 built the tile from synthesis to its final database with ``make``
(2 h 47 min at the tile's thread counts). Its final DEF and netlist are identical to those of the signed
tile, and its SPEF differs only in the date line::

    ce058ca5e89a1921327d25341c385aa0  build/mae_tile/final.def     (signed)
    ce058ca5e89a1921327d25341c385aa0  build_repro/mae_tile/final.def
    a812c2d078e50099a92252dba0632291  build/mae_tile/final.v       (signed)
    a812c2d078e50099a92252dba0632291  build_repro/mae_tile/final.v

The changes after that commit touch the tile's scripts only through settings that the tile leaves off.

Global route with the routed clock
----------------------------------

Commit b87387a, ``make build/mae_array/8_groute.odb`` from the M6 tree stage above, eight threads,
2 h 8 min. Hold is met to within a picosecond, but setup fell to -115.0 ps::

    groute   setup -115.0 ps (TNS -2,511.1 ps), hold -0.7 ps, 9 overflowing gcells (41 on M6 and 41 on M7
             on the first route), 5 pins over the slew limit (617.9 ps at wire28740/A),
             62,753 cells, 52.26%

       slack  depth  path
      -115.0   13  g_bank[0].u_bank/result_hit$_DFF_P_/QN -> g_band[1].u_response_band.rsp_action[20]$_DFF_P_/D
      -103.2   15  result[207]$_DFF_P_/QN -> g_bank[7].u_bank/u_sram.u_macro/wd_in[207]
       -91.5   15  result[207]$_DFF_P_/QN -> g_bank[6].u_bank/u_sram.u_macro/wd_in[207]
       -85.9   13  g_bank[1].u_bank/result_action[46]$_DFF_P_/QN -> g_band[6].u_response_band.rsp_action[46]$_DFF_P_/D

.. image:: mae_array_route_clock_groute.png
   :width: 600

The tap rounds worked as in the trial: on the first route the target rose from 535.9 to 570.6 ps and the
taps lay at -52.3 to +18.1 ps from it, and two rounds took them to -11.1 to +16.5 ps. The hold repair
with the routed clock found 4,579 endpoints down to -56.0 ps, all at SRAM inputs, and met them with 40
buffers. Two faults of the stage cost the setup:

- The setup repair on the final route read -16.5 ps on its own estimate, and the route after it -115.0 ps.
  Commit b87387a had moved the start of the incremental route behind the setup repair, so that the hold
  SPEF could be written from a finished route, and the repair then estimated its changes without routing
  them. The SPEF is now written first and the setup repair runs inside the incremental route again
  (commit 8589f40).
- The SRAM write-data paths carry hold chains from the tree stage. The path at -103.2 ps has eight hold
  buffers of 29 to 37 ps each (about 260 ps) ahead of its logic; on the route the SRAM's clock came
  earlier than the launch (capture 508.9 ps against launch 579.6 ps with the derates), so the chains
  protect a hold check that no longer needs them. A level that repairs hold on the final route now skips
  the tree stage's hold repair (commit 8589f40).

The worst path, the spine from bank 0's result to response band 1, is the one named in the first pass.
Its share of the derate is large, since its launch and capture taps are fed from different trunk points.

Trunk rows
----------

On the M6 tree stage the trunk reached the tile pins at 301 to 305 ps (north row) and 314 to 319 ps
(south row), so the south row, the later, set the tiles' latest flops. Six trunk buffers lie between the
port and a north pin at 31 to 43 ps each, and about 96 ps of wire. Bigger trunk buffers were slower on
the same database (BUFx16f: +3 ps at every pin; BUFx24: +17 to +21 ps; BUFx12: +25 to +51 ps), so
BUFx12f stays. The south row's pins were late because the trunk's balance added a third delay buffer
at a gap of 12.5 ps and left -15.0 ps. The balance is now made on repaired clock nets and takes a buffer
out again when it leaves the rows further apart (commits 8589f40 and fe0d44d). On the rebuilt tree stage::

    trunk round 0: south rows 185.9 ps, north 317.2 ps, gap 131.3 ps
    trunk round 1: south rows 258.8 ps, north 292.0 ps, gap 33.2 ps
    trunk round 2: south rows 284.8 ps, north 292.0 ps, gap 7.2 ps
    trunk round 0: south rows 295.4 ps, north 307.8 ps, gap 12.5 ps
    trunk round 1: south rows 322.8 ps, north 307.8 ps, gap -15.0 ps
    trunk round 1: clk_trunk_south_delay_2 taken out again
    clock taps round 4: target 531.6 ps, taps -16.3 to 16.6 ps from it, 0 changed

The tree stage (eight threads) read setup -25.8 ps at one endpoint, a scan link from response band 3
into the ingress skid register with no cell between them, which the tree stage's hold chains had split
before, and hold -62.4 ps, now left to the final route; 51,947 cells at 51.72%. The latest tile pin moves
from 319.1 to about 308 ps and the target from 535.9 to 531.6 ps. That is about
half of what the insertion needs (see below). On that tree stage the eight tile pins lie at 301.8 to
308.8 ps. Taking single trunk buffers out, in a probe on the same database, gains little: without the
buffer south of the SRAM row the north pins come 5 ps earlier and the south pins 11 ps later, since the
branch then drives the longer wire, and without the one at the north row's H nothing changes.

What is open
------------

The global-route stage with the changes of commits 8589f40 and fe0d44d ran from the rebuilt tree stage
(eight threads) and stopped before its hold repair, so it wrote no database. What it reached::

    first route          85 overflowing gcells before repair, as before
    first setup repair   +4.2 ps on its own estimate
    tap rounds           target 562.0 ps (570.6 ps before), taps -38.2 to +14.9 ps, then -14.3 to +16.5 ps
    final setup repair   +15.3 ps on the incremental route, no violating endpoint
    Error: global_route.tcl, 226 build/mae_array/groute_parasitics_slow.spef holds 1280 of the 1288 nets asked for

The setup repair, now before the hold repair, split 8 clock nets, and the clock nets were named after it,
so the SPEF written before it lacked them. The nets are now named when the SPEF is written, and those that
the repair makes keep the placement estimate (commit after e1c2048); the stage has not been run with that
change. With the repair inside the route, setup held at +15.3 ps on its estimate, against -16.5 ps in the
run before. Beyond it:

- Insertion. The flat script measures the late arrival with the 5% derate. On the route the tiles' pins
  came about 35 ps later than on the tree stage's estimate (target 570.6 against 535.9 ps), so with the
  tile's own 255 ps at SS the latest tile flops sit near 597 ps before the derate and well over 600 ps
  with it. Bigger buffers do not help; an inverter trunk, fewer stages to the north row or upper-layer
  wide wires for the trunk are the choices left, or a shorter tree inside the tile.
- The derate on the taps' unshared clock paths, about 50 ps on each path between two taps; the spine
  paths carry it.

The top's detailed route (about 4.5 h at twelve threads), its ECO and its sign-off wait for a route
without overflow, setup within about 20 ps and hold met. Since the flow's ECO routes the whole level
again, the top is meant to need none: hold is repaired before detailed routing.

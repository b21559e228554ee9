Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty; before the clock tree
clocks are ideal and parasitics are the placement estimate. Hold, overflow
and DRC are judged only once the tree and the routes exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - threads per engine
     - ``mae_tile``
     - 00085cb
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 4,110
     - *Threads per engine from trial synthesis*
   * - tile placement
     - ``mae_tile``
     - 757ec07
     - detailed placement
     - +24.8
     - 0
     - not judged
     - not routed
     - not routed
     - 4,226
     - *Tile placement*
   * - top placement
     - ``mae_array``
     - 2ecb35f
     - detailed placement
     - +1.7
     - 0
     - not judged
     - not routed
     - not routed
     - 7,493 and 91,690 of macros
     - *Top placement*
   * - top congestion, bank columns fenced
     - ``mae_array``
     - fbcd4cc scripts, 50ead7f RTL
     - detailed placement, trial global route
     - +5.5
     - 0
     - not judged
     - 18,188 (three iterations only)
     - not routed
     - 51.79% utilization
     - *Top congestion with the bank columns fenced*
   * - tile first pass
     - ``mae_tile``
     - cebe93d, d13ecb3 from global route
     - global route; detailed route unfinished
     - +6.1 after the tree, -49.6 at global route
     - 0, -31,545
     - +13.3 ps, -70.2 ps at FF
     - 102 gcells
     - not routed
     - 4,777
     - *Tile first pass*
   * - top first pass
     - ``mae_array``
     - cebe93d
     - global route; repair unfinished
     - -34.1
     - -50
     - -109.1 ps at FF
     - 183 (first route)
     - not routed
     - 9,224 and 94,470 of macros
     - *Top first pass*
   * - tile detailed route
     - ``mae_tile``
     - 2b0ecd8 (route stage), on the tile first pass's global route
     - detailed route, clean; lost to the filler placement
     - not read
     - not read
     - not read
     - 102 gcells at global route
     - 0 after seven iterations
     - 4,796
     - *Tile first pass*, section Detailed route
   * - top with the tiles' trunk
     - ``mae_array``
     - 2b0ecd8 (tree), 517c57e (global route)
     - global route; detailed route stopped in its first iteration
     - +0.3 after the tree, -161.5 at global route
     - -6,159 at global route
     - -22.7 ps after the tree, -19.7 ps at global route
     - 11 gcells
     - not routed
     - 9,102 and 94,470 of macros
     - *Top first pass*, sections Clock tree with the tiles' trunk and Global route
   * - tile first sign-off
     - ``mae_tile``
     - cc1a162 (route), 2b76b81 (GDS), sign-off run
     - ``signoff run`` in full
     - -42.7
     - sum of misses -8,392
     - -40.1 ps at FF
     - none
     - 0 (router); sign-off DRC pass
     - 4,796
     - *Tile first pass*, section Sign-off
   * - tile ECO trial
     - ``mae_tile``
     - 2f16e9b (ECO stage), on the tile's routed database
     - edits and legalisation; the reroute of changed nets stopped
     - -42.7 extracted; +8.1 estimated after the edits
     - not read
     - -40.1 ps extracted; +6.8 ps estimated after the edits
     - --
     - 594,163 at 30% of the first iteration (stopped)
     - not read
     - *Tile first pass*, section Reading of the misses, and an ECO trial
   * - tile tree, hold margin 6 ps
     - ``mae_tile``
     - f349844 settings, on the first pass's placed database
     - clock tree (scratch checkout)
     - +6.3
     - 0
     - +3.8 ps (placement parasitics)
     - --
     - --
     - 4,578 (3,243 hold buffers)
     - *Tile first pass*, section Hold margin
   * - tile global route, hold margin 6 ps
     - ``mae_tile``
     - f349844 settings, on the tree above
     - global route (scratch checkout)
     - -9.9
     - -148.4
     - +0.1 ps at FF
     - 0 gcells
     - not routed
     - 4,591
     - *Tile first pass*, section Hold margin
   * - top detailed route and final data
     - ``mae_array``
     - a8f944e (route), a1de6ea (final stage)
     - detailed route, final stage, GDS; own checks; ``signoff run`` started
     - -143.4 (flat timing, SS)
     - -77,017
     - -40.1 ps at FF (flat timing)
     - 11 gcells at global route
     - 1 (M3 spacing to VSS)
     - 9,102 and 94,470 of macros
     - *Top first pass*, sections Detailed route, Final stage and GDS, Flat timing
   * - top sign-off run
     - ``mae_array``
     - 5ddedbd (configuration) on a1de6ea's final data
     - ``signoff run`` whole, then ``--only gatesim``, ``power,ir`` and ``crossings`` with 661b6e5 and 1bf4f41
     - -143.4 (sign-off, SS)
     - -4,251 (87 endpoints)
     - -33.2 ps at FF (sign-off)
     - --
     - 21 markers (V8.AUX.1); LVS 9 shorts
     - --
     - *Top first pass*, section Sign-off run
   * - tile second pass, global route
     - ``mae_tile``
     - c64b110
     - global route (``make mae_tile-groute``, then the stage by hand with 28 gcells allowed)
     - -40.0 (one port path; +7.6 the next)
     - -40.0
     - -3.9 ps
     - 28 gcells (south-west corner)
     - --
     - 4,681.5
     - *Tile second pass*
   * - tile second pass, route, final and sign-off
     - ``mae_tile``
     - c64b110
     - detailed route (0 violations, 1 h 33 min at ten threads), final stage, GDS, views; own checks; ``signoff run``
     - +1.9 (sign-off, SS)
     - 0
     - -4.3 ps at FF (sign-off, 8 endpoints)
     - 28 gcells at global route
     - 0
     - 4,681.5
     - *Tile second pass*, sections Detailed route and final stage, Sign-off run
   * - tile third pass, global route with long wires buffered (dropped)
     - ``mae_tile``
     - 2290624 and ``-max_wire_length 60``
     - global route
     - -158.9
     - -2,449
     - -0.3 ps
     - 40 gcells
     - --
     - 4,761.4
     - *Tile third pass*, section Global route
   * - tile third pass, dispatch pins moved (trial)
     - ``mae_tile``
     - 2290624 with the west pin groups reordered
     - global route
     - -2.0
     - -3.4
     - -17.7 ps
     - 3 gcells
     - --
     - --
     - *Tile third pass*, section Global route
   * - tile third pass, route, ECO, final and sign-off
     - ``mae_tile``
     - 2290624; ECO and final ec06644 and ea6a2ff
     - global route (31 gcells), detailed route (0, 47 min), ECO and full reroute (0, 49 min), final, GDS, views; own checks; ``signoff run``: every check but rtl (tool row)
     - +11.8 (sign-off, SS)
     - 0
     - +4.1 ps at FF (sign-off)
     - 31 gcells at global route
     - 0
     - 4,697.5
     - *Tile third pass*, sections ECO and Sign-off run
   * - top grid and abstract, trial to global route
     - ``mae_array``
     - 2290624 with the third-pass tile's clock-tree views
     - global route (stage scripts by hand, four threads)
     - -157.7
     - -6,957
     - -146.3 ps
     - 120 gcells (reorder buffer's pins)
     - --
     - 9,029.5 and 98,954 of macros (tree stage)
     - *Top grid cuts and tile abstract strips*
   * - tile fourth pass, placement density 0.55 (trial)
     - ``mae_tile``
     - fa612b8 with ``place_density`` 0.55 and 5 ps scan-order bins
     - global route, stopped by the overflow limit (40)
     - -3.5
     - --
     - +1.3 ps
     - 95 gcells (pin edge, x 0 to 30 um); 104 after the first route with 10 ps bins
     - --
     - --
     - *Tile fourth pass*, section Placement density
   * - top second pass, tree stage
     - ``mae_array``
     - fa612b8 with the tree stage before its taps and delay adjustment
     - clock tree (four and five threads)
     - -41.7
     - -65.6
     - -14.5 ps (12,666 hold buffers)
     - --
     - --
     - 52.13% of the core with the blocks
     - *Top second pass*, section Full clock-tree stage
   * - tile fourth pass, route, ECO, final and sign-off
     - ``mae_tile``
     - fa612b8 (tile stages), by hand from global route
     - global route (4 gcells), detailed route (0, 50 min), ECO and full reroute (0, 64 min), final, GDS, views; own checks; ``signoff run``: 25 pass, slack and clocks fail
     - +6.6 (sign-off, SS)
     - 0
     - -3.4 ps at FF (sign-off, 3 endpoints)
     - 4 gcells at global route
     - 0
     - 4,739.3
     - *Tile fourth pass*, sections ECO and Sign-off run
   * - top second pass, global route
     - ``mae_array``
     - fa612b8 with the tree stage before its taps and delay adjustment
     - global route (five threads)
     - -214.2
     - -8,083
     - -71.0 ps
     - 6 gcells (22 after the first route)
     - --
     - 9,182.8 and 98,954 of macros
     - *Top second pass*, section Global route
   * - tile fourth pass, second ECO round and sign-off
     - ``mae_tile``
     - a8c1c7a (clock edit, 10 ps ECO hold margin)
     - ECO and full reroute (0, 37 min), final, GDS, views; own checks; ``signoff run``: slack and clocks open
     - +4.7 (sign-off, SS)
     - 0
     - -2.4 ps at FF (sign-off, 1 endpoint)
     - 4 gcells at global route
     - 0
     - 4,746.7
     - *Tile fourth pass*, section ECO again with the clock edit and a 10 ps margin
   * - tile fourth pass, second ECO round (clock-slew edit) and sign-off
     - ``mae_tile``
     - b16f194
     - second ECO round and full reroute (0, 36 min), final, GDS, views; own checks; ``signoff run``: SIGNOFF PASS
     - +8.8 (sign-off, SS)
     - 0
     - +5.2 ps
     - 4 gcells at global route
     - 0
     - 4,748.1
     - *Tile fourth pass*, section Second ECO round; *Power-virus run and drop maps*
   * - top clock taps, tree stage
     - ``mae_array``
     - clock_taps.tcl before the no-reversal rule, on the second pass's placement, tile views of b16f194
     - tree stage (three threads, 9.5 min)
     - +11.0
     - 0
     - +3.3 ps (3,923 hold buffers)
     - --
     - --
     - 8,328.5 and 98,954 of macros
     - *Top clock taps*
   * - top clock taps, global route
     - ``mae_array``
     - 9ffe836 scripts on the tree stage above
     - global route (six threads, 53 min)
     - -134.8
     - -9,539
     - -35.5 ps
     - 10 gcells (23 after the first route)
     - --
     - 8,600.2 and 98,954 of macros
     - *Top clock taps*, section Global route
   * - top clock taps, committed tree stage and global route
     - ``mae_array``
     - 580e33e, on the second pass's placement
     - tree stage (five threads, 6.5 min), global route (five threads, 52 min)
     - -183.0
     - -7,310
     - -40.2 ps
     - 8 gcells (16 after the first route)
     - --
     - 58,001 cells, 52.01%
     - *Top clock taps*, section Global route
   * - top clock taps, global route with the read-back's multicycle path
     - ``mae_array``
     - 1997ae9 SDC on the tree stage of 580e33e
     - global route (six threads, 52 min)
     - -168.0
     - -14,463
     - -33.1 ps
     - 7 gcells (14 after the first route)
     - --
     - 58,015 cells, 52.02%
     - *Top clock taps*, section Global route
   * - top global route, setup repair on the final route (trial of the stage's tail)
     - ``mae_array``
     - global_route.tcl of this record on the last global route's database
     - global route again and setup repair (eight threads)
     - -30.2
     - -10,606
     - -55.1 ps
     - --
     - --
     - 58,031 cells
     - *Top clock taps*, section Repair on the final route
   * - top global route with the repair on the final route
     - ``mae_array``
     - 2dd3a34 on the tree stage of 580e33e
     - global route (eight threads, 62 min)
     - -33.3
     - -33.3
     - -33.1 ps
     - 7 gcells
     - --
     - 58,018 cells, 52.02%
     - *Top clock taps*, section Repair on the final route
   * - top rebuilt by ``make`` with the signed tile's views, global route
     - ``mae_array``
     - 45e9346
     - global route (eight threads, 84 min)
     - -69.5
     - -159.9
     - -53.6 ps
     - 9 gcells
     - --
     - 58,555 cells, 52.08%
     - *Top clock on the global route*
   * - top global route, hold on the routed clock
     - ``mae_array``
     - b87387a
     - global route (eight threads, 128 min)
     - -115.0
     - -2,511.1
     - -0.7 ps
     - 9 gcells
     - --
     - 62,753 cells, 52.26%
     - *Top clock on the global route*, section Global route with the routed clock
   * - top tree stage, trunk rows without overshoot
     - ``mae_array``
     - fe0d44d
     - tree stage (eight threads)
     - -25.8 (one scan link)
     - -25.8
     - -62.4 ps, left to the route
     - not routed
     - not routed
     - 51,947 cells, 51.72%
     - *Top clock on the global route*, section Trunk rows
   * - top tree stage, clock on M6 and M7
     - ``mae_array``
     - ebaed5b
     - tree stage (eight threads)
     - +14.5
     - 0
     - +1.6 ps
     - not routed
     - not routed
     - 55,929 cells, 51.86%
     - *Top clock on the global route*
   * - tile rebuilt from a clean clone
     - ``mae_tile``
     - 03dd633
     - final database (2 h 47 min)
     - same as the signed tile
     - --
     - same
     - --
     - same
     - same final DEF and netlist
     - *Top clock on the global route*, section Tile rebuilt from a clean clone
   * - top tree stage, trunk of inverters (trial on the tile's tree-stage views)
     - ``mae_array``
     - 9d7d15d
     - tree stage (eight threads)
     - +15.0
     - 0
     - -83.6 ps, left to the route
     - not routed
     - not routed
     - 51,867 cells, 51.72%
     - *Top clock trunk of inverters*, section Second trial
   * - top global route, trunk of inverters (trial on the tile's tree-stage views)
     - ``mae_array``
     - a700c89 on the tree stage of 9d7d15d
     - global route (eight threads, 3 h 39 min beside the tile's rebuild)
     - -50.5
     - -1,401.1
     - +0.3 ps
     - 11 gcells (53 on the first route)
     - not routed
     - 62,461 cells, 52.24%
     - *Top clock trunk of inverters*, section Global route of the second trial
   * - tile rebuilt on a new machine
     - ``mae_tile``
     - a700c89
     - final database, views and GDS (about 6 h 35 min)
     - same as the signed tile
     - --
     - same
     - --
     - same
     - same final DEF and netlist
     - *Top clock trunk of inverters*, section Tile rebuilt on the new machine
   * - top tree stage on the signed tile's views
     - ``mae_array``
     - d45d2fd
     - tree stage (eight threads, 11 min)
     - -11.6
     - -11.6
     - -72.3 ps, left to the route
     - not routed
     - not routed
     - 51,945 cells, 51.72%
     - *Top on the signed tile's views*, section Tree stage
   * - top global route on the signed tile's views, hold repaired on every net's routed parasitics
     - ``mae_array``
     - d45d2fd
     - global route (eight threads, 2 h 51 min)
     - -53.6
     - -255.6
     - +0.1 ps
     - 5 gcells (8 on the first route)
     - not routed
     - 60,023 cells, 52.16%
     - *Top on the signed tile's views*, section Global route
   * - top tree stage with the register chain
     - ``mae_array``
     - 668a80a
     - tree stage (four threads, 14 min)
     - +15.0
     - 0.0
     - -71.2 ps, left to the route
     - not routed
     - not routed
     - 51,896 cells, 51.72%
     - *Top register chain and layer assignment*, section Register chain
   * - top routed database of d45d2fd routed again resistance-aware (probe)
     - ``mae_array``
     - d45d2fd
     - global route, timed on its parasitics (three threads, 43 min)
     - -6.2
     - -15.5
     - -21.5 ps
     - not read
     - not routed
     - as d45d2fd
     - *Top register chain and layer assignment*, section Resistance-aware route
   * - top global route with the register chain and resistance-aware routes
     - ``mae_array``
     - 668a80a
     - stopped in the final repair (GRT-0183) after 3 h 19 min at eight threads
     - +15.2 on the first repair's estimate
     - --
     - --
     - 87 on the first route
     - not routed
     - --
     - *Top register chain and layer assignment*, section Global route with both
   * - top global route, both full routes resistance-aware, final repair on read-back parasitics (B)
     - ``mae_array``
     - 83fbc43 by hand on the 668a80a tree stage
     - global route (seven threads, 2 h 47 min)
     - -88.6
     - -3,200.5
     - +0.8 ps
     - 10 gcells
     - not routed
     - 61,993 cells, 52.21%
     - *Top final repair*, section Runs
   * - top global route, resistance-aware second route, late feeds moved (C)
     - ``mae_array``
     - 83fbc43 by hand on the 668a80a tree stage
     - global route (four threads, 2 h 59 min)
     - -248.3
     - -13,403.4
     - -23.4 ps
     - 0
     - not routed
     - 58,362 cells, 52.09%
     - *Top final repair*, section Runs
   * - top global route, plain routes, late feeds moved (V3)
     - ``mae_array``
     - 83fbc43 by hand on the 668a80a tree stage
     - global route (four threads, 2 h 57 min)
     - -248.4
     - -13,313.3
     - -5.3 ps
     - 10 gcells
     - not routed
     - 59,438 cells, 52.13%
     - *Top final repair*, section Runs
   * - top global route by ``make`` with the corner keepout
     - ``mae_array``
     - 7d8de6c
     - global route (eight threads, 1 h 58 min), stopped on its overflow
     - -36.8
     - -64.6
     - -5.6 ps
     - 1 gcell
     - not routed
     - 57,185 cells, 52.00%
     - *Top final repair*, section Runs
   * - setup repaired inside the incremental route from B's second route (probe)
     - ``mae_array``
     - 7d8de6c
     - final repair (four threads)
     - -23.2
     - -56.7
     - -3.7 ps
     - not read
     - not routed
     - 62,954 cells, 52.28%
     - *Top final repair*, section Final repair on read-back parasitics
   * - setup repaired inside the incremental route from the ``make`` route's second route (probe)
     - ``mae_array``
     - 7d8de6c
     - final repair (eight threads)
     - -82.4
     - -2,430.7
     - +4.0 ps
     - not read
     - not routed
     - 57,322 cells, 52.02%
     - *Top final repair*, section Final repair on read-back parasitics
   * - setup rounds on the ``make`` route's final database (probe)
     - ``mae_array``
     - 7d8de6c
     - three setup rounds (four threads)
     - +15.0
     - 0.0
     - -5.6 ps
     - none reported by the rounds' incremental routes
     - not routed
     - 57,186 cells, 52.00%
     - *Top final repair*, section Final repair on read-back parasitics
   * - hold endpoints buffered on the rounds' database (probe)
     - ``mae_array``
     - a7428cb
     - hold buffers and an incremental route (four threads)
     - +15.0
     - 0.0
     - +5.7 ps
     - none reported by the incremental route
     - not routed
     - 57,208 cells, 52.00%
     - *Top final repair*, section Final repair on read-back parasitics
   * - top global route by ``make`` with setup rounds and hold buffers
     - ``mae_array``
     - a7428cb
     - global route (eight threads, 2 h 2 min), stopped on its overflow
     - +15.2
     - 0.0
     - +6.0 ps
     - 1 gcell
     - not routed
     - 57,189 cells, 52.00%
     - *Top final repair*, section Final repair on read-back parasitics
   * - short core reset, bench on the RTL before and after the port gates
     - both
     - 316ed0a RTL with the bench of dd347eb; 841107e
     - RTL bench, twelve runs: reset_core and random fail before, all pass after
     - --
     - --
     - --
     - --
     - --
     - --
     - *Short core reset*
   * - top region packing probe (regions packed after global placement)
     - ``mae_array``
     - 9eb9c5d with the packing step, on the tile's tree-stage views
     - detailed placement (stage scripts by hand, eight threads); stopped
     - -777.1
     - -249,544.7
     - not judged
     - not routed
     - not routed
     - 55,919 cells
     - *Top region packing probe*
   * - tile rebuilt by ``make`` from an empty build folder, and sign-off
     - ``mae_tile``
     - 547271e (netlist of acb692b); sign-off on acb692b
     - detailed route (0 violations, 42 min at ten threads), two ECO rounds, final, GDS, views; own checks; ``signoff run``: SIGNOFF PASS
     - +8.8 (sign-off, SS)
     - 0
     - +5.2 ps at FF (sign-off)
     - 4 gcells at global route
     - 0
     - 4,748.1
     - *Short core reset*, section Tile rebuild and sign-off
   * - top global route on the new reset gates (trial by ``make`` on the tile's tree-stage views)
     - ``mae_array``
     - 9eb9c5d
     - global route (eight threads, 1 h 58 min), stopped on its overflow
     - +15.2
     - 0.0
     - +6.0 ps
     - 3 gcells
     - not routed
     - 56,452 cells, 51.99%
     - *Top global route on the new reset gates*
   * - top global route with the router's rip-up rounds, on the routed tile's views
     - ``mae_array``
     - 5cb714e
     - global route (eight threads, 2 h 1 min), stopped on its overflow; accepted for detailed routing afterwards (b91706b); detailed route (twelve threads, 1 h 38 min) to 0 violations, setup -34.6 ps and hold +12.3 ps in the stage's report on the placement estimate
     - +15.0
     - 0.0
     - +5.3 ps
     - 2 gcells
     - 0 router violations
     - 56,423 cells, 52.01%
     - *Top global route with the router's rip-up rounds*
   * - top ECO round, SLVT swap and sign-off
     - ``mae_array``
     - 0ce54f1 ECO, 81cc3fb swap
     - ECO round (twelve threads, 1 h 37 min, 0 router violations), SLVT swap, final, GDS, ``signoff run``: slack, routing, rtl, lvs and drc (68cf15f) pass; electrical (5 slew pins), clocks (one port register) and ir (VDD 2.93%) open
     - +9.1
     - 0.0
     - +6.6 ps (function mode)
     - routed
     - 0 router violations, sign-off's drc passes
     - 57,026 cells, 52.03%
     - *Top ECO and sign-off*

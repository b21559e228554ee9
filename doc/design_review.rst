=============
Design review
=============

The plan was reviewed before design work (rows 1 to 12), and the fixed plan a
second time (rows a to d). Rows e to h are faults of the plan that the
physical runs showed, and row i one that the bench showed. Each row is a fault shown with a concrete case,
with its fix and the run that covers it. The fixes are in the specification
(*Waxwing match-action engine array*) and in *Interface*, and the runs are
described in *Verification*.

Where the fixes stand on the RTL:

- Sign-off's bench passes all twelve testbench runs, coverage passes, and
  mutants pass, with one survivor at the top, the equivalent retry
  increment mutant (``signoff run --only lock,design,bench,mutants,coverage``
  at each level on commit f2132c4).
- In that sign-off run, workload measures 2,666 lookups per 1,000 cycles
  against the goal of 2,000, and virus 8.00 bank reads per cycle.
- The spine and reorder buffer models pass (``make model``, results in
  *Protocol models*).

A covering run that does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Tiles 2 and 5 send a lookup to bank 4 in one cycle. The bank grants
       tile 2, and its one result reaches both response muxes, so tile 5
       merges tile 2's action and never retries. About 10% of lookups lose
       arbitration at the required load.
     - serious
     - The bank result carries the winner's tile number. The other tiles
       that addressed the bank in that cycle turn it into a retry at their
       response band registers.
     - Bench runs contention (two and then eight tiles on bank 3) and
       workload pass, with every vector checked against the reference model.
       The spine model passes.
   * - 2
     - A spare round-trip register on the longest spine segment only gives
       bank 6 a 7-cycle and bank 0 a 6-cycle trip. Tile 0's requests to them
       in cycles t and t+1 are answered together at t+7, one response is
       lost, the thread waits forever and the reorder head stops the array.
     - serious
     - Nominal round trip of 5 cycles, with the SRAM capturing straight from
       the arbitration mux. Two spares, each on all paths of its direction or
       on none. One latency is specified.
     - The tile's latency assertions hold in every bench run, and the spine
       model passes. At the top's placement the worst spine path, the bank read
       and compare, meets timing at SS by 1.7 ps, and no band-to-column path
       is near critical, so no spare register is used (*Top placement*).
   * - 3
     - Profile 1's first lookup merges with offset 28 and mask 0xF0 and
       writes action byte 4 (0x05) into vector byte 0. The second lookup then
       reads profile 5 and uses its keys and masks.
     - serious
     - The thread latches the profile number and count at dispatch. A
       profile rewritten during a packet gives each later lookup the old or
       the new entry, a free order.
     - Bench runs apb (profile 3 merges a byte that names profile 6 into
       byte 0 before its second lookup) and update (profile fields and counts
       rewritten during traffic) pass.
   * - 4
     - An APB reset arrives while a bucket commit is outstanding. It clears
       the request and the staged fields after the core's synchronizer has
       taken the request, and the core writes a zero or mixed bucket.
     - serious
     - The APB reset never clears the request, and the command fields and
       staged words have no reset.
     - Bench run reset_apb (APB resets at six points of a bucket commit,
       bucket read back and looked up during traffic) passes.
   * - 5
     - The core reset releases the ingress before the far tiles. The first
       vector after the reset goes to tile 0 while its dispatch register is
       still in reset, reorder slot 0 is not written, and the array stops
       127 packets later.
     - serious
     - The release pipeline frees the tiles and the spine first and the
       ingress and dispatcher last. Each tile returns a registered ready bit
       that the dispatcher waits for.
     - Bench run reset_core (core resets in mid-traffic, the parser waiting
       while ``CTRL.enable`` is written as early as the core takes it)
       passes.
   * - 6
     - Seventeen scan chains had sixteen port pairs, so the ``apb_clk``
       chain had no pins or joined a ``clk`` chain across clocks.
     - serious
     - ``scan_in[16:0]`` and ``scan_out[16:0]``. Chain 16 holds the
       ``apb_clk`` flops alone.
     - Scan shift simulation through every chain passes at both levels
       (17 chains at the top in *Top first pass*, 4 in the tile in *Tile
       third pass*).
   * - 7
     - No ASAP7 scan flop has an asynchronous clear. A reset synchronizer
       stitched into a chain passes shift data to the asynchronous clears,
       and each 0 that reaches its second stage resets the top in shift.
     - serious
     - Synchronous resets from each domain's synchronizer. Synchronizer
       flops are not scanned, and ``test_mode`` holds the synchronized
       resets inactive.
     - Scan shift and four-state simulation after reset pass at both
       levels (*Top first pass*, *Tile third pass*). Sign-off's crossing
       check passes in the tile's third pass, and at the top on the
       first-pass netlist once the APB handshake entries were listed (*Top
       first pass*, Sign-off run).
   * - 8
     - A bank draws 9 mW over 2,793 um2, about 3.2 W/mm2. Estimated
       from that density, the top's drop over the bank pairs is about 2.4% at
       virus power against the 1.8% first given to the top, while the tile
       needs about 0.2% of its 0.6%.
     - serious
     - Split changed to 0.4% in the tile and 2.0% at the top, at virus
       power. The SRAM row gets M6 and M7 straps, a tight M8 and M9 pitch and
       bumps modelled as pad areas.
     - The early IR run with SRAM power alone on the first floorplan
       (``make mae_array-sram_ir``) gives a worst drop of 0.49% (VSS) against
       the top's 2.0%. The tile's sign-off IR passes at 0.206% (*Tile fourth
       pass*). The top's sign-off on the current layout reads 2.93% on VDD
       at the clock register chain beside bank 4, a miss, with each tile
       drawing the total power of its own run (*Top ECO and sign-off*). The
       top's IR run with the tile's per-pin currents, and the per-placement
       IR map on it, are not run yet (*Verification*, section Parts not
       built yet).
   * - 9
     - All eight banks reading in each cycle needs each tile to issue in
       each cycle to distinct banks. A thread loop longer than the thread
       count, or random keys, leaves bank cycles idle and understates the
       virus power.
     - serious
     - An 8-cycle loop, so 8 threads a tile issue in each cycle. The virus
       run steers keys to eight distinct banks and reports bank reads per
       cycle. With both spares the loop is 10 cycles and the shortfall is
       listed.
     - Bench run virus, 8.00 bank reads per cycle in the sign-off run
       above.
   * - 10
     - A core reset asserts during an APB write after the core has performed
       it. The access ends with PSLVERR although the bucket was written.
     - minor
     - Defined outcome: an access to ``CMD``, ``CTRL`` or a counter during
       which ``rst_n`` falls ends with PSLVERR and may have taken effect,
       whole. PSLVERR = 0 means that the access took effect.
     - Bench run reset_both (eighteen CTRL, bucket and profile writes cut by
       a core reset at 2.3 to 52.3 ns, PSLVERR and the target checked)
       passes.
   * - 11
     - An asynchronous reset just before a clock edge clears the SRAM
       address flops while the write enable is still high, and a
       half-cleared address is written.
     - minor
     - SRAM enables and addresses come only from synchronously reset flops.
     - No run. The bank and reorder buffer RTL show it.
   * - 12
     - The top's logic comes to about 25,000 cells once SRAM hold
       buffers and band repeaters are placed, and a cell averages about
       0.165 um2 with scan flops, not 0.15.
     - minor
     - Estimates corrected to a tile of about 89 um and a top of about
       424 um. The measured areas set the outline.
     - The estimate was still low. The top synthesizes to 40,688 cells,
       10,773 of them flops, and about 63,000 once placed with its hold and
       tree buffers, since flops and the inverters behind their QN outputs
       alone are about 16,500 cells (*Waxwing match-action engine array*,
       section Top size). The outline was fixed at RTL freeze: a 95.85 um
       tile and a 460.08 um top die.
   * - a
     - One parser port takes one vector a cycle with at most four lookups,
       so at most 4 bank reads a cycle. The virus run cannot make all eight
       banks read each cycle.
     - serious
     - Repeat mode (``CTRL.repeat``). Threads restart their lookups without
       new packets, and 64 threads keep the eight tiles issuing in each cycle.
     - Bench run virus, 8.00 bank reads per cycle in the sign-off run
       above.
   * - b
     - A core reset clears the profiles. Traffic restarts at once, each
       packet has count 0 and leaves unmodified without any error.
     - serious
     - ``CTRL.enable``, cleared by the core reset, holds ``prs_ready`` low
       until software sets it. The specification states that a core reset
       clears the profiles and keeps the buckets.
     - Bench run reset_core (no transfer while ``CTRL.enable`` is 0,
       profiles read 0 and a bucket reads unchanged after the reset) passes.
   * - c
     - A pending request survives a reset of both domains, or powers up as
       1 with undefined staged words, and the core commits a mixed bucket.
     - serious
     - The core reset, seen in the APB domain, clears the request even while
       a transfer looks outstanding.
     - Bench run reset_both (both resets during a bucket commit, new staged
       words written before the core leaves reset) passes. Four-state
       simulation after reset passes at both levels (*Top first pass*). The
       gate-level runs from random and all-ones starts pass in the tile's
       third pass, and stopped at the top's first pass on an assertion that
       armed too early, since fixed (*Top first pass*, Sign-off run).
   * - d
     - The top's IR run has no defined current for the tiles, so the summed
       drop at a tile can come out too low.
     - serious
     - The tile's virus run saves the current of each M7 supply pin, and the
       top's IR run applies those currents at the matching pins of all eight
       tiles.
     - Not run yet: the top's IR run with the tile's per-pin currents, and
       the per-placement IR map on it (*Verification*, section Parts not
       built yet). The map has run only on the top's sign-off run, where
       each tile draws the total power of its own run, so its figure is an
       estimate (*Top ECO and sign-off*).
   * - e
     - The clock plan balances the top's registers to the tile flops, but
       the tree builder hangs the 61 clock gates on a tree of their own and
       puts 285 ps of delay in front of the free registers: in the grid
       trial the top's flops spread over 506 to 707 ps against the tiles'
       605 ps, and the first pass read 732.6 ps of insertion flat.
     - serious
     - The top's registers, gates and SRAM pins hang on taps in a grid,
       with local trees below the taps and each gate at the top of its
       cell's tree. Each cell is fed from the trunk, and delay buffers
       time each tap to the tile pins' arrival plus the tile's own
       insertion (specification, Clocks).
     - *Top clock taps*: every tap within 14 ps of the target, hold
       buffers 3,923 instead of 12,666, setup +11.0 ps and hold +3.3 ps at
       the tree stage; with the delay buffers legalized in each round the
       registers, SRAM pins and tile flops lie at 520.5 to 589.8 ps on the
       estimate (trial). Not judged on routed parasitics yet.
   * - f
     - The reorder column, one equal share of the SRAM row, holds both
       SRAMs' pins, the write data of both chains and the read data on its
       way to the egress: the grid trial's global route left 109
       overflowing gcells there.
     - serious
     - The ingress column is 14 um and the reorder column takes one and a
       half bank columns (38.87 um).
     - *Top second pass*: global route leaves 6 overflowing gcells, none at
       the reorder SRAMs.
   * - g
     - A bucket read passes from the far bank's SRAM through the gating
       of up to four banks to the executor's result register, about
       260 um, in one cycle, and the read select's path to the result was
       timed as one cycle too: global route read -134.8 ps on it.
     - serious
     - The select is loaded only at a command's start and the result takes
       the read data two edges later, so that path has two cycles in the
       functional SDC, proved by the assertion ``read_select_held``. The
       path from the SRAM itself stays a one-cycle path.
     - *Top clock taps*, Global route: the SRAM of bank 7 into the result
       register still reads -101.5 ps there, against its clock 114 ps
       late; open.

   * - h
     - The bank logic is not held in its column and half of it lies south of
       the SRAM row. It gathered under the south corners of the SRAMs' pin
       edges, where the read-data pins end, and those corners held the
       only overflowing gcells of the top's global route (five to ten).
     - moderate
     - A soft blockage below the south end of each SRAM's pin edge keeps
       global placement off the corner.
     - *Top final repair*: the cells in the corner boxes of banks 3 and 4
       went from 165 and 175 to 28 and 37, and the route's one overflowing
       gcell lies inside bank 5's footprint instead; open until the route
       has none.
   * - i
     - An ``rst_n`` pulse with no ``clk`` edge inside releases the parser
       and deparser port gates at the second edge after it rises, while the
       release pipeline resets the egress at the third and fourth edges and
       the ingress at the fourth and fifth. ``prs_ready`` opens with
       ``CTRL.enable`` cleared, transfers are lost, and a vector from before
       the reset leaves. The tile's look-back assertions fire after a reset
       of two edges in traffic.
     - serious
     - Each port gate releases at the last edge at which the pipeline
       resets the logic behind its port (five flops at the parser port, four
       at the deparser port, all cleared by ``rst_n``). The tile's look-back
       checks hold only where its reset has read high at the last
       ``ROUND_TRIP`` edges.
     - *Short core reset*: nine pulses of reset_core and six traffic resets
       of random fail before the fix and pass after it (RTL bench). Not run
       on the netlists yet.

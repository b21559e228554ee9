=================================
Waxwing match-action engine array
=================================

The array sits between the parser and the deparser of one direction of a
400G SmartNIC. It takes 256-bit parsed header vectors, runs each one to
completion on a hardware thread that performs up to four table lookups, merges
the returned action data into the vector, and hands the vectors to the
deparser in arrival order. Tables and profiles are loaded over APB.

We build it in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) in two levels:

- ``mae_tile`` is hardened once and placed eight times (``u_tile_0`` to
  ``u_tile_7``). A tile holds two engines of four threads, and each thread
  keeps its header vector in flops.
- ``mae_array`` is the top. It holds the ingress and dispatcher, the request
  and response spine, eight table banks (one ``fakeram7_256x256`` each), the
  completion chains, the reorder buffer (two ``fakeram7_64x256``), the egress
  and the APB block.

All sizes come from ``mae_pkg``, and the tile instances take no parameter
override. ``THREADS_PER_ENGINE`` is 4 (3 to 5 allowed), which gives 8 threads a
tile and 64 in the array. Ports, registers, encodings and the outcome where
requests collide are given in *Interface*.


Function
========

A packet goes through these steps:

- The ingress skid buffer holds up to two vectors and takes one whenever it
  has room and ``CTRL.enable`` is 1.
- A vector leaves the ingress (dispatch) only when some tile holds a credit
  and the reorder window has room, (next_seq - head_seq) mod 256 < 128. At
  dispatch it gets the next 8-bit sequence number. Numbering starts at 0 after
  a core reset and wraps at 256. Bits 6:0 index the reorder buffer and bit 7
  is the wrap bit. At most 128 packets are between dispatch and the drain, and
  two more can wait in the ingress.
- The dispatcher picks a tile round robin among the tiles that are ready and
  hold a credit, starting at tile 0 after a core reset. With all tiles free,
  packet n goes to tile n mod 8. Each row's dispatch bus is registered at
  every tile position, so a vector reaches tile t (t mod 4) cycles later than
  the first tile of its row. The tile writes the vector into its lowest free
  thread one cycle after it arrives at the tile pins.
- The thread latches the profile number (vector byte 0, bits 2:0) and that
  profile's lookup count at dispatch. Counts 5 to 7 act as 4. A packet with
  count 0 is finished at dispatch and leaves unchanged. A merge that later
  rewrites byte 0 does not change the profile or count of the running packet.
- Lookups run in order 0 to count-1. Lookup k reads entry k of the profile
  when its key is extracted, and takes its key offsets, table ID, merge offset
  and mask from that one read. Key byte j is vector byte offsets[j], and the
  tag is {table_id, key} (64 bits, table ID in bits 63:56).
- ``bucket_hash`` folds the tag to 11 bits. Bit i is the XOR of the tag bits
  j with j mod 11 = i. Hash bits 2:0 select the bank and bits 10:3 the bucket.
- The bank compares both ways of the bucket. A way matches when its tag equals
  the request tag and its table ID is not 0, so table ID 0 marks an empty way.
  Way 0 wins when both match.
- On a hit, action byte i is written to vector byte (merge_offset + i) mod 32
  for each set bit i of the mask. A miss leaves the vector unchanged.
- Lookup k+1 extracts its key after lookup k has merged, so it sees the
  merged bytes.
- The finished vector returns over its row's completion chain to the reorder
  buffer and leaves on the deparser port in sequence order.

The profile entry and bucket word layouts are in *Interface*, section
*Encodings*.

Repeat mode
-----------

When ``CTRL.repeat`` is 1, a thread that finishes its last lookup starts again
at lookup 0 with the profile and count latched at dispatch, instead of
completing. The thread samples the tile's registered copy of the bit when the
response to its last lookup arrives. While it stays 1, no packet with lookups
completes. When it is cleared, each thread completes at the end of its
current pass. A packet with count 0 has no lookup to repeat and completes in
either mode. The mode exists for the power-virus workload.


Lookup pipeline
===============

The round trip from a tile's request register to the response registered in
the tile takes 5 clock edges (``ROUND_TRIP``), within the required 7. The
SRAM captures its address straight from the arbitration mux, which saves the
register that a separate address stage would need.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20

   * - Edge
     - Register
     - Placed in
   * - E0
     - tile request register, drives ``req_*``
     - tile, at its spine edge
   * - E1
     - request band register
     - top band, beside the tile
   * - E2
     - SRAM address capture after per-bank arbitration and the 8:1 request
       mux, with the tag, winner tile and winner-valid bit beside it
     - bank logic column
   * - E3
     - bank result register after SRAM read and two-way compare (winner
       valid, winner tile, hit, action)
     - bank logic column
   * - E4
     - response band register after the 8:1 response mux, drives ``rsp_*``
     - top band, beside the tile
   * - E5
     - tile response register
     - tile

A response is at the tile pins 4 cycles after its request. Two spare
registers are held back for placed timing, one per direction
(``REQUEST_SPARE_STAGES`` between E1 and E2 and ``RESPONSE_SPARE_STAGES``
between E3 and E4, both 0 now). A spare is added to every tile-to-bank path of
its direction or to none, so all tiles and banks keep one latency, and with
both in use the round trip is 7.

Each bank grants one request a cycle:

- A bucket command for the bank takes the slot first, and every lookup that
  addresses the bank in that cycle is retried.
- Otherwise retried requests go before fresh ones. Each class has its own
  round-robin pointer, which starts at tile 0 after reset and moves to the
  tile after the winner, in the class that won only. A command cycle or a
  cycle without requests moves no pointer.
- The result carries the winner's tile number, and the other tiles that
  addressed the bank in that cycle turn the result into a retry at their
  response band registers.

Each request gets exactly one response (hit, miss or retry) at the stated
latency. Because all banks have the same latency, a tile cannot get two
responses in one cycle, and the response path has no arbitration.

After E5 the thread loop continues in the tile:

- edge 6 merges the action into the thread's vector flops. At the same edge
  the engine picks its next thread (the lowest-numbered ready one) and
  registers the select of that thread's profile entry.
- edge 7 registers the key extraction (profile entry read and seven byte
  selects) in the engine's key register.
- edge 8 captures the next request in E0. Between edge 7 and edge 8 the tile
  request arbiter chooses between the two key registers round robin and
  hashes the winner's tag. The losing engine keeps its key, and its pick
  waits.

When neither the pick nor the request port holds it up, one lookup therefore
takes 8 cycles, ``ROUND_TRIP`` + 3, and 10 with both spares. A retried thread
keeps the same loop. Nothing is merged at edge 6, the key is extracted again
at edge 7 and the request leaves with ``req_retry`` set. The vector is
unchanged, so the reissue goes to the same bank and bucket unless the profile
entry was rewritten in between. A thread has at most one lookup outstanding.
Each thread's 256-bit vector register is clocked through ``mae_clock_gate``,
enabled on dispatch and on a hit.

Completion and reorder
----------------------

- Finished threads are offered round robin to the tile's completion register,
  threads numbered above the last one offered first. The thread is free once
  the completion transfer happens, and ``dsp_credit`` pulses in the next
  cycle. The dispatcher registers the pulse and counts the credit a cycle
  later.
- Each row has one completion chain, with a valid/ready band register at each
  tile position. The register takes the upstream chain or the local tile, in
  turns when both offer. The tile's ``cpl_ready`` comes from a flop and is
  raised for one cycle only when the register is sure to be free, so a tile
  completes at most one vector every two cycles. The north chain runs from
  tile 0 to tile 3 and the south chain from tile 4 to tile 7, both west to
  east into the reorder buffer.
- The reorder buffer indexes with bits 6:0 of ``cpl_seq`` and ignores bit 7.
  It has 128 slots with their valid bits in flops. Even sequence numbers go to
  SRAM 0 and odd ones to SRAM 1, at address seq[6:1]. Each SRAM does one read
  or one write a cycle.
- Each chain head offers one write a cycle and can take a new completion at
  the edge on which its write is performed. When both heads need one SRAM, one
  waits a cycle and the turn passes to the chain that waited. A head held back
  by the drain read moves no turn.
- The drain read is decided one cycle ahead and registered. Each cycle the
  buffer decides to read the next slot in the following cycle when its valid
  bit is set and the egress has room. The read clears the valid bit and
  advances head_seq at the end of its cycle, and its data reaches the egress
  one cycle later. A slot written in one cycle can be read two cycles later at
  the earliest.
- The egress has room when its output register, its skid register, the read
  data arriving in this cycle and the read of this cycle hold fewer than two
  packets, or fewer than three when the output register transfers in this
  cycle. The decision reads ``dps_ready`` only into a flop, so ``dps_ready``
  has no path to the SRAM enables. A rule that looks only at the skid register
  loses a packet (*Protocol models*).
- A drain read and a write on one SRAM in one cycle give the read the SRAM,
  and the write waits a cycle behind the chain's backpressure.
- The dispatcher keeps the window count as dispatches minus drains, with each
  drain counted one cycle late. The window can only shrink by this.
- Egress is a skid-buffered register pair that drives ``dps_*``.


Throughput
==========

The required rate is 400 Gb/s of 80-byte frames. With 8 bytes of preamble and
12 bytes of inter-frame gap a frame takes 100 bytes (800 bits) of line time,
which is 2 ns at 400 Gb/s. That is one packet every two cycles at 1 GHz, and at
four lookups a packet it is 2 lookups per cycle. The sustained workload must
measure at least 2,000 lookups per 1,000 cycles with uniformly hashed keys.

We check each resource at that load:

- Banks. Eight banks give 8 reads a cycle, so the load is a quarter. A
  request meets a request from another tile on its bank in about 20% of cycles
  (seven tiles at about 0.28 requests a cycle, 1 in 8 on the same bank) and
  loses about half of those, so about 10% of lookups are retried once.
  Retried requests win over fresh ones, so a second retry is rare.
- Tile request port. One request a cycle per tile against an average of
  0.25.
- Threads. A packet holds its thread for about 40 cycles (a few cycles to its
  first request, four 8-cycle loops plus 10% retries, and the completion
  transfer). At one packet every two cycles about 20 of the 64 threads are
  busy (Little's law), so the dispatcher rarely waits for a credit.
- Reorder window. At about 50 cycles from acceptance to the reorder buffer,
  about 25 packets are in flight against the window of 128.
- Ingress. It moves one vector a cycle, twice the need.
- Drain and egress. Because the drain decision counts the reads in flight, it
  reads two packets in three cycles with ``dps_ready`` held high, a third
  above the need. At four lookups a packet this caps the array at 2,666
  lookups per 1,000 cycles, which is the rate the workload run measures.

Eight threads fill a tile's request port. A thread reissues 8 cycles after its
previous request at the earliest, so the 8 threads of a tile can take one each
of the 8 cycles of a loop. If the port were idle in some cycle, the 7 requests
of the previous 7 cycles would account for at most 7 threads, and the eighth
would be ready to issue. So once all threads are busy and no lookup is
retried, the tile issues in each cycle. The power-virus workload relies on this.
With both spares in use the loop is 10 cycles and 8 threads fill 80% of the
port. ``THREADS_PER_ENGINE`` = 5 would then fill it again, and until that is
decided the shortfall is listed with its figure.


Floorplan
=========

The top is laid out in three rows around a horizontal spine:

- North row with tiles 0 to 3, orientation N, interface edge south.
- SRAM row with four bank pairs. Pair k holds two ``fakeram7_256x256``
  mirrored (FN and N) so that their pin edges face a shared bank logic column,
  and lies between tile k and tile k+4.
- South row with tiles 4 to 7, orientation FS, so the interface edge faces
  north and the pin order still runs west to east.
- Two bands between the rows. Each holds its row's dispatch bus, completion
  chain, request and response band registers, and repeaters.
- Ingress and dispatcher at the west end, next to the parser pins. The
  reorder SRAMs are stacked at the east end with their pins facing west, and
  the egress sits next to the deparser pins.
- APB, test, clock and reset pins on the south edge. The APB domain sits in a
  strip along that edge, and ``clk`` enters at its centre.

Gaps that carry no logic are plain channels at most 12 um wide. The top routes
signals on M1 to M7, and only on M5 to M7 over the SRAMs, which block M1 to M4.
The tile routes signals on M1 to M6. M8 and M9 carry power only. Each tile
port is registered inside the tile within a few microns of its pin. The tile
pins sit in bus order on the spine edge on M3 and M5, with the clock pin at the
middle of that edge.

Sizes
-----

These are first estimates from the cell counts. The measured areas of the
first synthesis and placement replace them, and *Floorplan* holds the placed
figures. Utilization at both levels is the placed standard-cell area (taps
included, fill excluded) plus macro and tile area, over the core area. A cell
averages about 0.165 um2 with scan flops (a scan flop is 0.36 um2).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Estimate
   * - tile cells
     - 26,000 cells x 0.165 um2
     - 4,290 um2
   * - tile side
     - 4,290 um2 / 0.54 = 7,944 um2, 89.1 um square
     - 89 um
   * - top's own cells
     - 25,000 cells (19,000 in synthesis plus SRAM hold buffers and band
       repeaters) x 0.165 um2
     - 4,125 um2
   * - SRAMs
     - 8 x 33.25 x 84.0 um + 2 x 33.25 x 46.8 um
     - 25,456 um2
   * - tiles at the top
     - 8 x 7,944 um2
     - 63,556 um2
   * - top side
     - (4,125 + 25,456 + 63,556) um2 / 0.52 = 179,110 um2, 423.2 um square
     - 424 um

The outline leaves these margins:

- Across the die, four tiles and the reorder SRAM column take 4 x 89 + 33.25
  = 389 um of the 424 um. The remaining 35 um must hold the channels between
  tiles, so those stay narrow, and the ingress and dispatcher use the west ends
  of the bands.
- Vertically, two tile rows and the SRAM row take 2 x 89 + 84 = 262 um, which
  leaves about 160 um for the two bands and the edges.
- A bank pair is 2 x 33.25 um plus its logic column and fits under a tile
  pitch of about 89 to 101 um.
- A tile has 759 signal, clock and test pins (408 in, 351 out) on an 89 um
  edge. Split over M3 (36 nm pitch) and M5 (48 nm pitch), that is one pin in
  about 6.5 M3 tracks or 5 M5 tracks.
- The longest spine path, from tile 0's band register to bank pair 3, runs
  about 350 um (three tile pitches and the band). It must close in one cycle
  with the arbitration and the 8:1 mux, or a spare register is added.


Top size
--------

The estimate of 19,000 cells in synthesis was low. The top synthesizes to
40,688 cells, of which 10,773 are flops and 70 clock gates (the top's
synthesis of its second pass). We broke the netlist down by unit, charging
each logic cell to the registers it drives, and found no duplicated, constant
or unread register. The RTL declares 10,792 flops, and synthesis removes 30:
bit 0 of every round-robin mask and the turn flop of each chain's west stage,
which are constant, and merged copies.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Cells
     - Flops
     - Main structure
   * - banks (8)
     - 8,327
     - 1,096
     - tag mux and two 64-bit compares each
   * - completion chains (2)
     - 5,890
     - 2,126
     - 256-bit stage registers and merge muxes
   * - command executor
     - 5,222
     - 294
     - bank read-back chain and profile read mux
   * - response bands (8)
     - 4,345
     - 736
     - 8:1 action select per tile
   * - dispatch rows (2)
     - 4,292
     - 2,132
     - 256-bit position registers
   * - reorder buffer
     - 2,214
     - 139
     - write data select and slot state
   * - profile store
     - 1,970
     - 1,816
     - 32 entries of 56 bits behind clock gates
   * - egress, ingress
     - 3,282
     - 1,031
     - 256-bit registers and skid buffers
   * - request bands (8), bank arbiters (8)
     - 2,812
     - 840
     - request registers and round robins
   * - APB slave, counters, dispatcher, reset control
     - 2,322
     - 552
     - configuration and status

The 256-bit registers, the profile store and the 64-bit tag and action
registers hold 88% of the flops. The kit's flops have only a QN output, so a
flop whose value goes straight to another flop, a tile pin or a port needs an
inverter, and flops with their inverters alone are about 16,500 cells. The
planned size of the top is therefore 41,000 cells in synthesis and about
63,000 placed, with 1.22 for placement repair and about 12,000 hold and tree
buffers. The counts per unit come from the flat netlist before the reset flop of each
tile and the reset synchronizer of each port were kept apart, which added
eleven flops.

Clocks
======

``clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, asynchronous to it. In
scan shift both run at 100 MHz. The two domains meet only at
``mae_reset_sync``, ``mae_sync`` and the four-phase APB handshake, whose data
is held stable while the request is high. The crossings are bounded to one
core period.

The ``clk`` tree is built from the tiles outwards. A trunk of placed inverters runs from the south-centre
pin north through the channel between the middle tiles and around the SRAM row, with an H along each tile
row to the eight tile clock pins, and delay buffers in front of the south row so that both rows see one
arrival. The top's registers, clock gates and SRAM clock pins hang on taps in a 6 by 6 grid of the core.
A cell's free registers share one tap with a local tree below it, and its clock gates hang on taps of
their own, so that a gate sits at the top of its cell's tree and its registers arrive with the free
ones. Every tap is fed from one register chain at the middle of the taps, which starts at the trunk's branch
point, and delay buffers in front of each tap time its registers to the tile flops: the mean arrival at
the tile pins plus the tile's own mean insertion. A tap's feed leaves the chain as late as its own
latency allows, so the delay is shared in the chain, and two of the top's registers share their clock
up to the earlier of their two feeds. With 5% derates each picosecond of clock path that a launch and
a capture do not share costs about 0.1 ps of setup and hold.

The insertion limit of 600 ps and the skew limit of 100 ps hold across all flops and macro clock pins
taken flat. The tile's own tree spreads its flops by 57 ps, so the top's registers and SRAM pins must
lie within about 45 ps of the target on the late side and 50 ps on the early side. Budget at SS:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - tree stage (runs, Top clock taps)
   * - pin to tile clock pins
     - 330 ps
     - 327.1 to 334.2 ps
   * - tile clock pin to tile flops
     - 255 ps
     - 197.8 to 254.6 ps (tile's slow model)
   * - pin to tile flops
     - 528 to 585 ps
     - 525 to 589 ps
   * - target for the top's registers and SRAM pins
     - 556 ps
     - 556.6 ps
   * - top registers and SRAM pins
     - 506 to 600 ps
     - 520.5 to 589.8 ps, p10 to p90 529 to 570 ps

The tree stage reads clock wires at M5's resistance. The router places clock nets on M4 to M7, and the
trunk and feeds have no wider rule yet. Clock buffers and flops
use LVT first so that the insertion budget holds, and SLVT stays under 25% of the cells at each level.

Timing budgets
--------------

- Register-to-register paths have under about 650 ps of logic at SS
  before placement, which leaves room for wires, 30 ps setup uncertainty and
  5% OCV.
- The SRAM clock-to-output time is 218 ps in its typical-only view and 240 ps
  with the 10% sign-off derate. The E2 to E3 path then has about 700 ps for
  the two 64-bit tag compares, the way select and the wire to the bank result
  register, so the compare is placed in the bank logic column beside the pins.
- The port budgets count from the mean clock arrival at the port registers.
  The parser inputs have 1000 - 400 - 30 = 570 ps from pin to the ingress
  register, and the deparser outputs 1000 - 450 - 30 = 520 ps from the egress
  register to the pin. The ingress and egress registers are therefore placed
  at the west and east edges.
- APB ports have 5 ns of input and output delay against a 10 ns period.


Resets
======

Each domain has a reset, synchronized by ``mae_reset_sync`` (two flops,
asynchronous assertion, synchronous release). All other flops have a
synchronous reset from their domain's synchronizer, or no reset, because no
ASAP7 scan flop has an asynchronous clear. SRAM enables, write enables and
addresses come only from synchronously reset flops, so an asynchronous
assertion cannot write a half-cleared address. ``test_mode`` holds the
synchronized resets inactive.

Core reset alone
----------------

``rst_n`` goes to the core synchronizer, then to a release pipeline:

- stage 1 drives each tile's ``rst_n``, one flop per tile placed beside it,
- stage 2 resets the spine, banks, completion chains, reorder buffer,
  configuration and counters,
- stage 3 resets the ingress and dispatcher.

Each tile registers its reset once more, so the tiles and stage 2 leave
reset at the same edge, and the ingress and dispatcher one edge later. A tile
returns a registered ``dsp_ready``, and the dispatcher registers that bit
again and sends nothing to a tile before it has seen it.

``prs_ready`` and ``dps_valid`` are each ANDed with a reset gate of their
own beside the port, a chain of flops that ``rst_n`` clears at once. They
therefore fall as soon as ``rst_n`` asserts, without a path from the release
pipeline across the die. The gate releases at the last ``clk`` edge at which
the pipeline resets the logic behind the port, which is the fifth edge after
``rst_n`` rises at the parser port (stage 3) and the fourth at the deparser
port (stage 2). Each port stays closed until the logic behind it has been
reset, for a reset of any width, including a pulse with no clock edge inside.

A core reset drops all packets in flight. It clears the threads, the chains,
the reorder valid bits, the sequence counters and the credits, and the credit
counters restart at ``THREADS_PER_TILE`` when the dispatcher leaves reset. It
also clears the profiles, ``CTRL`` and the counters. The bucket SRAMs keep
their contents.

The profile copies are cleared without a reset on their data flops. The top's
master copy opens the clock gate of every field during the reset and loads
zeros. In the tile each entry has a written bit, cleared by the reset, and an
entry reads as 0 until its first write. The tile's counts have a plain
reset.

After a core reset ``prs_ready`` stays low until software sets
``CTRL.enable``. Cleared profiles have count 0, and without this bit traffic
would restart at once and pass unmodified. Software reloads the profiles and
then sets the bit. The buckets need no reload.

The APB domain sees the core reset through a second synchronizer of ``rst_n``,
clocked by ``apb_clk`` and asserted at once. While that view is asserted,
``STATUS`` bit 0 is 1 and accesses to ``CTRL``, the counters and ``CMD`` end at
once with PSLVERR. The same view clears the handshake request at the next
``apb_clk`` edge, even when a transfer looks outstanding and even during an
APB reset.

``apb_pslverr`` includes the APB view of the core reset at the completing
edge. An access to ``CMD``, ``CTRL`` or a counter during which ``rst_n``
falls therefore ends with PSLVERR, also when its response was already
registered. Its command has been performed whole or not at all. PSLVERR = 0
means that the access took effect.

APB reset alone
---------------

``apb_rst_n`` resets the APB response registers synchronously, and an access
in progress is abandoned. Traffic, the profiles, ``CTRL`` and the counters are
not affected. The reset never clears the handshake request, which falls when
the acknowledge arrives, and the command fields, ``CMD`` and the staged words
have no reset at all. A command that is under way is therefore performed once
and whole, and a read command still copies its result into the staged words.

Power-up
--------

Both resets are asserted with both clocks running. The core reset, seen in the
APB domain, clears a request flop that powered up as 1 before the core leaves
reset, so an undefined command is not performed. ``rst_n`` must stay low for
at least two ``apb_clk`` periods for this. ``CMD``, the staged words and the
bucket SRAMs are undefined until written, so software writes all 2,048
buckets (staged words 0, so both ways are empty) before it sets
``CTRL.enable``.

The outcome at the ports of an access during and in the first cycle after each
reset is given in *Interface*, section *Resets at the ports*.


Scan
====

Scan is full. All flops except the synchronizer flops are scan flops, and
each clock gate is an ``ICGx1`` behind ``mae_clock_gate`` with its test
enable on ``scan_en``. The synchronizers stay out of the chains, since a
scanned synchronizer would pass shift data to its asynchronous clears.

- The tile has four chains of about 1,280 flops each (5,119 flops after
  synthesis).
- The top has seventeen chains. Chain 2t runs through chains 0 and 1 of tile
  t and chain 2t+1 through chains 2 and 3, each followed by a share of the
  top's ``clk`` flops.
- Chain 16 holds the ``apb_clk`` flops alone, so no chain crosses clocks.
- In shift, ``test_mode`` is 1 and holds the synchronized resets inactive.

The RTL ties the tile's ``scan_out`` to 0 and wires only the pass-through
between tile chains. The flow swaps in scan flops and stitches the top's
flops into the chains.


Power grid and IR drop
======================

The supply comes from full-area bumps on a 50 um pitch, VDD and VSS
alternating.

- The top has an M8 and M9 mesh over the whole die fed at the bumps, M7 straps
  in its logic regions, M5 straps over the SRAMs (their rails are on M4) and M1
  and M2 rails.
- The SRAM row gets a denser grid, with M6 and M7 straps over the SRAMs
  and M8 and M9 straps at a tight pitch.
- The tile has M1 and M2 rails and M5 and M6 straps, and M7 straps carry its
  supply pins. The top meets those pins from M8.

Static drop adds across the levels and must stay within 3% per rail at 1.25
times the power-virus power. Drop is linear in current, so at the virus power
itself the budget is 3% / 1.25 = 2.4%. We split it as 0.4% inside the tile and
2.0% from the bumps to the tile pins and to the top's cells and SRAMs.

The SRAMs count as 9 mW (256x256) and 4 mW (64x256). A bank draws 9 mW over
2,793 um2, about 3.2 W/mm2, which makes the SRAM row the top's hottest region.
An IR run with SRAM power alone is made on the first floorplan, with the bumps
modelled as pad areas. In the tile, the hottest logic is the byte-select
network around the context flops, and the tile grid leaves room for extra
straps there from the first floorplan.

The two levels are joined as follows:

- The tile's virus run saves the current of each M7 supply pin.
- The top's IR run draws those measured currents at the matching pins of all
  eight tiles, not an even spread over the tile area.
- A map for each of the eight placements adds the top's drop at that tile's
  pins to the tile's own drop, and each placement must hold 2.4% at virus
  power.

These steps are the plan for a later stage of the flow (*Implementation
flow*). What of them has run is given in *Verification*, section Parts not
built yet.


Power-virus workload
====================

The virus run must make all eight banks read in each cycle, on alternating bit
patterns, and give the activity for the power and IR sign-off. One parser port
alone cannot do this. It takes at most one vector a cycle, each vector makes
at most four lookups that reach a bank (a retried request reads nothing), so
bank reads average at most 4 a cycle, half the eight banks.

The run uses repeat mode instead:

- Software loads the profiles and buckets, then sets ``CTRL.enable`` and
  ``CTRL.repeat``.
- The run sends 64 packets, one for each thread. With all tiles free the
  dispatcher sends packet n to tile n mod 8.
- The keys of the packets sent to tile t hash to bank t, so the eight tiles
  address eight different banks in each cycle and do not contend.
- All lookups hit. Key bytes and merged bytes do not overlap, so each pass
  repeats the same banks. Tags, buckets and actions are chosen so that
  successive requests of a tile alternate bit patterns, and successive lookups
  of a profile merge complementary patterns into the same vector bytes.
- The threads restart their lookups without new packets. With 8 threads a
  tile and an 8-cycle loop, each tile issues in each cycle (see *Throughput*).
- The run reads ``LOOKUP_COUNT``, which counts the lookups read at a bank, at
  both ends of a 2,000-cycle steady window and prints the average per cycle.
  No cycle can have more than eight, so an average of 8.00 means that all
  eight banks read in every cycle of the window.
- Clearing ``CTRL.repeat`` lets each packet complete at the end of its pass.
  Each pass ends with the same merged bytes, so the final vectors do not
  depend on the number of passes, and the run checks them against the
  reference model.


Free orders and defined outcomes
================================

Where two requests meet on one resource, the result is either defined or the
order is free. The full table is in *Interface*, section *Where requests
meet*. The free orders are these:

- A profile rewritten while a packet uses it gives each later lookup either
  the old or the new entry, never a torn one. The profile number and count of
  a running packet do not change.
- A bucket commit against a lookup of the same bucket gives the lookup the
  old or the new word, not a mix. In the commit cycle the command wins the
  bank and the lookups of that bank are retried, so a lookup granted after
  the commit sees the new word.
- Two or more tiles on one bank in one cycle are granted in an order set by
  the arbiter's pointers. The losers are retried, and the vectors do not
  depend on the order.
- An access to ``CMD``, ``CTRL`` or a counter shortly after the end of a core
  reset either ends with PSLVERR and no effect or completes normally,
  depending on when the APB domain sees the release (*Interface*, section
  *Resets at the ports*).

These outcomes are defined:

- A reorder write against a drain read on one SRAM waits one cycle, and the
  two chains writing one SRAM take turns. Neither is visible at the ports
  except as latency.
- An access to ``CMD``, ``CTRL`` or a counter during which ``rst_n`` falls
  ends with PSLVERR, and its command has been performed whole or not at all.
- An APB access in the first cycle after the end of an APB reset waits until
  the domain leaves reset and then completes normally.

The ordering and retry rules of the spine and the reorder buffer are checked
in Murphi by the spine model and the reorder buffer model (``make model``).
What each model leaves out is given in *Protocol models*, and the bench cases
that follow from its counterexamples are listed in *Verification*.

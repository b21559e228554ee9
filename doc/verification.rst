============
Verification
============

We verify the array at its ports. One self-checking testbench drives the
parser, deparser and APB ports of ``mae_array`` with the real tiles and the
kit's SRAM models, and a reference model decides every vector that leaves.
The lookup protocol and the reorder buffer are also model-checked in Murphi.
Sign-off runs the bench, measures its coverage and injects mutants into the
RTL. The function and the ports under test are those of the specification
(*Waxwing match-action engine array*) and *Interface*.


Testbench
=========

The testbench (``tb/mae_array_tb.sv``) has twelve runs, chosen with
``+test=NAME``. ``clk`` runs at 1 ns and ``apb_clk`` at 10 ns, with a phase
that never meets a ``clk`` edge. Every run starts with both resets, writes
each bucket it will look up over APB, loads its profiles and sets
``CTRL.enable``. A watchdog ends a run that overstays its time limit.

The bench sees only the top ports. These checks are active in every run:

- Each vector on the deparser port must equal one of the outcomes that the
  reference model allows, and vectors must leave in acceptance order.
- ``prs_ready`` and ``dps_valid`` are 0 at once after ``rst_n`` falls and
  while it is low, and both are 0 when it rises. No transfer is accepted and
  ``prs_ready`` stays 0 while ``CTRL.enable`` is 0, checked at every change
  of ``prs_ready`` and not only at clock edges.
- No vector of a packet that a core reset dropped leaves after the reset.
- ``dps_valid`` and ``dps_data`` hold while the deparser stalls.
- No more than 134 packets are accepted and not delivered (the window of
  128, two ingress registers, two egress registers, a drain read in flight
  and one spare).
- Some packet leaves within 20,000 cycles while packets are in flight and the
  deparser is not held.
- ``apb_pslverr`` is 1 only with ``apb_pready``, and ``apb_prdata`` is 0
  outside the completing cycle of a read.
- The counters are read after each phase. PKT_COUNT must be exact, and
  LOOKUP_COUNT and MISS_COUNT must be exact when every allowed outcome has
  the same lookups and misses, and at least the certain count otherwise.

The tile's RTL adds assertions, which fail a run in the same way: one
response per request at exactly ``ROUND_TRIP`` - 1 cycles, at most one
lookup outstanding per thread, no response to a free or finished thread, and
a free thread for every dispatch. The checks that look back over
``ROUND_TRIP`` - 1 cycles hold only where the tile's reset has read high at
the last ``ROUND_TRIP`` edges, so nothing checks response timing in the first
cycles after a reset. With the response delay of ``response_latency`` off by
one they fail all twelve runs (``signoff run --only design,bench`` on a
damaged copy of the RTL, not committed). Verilator
evaluates the assertions without ``--assert``, and a failure stops the run
at ``$stop`` with no BENCH PASS line. The command executor adds one more,
``read_select_held``: the bank read select does not change in the cycle in
which the result takes the read data, which is the proof of the multicycle
path from the select to the result. The runs that read buckets back evaluate
it. With the select inverted at the step cycle it fails the apb, reset_core,
reset_apb and reset_both runs (``signoff run --only design,bench`` on a
damaged copy of the RTL, not committed). That run was made when the
property was written as an implication (``read_wait |-> $stable(read_bank)``),
which Icarus cannot parse. It is now the equal boolean form, and the damaged
run has not been repeated on it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - workload
     - Two four-lookup profiles at full parser rate, 90% hits, deparser
       always ready. After 300 packets the run counts the lookups of the
       delivered packets over 4,000 cycles and prints the rate, the sign-off
       goal figure.
   * - virus
     - Repeat mode with 64 packets, one per thread, whose keys send tile t to
       bank t only, all hits with complementary actions. It checks that no
       packet leaves while ``CTRL.repeat`` is 1, prints bank reads per cycle
       from ``LOOKUP_COUNT`` over 2,000 cycles, then clears the bit and checks
       all 64 vectors.
   * - contention
     - Three bank races on the idle array (see below), then bursts of one
       packet per thread, with the lookups of two and then all eight tiles
       aimed at bank 3. Lookup 3 keys on byte 0. RETRY_COUNT must be exact
       in each race, and in the bursts it must grow with two tiles and grow
       more with eight. A fourth race runs in repeat mode, after which the
       counter read checks LOOKUP_COUNT only as a lower bound. Two races on
       tiles 6 and 7 then check the turns of the south chain's last stage
       (see *Completion turns*).
   * - apb
     - The register map: ID, STATUS, CTRL and counters, writes to read-only
       registers, 21 undefined addresses, STAGE words, CMD read-back, bucket
       and profile read-back, counts 5 to 7 stored as written and profile
       commands with entry 5 to 7. Then table ID 0, both ways matching, a
       merge into byte 0 that names another profile, chained lookups whose
       merge writes the next key, and 300 packets over these profiles.
   * - update
     - Profile entries and counts rewritten during traffic, and six bucket
       commits on the bucket the traffic aims at. Each vector may show the
       old or the new table, never a mix.
   * - reset_core
     - Two core resets in mid-traffic. While the core is in reset, STATUS
       bit 0 is 1, CMD, CTRL and counter accesses get PSLVERR and a bucket
       command is refused, while ID and STAGE work. Afterwards CTRL, the
       counters and the profiles read 0 and the buckets are kept. The second
       round sets ``CTRL.enable`` as early as the core accepts it, with the
       parser waiting. Profile 5, loaded before both resets, is then written
       again except entry 2, and 24 packets check that the entry reads 0
       (table ID 0, every key byte from byte 0) while their keys would hit
       under the old entry. Nine short ``rst_n`` pulses follow in full
       traffic, with a vector waiting at the deparser: four with no rising
       ``clk`` edge inside (0.3 to 0.8 periods) and five with one (0.4 to
       1.6 periods), each change at least 0.1 period from every clock edge.
       After each pulse the ports must stay closed until ``CTRL.enable`` is
       written again, and CTRL, the counters and the profile 1 count must
       read 0.
   * - reset_apb
     - APB resets in mid-traffic with an access in the first cycle after
       each, then APB resets at six points of a bucket commit. The bucket must
       read old or new and the lookups aimed at it must agree.
   * - reset_both
     - Both resets at six points of a bucket commit, with new staged words
       written before the core leaves reset. Then eighteen CTRL, bucket and
       profile writes cut by a core reset 2.3 to 52.3 ns after they start.
       An access completing after ``rst_n`` falls must end with PSLVERR, one
       completing before it must not, and targets must read old or new.
   * - backpressure
     - The deparser is held until 128 packets are in flight, twice, then
       released at rates from 20% to 95%. Sequence numbers wrap at least three
       times. Counts 0 to 4 are mixed.
   * - counts
     - Counts 0 to 7 (5 to 7 act as 4). 700 zero-lookup packets at full rate,
       144 packets one at a time with RETRY_COUNT still 0, then 500 mixed
       packets. The single packets take the reorder index through a whole
       lap with the buffer otherwise empty.
   * - random
     - Random profile layouts, tables, counts, parser gaps and deparser
       stalls, with ``CTRL.enable`` cleared and set again mid-run. A merge
       sweep then runs single-lookup profiles over every merge offset and
       random masks, keyed on byte 0, light in some rounds and with every
       lookup on bank 5 in others. Six core resets with two, three or four
       rising ``clk`` edges inside (1.9 to 3.9 periods) then cut traffic of
       one to four lookups a packet in every tile, with the tile's assertions
       on, and each is followed by traffic that the scoreboard checks.
       Ten rounds then take merge offsets 0 to 31 with masks 0x55 and 0xAA,
       every packet a hit, so that each mask bit at each offset is clear in
       one hit and set in another. A cleared bit points at a byte that holds
       the complement of the action byte, and each block lands on one of
       threads 0 to 3 of every tile.
   * - fields
     - Profile 0 is loaded first with three lookups, and the other seven
       profiles follow with their counts written before their entries. Each
       of those entries keys first on a byte whose low three bits give
       another count than the profile's. 64 packets of profile 0 aim every
       lookup at a hit, then 140 packets of the other profiles follow.

Bank races
----------

The grant order at a bank is set by the specification (retried requests
first, a round-robin pointer for each class that moves to the tile after the
winner), and RETRY_COUNT counts its losers. The contention run checks the
order through exact retry counts in four races on the idle array. A race
sends one packet to each chosen tile at set cycles, and the tiles that the
dispatch passes over get count-0 packets of profile 7. Profiles 2, 3 and 4
make one, two and four lookups, each keyed on a byte range of its own, so
each lookup can be sent to any bank.

The cycle in which a tile's first request leaves is not specified, so the
bench measures when two tiles meet before each race. It sends a four-lookup
packet to one tile and a one-lookup packet to the other at eight consecutive
send gaps, all on the race bank, and exactly one gap must give a retry. Two
more sends with the first packet's lookups split between two banks tell
which of its lookups the other tile met. The races then rely on the
8-cycle loop and on a retried lookup keeping it, which the specification
gives for a thread that neither the pick nor the request port holds up.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Race
     - Sequence
     - RETRY_COUNT
   * - bank 0 round robin
     - Tile 5 takes bank 0 alone, then meets tile 6 there with both
       requests fresh. The fresh pointer stands after tile 5, so tile 6
       wins. The retried lookup of tile 5 then beats the second, fresh
       lookup of tile 6, which is retried once.
     - 2
   * - bank 2 retry priority
     - Tile 3 takes bank 2 alone. Its next lookup loses to a fresh one of
       tile 1, since the pointer after tile 3 wraps round to tile 1 first.
       The retry of tile 3 then meets a fresh lookup of tile 2, which the
       fresh pointer after tile 1 would pick, and must win. Tile 2 is
       retried once.
     - 2
   * - the same, second engine
     - As above, with four packets on bank 5 sent to tile 3 first, one
       dispatch lap apart, so that the racer of tile 3 takes thread 4.
     - 2
   * - bank 2 held retry on thread 6
     - Six leads hold threads 0 to 5 of tile 3, and the racer takes
       thread 6. Its lookup k-1 takes bank 2 alone, and lookup k loses to
       a fresh lookup of tile 4. A seventh packet for tile 3 holds up the
       extraction of the retry, which leaves late. There it meets a fresh
       lookup of tile 5, which the fresh pointer after tile 4 would pick,
       and must win. Tile 5 is retried once.
     - 2

The racer of the last race must run on thread 6. A packet takes the lowest
free thread, and a tile receives at most one packet per dispatch lap of 8
cycles. A four-lookup lead would end before the sixth one arrives, and the
race therefore runs in repeat mode, in which the six leads (four lookups on
bank 5) keep their threads until ``CTRL.repeat`` is cleared. Every other
packet of the race keys its bank 2 lookups on a hit whose action rewrites
the key to a miss on a bank of its own tile (bank 6 for tile 3, 0 for
tile 4 and 7 for tile 5). Only the first pass can meet another tile. The
retry count then does not depend on when the bit is cleared, and the
vectors equal those of one pass, which the reference model checks.

The seventh packet reaches tile 3 k+1 dispatch laps after the racer, at the
racer's phase. Its key loses the request port in the cycle after the retry
returns, and the engine's pick waits behind it (specification, *Lookup
pipeline*). The retried key is therefore extracted late. The bench finds
the late request with a one-lookup packet of tile 5 at eight delays, and
exactly one delay, above 0, must meet it. A retried lookup keeps the loop
of an answered one and leaves in the same cycle. The tile 4 packet makes
its first lookup on bank 0 and is sent a lap earlier, ahead of the seventh
packet, to leave the dispatch order room for the fillers between them.

Completion turns
----------------

The band register of each completion chain stage takes the upstream chain or
its tile in turns when both offer. The reorder buffer restores the order, so
the turns show only in the time at which a vector reaches the buffer, and the
bench checks them by time at the last stage of the south chain. Two races
run in repeat mode. Tile 6 takes the oldest packet of each, with one lookup
on bank 6. In the first race tile 7 gets count-0 packets, which complete at
once. In the second it gets a one-lookup packet on bank 7 for each of its
eight threads.
Clearing ``CTRL.repeat`` ends every thread within one 8-cycle loop, so the
tile 6 vector reaches the last stage while tile 7 still offers its vectors,
one every other cycle. The tile 6 packet is the oldest in the buffer, and
the bench measures the cycles from the setup edge of the clearing write to
its departure. Both races have the same schedule, and neither gives a retry.

With turns at most one vector of tile 7 goes ahead of the tile 6 vector. It
holds the chain in its grant cycle and its transfer cycle, so the tile 6
packet may leave at most 2 cycles later than with tile 7 idle. Every further
vector of tile 7 ahead of it adds two cycles, because a tile completes at most
one vector every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Race
     - Tile 6 packet leaves after the write
   * - tile 7 idle
     - 23 cycles
   * - tile 7 with eight vectors
     - 23 cycles
   * - tile 7 with eight vectors, with the upstream valid stuck at 0 in
       the last stage's merge decision
     - 33 cycles, fails

The figures are from the contention run of ``signoff run
signoff/mae_array.toml --only design,bench,coverage,mutants -j 3`` on commit
5379781 with this case added, the last row from the same run with that
mutant in (*Coverage and mutants*).


Reference model
---------------

The reference model (``model/mae_model_pkg.sv``) computes a packet's result
from the profiles and buckets alone, with no timing. Each bucket or profile
command opens an epoch, and the model keeps the values from before each open
change. A packet in flight during a change may see either side of it at each
lookup, so the model returns every vector the packet may leave with, and the
bench accepts any of them. The model follows a core reset (profiles to 0,
buckets kept) and computes the result of repeat mode for a given number of
passes. It has no view of retries, latency or RETRY_COUNT.


Protocol models
===============

The spine and reorder buffer models, what they leave out and their broken
variants are described in *Protocol models*. They run with ``make model``,
outside CI. Each counterexample there is a case the bench must contain:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Bench run
   * - Two tiles on one bank in one cycle, the loser retried and completed
     - contention
   * - A lookup on a bank without a match while another bank holds one must
       miss
     - every run with misses, exact MISS_COUNT in counts
   * - A bucket write takes a bank in the cycle a retried and a fresh lookup
       reach it
     - None yet. The update and reset_apb runs commit on buckets under
       traffic but do not force this cycle.
   * - A retried lookup against fresh lookups of another tile in step every
       8 cycles
     - contention, in part. Its retry-priority races force one retried
       lookup against a fresh one in the same cycle and count the retries.
       The repeating pattern is not forced.
   * - A drain read of an even slot against a write to another even slot
     - workload, backpressure and random, where it is frequent but not
       counted
   * - Both chains writing one SRAM in one cycle
     - as above
   * - ``dps_ready`` held low with several packets stored
     - backpressure
   * - The window full with 128 packets and the newest completing first
     - backpressure fills the window. Which packet completes first is not
       controlled.
   * - A single packet in flight, alone in the buffer
     - counts


Coverage and mutants
====================

Sign-off's coverage check asks that all runs together reach 90% of the RTL's
lines and branches. Its mutants check draws single-bit faults (an operator,
condition, constant or register inverted or stuck, or a lost reset) and
asks the runs to catch 26 of 30 drawn over all modules and 14 of 20 drawn in
control logic. Both pass. The draw follows from the RTL alone, which is
unchanged since the CI run on commit 561645f, so the same mutants are drawn.
That run caught 28 of 30 and 18 of 20, and the counts run then added the
held-valid mutant of the south chain's second stage. With the bank races the
mutants catch 29 of 30 over all modules and 19 of 20 in control logic
(``signoff run --only design,bench,coverage,mutants`` on the working tree).
The held-retry race leaves these figures and the two survivors below as
they were (``signoff run signoff/mae_array.toml --only
design,bench,coverage,mutants -j 4`` on the working tree at commit e534d8d
with that race added). The completion turns case of contention then catches
the control survivor, and the mutants catch 29 of 30 over all modules and 20
of 20 in control logic (``signoff run signoff/mae_array.toml --only
design,bench,coverage,mutants -j 3`` on commit 5379781 with that case added).
The retry increment mutant, which is equivalent, is the one survivor left.
Every survivor of the earlier runs is listed here.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Mutant
     - Effect
     - Outcome
   * - Bit 5 of the fresh-class round-robin mask of bank 0 stuck at 1
       (``mae_round_robin``)
     - Tile 5 then always ranks as if it came after the last winner. The
       vectors, LOOKUP_COUNT and MISS_COUNT do not change, but the grant
       order does, and the specification sets it.
     - Caught by contention. In the bank 0 race tile 5 wins again after its
       lone grant, and the race ends with one retry instead of two.
   * - The reset condition of the retry increment register stuck inactive
       (``mae_counters``)
     - Equivalent, see below.
     - None possible, none owed.
   * - The upstream valid stuck at 0 in the merge decision of the south
       chain's last stage (``mae_completion_stage``)
     - Tile 7 then goes before the upstream chain whenever it offers,
       instead of taking turns as the specification asks. The reorder buffer
       restores the order, so the vectors, their order and the counters do
       not change. Only the time at which the upstream vectors reach the
       buffer does.
     - Caught by contention. In the completion turns case all eight vectors
       of tile 7 go ahead of the tile 6 vector, which leaves 10 cycles
       later than with tile 7 idle instead of at most 2.

The retry increment mutant is equivalent for this reason. The increment
register is loaded from the retry responses, which are the response band's
``rsp_valid`` and status. ``rsp_valid`` is reset by ``core_reset_n``, the net
that resets the increment in the RTL. Without its reset, the increment takes
the responses of the cycle before the first reset edge and then 0 at the
second edge, because ``rsp_valid`` is 0 from the first. ``core_reset_n`` is
low at two edges at least for every core reset, even for an ``rst_n`` pulse
shorter than a cycle. The synchronizer holds its output low until the second
``clk`` edge after ``rst_n`` rises, and the tile stage and the stage that
drives ``core_reset_n`` each pass that on one edge later. RETRY_COUNT itself
is reset at every edge at which ``core_reset_n`` is low, so both counter
registers leave the reset at 0 with or without the mutant, and no later
input can tell them apart. ``test_mode`` holds the reset inactive, but it is
0 in function. Sign-off's proof starts from zeros without this reset
sequence and did not finish within its time limit.

At the tile's level sign-off draws its mutants from the tile's RTL alone and
puts each into all eight tile instances of the top's bench. The CI run on
commit f8966ec caught 27 of 30 and 16 of 20 in control logic, and the fields
run raised that to 28 and 17. With the bank races and the profile 5 check
of reset_core they caught 29 of 30 and 19 of 20. The held-retry race then
catches all 30 and all 20 (``signoff run signoff/mae_tile.toml --only
design,bench,coverage,mutants -j 4`` on the working tree at commit e534d8d
with that race added). The earlier survivors stand as follows.

- The reset value of the written bit of profile entry 22 inverted
  (``mae_profile_table``), now caught by reset_core. After a core reset the
  entry then reads its data flops, which keep the value written before the
  reset, so profile 5 packets hit with the old entry 2.
- The retry bit lost at the tile's request arbiter, one mutant for each
  engine, now caught by contention. Each sends a retried lookup of its
  engine as fresh, and the retry-priority race whose tile 3 racer runs on
  that engine (thread 0 or thread 4) ends with three retries instead of
  two.
- The retry flag of thread 6 inverted at the engine (``mae_engine``), and
  thread 6's response decode stuck at 1 in its retry logic
  (``mae_thread_context``), which keeps the flag for one cycle only, so a
  retried lookup whose extraction is held up leaves as fresh. Both change
  only the class of thread 6's requests at the bank, which the
  specification sets. Both are now caught by the held-retry race of
  contention, whose racer runs on thread 6 with its retry held up (see
  *Bank races*). With the flag inverted, the fresh lookup k of the racer
  competes as a retry and beats tile 4. The retry of tile 4 then leaves 8
  cycles later, alone and ahead of tile 5, and the race ends with one
  retry instead of two. With the one-cycle flag, the late retry
  competes as fresh and loses to tile 5, and its next attempt 8 cycles
  later beats the second lookup of tile 5 on bank 2, which gives three.
- Merge offset 23 with mask bit 5 stuck at 1 (``mae_merge``), now caught by
  the cleared-bit rounds of random. It writes action byte 5 into vector byte
  28 whatever the mask, in every thread. The random masks of the merge sweep
  caught it only when a draw gave that offset with bit 5 clear, and the
  short core resets added before the sweep moved the draws. The rounds clear
  every mask bit at every offset on threads 0 to 3. A mask bit stuck at 1
  for one of threads 4 to 7 alone is left to the random traffic.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Check
     - Result
     - Run
   * - bench, twelve runs
     - all pass
     - ``signoff run signoff/mae_array.toml --only
       design,bench,coverage,mutants -j 3`` on commit 5379781 with the
       completion turns case
   * - workload rate (goal 2,000)
     - 2,666 lookups per 1,000 cycles
     - same run, workload
   * - virus bank reads
     - 8.00 per cycle
     - same run, virus
   * - coverage
     - pass, lines 100%, branches 99.5%
     - same run
   * - mutants, top
     - pass, 29 of 30 and 20 of 20 caught
     - same run
   * - mutants, tile
     - pass, 30 of 30 and 20 of 20 caught
     - ``signoff run signoff/mae_tile.toml --only
       design,bench,coverage,mutants -j 4`` on the working tree at commit
       e534d8d with the held-retry race
   * - spine and reorder buffer models
     - pass (*Protocol models*)
     - ``make model``
   * - netlist against the RTL, top
     - pass: 292 of 292 outputs, 10,790 of 10,790 registers' next states and
       5,946 of 5,946 macro inputs proved equal, with ``scan_en`` and
       ``test_mode`` at 0
     - ``signoff run --only rtl`` on the tree-stage database of *Top second
       pass*

The workload rate is the drain limit of two packets in three cycles at four
lookups a packet (*Waxwing match-action engine array*, section
*Throughput*).


Not verified yet
================

- Spare round-trip stages. Both are 0 in ``mae_pkg``, and sign-off's bench
  runs only that build. A build with both spares and ``THREADS_PER_ENGINE``
  5, from an edited copy of the package, passed eleven of the twelve runs.
  contention failed, since its timed bank races assume the default round trip
  and thread count (on this RTL and on the one before the port gates).
- Short core resets at other clock periods and ``apb_clk`` phases. The
  pulses of reset_core and random are placed in ``clk`` periods of 1 ns, and
  each run has one ``apb_clk`` phase.
- The 8-cycle bound on handshake accesses and the 8-cycle lag of counter
  reads. The bench waits up to 1,000 ``apb_clk`` cycles for an access and
  reads counters 40 cycles after a phase.
- RETRY_COUNT is checked for an exact value only in the bank races on the
  idle array. Under load it is checked only for 0 without contention and
  for its growth with contention.
- The turns between the upstream chain and the tile at the other five
  completion chain stages that have an upstream. Only the last stage of the
  south chain has a case (*Completion turns*).


Parts not built yet
===================

A part that is not built yet is covered by no run, and every row of the
design review that needs it says "not run yet". The top's IR run is the case
that matters. Its tile current must be the measured one. The tile's virus run
saves the current of each M7 supply pin, and the top's IR run applies those
currents at the matching pins of all eight tiles. An even spread over the
tile area, or tiles drawing nothing as in the early IR run with SRAM power
alone, gives no sign-off result. Until the tile's per-pin currents exist, the
top's IR sign-off and the per-placement IR map stand as not run yet.

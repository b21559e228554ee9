=========
Interface
=========

``mae_array`` has two clock domains. The parser port, the deparser port and
the core registers belong to ``clk`` (1.0 GHz), and the APB port to
``apb_clk`` (100 MHz, asynchronous). A transfer on a valid/ready port happens
at a rising ``clk`` edge at which valid and ready are both 1. The function
behind the ports is described in the specification (*Waxwing match-action
engine array*).


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserts asynchronously
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB-domain reset, active low, asserts asynchronously
   * - ``prs_valid``
     - in
     - 1
     - ``clk``
     - parser vector valid
   * - ``prs_ready``
     - out
     - 1
     - ``clk``
     - the array takes a vector
   * - ``prs_data``
     - in
     - 256
     - ``clk``
     - header vector, byte b in bits 8b+7:8b
   * - ``dps_valid``
     - out
     - 1
     - ``clk``
     - deparser vector valid
   * - ``dps_ready``
     - in
     - 1
     - ``clk``
     - the deparser takes a vector
   * - ``dps_data``
     - out
     - 256
     - ``clk``
     - finished vector
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data in the completing cycle of a read, 0 at all other times
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - error, valid only while ``apb_pready`` is 1, 0 otherwise
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in scan
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, and test enable of the clock gates
   * - ``scan_in``
     - in
     - 17
     - see *Scan*
     - chain inputs
   * - ``scan_out``
     - out
     - 17
     - see *Scan*
     - chain outputs

Parser and deparser ports
-------------------------

- ``prs_ready`` comes from a register ANDed with the core reset, synchronized
  beside the parser port.
  It falls in the cycle in which ``rst_n`` asserts and is 0 at each rising
  edge while ``rst_n`` is low. After a core reset it stays 0 until
  ``CTRL.enable`` is 1. It also falls when the two-vector ingress buffer is
  full, which happens when no tile holds a credit or the reorder window is
  full. The credit and window checks apply when a vector leaves the buffer,
  so two vectors can be taken while no tile has room.
- The array takes at most one vector a cycle. It places no rule on
  ``prs_valid``, which may fall without a transfer, and samples ``prs_data``
  only at a transfer.
- ``dps_valid`` is 0 while ``rst_n`` is low. Once it is 1, ``dps_valid`` and
  ``dps_data`` hold until the transfer. A core reset is the only case in which
  ``dps_valid`` falls without a transfer, and the vector is then dropped.
- Vectors leave in the order in which they were accepted, at most one a
  cycle. Each accepted vector leaves once, unless a core reset drops it, and
  a dropped vector does not appear after the reset.
- ``rst_n`` and ``apb_rst_n`` change away from the rising edges of both
  clocks. Their assertion is asynchronous, and the synchronous resets behind
  them act at the following clock edges.


APB port
========

The APB port is an APB3 slave. An access has a setup phase (``apb_psel`` 1,
``apb_penable`` 0) followed by access cycles (both 1) until ``apb_pready``
is 1. The slave decides the response at the ``apb_clk`` edge that ends the
setup phase, or at a later edge while wait states run, and registers it.
``apb_pready`` and ``apb_prdata`` come straight from flops. ``apb_pslverr`` is
a flop ORed with the APB view of the core reset, so it comes with
``apb_pready`` and follows a core reset up to the completing edge. An access
that ends with PSLVERR has no effect, except where a core reset overlaps it
(see *Resets at the ports*).

- Zero-wait accesses complete in the first access cycle. They are the
  accesses to ID, STATUS and STAGE0 to STAGE7, reads of CMD, and all accesses
  that are refused with PSLVERR (see the PSLVERR column of the map).
- Handshake accesses (writes of CMD, reads and writes of CTRL, reads of the
  counters) insert wait states until the core has acted. While the core is out
  of reset they complete within 8 ``apb_clk`` cycles of the first access
  cycle.
- A write of a STAGE word waits while the handshake request is high. A
  handshake access waits while the request or its synchronized acknowledge is
  high (STATUS bit 1). With one access at a time on the bus, this happens only
  after a reset has cut a handshake access short.

Register map
------------

Core registers reset with the core reset and APB registers with the APB
reset. "Core in reset" means the core reset as seen in the APB domain, which
is also STATUS bit 0.

.. list-table::
   :header-rows: 1
   :widths: 13 14 7 11 33 22

   * - Address
     - Name
     - Access
     - Reset
     - Read value
     - PSLVERR
   * - 0x000
     - ID
     - RO
     - constant
     - 0x4D414501
     - on a write
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0 core in reset, bit 1 handshake busy, others 0
     - on a write
   * - 0x020
     - CMD
     - RW
     - none
     - all 32 bits of the last write that started a command, undefined
       before the first
     - any access while the core is in reset, a profile command with entry
       5 to 7
   * - 0x040 + 4i (i = 0 to 7)
     - STAGEi
     - RW
     - none
     - staged bits 32i+31:32i, undefined until written
     - never
   * - 0x100
     - CTRL
     - RW
     - 0 (core)
     - bit 0 enable, bit 1 repeat, others 0
     - any access while the core is in reset
   * - 0x110
     - PKT_COUNT
     - RO
     - 0 (core)
     - packets sent on the deparser port
     - on a write, any access while the core is in reset
   * - 0x114
     - LOOKUP_COUNT
     - RO
     - 0 (core)
     - lookups read at a bank
     - as PKT_COUNT
   * - 0x118
     - MISS_COUNT
     - RO
     - 0 (core)
     - lookups read at a bank that missed
     - as PKT_COUNT
   * - 0x11C
     - RETRY_COUNT
     - RO
     - 0 (core)
     - retry responses
     - as PKT_COUNT
   * - any other
     -
     -
     -
     - 0
     - always

A read refused with PSLVERR returns 0. A read that a core reset turns into
PSLVERR at its completing edge may return data, which is not valid. A CMD
write refused with PSLVERR leaves CMD unchanged, while one that a core reset
ends with PSLVERR has already stored its value. Writes to CTRL keep bits 1:0
and ignore the rest. Writes to STAGE words store all 32 bits.

Control and status
------------------

- ``CTRL.enable`` lets ``prs_ready`` rise. Clearing it stops intake, and the
  packets already accepted complete. A transfer in a cycle in which
  ``prs_ready`` was still 1 is accepted.
- ``CTRL.repeat`` reaches the tiles as the level ``cfg_repeat``. Which
  packets in flight repeat after it is set is free. A packet with count 0
  always completes.
- A CTRL write takes effect in the core before the APB access completes.
- STATUS bit 0 is 1 while ``rst_n`` is low and until the second or third
  ``apb_clk`` edge after its release. Bit 1 is 1 while the handshake request
  or its synchronized acknowledge is high.

Commands
--------

A write of CMD stores the value and starts the command through the handshake.
The access completes once the command has been performed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - CMD bits
     - Meaning
   * - 1:0
     - op: 0 bucket write, 1 bucket read, 2 profile write, 3 profile read
   * - 26:16
     - bucket ops: bank in 26:24, bucket in 23:16
   * - 21:16
     - profile ops: profile in 21:19, entry in 18:16 (0 to 3 lookup entry,
       4 lookup count)
   * - others
     - stored and read back, no effect

A profile command with entry 5 to 7 ends at once with PSLVERR. It is not
stored and nothing is performed.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Op
     - Action in the core
     - Staged words afterwards
   * - bucket write
     - writes STAGE0 to STAGE7 to the bucket in one SRAM write, taking the
       bank's slot from lookups in that cycle
     - unchanged
   * - bucket read
     - reads the bucket, taking the bank's slot in that cycle
     - the bucket word
   * - profile write
     - entry 0 to 3: entry bits 31:0 from STAGE0 and bits 55:32 from STAGE1
       bits 23:0. Entry 4: count from STAGE0 bits 2:0. Writes the top's master
       copy and sends the field to all tiles, where it is written in one
       cycle.
     - unchanged
   * - profile read
     - reads the field from the master copy
     - entry: STAGE0 bits 31:0, STAGE1 bits 55:32 in 23:0 and 0 above.
       Count: STAGE0 bits 2:0 and 0 above, STAGE1 0. STAGE2 to STAGE7 0.

A bucket write is in the SRAM, and a profile write in all tile copies, before
the APB access completes. The master copy stores a count as written, and a
profile read returns it so. The tiles store 5 to 7 as 4.

Handshake
---------

The handshake is four-phase, with a two-flop synchronizer in each direction:

1. The APB side raises the request at the edge that ends the setup phase and
   holds the op, target, write data and staged words stable.
2. The core side sees the request, performs the command once, raises the
   acknowledge and holds its 256-bit result stable.
3. The APB side sees the acknowledge, copies the result into the staged words
   for a bucket or profile read, lowers the request and completes the access.
4. The core side sees the request low and lowers the acknowledge.

CTRL and counter accesses use the same handshake. A new handshake access
waits until the request and the synchronized acknowledge are both low.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Adds 1 for each
   * - PKT_COUNT
     - transfer on the deparser port
   * - LOOKUP_COUNT
     - bank result with a valid winner, that is a lookup read at a bank
   * - MISS_COUNT
     - bank result with a valid winner and no hit
   * - RETRY_COUNT
     - retry response to a tile

The counters are 32 bits, wrap, and several can add more than 1 in a cycle.
Only a core reset clears them. Each cycle's increment is registered before it
is added, so a count lags its events by two cycles, and a read includes all
events that happened at least 8 ``clk`` cycles before its access began.
LOOKUP_COUNT and MISS_COUNT follow from the packets and tables alone, while
RETRY_COUNT depends on timing. In repeat mode LOOKUP_COUNT keeps counting and
PKT_COUNT stops.


Encodings
=========

.. list-table:: Profile entry (56 bits)
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Meaning
   * - offsets[j], j = 0 to 6
     - 5j+4:5j
     - vector byte taken as key byte j
   * - table_id
     - 42:35
     - tag bits 63:56, 0 never matches
   * - merge_offset
     - 47:43
     - vector byte that takes action byte 0
   * - mask
     - 55:48
     - bit i set writes action byte i

The count of a profile is 3 bits. The key is key[8j+7:8j] = key byte j, and
the tag is {table_id, key}.

.. list-table:: Bucket word (256 bits)
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 63:0
     - way 0 tag
   * - 127:64
     - way 0 action
   * - 191:128
     - way 1 tag
   * - 255:192
     - way 1 action


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB reset, during
     - From the first ``apb_clk`` edge after ``apb_rst_n`` falls,
       ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0, and an
       access in progress is abandoned. The master starts again with a new
       setup phase. Traffic, profiles, buckets, CTRL and counters are
       untouched.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - The domain stays in reset until the second or third ``apb_clk`` edge
       after the rise. An access whose setup phase ends at the first or a
       later ``apb_clk`` edge after the rise waits with ``apb_pready`` 0 until
       the domain has left reset, and then completes normally.
   * - Core reset, during
     - ``prs_ready`` and ``dps_valid`` are 0 and the packets in flight are
       dropped. ID, STATUS, STAGE words and undefined addresses behave as
       usual. Any access to CTRL, the counters or CMD ends at once with
       PSLVERR, reads 0 and has no effect.
   * - Core reset asserting during an access
     - A CMD, CTRL or counter access during which ``rst_n`` falls, up to its
       completing ``apb_clk`` edge, ends with PSLVERR. Its effect may or may
       not have happened, but a bucket or profile field is written whole or
       not at all. An access that ends with PSLVERR = 0 has taken effect.
   * - APB access in the first cycles after ``rst_n`` rises
     - A CMD, CTRL or counter access whose setup phase ends at the first or
       second ``apb_clk`` edge after the rise ends with PSLVERR and no effect.
       At the third edge it may end either way (free order). Once STATUS bit
       0 reads 0, all accesses complete normally.
   * - Parser transfer in the first cycle after a core reset
     - ``prs_ready`` stays 0 until software sets ``CTRL.enable``. A transfer
       in the first cycle in which it is 1 is accepted and dispatched, since
       the tiles left reset first.
   * - Both resets, or power-up
     - As a core reset. ``rst_n`` is held low for at least two ``apb_clk``
       periods with both clocks running. CMD, the STAGE words and the buckets
       are undefined until written.

The handshake request follows these rules:

.. list-table::
   :header-rows: 1
   :widths: 28 24 22 26

   * - Event
     - Request
     - CMD and STAGE words
     - Command
   * - APB reset, handshake idle
     - stays 0
     - kept
     - none
   * - APB reset, handshake busy
     - kept until the handshake ends
     - kept
     - performed once, whole
   * - core reset, alone or with an APB reset
     - cleared at the next ``apb_clk`` edge, even when busy
     - kept
     - performed whole or not at all
   * - power-up
     - cleared by the core reset before the core leaves reset
     - undefined
     - none


Tile ports
==========

All ``mae_tile`` ports are on ``clk``. Each output comes straight from a
flop. Each input is registered in the tile, or only enables the first
register behind its pin (``cpl_ready``).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the tile's only clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous, from a top flop. The tile registers it
       once more.
   * - ``dsp_valid``
     - in
     - 1
     - one vector for this tile
   * - ``dsp_data``
     - in
     - 256
     - the vector
   * - ``dsp_seq``
     - in
     - 8
     - its sequence number
   * - ``dsp_ready``
     - out
     - 1
     - 1 once the tile is out of reset
   * - ``dsp_credit``
     - out
     - 1
     - one-cycle pulse for each thread freed
   * - ``cpl_valid``
     - out
     - 1
     - finished vector valid
   * - ``cpl_ready``
     - in
     - 1
     - the top takes it
   * - ``cpl_data``
     - out
     - 256
     - finished vector
   * - ``cpl_seq``
     - out
     - 8
     - its sequence number
   * - ``req_valid``
     - out
     - 1
     - lookup request (E0)
   * - ``req_retry``
     - out
     - 1
     - 1 when the request repeats one answered with retry
   * - ``req_thread``
     - out
     - 3
     - thread number in the tile (``THREAD_BITS``)
   * - ``req_bank``
     - out
     - 3
     - hash bits 2:0
   * - ``req_bucket``
     - out
     - 8
     - hash bits 10:3
   * - ``req_tag``
     - out
     - 64
     - {table_id, key}
   * - ``rsp_valid``
     - in
     - 1
     - lookup response (E4)
   * - ``rsp_thread``
     - in
     - 3
     - ``req_thread`` of the request
   * - ``rsp_status``
     - in
     - 2
     - 0 miss, 1 hit, 2 retry (3 is not used)
   * - ``rsp_action``
     - in
     - 64
     - action on a hit, 0 otherwise
   * - ``cfg_valid``
     - in
     - 1
     - one profile field write
   * - ``cfg_profile``
     - in
     - 3
     - profile number
   * - ``cfg_entry``
     - in
     - 3
     - 0 to 3 lookup entry, 4 lookup count (5 to 7 are not sent)
   * - ``cfg_data``
     - in
     - 56
     - entry, or count in bits 2:0
   * - ``cfg_repeat``
     - in
     - 1
     - level copy of ``CTRL.repeat``
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - unused in the tile, which has no reset synchronizer

Tile reset
----------

The tile registers ``rst_n`` once and resets its logic from that copy. From
the second rising edge at which ``rst_n`` is 0 at the pin, the valid outputs
and ``dsp_ready``, ``dsp_credit``, ``req_retry``, ``req_thread``,
``req_bank`` and ``req_bucket`` are 0. ``cpl_data``, ``cpl_seq`` and
``req_tag`` have no reset and keep their values. The reset frees all threads,
clears the lookup counts and the ``cfg_repeat`` copy, and marks every profile
entry unwritten. The entry flops themselves have no reset, and an unwritten
entry reads as 0. ``dsp_ready`` rises at the second rising edge at which
``rst_n`` is 1 at the pin, the edge at which the other tile registers leave
reset, and stays 1 until the next reset.

Dispatch, credits and completion
--------------------------------

- ``dsp_valid`` is 1 for one cycle for each vector, with ``dsp_data`` and
  ``dsp_seq``, and may be 1 in consecutive cycles. There is no ready. The top
  sends only after it has seen ``dsp_ready`` and while it holds a credit for
  the tile, so the tile always has a free thread. The tile registers the
  vector at the pin transfer and writes it into its lowest free thread one
  cycle later, with the profile number and that profile's count from the
  tile's copy.
- A vector whose count is 0 is finished at once, whatever ``cfg_repeat``.
- The top starts with ``THREADS_PER_TILE`` credits for each tile.
  ``dsp_credit`` is 1 for the one cycle that follows each completion transfer
  edge, so at most one credit is returned each cycle.
- ``cpl_valid`` is a valid/ready transfer. Once 1, ``cpl_valid``, ``cpl_data``
  and ``cpl_seq`` hold until the transfer. Finished threads are offered round
  robin.
- The top raises ``cpl_ready`` for one cycle at a time, from a flop, and only
  while ``cpl_valid`` is 1, so every cycle with ``cpl_ready`` 1 is a
  transfer and a tile completes at most one vector every two cycles. The top
  uses bits 6:0 of ``cpl_seq`` and ignores bit 7.

Lookup request and response
---------------------------

A request is 1 in ``req_valid`` for one cycle with its fields, at most one a
cycle, and has no backpressure. Its response reaches the tile pins 4 + S
cycles later, where S = ``REQUEST_SPARE_STAGES`` + ``RESPONSE_SPARE_STAGES``
(0 now). The table gives the nominal edges. A request spare adds an edge
between E1 and E2, and a response spare one between E3 and E4.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Register
     - At the tile pins after this edge
   * - t
     - E0, tile
     - ``req_valid`` 1 with ``req_retry``, ``req_thread``, ``req_bank``,
       ``req_bucket`` and ``req_tag``
   * - t+1
     - E1, top band
     -
   * - t+2
     - E2, SRAM
     -
   * - t+3
     - E3, bank result
     -
   * - t+4
     - E4, top band
     - ``rsp_valid`` 1 with ``rsp_thread``, ``rsp_status`` and
       ``rsp_action``
   * - t+5
     - E5, tile
     - response registered

Each request gets exactly one response, and at most one response reaches a
tile in a cycle. After a hit or a miss the thread's next request leaves 8 + S
cycles after the previous one at the earliest. After a retry the thread keeps
that loop and reissues with ``req_retry`` 1. It extracts its key again from
the unchanged vector, so the reissue has the same bank, bucket and tag unless
the profile entry was rewritten in between.

Configuration
-------------

``cfg_valid`` is 1 for one cycle for each field, with ``cfg_profile``,
``cfg_entry`` and ``cfg_data``. The tile registers the fields and writes the
entry or count at the next edge, in one cycle, so a key extracted in that
cycle uses either the old or the new field. A count above 4 is stored as 4,
and ``cfg_entry`` 5 to 7 writes nothing. ``cfg_repeat`` is a level that the
tile registers.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two to eight tiles address one bank in one cycle
     - One is granted, retried requests before fresh ones, round robin in each
       class. The pointer of the class that won moves to the tile after the
       winner. The other tiles get retry at the normal latency and reissue.
       The vectors do not depend on which tile wins, and RETRY_COUNT does.
   * - A bucket command and lookups of its bank in one cycle
     - The command takes the slot and all lookups of that bank in that cycle
       get retry. No pointer moves.
   * - A bucket command and lookups of other banks
     - No interaction.
   * - A bucket write and a lookup of the same bucket
     - A lookup granted before the write cycle reads the old word, and one
       granted after it the new word, not a mix. For a lookup in flight
       during the APB access the order is free. A lookup whose request leaves
       the tile after the access completes reads the new word.
   * - A profile rewrite during a packet
     - The packet keeps the profile number and count latched at dispatch. Each
       later lookup uses the old or the new entry (free), never a torn one. A
       lookup extracted after the access completes uses the new entry, and a
       packet dispatched after it uses the new count.
   * - A reorder write and a drain read on one SRAM in one cycle
     - The read goes first and the write waits one cycle. A write cannot
       target the slot being read.
   * - Both completion chains writing one reorder SRAM in one cycle
     - One waits a cycle, and the next turn goes to the chain that waited.
   * - An APB access during or in the first cycle after a reset
     - See *Resets at the ports*.
   * - A core reset overlapping an APB access
     - An access to CMD, CTRL or a counter ends with PSLVERR. Its effect may
       or may not have happened, and no bucket or profile field is torn.
       Other accesses are not affected.
   * - An APB write of CTRL and traffic
     - The new value is in effect before the access completes. Which packets
       in flight see a change of ``CTRL.repeat`` is free.


Scan
====

In shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz.
In function both are 0 and ``scan_in`` is ignored. A shift leaves the flops,
CMD, the STAGE words and the buckets undefined, so the array is started again
as at power-up.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Chain
     - Clock
     - Path
   * - 2t (t = 0 to 7)
     - ``clk``
     - ``scan_in[2t]``, tile t chains 0 and 1, top flops, ``scan_out[2t]``
   * - 2t+1
     - ``clk``
     - ``scan_in[2t+1]``, tile t chains 2 and 3, top flops,
       ``scan_out[2t+1]``
   * - 16
     - ``apb_clk``
     - ``scan_in[16]``, the ``apb_clk`` flops, ``scan_out[16]``

In the RTL the tile ignores ``scan_in`` and ties ``scan_out`` to 0. The top
connects tile t ``scan_in[0]`` to ``scan_in[2t]``, ``scan_in[1]`` to tile
``scan_out[0]``, ``scan_in[2]`` to ``scan_in[2t+1]`` and ``scan_in[3]`` to
tile ``scan_out[2]``, drives ``scan_out[2t]`` from tile ``scan_out[1]`` and
``scan_out[2t+1]`` from tile ``scan_out[3]``, and ties ``scan_out[16]`` to 0.
All ``scan_out`` bits are therefore 0 in the RTL. The flow inserts the scan
flops and stitches the top's flops into the chains.

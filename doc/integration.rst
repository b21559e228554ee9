================
Chip integration
================

``mae_array`` is delivered as one hard macro with a square die. Its parser port is on the west edge
and its deparser port on the east edge, both on M4. Clock, reset, APB and test pins sit on the south
edge on M5. Signals are routed on M1 to M7, and M8 and M9 carry power only. The supply enters through
full-area bumps on M9, so the array needs no power ring. The eight ``mae_tile``
instances and the ten SRAMs are inside the macro and need no connection from the chip.

The top is **not signed off**. Its ``signoff run`` on the current layout passes slack, routing, LVS and
DRC, and leaves three checks open: five pins over the slew limit at SS, one port register 58.0 ps from
the mean clock arrival, and a VDD drop of 2.93% in one spot (*Top ECO and sign-off*). The tile signs
off: its ``signoff run`` gives SIGNOFF PASS on the fourth pass after its second ECO round (*Tile fourth
pass*, section Second ECO round), and ``make handoff`` writes its 13 views from that database.

The outline is fixed: a 460.08 um die and a 455.76 um core, around tiles of 95.85 um. The first pass
had a 449.28 um die (*Floorplan*, section Current outline).


Clock
=====

``clk`` enters at the centre of the south edge. ``apb_clk`` is west of it on the same edge. The two
clocks are asynchronous, and every crossing between them is inside the array.

The specification allows at most 600 ps of insertion delay from the ``clk`` pin to every flop and macro
clock pin, taken flat through the tiles, and 100 ps of skew. We budget 330 ps from the pin to the tile
clock pins and 255 ps inside the tile, and time the top's registers and SRAM pins to the tile pins'
arrival plus the tile's mean insertion (*Waxwing match-action engine array*, section Clocks). The Liberty
views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Corner, parasitics
     - Insertion and spread
   * - *Top ECO and sign-off*, Flat timing
     - SS, extracted
     - 557.5 ps, skew 149.5 ps (408.0 to 557.5 ps), skew not met
   * - *Top ECO and sign-off*, Flat timing
     - FF, extracted
     - 371.9 ps, skew 107.6 ps (264.3 to 371.9 ps), skew not met
   * - *Tile fourth pass*, Second ECO round (signed tile)
     - SS, extracted
     - 197.8 to 254.6 ps from the tile's clock pin (slow view); 260 ps mean at its port registers,
       port skew 25.2 ps
   * - *Tile fourth pass*, Second ECO round (signed tile)
     - FF, extracted
     - 118.1 to 156.4 ps from the tile's clock pin (fast view)

The port budgets below count from the mean clock arrival at the array's port registers, not from the
``clk`` pin (the SDC uses the sign-off package's ``at_mean_arrival``). The chip's clock tree must
therefore clock the parser's launching flops and the deparser's capturing flops at that arrival. The
target is the array's insertion, at most 600 ps, and the chip must take the figure from the hand-off
Liberty of the build it integrates. The port registers themselves must lie within 50 ps of their mean
(sign-off's port skew). The signed tile holds 25.2 ps (*Tile fourth pass*, Second ECO round). The top's
current layout misses with 58.0 ps at SS, at one of 791 port registers (``g_bank[0].u_bank/lookup_tag[31]``,
*Top ECO and sign-off*, Sign-off run).

The clock slew limit at every clock pin is 60 ps. The top's current layout reads 54.0 ps at TT (*Top ECO
and sign-off*, Sign-off run).


Port budgets
============

The budgets are requirements of the specification (*Waxwing match-action engine array*, section Timing
budgets) and of the top's sign-off limits, and the top's SDC of each mode sets them. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 10 fF. A weaker driver or a
heavier load must be timed at the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 20 20

   * - Interface
     - Ports
     - Clock
     - Outside the array, function
     - Outside the array, shift
   * - parser
     - ``prs_valid``, ``prs_data`` in, ``prs_ready`` out
     - ``clk``
     - 400 ps in, 450 ps out
     - as in function
   * - deparser
     - ``dps_valid``, ``dps_data`` out, ``dps_ready`` in
     - ``clk``
     - 450 ps out, 400 ps in
     - as in function
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 5 ns in and out
     - as in function
   * - scan chains 0 to 15
     - ``scan_in``, ``scan_out`` bits 0 to 15
     - ``clk``
     - 50 ps (idle)
     - 5 ns
   * - scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``apb_clk``
     - 5 ns
     - 5 ns
   * - resets
     - ``rst_n``, ``apb_rst_n``
     - none
     - 1 ns to the synchronizers, no hold check
     - as in function

Minimum delays are 0 on every port, so hold is checked against an outside path of no delay. With 30 ps
of setup uncertainty a parser input has 570 ps from the pin to the ingress register and a deparser
output 520 ps from the egress register to the pin. ``clk`` runs at 1.0 GHz in function and at 100 MHz
in shift. ``apb_clk`` runs at 100 MHz in both modes.

The scan ports are idle in function and get only 50 ps outside, the least that sign-off accepts. The chip
must hold them static while ``test_mode`` is 0.

On the current layout sign-off's slack check passes in both modes, with setup +9.1 ps at SS and hold
+2.3 ps at FF (*Top ECO and sign-off*, Sign-off run). Flat timing through the tiles misses setup by
57.3 ps at SS on the profile writes from ``cfg_profile`` into the tiles, and hold by 4.8 ps at FF from
the top's ``dsp_data`` registers into tile 3's dispatch port (*Top ECO and sign-off*, Flat timing).


Resets and start-up
===================

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``apb_rst_n`` for ``apb_clk``. Both
assert asynchronously and are released through a two-flop synchronizer inside the array, so the chip
needs no synchronizer of its own. They must change away from the rising edges of both clocks. At power-up:

1. Both clocks run, and both resets are asserted. ``rst_n`` stays low for at least two ``apb_clk``
   periods, so that the APB side clears a handshake request that powered up as 1.
2. Both resets are released. Inside the array the tiles and the spine leave reset at one edge and the
   ingress one edge later. ``prs_ready`` and ``dps_valid`` are 0 while ``rst_n`` is low.
3. Software polls STATUS until bit 0 reads 0. An access to CMD, CTRL or a counter before that ends with
   PSLVERR and has no effect.
4. Software loads the buckets and profiles and then sets ``CTRL.enable`` (next section). ``prs_ready``
   stays 0 until then.

A later core reset drops every packet in flight and clears the profiles, ``CTRL`` and the counters. The
buckets keep their contents, so software reloads the profiles and sets ``CTRL.enable`` again. An APB
reset alone abandons the access in progress and leaves traffic running. The outcome of an access during
and just after each reset is given in *Interface*, section Resets at the ports.

``test_mode`` holds the synchronized resets inactive. It is 0 in function.


Programming over APB
====================

The APB port is an APB3 slave on ``apb_clk``, and the chip's APB master must run on the same clock. The
addresses and fields are in *Interface*, sections Register map, Commands and Encodings. A command is
performed through the four-phase handshake before its CMD write completes, within 8 ``apb_clk`` cycles
while the core is out of reset (*Interface*, section Handshake). The start-up sequence is:

1. Wait for STATUS bit 0 to read 0.
2. Write every bucket. For each of the 8 banks and 256 buckets, write STAGE0 to STAGE7 with the bucket
   word, then CMD with op 0 and the bank and bucket (for example 0x0312_0000 for bank 3, bucket 0x12).
   CMD, the STAGE words and the bucket SRAMs are undefined until written, so all 2,048 buckets are
   written, with staged words of 0 where both ways are empty.
3. Write every profile that traffic can select. For entries 0 to 3, write the entry to STAGE0 and
   STAGE1, then CMD with op 2, the profile and the entry. The lookup count is entry 4, with the count in
   STAGE0 bits 2:0 (for example CMD 0x0014_0002 for the count of profile 2).
4. Write CTRL with bit 0 set. ``prs_ready`` can rise before the access completes.

Every access that ends with PSLVERR at 0 has taken effect. A bucket or profile can be read back with op
1 or 3, after which the STAGE words hold the result. The counters (PKT_COUNT, LOOKUP_COUNT, MISS_COUNT,
RETRY_COUNT) count from the core reset and wrap at 32 bits.


Scan
====

Scan is full, with seventeen chains. In function ``test_mode`` and ``scan_en`` are 0. In shift both are
1 and both clocks run at 100 MHz.

- Chains 0 to 15 are on ``clk``. Chain 2t passes through chains 0 and 1 of tile t and chain 2t+1 through
  chains 2 and 3, each followed by about 650 of the top's flops near that tile. A tile chain has at most
  1,280 flops.
- Chain 16 holds the 330 ``apb_clk`` flops alone, so no chain crosses clocks.
- The synchronizer flops are not scan flops.

The chain order is given in *Interface*, section Scan, and the lengths in *Implementation flow*, section
Scan chains.

The scan shift simulation of the current final netlist flushes all 17 chains (*Top ECO and
sign-off*). The constraints define two modes, func and shift. Capture with ``test_mode`` at 1
and ``scan_en`` at 0 is not a mode of the constraints, so it is not timed.


Power and bumps
===============

The supply pins of the array are its bump pads. They form a full-area array on a 50 um pitch, VDD and
VSS alternating in both directions, with as many bumps as fit with their 16 um pads inside the die. The
bump array is centred on the die, and VDD takes the bumps where the row and column indices add up to an even
number. On the 442.80 um die of the first floorplan this is 9 by 9 bumps, 41 VDD and 40 VSS (*Floorplan*,
section Power grid). On the 460.08 um die of the third-pass tile the outer bumps sit 30.04 um from the die
edges (*Top grid cuts and tile abstract strips*). Because the bumps follow the die size, the chip must
place the macro so that its pads land on the chip's bump grid.

Each pad is a VDD or VSS pin made of the pieces of that net's 1.6 um M9 straps under the pad. The grid
script writes one feed point on each such strap, at the bump centre, to
``build/mae_array/reports/bump_sources.toml``. Sign-off feeds each rail at these points, so the drop it
reads starts at the bumps.


IR drop
=======

Static drop must stay within 3% of 0.63 V on each rail at 1.25 times the power-virus power, which is 2.4%
at the virus power itself (*Waxwing match-action engine array*, section Power grid and IR drop). The
specification splits this between the levels. The budget starts at the bumps, so the drop in the package
and in the chip's supply to the bumps is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 26 20

   * - Part
     - Share at virus power
     - At 1.25 times
     - Measured
     - Run
   * - inside the tile
     - 0.4%
     - 0.5%
     - VDD 0.206%, VSS 0.198%
     - *Tile fourth pass*, Second ECO round
   * - bumps to the tile pins and the top's cells and SRAMs
     - 2.0%
     - 2.5%
     - VDD 2.93% at the clock register chain beside bank 4, not met. VSS 1.48%.
     - *Top ECO and sign-off*
   * - both, at each tile placement
     - 2.4%
     - 3.0%
     - worst 0.63% at 1.25 times (``u_tile_6``, VSS), an estimate
     - *Top ECO and sign-off*

The top's run draws 150.2 mW, and each tile in it draws the 3.426 mW of its own run as one figure, not
its measured current at each supply pin. The map of each placement therefore gives an estimate and not a
sign-off result (*Verification*, section Parts not built yet). The map reads the drop at each tile's
supply pins, while the top's worst point lies between the tiles.


Hand-off views
==============

``make handoff`` writes the views of each level under its own name into ``build/handoff/<level>/``. It
copies the final files of the flow and the abstract and timing views, and writes one SPEF per corner from
the final database. It stops with ``HANDOFF FAIL`` and removes the folder when a view is missing or
empty.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``<level>.gds``
     - layout, with the tile's GDS merged at the top. The kit's SRAMs ship no layout and stay empty cells.
   * - ``<level>.def``
     - routed design
   * - ``<level>.lef``
     - abstract, with every used layer blocked over the whole die
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), written with the
       extracted parasitics and the built tree. The SRAMs have a typical view only, used at every corner.
   * - ``<level>.v``, ``<level>_pg.v``
     - netlist without and with supply pins
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the level's own wires, which at the top end at the tile and SRAM pins
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode, as sign-off reads them

Note the following about these views:

- The kit's extraction rules hold a single RC model, so the three SPEF files come from one extraction and
  carry the same parasitics. Wire resistance and capacitance do not change with the corner.
- The top's netlist instantiates ``mae_tile`` and the SRAMs as cells. A simulation of it needs the tile's
  netlist from the tile's folder and the SRAM models, and flat timing needs the tile's SPEF for each of
  the eight instances.
- The SDC files read the sign-off package's SDC helpers for ``at_mean_arrival``, which a chip timing
  session must provide or replace with its own reference register.
- The views of the top are those of whatever build wrote ``build/mae_array/final.odb``. Built from the
  current layout they carry its open items, the slew pins, the port register's skew and the VDD spot
  (*Top ECO and sign-off*).

=========
Floorplan
=========

The top ``mae_array`` is a square core with three rows around a horizontal
spine. The north row holds tiles 0 to 3 upright (N) with their pin edge facing
south, and the south row holds tiles 4 to 7 flipped (FS) with their pin edge
facing north. Between them lies the SRAM row with the four bank pairs, the
ingress column at its west end and the reorder SRAMs at its east end. A logic
band separates each tile row from the SRAM row, and the APB strip runs along
the south edge. The arrangement follows the specification (*Waxwing
match-action engine array*, section Floorplan). Every size below is computed
by ``flow/mae_array/floorplan.tcl`` from the tile's LEF, the SRAM LEFs and the
synthesized netlist, so it follows the design when any of them changes.


Core size
=========

Utilization is the placed standard-cell area (taps included) plus the tile and
SRAM area, over the core area, and the target is 52%. At the floorplan the
placed cell area is not yet known, so we estimate it from the netlist:

- netlist cell area, 5,877 um2 (38,975 cells, 10,762 flops),
- plus the scan swap, 0.0729 um2 for each of the 10,752 flops that are not
  synchronizers (784 um2),
- plus one BUFx2 at each of the 647 ports (47 um2),
- times 1.15 for the SRAM hold buffers and the band repeaters that repair adds.
  Each SRAM input needs a few hold buffers, and the ten SRAMs have about 2,660
  inputs.

This gives 7,713 um2 of placed cells. The blocks take 91,690 um2: eight tiles
of 90.99 x 90.99 um, eight ``fakeram7_256x256`` of 33.25 x 84.0 um and two
``fakeram7_64x256`` of 33.25 x 46.8 um. Taps and endcaps cover 0.4% of the core
that the blocks leave free (13,754 cells and 401 um2 on the first floorplan).
The core side S then follows from

   0.52 S² = 7,713 + 91,690 + 0.004 (S² - 91,690)

which gives 438.1 um. We round it up to a multiple of 2.16 um, which is a whole
number of rows (0.27 um), sites (0.054 um) and M3, M4 and M5 tracks, so
S = 438.48 um. The die is 2.16 um wider on each side (442.80 um), so that the
outermost rails keep their vias to the M7 straps.


Rows
====

From south to north (core coordinates start at 2.16 um):

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
     - Derivation
   * - APB strip
     - 10.80
     - 40 standard-cell rows for the ``apb_clk`` domain and the south pins
   * - South tile row
     - 90.99
     - tile height from its LEF
   * - South band
     - 80.85
     - half of what the tiles and banks leave
   * - SRAM row
     - 84.00
     - bank height; the reorder stack (94.32 um with its gap) is centred on the same line
   * - North band
     - 80.85
     - as the south band
   * - North tile row
     - 90.99
     - flush with the north core edge, so no row is left above it

The spine centre line lies halfway between the two tile rows, at y = 226.80 um.
The banks sit on the multiple of 2.16 um nearest to centring on it, which keeps
their M4 pins on the M4 tracks (offset 0.012 um, pitch 0.048 um).


Columns
=======

Tile rows
---------

The tiles sit at a pitch of 94.608 um, the tile width plus a 3.6 um channel
rounded up to 0.432 um. A tile origin on that grid is a whole number of sites
and of M3 and M5 tracks, so the tile's pins land on the top's tracks. The four
tiles are centred on the core, which leaves 31.7 to 32.0 um at each end and
puts the channel between tiles 5 and 6 over the ``clk`` pin at the centre of
the south edge. Each channel is 3.618 um wide, less than the two 2 um row halos of its
tiles, so it holds no rows and no cell can be placed in it. The channels carry
the clock trunk and the wires between the APB strip and the spine.

SRAM row
--------

The SRAM row has six logic columns: the ingress column at the west end, the
four bank logic columns and the reorder control column. The ingress column
holds only the parser registers and is 14 um wide. The bank columns share the
rest with the reorder column, which takes one and a half shares, because the
reorder SRAMs' pins, the write data of both chains and the read data on its
way to the egress all meet there. With the reorder column as wide as a bank
column, global route left 109 overflowing gcells in front of the reorder SRAMs
(*Top grid cuts and tile abstract strips*). On the frozen outline:

   column = (455.76 - 9 x 33.25 - 14) / 5.5 = 25.91 um, reorder column 38.87 um

(the first floorplan shared 438.48 um equally, 23.21 um a column).

Pair k holds banks 2k (FN, pins on its east edge) and 2k+1 (N, pins on its west
edge) on either side of its bank column. Neighbouring pairs meet back to back,
with no channel. Each SRAM is placed on the next site at or east of its planned
edge, so the back-to-back SRAMs are 0.014 um apart and never overlap. The
reorder SRAMs are stacked flush with the east core edge, pins facing west, even
slots below. The upper one sits on the next multiple of 2.16 um, which leaves a
0.72 um gap inside the row halo.

Pair k lies under tile k and tile k+4, shifted west by 9 um (pair 0) to 24 um
(pair 3), because the reorder stack takes the east end of the SRAM row. The
crossbar joins every tile to every bank, so the shift matters only for the
longest distance. From tile 3 or 7 to the bank column of pair 0 it is 293 um
in x, against 284 um with the pairs centred under the tiles.


Placement of the blocks
=======================

Lower-left corners in um, as placed (``place_macro`` reports the same boxes):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_tile_0`` .. ``u_tile_3``
     - N
     - 34.128, 128.736, 223.344, 317.952
     - 349.650
   * - ``u_tile_4`` .. ``u_tile_7``
     - FS
     - 34.128, 128.736, 223.344, 317.952
     - 12.960
   * - ``g_bank[0,2,4,6].u_bank.u_sram.u_macro``
     - FN
     - 25.380, 115.128, 204.876, 294.624
     - 185.760
   * - ``g_bank[1,3,5,7].u_bank.u_sram.u_macro``
     - N
     - 81.864, 171.612, 261.360, 351.108
     - 185.760
   * - ``u_reorder_buffer.g_sram[0].u_sram.u_macro``
     - N
     - 407.376
     - 179.280
   * - ``u_reorder_buffer.g_sram[1].u_sram.u_macro``
     - N
     - 407.376
     - 226.800

``flow/mae_array/macros.tcl`` finds each group by master name and instance
name pattern, sorts it by the index in the name and fails if the count is not
8, 8 or 2. Every block is FIRM.


Keepouts and channels
=====================

- Rows stop 2 um from every block (the tap halo), so the tile channels, the
  back-to-back SRAM joints and the gap in the reorder stack hold no cells.
  No plain channel is wider than 3.62 um.
- A soft blockage 5 um deep runs along the pin edge of every tile and SRAM.
  It keeps global placement from packing the band registers and the bank
  logic against 759 tile pins and 523 SRAM pins, which need the room to escape.
  Buffers and legalization may still use it.
- A second soft blockage, 5 um deep, lies below the south end of each SRAM's
  pin edge, from 5 um outside the edge to 6 um inside it. The read-data pins
  end there, and the bank logic had gathered under the SRAM's corner, where its
  read-data wires turned in beneath the SRAM. Those corners held the only
  overflowing gcells of the top's global route (five to ten). With the
  blockage, the cells in the 11 by 5 um corner boxes of banks 3 and 4 went
  from 165 and 175 to 28 and 37, and the global route's one overflowing gcell
  lies elsewhere (*Top final repair*).
- The bands, the columns of the SRAM row, the APB strip and the tile row ends
  are logic regions, with no macro.
- Each bank pair's column is an exclusive region that holds that pair's bank
  logic (arbiter, slot mux, compare and result registers), 2 um inside the
  SRAM edges. The APB slave has an exclusive region in the APB strip west of
  the clock pin. Other cells stay out of both, and the strip east of the
  clock pin is left to the clock, reset and test port buffers.
- Note that the placers do not keep these regions. The floorplan script adds
  the cells to each region, which global and detailed placement do not read,
  and the placed top had 8,018 of its 12,035 region cells outside (*Top on
  the signed tile's views*, section Regions). With a group of each region's
  cells, which the placers read, global placement diverged (GPL-0305).
- The four flops of the egress's own reset gate are fixed in the row
  in front of ``dps_valid``, 3 um inside the east edge, before global
  placement. Placed freely, they joined the other ``rst_n`` loads in the die's
  west half, and the gate that forms ``dps_valid`` from them followed, so the
  deparser's valid crossed the die twice.


Current outline
===============

The figures above are those of the first floorplan, with the tile at
90.99 um. The outline was fixed at RTL freeze with the third-pass tile of
95.85 um: a 455.76 um core and a 460.08 um die, bands of 84.63 um and tile
channels of 3.942 um. The floorplan script sets this outline and prints the
side that the netlist would ask for beside it (455.76 um in the second pass's
floorplan log, so the two agree).


Pins
====

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Step
     - Position
   * - ``prs_valid``, ``prs_ready``, ``prs_data[255:0]``
     - west, M4
     - 0.288 um
     - centred on the spine, beside the ingress column
   * - ``dps_valid``, ``dps_ready``, ``dps_data[255:0]``
     - east, M4
     - 0.24 um
     - north band, from 5 um above the reorder stack
   * - ``clk``, ``rst_n``
     - south, M5
     - 0.96 um
     - ``clk`` at the centre of the edge
   * - APB and ``apb_clk``, ``apb_rst_n``
     - south, M5
     - 0.96 um
     - west of ``clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - 0.96 um
     - east of ``rst_n``

Each pin is on a routing track of its layer and reaches 0.5 um into the die.


Power grid
==========

The supply enters through full-area bumps on a 50 um pitch, VDD and VSS
alternating in both directions. On a 442.8 um die, a 9 x 9 array fits with
every 16 um pad inside the die. It is centred, so the outer bumps sit 21.4 um
from the die edges, and VDD takes the bumps where the row and column indices
add up to an even number (41 VDD, 40 VSS).

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch per net (um)
     - Connects to
   * - M9, vertical
     - whole die
     - 1.6
     - 5.4
     - bumps, M8 (cut pitch 0.114)
   * - M8, horizontal
     - SRAM row (174.96 to 282.96)
     - 1.6
     - 5.4
     - M7, tile M7 pins
   * - M8, horizontal
     - rest of the die
     - 1.6
     - 10.8
     - M7, tile M7 pins
   * - M7, vertical
     - over each SRAM
     - 0.544
     - 2.7
     - M6 (cut pitch 0.34 x 0.08), M8
   * - M6, horizontal
     - over each SRAM
     - 0.288
     - 2.7
     - M5
   * - M5, vertical
     - over each SRAM
     - 0.216
     - 2.16
     - SRAM rails on M4
   * - M7, vertical
     - logic regions
     - 0.288
     - 7.2
     - M2 rails through stacked vias, M8
   * - M1, M2
     - rows
     - 0.018
     - 0.54
     - cells

Notes on the choices:

- The top routes no signal above M7, so M8 and M9 carry power only. M9 runs at
  the densest pitch that its 1.0 um wide-metal spacing allows for 1.6 um
  straps (30% of the layer for each net), over the whole die and not only over
  the SRAM row. The early IR run showed that spreading on M9 from the pads is
  most of the drop everywhere, not only at the banks.
- Over the SRAM row, M8 runs at half its pitch elsewhere, and M6 and M7 run at
  2.7 um. On the first floorplan, M6 and M7 at 5.4 um gave 0.62% at SRAM power,
  and at 2.7 um 0.48%. Wider M5 straps changed nothing.
- Between M6 and M7 the via arrays use a cut pitch of 0.34 x 0.08 um, and
  between M8 and M9 0.114 um, because the default arrays break the kit's cut
  spacing rules.
- Over the logic regions M7 runs at 7.2 um, where the first pass had 10.8 um.
  Its sign-off run read 2.0037% on VDD at the die centre, in the bank logic
  between banks 4 and 5, against the top's 2.0% (*Top first pass*). The
  straps keep the via arrays of the first pass, which passed the kit's rules,
  and take 4% of the M7 tracks.
- The tiles bring their supply as M7 straps (0.544 um, pairs every 10.8 um).
  The M8 mesh crosses every one of them over the tile and connects to it.
- The bump pads are the VDD and VSS pins of the top. Each is the piece of one
  M9 strap of the pad's net under the pad, 1.6 x 16 um. The sign-off feed
  points (one on each such strap, at the bump centre) are written to
  ``build/mae_array/reports/bump_sources.toml`` by the grid script. The pins
  are made after the grid generator has run. Made before it, they were
  obstructions to it, and it cut each M9 strap 20 to 30 um short of every
  bump of the other net, which broke all straps at each bump row and left V8
  arrays 20 nm tall at some cut ends (the first pass's V8.AUX.1 markers).


Early IR run
============

``make mae_array-sram_ir`` runs ``flow/mae_array/sram_ir.tcl`` on the grid
database. It models exactly the following:

- Load: only the SRAMs draw current, 9 mW for each ``fakeram7_256x256`` and
  4 mW for each ``fakeram7_64x256`` (80 mW in all), given to OpenROAD's
  analyzer as fixed instance powers with ``set_pdnsim_inst_power``. The
  analyzer divides each instance's current evenly over the grid nodes of its
  supply pins, which are the M4-M5 via points over the macro. No SRAM Liberty
  is read, so no activity-based power is added, and the tiles, taps and
  standard cells draw nothing.
- Supply: 0.63 V on VDD and 0 V on VSS. Each rail is solved on its own.
- Sources: every M9 grid node inside a bump pad of the net (16 x 16 um, 41 VDD
  and 40 VSS pads) is held at the supply voltage, with no package resistance.
- Resistance: the platform's values for M1 to M7 and for the vias (per cut),
  and 8.4e-3 and 8.9e-3 kohm/um at minimum width for M8 and M9 (0.34 and 0.36
  ohm per square).

The run repeats at 1.25 times that power. Results on the first floorplan of
the synthesized top (core 438.48 um):

.. list-table::
   :header-rows: 1

   * - Rail
     - SRAM power
     - Worst drop
     - Share of 0.63 V
   * - VDD
     - 80 mW
     - 2.82 mV
     - 0.45%
   * - VSS
     - 80 mW
     - 3.10 mV
     - 0.49%
   * - VDD
     - 100 mW
     - 3.52 mV
     - 0.56%
   * - VSS
     - 100 mW
     - 3.88 mV
     - 0.62%

The worst points are over bank 1 (VDD) and banks 1 and 2 (VSS). The run also writes the drop maps
on M4 and M9 for each rail (``build/mae_array/reports/sram_ir_*.png``). The
top's budget at virus power is 2.0% per rail, so the SRAMs alone use about a
quarter of it. The tiles' currents and the top's own cells come on top in the
virus run.

Top region packing probe
========================

The one overflowing gcell of the top's global route by ``make`` (a7428cb) lies on M6 over bank 5, near
its pin edge, and four of its five nets are bank 5's own (*Top final repair*). The placement of the top
on this RTL shows why: global placement does not keep the bank columns, and each bank's cells spread
across the SRAM row towards the die centre. Read from the trial's placed database (9eb9c5d on the tile's
tree-stage views)::

    bank 0: 1743 cells, mean (125.4, 216.4), x 63.1..245.6     column 0 at x 51.45..73.38
    bank 5: 1630 cells, mean (258.1, 216.2), x 176.0..336.5    column 2 at x 236.35..258.28, SRAM 5 at 260.28..293.53

Bank 5's cells east of its SRAM reach the SRAM's pins, which face west to column 2, only across the
SRAM, on M5 to M7 between the grid's straps.

Probe
-----

A probe packed each region's cells into its box right after global placement, keeping their relative
order, before the port buffers and the electrical repair (stage scripts by hand, eight threads, from
the trial's scan database). The columns have room::

    region bank_column_0: 2667 cells, 1662 outside before packing, cell area 362 um2 in 1842 um2 (20%)
    region bank_column_2: 2662 cells, 1400 outside before packing, cell area 361 um2 in 1842 um2 (20%)
    region apb_strip: 1401 cells, 1399 outside before packing, cell area 212 um2 in 2418 um2 (9%)

Timing did not survive it:

.. list-table::
   :header-rows: 1

   * - stage
     - trial (global placement free)
     - probe (regions packed)
   * - global placement, WNS / TNS
     - -9.4 / -11.4 ps
     - -1,253.3 / -307,307.7 ps
   * - detailed placement, WNS / TNS
     - (tree stage +15.3 / 0 ps)
     - -777.1 / -249,544.7 ps
   * - worst path
     - ``bank_retry[9]`` to bank 1's ``lookup_tag[4]``, 12 levels
     - ``bank_retry[4]`` to bank 0's ``lookup_tag[23]``, 28 levels

The request flags (``bank_retry``, ``bank_fresh``) are top-level flops, and global placement put them at
the die centre, (242.7, 270.5) um, in both runs. Bank 0's ``lookup_tag[23]`` moved only from (66.8,
192.2) to (51.8, 204.7) um. The loss comes from the bank's arbitration and slot mux, which the packing
took from the centre, next to the flags and the band wires, to the column, while the top-level cells on
the same paths stayed where global placement had put them: those paths now cross the half-die and back.
The probe was stopped at the tree stage and not routed.

Outcome
-------

Packing after global placement is not adopted. The columns can hold their cells at 20%, but the cells
must be placed together with the top-level logic on their paths, which is what a region the placer
reads would do; with a group of each region's cells global placement diverged earlier (GPL-0305, *Top
on the signed tile's views*). The floorplan target on region cells stays open, and the overflow over
bank 5 has no fix from this side.

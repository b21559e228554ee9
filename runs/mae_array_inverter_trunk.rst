Top clock trunk of inverters
============================

The tiles' latest flops sat near 597 ps on the route of b87387a before the 5% derate that the flat
script applies, so the trunk to the tile pins had to get faster. The trunk's path to a north pin has six
stages and about 450 um of wire, and the stages' own delay is most of it: in a sta probe of four stages,
each loaded with 30 fF at SS, four ``INVx13`` took 106.0 ps and four ``BUFx12f`` 144.4 ps (45 fF: 140.6
against 174.4 ps). Larger buffers had already been slower on the trunk (*Top clock on the global
route*, section Trunk rows).

These runs were made on a new build machine whose build cache was empty. The tile was rebuilt by
``make`` at the same time, so the top's trials used timing views written from the rebuilt tile's
tree-stage database (``VIEW_SOURCE=7_cts.odb``), and the top's synthesis and placement from commit
a700c89. Their figures are trials of the trunk and are not the top's build.

First trial
-----------

The trunk's repeaters became ``INVx13``, an H whose pins would see the inverted clock takes one more,
and a feed that leaves an inverted trunk net starts with an ``INVx13``. The tile pins came later, not
earlier::

    trunk round 2: south rows 293.8 ps, north 289.3 ps, gap -4.5 ps
    trunk round 1: south rows 332.3 ps, north 321.5 ps, gap -10.8 ps    (with the feeds)
    clock taps round 4: target 569.0 ps, taps -16.1 to 12.5 ps from it, 0 changed

A walk from a north pin back to the port showed two causes:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - cell delay (ps)
     - loads
   * - ``wire28621``
     - ``BUFx12f``
     - 27.9
     - 3
   * - ``clk_trunk_root``
     - ``INVx13``
     - 14.4
     - 2
   * - ``clk_trunk_north_c_1``
     - ``INVx13``
     - 39.5
     - 7
   * - ``clk_trunk_north_h0_1``
     - ``INVx13``
     - 44.5
     - 7

- The first repair of the clock nets ran while the taps still hung on the port net, which then spanned
  the die. It put 20 buffers on it, and one of them stayed between the port and the trunk's root, with
  the rest of its tree hanging on it after the feeds had taken the taps.
- The feeds' ``INVx13`` heads load the trunk with 7.2 fF each, against 2.3 fF for a ``BUFx12f``. The
  stages that carry five feeds took 40 to 45 ps instead of 23 to 27 ps.

Second trial
------------

The taps now leave the port net before the trunk's nets are repaired, and a feed from an inverted net
starts with an ``INVx4`` (2.3 fF) ahead of its ``BUFx12f`` head (commit 9d7d15d)::

    trunk round 2: south rows 276.4 ps, north 271.8 ps, gap -4.6 ps
    trunk round 0: south rows 284.2 ps, north 289.0 ps, gap 4.9 ps      (with the feeds)
    clock taps round 4: target 527.5 ps, taps -14.8 to 16.7 ps from it, 0 changed

    cts   setup +15.0 ps (TNS 0), hold -83.6 ps (left to the route), 51,867 cells, 51.72%

.. image:: mae_array_inverter_trunk_cts.png
   :width: 600

From the port to ``u_tile_0/clk``:

.. list-table::
   :header-rows: 1

   * - stage
     - cell delay (ps)
     - wire after it (ps)
     - loads
   * - ``clk_trunk_root``
     - 16.1
     - 19.6
     - 2
   * - ``clk_trunk_branch_1``
     - 23.8
     - 14.6
     - 3
   * - ``clk_trunk_north_a_1``
     - 20.8
     - 16.6
     - 4
   * - ``clk_trunk_north_b_1``
     - 25.9
     - 14.6
     - 4
   * - ``clk_trunk_north_c_1``
     - 31.5
     - 22.0
     - 7
   * - ``clk_trunk_north_h0_1``
     - 40.3
     - 27.7
     - 6

The pin arrives at 291.5 ps, of which 18.0 ps come before the root (the port's driving cell).

.. list-table::
   :header-rows: 1

   * - tree stage
     - tile pins (ps)
     - target (ps)
     - setup (ps)
   * - ``BUFx12f`` trunk (fe0d44d, signed tile's views)
     - 301.8 to 308.8
     - 531.6
     - -25.8
   * - ``INVx13`` trunk (9d7d15d, tile's tree-stage views)
     - 284.2 to 291.5
     - 527.5
     - +15.0

The tile pins come about 13 ps earlier. The target falls only by 4 ps, because the tile's tree-stage
views put its own insertion at 204.7 to 271.6 ps (mean 238.1 ps), against 197.8 to 254.6 ps (mean
226.2 ps) in the signed tile's. With the signed tile's figures the same trunk gives a target near 514 ps
and the tile's latest flops near 543 ps on this estimate. The flat script's 5% derate turns a late
arrival of 571 ps into 600 ps, so about 28 ps are left for what the route adds to the trunk; the route
of b87387a added about 35 ps.

Global route of the second trial
--------------------------------

The global-route stage of a700c89 ran on the second trial's tree stage (eight threads, beside the
tile's detailed route and ECO rounds, which took most of the machine). Its first route took 40 min and
left 53 overflowing gcells before repair (85 in the run of fe0d44d), 17 on M6 and 28 on M7. The tail of
the stage got further than in fe0d44d, past the hold SPEF that had stopped it::

    repair_design        1,257 slew violations, 1,904 buffers in 1,167 nets (about 65 min)
    first setup repair   -25.6 ps, one endpoint left (dps_valid)
    tap rounds           target 557.5 ps, taps -37.0 to +37.2 ps, then -15.5 to +16.4 ps
    second repair_design 458 slew violations, 574 buffers in 444 nets
    final setup repair   -45.3 ps, one endpoint left (dps_valid, the deparser's valid output)
    hold repair          with the routed parasitics of 1282 clock nets
                         6,422 endpoints, down to -105.3 ps (u_south_chain stage 1 out_data[254] SE)

The hold repair met hold with 310 buffers, and the stage wrote its database after 3 h 39 min::

    groute   setup -50.5 ps (TNS -1,401.1 ps), hold +0.3 ps, 11 overflowing gcells, 62,461 cells, 52.24%,
             slew over 320 ps at a few pins (362.8 ps at place20634/A)

       slack  depth  path
       -50.5   16  bank_retry[49]$_SDFF_PN0_/QN -> g_bank[6].u_bank/lookup_tag[25]$_DFF_P_/D
       -45.3    9  egress_out_valid$_SDFF_PN0_/QN -> dps_valid
       -42.3    8  cfg_entry[0]$_SDFFE_PN0P_/QN -> u_tile_0/cfg_entry[0]

The worst path carries two hold buffers of the final repair (43.3 and 33.7 ps), and its launch clock
comes at 553.0 ps against a capture at 470.3 ps with the early derate (16.2 ps of pessimism given back).
The hold repair thus still buys hold with setup where launch and capture taps are fed from different
trunk points.

On the route the target rose by 30.0 ps (527.5 to 557.5 ps), as in the run of fe0d44d (30.4 ps). With
the signed tile's figures that puts the tile's latest flops near 573 ps before the derate, about 602 ps
with it, so insertion is still open by a few picoseconds.

Before the hold repair every register-to-register path met setup on the final route's estimate, and the
one miss was the output port ``dps_valid``: its register, ``egress_out_valid``, is timed against the port budget from the mean
clock arrival, and the route moved its tap later.

Tile rebuilt on the new machine
-------------------------------

``make mae_tile`` at commit a700c89, from an empty build folder at the tile's thread counts, gave the
same final DEF and netlist as the signed tile (*Top clock on the global route*, section Tile rebuilt
from a clean clone)::

    ce058ca5e89a1921327d25341c385aa0  build/mae_tile/final.def
    a812c2d078e50099a92252dba0632291  build/mae_tile/final.v

It took about 6 h 35 min, most of it in the detailed route and the two ECO rounds, which shared the machine
with the top's trial global route. The tile's ``signoff run`` was not repeated on this build. The changes
of commit 9d7d15d lie on the trunk and feed code, which only a level with blocks runs, so the tile's
scripts behave as before.

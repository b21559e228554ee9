Top ECO and sign-off
====================

The top's detailed route from the global route of 5cb714e (0 router violations, *Top global route with
the router's rip-up rounds*) was taken through an ECO round, a new SLVT swap stage, the final stage, the
GDS and sign-off, all by ``make`` on the current RTL and the signed tile's views.

Final stage on the route
------------------------

The final stage first ran on the routed database as it stood (commit bf6ef74, eight threads, 3 min). Its
report on the flow's own extraction read setup -18.8 ps at SS (TNS -50.5 ps, six endpoints on the bank 5
result and bank 0 and 4 lookup paths), hold +6.3 ps in function mode and 25 pins over the 320 ps slew
limit, all on routed wires. The placement estimate of the route stage had read -34.6 ps.

ECO round
---------

The top's routing settings now name one ECO round, ``clock_slew electrical setup hold``, with the typical
corner loaded beside SS and FF, setup repaired to 20 ps and hold to 10 ps. Since those settings are an
input of the global-route and route stages, their stamps were rewritten in the build folder by hand
after the change; neither stage reads the new variables. The round ran by ``make`` at twelve threads in
1 h 37 min (``reports/eco_figures.txt``)::

    routed, extracted               setup_wns_ps  -18.8  hold_wns_ps  -9.7  slew_pins  25
    clock pins read at typical 10848, over 55 ps on 1 nets
    after repair_design (estimates) setup_wns_ps   -5.9  hold_wns_ps  -9.7  slew_pins   7
    electrical: 6 nets split
    after repair (estimates)        setup_wns_ps   20.2  hold_wns_ps  10.0  slew_pins   0
    changed cells 673, changed nets 1373, wires removed 770
    routed again, extracted         setup_wns_ps   -8.2  hold_wns_ps   1.5  slew_pins   5
    router_violations 0

The route from the guides of every net took 1 h 26 min (26,454, 4,302, 3,116, 149, 5, 2, 2 and 0
violations), about as long as the first. It moved the nets that the repair had not touched, and left one
endpoint at -8.2 ps (``bank_fresh[2]`` into bank 0's ``lookup_tag[58]``, 13 cells) and five pins over
the slew limit, the worst ``rebuffer28633/A`` at 414 ps. Each of the five is the input of a buffer fed
by a BUFx2 that the round's own repair had placed on the placement estimate.

SLVT swap
---------

An SLVT cell of the kit has the outline and pins of its LVT and RVT twins and differs only in its
implant layers, so a swap leaves every wire where it is. The new stage (``flow/scripts/vt_swap.tcl``,
``12_vt.odb``) extracts the routed database, finds the setup paths under 5 ps and the hold paths under
2 ps in one search, and swaps the cells on them. The first trials aborted in the timer whenever a search
followed a swap or a timing query ran while the found paths were still being read, so every swap is now
chosen before the first is made. In those trials the five slew pins' drivers, swapped to SLVT, left all
five over the limit, and that step was dropped. The run by ``make`` (eight threads, two sessions of
4 min each since 3ded488, see Sign-off run)::

    extracted                    setup_wns_ps  -8.2  hold_wns_ps  -0.9  slew_pins  5
    setup paths, 23 to SLVT      setup_wns_ps   9.1  hold_wns_ps  -0.9  slew_pins  5
    hold paths, 1 to RVT         setup_wns_ps   9.1  hold_wns_ps  -0.9  slew_pins  5
    24 swapped, extracted        setup_wns_ps   9.1  hold_wns_ps  -0.9  slew_pins  5

The hold figure is read with ``scan_en`` free; in function mode the stage reads hold +6.6 ps. The final
stage on ``12_vt.odb`` reads setup +9.1 ps at SS (TNS 0), and the final-figures check passes (SLVT 0.04%
of the cells, utilization 52.03%, widest plain channel 3.942 um). On the final netlist the scan shift
simulation flushes all 17 chains (3,468 cycles in 495 s), and the four-state simulation finds no
unknown control output after reset.

.. image:: mae_array_eco_final.png
   :width: 480
   :alt: final top level after the ECO round and the SLVT swap

Incremental route of the slew nets (probe)
------------------------------------------

A probe on ``12_vt.odb`` ran ``repair_design`` against the extracted wires, which left one slew pin on
the estimate with 65 changed nets, removed the wires of those nets only, ended the incremental global
route and started the detailed router at four threads. The router routed the whole die again over the
kept wires: 231,563 violations at 10% of its first iteration, after 8 minutes, where it was stopped. The
tile's third pass had seen the same (*Tile third pass*). The five slew pins have no fix yet.

Sign-off run
------------

``signoff run signoff/mae_array.toml`` on commit 81cc3fb (the swap stage), from the repository, in two
runs side by side: every check but drc at eight threads with ``--record``, and drc alone at four threads.
From the first::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim, mutants, grid, parasitics,
          corners, crossings
    FAIL  rtl          nothing fails under the pending row mae_array:rtl: remove the row
    FAIL  lvs          nothing fails under the pending row mae_array:lvs: remove the row
    FAIL  slack        nothing fails under the pending row mae_array:slack: remove the row
    OPEN  electrical   fail slew/func/SS: 5 pins over; worst rebuffer28633/A 0.4142 ns (at most 0.32)
                       fail slew/func/TT: 2 pins over; worst rebuffer28633/A 0.3443 ns
    OPEN  clocks       fail port_skew/func/SS/clk: 0.058021 ns (at most 0.05),
                       g_bank[0].u_bank/lookup_tag[31]$_DFF_P_/CLK at 0.404, mean 0.462; 1 of 791 port registers over
    FAIL  macros       nothing fails under the pending row mae_array:macros: remove the row
    PASS  power, sdc, exceptions, placement, constrained, goals
    OPEN  ir           fail drop/VDD: 2.9267 % (at most 2), 20.5 mV at clk_feed_r21_head (236.952, 222.21)
    OPEN  routing      fail rules/Corner_Spacing/M2: 570 ... /M3: 4080, /M4: 3535, /M5: 2528, /M6: 38, /M7: 19,
                       Lef58EolKeepOut 15, Lef58SpacingEndOfLine 5, Metal_Spacing 3
    FAIL  levels       nothing fails under the pending row mae_array:levels: remove the row
    SIGNOFF FAIL mae_array (not signed off): 19 passed; failed: rtl, macros, lvs, slack, levels;
                 open: routing, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
                 record; not run: drc

The rtl, lvs, slack, macros and levels checks now pass, and fail only because the pending rows from the
first pass were still listed; those rows are removed.

The routing misses come from the swap stage. It wrote ``12_vt.odb`` after extracting the wires, and
extraction drops the router's patches (the database was 903 MB against 928 MB for the ECO round's). The
tile's third pass had met the same, and the flow's other stages write their database first. The stage
now runs in two sessions (3ded488): the first extracts and chooses the swaps, and the second
makes them on the database as read and writes it before its own extraction. Its database is 928 MB, as
the ECO round's, and the second session reads the same figures as the first after the swaps.

The final stage and the GDS were built again from it by ``make``, and a second run checked what the
database could change (``--only routing,lvs,slack,clocks,electrical,parasitics,placement,equiv,rtl``,
twelve threads, commit 3ded488 with the records of later commits)::

    PASS  equiv, rtl, placement, parasitics
    PASS  lvs          7 of 7 items passed, 1967 s
    PASS  slack        42 of 42 items passed, 2350 s
    OPEN  electrical   the same 5 pins at SS and 2 at TT
    OPEN  clocks       the same port register, 58.0 ps

    FAIL  routing      6 of 7 items passed, 4499 s
                       fail pending/*: nothing fails under the pending row mae_array:routing: remove the row

The routing check passes on the mended database (every rule and connection), and its pending row is
removed. LVS passes with the abstract that blocks the whole die (*Top grid cuts and tile abstract
strips*): the nine shorts of the first pass are gone. The slack check passes in every mode at every
corner: setup +9.1 ps at SS, +203.9 ps at TT and +282.0 ps at FF in function mode, hold +16.0 ps at SS,
+10.8 ps at TT and +2.3 ps at FF in both modes. Clock slew passes, and one port register of 791 is
clocked 58.0 ps before their mean.

The virus run draws 150 mW. VDD drops 2.93% against 2%, but only 37 of its 3,193,127 nodes lie over
2%, all in one spot at the left ends of rows beside bank 4's SRAM (x 236.4 to 239.6 um, y 222.2 to
223.8 um, inside the SRAM's soft keepout that ends at 239.35 um). The register chain that feeds the clock
taps sits there: ``clk_trunk_register_2`` and the heads of seven tap feeds (``clk_feed_r21_head`` and
others, BUFx12f), which toggle every cycle. The rest of the die lies under 2%, and VSS drops 1.48%. The
drop maps of the run (``make drop-map-mae_array``) name the same spot first. A read of the final
database's supply shapes there shows why. The rows of bank 4's logic column start at x 236.36 um, east
of the SRAM's halo, and their M1 and M2 rails meet the core grid only where an M7 strap crosses them,
every 7.2 um. The first VSS strap is at x 237.8 um, but the first VDD strap is at x 241.4 um, so the
BUFx12f heads at x 236.5 to 237.2 um draw their current through 5 um of 18 nm rail. No fix was made. A
VDD strap at the west edge of each column, or the register chain placed under a VDD strap, would
shorten that path, and either needs a new placement or grid and a new route.

.. image:: mae_array_drop_vdd.png
   :width: 420
   :alt: static VDD drop of the top at virus power

The project's IR map on that run's voltage files, at 1.25
times the virus power, passes: the worst tile placement with the tile's own drop is at 0.63% (``u_tile_6``,
VSS; VDD 0.62% at ``u_tile_5``), against 3%. This is an estimate and not a sign-off result. Sign-off's
power report says "each mae_tile counts with the 3.426 mW of its own run", so the top's run gives each
tile one total figure and not the tile's measured current at each supply pin.

DRC
---

The drc run beside the first sign-off run (four threads, 6,008 s) ended on the swap stage's first
database, whose GDS lacked the router's patches. It failed seven rules that stock blocks do not break,
from the same cause as the routing misses::

    fail rule/M2.S.6: 546 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/M3.S.6: 3030 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/V1.M2.EN.2: 43577 of 'enclosure of V1 by M2 on one side : 5nm'
    (and M2.S.2 2, M3.S.2 1, M4.S.2 8, V1.S.3 13)

``signoff run signoff/mae_array.toml --only drc -j 12`` on the GDS of the mended database (commit
68cf15f, the same final GDS as 3ded488) passes every judged rule in 2,577 s::

    FAIL  drc          3 of 4 items passed, 2577 s
            fail pending/*: nothing fails under the pending row mae_array:drc: remove the row
            note: the deck ran on 442 of the die's 2209 windows; --seed draws others
            note: 456333 markers lie in 18 rules that stock blocks break too, and are not judged

The check's own draw of windows covers a fifth of the die; the other windows were not run. The
pending row is removed.

Flat timing
-----------

``make -k flat-timing`` on both final netlists and parasitics::

    func  SS   setup -57.3 ps (TNS -152.7 ps)   hold +11.9 ps   insertion 557.5 ps   skew 149.5 ps
    func  FF   setup +259.8 ps                  hold -4.8 ps    insertion 371.9 ps   skew 107.6 ps
    shift SS   setup +445.5 ps                  hold +11.9 ps   insertion 557.5 ps   skew 149.5 ps
    shift FF   setup +711.9 ps                  hold -4.8 ps    insertion 371.9 ps   skew 107.6 ps

Insertion is now within 600 ps (732.6 ps on the first pass). The worst setup path runs from
``cfg_profile[2]`` to tile 0's ``write_profile[2]``: its last top buffer drives 91.9 fF at 250 ps of
slew into four tiles, and the tile's first hold buffer then takes 283 ps with its wire. The capture flop
inside the tile is clocked 51.7 ps before the launching register. The worst hold paths run from the
top's ``dsp_data`` registers into tile 3's dispatch port, with the tile's flops clocked about 100 ps
after the top's.

Not done
--------

- The five slew pins, the port register's skew, the VDD spot at the register chain and the flat setup,
  hold and skew misses have no fix.

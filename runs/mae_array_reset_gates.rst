Top global route on the new reset gates
=======================================

The build machine was new, with an empty build folder, and the top's RTL had changed at its two port
gates (*Short core reset*). While the tile was rebuilt by ``make``, the top was built by ``make`` to
global route on timing views written from the tile's tree-stage database, eight threads, commit 9eb9c5d.
That tile database came from the first form of the tile's assertion change (841107e), whose netlist has
other internal net names than the signed tile's but the same function and pins. The figures are a trial:
the top's real run takes the rebuilt tile's routed views.

Trial by make
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold
     - cells
     - utilization
   * - tree stage
     - +15.3 / 0 ps
     - -71.0 ps (left to the route)
     - 51,748
     - 51.72%
   * - global route (1 h 58 min)
     - +15.2 / 0 ps
     - +6.0 ps
     - 56,452
     - 51.99%

The stage stopped on its overflow, as it must::

    setup round 1 done
    hold endpoints under margin with setup to spare: 38, buffered
    overflowing gcells 3

The first and the second full route had none (total overflow 0 on every layer). The three gcells came
with the incremental routes after them, where the final repair had put in 3,111 hold buffers: each is
over by one track, in the band south of the SRAM row, at (158.46, 165.30), (208.62, 174.42) and
(216.03, 174.42) um, on request band tags and bank nets. The gcell over bank 5 of the last route by
``make`` (a7428cb) is clear here. So the overflow moves from run to run and always comes from the
incremental routes, which route each changed net alone, without the congestion iterations of a full
route.

On the route the clock target rose from 495.1 ps at the tree stage to 572.9 ps, and the taps settled
within 16.2 ps of it. These are the tile's tree-stage views, whose clock insertion is not the routed
tile's, so the figure says nothing yet about the 600 ps budget.

First repair on read-back parasitics (probe)
--------------------------------------------

The first electrical repair after the first route runs on global-route parasitics, and each change
re-routes its nets at once. A probe on the trial's tree-stage database (four threads) made the first
route, read its parasitics back from a SPEF over the placement estimate, and repaired on them::

    probe spef read Thu Dec 24 07:40:34 UTC 2026
    probe repair_design done Thu Dec 24 07:40:47 UTC 2026
    worst slack max -255.1
    probe repair_timing done Thu Dec 24 07:42:13 UTC 2026
    worst slack max -52.3

.. list-table::
   :header-rows: 1

   * - first repair
     - slew violations
     - buffers
     - resized
     - setup after it
   * - on global-route parasitics (trial)
     - 884
     - 1,200 in 805 nets
     - 165
     - -63.9 ps
   * - read back (probe)
     - 875
     - 643 in 793 nets
     - 158
     - -52.3 ps

The second full route routes every changed net either way. Built into the global-route stage and run
on the trial's tree-stage database (eight threads), the read-back repair gave the same first repair,
but the next step, the clock taps' first incremental route, stopped OpenROAD::

    clock feeds read back: 40 feeds, 0 taps without a feed of their own
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     8# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The repair had added 643 buffers whose nets no route held when the incremental route began. The change
was taken out again. It would need the repaired nets routed before the taps' routes, which costs a full
route of its own, about 16 minutes.

Overflow rounds (trial, not adopted)
------------------------------------

A probe that loaded the trial's stopped database and routed the congested nets again in an incremental
route did nothing. The step was then built into the stage itself, after the hold buffers: up to three
rounds, each disconnecting every non-clock net of the congestion report from one pin and connecting it
back inside an incremental route, so that the route would take the net out and route it again. The whole
stage ran again from the trial's tree-stage database (eight threads, 1 h 52 min) and repeated the trial
exactly, up to the rounds::

    hold endpoints under margin with setup to spare: 38, buffered
    overflow round 1: 34 nets routed again
    overflow round 2: 34 nets routed again
    overflow round 3: 34 nets routed again
    overflowing gcells 3

The same three gcells stayed. Those incremental routes ended with ``-allow_congestion``, which turns off
the router's own rip-up rounds (runs, *Top global route with the router's rip-up rounds*). The step is not
in the flow.

Not done
--------

- The layout picture of the stopped route, kept beside this record, shows the top's own cells packed densest in a block south of banks 2 and 3, and
  the three gcells lie in and beside it. Which logic fills that block was not read.
- The three gcells have no fix here. Both full routes are clean, the gcells come from the incremental
  routes after the final repair, and they move from run to run.
- None of these routes was detailed-routed, and none used the rebuilt tile's routed views.

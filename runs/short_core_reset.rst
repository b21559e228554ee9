Short core reset
================

A core reset shorter than the release pipeline opened the parser and deparser ports before the logic
behind them had been reset, and the tile's assertions fired after a reset of a few cycles in traffic.
Both were found in bench runs with ``rst_n`` pulses placed between clock edges, which no run had before.

Cause
-----

``prs_ready`` and ``dps_valid`` were each ANDed with a two-flop reset synchronizer of their own, which
released at the second ``clk`` edge after ``rst_n`` rose. The logic behind the ports is reset only through
the release pipeline, whose stages are plain flops behind the core synchronizer. For a pulse with no
rising edge inside, the egress (stage 2) is reset at the third and fourth edges after the rise and the
ingress (stage 3) at the fourth and fifth. From the second edge on, the ingress's ``ready`` flop and the
egress's output register still held their values from before the reset, so the parser transferred vectors
that the reset then cleared, and the deparser took a vector from before the reset.

The tile's ``response_latency``, ``response_requested`` and ``single_lookup`` properties look back
``ROUND_TRIP`` - 1 cycles with ``$past`` and were disabled only while the tile's ``reset_n`` was low. After
a reset of fewer edges than that, the look-back reached a request issued before the reset, whose response
the reset had dropped in the response band. The vectors, their order and the counters were right.

Fix
---

- Each port's gate is now a chain of flops that ``rst_n`` clears at once (``mae_reset_sync`` with a stage
  count). It releases at the last edge at which the pipeline resets the logic behind the port: the fifth
  edge at the parser port and the fourth at the deparser port (841107e). With a pulse that has edges
  inside, the pipeline resets that logic earlier and the gate still releases at the same edge after the
  rise. If the gate's first flop resolves one edge earlier than the core synchronizer's, the gate opens at
  the first edge at which the logic is reset, which clears ``ready`` and the output register at that edge.
- The tile's look-back properties hold only where ``reset_n`` has read high at the last ``ROUND_TRIP``
  edges, written out in each property as ``$past`` terms. The first form (841107e) used a counter of its
  own, and although synthesis leaves it out with the assertions, the tile's synthesized netlist came out
  with other internal net names, and its global route on that netlist ended with 103 overflowing gcells
  at the pin edge, over the 40 that the tile allows, where the signed tile had about 30. The second form,
  a ``let`` (547271e), kept the netlist but Icarus has no ``let``, so the four-state simulation of the RTL
  did not compile. With the terms written out, the tile's synthesized netlist equals the one before the
  change byte for byte, both levels' four-state RTL runs pass, and with the response delay of
  ``response_latency`` off by one the guarded checks fail all twelve runs.
- ``read_select_held`` in the command executor is written as a boolean instead of an implication, which
  Icarus could not parse either: the top's four-state RTL run had not compiled since that assertion came
  in (commit 1997ae9). The other assertions of the RTL were read: ``read_select_held`` looks back one cycle at a
  register that the reset clears, and ``free_thread_available`` and ``response_expected`` do not look
  back, so they stay as they were.
- The deparser gate's four flops are fixed in front of ``dps_valid`` as the two synchronizer flops were
  (9eb9c5d).

Bench
-----

reset_core gained nine pulses in full traffic, four with no rising ``clk`` edge inside and five with one,
and random six core resets with two to four edges inside during lookups in every tile (*Verification*,
section Runs). The bench now also checks ``prs_ready`` at every change, both ports at the rise of
``rst_n``, and that no vector of a packet dropped by the reset leaves afterwards. Verilator evaluates the
tile's assertions without ``--assert``. On the RTL before the fix, a 0.3-period pulse with no edge inside
gave::

    ERROR 11622.50 ns cycle 11623: prs_ready rose while CTRL.enable is 0
    ERROR 11623.50 ns cycle 11623: parser transfer while CTRL.enable is 0
    ERROR 11623.50 ns cycle 11623: vector of a packet dropped by a core reset on the deparser port: 0b6e03db...96d9
    [11626000] %Error: mae_tile.sv:274: Assertion failed in mae_array_tb.dut.u_tile_1.response_latency

a 0.4-period pulse with one edge inside::

    ERROR 11623.50 ns cycle 11624: prs_ready rose while CTRL.enable is 0
    ERROR 11624.50 ns cycle 11624: parser transfer while CTRL.enable is 0
    [11627000] %Error: mae_tile.sv:274: Assertion failed in mae_array_tb.dut.u_tile_0.response_latency

and a reset of 1.9 periods with two edges inside, in traffic::

    [12734000] %Error: mae_tile.sv:274: Assertion failed in mae_array_tb.dut.u_tile_1.response_latency: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - case
     - before the fix
     - after
   * - pulses with no edge inside (four widths)
     - each fails: ``prs_ready`` opens, transfers lost, a dropped vector leaves, ``response_latency``
     - pass
   * - pulses with one edge inside (five widths)
     - each fails: ``prs_ready`` open for one cycle, one transfer lost, ``response_latency``
     - pass
   * - traffic resets with two edges inside (two)
     - ``response_latency`` fails
     - pass
   * - traffic resets with three and four edges inside (four)
     - pass in the default build; all six traffic resets fail with both spares and five threads an engine
     - pass
   * - all twelve runs
     - reset_core and random fail
     - BENCH PASS, about 5.4 s of CPU in all

With the assertions off (``+verilator+noassert``) random passed on the old RTL, so only the assertions see
the second fault. A sweep of widths from 1.7 to 3.9 periods at six positions failed in the default build
exactly where two edges lay inside.

Tile rebuild and sign-off
-------------------------

The build folder was empty, so ``make mae_tile`` rebuilt the tile at commit 547271e, whose synthesized
netlist equals that of acb692b. Global route left 4 overflowing gcells (the tile allows 40), and the
detailed route reached 0 violations in its fifth iteration (14,270, 3,128, 2,701, 65, 0; 42 min at ten
threads). The final DEF and netlist are those of the signed fourth pass::

    ce058ca5e89a1921327d25341c385aa0  build/mae_tile/final.def
    a812c2d078e50099a92252dba0632291  build/mae_tile/final.v

``signoff run signoff/mae_tile.toml -j 8`` on commit acb692b, with the new bench cases, in 12.3 min::

    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 673 s
    PASS  ir           2 of 2 items passed, 738 s
    SIGNOFF PASS mae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's own checks on that database pass: the scan shift through its four chains, the four-state
simulation of its RTL and of its final netlist, and the final figures (SLVT 0%, utilization 54.50%).

Not checked
-----------

- The build with both spare stages and five threads an engine passed reset_core and random after the
  fix, but contention fails in it, before and after the fix, since its timed races assume the default
  round trip. The bench cannot select that build.
- The pulses are placed in periods of a 1 ns ``clk``, with one ``apb_clk`` phase per run.
- The tile's netlists ran the new cases in sign-off's gate-level runs. The top's netlists have not: the
  top has not been rebuilt past global route on this RTL.

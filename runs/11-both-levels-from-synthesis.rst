Run 11: both levels from synthesis (top stopped in its ECO stage)
=================================================================

Run 11 was the first full run of the RTL after the freeze changes (credit in the cycle it
arrives, ``PHASE0.wr_high`` at 64, and the checks' reset wait) and of the flow changes that runs 9
and 10 had left untested: the partition's 15% slew and capacitance margin before routing, its
larger clock clusters, the top's grid without the supply overlap, the one-pass ECO and the
BUFx12f hub output drivers. It ran by ``make -j2 signoff NUM_CORES=10`` from a clean clone at
commit ``b5b07bc``, with 5 sign-off jobs for the partition and 14 for the top.

The partition's ECO stage was stopped before its reroute, the flow was moved to commit
``4fb7f84`` (slew repair by SLVT twins, no reroute in the partition's ECO), and the same command
resumed the run. The make target then stopped at the partition's sign-off, because
``--release`` and ``--record`` cannot go together, and the partition's sign-off was started by
hand with ``--record``. The top was stopped in its ECO stage when the machine was shut down. Its
databases and logs went with that machine, so this record gives the figures that were read from
the reports during the run and no report excerpts.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 108 s, 32,182 cells
   * - Placement
     - setup +55.6 ps, 32,595 cells, 53.2% utilization
   * - Clock tree
     - setup +36.1 ps, hold 13.9 ps (SS) and 11.6 ps (FF), 34,938 cells, skew 63 ps
   * - Global route
     - setup +41.8 ps, hold 18.7 and 15.0 ps, no overflow, 35,122 cells
   * - Detailed route
     - 8,023 s, 0 markers; setup -30.9 ps on the routed parasitics, 21 pins over the slew limit
   * - ECO
     - Vt swap of 284 cells to +16.1 ps; 2 of 3 slew drivers given their SLVT twins, 11 pins left
   * - Final
     - setup +16.1 ps, hold +11.3 ps (FF), SLVT 1.1%, power 19.0 mW, IR 0.198% (VDD) and 0.246%
       (VSS)

The sign-off run with ``--record`` ended SIGNOFF OPEN. Every check passed (clocks, drc, lvs,
routing, gatesim 24 of 24, ir, bench, mutants 30 of 30 and goals among them) except electrical,
which is listed in ``signoff/pending``: 11 pins over the limit at SS and 4 at TT and FF, worst
0.3422 ns against 0.32 ns on ``_44901_/A3``. They hang on three nets whose routed wires were
slower than the estimate: the placement buffer ``place1381`` (BUFx5, 21 loads), the AND2x2
``_36264_`` (16 loads) and the INVx1 ``_37881_`` (6 loads).

The repair inside each round of timing repair ran ``repair_design`` against the bare limits,
while the stages' first repair used the 15% margin. So a net that moves and legalization had
lengthened in the first round was judged in the second round without margin. Commit ``faf20ca``
gives that repair the stage's margins. It is tested by run 12.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan, grid, global placement
     - 42 s, 106 s (the supply overlap check passed), 68 s
   * - Clock tree
     - 384 s, setup +20.2 ps, hold 26.4 ps (SS) and 17.1 ps (FF), 14,586 cells
   * - Global route
     - setup +27.1 ps, hold 23.6 and 12.0 ps (FF)
   * - Detailed route
     - 2,228 s, 0 markers; setup +34.1 ps, hold -17.6 ps at ``u_chan_4/scan_in[2]``, 12 slew
       violations
   * - ECO
     - 61 slew and 1 capacitance repairs, 38 buffers and 590 hold buffers (hold +20.0 ps), then a
       full reroute, at iteration 1 after 6,668 markers in iteration 0 when the run was stopped

Not run: the top's ECO to its end, its final stage, views and sign-off, the project's checks and
the hand-off of both levels. The partition's ``--release`` run was started and did not finish.

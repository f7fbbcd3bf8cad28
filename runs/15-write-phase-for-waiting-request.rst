Run 15: both levels on the RTL of the write phase for a waiting request (not finished)
======================================================================================

Run 15 was ``make -j2 signoff NUM_CORES=10 CHAN_SIGNOFF_JOBS=5 TOP_SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` from a clean clone with an empty build folder. It was the first layout of
the RTL change for design review cases C4, E2 and E3 (commits ``ae7773b`` and ``9fe15ae``): a
request that waits for a free row-group entry starts a write phase while some list has held only
writes, and the low watermark does not end that phase while the request waits.

It did not finish. The machine it ran on was replaced while the top was in its detailed routing
and ECO stages, and the build folder, the logs and the top's results went with it. The figures
below are those read from the run's log and reports while it ran. None of this run's figures are
in ``runs/signoff.csv``, since the ``--record`` output was in the lost clone.

The run is not a clean run of one commit. It started at commit ``9fe15ae`` at 06:09 and, while the
partition was in detailed routing, its clone was moved forward to commit ``870ff19``, whose flow
change touches only the ECO and final stages (the SDC is read again after the parasitics, so that
a port's budget counts from the same reference register as in sign-off). The partition's stages
from the ECO on, and all of the top's, ran at ``870ff19``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 120 s
     - 32,559 cells
   * - Floorplan, scan and power grid
     - 42 s
     -
   * - Global placement
     - 217 s
     -
   * - Placement
     - 53 s
     - setup +69.3 ps, 33,053 cells, 53.7% utilization
   * - Clock tree
     - 206 s
     - setup +59.4 ps, hold +14.6 ps (SS) and +13.8 ps (FF), 35,471 cells, skew 61.3 ps
   * - Global route
     - 388 s
     - setup +67.2 ps, hold +17.9 and +15.0 ps, no overflow, 36,078 cells, 131 SLVT cells (0.4%)
   * - Detailed route
     - 7,422 s
     - 0 markers
   * - ECO
     - 272 s
     - on the routed parasitics setup +18.7 ps, hold +12.2 ps (FF), no pin over the slew limit;
       nothing to repair
   * - Final and views
     - 183 s and about 280 s
     - setup +18.7 ps, hold +19.2 ps (SS) and +12.2 ps (FF), 36,078 cells, 56.9% utilization,
       skew 80.8 ps

The partition's ``signoff run --record`` (5 jobs, about 55 minutes, beside the top's flow) ended
SIGNOFF PASS for ``mcs_channel`` with 27 checks passed: bench 15 of 15, mutants, gate-level bench
24 of 24, coverage, IR, DRC, routing and power among them. It read setup +18.7 ps, hold +12.2 ps,
4,479.06 um2 of cells, 18.93 mW, 15,796 timed endpoints and 223,655 um of wire.

Against run 13 (the RTL before the change), synthesis gave 205 cells fewer (32,559 against
32,764) and setup after routing fell from +25.6 to +18.7 ps. The detailed router took 7,422 s
against 6,309 s, with other work running beside it for part of the time.

Top
---

Synthesis took 29 s, floorplan 64 s, scan 6 s, power grid 128 s, global placement 77 s,
placement 14 s, clock tree 322 s and global route 317 s. At global route, setup was +28.1 ps.
Hold read -4.0 ps at SS and -12.9 ps at FF, on the ``l2_3_req_data`` inputs into the ingress
units: the stage's hold repair had added 278 buffers and reached +20.0 ps, and the incremental
reroute of 5,427 nets after it took that margin away. The run did not reach the ECO stage's
report, so whether that stage's hold repair closed these paths is not known, and the cause of
the loss in the reroute was not studied.

What it decided
---------------

The partition signs off on the changed RTL. The top's result was not reached, and run 16 builds
both levels again from one commit.

Run 12: release 1.0, both levels from a clean checkout
======================================================

This was the first build for version 1.0. Its ``make signoff`` needed hand steps, and version 1.0
was built again by one ``make signoff`` from a clean checkout of commit ``f533ff0`` in
`run 18 <18-release-1.0.rst>`_.

Run 12 rebuilt both levels from the RTL to GDS in a clean clone of commit ``faf20ca``, on a new
machine with an empty build folder, by

.. code-block:: sh

   make -j2 signoff NUM_CORES=10 CHAN_SIGNOFF_JOBS=5 TOP_SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

The RTL is that of run 11. The flow differs from run 11 in one place (commit ``faf20ca``): the
electrical repair inside each round of timing repair, after the clock tree and on global routes,
keeps the stage's slew and capacitance margins instead of the bare limits.

The partition's layout took 1 h 35 min of wall time (12:18 to 13:54), and the top's 1 h 17 min
after it (to 15:11), at 10 threads. The partition's sign-off then ran beside the top's flow. Its
bench, coverage, activity and mutant builds each spent about an hour in one C++ compile, because
the bench's tests had all been inlined into one 310,000-line function. Commit ``e40b996`` fixed
that in the bench alone.

So the run did not end as one command. The make process was stopped before it started the top's
sign-off, and the clone was moved to ``e40b996``, whose RTL, constraints and flow equal those of
``faf20ca``, so that no stage ran again. The project checks and the hand-off were started by hand
with the commands of the make target. A first top sign-off run was stopped after 15 minutes,
because its routing check failed on two pending rows of run 10 under which nothing failed any
more. The clone was moved to ``8c9a48c``, which updates only ``signoff/pending``, and the top's
sign-off was started again at 17:18, with 10 jobs, before the partition's run had ended at 17:37. The partition's sign-off, started at ``faf20ca``,
ran on through both moves, whose only changes to what it reads are the bench source, after its
builds, and the pending list.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 111 s
     - 32,184 cells, 4,349 um2
   * - Floorplan to global placement
     - 304 s
     -
   * - Placement
     - 33 s
     - setup +55.6 ps, 32,595 cells, 53.2% utilization
   * - Clock tree
     - 182 s
     - setup +36.1 ps, hold +13.9 ps (SS) and +11.6 ps (FF), 34,938 cells, skew 63 ps at SS
   * - Global route
     - 282 s
     - setup +41.4 ps, hold +18.7 and +15.0 ps, no overflow, 35,142 cells
   * - Detailed route
     - 4,484 s
     - 0 markers; on the routed parasitics setup -30.3 ps, hold +10.4 ps (FF), 9 pins over the
       slew limit
   * - ECO
     - 111 s
     - 307 cells to SLVT, setup +18.0 ps; 1 of 2 slew drivers to SLVT, 4 pins left
   * - Final and views
     - 333 s
     - setup +18.0 ps, hold +23.6 ps (SS) and +10.4 ps (FF), SLVT 1.1%, 35,142 cells

Detailed routing took 4,484 s against run 11's 8,023 s, with the same placement apart from 20
buffers. The margin change moved the routed slew from 21 pins (run 11) to 9, and the ECO's SLVT
swap left 4, all loads of one net: the placement buffer ``place1381`` (BUFx5, SLVT) drives 20
loads over 33.9 fF of routed wire. Mending it needs a new buffer and wire, which this level's
ECO does not route.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 24 s
     - 10,357 cells
   * - Floorplan to global placement
     - 298 s
     -
   * - Placement
     - 21 s
     - setup +65.2 ps, 12,628 cells
   * - Clock tree
     - 375 s
     - setup +51.7 ps, hold +29.3 ps (SS) and +17.5 ps (FF), 14,626 cells
   * - Global route
     - 227 s
     - setup +36.0 ps, hold +31.1 and +13.7 ps, no overflow, 14,847 cells
   * - Detailed route
     - 1,941 s
     - 0 markers; on the routed parasitics setup +29.2 ps, hold -26.4 ps, 14 pins over the slew
       limit
   * - ECO
     - 1,650 s
     - 30 buffers on 58 nets for slew, 614 hold buffers, 2,726 nets rerouted to 0 markers;
       setup +29.9 ps, hold +10.7 ps (FF), 5 pins over the slew limit
   * - Final and views
     - 148 s
     - setup +29.9 ps, hold +13.1 ps (SS) and +10.7 ps (FF), SLVT 0.7%, 15,491 cells

Hold fell from +13.7 ps at global route to -26.4 ps on the routed parasitics, and the ECO added
614 hold buffers. The five pins left over the slew limit are the first loads of input ports
(``l2_2_req_data[55]``, ``l2_1_req_data[62]``, ``l2_1_req_data[63]``, ``l2_0_req_data[59]`` and
``ch2_credit``). Each port's wire runs about 108 um from the south edge between two partitions
to its first cell in the spine, so the port's driver, as the SDC gives it, sees the whole wire.

Sign-off
--------

The partition's run with ``--record`` ended **SIGNOFF OPEN**: 26 checks passed and electrical is
open on its listed slew row, with 4 pins over at SS and FF, worst 0.3284 ns on ``_34419_/A1``.
It took 3 h 43 min (13:54 to 17:37) at 5 jobs, most of it in single-threaded C++ compiles of the old bench (bench,
coverage, activity and mutants).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack at SS
     - +18.0 ps
     - +29.9 ps
   * - Hold slack at FF
     - +10.4 ps
     - +12.0 ps
   * - Clock slew, skew
     - 47.8 ps, 24.9 ps
     - 24.5 ps, 41.1 ps
   * - Power on the workload
     - 19.0 mW
     - 6.5 mW, without the partitions
   * - Static IR drop
     - 0.247%
     - 0.459% (VDD), 0.443% (VSS), without the partitions' current
   * - Kit DRC, router markers
     - 0, 0
     - 0, 0
   * - Mutants
     - 100% (control 95%)
     - 90% (control 90%)
   * - Placed cells
     - 35,142
     - 15,491

The top's run with ``--record`` (17:18 to 18:14, 10 jobs) ended **SIGNOFF OPEN**: 25 checks
passed, among them routing, lvs, drc, clocks, gatesim (24 of 24) and mutants, and three are open
on their listed rows. Electrical has 5 pins over the slew limit at SS. Goals miss the column
share (80.6% against 85%). Levels failed with "no run of its own has judged this GDS": the
partition's run had started before the bench change of ``e40b996``, so its inputs differ from
the top's. Without a partition run to take it from, the top's power and IR checks counted no
power in the partitions ("the power of mcs_channel is only what Liberty and power.macro_mw state"),
so the top's ``VDD_SW`` drop reads 0 and its ``VSS`` drop leaves out the partitions' share. Those
two checks passed on figures that do not stand for the block. The whole-block IR figures remain
those of run 10, and a partition run at the release commit followed by the top's is needed.

``make ir-maps`` on this run passed its own comparison with sign-off (``VDD`` 3.2126 mV,
``VSS`` 3.0985 mV, ``VDD_SW`` 0) but its maps show the same missing current, so they are not
committed.

The partition's run with ``--release`` (17:41 to 18:24, 5 jobs, at commit ``8c9a48c``) ended
**SIGNOFF FAIL**: 27 checks passed, the record among them (17 figures within 2% of this run's
record), and electrical failed on the 4 slew pins, since the release bars allow no open item. No
``--release`` run was made at the top.

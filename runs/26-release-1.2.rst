Run 26: release 1.2, one make signoff from a clean checkout
============================================================

Run 26 built version 1.2 from the RTL to GDS and the hand-off views in a clean clone of commit
``70941ff``, with an empty build folder, and ran the sign-off command at both levels and every
project check in the same command:

.. code-block:: sh

   make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

It ran from 05:42 to 09:04 UTC without a stop or a hand step: 3 h 21 min 50 s of wall time on 15
cores (``/usr/bin/time``: 683% of a core on average, 16.4 GB at most), and ended with status 0. The clone lay beside the project's checkout, so sign-off's
lock check had the limits to compare. Two earlier starts of the same command were stopped: one
from ``a0d92f0``, once run 25 had shown that its top would fail the slew check, and one from
``eb24360``, once run 25 had shown that its ECO stopped after routing the new port buffers.
During the partition's detailed route a CI rehearsal and run 25's ECO ran beside it at the
lowest priority, so that stage took 4,621 s.

Against 1.1 the commit changes two things that reach the layout: the APB bridge's link-up after
an ``mclk`` reset, in the top's RTL, and the input port buffers of the top's ECO stage (run 25).
The partition's netlist is unchanged.

Partition
---------

Every stage repeated run 24's: synthesis 32,903 cells, setup +21.6 ps and hold +9.6 ps at FF after
the ECO, 35,235 placed cells and 4,415.8 um2. The make's sign-off run ended::

    SIGNOFF PASS mcs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with clock slew 50.9 ps at TT, IR 0.221% on ``VDD`` and 0.214% on ``VSS``, worst slew 0.3175 ns
at SS, power 18.98 mW, bench 15 of 15, gate-level bench 24 of 24, and mutants 29 of 30 and 20 of
20.

Top
---

=====================================  ===========  ==========================================
Stage                                  Wall time    Result
=====================================  ===========  ==========================================
Synthesis                              12 s         10,887 cells beside the eight partitions
Floorplan, scan, grid, placement       167 s
Clock tree                             226 s        1,868 hold buffers
Global route                           337 s        setup +35.0 ps, hold +20.1 ps (FF), 16,115
                                                    cells, no overflow
Detailed route                         1,232 s      0 markers
ECO                                    1,912 s      71 input port buffers, routed; setup
                                                    -19.4 ps, hold -26.0 ps, 14 slew misses on
                                                    the route stage's parasitics; 65 cells to
                                                    SLVT, 224 hold buffers, every net routed
                                                    again, 0 markers; setup +26.3 ps, hold
                                                    +19.2 ps, no slew miss
Final and views                        141 s        16,416 cells, 2,121.0 um2, 117 SLVT cells
=====================================  ===========  ==========================================

Every figure of the table equals run 25's second ECO, which ran on the same routed database.

.. image:: img/habanera_mcs_final_26.png
   :width: 400

Sign-off in the make
--------------------

The top's run (11 jobs, beside the partition's release run) ended::

    SIGNOFF OPEN habanera_mcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_col_util_min_pct=80.2 bench_idle_latency_cycles=7 bench_bankgroup_col_pct=94.4
             synth_cells=10879 die_area_um2=99718 core_area_um2=95725 cell_area_um2=2121
             wire_length_um=3.1889e+05 power_mw=158.1 period_ns=1.1428 setup_slack_ns=0.026315
             hold_slack_ns=0.01921 timed_endpoints=11008 exceptions=16 excepted_endpoints=1422

Goals is open on the column-command share alone, 80.2% against 85%. Electrical passed with the
worst slew 0.3077 ns at SS (``place3223/Y``), clock slew was 28.5 ps at TT, the hub port registers
lay within 22 ps of their mean arrival at SS, IR drop was 0.388% on ``VDD``, 1.213% on ``VDD_SW``
and 1.260% on ``VSS``, power 158.1 mW on the workload, bench 16 of 16, gate-level bench 24 of 24,
coverage 100% of lines and branches, mutants 27 of 30 and 19 of 20 (survivors 19, 27, 29 and
109, as at 1.1; the phase run's new segment catches the partition's ``!write_held`` mutant that
the first layout's bench runs had let through), routing, DRC and LVS clean. ``runs/signoff.csv``
holds the rows that the two record runs wrote.

Project checks in the make
--------------------------

All passed: the floorplan checks of both levels, scan shift through 4 chains of the partition
(longest 957 flops) and 36 at the top, 1,946 shift cycles each, the four-state reset and power
sequence on the synthesized and final netlists, flat timing of both modes at SS and FF (setup
+22.8 ps, hold +10.8 ps), measures (298,296 placed cells in the block, +0.1% on the planned
297,897) and hand-off (21 views, the SDC of both levels and the UPF).

Release runs
------------

``signoff run --release`` ran at each level on the same build, each with a folder of its own.
The partition's, with 4 jobs beside the top's flow and sign-off, ended::

    SIGNOFF PASS mcs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's, with 10 jobs from 08:47 UTC while the make's project checks ran, ended::

    SIGNOFF FAIL habanera_mcs (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Goals fails on the column-command share alone, 80.2% against at least 85%, which a release run
cannot hold open; the record check passed with 18 of 18 figures. The top is not signed off, and
version 1.2 is released with that miss listed in the README and in ``signoff/pending``.

Not run or not studied
----------------------

- The top's limits bench, policy bench and phase bench run in ``make review-tests`` and are not
  declared to sign-off, so its mutants check still lists top mutant 27.
- The ECO's extra hold buffers against run 24 (224 against 133) were not traced.
- No scheduler change was tried for the column-command share in this version.

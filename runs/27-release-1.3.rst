Run 27: release 1.3, one make signoff from a clean checkout
============================================================

Run 27 built version 1.3 from the RTL to GDS and the hand-off views in a clean clone of commit
``df8207c``, with an empty build folder, and ran the sign-off command at both levels and every
project check in the same command:

.. code-block:: sh

   make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

It ran from 23:57 to 03:33 UTC without a stop or a hand step: 3 h 36 min 9 s of wall time on 15 cores, and
ended with status 0. The clone lay beside the project's checkout, so sign-off's lock check had
the limits to compare. During the partition's detailed route a build of the top from the same
flow ran beside it on four cores at lower priority; it was stopped in its ECO when the release's
top began.

Three earlier starts did not become the release. The first, from ``d26c0c3`` (setup and hold on
the pins), was stopped in the partition's detailed route once an early sign-off run had shown the
SDC check failing (below). The second, from ``35b35de``, lost its make to a kill meant for the
first and was started again from an empty folder. That third start showed that an uncertainty
between ``mclk`` and itself fails the top's clock tree stage (below), and that commit's SDC was
replaced.

Version 1.3 changes one thing that reaches the layout: the top's SDC gives the partitions' clock
pins ``u_chan_*/clk`` a setup uncertainty of 50 ps beside a hold uncertainty of 20 ps (17 ps at
1.2, hold alone), in both modes. The partition's netlist, SDC and flow are unchanged.

Why the pins carry both
-----------------------

An uncertainty set on a pin replaces the clock's for both checks at that pin. On a two-flop case
in OpenSTA the capturing flop's setup slack read 899.9 ps with the clock's 35 ps and 934.9 ps once
its clock pin had a hold uncertainty alone: the setup uncertainty had gone to 0. At 1.2 the top's
setup checks into the partitions' timing views therefore ran with no uncertainty. In run 27's
final top, the worst of these reads +317.5 ps at SS with 50 ps (a scan input into
``u_chan_0/scan_in[3]`` in the functional mode), and the worst hold into a partition +23.5 ps at FF
with 20 ps, so no path of 1.2 is known to have missed by the lost uncertainty; 1.2's top was not
timed again.

The values are the clock's uncertainty plus 5% of the partition's own tree, which its timing
views carry without derate. ``make partition-tree`` read the partition of run 27, each corner in
a session of its own as the views are written: the tree reaches 282.1 ps at SS and 196.0 ps at FF
(the latest register, ``trcd_q[0]``, captures from an input). 35 + 14.1 gives 50 ps for setup and
10 + 9.8 gives 20 ps for hold. The SDC had 17 ps from run 10's 141 ps at FF.

Two other forms were tried and left:

- An uncertainty of 50 and 17 ps between ``mclk`` and itself passed sign-off's SDC check in an
  early run, but it applies to every ``mclk`` path of the top. The top's clock tree stage then
  found 2,175 hold endpoints at FF and stopped with RSZ-0060 after 2,858 hold buffers (the hub's
  input ports each needed 7 ps more).
- On the pins, sign-off's SDC check judges the 50 ps against the least setup of every clock, and
  fails it on ``pclk``'s 150 ps, though ``mclk`` alone reaches the pins. That item stands in
  ``signoff/pending`` as a tool fault, for the whole run and the early run, and
  ``make pin-uncertainty`` stands in for it: it reads the pins' clocks from the top's final
  database in both modes and holds both values to ``mclk``'s least. It failed on the three broken
  SDCs under ``tests/cases`` (hold alone, 30 ps of setup, a second clock on the ``mclk`` port).

Partition
---------

Every stage repeated run 26's: synthesis 32,903 cells, setup +21.6 ps and hold +9.6 ps at FF
after the ECO, 35,235 placed cells and 4,415.8 um2. The make's sign-off run ended::

    SIGNOFF PASS mcs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with clock slew 50.9 ps at TT, IR 0.221% on ``VDD`` and 0.214% on ``VSS``, worst slew 0.3175 ns
at SS, power 18.98 mW, bench 15 of 15, gate-level bench 24 of 24, and mutants 29 of 30 and 20 of
20.

Top
---

=====================================  ===========  ==========================================
Stage                                  Wall time    Result
=====================================  ===========  ==========================================
Synthesis                              10 s         as run 26
Floorplan, scan, grid, placement       155 s
Clock tree                             238 s        2,007 hold buffers (1,868 in run 26)
Global route                           466 s        setup +42.2 ps, hold +4.4 ps (FF), 16,486
                                                    cells, no overflow
Detailed route                         1,264 s      0 markers
ECO                                    2,303 s      77 input port buffers (71 in run 26);
                                                    routed: setup -33.8 ps, hold -22.0 ps, 3
                                                    slew misses; 92 cells to SLVT, 211 hold
                                                    buffers, every net routed again; setup
                                                    +33.4 ps, hold +18.8 ps
Final and views                        132 s        16,780 cells, 2,145.0 um2, 170 SLVT cells
=====================================  ===========  ==========================================

The worst setup path at SS is top-internal, from the address map ``map_ch1[25]`` of port 0 to the
request register ``chan_req_data[272]``. At global route the least hold at FF (+4.4 ps) was on
hub input ports into the ingress registers after the incremental reroute, as in run 17; the ECO
repaired them on the routed wires.

.. image:: img/habanera_mcs_final_27.png
   :width: 400

Sign-off in the make
--------------------

The top's run (11 jobs, beside the partition's release run) ended::

    SIGNOFF OPEN habanera_mcs (not signed off): 27 passed; open: sdc, goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_col_util_min_pct=80.2 bench_idle_latency_cycles=7 bench_bankgroup_col_pct=94.4
             synth_cells=10879 die_area_um2=99718 core_area_um2=95725 cell_area_um2=2145
             wire_length_um=3.2051e+05 power_mw=158.12 period_ns=1.1428 setup_slack_ns=0.033397
             hold_slack_ns=0.018982 timed_endpoints=11008 exceptions=16 excepted_endpoints=1422
             max_delays_ns=1.1428

The SDC check is open on two items, ``uncertainty/func`` and ``uncertainty/shift``, each
``pclk setup: 0.05 ns (above 0 and at least 0.15)``, the tool fault listed in ``signoff/pending``.
Goals is open on the column-command share alone, 80.2% against 85%. Electrical passed with the
worst slew 0.3114 ns at SS (``place3325/Y``), clock slew was 23.7 ps at TT, the hub port
registers lay within 17 ps of their mean arrival at SS, IR drop was 0.391% on ``VDD``, 1.213% on
``VDD_SW`` and 1.260% on ``VSS``, power 158.1 mW on the workload, bench 16 of 16, gate-level bench
24 of 24, coverage 100% of lines and branches, mutants 27 of 30 and 19 of 20 (survivors 19, 27,
29 and 109, as at 1.2), routing, DRC and LVS clean. ``runs/signoff.csv`` holds the rows that the
two record runs wrote.

Project checks in the make
--------------------------

All passed: the floorplan checks of both levels, scan shift through 4 chains of the partition
(longest 957 flops) and 36 at the top, 1,946 shift cycles each, the four-state reset and power
sequence on the synthesized and final netlists, flat timing of both modes at SS and FF (setup
+22.8 ps, hold +11.0 ps; hold from the top into a partition +32.9 ps and from a partition into
the top +18.4 ps at FF), measures (298,660 placed cells in the block, +0.3% on the planned
297,897; the top's 16,780 cells are 22.6% over its plan of 13,689), the partition's tree
(``make partition-tree``: 282.1 ps at SS and 196.0 ps at FF, the latest at ``trcd_q[0]``, which
captures from an input), the pins' uncertainty (``make pin-uncertainty``: in both modes eight
pins reached by ``mclk`` alone, setup 50 ps against a least of 35, hold 20 ps against 10) and
hand-off (21 views, the SDC of both levels and the UPF). ``make measures`` reads the partition's
insertion at 202.2 to 300.2 ps at SS and 121.9 to 203.0 ps at FF, up to 18 and 7 ps more than
``make partition-tree``, which reads the partition as its timing views are written (without the
clock port's driver, 17.2 ps of transition at the port). The difference was not traced; 5% of
203.0 ps would be 10.2 ps, 0.2 ps above the hold uncertainty's share.

Release runs
------------

``signoff run --release`` ran at each level on the same build, each with a folder of its own.
The partition's, with 4 jobs beside the top's flow and sign-off, ended::

    SIGNOFF PASS mcs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's, with 10 jobs from 03:08 UTC while the make's project checks ran, ended::

    SIGNOFF FAIL habanera_mcs (not signed off): 28 passed; failed: sdc, goals; not applicable: frozen, antenna, rebuilt, faults

It fails on two items that a release run cannot hold open: the SDC check's judgement of the
partitions' clock-pin uncertainty against ``pclk`` (the tool fault, with ``make pin-uncertainty``
passed in its place) and the column-command share, 80.2% against at least 85%. The record check
passed with 18 of 18 figures. The top is not signed off, and version 1.3 is released with both
listed in the README and in ``signoff/pending``.

Not run or not studied
----------------------

- Version 1.2's top was not timed again with the setup uncertainty it lacked.
- The partition's tree figures come from its own database with the port transition its views
  assume; how closely 5% of the latest sink matches what flat timing adds on each path was not
  compared path by path.
- The ECO added 77 input port buffers against 71 in run 26, and the clock tree stage 2,007 hold
  buffers against 1,868; neither difference was traced.
- No scheduler change was tried for the column-command share in this version.

Run 24: release 1.1, one make signoff from a clean checkout
============================================================

Run 24 built version 1.1 from the RTL to GDS and the hand-off views in a clean clone of commit
``28efe9c``, with an empty build folder, and ran the sign-off command at both levels and every
project check in the same command:

.. code-block:: sh

   make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

It ran once, from 15:10 to 17:52 UTC, without a stop or a hand step: 2 h 41 min 47 s of wall
time on 15 cores (``/usr/bin/time``: 651% of a core on average, 15.7 GB at most), and ended with
status 0. The clone lay beside the project's checkout, so sign-off's lock check had the limits
to compare. Other work shared the machine during the partition's detailed route, which took
3,692 s against 2,937 s in run 18.

Against 1.0 the commit changes three things that reach the layout: the write batch of a
waiting request in the partition's phase control (design review case E5), the partition's scan
chains stitched again by clock-tree leaf (run 21), and the top's wire estimates fitted to its
extraction with the allowance at the partitions' clock pins at 26 ps instead of 30 (run 20).

Partition
---------

=====================================  ===========  ==========================================
Stage                                  Wall time    Result
=====================================  ===========  ==========================================
Synthesis                              45 s         32,903 cells
Floorplan, scan, grid, placement       148 s
Clock tree, chains by leaf             70 s         980 hold buffers (2,005 in run 20's baseline)
Global route                           212 s        440 hold buffers (426), no overflow
Detailed route                         3,692 s      0 markers
ECO                                    127 s        setup +21.6 ps, hold +9.6 ps (FF), 7 slew
                                                    misses mended by one Vt swap
Final and views                        165 s        35,235 cells, 4,415.8 um2, 166 SLVT cells
=====================================  ===========  ==========================================

Top
---

=====================================  ===========  ==========================================
Stage                                  Wall time    Result
=====================================  ===========  ==========================================
Synthesis                              9 s          10,996 cells beside the eight partitions
Floorplan, scan, grid, placement       124 s
Clock tree                             158 s        1,628 hold buffers
Global route                           272 s        1,221 hold buffers, setup +30.0 ps, hold
                                                    +18.0 ps (FF), 15,996 cells, no overflow
Detailed route                         932 s        0 markers
ECO                                    1,005 s      routed: setup -21.1 ps, hold +11.1 ps, 15
                                                    slew misses; 69 cells to SLVT, 133 hold
                                                    buffers, every net routed again, 0 markers;
                                                    setup +12.5 ps, hold +18.4 ps
Final and views                        136 s        16,162 cells, 2,087.1 um2, 163 SLVT cells
=====================================  ===========  ==========================================

.. image:: img/habanera_mcs_final_24.png
   :width: 400

Sign-off in the make
--------------------

The partition's run (4 jobs, beside the top's flow) ended::

    SIGNOFF PASS mcs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +21.6 ps, hold +9.6 ps at FF, clock slew 50.9 ps at TT, IR 0.221% on ``VDD`` and
0.213% on ``VSS``, power 18.9 mW, bench 15 of 15, gate-level bench 24 of 24, coverage 100%, and
mutants 29 of 30 and 20 of 20. The top's run (11 jobs) ended::

    SIGNOFF OPEN habanera_mcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_col_util_min_pct=80.3 bench_idle_latency_cycles=7 bench_bankgroup_col_pct=94.4
             synth_cells=10996 die_area_um2=99718 core_area_um2=95725 cell_area_um2=2087.1
             wire_length_um=3.1647e+05 power_mw=157.72 period_ns=1.1428 setup_slack_ns=0.012498
             hold_slack_ns=0.018375 timed_endpoints=10988 exceptions=16 excepted_endpoints=1418

Goals is open on the column-command share alone, 80.3% against 85%. The other figures: clock
slew 24.8 ps, hub port registers within 37 ps of their mean arrival, worst slew 0.3054 ns at SS
(``place3331/Y``), IR 0.392% on ``VDD``, 1.210% on ``VDD_SW`` and 1.256% on ``VSS``, bench 16 of
16, gate-level bench 24 of 24, coverage 100%, mutants 27 of 30 and 19 of 20 (survivors 19, 27,
29 and 109, as before, since the limits bench that catches 27 is not a sign-off bench), routing,
DRC and LVS clean. ``runs/signoff.csv`` holds the rows that the two record runs wrote.

Project checks in the make
--------------------------

All passed:

- floorplan checks of both levels, scan shift through 4 chains of the partition (longest 957
  flops) and 36 at the top, 1,946 shift cycles each.
- four-state reset and power sequence on the synthesized and final netlists; on the final ones
  the partitions were forced unknown for 928 ``mclk`` cycles in 4 windows, with 4,533 outputs and
  3,690 clamp values sampled.
- flat timing of both modes at SS and FF: setup +12.5 ps, hold +11.0 ps (inside ``u_chan_5``),
  +18.4 ps from the top into a partition and +17.9 ps from a partition into the top.
- measures: 35,235 placed cells in the partition (-0.8% on the planned 35,526), 16,162 at the
  top (+18.1% on 13,689) and 298,042 in the block (+0.0% on 297,897).
- hand-off: 21 views, the resolved SDC of each level and mode read against the netlists, and the
  UPF against the netlist (376 clamps on ``chan_iso_n`` and 32 on ``test_mode``, all on ``VDD``).

Release runs
------------

``signoff run --release`` ran at each level on the same build, each with a folder of its own.
The partition's, with 4 jobs beside the top's sign-off (17:06 to 17:37 UTC), ended::

    SIGNOFF PASS mcs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's, with 10 jobs from 17:41 UTC, while the make's project checks ran, to 18:12 UTC, ended::

    SIGNOFF FAIL habanera_mcs (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Goals fails on the column-command share alone, 80.3% against at least 85%, which a release run
cannot hold open; the record check passed with 18 of 18 figures, and every other check passed as
in the record run. The top is not signed off, and version 1.1 is released with that miss listed
in the README and in ``signoff/pending``.

Hold from global route to routed wires
--------------------------------------

``make hold-correlation`` on run 24's top, with the fitted layer values in the global-route
estimate (worst routed endpoints at FF, ps, columns narrowed)::

    startpoint -> endpoint                                  global  routed  launch    data capture
    l2_2_req_data[3] -> g_port[2].u_ingress.entry[0][3]       35.9    11.1   -14.2   +12.6   -17.2
    scan_in[18] -> u_chan_4/scan_in[2]                        55.7    11.4   -19.3   -21.2    +3.8
    cfg_trp[1] -> u_chan_6/cfg_trp[1]                         46.5    15.5   -18.9    -9.7    +1.3

    Endpoints below the limit in both: 1772; routed minus global-route slack:
    median -0.5 ps, mean -0.2 ps, least -11.1 ps, most +14.2 ps
    Routed endpoints below 0 ps: 0, at global route: 0

On run 20's baseline, with the platform's values, the same study read a mean of -0.8 ps and a
least of -22.4 ps, the routed database's worst hold was +2.1 ps, and 1.0 (run 18) read -4.7 ps.
The paths into partition pins still lose 30 to 44 ps, because the register tree still arrives
about 19 ps earlier on the extracted wires than in the estimate, which the allowance of 26 ps and
the margin of 20 ps cover. The routed top had no hold miss before the ECO, which added 133 hold
buffers (174 in run 19, 596 in run 18).

=====================================  =========  =========  =========
Top                                    Run 18     Run 19     Run 24
=====================================  =========  =========  =========
routed hold at FF before the ECO       -4.7 ps    +2.1 ps    +11.1 ps
ECO hold buffers                       596        174        133
placed cells, final                    16,199     16,798     16,162
setup at sign-off                      +15.2 ps   +30.2 ps   +12.5 ps
=====================================  =========  =========  =========

The routed top read setup -21.1 ps before the ECO, against +30.0 ps at global route, on the
path family from the address map of port 0 into the partition request register; the ECO's Vt
swap recovered it to +12.5 ps. The fitted values leave the clock nets 8% too much capacitance
and 25% too little resistance, and the effect on setup across the spine was not studied.

Not run or not studied
----------------------

- The limits bench, the policy bench and the phase bench run in ``make review-tests`` and are not
  declared to sign-off, so its mutants check still lists top mutant 27.
- The partition's hold at FF fell from +12.2 to +9.6 ps and its clock slew rose from 40.1 to
  50.9 ps with the new chains; neither was traced.
- The column-share gate was not reached, so no scheduler change went to layout.

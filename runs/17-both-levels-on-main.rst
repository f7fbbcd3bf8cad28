Run 17: both levels on the RTL of the waiting request's write phase
====================================================================

Run 17 built both levels from a clean clone of commit ``4b606fa`` with an empty build folder, on
the RTL of design review cases C4, E2 and E3 (commit ``9fe15ae``), at 11 threads on this
machine's 15 cores. The command was
``make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record``.
The clone lay beside the project's checkout, so sign-off's lock check had the limits to compare.

The top's ECO stage stopped twice, and the run went on in the same build folder after each fix,
with the same command. Stages whose inputs had not changed were not run again:

1. At ``4b606fa``: both levels through the top's detailed route, and the partition's sign-off.
   The top's ECO stage stopped on a pin without access point (DRT-1231), because the flow looked
   the router's cell name up without its escapes and found no cell.
2. At ``05ceaf0`` (the lookup fixed, and a second hold repair in the top's global-route stage,
   below): the top from global route again. Its ECO ended detailed routing with 1,937 markers,
   so the run was stopped during the top's sign-off.
3. At ``51804bc`` (the top's ECO routes every net again): the top's ECO stage and everything
   after it.

The partition ran its ECO stage in passes 2 and 3 as well, since the ECO script is one of its
inputs. It had nothing to repair, its database came out with the same content, and none of its
later stages ran again. Its sign-off ran in each pass, beside the top's flow.

Partition
---------

Every figure of the partition equals run 16's. Wall times are this machine's, with the top's
synthesis beside it in the first minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis, floorplan, scan and power grid
     - 67 s
     - 32,561 cells, 4,385 um2
   * - Global placement and placement
     - 123 s
     -
   * - Clock tree
     - 111 s
     -
   * - Global route
     - 197 s
     - setup +67.2 ps, 36,078 cells, no overflow
   * - Detailed route
     - 2,742 s
     - 0 markers
   * - ECO
     - 112 s
     - setup +18.7 ps, hold +12.2 ps (FF), no repair needed
   * - Final and views
     - 172 s
     - setup +18.7 ps, hold +19.2 ps (SS) and +12.2 ps (FF), 36,078 cells, 4,479.1 um2

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 10 s
     - 11,004 cells beside the eight partitions
   * - Floorplan, scan, power grid, global placement
     - 120 s
     -
   * - Placement
     - 9 s
     - setup +70.5 ps, 13,184 cells
   * - Clock tree
     - 116 s
     - setup +33.2 ps, hold +27.2 ps (SS) and +17.6 ps (FF), 15,193 cells, ``mclk`` skew
       120.5 ps at SS
   * - Global route, pass 1
     - 127 s
     - setup +28.1 ps, hold -4.0 ps (SS) and -12.9 ps (FF), no overflow
   * - Global route, pass 2
     - 139 s
     - setup +28.1 ps, hold +34.9 ps (SS) and +20.0 ps (FF), no overflow, 15,590 cells, 52
       SLVT cells
   * - Detailed route
     - 972 s
     - 0 markers, 0 antenna violations
   * - ECO, pass 3
     - 1,083 s
     - routed: setup +15.9 ps, hold -4.7 ps, 9 slew violations; 596 hold buffers and 13 repair
       buffers, every net routed again: 0 markers; setup +15.2 ps, hold +12.6 ps, no slew or
       capacitance violation
   * - Final and views
     - 108 s
     - setup +15.2 ps, hold +30.1 ps (SS) and +12.6 ps (FF), 16,199 cells, 2,122.8 um2, 67 SLVT
       cells (0.4%), ``mclk`` skew 138.7 ps at SS

.. image:: img/habanera_mcs_final_17.png
   :width: 400

Hold lost in the global-route stage's reroute
---------------------------------------------

Run 15 and pass 1 ended the top's global-route stage at -12.9 ps hold at FF, after the stage's
own hold repair had reached +20.0 ps with 278 buffers. Both printed the same figures. The stage
was run again from the clock-tree database, with the path from ``l2_3_req_data[55]`` to
``g_port[3].u_ingress.entry[1][55]`` reported after each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Port net
     - Port to buffer output
     - Slack at FF
   * - Global route, after electrical repair, after timing repair
     - 25.5 fF
     - 53.3 + 34.1 ps
     - +39.6 ps
   * - After the incremental reroute
     - 17.7 fF
     - 18.9 + 20.8 ps
     - -12.9 ps
   * - After a second hold repair and a second reroute
     - 16.5 fF
     - 17.5 + 12.5 ps
     - +26.6 ps

No cell on this path moved, and no repair touched its nets: the buffer ``wire3586`` stands where
placement left it. The incremental route gave the port net a new route, on M7 from the port to
the buffer, with 30% less capacitance; the capturing register's clock came 5.4 ps later as
well. An incremental reroute right after the electrical repair changed none of these figures.
The hold repair had judged the path on the first route, and the reroute took the margin away on
six paths from four inputs of ``l2_3_req_data`` and ``l2_1_req_data``.

The stage now repairs hold once more on the rerouted nets and routes again (commit ``05ceaf0``;
its comment corrected in ``e5d14c4``). In pass 2 that took 35 more hold buffers for 27
endpoints, left setup at +28.1 ps and ended the stage at +20.0 ps at FF.

The ECO stage
-------------

The routed top read hold -4.7 ps, 25 ps below the global-route figure, and the ECO stage
added 596 hold buffers to bring every path to its margin of 20 ps.

In pass 1 the detailed router stopped at once on the scan input of
``g_port[3].u_ingress.ready_q`` (DRT-1231, a pin without access point). The stage reroutes such
a cell's nets and runs the router again, but it searched the database for the name with its
escapes taken out, found no cell and stopped. The search now takes the name as the router
prints it (commit ``1c57c5e``). In pass 2 the router stopped the same way on ``cfg_txs[7]``,
whose nets were then rerouted, and the second attempt ran.

In pass 2 the router kept the wires of every net that the ECO had not touched (2,379 nets
rerouted, with those of 1,706 neighbouring cells). It reached 1,937 markers in its fourth
iteration and ended its 64 iterations there: 1,001 shorts, 608 end-of-line keep-outs, 134
metal spacing, 97 end-of-line spacing, 54 cut spacing and 43 cut shorts, spread over the whole
spine and many against clock wires, which the stage keeps. The stage gave no error, and the
final stage ran on that database. The run was stopped.

In pass 3 the ECO stage removes every wire after its repair and routes all nets again in detail
on the global router's guides (commit ``51804bc``). The router went from 4,569 markers to 0 in
five iterations, and hold came out at +12.6 ps against +20.0 ps on the wires before, setup at
+15.2 ps against +15.9 ps.

Sign-off
--------

Both sign-off runs below are those of pass 3, each with ``--record``. Their figures are the rows
of ``runs/signoff.csv``; the partition's are unchanged from run 16.

The partition's run, with 4 jobs beside the top's ECO stage, took about 1,730 s and ended::

    SIGNOFF PASS mcs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock check passed (2 of 2 items), and setup +18.7 ps, hold +12.2 ps, IR 0.196% on
``VDD`` and 0.222% on ``VSS``, bench 15 of 15, gate-level bench 24 of 24 and mutants 30 of 30
and 20 of 20, as in run 16. Passes 1 and 2 had ended with the same verdict on the same database.

The top's run, with 11 jobs, took about 1,420 s and ended::

    SIGNOFF OPEN habanera_mcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_col_util_min_pct=80.3 bench_idle_latency_cycles=7 bench_bankgroup_col_pct=94.4
             synth_cells=10996 die_area_um2=99718 core_area_um2=95725 cell_area_um2=2122.8
             wire_length_um=3.1664e+05 power_mw=157.7 period_ns=1.1428 setup_slack_ns=0.015198
             hold_slack_ns=0.012483 timed_endpoints=10988 exceptions=16 excepted_endpoints=1418

The one open item is the column-command share, 80.3% against 85%, which stands in
``signoff/pending``. Excerpts of the other checks:

- slack: setup +15.2 ps at SS, from ``g_port[0].u_ingress.map_ch0[11]`` to ``chan_req_data[251]``;
  hold +30.0 ps at SS and +12.5 ps at FF, the latter from ``scan_in[23]`` into ``u_chan_5``.
- electrical: no pin over a limit; the worst slew is 0.3193 ns at SS on ``wire3669/A``, against
  0.32 ns.
- clocks: clock slew 26.3 ps at TT (at most 60), ``mclk`` port skew 20.9 ps at SS.
- IR: 0.418% on ``VDD``, 1.209% on ``VDD_SW`` (in ``u_chan_1``) and 1.257% on ``VSS`` (in
  ``u_chan_0``), each at most 2%.
- power 157.7 mW on the workload at TT, of which 6.3 mW in the top's own cells.
- bench 16 of 16 runs, gate-level bench 24 of 24, coverage 100% of lines and branches, mutants
  27 of 30 and 19 of 20 of the control draw, with the survivors 19, 27, 29 and 109 of run 14.
- routing, DRC and LVS clean; levels: the partition's sign-off folder says PASS.

Project checks
--------------

The project checks ran beside the top's sign-off in pass 3, and every one passed; ``make``
ended with status 0, the top's OPEN verdict counting as a finished sign-off:

- floorplan checks: 24 of 24 at the partition, 32 of 32 at the top.
- scan shift: 4 chains at the partition and 36 at the top, 1,946 shift cycles each.
- four-state reset and power sequence on the synthesized and final netlists: all pass; the
  final netlist's power run forced the partitions unknown for 928 ``mclk`` cycles in 4 windows.
- flat timing, both modes at SS and FF: setup +15.2 ps, hold +12.2 ps (inside ``u_chan_0`` at
  FF), +20.7 ps from the top into a partition and +19.9 ps from a partition into the top.
- measures: 36,078 placed cells in the partition (+1.6% on the planned 35,526), 16,199 at the top
  (+18.3% on 13,689), 304,823 in the block (+2.3% on 297,897).
- hand-off: 21 views, the SDC of both levels read against the netlists with slacks equal to the
  project's SDC, and the UPF against the netlist.

``make ir-maps IR_RUN=17`` then drew the drop maps of the three top-level rails from the top's
sign-off folder, each worst drop within 0.001 mV of sign-off's (``runs/img/ir_VDD_run17.png``,
``runs/img/ir_VDD_SW_run17.png``, ``runs/img/ir_VSS_run17.png``).

Pass 1 took 1 h 35 min up to the top's ECO stage, pass 2 46 min, and pass 3 63 min from its start
to the end of ``make``.

Pass 4 at the commit of this record
-----------------------------------

The same command then ran once more in the same build at commit ``b6ff380``, whose flow differs
from pass 3's by a comment in the top's global-route stage and the marker check of the ECO stage
(commit ``223b620``). The top's global route ran again (182 s) and wrote the same database, so
its detailed route did not run. Both ECO stages ran again (the marker check is one of their
inputs), wrote the same databases, and the top's printed that the detailed router left no DRC
marker; no later flow stage ran. The partition's sign-off ended SIGNOFF PASS with 28 checks,
the top's SIGNOFF OPEN with 28 passed and goals open, both with every figure as in pass 3 and
``runs/signoff.csv`` unchanged, and every project check passed again. A CI rehearsal
(``.ci/run`` from a clean clone of ``b6ff380`` with an empty home folder, at its 8 threads)
ran beside it: ``make test`` passed 9 of 9 steps in 23 min 37 s.

What it decided
---------------

Both levels now have layouts and sign-off runs on the current RTL. The partition signs off; the
top is SIGNOFF OPEN on the column-command share alone, with hold at +12.5 ps against run 14's
+1.2 ps and setup at +15.2 ps against +38.2 ps. The global-route stage's hold now survives its
own reroute, and the ECO stage routes every net again after a repair.

Run 18: release 1.0, one make signoff from a clean checkout
============================================================

Run 18 built both levels from the RTL to GDS and the hand-off views in a clean clone of commit
``f533ff0``, with an empty build folder, and ran the sign-off command at both levels and every
project check in the same command:

.. code-block:: sh

   make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

The command ran once, from 23:18 to 01:51 UTC, without a stop, a hand step or a second pass:
2 h 32 min 24 s of wall time on this machine's 15 cores, with the flow's OpenROAD stages at 11
threads, the partition's sign-off at 4 jobs beside the top's flow, and the top's at 11 jobs
(``/usr/bin/time``: 721% of a core on average, 21.3 GB at most). It ended with status 0. The
clone lay beside the project's checkout, so sign-off's lock check had the limits to compare.

Commit ``f533ff0`` holds the same RTL, constraints and flow as run 17's last pass (``b6ff380``);
the commits between them change only documents. Every stage's database, every sign-off figure
and every project check's figure equals run 17's; the final databases are byte for byte the same.
The GDS files differ only in the date fields of their library and structure headers (the
partition's: 1 BGNLIB and 103 BGNSTR records), which is why sign-off's list of inputs shows new
hashes for them.

This is version 1.0. Run 12 (commit ``8c9a48c``) was the first build for it, but its
``make signoff`` needed hand steps, and the tag set then is not in the repository.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 44 s
     - 32,559 cells
   * - Floorplan, scan and power grid
     - 23 s
     -
   * - Global placement and placement
     - 154 s
     -
   * - Clock tree
     - 124 s
     -
   * - Global route
     - 205 s
     - no overflow
   * - Detailed route
     - 2,937 s
     - 0 markers
   * - ECO
     - 129 s
     - routed: setup +18.7 ps, hold +12.2 ps (FF), no slew or capacitance violation; nothing
       to repair
   * - Final and views
     - 198 s
     - setup +18.7 ps, hold +19.2 ps (SS) and +12.2 ps (FF), 36,078 cells, 4,479.1 um2, 131
       SLVT cells (0.4%), ``mclk`` skew 80.8 ps at SS

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 9 s
     - 10,996 cells beside the eight partitions
   * - Floorplan, scan, power grid, global placement
     - 125 s
     -
   * - Placement
     - 13 s
     -
   * - Clock tree
     - 132 s
     -
   * - Global route
     - 156 s
     - setup +28.1 ps, hold +34.9 ps (SS) and +20.0 ps (FF), no overflow, 15,590 cells
   * - Detailed route
     - 1,054 s
     - 0 markers
   * - ECO
     - 1,091 s
     - routed: setup +15.9 ps, hold -4.7 ps, 9 slew violations; 596 hold buffers and 13 repair
       buffers, every net routed again, 0 markers; setup +15.2 ps, hold +12.6 ps
   * - Final and views
     - 155 s
     - setup +15.2 ps, hold +30.1 ps (SS) and +12.6 ps (FF), 16,199 cells, 2,122.8 um2, 67 SLVT
       cells (0.4%), ``mclk`` skew 138.7 ps at SS

.. image:: img/habanera_mcs_final_18.png
   :width: 400

Sign-off in the make
--------------------

Both runs took ``--record``. Their figures equal the rows of ``runs/signoff.csv`` from run 17,
so the file did not change. The partition's run (4 jobs, beside the top's flow) ended::

    SIGNOFF PASS mcs_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +18.7 ps, hold +12.2 ps, IR 0.196% on ``VDD`` and 0.222% on ``VSS``, power 18.9 mW,
bench 15 of 15, gate-level bench 24 of 24 and mutants 30 of 30 and 20 of 20. The top's run
(11 jobs) ended::

    SIGNOFF OPEN habanera_mcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_col_util_min_pct=80.3 bench_idle_latency_cycles=7 bench_bankgroup_col_pct=94.4
             synth_cells=10996 die_area_um2=99718 core_area_um2=95725 cell_area_um2=2122.8
             wire_length_um=3.1664e+05 power_mw=157.7 period_ns=1.1428 setup_slack_ns=0.015198
             hold_slack_ns=0.012483 timed_endpoints=10988 exceptions=16 excepted_endpoints=1418

Its one open item is the column-command share, 80.3% against 85% (``signoff/pending``). The
other figures: setup +15.2 ps at SS, hold +30.0 ps at SS and +12.5 ps at FF, clock slew 26.3 ps
at TT, IR 0.418% on ``VDD``, 1.209% on ``VDD_SW`` and 1.257% on ``VSS``, power 157.7 mW, bench
16 of 16, gate-level bench 24 of 24, coverage 100% of lines and branches, mutants 27 of 30 and
19 of 20 (survivors 19, 27, 29 and 109, as in runs 14 and 17), routing, DRC and LVS clean.

Project checks in the make
--------------------------

Every one passed:

- floorplan checks: 24 of 24 at the partition, 32 of 32 at the top.
- scan shift: 4 chains at the partition and 36 at the top, 1,946 shift cycles each.
- four-state reset and power sequence on the synthesized and final netlists of both levels: all
  pass; on the final netlists the power run forced the partitions unknown for 928 ``mclk``
  cycles in 4 windows and sampled 4,533 outputs and 3,690 clamp values.
- flat timing of both netlists, both modes at SS and FF: setup +15.2 ps, hold +12.2 ps, +20.7 ps
  from the top into a partition and +19.9 ps from a partition into the top.
- measures: 36,078 placed cells in the partition (+1.6% on the planned 35,526), 16,199 at the top
  (+18.3% on 13,689), 304,823 in the block (+2.3% on 297,897).
- hand-off: 21 views; the hand-off SDC of each level and mode read against the netlists with
  slacks equal to the project's SDC at every corner; the UPF against the netlist (376 clamps on
  ``chan_iso_n`` and 32 on ``test_mode``, all on ``VDD``).

Release runs
------------

``signoff run --release`` then ran at each level on the same build, each with a folder of its
own, and compared its figures with the rows that the record runs had written.

The partition's, with 4 jobs beside the top's flow (00:58 to 01:30 UTC), ended::

    SIGNOFF PASS mcs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passed, 17 of 17 figures. The partition is signed off at the release bars.

The top's, with 14 jobs after the make had ended (01:56 to 02:35 UTC), ended::

    SIGNOFF FAIL habanera_mcs (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Goals fails on the column-command share alone, 80.3% against at least 85%, which a release run
cannot hold open; the record check passed with 18 of 18 figures, and every other check passed as
in the record run. The top is not signed off, and version 1.0 is released with that miss listed
in the README and in ``signoff/pending``.

IR drop maps
------------

``make ir-maps IR_RUN=18`` drew the drop maps of the three top-level rails from the top's
sign-off folder of the make (``runs/img/ir_VDD_run18.png``, ``ir_VDD_SW_run18.png``,
``ir_VSS_run18.png``): worst 2.9265 mV on ``VDD`` (sign-off 2.9270 mV), 8.4643 mV on ``VDD_SW``
in ``u_chan_1`` (8.4651 mV) and 8.7960 mV on ``VSS`` in ``u_chan_0`` (8.7962 mV).

Hold from global route to routed wires
--------------------------------------

``make hold-correlation`` (commit ``9f81bc2``) compares hold at FF on the top's global-route
database, with the global router's parasitic estimate, and on its routed database, with the
extracted SPEF, each read as the flow reads it. The run's output (``build/hold_correlation/summary.txt``),
the twelve worst routed endpoints at FF, in ps, with the limit of the endpoint lists at 35 ps
(columns narrowed here):

.. code-block:: text

   startpoint -> endpoint                                   global  routed  launch    data capture
   scan_in[16] -> u_chan_4/scan_in[0]                         24.6    -4.7   -16.4   -23.0   -10.0
   scan_in[4] -> u_chan_1/scan_in[0]                          27.0    -4.1   -16.4   -24.9   -10.2
   scan_in[12] -> u_chan_3/scan_in[0]                         31.4    -3.9   -16.4   -27.5    -8.7
   chan_req_data[130]$_DFF_P_/QN -> u_chan_3/req_data[19]     24.5    -2.8   -26.6    -8.1    -8.7
   chan_req_data[112]$_DFF_P_/QN -> u_chan_3/req_data[1]      24.1    -1.5   -26.9    -6.1    -8.7
   chan_req_data[137]$_DFF_P_/QN -> u_chan_3/req_data[26]     25.7    -0.6   -27.5    -6.4    -8.7
   scan_in[15] -> u_chan_3/scan_in[3]                         27.9    -0.6   -16.4   -20.7    -8.7
   chan_req_data[113]$_DFF_P_/QN -> u_chan_3/req_data[2]      27.5    -0.6   -27.0    -8.5    -8.7
   chan_req_data[72]$_DFF_P_/QN -> u_chan_1/req_data[35]      25.0    -0.3   -29.6    -4.7   -10.2
   chan_req_data[134]$_DFF_P_/QN -> u_chan_3/req_data[23]     25.2    -0.3   -27.0    -6.0    -8.7
   chan_req_data[144]$_DFF_P_/QN -> u_chan_3/req_data[33]     24.0    -0.2   -26.7    -4.9    -8.7
   chan_req_data[135]$_DFF_P_/QN -> u_chan_3/req_data[24]     31.1    -0.1   -27.3   -11.5    -8.7

   Endpoints below the limit in both: 2017; routed minus global-route slack:
   median -1.0 ps, mean -2.9 ps, least -35.2 ps, most +12.0 ps
   Routed endpoints below 0 ps: 12, at global route: 0

The columns after the two slacks give the routed minus the global-route figure of the launching
clock's arrival (the register's clock pin, or for an input the reference register of its
budget), the data path's delay and the capturing clock's arrival; the slack changes by the first
two less the third. On run 17's databases the study printed the same table.

Every path that the routed database puts below zero runs into a partition pin, from a top
register or from a scan input. The launching clock comes from the top's register tree, whose
leaves lie six buffer levels below ``mclk_registers`` and behind the four ``mclk_delay``
buffers; the partition's clock pin lies behind two ``mclk_tap`` buffers and its clock gate. On
the extracted wires the register tree's arrival moves 16 to 30 ps earlier than the global
router's estimate gave it, and the partition pin's only 9 to 10 ps, so the launch gains less
time on the capture than the global-route stage counted. On the scan inputs the long wire from
the input buffer to the partition pin is also 18 to 28 ps faster (for ``scan_in[16]``, 26.4 fF
and 33.6 ps of wire at global route against 14.3 fF and 17.2 ps extracted, read on run 17's
databases in a first version of the study that did not read the SDC again). The global-route
stage repaired hold to its margin of 20 ps, so paths left between +24 and +31 ps there were not
touched, and read -4.7 to -0.1 ps on the routed wires. Over all 2,017 endpoints below 35 ps the
median moved by only -1.0 ps: the loss falls on the paths into partitions. Of the 320 routed
endpoints below the hold margin of 20 ps (the study's ``route.tsv``, counted with a short filter
on the endpoint's name that is not committed), 234 are partition input pins and 86 lie in the
top.

The flow does not yet allow for this before routing; the ECO stage repairs it with 596 hold
buffers. Two ways to take it earlier, neither tried: repair hold at global route with a larger
margin on the paths into partition pins, or bring the global router's layer resistance and
capacitance for the clock layers closer to the extraction rules.

What it decided
---------------

Version 1.0 is commit ``f533ff0``. One ``make signoff`` from a clean checkout builds both levels,
signs off the partition, and leaves the top SIGNOFF OPEN on the column-command share alone, with
every project check passed and the hand-off views built and checked. At the release bars the
partition passes and the top fails on that share. The hold lost from global route to routing at
the top is now located in the paths into partition pins and the clock tree's estimate.


Run 16: the partition again from a clean clone of one commit
============================================================

Run 16 rebuilt the partition ``mcs_channel`` from a clean clone of commit ``c018888`` with an
empty build folder, since the build of run 15 was lost with its machine. The RTL is that of run
15 (commit ``9fe15ae``: the write phase for a request waiting on a row-group entry, design review
cases C4, E2 and E3). The commands were ``make chan-final NUM_CORES=11`` and then
``make signoff-chan NUM_CORES=11 CHAN_SIGNOFF_JOBS=15 SIGNOFF_ARGS=--record``. A whole
``make -j2 signoff`` was started first and stopped after two minutes: with the top's flow and
sign-off after it, it could not end within this session, so the cores went to the partition.
The top was not rebuilt on this RTL in run 16.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 112 s
     - 32,561 cells, 4,385 um2
   * - Floorplan, scan and power grid
     - 44 s
     -
   * - Global placement
     - 273 s
     -
   * - Placement
     - 57 s
     - setup +69.3 ps, 33,053 cells, 53.7% utilization
   * - Clock tree
     - 194 s
     - setup +59.4 ps, hold +14.6 ps (SS) and +13.8 ps (FF), 35,471 cells, skew 61.3 ps at SS
   * - Global route
     - 488 s
     - setup +67.2 ps, hold +17.9 and +15.0 ps, no overflow, 36,078 cells, 131 SLVT cells (0.4%)
   * - Detailed route
     - 5,509 s
     - 0 markers, 0 antenna violations
   * - ECO
     - 172 s
     - on the routed parasitics setup +18.7 ps, hold +12.2 ps (FF), no slew or capacitance
       violation; no Vt swap needed
   * - Final and views
     - 112 s and 93 s
     - setup +18.7 ps, hold +19.2 ps (SS) and +12.2 ps (FF), 36,078 cells, 56.9% utilization,
       skew 80.8 ps at SS and 53.0 ps at FF

The layout took 7,059 s in all. Every figure that run 15 printed for the partition came out the
same here, at 11 threads against run 15's 10, and the detailed router took 5,509 s against 7,422
s, with nothing else running beside it.

Setup after routing is +18.7 ps before the ECO, so the ECO had nothing to do. Routing costs
48.5 ps against global route (run 13: 46.9 ps).

.. image:: img/mcs_channel_final_16.png
   :width: 300

Sign-off
--------

``signoff run --record`` with 15 jobs took 1,610 s and ended::

    SIGNOFF PASS mcs_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_col_util_min_pct=80.3 bench_idle_latency_cycles=7 synth_cells=32559
             cell_area_um2=4479.1 power_mw=18.929 setup_slack_ns=0.01871 hold_slack_ns=0.012156
             timed_endpoints=15796 wire_length_um=2.2366e+05

Excerpts of its checks: bench 15 of 15, gate-level bench 24 of 24, mutants 30 of 30 and 20 of 20
of the control draw, IR 0.196% on ``VDD`` and 0.222% on ``VSS`` (at most 0.4%, worst at
``sram_clkbuf_1``), clock slew 40.1 ps at TT (at most 60), port skew 30.2 ps at SS, DRC, LVS and
routing clean. Its figures are the partition's rows of ``runs/signoff.csv``.

The clone lies outside the project's usual place, so its lock check had nothing to compare
(N/A). ``signoff run signoff/mcs_channel.toml --only lock`` in the project's own checkout at
commit ``b469e5a``, whose limits files are those of the run, passed 2 of 2 items.

What it decided: the partition signs off on the RTL of design review cases C4, E2 and E3, from a
clean clone of one commit. The top has no layout on this RTL yet: its sign-off figures in the
README stay run 14's, on the RTL before the change.

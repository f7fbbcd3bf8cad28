Run 19: the top's global-route hold repair allows for the paths into partitions
===============================================================================

Run 18's hold study (section Hold from global route to routed wires of its record) found that the
top's paths into partition pins read 25 to 35 ps less hold on the extracted wires than on the
global router's estimate, and that 234 of the 320 routed endpoints below the 20 ps margin were
partition input pins. The ECO stage then added 596 hold buffers.

The change (commit ``d8d11c9``: ``flow/habanera_mcs/8_global_route.tcl``, section HOLD INTO PARTITIONS, and
``partition_pin_hold_extra`` in ``settings.tcl``): during the global-route stage's repairs, the
partitions' clock pins get 30 ps more hold uncertainty than the SDC's 17 ps, and the SDC's value
is set back before the stage's report. The stage reads the SDC's value from the SDC file and
stops if it finds none; that lookup printed an error on a copy of the SDC whose line names
``u_chan_0/clk`` alone, and 17 on the project's SDC.

How it ran
----------

The top was rebuilt with ``make top-final NUM_CORES=11`` in a copy of run 18's build folder, at
a clone of commit ``0ce8223`` with the change applied (its two files equal those of ``d8d11c9``), so the partition and its views are run
18's. The stages from the floorplan on ran again, since ``settings.tcl`` is one of their inputs.
Floorplan, scan, power grid, global placement and placement wrote the same databases as run 18;
the clock-tree database differed from run 18's in 9 bytes, with the same report. Wall times:
clock tree 116 s, global route 351 s, detailed route 1,003 s, ECO 1,123 s, final and views
112 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Global route: hold buffers
     - 313 (278 and 35)
     - 1,330 (1,139 for 630 endpoints, 191 for 178)
   * - Global route: setup, hold at FF
     - +28.1 ps, +20.0 ps
     - +35.5 ps, +20.1 ps
   * - Routed, before ECO: setup, hold at FF
     - +15.9 ps, -4.7 ps
     - +25.8 ps, +2.1 ps
   * - ECO: hold endpoints, buffers
     - 332, 596
     - 103, 174
   * - Final: setup at SS, hold at SS and FF
     - +15.2 ps, +30.1 ps, +12.6 ps
     - +30.2 ps, +32.3 ps, +17.9 ps
   * - Final: cells, cell area
     - 16,199, 2,122.8 um2
     - 16,798, 2,166.7 um2

``make hold-correlation`` on run 19's databases: no routed endpoint below 0 ps (12 in run 18);
the worst routed hold is +2.1 ps, from the input ``l2_3_req_data[63]`` inside the top, and the
worst path into a partition pin is ``scan_in[11]`` to ``u_chan_2/scan_in[3]`` at +7.0 ps. Over
the 1,624 endpoints below 35 ps in both, the routed slack is 0.8 ps below the global route's at
the median.

The cost is 599 more cells and 43.9 um2 (2.1%) more cell area at the top; the hold repair at
global route buffers every partition path within 50 ps, although most of them lose little on
the extracted wires. Setup at SS came out 15 ps better; the detailed route differs throughout,
and the cause of that gain was not studied.

.. image:: img/habanera_mcs_final_19.png
   :width: 400

Sign-off
--------

``signoff run`` on the top (11 jobs, no ``--record``) stopped after 461 s, when its ir check had
passed: a kill meant for a project check started from the same shell reached it, since both
shared a process group. It wrote no ``report.json``. Its checks up to then all passed, 25 of them:
lock, size, structure, crossings, equiv, placement, design, parasitics, electrical, slack,
corners, grid, macros, power, rtl, clocks, constrained, exceptions, sdc, bench, coverage, gatesim,
routing, lvs and ir. Read from its reports:

- slack: setup +30.2 ps at SS and +360.4 ps at FF, hold +32.2 ps at SS (from ``l2_3_req_data[16]``)
  and +17.9 ps at FF (from ``g_port[0].u_ingress.map_ch1[0]``).
- electrical: worst slew 0.3041 ns at SS on ``place4913/Y`` against 0.32 ns (run 18: 0.3193 ns).
- ir, from its voltage files: 2.935 mV (0.419%) on ``VDD``, 8.465 mV (1.209%) on ``VDD_SW`` and
  8.796 mV (1.257%) on ``VSS``.

The remaining checks then ran in partial runs of their own on the same build, each with its own
folder. ``--only drc`` (15 jobs, 1,202 s) ended ``SIGNOFF PARTIAL`` with drc passed, 3 of 3
items; 162,347 markers lie in the 17 rules that stock blocks break too (run 18: 162,936).
``--only levels,goals,mutants`` (6 jobs, beside it) passed levels and mutants (27 of 30 and 19 of
20, the survivors 19, 27, 29 and 109 as in run 18), and failed goals: a partial run measures no
bench or die figure, so each goal read "this run measured no figure". Goals was therefore not
judged on run 19; its figures (column share, latency, die area) do not depend on the top's
routing.

Not run on run 19's top: the record check and the release bars, and goals as above. The project checks that ran: flat timing passed (setup
+18.7 ps and hold +12.2 ps, both inside a partition; hold at FF +23.8 ps from the top into a
partition, against +20.7 ps in run 18, and +15.3 ps from a partition into the top, against
+19.9 ps), and measures passed. A floorplan check of the
top was started without the build's thread count, so make began to rebuild the partition's
stages; it was stopped in the partition's placement, before any database that sign-off reads was
written, and the synthesized netlists it had written again had the same content as run 18's.

What it decided
---------------

The change is kept in the flow: the routed top has no hold miss before the ECO stage, which now
adds 174 hold buffers instead of 596, and sign-off's hold at FF is +17.9 ps against +12.5 ps,
for 2.1% more cell area at the top. Version 1.0 (commit ``f533ff0``, run 18) does not have it.
A narrower margin, or one only on the paths that the study shows losing most, was not tried.

Run 10: the top with the new VDD_SW grid, slew margins and split clock leaves
=============================================================================

Run 8 left the top with four sign-off misses that the layout causes: slew on 47 pins, 2.38% of
static drop on ``VDD_SW``, one clock pin at 87 ps of slew, and a hold path into a partition that
flat timing fails by 1.3 ps. This run rebuilt the top from synthesis with the flow of commit
``93488bc``, on 8 threads, on run 7's partition, whose views were written again with the view
script of that commit. The stages ran in the Makefile's order with its commands, from a script,
in a build folder of their own, because the partition's database in the main build folder was
being rewritten by run 9 at the time. A first start was stopped after global routing, when its
clock tree showed one leaf buffer driving two groups of flops 60 um apart, and the run restarted
from the clock tree with the leaf split below. The table gives the second start.

.. image:: img/habanera_mcs_final_10.png
   :width: 60%

Changes since run 8
-------------------

- **Switched rail.** Over the partitions M9 now runs at half the spine's pitch (1.46 um straps,
  5 um pitch), so that three ``VDD_SW`` straps lie under each 16 um pad and each bump feeds all
  three. A second ``VDD_SW`` strap on M7 in every 10 um halves the run along each partition's M6
  pins, and M8 and M9 are 1.96 um wide, near the kit's 2 um limit. In run 8 a pad fed one strap.
  On run 8's database the flow's own drop analysis of ``VDD_SW``, at the partitions' 20 mW each,
  read 2.27% (sign-off 2.38%). On the new grid it read 1.52%, and the changes one at a time
  read 1.83% (M9 wider), 2.01% (second M7 strap) and 1.47% (all, with four VSS straps under each
  VSS pad). The bump positions did not change; the bump map script now lists a feed point on
  every strap of the pad's net whose centre line lies under the pad.
- **Slew margins.** Placement and global route repair slew and capacitance a second time to 20%
  below the limits. At placement that buffered the address map registers' long nets, which
  had a 286 ps slew and set the worst path in run 8, and setup at placement rose from +1.7 to
  +53.0 ps. The ECO stage repairs slew on the routed wires with a 15% margin whatever the timing.
- **Clock leaves.** The tree builder's automatic clustering had put the flop of
  ``chan_req_data[141]`` 92 um from its leaf buffer in run 8. Giving it a size of 10 and a
  diameter of 30 um still left 26 leaves whose sinks spread over more than 40 um, one with two
  groups 60 um apart, and the worst clock slew at a flop read 67 ps at SS before routing. After
  the tree, such a leaf is now split at its widest gap, and each leaf buffer moves to the middle
  of its sinks. The worst estimate fell to 33 ps.
- **Hold at the partition inputs.** The path that flat timing failed was compared term by term,
  flat against the top with the partition's fast view (below). The top's SDC now adds 7 ps of hold
  uncertainty at the partitions' clock pins, 5% of their longest tree, and the partition's views
  are written with 17.2 ps of transition at its clock pin. The top's hold margin rose from 10 to
  20 ps.
- **Route margin.** Setup fell 24 ps from global route to the routed database in run 8, so the
  top's global-route repair aims at +40 ps instead of +20 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps / ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Cells (no taps, fill or partitions)
   * - placement, ideal clocks
     - +53.0 / 0
     -
     -
     -
     - 12,645
   * - clock tree and repair
     - +38.0 / 0
     - +21.8
     - +349.2
     - +17.5
     - 14,880
   * - global route and repair
     - +38.1 / 0
     - +24.6
     - +335.7
     - +11.2
     - 15,058
   * - detailed route, extracted
     - +44.6 / 0
     -
     -
     - -7.6 (worst of both)
     -
   * - ECO, two rounds, and final, extracted
     - +46.6 / 0
     - +21.3
     - +341.0
     - +17.2
     - 15,785

Setup after detailed routing was positive before the ECO stage for the first time (+44.6 ps,
against -13.8 ps in run 8), so the Vt swap found nothing to do and SLVT stayed at 1.0% of the
cells. Detailed routing took 2,474 s with no marker left. The hold miss after routing comes from
the new uncertainty at the partitions' clock pins and the 20 ps margin.

The ECO stage took 4,415 s. Its first round repaired 202 nets against the 15% slew margin (60
resized, 25 buffers) and added 667 hold buffers, and rerouted 3,421 nets. 11 slew violations
were left on the extracted wires, so a second round ran (8 resized, 7 buffers, 28 hold buffers,
330 nets). The flow's count then stood at 4 pins, all ``l2_*_req_ready``. Their BUFx2 drivers
in the spine face about 110 um of routed wire to the south edge with 4.9 kohm and 34 fF, about
45 ohm/um, against the 12.5 ohm/um of the platform's M7 estimate, and the resizer did not upsize
them. No repeater can stand over a partition.

Two faults of this run's flow came out only in sign-off:

- **Short between VDD and VDD_SW.** The partitions' second M7 ``VDD_SW`` strap was given an
  offset as if from the die's west edge, while the partition grid counts from the partition's
  corner, so it landed on the spine's ``VDD`` track. Bridged across the spine, it overlapped
  the spine's ``VDD`` strap. pdngen and the grid check, which follow one net at a time, passed
  it. The strap now stands on the free track, and the grid stage stops when straps of two
  supplies overlap on M7 to M9; that check fails on this run's grid at 36 places (commit
  ``a132d05``).
- **Router patches lost.** The second ECO round needs extracted wires, and this session's
  extraction dropped the router's minimum-area patches from the database that the second round
  then built on. Sign-off's routing check found 13,189 M2 minimum-area markers and more on M3 to
  M6, and lvs one missing wire. The ECO stage is back to one pass that writes its database before
  it extracts (commit ``a132d05``).

Sign-off
--------

``signoff run`` judged the final database in two parts from the run's build folder, all groups
but mutants and drc on 9 threads (18 minutes) and drc on its own, with ``--record``. Mutants,
which test the RTL alone, were not run; CI ran them on the same RTL and passed. The top's power
and IR first read 0 W for the partitions, because this build folder had no sign-off run of the
partition, and were run again with run 7's partition run linked in. The figures below are from that second run (power 166.1 mW in all).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8
     - Run 10
   * - slack
     - pass, +11.0 ps setup, +4.7 ps hold at FF
     - pass (36 of 36), +46.6 ps setup, +16.7 ps hold
   * - electrical
     - 47 pins over the slew limit at SS, worst 0.437 ns
     - 4 pins at SS, 3 at TT, 2 at FF, all ``l2_*_req_ready``, worst 0.4285 ns
   * - clocks
     - 87.1 ps of slew at TT on one clock pin
     - pass; failed only on its stale pending row
   * - ir, ``VDD_SW``
     - 2.378%
     - 1.52%, worst at ``u_chan_1``, pass (failed only on its stale pending row)
   * - ir, ``VDD`` and ``VSS``
     - 0.456% and 1.669%
     - 0.46% and 1.33%
   * - gatesim
     - 12 of 24 items failed (random start 2)
     - pass (24 of 24)
   * - routing
     - pass
     - fail: lost router patches (13,189 M2 minimum-area markers and more), one VDD to VDD_SW short
   * - lvs
     - pass
     - fail: the VDD to VDD_SW short and one wire missing from the GDS
   * - drc
     - pass
     - still running when this record was written

Bench, coverage, equiv, rtl, structure, crossings, sdc, constrained, exceptions, corners,
parasitics, placement, grid, macros, size and power passed. Levels stays open because the
partition's own run (run 7) failed on slew, and goals because the workload's column share reads
72% on this RTL. The power at the top was 6.0 mW besides the partitions.

Project checks on the final databases
-------------------------------------

- Flat timing passed at SS and FF in both modes. Setup +31.0 ps (inside a partition), hold
  +12.4 ps (inside a partition). The crossing from the top into a partition, which failed by
  1.3 ps in run 8, is at +22.8 ps at FF (``chan_req_data[59]`` into ``u_chan_1``).
- The measures, the floorplan check of the placed top (32 of 32), the four-state reset run and
  the power-down and power-up run on the final netlists passed. The power run accepted 416
  requests in three power cycles, with its three phases passing.
- Scan shift passed through the 36 chains of the top and its partitions (1,930 shift cycles, longest chain 949).

Hold at a partition input, flat against the view
------------------------------------------------

Flat timing failed hold by 1.3 ps at FF in run 8 on the path from ``chan_req_data[104]$_DFF_P_``
through ``u_chan_2/req_data[30]`` to ``u_chan_2/u_ingress.in_data_q[30]``, which the top's
sign-off, with the partition's fast view, put at +4.7 ps. The path was reported at FF on run 8's
netlists and SPEF in three sta sessions (flat, the top with the view, and the partition alone)
and split at the same cells. A positive effect makes the view more optimistic than flat.

.. list-table::
   :header-rows: 1

   * - Term
     - Top with view (ps)
     - Flat (ps)
     - Effect (ps)
   * - ``_12983_`` and the wire to the partition pin, with the view's driving cell
     - 7.49
     - 6.58
     - +0.90
   * - Partition input path to D
     - 20.69, no derate, 6.2 ps slew at the pin
     - 20.75, early 0.95, 10.4 ps slew
     - -0.06
   * - Clock gate ``u_icg`` (ICGx4), CLK to GCLK
     - 20.59, 14.2 fF pin load lumped
     - 16.48
     - -4.11
   * - Wire from GCLK to the partition's first tree buffer
     - 4.66
     - 4.42
     - -0.24
   * - Partition clock tree to the flop
     - 130.54, no derate, 7.4 ps slew at the first buffer
     - 140.03, late 1.05, 24.6 ps slew
     - +9.49
   * - Slack
     - +4.71
     - -1.28
     - +5.99

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it computes a check arc, so
the view's hold arc carries neither the late derate on the partition's tree nor the early derate
on its input path (+7.8 ps), and the top's derates never reach it. The view was also written
with no slew at the clock pin, since the SDC's 20 ps clock transition applies to ideal clocks
only (+2.8 ps). The view's lumped clock pin load slows the top's clock gate and hides 4.1 ps of
the two. The clock paths share ``mclk_trunk_4``, so neither session removes pessimism for the
partition's tree. Two changes follow, both in this run: 17.2 ps of transition at the clock pin
while the views are written, which gives flat's 24.6 ps at the first buffer, and 7 ps of hold
uncertainty at the partitions' clock pins in the top's SDC, 5% of the view's longest tree path
of 140.7 ps at FF. In flat timing the uncertainty on the hierarchical pins has no effect, so it
does not count twice there.

The partition's own check does not see this path's margin either. At FF the top's launching
register clocks 12.8 ps before the partition's reference register, so the data reaches the pin
30.2 ps after that register's clock, not the 40 ps that the partition's minimum input delay
assumes. Only this path at FF in the functional mode was compared term by term.

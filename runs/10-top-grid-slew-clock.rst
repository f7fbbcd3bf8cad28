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

IMAGE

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

RESULTS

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

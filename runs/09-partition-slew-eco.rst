Run 9: slew repair on the partition's routed database (stopped)
===============================================================

Run 7's partition met timing and passed every sign-off check but one: 56 routed pins read over
the 0.32 ns slew limit. This run tested the cause named there, that slew was repaired only on
estimated parasitics and never on the routed ones. It restarted the partition from run 7's routed
database (``9_route.odb``) with the ECO stage of commit ``e90526e``, on 8 threads, by ``make
chan-final``. Nothing before the ECO stage ran again, because no input of those stages changed.

Change
------

The ECO stage reads the route stage's SPEF and now enters its repair path on any slew or
capacitance violation, not only on a timing miss. It repairs slew and capacitance with
``repair_design`` to 15% below the limits, then setup and hold as before, reroutes the changed
nets and extracts again, in up to two rounds.

What happened
-------------

The flow's own count on the routed SPEF was 63 pins over the limit, against sign-off's 56.
The Vt swap took setup from -11.8 ps to +31.0 ps with 212 cells, as in run 7. The resizer then
found 28 nets over the limit with the margin and repaired all of them with 3 resized drivers and
18 buffers. Hold repair to the partition's 15 ps margin added 67 hold buffers, since run 7 had
ended at +12.3 ps at FF. Global routing rerouted 159 nets.

The detailed router then routed the whole partition again rather than the changed nets. Its
first pass ended with 16,630 markers, against 16,784 in run 7's own routing, and the markers fell
more slowly than in run 7:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers, this run
     - 16,630
     - 6,858
     - 6,118
     - 4,841
     - 4,466
     - 4,061
     - 3,767
   * - Markers, run 7's routing
     - 16,784
     - 6,048
     - 6,083
     - 1,283
     - 552
     - 354
     - 195

Iterations took 10 to 21 minutes each. Most markers were shorts and end-of-line keep-outs on M2
to M4 (``Short`` 608, 393 and 236, ``eolKeepOut`` about 1,400 after iteration 5). The run was
stopped during iteration 7, 2 h 25 min after it started, with 3,767 markers. At that rate it
would not have finished within the session, and the top's run needed the machine. No ECO
database was written, so the partition stays at run 7's final database and its slew miss
stands.

Diagnosis and what follows
--------------------------

The repair itself worked on the routed wires: every net over the limit was mended in one pass.
The cost is in routing. A ``detailed_route`` on a routed database of this size reroutes every
net from the guides of the incremental global route, and those guides route worse than the
route stage's own, which came from 50 congestion iterations. At the top, where the same stage
rerouted 884 nets in run 8, the same reroute converged in a few iterations because the spine is
sparse.

So the slew of the partition is now repaired before routing, where it costs no reroute. Commit
``45cada7`` gives the partition's placement and global route a second electrical repair with a
15% slew and capacitance margin, as the top has. It also gives the clock tree a cluster size of 30
and a diameter of 20 um. On run 7's placed database those clusters left 1,781 hold buffers and
413 clock cells after the tree, against 2,046 and 942, and setup at SS rose from +26.9 to
+47.3 ps. Neither change has had a full run yet. The ECO stage keeps its slew repair for what is
left after routing.

Not run: the final stage, views and sign-off of this attempt.

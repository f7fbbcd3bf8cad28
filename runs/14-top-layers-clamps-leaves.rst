Run 14: the top's router below M8, hold buffers after the clamps, and one clock leaf
=====================================================================================

Run 14 rebuilt the top from its floorplan on run 13's partition, whose GDS, views and sign-off
stayed as they were. It tested three flow changes of the top, each aimed at a fault that run 13
had shown (commits ``afc0b6e`` and ``debd268``):

- The detailed router stops at M7 (``detail_top_layer``). The global router still names M8 with
  no capacity, so that it keeps M7 open over the partitions. In run 13 the detailed router took M8
  as its top layer too and put four short M8 wires beside pins of the south edge, which failed
  sign-off's routing check. This OpenROAD refuses ``detailed_route -top_routing_layer``
  (DRT-0510), so the route stage and the ECO call ``set_routing_layers`` with M2-M7 before the
  detailed router.
- The nets from every partition output to its clamp are kept from repair (``isolation.tcl``), and
  each stage from placement on stops if such a net drives anything but the clamp's data pin. Run
  13's hold repair had put 41 always-on buffers ahead of the clamps, whose inputs float while
  ``VDD_SW`` is off, and the hand-off's UPF check failed on them.
- A register that the tree builder hangs on a branch net among leaf buffers moves to the nearest
  leaf of its clock. In run 13 ``chan_req_data[3]`` sat 25 um from its branch buffer on a net with
  nine leaf buffers and read 61.4 ps of clock slew at TT, against 60. The same register was the
  only one moved in run 14, 6.7 um from its new leaf buffer.

The RTL, the partition and the top's synthesis are those of run 13. The floorplan to placement
stages ran again only because the top's settings changed, and placement came out as in run 13
(setup +30.3 ps, 13,243 cells). The layout ran at 10 threads in run 13's clone, by
``make top-final``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Floorplan to global placement
     - 155 s
     -
   * - Placement
     - 15 s
     - setup +30.3 ps, 13,243 cells, the 408 isolation nets kept
   * - Clock tree
     - 278 s
     - one register moved to a leaf, 25 leaves split; setup +20.0 ps, hold +24.4 ps (SS) and
       +17.5 ps (FF), 14,983 cells
   * - Global route
     - 171 s
     - setup +37.4 ps, hold +11.0 and +3.7 ps, no overflow, 15,166 cells
   * - Detailed route
     - 2,030 s
     - 0 markers; on the routed parasitics setup +38.5 ps, hold -11.4 ps, 7 pins over the slew
       limit
   * - ECO
     - 2,036 s
     - 19 slew and 897 hold buffers, 3,262 nets rerouted to 0 markers; setup +38.2 ps, hold
       +14.1 ps (FF), no pin over the slew limit
   * - Final and views
     - 196 s
     - setup +38.2 ps, hold +22.9 ps (SS) and +14.1 ps (FF), SLVT 0.4%, 16,082 cells

Routing took 2,030 s against 2,759 s in run 13, with M8 out of the detailed router's reach.
Routed hold fell to -11.4 ps against -20.2 ps, but the ECO still added 897 hold buffers
(run 13: 768), now after the clamps where a partition output was on the path.

The top's whole ``signoff run --record`` at commit ``fa761cd`` (the pending list without the
routing and clock-slew rows) took 60 minutes with 8 jobs, beside the project's checks, and ended:

.. code-block:: text

   SIGNOFF OPEN habanera_mcs (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Routing
     - fail, 4 nets on M8
     - pass, no wire on M8
   * - Worst clock slew at TT
     - 61.4 ps
     - 24.2 ps
   * - Setup at SS
     - +42.1 ps
     - +38.2 ps
   * - Hold at FF
     - +5.0 ps
     - +1.2 ps
   * - Static IR drop, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.42%, 1.21%, 1.26%
     - 0.43%, 1.21%, 1.26%
   * - Power on the workload
     - 157.9 mW
     - 158.0 mW
   * - Placed cells
     - 15,959
     - 16,082
   * - Mutants caught
     - 90% (90% of the control draw)
     - 90% (90% of the control draw)

Every check but goals passes, and goals is open on the column-command share alone (80.3%
against 85%), which ``signoff/pending`` lists with its three attempts. The worst hold path at
sign-off is the input ``l2_2_req_data[56]`` into ``g_port[2].u_ingress.entry[0][56]`` at FF
(+1.2 ps). Its input delay counts from the clock pin of ``u_cmd_7.self_refresh``, which is
clocked 38 ps before the capturing register. The flow's SDC counts the port budgets from the
registers' mean arrival, and the flow read +14.1 ps as its worst hold. This path was not looked up
in the flow's reports. The margin is thin, and a later top run should repair hold on the inputs
against sign-off's reference pin.

The top's ``signoff run --release`` ran at commit ``76dc27d``, with the record run's figures in
``runs/signoff.csv`` and the bench checks described below, and ended:

.. code-block:: text

   SIGNOFF FAIL habanera_mcs (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed with 18 of 18 figures, and the mutants check caught 27 of 30 and 19 of
20 of the control draw on the new bench. Goals fails here rather than staying open, since a
release run allows no open item. Both top runs' levels check read the partition's run 13
sign-off folder (commit ``005cc64``, same GDS and RTL, bench before the new checks), because the
partition's runs on the new bench wrote to folders of their own while the top's ran.

Project checks
--------------

The project's checks ran on run 14's databases at commit ``fa761cd``, one after another beside
the top's sign-off, with the make targets of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-check-top``
     - pass, 32 of 32: ``signal layers: global route M2-M8 with M8 at no capacity, detailed route
       up to M7``
   * - ``make floorplan-check``
     - pass
   * - ``make handoff``
     - pass: 21 views, the SDC of both levels in both modes, and the UPF
   * - ``make flat-timing``
     - pass: setup +28.2 ps (SS), hold +11.5 ps (FF) in both modes, +17.6 ps from the top into a
       partition and +20.6 ps from a partition to the top
   * - ``make measures``
     - pass: 36,384 placed cells in the partition and 16,082 at the top, 307,154 in all (+3.1% on
       the planned 297,897)
   * - ``make reset-xsim``, ``make reset-xsim-final``
     - pass
   * - ``make power-xsim``, ``make power-xsim-final``
     - pass
   * - ``make scan-sim``
     - pass: 36 chains, 1,934 shift cycles
   * - ``make ir-maps IR_RUN=14``
     - pass: each map's worst drop within 0.0011 mV of sign-off's figure

The hand-off's UPF check passes again: every partition output drives only its clamp. The ECO's
hold buffers on the paths from a partition's command register to the top's command-port register
now sit between the clamp and the register. A partition-to-top hold path reads +20.6 ps in flat
timing, against +10.4 ps in run 13.

Bench checks for the surviving mutants
--------------------------------------

Run 13 left four partition mutants and five top mutants alive. Three bench runs gained checks
from the specification (merged at commit ``093720d``). No run was added, because sign-off takes at
most 12 bench runs and both levels had 12.

- ``test=phase``: a list rescued by ``row_wait`` holds the phase from its activate until its own
  first column command, with no WR at the port in between and its row not closed first. The
  rescue now runs on every table entry, with a list of the same direction issuing first.
- ``test=power``: every ``STATUS`` read in ``SELF_REFRESH`` shows every channel idle, and one read
  is placed in the last cycle before channel 0's self-refresh bit rises.
- ``test=ordering``: with ``twtr`` and ``trtw`` at 2, no RD reaches a channel closer than
  ``twtr`` after a WR, and each channel must show a RD exactly ``twtr`` after a WR.

Each check fails on its broken case in ``tests/cases`` (``bench_rescue_one_cycle.sed``,
``bench_self_refresh_code_seven.sed``, ``bench_twtr_hold_inverted.sed``). The bench's simulated
cycles rose from 268,615 to 277,311, and all runs of a level took 31.0 s (partition) and 29.9 s
(top) in the record runs, against 40 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - partition 17, 20, 21
     - ``u_table.rescued_q`` cleared a cycle early
     - caught by ``test=phase``
   * - partition 100
     - ``u_mode`` passes through state code 7 before ``SELF_REFRESH``
     - caught by ``test=power``
   * - top 91
     - ``spaced_twtr`` of ``u_chan_6`` inverted
     - caught by ``test=ordering``
   * - top 19
     - ``column_valid_q`` of ``u_chan_3`` loses its reset
     - survives. A partition is in reset only while isolated, and power-up gives it 16 reset
       edges, so the register is 0 again before isolation ends.
   * - top 29 and 109
     - a bank timer's comparison of its hold value, one bit stuck
     - survive. These timers load only on an ACT, with a hold value that is static while the
       channel runs, so the comparison never changes the count in any mode the specification
       gives.
   * - top 27
     - the ``pclk`` reset synchronizer one stage short
     - survives. The APB slave leaves reset one ``pclk`` edge early. The specification states no
       release latency for it, so no check can be written from it.

The reasons for the four survivors are reasoning, not proofs. The partition's ``signoff run
--record`` at commit ``093720d`` took 46 minutes with 5 jobs, beside the top's runs, and ended:

.. code-block:: text

   SIGNOFF PASS mcs_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its mutants check caught 30 of 30 (one replaced as proved equivalent) and 20 of 20 of the
control draw, and every recorded figure equals run 13's. The top's record run above was at the
bench before these checks (commit ``fa761cd``).

The partition's ``signoff run --release`` at commit ``832fcc1`` took 46 minutes with 5 jobs and
ended:

.. code-block:: text

   SIGNOFF PASS mcs_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

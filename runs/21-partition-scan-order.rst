Run 21: partition scan chains ordered by clock leaf
===================================================

The partition's chains were stitched after global placement, ordered by location alone, before
the clock tree existed. The tree builder then clustered the flops by its own rule, so that 1,580
of the 3,823 chain hops ran from a flop on one leaf net to a flop on another. On such a hop the
shift path sees the skew between two leaves, and the hold repair pays for it with buffers. Of the
2,431 hold buffers that the clock-tree and global-route stages added, 1,948 served an SI pin.

The change (commit ``120f5ab``: ``flow/common/scan_order.tcl`` and section SCAN CHAINS BY LEAF of
``flow/mcs_channel/7_cts.tcl``) stitches the chains again once the tree is built and before the
stage's timing repair:

- Flops are grouped by the clock net at their CLK pin, which is one leaf buffer's net.
- Groups are taken whole in order of their centre's x and cut into four chains of equal length,
  so only the groups at the three cuts are split.
- Within a chain the groups follow a U through their centres in 10 um bands, north on the west
  half and back south on the east half, so that the chain starts and ends at the pin edge.
  Inside a group each flop is followed by its nearest neighbour.
- Each chain runs from the net behind its ``scan_in`` input buffer to the input of its
  ``scan_out`` output buffer. Buffers left without a load are removed (none were on this run).

The stage stops if a scan flop is clocked from any port but ``clk``. The partition has no
synchronizer flop, so no chain end needs to be moved. The ports, the chain count and the lengths
(956 to 957 flops) stay as they were, and the top sees the same scan pins.

How it ran
----------

Both builds ran in the branch's own build folder at ``NUM_CORES=4``, one stage at a time:

- Before: ``make build/mcs_channel/8_global_route.odb NUM_CORES=4`` from synthesis at commit
  ``c9d0a1e``. Its clock-tree report equals that of the baseline build of the same commit at 8
  threads (2,005 hold buffers, 35,471 cells). The folder was then copied aside for the counts.
- After: the same command at ``120f5ab``, which ran the clock-tree and global-route stages again.

The hold buffers were counted and classified by ``make hold-buffers HOLD_STAGES="7_cts
8_global_route"`` (new in ``scripts/hold_buffers/``), and for the before figures by the same
command with ``HOLD_BUILD=build/before``, the copied folder, and ``OUT`` set to a folder of its
own. It takes the buffers named ``hold<n>`` that a stage added and charges each to the endpoint
of the worst hold path through its output, on parasitics estimated from placement. A buffer is
scan shift when that endpoint is an SI pin, SRAM when the path starts or ends at a macro pin,
port when it starts or ends at a port, and register to register when it runs between flops or
into a clock gate. No buffer fell outside these classes. Its counts equal the
resizer's own in every stage log. It also walks each chain and counts the hops whose two flops
hang on different clock nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (partition, global route)
     - Before
     - After
   * - Hold buffers, clock-tree stage
     - 2,005 (1,607 endpoints)
     - 864 (795 endpoints)
   * - Hold buffers, global-route stage
     - 426 (304 and 122)
     - 246 (228 and 18)
   * - Scan shift (SI pins), tree and global route
     - 1,748 and 200
     - 610 and 65
   * - Register to register
     - 24 and 0
     - 29 and 0
   * - SRAM pins
     - 65 and 4
     - 57 and 9
   * - Ports
     - 168 and 222
     - 168 and 172
   * - Scan shift buffers on hops within one clock net, tree
     - 224
     - 411
   * - Chain hops between two leaf nets
     - 1,580 of 3,823
     - 226 of 3,823
   * - Setup at SS, hold at SS and FF
     - +67.2 ps, +17.9 ps, +15.0 ps
     - +76.0 ps, +17.7 ps, +15.1 ps
   * - Skew at SS and FF
     - 83.2 ps, 56.2 ps
     - 78.1 ps, 52.0 ps
   * - Placed cells, cell area
     - 36,078, 4,479.1 um2
     - 34,764, 4,382.1 um2
   * - SLVT cells
     - 131
     - 234
   * - Overflow, wire length
     - 0, 286,302 um
     - 0, 285,857 um

The hold buffers of both stages fall from 2,431 to 1,110 and the placed cells by 1,314 (3.6%).
The clock-tree stage reads before its repair::

    before  Before repair at slow: setup WNS 56.54265966937038 ps, hold WNS -6.002559584499031 ps
    after   Before repair at slow: setup WNS 48.96383318378572 ps, hold WNS -4.5625725602306835 ps

Setup at SS before the tree's repair is 7.6 ps lower, and the cause was not studied. After the
global-route repair, which aims at +75 ps, setup reads +76.0 ps against +67.2 ps.

Scan shift still takes 610 buffers at the tree, and 411 of them serve hops whose two flops share
one clock net (224 before). The rest serve the 226 hops between leaves. Why the repair still
buffers hops inside one leaf, where the skew is small, was not studied. Ordering flops inside a
leaf by clock arrival, or ordering leaves by latency, was not tried.

Checks
------

- ``scripts/scan_shift/run.sh mcs_channel`` now reads the partition's ``7_cts.odb``
  (``CHAN_STAGE`` chooses another stage). It passed: 4 chains, 3,827 scan flops, lengths 956 to
  957, 1,946 shift cycles. ``CHAN_STAGE=8_global_route`` gave the same chains.
- ``make floorplan-check NUM_CORES=4`` passed, 24 checks. It reads ``5_global_place.odb``, whose
  chains are those of global placement. The same script on ``7_cts.odb`` fails on chain 1,
  because its chain walk follows the first buffer or inverter on a net and takes a functional
  inverter beside a hold buffer. The walk in ``scripts/hold_buffers/classify.tcl`` searches every
  buffer and inverter behind a net and found all four chains complete.
- The broken case ``tests/cases/hold_buffers_output_open.tcl`` opens the output of the first
  hold buffer of the global-route stage. ``make hold-buffers HOLD_STAGES=8_global_route
  HOLD_EDIT=tests/cases/hold_buffers_output_open.tcl`` failed as it should::

      Output of hold4114 left open
      hold_buffers FAIL: 2 hold buffers of 8_global_route lie on no timed path, for example hold4114 hold4115

Detailed route
--------------

Run 16's detailed route of the partition took 5,509 s at 11 threads, so at 4 threads it could
not finish in the time we had. We ran ``make build/mcs_channel/9_route.odb NUM_CORES=4`` for an
hour and stopped it in its fifth iteration, to see whether the new chains route as well as the
old ones. The baseline build of ``c9d0a1e`` (8 threads, the before netlist) was routing at the
same time, and its log gives the before column.

.. list-table::
   :header-rows: 1

   * - Router iteration
     - Violations before
     - Violations after
   * - 0
     - 17,196
     - 17,550
   * - 1
     - 6,503
     - 7,191
   * - 2
     - 6,940
     - 6,994
   * - 3
     - 1,859
     - 1,759

The counts stay within 11% of each other and cross over by the fourth iteration. This shows no
routing trouble from the new chains, but it is no routed result.

Not run
-------

- Detailed route to the end and the ECO stage, so there are no routed setup, hold or marker
  figures. The partition's ECO stage reroutes no net (``eco_reroute`` 0) and adds no hold buffer
  by design. The ECO row of the count was not run on either build, and the baseline build had
  not written its routed databases.
- The top. Its flow reads the partition through views, which only the final stage writes. The
  top's scan shift simulation on the new chains was not run.
- Sign-off of the partition.

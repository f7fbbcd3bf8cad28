Habanera-MCS specification
==========================

Habanera-MCS schedules the DRAM commands of one GDDR6 memory partition of a graphics processor.
Requests for 32-byte sectors come in from four L2 slices. An address hash steers each request to
one of eight 16-bit channels, where it waits in a queue ordered by bank and row, and each
channel can issue a row command every two cycles and a column command every ``mclk`` cycle. At
875 MHz a cycle
is the time a 16-bit channel at 14 Gb/s per pin needs for one 32-byte burst. The GPU uses three
of these blocks for its 384-bit bus. No data passes through the block. The hub moves the data
and matches it to the tag sent with each column command.

We build the block in ASAP7 as two levels. The top is always on and holds the request ports, the
crossbar, the command ports, the register file and the power sequencer. The eight channels are
copies of one hardened partition, powered from a separate rail that the package regulator can
switch off while the memory sleeps. Under the sustained workload, at least 85% of the cycles of
each channel must carry a column command.

The ports, request and command fields, registers, DRAM command rules, ordering and power states
are specified in the interface specification and are not repeated here.

Block diagram
-------------

A request is registered at its L2 port by the ingress unit, which also computes its channel and
decodes bank, row and column. For each channel the crossbar chooses among the four ports and
registers the winner toward the channel's partition. There the row-group table finds or opens the
list for the request's bank and row, and the request is appended to that list in the entry store.
The row and column pickers work from the list heads as the bank timers permit. Each command
leaves through the partition's command register, an isolation clamp and the top's command-port
register onto ``ch<n>_cmd``.

Credits run in the opposite direction. Each ``ch<n>_credit`` pulse is registered in the top and
counted by the partition as one free read-data slot in the hub. In turn the partition sends a
``req_credit`` to the crossbar whenever a slot of its input queue frees up.

The APB slave works on ``pclk`` and hands each access over to the register file on ``mclk``.
Register values are wired statically to all partitions. The power sequencer controls the clamps,
the partition resets and clock gates, the self-refresh requests and the regulator handshake.

Levels and names
----------------

=========  =================  ============================  =========================
Level      Module             Instances                     Supply
=========  =================  ============================  =========================
top        ``habanera_mcs``   one                           ``VDD``, always on
partition  ``mcs_channel``    ``u_chan_0`` to ``u_chan_7``  ``VDD_SW``, switched
=========  =================  ============================  =========================

Each partition also holds two SRAMs, so the block has 16 SRAM macros. Both levels use
``VSS`` as ground. The partition calls its supply net ``VDD``, and the top connects that pin to
``VDD_SW``. Sign-off reads ``signoff/habanera_mcs.toml`` and ``signoff/mcs_channel.toml``, and
``upf/habanera_mcs.upf`` holds the power intent.

Size
~~~~

The plan first estimated 24,000 instances for each partition, 12,000 for the top and 204,000 for
the block. The first full pass of both levels placed far more, and its counts are the planned
sizes from now on. The plan was corrected, not the design, and no logic was added or removed to
approach the first estimate.

=========  ============  =================  ====================================
Level      Placed cells  Synthesized cells  Measured in
=========  ============  =================  ====================================
partition  35,526        32,031             run 7, ``ROW_GROUPS`` 24
top        13,689        10,348             run 8
block      297,897                          the top and eight partitions
=========  ============  =================  ====================================

Placed cells are counted without taps, fill, SRAMs and partitions. Both runs were built from the
RTL of commit ``f16df7a`` and the flow of commit ``6eb94eb``.

The units below were counted by a synthesis of the same RTL in which every unit under the
level's top keeps its boundary. Inside a unit the flow's recipe runs unchanged. No logic is
optimized across a unit boundary, and a flop that feeds another unit needs an inverter at the
boundary, because the kit's flops only have an inverted output. That synthesis therefore gives
37,223 cells for the partition against the 32,031 of the flow's flat netlist, and 11,145 for the
top against 10,348. The shares carry over to the flat netlist, but the absolute counts do not.
``scripts/measures/size.sh`` (``make size``) runs that synthesis and counts the cells of every
database by the step that added them, and the tables of this section are taken from its output.

======================================  =====  ======  ======
Partition unit                          Flops  Cells   Share
======================================  =====  ======  ======
Row-group table                         1,741  15,399  41.4%
Bank state and timers                     896   8,968  24.1%
Column and row pickers                    114   7,011  18.8%
Entry store control                       327   3,302   8.9%
Ingress                                   394   1,159   3.1%
Phase control                              45     434   1.2%
Refresh                                    35     269   0.7%
Command out                                75     209   0.6%
Configuration registers, channel mode     170     472   1.3%
Total                                   3,797  37,223  100.0%
======================================  =====  ======  ======

========================================  =====  ======  ======
Top unit                                  Flops  Cells   Share
========================================  =====  ======  ======
Port ingress (four)                         532   5,056   45.4%
Crossbar                                    352   2,024   18.2%
Register file                               279   1,677   15.0%
Command paths with clamps (eight)           384   1,576   14.1%
APB slave and bridge                        122     584    5.2%
Power sequencer                              19     196    1.8%
Synchronizers and partition clock gates       6      32    0.3%
Total                                     1,694  11,145  100.0%
========================================  =====  ======  ======

The row-group table takes two fifths of the partition. Each of its 24 entries holds an 18-bit
key with its comparator, the list head, tail and count, and the head request's direction and
mask, and the single-cycle match with its insert and unlink bypass spans all entries at once.
The bank timers come next, with the loadable counters of every bank, bank group and the
channel, each compared every cycle. The pickers judge the eligibility of all 24
lists and find the oldest, and the store control keeps a free flag for each of the 256 slots
with its find-first logic. At the top, the four ingress units with their skid buffers and
address hash take almost half, and the eight command paths are mostly one clamp and one port
register per bit.

The flow adds cells to the synthesized netlist as follows, in the partition of run 7 and the top
of run 8.

==========================================================  =========  ======  ======================
Cells                                                       Partition  Top     Stage
==========================================================  =========  ======  ======================
Synthesized netlist                                          32,031    10,348  synthesis
Its buffers replaced by those of timing-driven placement        -59    +1,364  global placement
Gates on the top's ``scan_out`` ports                             0        +4  global placement
Port buffers                                                   +248      +598  placement
Tie cells copied to each load                                  +130        +4  placement
Slew, capacitance and long-wire repair                          +82      +350  placement to ECO
Clock tree buffers and dummy loads                             +942      +350  clock tree
Hold buffers                                                 +2,121      +621  clock tree to ECO
Setup repair buffers                                            +31       +50  clock tree, global route
Placed cells                                                 35,526    13,689
==========================================================  =========  ======  ======================

Scan adds no cells inside the partition, because the scan stage replaces each flop by its scan
twin (3,794 in the partition, 1,694 at the top). The clock gates (36 and 8) come from the RTL
and are counted in the synthesized netlist. Of the partition's electrical repair, 74 buffers are
the ``scan_en`` tree. The hold buffers are the largest addition at the partition, 6% of its
placed cells, and about nine in ten of them sit on scan shift paths. At the top, timing-driven
placement buffers the long wires of the spine, and the ports get 598 buffers.

Kit cells named in the RTL sit behind wrappers:

- ``mcs_sram_2p_128x64`` wraps ``fakeregfile_128x64``, a 128-word, 64-bit macro of 8.36 x
  33.6 um with one read port and one write port. Its pins are on M4 along its left edge, and its
  Liberty covers the typical corner only.
- ``mcs_clock_gate`` wraps an ``ICGx*`` cell and takes ``scan_en`` as its test enable.
- ``mcs_sync`` is a two-flop synchronizer, and ``mcs_reset_sync`` synchronizes a reset release.
- ``mcs_iso_clamp`` places one kit AND cell per bit.

The behavioural model that comes with the SRAM does not use the LEF's pin names and merges each
write into the stored word by OR. We simulate with a model we wrote, which has the LEF's pins,
the write mask and a plain overwrite.

Clocks
------

========  ===================  ==========  ========================
Clock     Functional           Scan shift  Setup / hold uncertainty
========  ===================  ==========  ========================
``mclk``  875 MHz (1142.8 ps)  100 MHz     35 / 10 ps
``pclk``  200 MHz              100 MHz     150 / 10 ps
========  ===================  ==========  ========================

``mclk`` and ``pclk`` are asynchronous to each other. Each partition is clocked from ``mclk``
through a clock gate in the top that the sequencer controls. Setup and hold are signed off at
the slow corner (SS, 0.63 V, 100 C) with a 5% on-chip variation derate, and hold again at FF.
Because the SRAM has a typical view only, its cells are derated by 10% instead, and SRAM paths
remain estimates until a corner model exists.

At the top the ``mclk`` trunk runs along the spine to one tap for each column of partitions, and
each partition's clock gate hangs on its column's tap. The spine's registers hang on a second
branch, delayed by a chain of buffers to the partitions' own latency, so that they arrive inside
the window of the partitions' registers. In run 24 the partition pins arrive at 277 to 303 ps at
SS, the partitions' own tree adds 202 to 300 ps, and the top's registers arrive at 487 to
559 ps. The block's skew of 145 ps is therefore the partition's own spread plus the offset of the
pins, and the paths between the levels meet setup and hold across it (flat timing of run 24:
+12.5 ps setup, +18.4 ps hold from the top into a partition and +17.9 ps back at FF). We keep this
skew and do not balance the top's registers to the partition pins, because the paths that cross
the boundary start or end at registers behind the partition's tree.

There are two kinds of timing exception, and each has a reason:

- The resets and ``pwr_good`` arrive asynchronously at synchronizers, and ``pwr_off_req``
  comes from a flop that the regulator samples asynchronously. These ports are limited to one
  ``mclk`` period with no hold check.
- The APB crossing sends request and acknowledge levels through synchronizers and holds address
  and data steady meanwhile. Paths between the two clocks are limited to one ``mclk`` period,
  so the held bits are settled before the synchronized request can sample them.

The configuration wires rarely change but are still timed as single-cycle paths. We leave them
unrelaxed because no check could show that software changes them only with the channels off.

Resets
------

``mclk_rst_n`` and ``pclk_rst_n`` assert asynchronously, and each is released by a
``mcs_reset_sync`` clocked in the domain it resets. The flops of those synchronizers are the only
ones with an asynchronous reset. All other flops reset synchronously from the synchronized signal,
because no scan flop in ASAP7 has an asynchronous reset pin.

With a synchronous reset, a ready flop clears only at the next edge, and a reset that arrives
between edges would let one more transfer through on that edge. To avoid this,
``l2_<k>_req_ready`` and ``apb_pready`` are ANDed with the synchronized reset behind their flops.

When ``mclk_rst_n`` is asserted alone:

- The register file, ingress, crossbar and sequencer return to their reset state. The sequencer
  enters ``OFF``, clamps the channels and holds them in reset, which clears all
  ``ch<n>_cmd`` outputs within a cycle and discards the queued requests.
- The L2 ports remain closed until the sequencer is back in ``RUN``, and the channels remain
  off until software writes ``PWR_CTRL.up``.
- Each channel reloads its read credits as it leaves reset. It then sends SRX, waits ``txs``,
  sends PREA and waits ``trp``, because the DRAM could still be in self-refresh or have rows
  open.
- The hub must clear or drain its read-data buffers whenever ``mclk_rst_n`` is asserted, or
  the reloaded credit count would exceed its free slots. The integration notes repeat this.
  The top's counts of reads held in the hub are cleared with them.
- ``pclk`` logic keeps running. It learns of the reset from a synchronized copy of the
  bridge's link status, and an APB access made during or cut by the reset ends as the interface
  specification gives in section Registers.

When ``pclk_rst_n`` is asserted alone, the APB slave is cleared and ``apb_pready`` falls
immediately. The ``mclk`` side carries on, and an access interrupted by the reset may or may not
have been performed. After release the slave does not begin an access until the synchronized
acknowledge reads low, to avoid ending the next access on a stale acknowledge.

A port takes no transfer while the logic that would receive it is in reset. The gated
ready outputs close the L2 and APB ports. Credit pulses for a channel that is in reset or off
never reach the partition, although the top's count of reads held in the hub still takes them
while the channel is off (section Command path). A channel in reset ignores its request input,
and the crossbar has nothing to send it while the L2 ports are closed.

The partition reset ``rst_n`` comes from a sequencer flop and is synchronous to ``mclk``
already. The partition registers it once before fanning it out. Because those flops only reset
on a clock edge, the sequencer lets the partition clock run for a few cycles with ``rst_n`` low
before releasing it.

The sequencer's own flops reset only on the first ``mclk`` edge of ``mclk_rst_n``. Until that
edge, the partition clock enable, ``rst_n`` and the isolation enable hold their power-up
values, so a partition can be clocked on its random state and with a random ``rst_n``. That
first edge puts the sequencer in ``OFF``, which stops the partition clocks, asserts ``rst_n``
and turns isolation on. The partition then keeps whatever state it reached, unclocked, until
the next power-up, and ``ch<n>_cmd`` is cleared by the top's command-port register on the
same edge. At power-up the partition clock runs for 16 edges with ``rst_n`` low, so the
registered reset is high on at least 16 edges. That brings every flop that has a reset to its
reset value, whatever the partition held before.

A flop behind one of the partition's clock gates takes its reset only on an edge whose gate
has seen reset while the clock was low. A partition reset is therefore complete once it has
been held on two edges, and the assertions in the partition RTL are enabled only from the edge
after such a reset.

The interface specification, section Resets, gives what each reset shows at the ports.

Modes
-----

We sign off two modes, functional (``func``) and scan shift (``shift``), with one SDC per level
and mode in ``constraints/``. All flops are scanned, and clock gating is used throughout.

Raising ``test_mode`` forces the synchronized resets, the partition reset and the isolation
enable to their inactive values, and scan data passes through the clamps. It also forces
``pwr_off_req`` low behind its flop and makes the sequencer disregard ``pwr_good``. Otherwise a
one shifted into the sequencer could ask the regulator to drop ``VDD_SW`` during a load.

Each partition has four chains. The top has three chains of ``mclk`` flops and one of ``pclk``
flops, and the interface specification, section Top-level ports, assigns them to ``scan_in``
and ``scan_out``. A chain holds flops of one clock only and no more than about 1,200 of them.
That limit holds while a partition has under 4,800 flops and the top under 3,600 ``mclk``
flops. The first synthesis reports both counts.

A partition's chains are stitched again once its clock tree is built. Each chain takes the flops
of one leaf buffer after another, which keeps the skew between leaves off most shift paths and
saves the hold buffers that it would cost.

Latency
-------

A request to an idle channel whose row is open takes this path.

=====  =========  ===============================================
Cycle  Level      Stage
=====  =========  ===============================================
1      top        L2 port register
2      top        channel hash and arbitration, crossbar register
3      partition  input register
4      partition  stage register, next key matched ahead
5      partition  table match and list update, SRAM write
6      partition  column picker
7      partition  SRAM read
8      partition  command register
9      top        clamp, command-port register
=====  =========  ===============================================

The edge that accepts the request loads the L2 port register. The bench's latency run measures
7 cycles from that edge to the first column command on ``ch<n>_cmd`` (figure
``idle_latency_cycles``), against a limit of 12.

A per-bank refresh is sent to a bank that has no queued request. A request is not yet queued in
its first cycles, so a refresh of its bank that falls due within 7 cycles of its acceptance
closes the row first. The request then waits for the precharge, ``trp``, ``trfcpb`` and
``trcd``, at most 124 cycles at the reset values, and the interface specification (section Latency) states this as a
condition of the bound (design review case C8). A refresh that falls due later is postponed
behind the request. Holding the refresh for requests still at the ports would need the top's
stages to reach the partition's refresh unit, which costs more than the rare wait. The stage register of cycle 4 was added to meet
timing on the match path (run 2).

Sustained workload
------------------

The column-command share of the requirements is measured on one workload, which the bench's
workload run generates. We hold it fixed, so that figures from different versions of the RTL
compare.

- All four L2 ports send. Each port has three streams and offers a new request whenever fewer
  than three of its requests wait at the port. Each request comes from one of the three streams,
  chosen at random.
- A stream starts at a random line address whose A[3:0] are zero, with random channel bits,
  A[10:7], A[24:11] and A[48:25], and then sends consecutive lines. Its length is drawn evenly
  from 64 to 384 lines, after which a new stream takes its place. A stream thus gives 16
  consecutive lines to one channel before it moves on to the next channel.
- A stream writes with a chance of 35% and reads otherwise.
- A request has a partial sector mask with a chance of 15%, drawn evenly from 1 to 15, and all
  four sectors otherwise.
- The timing, phase and credit registers keep their reset values, and the address map
  registers are zero.
- The hub returns the credit of each read 16 to 32 cycles after the RD reaches the command port,
  drawn evenly, but never before the credit of an earlier read. It has as many read-data slots
  as ``CREDIT.init``.
- The window opens 1,500 cycles after the streams start, once the sequencer is in ``RUN``, and
  lasts 80,000 cycles. A channel's share is its column commands in the window divided by 80,000,
  and ``col_util_min_pct`` is the least share of the eight channels.

The window was lengthened until three seeds agreed within one point. At the frozen RTL (commit
``f16df7a``) the least share spread 2.2 points over seeds 1 to 3 with a window of 40,000 cycles
and 2.4 points with 60,000, and 0.6 points with 80,000.

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
RTL     Seed  Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7  Least
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
frozen  none  75.2  74.4  73.7  73.6  74.8  74.6  74.4  74.3  73.6
frozen  1     74.2  73.9  74.2  72.7  73.6  73.3  73.3  74.3  72.7
frozen  2     74.0  74.6  74.2  73.8  72.5  73.1  72.4  73.1  72.4
frozen  3     74.4  74.1  73.6  73.7  73.8  74.1  74.1  73.0  73.0
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====

The rows without a seed are runs with the simulator's default seed. Sign-off starts the
simulator with a seed of its own (``+verilator+seed+1``), so its figure is one more random start:
72.0% at the frozen RTL (run 8, with the 8,000-cycle window of then), 80.6% at commit
``81d5545`` and 80.3% at commit ``16660d1``. ``+seed=N`` reseeds the bench's random numbers, and
``+window=N`` shortens the window for quick runs.

Lost cycles
~~~~~~~~~~~

An accounting build of the bench (``LOSSES=1 tb/run.sh workload``) binds a probe into each
channel, which reads the pickers' nets and charges every cycle of the window without a column
pick to one cause. It prints the table at the end of the run. The probe drives nothing, and it is
left out of the sign-off bench because netlists do not have the nets it reads. The pick leads
the command port by two cycles, so the probe's count of picks matches the port's to within a
command at each end of the window.

A cycle goes to the first of these causes that holds. The channel-wide ones come first, because
no list could issue while they hold, and then the list that is nearest to a command decides.

#. Nothing is queued, or only lists whose head is of the other direction.
#. Turnaround: the phase's direction waits on ``twtr`` or ``trtw``.
#. No read credit in a read phase.
#. A list was eligible but the bank-group preference held it back.
#. Column spacing: the only lists with an open row ready are in the bank group of the previous
   command (``tccd_l``).
#. The list's next head is not yet read from the entry store after its request completed.
#. The list's row is open but ``trcd`` has not passed.
#. The list's bank is being closed for a refresh or a ``row_wait`` rescue.
#. The list's bank is closed and ready for its ACT, which is chosen but not yet issued, or waits
   behind another row command.
#. The same, but the ACT is held because a row command issued in the previous cycle.
#. The ACT waits on ``trrd_l``, ``trrd_s`` or ``tfaw``.
#. The ACT waits on ``trp``, ``trc`` or ``trfcpb``, or on the bank's turn for refresh.
#. The list's bank is open for another row.

For the cycles charged to ``tccd_l`` the probe also looks at the nearest list of the phase in a
bank group other than that of the last column command, and charges the cycle to what holds it:

- its bank is open for a row whose list has a head of the other phase,
- its bank is open for a row with no list,
- its bank is open for a row still draining, either its own row or a row whose list has a head of
  the phase,
- a refresh of its bank, owed or under way,
- ``trp``, ``trc`` or ``trcd``,
- the ACT slot, ``trrd``, ``tfaw`` or a ``row_wait`` close,
- no list of the phase is queued in another group.

At the end of the window the probe stops the run with ``$fatal`` if, on any channel, these counts
do not add up to the cycles charged to ``tccd_l``.

Losses and changes
~~~~~~~~~~~~~~~~~~

All figures in this section are from accounting runs of the workload without a seed, in percent
of the 80,000-cycle window. At the frozen RTL the losses were these.

=============================  ====  ====  ====  ====  ====  ====  ====  ====
Frozen RTL (``f16df7a``)       Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7
=============================  ====  ====  ====  ====  ====  ====  ====  ====
column command                 75.2  74.3  73.7  73.6  74.8  74.6  74.4  74.3
nothing queued                 0.0   0.0   0.0   0.5   0.0   0.4   0.4   0.0
turnaround ``twtr``            3.2   3.1   3.1   2.7   2.8   2.8   3.0   3.1
turnaround ``trtw``            2.3   2.2   2.1   1.8   2.0   2.0   2.1   2.1
no read credit                 6.6   6.4   6.3   5.9   6.4   6.5   6.3   6.5
``tccd_l``, one group          8.6   10.0  10.7  12.2  10.0  10.1  10.3  10.5
row opening, ``trcd``          1.3   1.3   1.5   1.4   1.3   1.3   1.3   1.2
bank closing                   0.1   0.1   0.0   0.0   0.1   0.1   0.1   0.0
ACT waits for its slot         0.2   0.2   0.2   0.2   0.2   0.1   0.1   0.2
ACT waits on ``trp``, ``trc``  2.2   2.0   2.0   1.3   1.9   1.8   1.6   1.7
bank open for another row      0.4   0.5   0.4   0.4   0.5   0.4   0.4   0.4
=============================  ====  ====  ====  ====  ====  ====  ====  ====

The causes that the table rules out are these. No cycle was lost to the bank-group preference,
or to a list's next head, because a list that has just completed a request is in the bank group
of that command and ``tccd_l`` holds it for that cycle anyway. ``trrd`` and ``tfaw`` cost
nothing, and the one-in-two-cycles limit on row commands cost at most 0.2% (case W1 of the design
review). The queues stayed full, so the losses are the scheduler's. We made two changes.

- **Read credits.** The read test now also takes a credit that arrives in the cycle. The loop
  through the hub is then the hub's delay plus 5 cycles (3 from the pick to the command port,
  and 2 from the credit port until the picker can spend the credit). With 32 credits returned in order after 16 to 32 cycles,
  a long read phase still runs dry, and about 5.3% of the cycles remain lost to it.
- **Write batches.** The reset value of ``wr_high`` rises from 32 to 64, so a write batch is 56
  writes instead of 24 and the turnarounds take 3.5% of the cycles instead of 5.1%. Over
  20,000-cycle runs we tried 48, 96 and 128 with ``wr_low`` 8, and 64 with ``wr_low`` 2 and 16,
  and none did better. The workload runs at the reset values, so this change reaches it.

========================================  =============  ====
RTL                                       Least channel  Mean
========================================  =============  ====
frozen                                    73.6           74.4
with the read credit change               73.7           75.0
and ``wr_high`` 64 (commit ``81d5545``)   78.8           79.7
========================================  =============  ====

With both changes the losses are these.

=============================  ====  ====  ====  ====  ====  ====  ====  ====
RTL of commit ``81d5545``      Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7
=============================  ====  ====  ====  ====  ====  ====  ====  ====
column command                 78.8  79.2  79.5  79.8  80.2  80.1  80.0  80.2
nothing queued                 0.1   0.0   0.0   0.1   0.0   0.0   0.2   0.0
turnaround ``twtr``            2.1   1.9   2.0   2.0   2.7   2.5   2.0   1.9
turnaround ``trtw``            1.4   1.2   1.3   1.3   1.8   1.7   1.3   1.3
no read credit                 5.3   5.0   5.2   5.1   5.7   5.8   5.4   5.3
``tccd_l``, one group          9.7   10.7  9.9   9.7   7.6   7.3   8.6   9.6
row opening, ``trcd``          1.0   0.8   0.8   0.7   0.7   0.8   0.8   0.7
bank closing                   0.1   0.0   0.1   0.1   0.1   0.0   0.1   0.0
ACT chosen, or slot taken      0.1   0.0   0.0   0.0   0.0   0.1   0.0   0.0
ACT held by the last row cmd   0.1   0.0   0.0   0.0   0.0   0.1   0.0   0.0
ACT waits on ``trp``, ``trc``  0.9   0.7   0.8   0.8   0.9   1.3   1.0   0.7
bank open for another row      0.4   0.2   0.3   0.3   0.3   0.4   0.3   0.2
=============================  ====  ====  ====  ====  ====  ====  ====  ====

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
RTL     Seed  Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7  Least
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
final   none  78.8  79.2  79.5  79.8  80.2  80.1  80.0  80.2  78.8
final   1     79.6  80.1  81.0  80.5  79.9  80.1  78.6  78.5  78.5
final   2     80.5  80.8  81.9  81.7  82.0  81.7  81.1  80.1  80.1
final   3     79.4  79.3  80.6  81.9  81.0  80.3  80.2  80.1  79.3
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====

At the final RTL the three seeds spread 1.6 points, against 0.6 at the frozen RTL, so the
window of 80,000 cycles is shorter than the one-point test asks for there. We kept it, because
the workload is held fixed.

The phase batches of design review cases C3 and C5 (commit ``16660d1``, section Phase control)
change the share by less than the spread of the seeds. Over the default seed and seeds 1 to 3
the least share rose from 79.2% to 80.0% on average, and sign-off's own start gave 80.3%
against 80.6%.

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
RTL     Seed  Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7  Least
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
batch   none  81.7  82.0  81.4  79.9  79.9  80.3  81.3  80.9  79.9
batch   1     82.1  81.6  81.6  80.2  81.4  80.9  80.6  80.6  80.2
batch   2     80.1  80.2  80.5  81.0  80.0  80.6  80.2  80.4  80.0
batch   3     79.8  80.0  80.7  81.6  80.9  81.1  80.5  80.2  79.8
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====

The write batch for a request that waits for a row-group entry (design review case E5, commit
``178e749``) changes no cycle of the workload. Accounting runs of the default seed and seeds 1
to 3 print the same loss tables with and without it, with least shares of 80.6, 80.5, 80.0 and
79.8%, and sign-off's bench of the partition still gives 80.3%.

The share stays below 85%. The largest loss left is ``tccd_l``, 7 to 11% of the cycles. In those
cycles the nearest list of another bank group waits mostly on its bank, which is open for another
row (about 4.4% of the window), and otherwise no list of the phase is queued in another group
(0.1 to 3.1%), or it waits on ``trp`` and ``trc`` (1.5%) or ``trcd`` (1.3%). The credit loss and
the turnarounds together take about 9%, and neither depends on the picker.

The split of ``tccd_l`` on the current RTL is below, as the mean of the eight channels in
percent of the window (``LOSSES=1 TB_OUT=build/tb_losses tb/run.sh workload``, and the same binary
with ``+seed=1`` to ``+seed=3``). The RTL with the write batch of a waiting request (design review
case E5) gives exactly the same table as the RTL before it.

=============================================  =======  ======  ======  ======
Nearest list of another group                  No seed  Seed 1  Seed 2  Seed 3
=============================================  =======  ======  ======  ======
bank open for a row of the other phase         3.3      2.8     3.4     3.0
bank open for a row with no list               0.1      0.1     0.2     0.2
bank open for a row still draining             0.0      0.0     0.0     0.0
refresh                                        0.2      0.2     0.2     0.2
``trp``, ``trc`` or ``trcd``                   1.7      1.6     2.0     1.9
ACT slot, ``trrd``, ``tfaw``, ``row_wait``     0.1      0.1     0.1     0.2
no list of the phase in another group          2.1      2.3     2.4     2.8
``tccd_l``, total                              7.6      7.3     8.4     8.2
least channel's share                          80.6     80.5    80.0    79.8
=============================================  =======  ======  ======  ======

By channel the row of the other phase takes 1.6 to 4.1% and the missing list 0.9 to 4.1%. The
table points at two fixes. A bank held by a row of the other phase is the larger part, and only a
change of the row picker can give it back, at most about 3 points. A missing list in the other
groups is a matter of the address map, which puts 16 lines of a stream in one bank group. Neither
alone covers the 4.4 points that the least channel lacks, and the row and timing causes below
them are left as they are.

Two more changes were tried and left out, because neither gave a gain that holds.

- With the bank group's low bit taken from A[0], a stream's lines alternate two bank groups.
  ``tccd_l`` falls to about 5.5%, but lists double, the 24-entry row-group table fills and rows
  open twice as often. With ``wr_high`` 64 the least share was 79.4% against 78.8% without it,
  inside the spread of the seeds, and at ``wr_high`` 32 it was 69.9% against 73.7%.
- A rule that precharges a bank whose open row holds only lists of the other phase, when a list
  of the phase waits on it, raised the least share to 84.4% (with the A[0] map and ``wr_high``
  64). The list-protocol model then finds a request overtaken without bound, because two phases
  that keep turning pass a bank back and forth unused. Holding the row until it has had a
  column command satisfies the model, and then the rule gains nothing (78.7% against 79.4%). A
  hold only on rows opened after such a precharge reached 81.6%, and the model still failed.
  The bench test ``yield_turns`` (bench top ``mcs_policy_tb``) runs the model's traffic for this
  case and needs the second write to row 1 of bank 0 done within 1,000 cycles. The current RTL,
  which has no such rule, completes it after 820 cycles.

For version 1.1 we tried the interleaved map again with a deeper table, and left it out too.
With A[0] XORed into the low bank-group bit (bank {A[10], A[9] XOR A[0], A[8:7]}, the column kept
in A[3:0]) the least share over the default seed and seeds 1 to 3 is shown below, next to 1.0's
map at 24 and 40 entries. Sign-off's own start gave 71.1%, 76.4%, 78.7% and 79.9% at 24, 32, 40
and 48 entries, against 80.3% for 1.0. At 40 and 48 its bank-group run failed with either map,
because from 37 lists ahead that run's partner list drains before its window opens.

=====================  ====  ====  ====  ====  ====
Map and depth          none  1     2     3     Mean
=====================  ====  ====  ====  ====  ====
1.0's map, 24          80.6  80.5  80.0  79.8  80.2
1.0's map, 40          79.9  80.7  79.7  79.9  80.1
A[0] map, 24           68.3  69.4  68.2  71.2  69.3
A[0] map, 32           73.7  77.1  78.4  75.6  76.2
A[0] map, 40           81.3  80.0  79.9  80.3  80.4
A[0] map, 48           80.7  80.5  81.0  81.8  81.0
=====================  ====  ====  ====  ====  ====

- At 24 and 32 entries the channels lose up to 9.7% and 4.4% of their cycles with nothing
  queued, which points to a full table in one channel holding the L2 ports.
- At 40 entries ``tccd_l`` falls to 3.9 - 5.3%, but the channel opens a row 36 times per 1,000
  cycles instead of 19, and the extra ``trcd`` and ``trp`` waits take back most of the gain.
  The mean gain of 0.2 points lies inside the spread of the seeds.
- At 48 entries the mean gain is 0.8 points, and the seed ranges still overlap. The partition
  misses setup at placement in its outline (section Cells and sizing).

Channel scheduler
-----------------

A partition serves a single channel. The crossbar hands it the request already decoded into
direction, bank, row, column, sector mask and tag. Each set bit of the sector mask yields one
column command.

Ingress
~~~~~~~

An 8-entry input queue follows the input register. Each slot that frees up sends one
``req_credit`` back to the crossbar.

Row-group table
~~~~~~~~~~~~~~~

The table is a CAM with ``ROW_GROUPS`` entries, searched by bank and row. Besides head, tail and
count, each entry keeps the direction and sector mask of its list's first request, so the
pickers know what a head needs without an SRAM read. A request that finds no entry takes a free
one. Reads and writes share one list per row and stay in order of arrival.

Because lookup and list update share one cycle, each request is matched against a table that
already includes the previous cycle's insert and unlink. This is the partition's critical path,
and it has to get these cases right:

- Insert and unlink of one list in the same cycle leave head, tail, link and count consistent.
- A request that matches a list in the cycle its last entry is unlinked stays queued on it.
- Back-to-back misses are given different free entries.
- Reading an entry in the cycle its link is written returns the new link.

Inserts wait while no table entry, queue slot or slot in the required SRAM is free. The full
flags include an insert already under way.

Entry store
~~~~~~~~~~~

The 256 entries live in two ``mcs_sram_2p_128x64``. Each entry stores the request's column,
sector mask, tag and direction. A separate link field names the next entry of the list and
repeats its direction and mask. On insert, the new entry and the old tail's link field are
written in the same cycle, one in each SRAM, and the write mask keeps the link write off the
tail's entry bits. A new entry is therefore placed opposite its list's tail as a rule.

If the opposite SRAM has no free slot, the entry is placed beside the tail, and the link is
written a cycle later while insert holds for that cycle. All 256 entries stay usable that way.
The SRAM read gets a cycle to itself (cycle 6 above) and is registered before use. The macro's
clock to output and setup (218 and 50 ps in the typical view, 240 and 55 ps with the 10%
derate) take a quarter of the period.

Bank state and timers
~~~~~~~~~~~~~~~~~~~~~

For each bank the channel tracks the open row and timers for ``trcd``, ``tras``, ``trp``,
``trc``, ``twr``, ``trtp`` and ``trfcpb``. For each bank group it tracks ``tccd_l`` and
``trrd_l``, and for the whole channel ``tccd_s``, ``trrd_s``, the four-activate window, ``twtr``
and ``trtw``. The limits come from the timing registers.

Refresh
~~~~~~~

One more per-bank refresh falls due each ``trefipb`` cycles, and the banks take their turn in
order. While the bank whose turn it is still has hits, the refresh can be owed, up to
``ref_postpone`` at once. Once that many are owed, the bank gets no more column commands until
it has been closed and refreshed.

Phase control
~~~~~~~~~~~~~

Column commands go out in read phases and write phases. Writes take over when their count
reaches the high watermark or the oldest write reaches its age limit. Reads take over again
once writes fall to the low watermark, or once reads have waited the starvation limit. The
watermarks set only how long a batch is. A phase that a limit starts serves a batch of its own,
made of the requests of its direction queued when it starts. Further rules ensure that all
requests issue:

- A watermark or a limit ends a phase only after the phase has issued a column command.
  Otherwise the turnaround can use up a phase before its first command, and with both
  watermarks equal a write phase ends in its first cycle (design review case C5).
- A write phase started by write age runs past the low watermark until as many writes have
  completed as were queued when it started. Read starvation still ends it. Without the batch,
  writes at or below the low watermark go out two column commands per age limit while reads are
  ready.
- A read phase started by read starvation ignores the high watermark and write age until as many
  reads have completed as were queued when it started, or until it has lasted ``rd_starve``
  cycles. Otherwise writes that stay above the high watermark take the phase back after its
  first read, and the reads get two column commands in about 270 cycles (case C3).
- A phase with no list that could issue gives way to the other phase when that one has such a
  list. Column timers are ignored in this test, so a read-to-write turnaround cannot end a write
  phase.
- A list kept waiting ``row_wait`` cycles by another open row of its bank has that row closed,
  and it receives the bank's next activate.
- A request that needs a new list and finds no free row-group entry starts a write phase, as
  the high watermark does, when some list has held only writes since it was created. The low
  watermark does not end that phase while the request waits, and read starvation still ends it.
  Only a drained list frees an entry, and in a read phase a list of writes never drains. With 23
  write lists, too few writes for the watermark, the request used to wait for ``wr_age``, and
  the full input queue held every L2 port whose next request was for the channel (design review
  case C4). A list that also holds reads cannot drain in one phase, so it does not count, and a
  table of such lists keeps its phases (case E2). Each list keeps one flag, set when a read
  joins it.
- A write phase in whose first cycle a request waits for an entry serves a batch of the writes
  queued then, as a phase started by write age does. The waiting request finds the table full,
  so the batch counts at least one write for every list of writes in it. Without the batch, a low
  watermark at or above the writes queued when every list holds one (``wr_low`` 63 with 24 entries) ends the phase
  each time a waiting request takes the entry of a drained list. The next request then waits
  and ends the read phase after its first pick, so the phases turn for every write request
  (case E5).

A phase turns at the clock edge after its condition holds, and its conditions see the channel's
own actions late. The counts take a request from the cycle after it enters the table until the
second cycle after its last column pick, and a phase counts as having issued from the second
cycle after its first pick. A phase whose end condition holds from its start therefore picks in
three cycles, and at ``tccd_l`` 2 sends two column commands to one bank group (design review
case D1).

A batch counts completed requests of its direction from any list, not the requests it started
with. That takes one counter instead of a flag in every entry. A read batch also ends after
``rd_starve`` cycles, and read starvation ends a write batch while reads wait. Neither batch can
therefore hold off the other direction for much longer than ``rd_starve`` cycles.

The limits themselves must be long against a turnaround. With ``rd_starve`` and ``wr_age`` at 0,
writes above the high watermark and reads always queued, each phase ends after its first column
command and the channel alternates single commands behind turnarounds (design review case D6).
The register file therefore stores at least 64 in both fields of ``PHASE1``. That is twice the
longest turnaround that ``twtr`` and ``trtw`` can hold (31 cycles), so a limit cannot run out
inside a turnaround and leaves at least as many cycles again for commands.

The interface specification, section Scheduling, states these rules in full.

Column picker
~~~~~~~~~~~~~

A list is eligible when its head belongs to the current phase, its row is open and the timers
permit the command. A read also needs a credit, and a credit that arrives in a cycle can be
spent in that cycle. Among eligible lists the picker favours a bank group different from that
of the previous column command, and after that the oldest list. It empties an open row before
moving away from it.

Row picker
~~~~~~~~~~

The row picker sends:

- ACT to the closed bank of the list that has waited longest, a list past ``row_wait`` first,
  then a list of the current phase
- PRE to an open bank when nothing is queued for its row and another list needs the bank, when
  its refresh is due, or when a list has passed ``row_wait`` on it
- REFPB when a refresh is due and its bank is closed
- SRX and then PREA after each reset, and PREA and SRE on ``sr_req``

Command out
~~~~~~~~~~~

Both pickers feed the 44-bit command, which is registered at the port.

Top
---

Port ingress
~~~~~~~~~~~~

Each L2 port registers its request and keeps a two-entry skid buffer, which lets ready be driven
directly by a flop. The next stage computes the channel by the address hash of the interface
specification, section Request, and decodes bank, row and column alongside.

Crossbar
~~~~~~~~

For each channel there is a round-robin arbiter over the four ports, an output register and a
count of free slots in the channel's input queue. When the head request of one port waits for a
busy channel, the other ports carry on.

Command path
~~~~~~~~~~~~

For each channel the partition outputs pass the clamps, and the command is registered once more
at the port. Credit pulses from the hub are registered before they enter the partition.

Each command path also counts the channel's reads that the hub holds. The count goes up for
every RD in the command-port register and down for every pulse in a second credit register,
which isolation does not gate. A pulse that finds the count at zero is dropped. The count sits
on the always-on rail, goes on counting while the channel is off, and is cleared only by
``mclk_rst_n``. It is taken at the port rather than in the partition so that it holds exactly
the reads that the hub has seen, including an RD that leaves the port between a fall of
``pwr_good`` and isolation. While the channel runs, the count is the partition's credits in
use, seen a few cycles later. Its only use is the power-up after a supply fault (section Power
sequence), and software can read it as ``STATUS.reads_pending``.

A pulse that the count drops must not reach the partition either. Otherwise the partition holds
one credit more than the hub has slots, sends an RD into a full hub, and never again sees all its
credits home, so the next drain does not complete (design review case D7). The partition's
credit register takes the pulse on the same edge as the count's, so the drop is decided in the
cycle in which the pulse is at the port. The pulse is tested there against the count as the next
edge leaves it, which is the value the count itself tests it against a cycle later, and both
registers drop the same pulses. That value includes an RD in the command-port register in the
pulse's own cycle. An RD that enters the register on the edge that takes the pulse is counted
after the test, so the pulse is dropped and the RD stays counted (case D8). The test adds logic
ahead of the partition's credit register but no register, so a credit still reaches the picker
2 cycles after its pulse (case C1).

APB bridge and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave sits in the ``pclk`` domain. It passes each access to the register file in the
``mclk`` domain with a four-phase request and acknowledge. The bridge's ``link_up`` tells the
slave that the ``mclk`` side is out of reset, and the slave returns its synchronized copy of it.
After a reset the bridge raises ``link_up`` only once that copy reads low and the request has then
read low for three cycles. A request that the slave raised on a stale ``link_up`` is therefore
ended by the slave with an error and never served, however short the reset.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer steps through the states listed in the interface specification, section Power
sequencing. It drives the clamps, the partition resets and clock gates, ``sr_req`` and
``pwr_off_req``, and samples ``pwr_good`` through a synchronizer. The sequence itself is
described below.

Power intent
------------

There are two power domains:

- the top on ``VDD``, always on
- the eight partitions on ``VDD_SW``, switched by the package regulator

Because the kit offers no power switch, ``VDD_SW`` is switched outside the die. Both rails are
at 0.7 V and share ``VSS``, which is joined in metal, and no level shifters are needed. Nothing is
retained while the rail is off, which is why the queues are drained before power-down.

Each partition output is ANDed with the isolation enable by a clamp (``mcs_iso_clamp``) in an
always-on row of the top next to the partition's pins. Because all idle values are zero, a single
clamp type is enough. The sequencer drives the enables from ``VDD``. The UPF describes both
domains and their supplies, and it maps the isolation onto the clamps already present in the
RTL. Each rail has a separate grid.

Power sequence
--------------

The channels start out off. When software writes ``PWR_CTRL.up`` to 1, the sequencer brings
them up:

#. With ``pwr_off_req`` low, it waits for ``pwr_good`` to stay high for the settling count.
#. It starts the partition clocks while ``rst_n`` is low. Once the hub holds no read of any
   channel, it releases ``rst_n`` and lifts the isolation.
#. Each channel sends SRX, waits ``txs``, sends PREA and waits ``trp``.
#. The L2 ports open.

Writing 0 takes them down:

#. The L2 ports close, and the sequencer waits until the block has drained.
#. Each channel receives ``sr_req``, closes its open banks, waits ``trp``, sends SRE and raises
   ``self_refresh``.
#. When all eight have done so, the sequencer turns on isolation, asserts ``rst_n``, stops the
   partition clocks and raises ``pwr_off_req``.
#. Once ``pwr_good`` falls, it is back in ``OFF``.

The block has drained when the ingress and crossbar registers hold nothing, each channel's eight
input credits have returned to the crossbar and each channel shows ``idle``. A request in flight
from the crossbar to a channel has used a credit but does not yet count in the channel. We pass
``idle`` and the credit count to the sequencer through equal register delays, so one of them
always shows that request.

The special cases are these:

- A request of the opposite direction during a sequence waits for the sequence to end. A
  power-up that arrives during power-down starts only after ``pwr_good`` has been seen low. A
  power-down that arrives during power-up starts once the channels have completed their start.
  The regulator and the DRAM each finish one handshake before the next begins.
- If ``pwr_good`` drops outside ``POWER_DOWN``, the channels are isolated and reset at once,
  the L2 ports close, ``STATUS.pwr_fault`` is set and the sequencer goes to ``OFF``. Queued
  requests are lost. The reads already sent stay in the hub, which returns their credits as it
  always does, and the top counts them while the channels are off. The next power-up waits in
  ``POWER_UP`` until every count is zero, so each channel restarts with exactly
  ``CREDIT.init`` free slots and the hub needs no notice of the fault.
- ``mclk_rst_n`` at any point leaves the sequencer in ``OFF`` with ``pwr_off_req`` low, as
  described under resets. The DRAM may still be in self-refresh, and the SRX that opens each
  channel start wakes it.
- A write of ``CREDIT.init`` while the channels run has no effect until the next power-up. Each
  channel latches the value as it leaves reset and compares its returned credits with the
  latched value.

A drain waits for every credit, so outside a fault the counts are zero when power-up begins and
the wait costs nothing. After a fault the sequencer holds its settling count at 64, with the
partition clocks running and ``rst_n`` low, until the last credit of a read sent before the
fault has been counted. The wait adds to the power-up only when that credit comes later than
about 64 cycles after ``pwr_good`` has been seen high in ``POWER_UP``, and ``POWER_UP`` cannot
begin before software has cleared ``pwr_fault``. The hub of the sustained
workload returns each credit 16 to 32 cycles after its RD, so for it the wait never shows. A
hub that never returns a credit holds the sequence in ``POWER_UP`` until ``mclk_rst_n``, which
clears the counts together with the hub's buffers.

Floorplan
---------

Eight partitions are placed in two rows of four, one row north and one south of an always-on
spine that runs east to west. The hub pins are all on the south edge, next to the memory hub.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 90 um wide. The bump pitch is 50 um, and a partition pitch of two bump pitches
(100 um) gives all partitions the same bump pattern. A plain channel between partitions may be up
to 12 um wide. We use 10 um, which leaves 90 um for the partition.

The partition height follows from the 52% starting utilization:

.. code-block:: text

   H = (A_cells + 2 * A_sram) / (0.52 * 90 um)

Here ``A_cells`` is the standard-cell area from synthesis and ``A_sram`` is 8.36 x 33.6 um, or
281 um2. The flow computes ``H`` from the netlist and rounds it up to whole 0.27 um rows. We
estimate ``A_cells`` at 3,200 um2 (24,000 instances at about 0.13 um2), which gives
``H`` = 3,760 / 46.8 = 80 um. The first synthesis replaces the estimate.

Both SRAMs are placed against the core edges in the two corners away from the pin edge, turned so
that their pins point into the partition. The west macro is mirrored for that, because the pins
are on the macro's left edge. The input and command registers sit by the pins, and the table and
the pickers fill the space toward the SRAMs.

Die and spine
~~~~~~~~~~~~~

Column c (0 to 3) holds channel ``2c`` in the south row and channel ``2c+1`` in the north row.
North partitions are placed R0 with their pins facing south onto the spine. South partitions are
mirrored in y (MX) and face north onto it.

The die is 4 x 100 = 400 um wide. Each column has a 90 um partition with 5 um to either side,
so partition column c spans x = 5 + 100c to 95 + 100c um. The 5 um margins at the west and east
ends are half channels, which continue the pattern across the block's edge. The height is

.. code-block:: text

   2 * H + spine + 2 * 5 um = 2 * 80 + 40 + 10 = 210 um

for an area of 84,000 um2. Counted from the south edge, the south row spans y = 5 to 85 um, the
spine 85 to 125 um and the north row 125 to 205 um.

The spine height is set by wiring rather than by cell area. The top's 13,689 placed cells take
1,828 um2 (run 8), about a ninth of a 400 x 40 um spine. About 480 wires run the
full length of the spine:

- the decoded request buses of the four ports to the eight arbiters (4 x 38)
- the configuration wires to the eight partitions (151)
- the address-map masks to the four ingress units (127)
- control and status of the channels (8 x 6)

In 40 um, M4 and M6 give about 1,450 horizontal tracks before the M6 straps are taken out. The
long wires use a third of them, and local wiring and the clamp rows have the rest. With a 20 um
spine they would use two thirds. Besides the wiring, the spine contains all of the top's logic
and the clock trunk. The clamps and command-port registers of each channel are placed in a band
along that partition's pin edge.

Pins
~~~~

A partition has 249 signal pins, all on M5 along the edge that faces the spine. The 90 um edge
offers 1,875 M5 tracks, about 7.5 per pin. Pins follow the top's data flow: request inputs,
credits, command outputs, configuration and scan.

The south edge carries 624 hub pins on M7, in eight 50 um slots for channels 0 to 7 from west to
east. An even channel ``n`` has the pins of ``l2_<n/2>_req_*`` first in its slot, followed by
``ch<n>_cmd`` and ``ch<n>_credit``, each bus in ascending bit order. An odd channel's slot has
only its command and credit. The 111 pins of an even slot share 781 M7 tracks, 7 per pin. Hub
wires run north over the south-row partitions on M7, a layer the partitions do not use. Above one
partition that is 156 wires on 1,406 tracks, about 11%, next to the M7 straps.

The remaining 161 pins (clocks, resets, APB, power handshake and scan) leave through the west and
east ends of the spine.

Layers
~~~~~~

=========  ========  ============================================================
Level      Signals   Power
=========  ========  ============================================================
partition  M1 to M5  rails on M1 and M2, straps on M5 and M6, supply pins on M6
top        M1 to M7  rails and M5 and M6 straps in the spine, M7 to M9 straps
=========  ========  ============================================================

Power grid and bumps
--------------------

Inside a partition, cells draw current from M1 and M2 rails fed by M5 and M6 straps, and the M6
straps are the supply pins. The top repeats the rails and the M5 and M6 straps in the spine. Its
M7 straps cover the whole die and connect to the partitions' M6 pins, and M8 and M9 bring the
current in from the bumps. Each rail stays in its region. Above the partitions the M7 to M9
straps carry ``VDD_SW`` and ``VSS``, and above the spine ``VDD`` and ``VSS``.

Bumps are on a 50 um grid, with power and ground alternating as on a checkerboard. Columns are
placed 20 um and 70 um east of each partition's west edge (x = 25 + 50j um, j = 0 to 7), which
keeps the columns out of the channels. One row follows the spine's centre line, and the other
rows are 50 and 100 um to its north and south.

=======  ============================  ====================  ==========
Row (y)  Above                         Power bumps at x      Power rail
=======  ============================  ====================  ==========
205 um   north partitions, outer edge  25, 125, 225, 325 um  ``VDD_SW``
155 um   north partitions              75, 175, 275, 375 um  ``VDD_SW``
105 um   spine centre line             25, 125, 225, 325 um  ``VDD``
55 um    south partitions              75, 175, 275, 375 um  ``VDD_SW``
5 um     south partitions, outer edge  25, 125, 225, 325 um  ``VDD_SW``
=======  ============================  ====================  ==========

The other four sites in each row are ``VSS``. A partition thus has two ``VDD_SW`` and two
``VSS`` bumps, one ``VDD_SW`` bump per 3,600 um2, and the map has 16 ``VDD_SW``, 4 ``VDD`` and
20 ``VSS`` bumps. With ``H`` = 80 um the outer rows are 5 um inside the die. Should the first
synthesis give ``H`` below 75 um, the north and south margins are widened so that all five rows
remain on the die. In sign-off a bump is several feed points on the M9 straps below its pad.
The flow and sign-off take the bump map from the same file.

IR drop
~~~~~~~

The static drop on ``VDD``, ``VDD_SW`` and ``VSS`` must not exceed 3% of 0.7 V (21 mV) at a
load of 1.25 times the sustained workload on all eight channels. The two levels' drops add up,
so we divide the limit:

- 2.5% (17.5 mV) for the top, from the bumps down M9, M8 and M7 to the partition pins and the
  top's cells, where the bumps are far apart and most of the drop arises
- 0.5% (3.5 mV) for the partition, where the current enters through M6 pins right above
  closely spaced M5 straps

Sign-off measures the drop at the activity of the workload itself. Static drop is proportional
to current, and the limits at that load are therefore 2.0% (14 mV) for the top and 0.4% (2.8 mV) for the
partition. We count 1.5 mW for each SRAM. The figure is an estimate, since the macro's Liberty
carries no power data.

Boundary timing
---------------

Each partition port has its flop inside the partition, and the top has a flop on its side of
each crossing. A crossing is thus a flop, wire and at most a clamp, and another flop. We divide
the period between the levels by the worst case, a top register at one end of the die and a
partition at the other. That is about 400 um of wire on M6 and M7. A 200 um piece of M7 has
2.5 kOhm and 29 fF, about 28 ps of distributed delay, and a BUFx4 needs about 60 ps at SS to
drive it. Two pieces make about 180 ps.

=======================================================  =================  =================
Part of the crossing (estimate at SS)                    Partition input    Partition output
=======================================================  =================  =================
launching flop, clock to output                          90 ps (top)        90 ps (partition)
buffer and wire inside the partition                     60 ps              60 ps
400 um of wire in the top, two repeaters                 180 ps             180 ps
clamp (AND2)                                             none               45 ps
setup of the capturing flop                              30 ps (partition)  30 ps (top)
clock arrival of top against partition, and uncertainty  135 ps             135 ps
top part                                                 405 ps             390 ps
partition part                                           90 ps              150 ps
=======================================================  =================  =================

Because the long wire lies in the top, the top gets the larger share:

- partition inputs arrive by 700 ps after the clock edge (61% of the period)
- partition outputs must leave by 350 ps (31%), which the partition SDC writes as an output
  delay of 790 ps

The top then has 295 ps to spare on inputs and 400 ps on outputs, and the partition 353 ps and
203 ps. The minimum input delay is 40 ps, the top register's fast clock to output, and the
minimum output delay is 0. The flat timing run checks hold across the boundary.

Hub ports are constrained with 400 ps of input and output delay, as the hub sits next to the
block, and APB ports with 2.5 ns.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

=================  =================  ============================================================
Ports              Driver or load     Reason
=================  =================  ============================================================
partition inputs   BUFx4_ASAP7_75t_L  the top's last repeater
partition outputs  4 fF               a clamp input and about 20 um of wire
partition ``clk``  none               the timing model would count the driving cell into each arc
top inputs         BUFx4_ASAP7_75t_L  a buffer at the neighbour's output
top outputs        4 fF               the neighbour's input and a short wire
=================  =================  ============================================================

Cells and sizing
----------------

Synthesis maps to LVT cells, which have no limit. SLVT cells come in only through repair of
failing paths and may be at most 32% of the cells of a level. RVT is not used.

The table depth ``ROW_GROUPS`` is planned at 32 and may lie between 24 and 48. After the first
synthesis we fix it once, at the value in that range whose placed partition comes closest to
the first estimate of 24,000 instances. That value stands only if, at that depth, the sustained workload keeps its
column share, the idle latency stays at 12 cycles or less and the match path closes timing. The
depth is a functional parameter, since it limits how many rows can have queued lists at once,
and it is not raised just to add area. We set it to 24. At both 24 and 32 the placed partition
lies far above 24,000 instances (32,414 and 41,778 cells), the workload's column share is the
same (72.4%), the idle latency is the same (7 cycles) and the match path meets timing, with more
slack at 24 (+57.5 against +35.1 ps at placement). The workload never needed more than 24 row
groups at once. Run 2 records the comparison.

For version 1.1 the depth was measured again at 24, 32, 40 and 48 in the 1.0 outline, to carry
the interleaved map of section Losses and changes. The depth stays at 24, because no deeper
table gave a share that holds.

=====  ============  ===========  ==========  ============================
Depth  Placed cells  Utilization  WNS (ps)    Partition height at 52% (um)
=====  ============  ===========  ==========  ============================
24     33,053        53.7%        +69.3       95.3
32     41,324        64.8%        +29.9       116.9
40     49,256        76.2%        +15.2       134.2
48     57,590        88.1%        -5.3        155.8
=====  ============  ===========  ==========  ============================

The match and list update meet timing at every depth (+154.3 ps from the registered match at
48). The worst path starts in the column pick (a bank's ``column_here`` flag or ``pick_write``)
and ends at the SRAM read address, the command register or a bank's flags. A depth above 24
fits the locked outline only above the 52% starting utilization, and 48 does not meet setup
there. The run record Column-command share attempts, section Version 1.1 attempts, holds the
figures.

Verification
------------

Two Murphi models check the list protocol with its ordering rules, and the list-update pipeline
cycle by cycle (``make model``, outside CI). The notes of the models give their sizes and what
they leave out.

The models found three things that the rules above had left open. We record them here with
their state in the RTL.

- A phase can be ended by a watermark or a limit before it has issued anything, because the
  turnaround still blocks its first command. The models need the rule that a phase ends by a
  watermark, ``wr_age`` or ``rd_starve`` only after one column command of its own. The RTL has
  held every phase to this rule since design review case C5 (bench test
  ``equal_watermarks``), and the phase run checks the starved read.
- With a very short ``row_wait`` (1 in the model) a bank can alternate between activate and
  precharge for two waiting lists without a column command. The models need ``row_wait`` to
  count only once the open row has issued a column command since its activate. The RTL keeps a
  row opened for a list of the current phase until that list completes one request, which is
  meant to cover this. The refresh run passes a write and a read to two rows of one bank at
  ``row_wait`` 1, in both orders. At ``row_wait`` 0 the same pair never issues and the bank
  alternates activate and precharge (bench test ``row_wait_zero``, design review case B1), so
  the RTL does not yet meet this rule.
- A list picked again in the cycle of its unlink must take its next head from the link just read,
  or stall. The models need the bypass. The lists run replays the model's trace with the second
  read 1 to 6 cycles behind the first. The bench cannot see which of those offsets lands in the
  unlink cycle itself.

The request lists model activates as the row picker does. A list that a ``row_wait`` close
reserved the bank for goes first, then a list of the current phase, then any list, each time the
oldest. The model had given the activate to the oldest list of either phase. With the preference
a watched request can be overtaken by 16 column commands of other requests, one more than
before, so the model's limit is now 16. A limit of 15 fails with ``a request is overtaken without
limit`` (10,858,781 states in 214 s), and 16 passes with 11,284,746 states in 229 s and all 14
cover points hit. The list pipeline model is unchanged and passes with 773,815 states in 136 s
and all 8 cover points hit. Both runs are ``make -C model THREADS=2``.

The testbench checks itself and is written from the interface specification. Each channel has a
DRAM protocol checker, and a scoreboard tracks each sector. The sustained workload run reports
``col_util_min_pct`` and provides the switching activity for power. Each finding of the design
review names the run or check that covers it.

The cases C1 to C8, D1 to D8 and E1 to E10 of the design review each have a bench test of
their own, ``review_c1`` to ``review_c8``, ``review_c5_24``, ``review_d1`` to ``review_d8`` and
``review_e1`` to ``review_e10``, outside the sign-off runs. ``make review-tests`` runs them
and holds each to the outcome listed in ``tests/review_expected.txt``. A case whose fault is
still open is listed as failing, with the errors it may print, so the target fails when such a
case starts to pass, when a passing case fails, and when a run ends without its verdict. All 27
are listed to pass, and so are ``review_e5_batch`` of the bench top ``mcs_phase_tb`` and
``yield_turns`` of ``mcs_policy_tb``. The broken cases of ``tests/cases`` that make 16 of them
fail are listed in its README, and ``review_expected_d1_open.sed`` makes the target fail on a
closed case that is listed as open. It is a step of CI.

Both levels are signed off in ``func`` and ``shift``. Project scripts add a scan shift
simulation of all chains, a four-state simulation of the control outputs after reset, flat
timing across the two levels and the floorplan check. Power-down and power-up are also simulated
on the netlist in four states, with the partition outputs forced unknown while off. No top-level
output may become unknown, and traffic must resume.

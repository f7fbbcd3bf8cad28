Habanera-MCS interface
======================

Habanera-MCS takes 128-byte line requests from four L2 slices and issues GDDR6 row and column
commands on eight 16-bit channels. This note gives what is seen at the ports of the top level
(``habanera_mcs``) and of the channel partition (``mcs_channel``), the register map, and the
outcome wherever two requests or events meet on one address or resource. The testbench, the
reference model and the DRAM protocol checker are written from it.

All times are in cycles of ``mclk`` unless a unit is given. A transfer on a valid/ready port
happens on a rising edge of ``mclk`` where both are high. An offer may be changed or withdrawn
before it is taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``mclk``
     - in
     - 1
     -
     - Scheduler clock, 875 MHz (1142.8 ps)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``mclk``
   * - ``mclk_rst_n``
     - in
     - 1
     - async
     - Reset of the whole memory partition, active low
   * - ``pclk_rst_n``
     - in
     - 1
     - async
     - Reset of the APB slave, active low
   * - ``l2_<k>_req_valid``
     - in
     - 1
     - mclk
     - Request from L2 slice k (k = 0 to 3)
   * - ``l2_<k>_req_data``
     - in
     - 64
     - mclk
     - Request fields, see below
   * - ``l2_<k>_req_ready``
     - out
     - 1
     - mclk
     - Request accepted when valid and ready are both high
   * - ``ch<n>_cmd``
     - out
     - 44
     - mclk
     - Command of channel n (n = 0 to 7), see below
   * - ``ch<n>_credit``
     - in
     - 1
     - mclk
     - The hub returns one read-data buffer slot of channel n (one pulse a slot)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored by the decoder and must be zero
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer done, and error
   * - ``pwr_off_req``
     - out
     - 1
     - async
     - Asks the package regulator to switch ``VDD_SW`` off
   * - ``pwr_good``
     - in
     - 1
     - async
     - ``VDD_SW`` is up and stable
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Held high through scan shift and capture
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     -
     - Scan chains; bits 4n to 4n+3 are the chains of ``u_chan_<n>``, bits 34:32 the top's
       ``mclk`` chains and bit 35 its ``pclk`` chain

``apb_pwrite`` with ``apb_psel`` follows the AMBA APB protocol (setup phase, then access phase
with ``apb_penable`` high until ``apb_pready``). ``apb_pprot`` and ``apb_pstrb`` are not
provided. Outputs ``scan_out`` are low while ``test_mode`` is low.

Request
~~~~~~~

One request names one 128-byte line and the 32-byte sectors of it that are read or written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``write``
     - 1 for a write, 0 for a read
   * - 62:59
     - ``mask``
     - Sector mask; bit s selects sector s (bytes 32s to 32s+31 of the line). A request with
       a zero mask is accepted and issues no command.
   * - 58:49
     - ``tag``
     - Returned with every column command of the request
   * - 48:0
     - ``line``
     - Line address A (byte address bits 55:7)

The line address is split as follows. Every bit takes part in the channel hash, so the hub may
send the full physical line address.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - column (line within row)
     - A[3:0]
   * - channel
     - A[6:4] XOR (for bit c) the parity of A[48:7] AND ``MAP_CH<c>``
   * - bank
     - A[10:7], XOR A[14:11] when ``MAP_CTRL.bank_xor`` is set
   * - row
     - A[24:11]

Bits A[48:25] affect only the channel. Two line addresses with the same channel, bank, row and
column address one DRAM location, and the block treats them as one address.

Command
~~~~~~~

Each cycle carries at most one row command and one column command. All zeros is no command.
A field whose valid bit is low is all zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 43
     - ``row_valid``
     - Row command present
   * - 42:40
     - ``row_op``
     - 0 ACT, 1 PRE, 2 PREA, 3 REFPB, 4 SRE, 5 SRX; 6 and 7 are never sent
   * - 39:36
     - ``row_bank``
     - Bank for ACT, PRE and REFPB, else zero
   * - 35:22
     - ``row_addr``
     - Row for ACT, else zero
   * - 21
     - ``col_valid``
     - Column command present
   * - 20
     - ``col_write``
     - 1 for WR, 0 for RD
   * - 19:16
     - ``col_bank``
     - Bank
   * - 15:10
     - ``col_addr``
     - Burst column in the row: {A[3:0], sector}
   * - 9:0
     - ``col_tag``
     - Tag of the request

Bank b belongs to bank group b[3:2]. A request with mask bits set issues one column command
for each set bit, in ascending sector order, all with its tag. Read data returns to the hub,
which pairs it with the tag; the block does not carry data.

Read credits
~~~~~~~~~~~~

A channel holds a count of free read-data buffer slots in the hub. Each read column command takes
one slot, and each cycle in which ``ch<n>_credit`` is high is one pulse and returns one slot. The
count starts at ``CREDIT.init`` when the channel leaves reset, and a read is never issued with a
count of zero. The hub's read-data buffers are reset or empty whenever ``mclk_rst_n`` is asserted,
and the hub returns no credit for a read issued before that reset. Apart from that reset, the hub
returns exactly one credit for every RD that has left ``ch<n>_cmd``, also after a fall of
``pwr_good`` and while the channel is off. The block counts the reads that the hub holds for each
channel, from the RD commands at the port and the pulses, and shows in ``STATUS.reads_pending``
which counts are not zero.

A slot that a kept pulse returns can be taken by an RD shown on ``ch<n>_cmd`` 5 cycles after
the pulse's cycle at the earliest, and a read that waits for nothing but that slot is shown in
exactly that cycle. A slot's round trip is thus the hub's own time from an RD to its pulse
plus 5 cycles.

A pulse is kept only if the RD commands shown on ``ch<n>_cmd`` up to and including the pulse's
own cycle outnumber the pulses kept before it. Any other pulse, and a pulse during
``mclk_rst_n``, is an error of the hub. The block drops it, so it neither lowers the count nor
reaches the channel, and the channel's count of free slots never exceeds ``CREDIT.init``.

Registers
---------

The APB slave runs on ``pclk``. Every access crosses to ``mclk``, where the registers live, by
a four-phase handshake, so an access takes 6 ``pclk`` cycles, the setup phase included. Reserved
bits read as zero and ignore writes. An access to an address not listed ends with ``apb_pslverr``
high, reads zero and changes nothing. A write to ``ID`` or to a read-only field is ignored without
an error, and a write returns the register's old value on ``apb_prdata``.

An access while the ``mclk`` domain is in reset ends with ``apb_pslverr`` high and changes nothing.
An access that the ``mclk`` domain enters reset during ends with ``apb_pslverr`` high and changes
nothing, or, if the register file has already taken it, may end normally, and the reset then
returns the register to its reset value. After a reset of the ``mclk`` domain the slave sees the
domain up again only once it has seen it go down, so a reset of any length is seen. An access that
starts within 4 ``pclk`` cycles after ``mclk_rst_n`` is released waits up to 8 ``pclk`` cycles
for the ``mclk`` domain, and is performed once it is up, or ends with an error if it is still in
reset. The reset values are GDDR6 timings at 875 MHz and are safe defaults.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields (bits: name, reset value)
   * - 0x000
     - ``ID``
     - 31:0 read-only 0x4D435301
   * - 0x004
     - ``PWR_CTRL``
     - 0: ``up``, 0. Set to 1 to power the channels up, 0 to power them down.
   * - 0x008
     - ``STATUS``
     - 2:0 ``state`` (sequencer state, read-only); 3 ``pwr_fault`` (sticky, write 1 to clear; a
       fault that meets a write clearing it may be cleared by it or stay set, the order is free);
       4 ``pwr_good`` (synchronized, read-only); 5 ``accepting`` (the L2 ports may accept,
       read-only); 15:8 ``self_refresh`` per channel (read-only); 23:16 ``idle`` per channel
       (read-only); 31:24 ``reads_pending`` per channel (the hub holds a read whose credit has
       not returned, read-only)
   * - 0x010
     - ``TIMING0``
     - 5:0 ``trcd``, 16; 13:8 ``trp``, 16; 22:16 ``tras``, 28; 30:24 ``trc``, 44
   * - 0x014
     - ``TIMING1``
     - 5:0 ``twr``, 20; 12:8 ``trtp``, 4; 22:16 ``trfcpb``, 52; 31:24 ``txs``, 120
   * - 0x018
     - ``TIMING2``
     - 2:0 ``tccd_l``, 2; 6:4 ``tccd_s``, 1; 11:8 ``trrd_l``, 5; 15:12 ``trrd_s``, 4;
       21:16 ``tfaw``, 24; 28:24 ``twtr``, 12
   * - 0x01C
     - ``TIMING3``
     - 4:0 ``trtw``, 8; 17:8 ``trefipb``, 104 (at least max(``tras``, ``twr``, ``trtp``) +
       ``trp`` + 2, which is 46 at the reset values; shorter intervals are not supported);
       23:20 ``ref_postpone``, 4 (0 acts as 1)
   * - 0x020
     - ``PHASE0``
     - 8:0 ``wr_high``, 64 (1 to 256); 24:16 ``wr_low``, 8 (0 to ``wr_high`` - 1)
   * - 0x024
     - ``PHASE1``
     - 9:0 ``wr_age``, 512 (64 to 1023); 25:16 ``rd_starve``, 256 (64 to 1023). A write below
       64 stores 64 in that field.
   * - 0x028
     - ``PHASE2``
     - 9:0 ``row_wait``, 512 (1 to 1023; a write of 0 stores 1)
   * - 0x02C
     - ``CREDIT``
     - 6:0 ``init``, 32 (1 to 64)
   * - 0x030
     - ``MAP_CH0_LO``
     - 31:0 mask of A[38:7] for channel bit 0, 0x00000000
   * - 0x034
     - ``MAP_CH0_HI``
     - 9:0 mask of A[48:39] for channel bit 0, 0
   * - 0x038, 0x03C
     - ``MAP_CH1_LO``, ``_HI``
     - as ``MAP_CH0``, for channel bit 1
   * - 0x040, 0x044
     - ``MAP_CH2_LO``, ``_HI``
     - as ``MAP_CH0``, for channel bit 2
   * - 0x048
     - ``MAP_CTRL``
     - 0: ``bank_xor``, 0

``PHASE0`` values outside their ranges are stored as written, and the channel compares the
queued writes with them as they are. A ``wr_high`` above 256 is never reached, so write phases
then start only by ``wr_age``, by a request that waits for a row-group entry, or when no read
could issue. With ``wr_low`` at or above ``wr_high``, a write phase that the high watermark
starts while at most ``wr_low`` writes are queued ends in the third cycle of picks after its
first (section Scheduling), unless it serves the batch of a waiting request, and the phases then
turn after every such group of picks.

Timing, phase and credit registers are sampled by each channel while it is in reset and
starting up, and are then held until its next reset, so a write takes effect at the next
power-up. They should be written while ``STATUS.state`` is ``OFF``. The address map must be written only while no request is
in flight. ``CREDIT.init`` is latched by each channel when its reset ends, so a later write
takes effect at the next power-up.

Access after ``pclk_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``pclk`` reset synchronizer has two stages, so the APB slave is still in reset on the first
two rising ``pclk`` edges after ``pclk_rst_n`` rises. It takes no access on them and holds
``apb_pready`` low. Counting edge 1 as the first rising edge after the release, an access whose
setup phase is on edge 1, the earliest possible, runs as below.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``mclk`` domain running
     - ``mclk`` domain in reset
   * - 1
     - Setup phase, slave in reset
     - Setup phase, slave in reset
   * - 2
     - First edge of the access phase, slave in reset
     - First edge of the access phase, slave in reset
   * - 3
     - The slave takes the access and raises its request to ``mclk``
     - The slave takes the access and waits for the ``mclk`` domain
   * - 4 and 5
     - The acknowledge passes the slave's two-flop synchronizer
     - Waiting
   * - 6
     - ``apb_pready`` rises, with the read data or the written register's old value
     - Waiting
   * - 7
     - The transfer ends
     - Waiting
   * - 10
     -
     - ``apb_pready`` and ``apb_pslverr`` rise, and ``apb_prdata`` is 0
   * - 11
     -
     - The transfer ends, and nothing has changed

With the ``mclk`` domain running, the acknowledge rises at most about 3.5 ns after the request
at the specified clocks (two synchronizer stages and one register in ``mclk``). It is therefore
always sampled on edge 4, and the transfer always ends on edge 7. With the ``mclk`` domain in
reset since before edge 1, the slave waits on edges 3 to 9 for the ``mclk`` side to come up
(``link_up``) and then ends the access with the error. An access that starts later is taken on
the first edge of its access phase, as at any other time.

These edges hold when ``pclk_rst_n`` was low on at least one rising edge of ``pclk``, or when no
access was open at the reset. A shorter reset that cuts an open access can leave the old
acknowledge visible on edge 3, and the next access is then taken on edge 4.

Timing parameters
~~~~~~~~~~~~~~~~~

Each is a minimum distance in cycles between two commands of one channel, with a value of 0
or 1 meaning no extra wait.

.. list-table::
   :header-rows: 1

   * - Parameter
     - From
     - To
   * - ``trcd``
     - ACT to bank b
     - RD or WR to bank b
   * - ``trp``
     - PRE to bank b, or PREA
     - ACT or REFPB to bank b, or SRE
   * - ``tras``
     - ACT to bank b
     - PRE to bank b, or PREA
   * - ``trc``
     - ACT to bank b
     - ACT to bank b
   * - ``twr``
     - WR to bank b
     - PRE to bank b, or PREA
   * - ``trtp``
     - RD to bank b
     - PRE to bank b, or PREA
   * - ``trfcpb``
     - REFPB to bank b
     - ACT or REFPB to bank b
   * - ``tccd_l``, ``tccd_s``
     - RD or WR
     - RD or WR in the same, or another, bank group
   * - ``trrd_l``, ``trrd_s``
     - ACT
     - ACT in the same, or another, bank group
   * - ``tfaw``
     - any four ACT
     - the fifth ACT, counted from the first of the four
   * - ``twtr``
     - WR
     - RD, any bank
   * - ``trtw``
     - RD
     - WR, any bank
   * - ``txs``
     - SRX
     - any command

``trefipb`` is the interval of per-bank refresh: each ``trefipb`` cycles one refresh falls due, and
refreshes go to banks 0 to 15 in turn. ``ref_postpone`` is how many due refreshes may be owed at
once. While any is owed, the next bank in turn is refreshed as soon as it is closed or holds no
queued request to its open row; when the owed count reaches ``ref_postpone``, column commands to
that bank stop and it is precharged and refreshed. Refresh order starts at bank 0 after every
channel reset, and the first refresh falls due ``trp`` + ``trefipb`` + 2 cycles after the PREA of
the start-up sequence, counted at the port with ``trp`` taken as at least 1. So every bank is
refreshed at least once in each ``16 * trefipb + ref_postpone * trefipb + trfcpb + 64`` cycles
while its channel is up.

DRAM command rules
~~~~~~~~~~~~~~~~~~

Besides the distances above, each channel keeps these rules, and the protocol checker holds
every channel to them.

- ACT only to a closed bank, RD and WR only to an open bank and to the row of the request.
- PRE only to an open bank. PREA closes every bank.
- REFPB only to a closed bank, at least ``trp`` after the bank was closed.
- SRE only when every bank is closed, at least ``trfcpb`` after the last REFPB and ``trc``
  after the last ACT. After SRE the channel sends nothing until its reset.
- When a row and a column command share a cycle, the column command is taken first. The
  channel never sends a column command and an ACT or PRE to the same bank in one cycle.
- After its reset ends, the channel's first command is SRX, then PREA once ``txs`` has passed,
  then nothing until ``trp`` has passed. SRX is sent even when the DRAM is awake, and the DRAM
  takes it as a no-op there, because after ``mclk_rst_n`` the block cannot know whether the
  DRAM was left in self-refresh.
- RD only while the read credit count is above zero.

Ordering
--------

A request is complete once all its column commands have issued.

- Requests from one L2 port reach their channel in the order in which the port accepted them.
- Requests from one L2 port to one DRAM location issue their column commands in the order in
  which the port's requests were accepted. A read after a write to the same sector, from one
  port, is issued after the write.
- Requests from two L2 ports to one DRAM location may issue in either order. Each port's own
  order is kept, and every request issues exactly once.
- Within one channel, requests to one bank and row are kept in arrival order, reads and writes
  alike. Requests to different rows or banks may be reordered.
- The four column commands of one request are not interleaved with those of other requests to
  the same row, because the picker drains a row's list in order; requests to other rows of
  other banks may interleave.

Scheduling
----------

The channel works in read or write phase, and issues column commands only of its phase.

- The write phase starts when ``wr_high`` or more writes are queued, when writes have been
  queued for ``wr_age`` cycles without a write column command, or when a request waits for a
  row-group entry. A request waits for an entry while it is next at the channel's input, needs a
  new list, finds no free entry, and at least one list has held only writes since it was
  created. Only such a list can drain in a write phase and free an entry. Without this start, a
  table full of write lists holds the channel's input, and with it every L2 port whose next
  request is for the channel, until ``wr_age``.
- It ends when at most ``wr_low`` writes are queued and no request waits for an entry, or after
  ``rd_starve`` cycles of write phase while a read is queued.
- A phase ends at a watermark, by ``wr_age``, by ``rd_starve`` or by a waiting request only after
  it has issued a column command of its own direction.
- A turn takes effect at the clock edge that ends the cycle in which its condition holds, and
  the channel sees its own actions late: a request counts as queued from the cycle after it
  enters the row-group table and until the second cycle after its last column pick, a batch
  counts a completed request from the second cycle after its last column pick, and a phase
  counts as having issued from the second cycle after its first column pick. A waiting request
  is seen in each cycle in which it waits, and not in the cycle in which it enters the table.
  So a phase whose
  end condition already holds picks column commands in at most three cycles, the cycle of its
  first pick and the two after it, and at ``tccd_l`` 2 at most two of them in one bank group.
- A write phase started by ``wr_age`` does not end at the low watermark until as many write
  requests have completed as were queued when it started.
- A write phase in whose first cycle a request waits for an entry serves a batch in the same
  way. It does not end at the low watermark, whether or not a request still waits, until as many
  write requests have completed as were queued in that cycle. Read starvation still ends it.
  This bounds how often the write phase turns while requests wait. A waiting request finds
  the table full, and every list that has held only writes has a write queued. A write phase
  that is not ended by read starvation, by the lack of a list that could issue or by a
  ``row_wait`` rescue therefore completes at least as many write requests as there are such
  lists. With 24 row-group entries and one list of reads, that is 23 write requests before each
  turn back to reads. Without the batch, a ``wr_low`` at or above the writes that a full table
  holds ends the phase as soon as a waiting request takes the entry that a drained list frees,
  and the phases turn for every write request.
- A read phase started by ``rd_starve`` does not end at the high watermark, by ``wr_age`` or by
  a waiting request until as many read requests have completed as were queued when it started,
  or until it has lasted ``rd_starve`` cycles.
- Either phase also ends when it has no list that could issue and the other phase has one.
  For this rule a list could issue if its head matches the phase and its row is open or its
  bank could be opened, that is, the bank is closed, or no list is queued to its open row, or
  it is being closed for a refresh or a list past ``row_wait``. Column timers do not count, so a
  turnaround wait never ends a phase. No rule turns the phase to one that has no list that
  could issue.
- A row opened for a list of the current phase stays open until that list completes one
  request, unless the phase turns. A list of the other phase gets no such hold.
- When a list has waited ``row_wait`` cycles for its bank while another row of that bank is
  open, column commands to the open row stop, the bank is precharged, and the next activate of
  that bank goes to the list that waited. The phase then follows that list's direction until its
  first column command has issued.
- Among lists that could issue, the column picker prefers a bank group other than that of the
  last column command, then the oldest list. A list counts as oldest by creation, and moves
  behind all others after it has completed 16 requests, so a row kept busy by new hits cannot hold
  back a younger list for good.
- At most one row command is sent every two cycles. Refresh has priority over precharge, and
  precharge over activate. An activate goes to the oldest list, a list past ``row_wait`` first and
  then a list of the current phase.

These rules make every queued request issue while its channel is up and credits return. The
testbench holds each request to a completion bound of 20,000 cycles. The bound is stated for the
reset values of ``PHASE0`` to ``PHASE2``, ``CREDIT.init`` 32 and credits returned within 32
cycles of each RD, the settings of the sustained workload. It does not hold at every legal
setting. With credits returned M cycles after each RD, the 1,024 sectors of a full store of reads
need at least 1,024 * M / ``CREDIT.init`` cycles with any scheduler, and with phase limits moved
from their reset values a list of reads and writes can wait ``wr_age`` at each change of
direction.

Latency
~~~~~~~

A request to an idle channel whose row is open, arriving at an L2 port with ready high, shows
its first column command at ``ch<n>_cmd`` at most 12 cycles after the edge on which it was
accepted. The bench's latency run measures 7.

The channel is idle when it holds no request and its last column command left ``ch<n>_cmd`` no
later than the edge of acceptance, and for a read when its read credit count is above zero. A
column command that leaves later delays the request by the turnaround, and the channel is then
busy at its port. A turnaround is also kept from an earlier command, so with ``twtr`` or
``trtw`` above 12 the first column command shows 12 cycles after acceptance or a turnaround
after the previous column command, whichever is later. A request with a zero mask is taken at
the channel's input and never queued, so it leaves the channel idle.

Refresh comes first. When the request's bank is next in turn for a refresh that is owed at
acceptance or falls due within 7 cycles after it, before the request has reached the row-group
table, the bank looks unused to the refresh: it is precharged and refreshed, and the row is
opened again. The precharge waits for whichever of ``tras``, ``twr`` and ``trtp`` the open row
still owes, so the first column command shows at most 12 + max(``tras``, ``twr``, ``trtp``) +
``trp`` + ``trfcpb`` + ``trcd`` cycles after acceptance, 124 cycles at the reset values. A refresh
that falls due later waits for the queued request, within the postponement that
``ref_postpone`` allows. These due times are counted at the port: a refresh falls due in the
cycle in which its REFPB leaves ``ch<n>_cmd`` when nothing defers it, and refreshes fall due
every ``trefipb`` cycles, so every due time can be read from one such REFPB.

Power sequencing
----------------

The channels are up only while ``PWR_CTRL.up`` is 1. Their states are shown in
``STATUS.state``.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - What the block does
   * - 0
     - ``OFF``
     - Channels isolated, in reset, clocks stopped; ``pwr_off_req`` as left by the last step
   * - 1
     - ``POWER_UP``
     - ``pwr_off_req`` low, waiting for ``pwr_good`` high for 64 cycles, then clocks on, and
       once ``STATUS.reads_pending`` is 0, reset released and isolation off
   * - 2
     - ``STARTING``
     - Channels send SRX, wait ``txs``, send PREA, wait ``trp``
   * - 3
     - ``RUN``
     - L2 ports accept requests
   * - 4
     - ``DRAIN``
     - L2 ports stop; waiting for every queue to empty and every credit to come home
   * - 5
     - ``SELF_REFRESH``
     - Channels send PREA if any bank is open, then SRE; waiting for all eight to report it
   * - 6
     - ``POWER_DOWN``
     - Isolation on, reset asserted, clocks stopped, ``pwr_off_req`` high, waiting for
       ``pwr_good`` low

After ``mclk_rst_n`` the sequencer is in ``OFF`` with ``pwr_off_req`` low. Writing
``PWR_CTRL.up`` = 1 starts ``POWER_UP``; writing 0 in ``RUN`` or ``STARTING`` starts ``DRAIN``
(from ``STARTING`` once the channels have finished it). A write of the opposite value during
a sequence is held until the sequence reaches ``RUN`` or ``OFF``; ``OFF`` is reached from
``POWER_DOWN`` only once ``pwr_good`` has been seen low. From ``OFF`` with ``up`` = 1 the
sequence starts again.

The drain is complete when the ingress and crossbar registers are empty, each channel's eight
input credits are home in the crossbar, and each channel reports ``idle`` (input register,
input queue and request queue empty, and every read credit home). A channel's ``idle`` flag and
its input credits reach the sequencer through equal register delays, so a request between the
crossbar and a channel is always seen by one of them.

``pwr_good`` falling in any state other than ``POWER_DOWN`` isolates and resets the channels at
once, stops the L2 ports, sets ``STATUS.pwr_fault`` and goes to ``OFF`` with ``pwr_off_req``
low. Queued requests, and requests held in the ingress and crossbar, are lost. The hub keeps
the reads it has taken and returns their credits, and the block counts them while the channels
are off. ``up`` keeps its value through a fault, and the sequence restarts once ``pwr_fault``
is 0 and ``up`` is 1. ``POWER_UP`` then starts the partition clocks as usual but keeps the
channels in reset until the credit of every read sent before the fault has returned. The reset
is released 17 cycles after the edge that takes the last of those credits, or 16 cycles after
the clocks start if that is later, so each channel restarts with ``CREDIT.init`` free slots.
``STATUS.idle`` and ``STATUS.self_refresh`` read 0 while the channels are isolated.

While the channels are isolated, every ``ch<n>_cmd`` bit is 0 from the cycle after isolation
is applied (the clamp sits ahead of the command-port register), no ``ch<n>_credit`` reaches a
channel, and ``l2_<k>_req_ready`` is low. After a fall of ``pwr_good`` the synchronizer adds up
to three cycles before isolation is applied.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``mclk_rst_n``
     - Resets the register file, ingress, crossbar, sequencer, the counts of reads in the hub
       and, through the sequencer, every channel. Queued requests are lost.
       ``l2_<k>_req_ready`` is low from the moment of assertion until the sequencer reaches
       ``RUN`` again. ``ch<n>_cmd`` is 0 within one cycle.
   * - ``pclk_rst_n``
     - Resets the APB slave alone. ``apb_pready`` is low from the moment of assertion. An
       access cut by the reset may or may not have taken effect in the registers; the
       ``mclk`` domain runs on.

A port that is in reset accepts nothing: a ready output is forced low by the synchronized
reset after its flop, so a reset arriving between two edges takes effect at once.

Test mode
---------

With ``test_mode`` high the synchronized resets, the isolation enable and the partition reset
are held inactive, ``pwr_off_req`` is held low and ``pwr_good`` is ignored. Clock gates pass
the clock while ``scan_en`` is high. ``mclk`` and ``pclk`` flops are on separate chains.

Channel partition ports
-----------------------

``mcs_channel`` has these ports. Every input is registered inside the partition and every
output comes from a register, except ``clk`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Gated ``mclk``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the sequencer, active low
   * - ``req_valid``, ``req_data``
     - in
     - 1, 37
     - Decoded request: 36 ``write``, 35:32 ``bank``, 31:18 ``row``, 17:14 ``column``,
       13:10 ``mask``, 9:0 ``tag``
   * - ``req_credit``
     - out
     - 1
     - One input-queue slot freed (the queue has 8)
   * - ``rd_credit``
     - in
     - 1
     - One read-data slot returned (a ``ch<n>_credit`` pulse that the top has kept)
   * - ``cmd``
     - out
     - 44
     - Command, as at the top
   * - ``sr_req``
     - in
     - 1
     - Enter self-refresh once idle (level)
   * - ``idle``
     - out
     - 1
     - Started, queues empty and every read credit home
   * - ``self_refresh``
     - out
     - 1
     - SRE has been sent
   * - ``cfg_*``
     - in
     -
     - One port for each timing, phase and credit field of the register map, with the field's
       name and width (for example ``cfg_trcd[5:0]``)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan; ``scan_out`` is tied low in the RTL until the chains are stitched

Every partition output has the idle value 0, and the top clamps each one to 0 while the
partition is isolated.

Design review
=============

Before design work started, the architecture plan went to reviewers who had not worked on it and
who had only the requirements and the plan. They took concrete cases through the plan one step at
a time (area and pins against the floorplan, timing budgets across the levels and corners,
clocks, power, and the scheduler's hazards) and kept only the faults they could demonstrate. The
plan was corrected as the table shows.

A high fault loses or corrupts a request, breaks a DRAM rule or stops the block. A medium fault
costs throughput, area or margin.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The channel is in read phase, ``wr_high`` is 2 or more, and one write arrives alone. Its
       ACT opens the row, but as an off-phase head it is never picked, and the row cannot be
       precharged while the write sits in it. A read to a different row of that bank is stuck
       for good. With 32 lone writes to different rows the row-group table fills, and behind it
       the input queue, the crossbar credits and all four L2 ports. A power-down cannot drain.
     - high
     - A phase with nothing that could issue yields to the other phase when that one has a
       candidate. An age limit starts a write phase for writes below the watermark. The
       ``row_wait`` limit closes a row that keeps another list of its bank waiting.
     - list-protocol model, bench run phase
   * - R2
     - A write to a row with no list is followed a cycle later by a read to the same row. The
       read is looked up before the write's table entry exists and allocates a second entry,
       and the two requests end up in separate lists with no order between them. The same gap
       lets two back-to-back misses claim one free entry, and lets a request join a list that an
       unlink is emptying, so the request vanishes or an entry issues twice.
     - high
     - Lookup and list update in the same cycle, with a bypass when an insert and an unlink hit
       one list. Back-to-back misses get different free entries, and the full flags include the
       insert under way.
     - list-pipeline model, bench run lists
   * - R3
     - A lone read to bank 3 leaves its row open, and no other list targets that bank. When the
       bank's REFPB comes due nothing ever precharges it, and the per-bank refresh order halts at
       bank 3. Power-down hangs in the same way, because SRE needs all banks closed.
     - high
     - Once a bank owes ``ref_postpone`` refreshes, column commands to it stop and the row picker
       closes it for the refresh. PREA is sent ahead of SRE.
     - bench run refresh, bench run power
   * - R4
     - Only the SRAM word told a list head's direction. After each unlink the picker had to wait
       for the new head to be read before choosing that list again. A list was served once in
       three cycles at best. Single-sector reads over two bank groups reached 67% column use.
     - medium
     - Each table entry stores its head's direction and mask, and each link field stores them
       for the entry it points to.
     - bench run bankgroups, bench run workload
   * - R5
     - The SRAM's behavioural model from the kit names its pins differently, ignores the write
       mask and ORs new data into the stored word. A slot that is freed and written again holds
       a mixture of the old and the new entry.
     - medium
     - The bench uses a model we wrote from the LEF, with its pin names, the write mask and plain
       overwrite.
     - bench run lists; the SRAM model's directed test (``make sram-model``)
   * - R6
     - Software asks for power-up while the regulator is still taking ``VDD_SW`` down. The
       synchronized ``pwr_good`` has not fallen yet, and isolation is lifted. The rail then
       collapses, and ``ch<n>_cmd`` drives unknown values to a DRAM that has left self-refresh.
       The other way round, a power-down that arrives within ``txs`` of the exit issues SRE too
       soon.
     - high
     - The sequencer finishes each regulator handshake before it acts on the opposite request.
       If ``pwr_good`` drops when it is not expected, the channels are isolated and reset at
       once and ``pwr_fault`` is set.
     - bench run power; four-state power-down simulation (``make power-xsim``)
   * - R7
     - ``mclk_rst_n`` arrives with bank 5 open and three reads not yet returned. The channel
       restarts believing all banks are closed and sends its next ACT to an open bank. It also
       reloads its full credit count, three more than the hub has free.
     - high
     - A channel leaving reset sends SRX, waits ``txs``, sends PREA and waits ``trp`` before any
       ACT. The hub resets or empties its read buffers along with ``mclk_rst_n``, as the
       integration notes state.
     - bench run mclk_reset
   * - R8
     - ``mclk_rst_n`` arrives between two edges. The synchronized reset is low at once, but the
       flop behind ``l2_<k>_req_ready`` clears only on the next edge, and on that edge a request
       is taken into an ingress register that is being cleared. The request disappears.
       ``apb_pready`` has the same flaw under ``pclk_rst_n``.
     - high
     - The synchronized reset gates each ready output behind its flop.
     - bench run mclk_reset, bench run pclk_reset
   * - R9
     - The sequencer is scanned like other logic. A one left by shift in the ``pwr_off_req``
       flop keeps the request up through the load, and the regulator removes ``VDD_SW``.
     - medium
     - With ``test_mode`` high, ``pwr_off_req`` is forced low behind its flop and ``pwr_good``
       is not looked at.
     - scan shift simulation (``make scan-sim``), which holds ``pwr_off_req`` low through every
       shift cycle
   * - R10
     - One SRAM is full while the other has 31 free slots. An insert whose list tail sits in the
       SRAM with free slots must put its entry in the full one and stalls. The input
       queue then blocks with fewer than 256 entries used.
     - medium
     - If the SRAM opposite the tail is full, the new entry is written beside the tail and its
       link follows a cycle later, with insert held for that cycle.
     - bench run lists, list-pipeline model
   * - R11
     - With 84 um partitions and 6 um channels the bump columns drift against the partitions.
       Two partitions per row get a single column, and one column falls on a channel. Each bump
       then serves about 7,000 um2, which puts the top's drop near 3.6% against a share of 1.6%
       (with 0.8% for the partition).
     - medium
     - A partition pitch of two bump pitches (90 um partitions, 10 um channels), bump columns
       20 and 70 um into each partition and a row along the spine's centre line. The top gets
       2.5% and the partition 0.5% at 1.25 times the workload, or 2.0% and 0.4% at the
       workload's power. Sign-off feeds each bump at several points below its pad.
     - floorplan check of the partition outline; the check of bump columns at the top and
       sign-off ir at both levels are not run yet
   * - R12
     - The table depth is the only lever on the partition's size. Pushing it toward 48 just to
       meet the 24,000-instance estimate adds CAM entries with no use.
     - medium
     - None needed. The depth is functional and may lie between 24 and 48. We take the value in
       that range that brings the partition nearest its planned size, and keep it only if column
       share, latency and match-path timing hold. The specification gives the reason.
     - run records 1 and 2 (depth set to 24), bench run workload

A second reading of the plan, in the same way, found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``mclk_rst_n`` comes while the channels are off and the DRAM is in self-refresh. The
       sequencer restarts without any record of it, so no SRX is ever sent and the DRAM stays
       asleep under all later commands.
     - high
     - After each reset the channel sends SRX, which an awake DRAM ignores, waits ``txs``,
       sends PREA and waits ``trp``.
     - bench run power, with ``mclk_rst_n`` in each sequencer state
   * - S2
     - A lone write is accepted just before a power-down. When the drain is checked it has left
       the crossbar register but not yet reached the channel's queue. The crossbar looks empty
       and the channel reports idle. The channel enters self-refresh with the write unissued.
     - high
     - The drain also waits for each channel's input credits to return to the crossbar, and
       ``idle`` and the credit count reach the sequencer through equal register delays.
     - bench run power, with power-down at each cycle offset after a lone write
   * - S3
     - The channels start as soon as ``pwr_good`` is seen after ``mclk_rst_n``, before software
       can program the read credits. A later write of ``CREDIT`` changes the count under
       traffic, which overruns the hub's buffers or leaves the credits-home test unmet, and
       power-down hangs.
     - high
     - After ``mclk_rst_n`` the channels stay off until software sets ``PWR_CTRL.up``. Each
       channel latches ``CREDIT.init`` as it leaves reset and tests its credits home against
       that value.
     - bench run power
   * - S4
     - Reads to other banks arrive without pause while one write waits below ``wr_low``. Its
       age limit starts a write phase, which ends at once on the low watermark, and the write
       never issues.
     - high
     - A write phase that began on age ignores the low watermark until a write has issued.
     - bench run phase
   * - S5
     - Writes reach the high watermark while reads are ready. At the start of the write phase
       ``trtw`` holds all writes back, so the phase has no eligible list while the read phase
       has one, and the early end returns to reads. This repeats, and the writes never issue.
     - high
     - The early phase end ignores column timers. A turnaround wait therefore cannot end a phase.
     - bench run phase
   * - S6
     - Steady hits keep one row of a bank open. Because that row always has entries, no PRE
       falls due, and a list to another row of the bank waits for good.
     - high
     - After ``row_wait`` cycles the open row gets no more column commands, the bank is
       precharged, and the waiting list takes its next activate.
     - bench run refresh

Model checking of the list protocol added three cases after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A read phase forced by ``rd_starve`` lasts one cycle inside the write-to-read turnaround;
       the writes still queued reach ``wr_high`` and the write phase returns before the read can
       issue. A write behind the read in its list then waits too.
     - high
     - A phase forced by age or starvation is held until its first column command. The general
       rule, for every watermark end, came into the RTL with case C5.
     - list-protocol model (mutant 4); bench run phase
   * - M2
     - With ``row_wait`` of 1, two lists on one bank close each other's rows before either
       issues, and the bank alternates activate and precharge.
     - medium
     - Count ``row_wait`` only after the open row has issued. The RTL's hold of a newly opened
       row covers it at a limit of 1, but not at 0 (case B1).
     - list-protocol model (mutant 6); bench run refresh, which sends the model's write and read
       at ``row_wait`` 1 in both orders on every channel and bounds the activates of a bank
       without a column command
   * - M3
     - A list picked again in its unlink cycle takes the entry being freed, and the next cycle
       reads a free entry.
     - high
     - The pick takes the next head from the link just read.
     - list-pipeline model (mutant 5); bench run lists, which replays the model's trace on every
       channel with the second read 1 to 6 cycles behind the first

The bench tests written from the model findings added one case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - ``row_wait`` is 0, and reads to banks 0 to 3 hold the read phase. A write to bank 8 row 0 is
       followed by a read to bank 8 row 1. On every channel the write's row is activated and
       precharged every 46 cycles with no column command, the read's row is never activated, and
       neither request issues.
     - high
     - ``PHASE2.row_wait`` has a lower limit of 1: the register file stores 1 when 0 is written.
       The partition's hold of a newly opened row covers a limit of 1 (case M2). The partition
       RTL is unchanged, so a partition driven on its own with ``cfg_row_wait`` of 0 still
       livelocks; the interface specification gives the field's range as 1 to 1023.
     - bench test ``row_wait_zero`` (``tb/run.sh``), which writes 0 and needs every request to
       complete; bench run regs reads the stored 1 back

The work on the sustained workload's column-command share added one case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The requirements ask for one row command and one column command per cycle on each
       channel. The row picker chooses a row command in one cycle and issues it in the next, and
       chooses nothing in the cycle it issues, so a channel sends at most one row command every
       two cycles. An ACT that is ready in the cycle after a row command waits one cycle.
     - medium
     - None. On the sustained workload the probe charges at most 0.1% of a channel's cycles to an
       ACT held by the previous row command, with 16 to 22 ACT per 1,000 cycles, each with its
       PRE, and a REFPB every 104 cycles (accounting run of commit ``81d5545``). Choosing in
       every cycle would need the choice to see the row command issued in the same cycle, which
       lengthens the row-pick loop for no measurable gain.
     - loss table of the workload, specification section Sustained workload

A review of the two changes for the column-command share, the read credit that can be spent in
the cycle it arrives and the ``wr_high`` reset value of 64, found eight cases. Each was worked
cycle by cycle through the specification and the interface specification alone. Each now has a
bench test in ``tb/run.sh`` that sets up the case at the ports and checks the outcome that its fix
asks for. The figures below are from runs on the RTL of commit ``02c00c3`` unless they name
another commit. C3 and C5 were fixed after the release of the frozen RTL (commit ``16660d1``),
and C2 after them (commits ``a7b5645`` and ``ca5dbef``), and each of the three also has a directed
test that shows the case before and after its fix.
``make review-tests`` runs the review tests and passes only while every outcome is the one listed
in ``tests/review_expected.txt``, where a case whose fault is open is listed as failing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - ``CREDIT.init`` is 1. A read is picked in cycle t and the count falls to 0. The hub returns
       its credit 16 cycles after the RD leaves the port, the pulse reaches the picker in cycle
       t+21, and a second read is picked in that cycle with the count still at 0. The
       specification allows this, but the interface specification says that a read is never
       issued with a count of zero and lists "RD only while the read credit count is above
       zero" among the DRAM command rules without saying where the count is taken. A checker of
       the partition's count written from the interface specification fails on a correct design.
       The distance from pick to command port, which sets when a credit can show at the ports,
       is three cycles in the latency table and in section Losses and changes, and two in
       section Lost cycles.
     - medium
     - State the rule at the ports: the RD commands sent on ``ch<n>_cmd`` never exceed
       ``CREDIT.init`` plus the ``ch<n>_credit`` pulses taken at least 5 cycles earlier (2 from
       the credit port to the picker and 3 from the pick to the port). This also bounds the
       hub's outstanding reads by ``CREDIT.init``. Give the pick-to-port distance as one figure.
     - bench test ``review_c1``, a check at the ports of the interface's rule and of the rule
       that the fix proposes, with ``CREDIT.init`` 1 and a credit 16 cycles after each RD, then
       64 credits held and returned one a cycle. It passes: none of 1,152 RD went beyond either
       count. The nearest credit came 5 cycles before the RD that spent it, so RD were 21 cycles
       apart at ``CREDIT.init`` 1, and 609 RD spent a credit exactly that close with no other to
       hand. Each of those is a read at a count of zero if the count is taken at the pick before
       the arriving credit. The wording is still open.
   * - C2
     - Channel 0 has 32 reads outstanding when ``pwr_good`` falls for a few cycles. The channels
       are reset, software clears ``pwr_fault``, and they restart with 32 credits as soon as
       about 110 cycles later (an APB write of 6 ``pclk`` cycles, 64 cycles of
       ``pwr_good`` and 16 reset edges). The hub must drop its buffers and credits "as after
       ``mclk_rst_n``", but neither document names a port or signal from which it learns of
       the fault, and neither bounds how long it may hold a read-data slot. A hub that keeps the
       old data until its return path takes it sends those credits after the restart. The
       channel counts them on top of its fresh 32, so it can send a read for which the hub has
       no slot, and its count exceeds ``CREDIT.init``, a state that neither document covers.
     - high
     - Done as proposed. Each command path counts its channel's reads in the hub on the
       always-on rail, up for each RD in the command-port register and down for each pulse in
       a credit register that isolation does not gate, and goes on counting while the channel
       is off. After a fault ``POWER_UP`` keeps the partitions in reset at the clock start
       until every count is zero, and ``STATUS.reads_pending`` (bits 31:24) shows which
       channels wait. The interface specification now has the hub return one credit for every
       RD, so the hub needs no notice of the fault. A drain leaves every count at zero, so only
       a power-up after a fault can wait.
     - bench test ``credit_fault`` (``tb/run.sh``), also run at the end of bench run credits:
       32 reads of channel 0 stay in the hub across the fault. Before the fix the channel was
       back in ``RUN`` with the 32 slots still held and sent a 33rd read to 32 slots. With the
       fix ``POWER_UP`` waits for the held credits and SRX follows the last of them by 23
       cycles, while credits that return during the off time cost no wait. Bench test
       ``review_c2``, with a hub that keeps its 32 slots through the fault and returns their
       credits 400 cycles after it, failed on commit ``02c00c3``: the channels restarted 105
       cycles after ``pwr_good`` fell, channel 0 sent 40 RD with every hub slot in use (64
       slots wanted at the peak), and with all its reads done it did not report ``idle``. On
       the RTL of commit ``7c92ed9`` both pass. In ``review_c2`` the channels restarted 455
       cycles after ``pwr_good`` fell, once the held credits had come home, with at most 18 hub
       slots in use and no RD beyond them, and in ``credit_fault`` SRX again followed the last
       held credit by 23 cycles.
   * - C3
     - Reset values, so ``wr_high`` 64, ``wr_low`` 8, ``rd_starve`` 256. L2 port 0 sends
       full-mask writes to channel 0 without a pause, to rows of banks 4, 8 and 12, so that 64 or
       more writes stay queued while a write phase issues a WR every cycle. During a write phase
       port 1 sends 100 full-mask reads to bank 1 row 0. After 256 cycles of write phase a read
       phase starts on starvation, issues its first RD once ``twtr`` has passed, and ends at
       the high watermark at once, because the writes are still above it. The next write phase
       again lasts 256 cycles. The reads get about one column command in 270 cycles, so their
       400 RD commands take about 100,000 cycles against the completion bound of 20,000. The
       same loop occurs with ``wr_high`` at 32.
     - high
     - Fixed as proposed (commit ``16660d1``). A read phase started by starvation ignores the
       high watermark and write age until as many reads have completed as were queued at its
       start, or until it has lasted ``rd_starve`` cycles. The reads now take one phase of up to
       ``rd_starve`` cycles in each two while the writes stay above ``wr_high``.
     - bench test ``starved_reads`` (``tb/run.sh``), the case as written: the 400 RD took 1,880
       cycles against a bound of 2,492 from the phase rules. Before the fix they took 55,509
       cycles, two RD per read phase, and 89 reads passed the completion bound (a run with
       ``+error_limit`` raised, so that it could finish). Bench test ``review_c3`` failed on
       commit ``02c00c3``: with the writes going on, 146 of the 400 RD issued in about 20,200
       cycles and 36 of the 100 reads completed within the bound. On the RTL of commit
       ``7c92ed9`` both pass. ``starved_reads`` again took 1,880 cycles, and in ``review_c3`` all
       400 RD issued while the writes went on and the 100 reads completed 1,968 cycles after the
       first was taken.
   * - C4
     - ``ROW_GROUPS`` is 24. Channel 0 is in read phase with 64 full-mask reads queued to bank 0
       row 0, which take at least 512 cycles at ``tccd_l``. The L2 ports then send two
       single-sector writes to each of 23 other rows and one write to a 24th row. The table is
       full, so the last write waits at the head of the input queue, the queue and the channel's
       crossbar credits fill, and every L2 port whose next request is for channel 0 stops, with
       its later requests to the other channels behind it. Only 46 writes are queued, below the
       watermark, and the write phase starts by ``wr_age`` after 512 cycles. At the old value of
       32 the 32nd write started it, and the first write list to drain freed a table entry.
       With 23 write lists the watermark of 64 needs 2.8 writes per list on average, so
       scattered writes start their phases by age alone.
     - medium
     - Done (commits ``ae7773b`` and ``9fe15ae``). A request that waits for a row-group entry
       starts a write phase like the high watermark, while some list has held only writes since
       it was created, and the low watermark does not end that phase while the request waits.
       Read starvation still ends it. The request lists model has the rule and passes.
     - bench test ``review_c4``, which sends 16 more reads to channel 0 behind the blocked write,
       so that its input queue and crossbar credits fill. The bound of 196 cycles allows the
       turnaround into a write phase, a precharge, two activates, a refresh and the port
       latencies. It failed before the fix: reads to channels 1 to 4 took 526 cycles, also on the
       RTL of commit ``7c92ed9``. On commit ``9fe15ae`` they take 109 cycles. The broken case
       ``review_table_wait_ignored.sed`` takes the start out, and the test fails at 526 cycles
       again.
   * - C5
     - Software writes 16 to both ``wr_high`` and ``wr_low``, which the register map allows.
       Reads to bank 0 are always ready and 16 full-mask writes are queued. A write phase
       started by the watermark ends in its first cycle at the low watermark, before ``trtw``
       lets a WR out, and the phases alternate. Writes issue only when an age start holds the
       phase, one WR every 512 cycles, so their 64 WR commands take about 33,000 cycles against
       the completion bound of 20,000. A ``wr_high`` above 256 is never reached at all.
     - medium
     - The register table of the interface specification gives the range of ``PHASE0``
       (``wr_high`` 1 to 256, ``wr_low`` below it) and what the channel does outside it. Every
       phase now ends at a watermark or limit only after a column command of its own (commit
       ``16660d1``). In a bench build with that rule alone the case still took 15,851 cycles,
       because the writes below the high watermark went out two WR per age start. A write phase
       started by age therefore also serves as many writes as were queued at its start.
     - bench test ``equal_watermarks`` (``tb/run.sh``): the 64 WR took 694 cycles against a
       bound of 860. Before the fix they took 15,849 cycles. That is half the estimate above,
       because each age start let two WR out, and inside the completion bound of 20,000, so
       only the test's own bound fails it. Bench test ``review_c5`` passed on commit
       ``02c00c3`` (16,184 cycles, inside the completion bound), and ``review_c5_24``, the same
       case with both watermarks at 24 and 24 writes, failed there with 19 of the 24 writes
       completed within the bound. On the RTL of commit ``7c92ed9`` all three pass:
       ``equal_watermarks`` again took 694 cycles, ``review_c5`` 985 cycles and ``review_c5_24``
       1,177 cycles for its 96 WR.
   * - C6
     - Bank 2 is open for a write row with steady hits and read list A waits on it. Bank 6 is
       open for a read row with steady hits and write list B waits on it. Both lists pass
       ``row_wait`` in the same cycle. Bank 2 is precharged at t and bank 6 at t+2, A is
       activated at t+16 and B at t+20 (``trrd_s``), and A's first RD cannot issue before t+32.
       From t+20 the rule that the phase follows the rescued list's direction until its first
       column command asks for a read phase and a write phase at once. Neither document says which holds, and
       if B's holds, A's new row belongs to a list of the other phase, which the partition does
       not keep open for it.
     - medium
     - Serve rescues one at a time. A second list past ``row_wait`` gets its PRE only after the
       first rescued list has issued its first column command.
     - bench test ``review_c6``, in three rounds on every channel: ``row_wait`` 200, ``row_wait``
       1, and ``row_wait`` 1 with ``trcd`` 40, which lets the second row open before the first
       rescued list can issue. It passes. The partition did not precharge both banks together. On
       channel 0 the second bank closed 17 to 19 cycles after the first, every list issued its
       first column command within 87 cycles of acceptance (260 at ``row_wait`` 200), and no row
       opened for a rescued list closed before its first column command. The failing sequence of
       the case did not occur, and neither document yet says which rescue the phase follows.
   * - C7
     - A read is queued at cycle 0 during a read phase but waits 200 cycles for its bank. The
       high watermark then starts a write phase. By the interface specification (``rd_starve``
       cycles of write phase while a read is queued) the read phase returns at cycle 456. By
       section Phase control of the specification (reads have waited the starvation limit) it
       returns at 256. Write age differs in the same way. A WR of another write restarts the
       interface's count, but not the age of the oldest write. The ACT goes to "the oldest list"
       in one document and to "the list that has waited longest" in the other, and a list that
       has completed 16 requests is last by the first reading and can be first by the second.
     - medium
     - Word section Phase control and section Row picker of the specification as the
       interface specification states the rules, and define which list is oldest for an ACT.
     - bench test ``review_c7``, the three rules as the interface specification states them. It
       passes. A write phase that began with a read 219 cycles old lasted 262 cycles from its
       first WR to the next RD, so ``rd_starve`` counted write-phase cycles and not the read's
       age. The first WR of a phase on write age came 522 cycles after the last WR of the phase
       before, when the waiting write was 359 cycles old, so each WR restarts the count. A list
       made before an older list completed its 16th request took the bank's next ACT after a
       refresh. The RTL follows the interface specification, and the wording of the
       specification is still open.
   * - C8
     - Channel 0 is idle, bank 3 is open on row 5 from an earlier read, and bank 3 is next in
       turn for refresh. A read to bank 3 row 5 is accepted at edge E, and the refresh falls due
       at E+1, before the read reaches the table at E+4. Bank 3 has no queued request, so it is
       precharged at E+2. REFPB follows after ``trp``, the ACT after ``trfcpb`` and the RD
       after ``trcd``, no earlier than E+86, against the bound of 12 cycles. The bound also
       leaves open whether a channel whose last WR is still between pick and port counts as
       idle. If it does, a WR that leaves the port at E+1 holds the RD by ``twtr`` until E+13.
     - medium
     - Done in the interface specification, section Latency (commits ``37a190e`` and
       ``9fe15ae``). A channel is idle when it holds no request, its last column command left the
       port no later than the edge of acceptance, and for a read a credit is free. When the
       request's bank is next in turn for a refresh owed at acceptance or due within 7 cycles
       after it, the refresh goes first, and the bound is 12 + max(``tras``, ``twr``, ``trtp``)
       + ``trp`` + ``trfcpb`` + ``trcd``, 124 cycles at the reset values. The RTL is unchanged.
     - bench test ``review_c8``. It failed while the conditions were unstated, up to 93 cycles
       against 12, also on the RTL of commit ``7c92ed9``. It now holds each read to the bound
       that the interface specification gives for its case. Reads whose REFPB was due at the port
       1 to 7 cycles after acceptance (the previous bank's REFPB plus ``trefipb``) take 87 to 93
       cycles, and those due 8 to 15 cycles after take 7. After a WR sent no later than the cycle
       in which the read was taken, the read takes at most 12 cycles. The broken case
       ``review_refresh_recovery_doubled.sed`` holds the bank for twice ``trfcpb`` after its
       REFPB, and the test fails at 145 cycles.

For the credit spent in its arrival cycle, the count itself held in every case that was worked.
With ``CREDIT.init`` 1, a read picked on a credit in its arrival cycle leaves the count at 0, and
its RD reaches the hub 5 cycles after the hub freed the slot. With ``CREDIT.init`` 64 and all 64
reads outstanding, credits returning one a cycle and reads picked one a cycle never put more than
64 reads outstanding at the ports. A last credit that comes home in the cycle a drain is tested
raises ``idle`` a cycle later, and the drain waits for it. A credit in the cycle of
``mclk_rst_n`` is cleared with the top's credit register, and one during isolation is dropped,
as specified. Only the wording of C1 and the power fault of C2 fail, and C2 does not depend on
the change.

For ``wr_high`` 64 with ``wr_low`` 8, a write phase started by the watermark cannot end at the low
watermark before it issues, because only issued writes leave the queue. A read phase that the
high watermark ends before its first read needs 56 inserts first, and the starvation phase that
follows within ``rd_starve`` cycles is held until a read issues, so the read waits at most one
write phase longer. A list that has waited ``row_wait`` cycles behind a long write batch takes the
next ACT of its bank ahead of any list of the current phase. These cases passed. The faults of
the change are C3, C4 and C5.

A further review took the phase batches of cases C3 and C5 and the count of reads in the hub of
case C2 through the specification, the interface specification and the integration notes alone,
without the RTL or the bench. It worked seventeen cases by hand. Nine held, among them the
settings of C3 and C5 with the new rules, an RD in the synchronizer window of a ``pwr_good``
fault, a second fault during the wait for the hub's credits, and a hub that returns a credit in
the cycle after its RD. The other eight are below. Each has a bench test ``review_d1`` to
``review_d8`` that sets up the case at the ports, and ``make review-tests`` holds it to its listed
outcome. The figures are from runs on the RTL of commit ``7c92ed9`` unless they name another
commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Both watermarks are 16, reads are always ready and 16 full-mask writes to one row are
       queued. Until the first write request completes, every write phase is started by the
       watermark, and by the interface specification it ends once it has issued one column
       command, so a model of that specification sends one WR per phase. The turn takes effect
       some cycles after its condition holds, and neither document says how many, or how many
       commands of the old phase can issue meanwhile. The specification's figure of two reads in
       about 270 cycles for case C3 rests on the same lag. A reference model written from the
       interface specification differs from the RTL on every short phase.
     - medium
     - Done in the interface specification, section Scheduling (commit ``37a190e``). A turn
       takes effect at the edge after its condition holds, and the counts and the mark that a
       phase has issued are seen two cycles after a pick. A phase whose end condition holds from
       its start therefore picks in at most three cycles, and sends at most two column commands
       to one bank group at ``tccd_l`` 2. The RTL is unchanged.
     - bench test ``review_d1``, which counts the WR of each write phase started by the watermark.
       It failed while it held them to one, the count that the unstated lag implied: both such
       phases issued 2 WR. It now holds them to 1 + 2 / ``tccd_l`` and passes with 2. The broken
       case ``review_phase_issued_late.sed`` marks a phase as issued only once a request has
       completed, and the test fails with 5 WR in one phase.
   * - D2
     - ``wr_high`` 32, ``wr_low`` 8, ``wr_age`` 200. A read phase holds while 40 full-mask writes
       arrive and the oldest passes ``wr_age``, and when it can end, the high watermark and write
       age hold in the same cycle. As a watermark start the write phase ends at 8 queued writes,
       after 32 of them, and as an age start it serves all 40. Neither document says which
       cause wins. The same holds when read starvation and the low watermark end a write phase
       together.
     - medium
     - Proposed: state that write age takes precedence over the high watermark, and read
       starvation over the low watermark, as the RTL does. Open.
     - bench test ``review_d2``. The hub holds the read credits, so the read phase cannot issue
       while the writes arrive and age, and the first RD after the credits return meets both
       causes. It passes: the write phase issued all 160 WR before the next RD.
   * - D3
     - Section Phase control of the specification says that a phase started by a limit serves a
       batch of its own, the requests queued at its start, and later that the batch counts
       completed requests of its direction from any list. The interface specification states
       only the count. Write age starts a phase with W0, whose row is not yet ready, and W1
       queued. W2 arrives after the start for an open row and completes before W0, so the count
       of two is reached at the low watermark and the phase ends. W0 then waits for the next age
       start, a second ``wr_age``, where a batch of its own would have served it at once.
     - medium
     - Proposed: word the first paragraph of section Phase control as the count, and state that a
       write queued at an age start completes within about one ``wr_age`` of its acceptance.
       Open.
     - bench test ``review_d3``, nine rounds in which W0, to a closed bank, is accepted near the
       age start, and in all but the first W2 just after it. It passes. With no W2, W0 completed
       92 cycles after it was taken. In 7 of the 8 rounds with W2 it waited 606 to 614 cycles,
       a second ``wr_age``, within the bound of 632 that the count allows.
   * - D4
     - The setting of case C3 with ``row_wait`` 16. The reads go to one row of bank 1 and a
       stream of writes to another row of bank 1. A read phase started by starvation opens bank
       1 for the reads, the write list passes ``row_wait``, the bank is closed and opened for it,
       and the phase follows the write until its first WR. Neither document says which phase
       follows then. As a new write phase under the watermark rules it loses the read batch,
       and the reads fall back toward the rate of case C3.
     - medium
     - Proposed: after the rescued list's first column command the interrupted phase resumes with
       its start cause, its batch and what is left of its ``rd_starve`` cycles. Open. The RTL
       takes the rescue's phase as a new write phase.
     - bench test ``review_d4``, the test of case C3 with ``row_wait`` 16 and a second write
       stream to bank 1 row 40. It passes: all 100 reads completed within the bound, but they
       took 12,185 cycles from the first taken to the last complete, against 1,968 in
       ``review_c3``, whose reads have bank 1 to themselves.
   * - D5
     - ``wr_high`` and ``wr_low`` are 0, a value the 9-bit field takes, and no write is queued.
       The high watermark holds in every cycle. If the rule that a phase is never left for one
       with no list that could issue covers every turn, the reads run as before. If it belongs
       only to the rule it closes, the read phase ends after each RD and the empty write phase
       hands it back. The note on ``PHASE0`` outside its range covers only ``wr_high`` above 256
       and ``wr_low`` at or above ``wr_high``, and its outcome cannot apply with no write queued.
     - medium
     - Proposed: extend the note to ``wr_high`` 0, and say that no turn goes to a phase that has
       no list that could issue, as the RTL does. Open.
     - bench test ``review_d5``, reads always ready and no write, at the reset watermarks and then
       with both at 0. It passes: RD on 50.0% of the cycles in both.
   * - D6
     - ``PHASE1`` has no stated range. With ``rd_starve`` 0, writes above ``wr_high`` and reads
       always queued, a write phase ends after its first WR and a read phase started by
       starvation ends after its first RD, so the channel alternates single commands behind
       turnarounds. With ``wr_age`` 0 a read phase also ends after its first RD whenever a write
       is queued. Every request still issues, but the watermarks no longer set the batch length.
     - medium
     - Done as proposed (commit ``2f74fb5``). Both fields of ``PHASE1`` range from 64 to 1023,
       and the register file stores 64 when a smaller value is written. 64 is twice the longest
       turnaround that ``twtr`` and ``trtw`` can hold (31 cycles), so a limit cannot run out
       inside a turnaround. The partition RTL is unchanged, so a partition driven on its own with
       ``cfg_rd_starve`` or ``cfg_wr_age`` of 0 still alternates single commands.
     - bench test ``review_d6``, writes above the high watermark and reads to bank 1 always
       queued, at the reset values and then with ``rd_starve`` and ``wr_age`` 0. It failed on
       commit ``7c92ed9``: column commands on 20.4% of the cycles against 72.4%, below the half
       that the test allows. On the RTL of commit ``2f74fb5`` it passes unchanged, with both
       fields written as 0 and stored as 64: 66.2% against 72.4%. Bench run regs reads the
       stored 64 back.
   * - D7
     - Channel 0 is in ``RUN`` with no read in the hub, and the hub sends one stray credit
       pulse. The top's count of reads in the hub is zero, so it drops the pulse as the
       interface specification says, but the partition's credit register takes it, and the
       partition's count rises to 33 against 32 slots. With the hub holding its credits the
       channel then sends a 33rd RD into a full hub. Its count never again equals the
       ``CREDIT.init`` it latched, so ``idle`` stays low and the next drain never completes.
     - high
     - Done as proposed (commit ``c12e95d``). The top decides the drop in the cycle in which the
       pulse is at ``ch<n>_credit``, against the value that its count takes on the next edge.
       The count tests the same pulse against that value a cycle later, so both drop the same
       pulses, and only a kept pulse enters the partition's credit register. The count is
       unchanged, including the order of case D8, and the credit path keeps its one register,
       so an RD at the port can still spend a credit whose pulse came 5 cycles earlier (case
       C1).
     - bench test ``review_d7``. It failed on commit ``7c92ed9``: after one stray pulse, channel
       0 sent 33 RD with all 32 credits held in the hub, and the drain after it had not
       completed some 17,000 cycles later (``STATUS`` 0x00fe0014, channel 0 not idle). On the
       RTL of commit ``2f74fb5`` it passes: channel 0 sent 32 RD with the 32 credits held, and
       the drain completed. ``review_c1`` still finds the nearest credit 5 cycles before its RD
       and none of 1,152 RD beyond either count, and ``review_d8`` still passes.
   * - D8
     - The top's count of reads in the hub is zero. On one edge the command-port register takes
       an RD and the count's credit register holds a stray pulse. If the pulse is tested against
       the count after the increment, the two cancel and the count stays at zero with a read in
       the hub. After a later ``pwr_good`` fault, ``POWER_UP`` would release the channel while
       the hub still holds that read, and a burst of reads could overflow it.
     - high
     - Proposed: state in section Command path of the specification that the RD is counted
       before the pulse is tested, as the RTL does. Open.
     - bench test ``review_d8``, ten rounds in which a stray pulse follows a one-sector read one
       cycle later each time, with the hub holding the read's credit. It passes:
       ``STATUS.reads_pending`` showed channel 0 in the round whose pulse was taken on the RD's
       edge and in the two with earlier pulses.

A third review took the fix of case C4 and the wording for cases C8 and D1 through the
requirements, the specification and the interface specification alone, without the RTL, the
bench or the history. It worked seventeen cases by hand and found ten that failed on the
documents as they stood at commit ``37a190e``. Three of them (E2, E3 and later E5) led to a
change of the RTL, and the others to wording. Each has a bench test ``review_e1`` to
``review_e10``, E5 also ``review_e5_batch``, and ``make review-tests`` holds each to its listed
outcome. The figures are from runs on the RTL of commit ``9fe15ae``, except where E5 names
commit ``178e749``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - 100 full-mask reads to one row, then writes without a pause to new rows, so that a request
       waits for a table entry most of the time. The documents let a waiting request end a read
       phase that read starvation started, so the reads would get two RD per ``rd_starve`` and
       the last would complete after about 46,000 cycles.
     - high
     - Wording (commit ``9fe15ae``). The interface specification now says that a read batch is
       not ended by a waiting request either. The RTL already held the waiting request under the
       batch like the high watermark.
     - bench test ``review_e1``. It passes: all 100 reads complete, the last 1,663 cycles after
       the first was taken, with 3 write phases begun below ``wr_high``.
   * - E2
     - A table of 24 lists that each alternate write and read, and requests to new rows that
       keep waiting. No list can drain in a write phase, so the new start would cut every read
       phase after its first picks and pay a turnaround pair for a few commands.
     - medium
     - Done (commit ``9fe15ae``). The start needs a list that has held only writes since it was
       created. Each list keeps a flag, set when a read joins it.
     - bench test ``review_e2``, which counts turns to the write phase while a read list could
       issue with no watermark, age or ``row_wait`` cause. It passes: 9 write phases in a drain of
       3,198 cycles, 4 by ``wr_age``, 3 by ``row_wait`` and none without a cause, with column
       commands on 54.6% of the cycles.
   * - E3
     - The table is full of read lists and a request waits. Whether the new start may turn to a
       write phase that has nothing to issue was left open.
     - low
     - Done with E2, since no list then holds only writes. The interface specification also
       states that no rule turns the phase to one with no list that could issue.
     - bench test ``review_e3``. It passes: the RD count until the first list completes is the
       same with nothing, a read or a write waiting (45 in 59 cycles), and the first WR comes 785
       cycles after a list has completed.
   * - E4
     - The ``PHASE0`` paragraph said that with ``wr_low`` at or above ``wr_high`` a write phase ends
       after its first write column command, against the three cycles of picks of section
       Scheduling, and left the new start out of its list of starts.
     - low
     - Wording (commit ``9fe15ae``).
     - bench test ``review_e4``, both watermarks at 8 and 8 writes over four bank groups. It
       passes: each of the 2 watermark phases issued at most 3 WR, 2 in one bank group.
   * - E5
     - With ``wr_low`` 63 and a stream of writes to new rows, whether the write phase ends in a
       cycle between two waiting requests was open, because the lag of the waiting flag and of
       the batch counts was not stated. With the lag stated, the phase ends each time a waiting
       request takes the entry of a drained list, the next request ends the read phase after its
       first pick, and nothing bounds how often the write phase turns.
     - medium
     - Wording (commit ``9fe15ae``): the waiting flag is seen in every cycle in which a request
       waits and not in the cycle it enters the table, and a batch counts a completion from the
       second cycle after its last pick. Then the RTL (commit ``178e749``): a write phase in whose
       first cycle a request waits serves a batch of the writes queued then, as an age start
       does. The full table gives the batch at least one write for each list of writes, so with
       24 entries and one list of reads the phase completes at least 23 write requests before it
       turns back. The request lists model has the same batch.
     - bench test ``review_e5``. On commit ``9fe15ae`` all 326 requests of the window completed,
       the longest after 950 cycles, with 139 write phases and 278 turnarounds in 4,000 cycles and
       column commands on 27.6% of them. On commit ``178e749`` all 657 completed, the longest
       after 4,887 cycles, with 26 write phases, 52 turnarounds and 60.6%. Bench test
       ``review_e5_batch`` (bench ``mcs_phase_tb``) holds every write phase after the warm-up to
       23 completed write requests. It passes with 26 phases, the fewest at 23, and fails on all
       143 with the broken case ``review_e5_wait_batch_dropped.sed``.
   * - E6
     - The refresh-first bound of 12 + ``trp`` + ``trfcpb`` + ``trcd`` left out the precharge's own
       wait for ``twr``, ``trtp`` or ``tras``, and reached 104 cycles by the DRAM rules alone at the
       reset values against 96.
     - medium
     - Wording (commit ``9fe15ae``): the bound is 12 + max(``tras``, ``twr``, ``trtp``) + ``trp`` +
       ``trfcpb`` + ``trcd``, 124 cycles at the reset values, for a request whose bank is next in
       turn.
     - bench test ``review_e6``, 13 rounds after 30 writes that leave bank 0's refreshes owed, at
       ``twr`` 20 and 40. It passes: the refresh went first in 6 rounds, worst 91 cycles against
       124 and 89 against 136.
   * - E7
     - For a read, idle did not require a credit, so a hub that keeps the credit breaks the bound
       of 12 cycles without limit.
     - low
     - Wording (commit ``9fe15ae``): an idle channel has a credit free for a read.
     - bench test ``review_e7``, ``CREDIT.init`` 1 with the credit held 1 to 100 cycles. The RD
       is held to come after the pulse and within 12 cycles of the picker seeing it, and, where
       the read has waited 12 cycles or more for its credit, exactly 5 cycles after the pulse,
       as the interface specification (section Read credits) now gives it. It passes: the RD came
       5 cycles after the pulse in all 8 rounds, 3 of them with the read waiting only for its
       credit.
   * - E8
     - With ``twtr`` or ``trtw`` above 12 the turnaround alone breaks the bound for a request of the
       other direction taken as the last command leaves.
     - low
     - Wording (commit ``9fe15ae``): the first column command shows 12 cycles after acceptance or a
       turnaround after the previous column command, whichever is later.
     - bench test ``review_e8``, ``twtr`` 20 and then ``trtw`` 20. It passes, every command on its
       bound.
   * - E9
     - What "could be opened" means was not defined, and the row hold for a list of the current
       phase was stated only in the specification. By one reading a half-served read list and the
       only write list on its bank could stop the channel.
     - high
     - Wording (commit ``9fe15ae``): a bank could be opened when it is closed, when no list is
       queued to its open row, or when it is being closed for a refresh or a list past
       ``row_wait``, and the hold ends when the phase turns. This is what the RTL does.
     - bench test ``review_e9``, 8 arrival offsets at ``row_wait`` 512 and 64. It passes: the
       longest stretch without a column command while requests were held was 89 and 39 cycles,
       against ``row_wait`` + 100, and all 2,912 requests completed within the bound.
   * - E10
     - The conditions of the bound could not all be seen at the ports: due times counted from an
       internal point, and a zero-mask request that never shows as issued.
     - low
     - Wording (commit ``9fe15ae``): due times are counted at the port from any REFPB that nothing
       defers, and a zero-mask request is taken at the input and never queued.
     - bench test ``review_e10``. It passes: a zero-mask request 1 to 3 cycles before a read left
       its latency at 7 in all 12 cases, and 300 of 300 REFPBs that nothing deferred left on the
       due times read from the first.

A fourth review took the write batch of a waiting request (case E5, commit ``178e749``) through
the requirements, the specification and the interface specification alone, at commit
``f3f3dda``, without the RTL, the bench or this file. It worked twenty cases by hand and found
nine in which the documents fail. F8 and F9 are fixed in the wording. The others need a change of
rule or RTL, and version 1.1's RTL was fixed before the review, so each stays open here, in the README's open items and in the next version's work. No
bench test covers them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``row_wait`` 1 during a batch, with the last two write lists A and B on rows 1 and 2 of
       bank 0. ACT row 1 for A, and one cycle later B's ``row_wait`` has passed, so a rescue
       precharges the bank before A's ``trcd`` has passed, and A's rescue does the same to B.
       No WR issues, and neither the no-list rule nor the watermarks end the phase.
     - high
     - Proposed: a rescue does not close a row before the list it was opened for has completed
       one request. The specification's verification section already records that the RTL holds
       such a row for a list of the phase, which is meant to cover this; a rescue row is not
       named. Open.
     - none yet
   * - F2
     - A request that first waits one cycle after a write phase's first cycle (a read list
       drains in the read phase's last picks and the waiting request takes its entry) gets no
       batch, so the phase turns after one write request, as before case E5's fix.
     - medium
     - Proposed: a write phase serves a batch from the first cycle in which a request waits, of
       the writes queued then. Open.
     - none yet
   * - F3
     - All 32 credits held by the hub and 23 write lists with one read list: read starvation ends
       the batch, and the read phase it starts can neither issue nor end until a credit returns,
       while the waiting request holds the L2 ports.
     - medium
     - Proposed: for the no-list rule, a read list can issue only while a credit is held. The
       hub's return time bounds it today. Open.
     - none yet
   * - F4
     - Lists made by a read and then a write keep their read flag after the read completes, so a
       request finds no list that has held only writes and does not wait in the sense of the
       rule, and the input is held until ``wr_age``.
     - medium
     - Proposed: clear the flag once the list holds no read, or state the hold in the interface
       specification instead of the sentence that only such a list can drain. Open.
     - none yet
   * - F5
     - A batch starts with no read queued and a read arrives 150 cycles later: the interface
       counts ``rd_starve`` from cycles of the write phase while a read is queued, the
       specification from the read's age, so the batch ends at cycle 256 or 406.
     - medium
     - Proposed: one counter, cycles of the phase while a read is queued. Open.
     - none yet
   * - F6
     - A read list passes ``row_wait`` during a batch. What follows its first RD (back to the
       batch with its count, or an ordinary read phase) is not stated.
     - low
     - Proposed: a rescue into the other direction ends the phase. Open.
     - none yet
   * - F7
     - The count's timing ("queued until the second cycle after its last pick") leaves open
       whether a completion seen in the batch's first cycle counts, and the cycle from which a
       drained list's entry is free is not stated, so a checker cannot tell when a request waits.
     - low
     - Proposed: a batch counts the write requests whose last pick falls within the phase, and
       the interface states the cycle from which the entry is free. Open.
     - none yet
   * - F8
     - ``wr_high`` 20 and ``wr_low`` 30: the PHASE0 note says the phase ends in its third cycle
       of picks, while a batch serves 23 writes.
     - low
     - Wording: the note adds "unless it serves the batch of a waiting request".
     - none yet
   * - F9
     - The specification calls ``wr_low`` 63 "at or above what a full table holds", while 24
       lists can hold up to 256 writes.
     - low
     - Wording: "at or above the writes queued when every list holds one".
     - none yet

Cases that held include a waiting read with 24 write lists, a waiting write with 23 write lists
and one read list, ``wr_low`` 63 with the request waiting in the first cycle, writes behind a
read in one list, refresh during a batch, ``wr_age`` and a wait in one cycle, the rules of cases
C3 and C5, and the power-down drain.

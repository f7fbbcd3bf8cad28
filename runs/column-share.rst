Column-command share attempts
=============================

The requirements ask for a column command in at least 85% of the cycles of every channel under
sustained traffic. The figure is taken from the bench's workload run (section Sustained workload
of the specification), whose workload has been held fixed since commit ``02c00c3``. These are
bench runs, not flow runs. All figures are the least channel's share over the 80,000-cycle window,
from accounting runs without a seed unless a seed is named.

At the frozen RTL (commit ``f16df7a``) the least share was 73.6%, and 72.0% in sign-off's bench
(run 8). The accounting probe charged the lost cycles mostly to ``tccd_l`` (8.6 to 12.2% by
channel), missing read credits (5.9 to 6.6%) and turnarounds (4.5 to 5.5%).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Attempt
     - Change
     - Least share
     - Outcome
   * - 1
     - A read credit can be spent in the cycle it arrives (commit ``905fad9``), and
       ``PHASE0.wr_high`` resets to 64 instead of 32 (commit ``33e699b``)
     - 78.8% (80.6% in sign-off's bench)
     - Kept. Turnarounds fell from 5.1% to 3.5% of the cycles. Other write watermarks (48, 96,
       128 with ``wr_low`` 8, and 64 with ``wr_low`` 2 and 16) did no better over 20,000
       cycles. A review of both changes found cases C1 to C8 of the design review.
   * - 2
     - The low bank-group bit taken from line bit A[0], so that a stream's lines alternate two
       bank groups (commit ``f8ce9af``)
     - 79.4% at ``wr_high`` 64, 69.9% at 32
     - Taken out (commit ``81d5545``). ``tccd_l`` fell to about 5.5%, but every stream made
       twice the lists, the 24-entry row-group table filled and rows opened twice as often.
       The gain of 0.6 points lies inside the spread of three seeds (1.6 points).
   * - 3
     - A bank whose open row holds only lists of the other phase is precharged when a list of
       the phase waits on it (commit ``a41b868`` and before)
     - 84.4% (with attempt 2's map); 78.7% and 81.6% with the row held
     - Taken out (commit ``6fa0457``). The list-protocol model found a request overtaken
       without bound, because two phases that keep turning pass a bank back and forth unused.
       Holding the row until it has had a column command satisfies the model and gains
       nothing; holding only rows opened after such a precharge reached 81.6% and still
       failed the model.

What limits the share
---------------------

With attempt 1 in, the lost cycles are these, in percent of the window (commit ``81d5545``,
specification section Losses and changes).

====================  ==========  ======================================================
Cause                 By channel  What sets it
====================  ==========  ======================================================
``tccd_l``            7.3 - 10.7  A stream keeps 16 lines in one bank, so one group serves
                                  it; the nearest list of another group waits on its bank
                                  open for another row (about 4.4%)
no read credit        5.0 - 5.8   The hub's 16 to 32 cycles plus 5 cycles of loop, against
                                  the 32 slots of ``CREDIT.init``
turnaround            3.1 - 4.5   ``twtr`` and ``trtw`` per write batch of 56
row opening           1.4 - 2.1   ``trcd``, ``trp`` and ``trc`` of rows opened on demand
====================  ==========  ======================================================

The credit loss and the turnarounds, about 9% together, do not depend on the picker. Reaching
85% needs most of the ``tccd_l`` loss back without more lists, which none of the three attempts
gave. The miss stays listed in ``signoff/pending`` as ``bench_col_util_min_pct``.

Version 1.1 attempts
--------------------

Version 1.0 releases with the least share at 80.3% in sign-off's bench. The accounting probe now
also splits the ``tccd_l`` cycles by what holds the nearest list of another bank group
(specification, section Losses and changes). On the released RTL, as the mean of the eight
channels over the default seed and seeds 1 to 3, a bank open for a row of the other phase takes
2.8 to 3.4% of the window, a missing list of the phase in the other groups 2.1 to 2.8%, and
``trp``, ``trc`` or ``trcd`` 1.6 to 2.0%. Attempts 4 and 6 go after the first of these, attempt
5 after the second. The released RTL is commit ``c9d0a1e``, at 80.6%, 80.5%, 80.0% and 79.8%
with the default seed and seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Attempt
     - Change
     - Least share
     - Outcome
   * - 4
     - Bounded yield. A bank whose open row holds only lists of the other phase, none with a
       request part issued, is precharged when a list of the phase waits on it. A row that has
       had no column command since its ACT is taken this way only if the bank has issued a
       command of that row's direction since its last yield, or if the phase takes back the row
       that the last yield took from it (commit ``2ee1bd7``; the first form, without the take-back,
       is ``52c1772``)
     - 82.8, 83.5, 83.0 and 83.5% (default seed, seeds 1 to 3); 82.7% in sign-off's bench
     - Misses the gate. The list-protocol model passes, the design review test ``review_c6`` fails.
       A yield with no hold at all, which the model rejects, reaches only 83.0 to 84.1%.
   * - 5
     - Bank {A[10], A[9] XOR A[0], A[8:7]} and ``ROW_GROUPS`` 40 (commit ``50a91aa``), also
       measured at 24, 32 and 48
     - 81.3% at 40 (79.9 to 81.3% over four seeds, 78.7% in sign-off's bench)
     - Taken out. The mean of the four seeds is 80.4% at 40 and 81.0% at 48, against 80.2%
       with 1.0's map and depth, inside the seeds' spread. Shallower tables fill and lose up to
       12 points. At 48 the partition does not meet setup in the fixed outline, and at 40 and
       48 sign-off's bank-group run fails.
   * - 6
     - Open rows ahead. A list of the phase may take a bank whose open row holds only a list of
       the other phase, unless that row was opened for its own phase and has not issued, or its
       head request has begun (commit ``4a3efea``)
     - 80.9%, 80.8%, 80.4% and 81.3%
     - Misses, inside the seeds' spread. The list-protocol model passes with the overtaking limit
       at 16. Sign-off's bench was not run.

None of the three reached the gate, so version 1.1 keeps 1.0's scheduler, with only the write
batch of a waiting request added (design review case E5), which leaves every workload figure
unchanged.

Bounded yield (attempt 4)
~~~~~~~~~~~~~~~~~~~~~~~~~

The least share of each run, in percent of the 80,000-cycle window, is below. The released RTL
is commit ``c9d0a1e``. The seed columns come from ``LOSSES=1 tb/run.sh workload`` and the same
binary with ``+seed=N``, and sign-off's figure from ``signoff run signoff/habanera_mcs.toml
--only bench``, which passed all 16 bench items with ``bench_idle_latency_cycles`` at 7 for both
forms. The last row is the yield with no hold at all (attempt 3's rule on the current RTL, a
sed script on a copy of the RTL), which the model rejects, and it shows what any hold can reach
with the current map.

======================  =======  ======  ======  ======  =========
RTL                     No seed  Seed 1  Seed 2  Seed 3  Sign-off
======================  =======  ======  ======  ======  =========
released                80.6     80.5    80.0    79.8    80.3
the first form               81.7     82.9    82.4    80.5    81.6
the second form               82.8     83.5    83.0    83.5    82.7
yield without hold      83.7     84.1    83.0    83.4    not run
======================  =======  ======  ======  ======  =========

The losses with the default seed, as the mean of the eight channels in percent of the window,
are these.

======================================  ========  =========  =========  =========
Cause                                   Released  First form  The second form  No hold
======================================  ========  =========  =========  =========
column command                          81.3      83.0       83.8       84.0
no read credit                          5.8       6.2        5.9        6.3
turnaround ``twtr`` and ``trtw``        3.5       3.3        3.3        3.3
``tccd_l``, one group                   7.6       5.9        5.7        5.3
of which, row of the other phase        3.3       2.0        1.8        1.3
of which, no list in another group      2.1       1.9        1.9        1.9
of which, ``trp``, ``trc`` or ``trcd``  1.7       1.6        1.6        1.7
row opening, ``trcd``                   0.6       0.6        0.5        0.4
ACT waits on ``trp``, ``trc``           0.7       0.6        0.5        0.4
======================================  ========  =========  =========  =========

What limits the second form:

- The yield gives back about half of the 3.3% that a row of the other phase held, and a yield
  without any hold only 0.5 points more. The rest stays, because a row whose request has begun
  to issue is never taken, and the PRE still waits for ``tras``, ``twr`` or ``trtp``.
- A missing list in the other groups (1.7 to 2.0% with the second form) is untouched. Attempt 5
  aims at it with another map.
- Read credits (about 6%) and turnarounds (about 3.3%) do not depend on the picker. Even the
  yield without a hold leaves the least channel between 83.0 and 84.1%.

The list-protocol model, with the yield and the ACT preference for a list of the phase that the
RTL already has, finds a request overtaken without bound when any column command releases the
hold. With the first form's rule it passes at overtaking limits of 22, 30 and 45 with the same
13,880,132 states and fails at 15 and 18. With the second form's rule it passes at 22 with 13,954,750
states.

The model's trace became the bench test ``yield_turns`` of a second bench top,
``tb/mcs_policy_tb.sv``, which reuses the locked drivers and checkers
(``TB_TOP=mcs_policy_tb TB_OPT=-O0 TB_OUT=build/policy tb/run.sh``). Two writes wait on row 1 of
bank 0 of channel 0, while one read to row 0 of that bank, two writes to bank 4 and two reads to
bank 8 are kept queued at ``wr_high`` 4 and ``wr_low`` 3. A write to bank 4 is sent 20 cycles
after the one before it completes. The second write must complete within 1,000 cycles. The RTL
does not reproduce the model's unbounded overtaking, because its timers and phase batches
differ, and the test fails on both forms instead.

=====================================  =================  ===============  ======
RTL                                    Wait (cycles)      Commands passed  Result
=====================================  =================  ===============  ======
released (no yield)                    820                130              pass
yield without hold                     349                57               pass
the first form                              2,000              340              fail
the second form                              about 1,060        not counted      fail
=====================================  =================  ===============  ======

The first three rows ran with a limit of 3,000 cycles, the first two in builds with the yield or
its hold taken out by a sed script on a copy of the RTL. The second form failed at the limit of 1,000
cycles, and its command trace shows the write at cycle 1,804, about 1,060 cycles after it was
sent. Each read to row 0 arrives while the bank is closed, and in a read phase the ACT goes to
the list of the phase, so row 1 is opened only rarely and every ACT restarts the ``row_wait``
count of its list. With the first form the hold also keeps the bank from yielding row 0 back in the
write phases, and the write gets its row only when a refresh of bank 4 breaks the pattern. The
released RTL shows the same pattern with one write to bank 4 kept queued, ``wr_high`` 3 and
``wr_low`` 2 (1,974 cycles), so the restart of the ``row_wait`` count is a weakness of the
released rules as well.

Of the gate to layout, these ran on the second form (commit ``2ee1bd7``):

- ``signoff run signoff/habanera_mcs.toml --only bench`` and ``--only lock,design``, and the same
  for ``signoff/mcs_channel.toml``, passed at both levels (16 and 15 bench items), with
  ``bench_idle_latency_cycles`` at 7. ``signoff lock`` says LOCK PASS.
- ``make model`` passed. Request lists mutant 7, the hold taken out, fails at the overtaking
  limit of 22 (``a request is overtaken without limit``, 10,903,635 states). Mutants 1 to 6 of
  that model were not run again at the new limit of 22, and mutants 2, 4 and 5 rely on it.
- ``make review-tests`` fails on one of 27 outcomes. In ``review_c6`` the yield closes bank 2
  eight cycles after the read list was taken, before ``row_wait``, so the case is no longer set
  up (``channel 0 bank 2 closed 8 cycles after the read list was taken, before row_wait``). The
  case needs a setup that the yield leaves alone, or the yield must wait for it.
- Coverage and mutants at both levels were not run, because the share is below the gate.

Interleaved map at a deeper table (attempt 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 5 brings back the interleaved map of attempt 2 with a deeper row-group table, so that
twice the lists find entries. The map XORs line bit A[0] into bank bit 2, the low bank-group bit,
and leaves the column in A[3:0]. For the workload's streams this gives the same lists as attempt
2's map, and because a stream still starts at A[3:0] zero, the bench's workload task and the
addresses it sends stay exactly as in 1.0. Only the table depth (``ROW_GROUPS`` in the RTL,
``TABLE_ENTRIES`` in the bench) and the map in the bench's reference model change.

Table depth in the fixed outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each depth was synthesized and placed (run 22 of the run table) by ``make chan-place
NUM_CORES=4`` in a scratch copy of commit ``c9d0a1e`` with only the default of ``ROW_GROUPS``
changed. The map is in the top, so
it does not touch the partition. Slack is setup at SS from the placement stage's report, and
the match path figures come from ``scripts/measures/match_path.tcl`` on the same database
(from the registered match ``match_q`` to the list registers, and from any start to the list
head, tail, valid, direction and mask registers, which takes in the unlink of a column pick).

=====  ===========  ======  ===========  ======  ========  ===========  ==========================
Depth  Synthesized  Placed  Utilization  WNS     Match to  Any start    Height at 52% (um)
       cells        cells                (ps)    list      to list
                                                 (ps)      (ps)
=====  ===========  ======  ===========  ======  ========  ===========  ==========================
24     32,561       33,053  53.7%        +69.3   +186.0    +92.5        95.3 (outline 99.648)
32     40,917       41,324  64.8%        +29.9   +177.7    +55.7        116.9
40     48,806       49,256  76.2%        +15.2   +171.5    +56.2        134.2
48     56,770       57,590  88.1%        -5.3    +154.3    +33.2        155.8
=====  ===========  ======  ===========  ======  ========  ===========  ==========================

The height is the specification's 52% starting rule (section Partition outline) applied to each
synthesized area, rounded up to whole height steps of 4.32 um, plus the 0.288 um of core
margins. At 90 um width the outline would be 90 x 116.928 um (10,524 um2) at depth 32,
90 x 134.208 um (12,079 um2) at 40 and 90 x 155.808 um (14,023 um2) at 48, each above the
9,000 um2 of the locked limits, and the die would grow by twice the added height. We changed no
outline. In the 1.0 outline, 32 and 40 place and meet setup at 65% and 76%, and 48 misses
setup at 88% on the column pick into the SRAM read address::

    slack_ps   startpoint                                   endpoint
    -5.3       u_banks.pick_write$_SDFFE_PN0P_/QN           u_store.g_sram[1].u_sram.u_macro/raddr_in[5]

The match itself is never the worst path. Its slack falls from +186.0 to +154.3 ps from 24 to
48 entries. At 24, 32 and 48, where the placement report lists it, the worst path into the list
registers starts at a bank's ``column_here`` flag or at ``pick_write`` and runs through the
column pick and the unlink. None of these depths went
past placement, so the clock tree's hold buffers (about 2,100 cells at 24) and routing have not
been tried at 76% or 88%.

Seeds
^^^^^

The least share is the lowest of the eight channels in each run. The map of 1.0 at depth 24
is the reference, measured again on commit ``c9d0a1e``. The map of 1.0 at depth 40 shows the
depth alone.

======  ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
Map     Depth   Seed  Ch 0  Ch 1  Ch 2  Ch 3  Ch 4  Ch 5  Ch 6  Ch 7  Least
======  ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====
1.0     24      none  82.1  82.0  81.4  81.4  81.3  81.0  80.9  80.6   80.6
1.0     24      1     81.8  82.3  81.3  80.8  82.0  82.0  81.4  80.5   80.5
1.0     24      2     80.1  80.2  80.5  81.0  80.0  80.6  80.2  80.3   80.0
1.0     24      3     79.8  80.0  80.7  81.6  80.9  81.1  80.5  80.2   79.8
1.0     40      none  81.5  81.7  80.7  80.3  80.9  80.6  79.9  80.1   79.9
1.0     40      1     81.6  81.4  80.7  81.0  82.0  82.5  82.1  81.9   80.7
1.0     40      2     81.3  80.2  79.7  80.6  80.6  81.3  81.0  81.1   79.7
1.0     40      3     80.3  80.5  80.9  80.9  81.0  80.4  79.9  80.9   79.9
A[0]    24      none  70.2  70.1  70.4  70.0  68.3  68.8  69.2  69.5   68.3
A[0]    24      1     70.2  69.4  70.6  71.4  71.6  72.2  71.7  70.3   69.4
A[0]    24      2     69.1  68.4  68.6  68.2  68.8  70.2  69.3  69.5   68.2
A[0]    24      3     72.1  72.4  72.4  73.6  72.3  71.6  71.3  71.2   71.2
A[0]    32      none  75.2  76.8  75.7  74.9  74.0  73.7  74.9  74.2   73.7
A[0]    32      1     77.3  77.1  78.3  78.2  77.6  78.4  78.1  78.1   77.1
A[0]    32      2     78.7  78.8  78.9  78.4  78.7  79.8  78.7  78.8   78.4
A[0]    32      3     76.4  75.7  75.6  76.2  76.4  75.7  75.9  76.2   75.6
A[0]    40      none  82.1  82.0  82.2  83.2  82.7  82.1  81.3  81.6   81.3
A[0]    40      1     81.1  80.0  81.7  82.0  81.9  81.7  80.6  81.1   80.0
A[0]    40      2     80.4  79.9  81.0  81.1  81.0  81.2  80.5  80.4   79.9
A[0]    40      3     80.5  81.5  81.5  81.2  81.9  81.4  80.3  80.7   80.3
A[0]    48      none  81.9  81.0  80.9  80.7  81.0  80.8  82.5  82.0   80.7
A[0]    48      1     82.3  81.4  81.8  80.7  81.0  80.5  82.7  81.0   80.5
A[0]    48      2     82.5  82.3  82.7  82.6  81.5  81.0  81.6  82.7   81.0
A[0]    48      3     81.8  82.7  82.2  82.5  82.5  83.4  82.4  82.1   81.8
======  ======  ====  ====  ====  ====  ====  ====  ====  ====  ====  =====

=====================  ====  ======
Map and depth          Mean  Spread
=====================  ====  ======
1.0, 24                80.2  0.8
1.0, 40                80.1  1.0
A[0], 24               69.3  3.0
A[0], 32               76.2  4.7
A[0], 40               80.4  1.4
A[0], 48               81.0  1.3
=====================  ====  ======

At 40 the mean gain is 0.2 points. At 48 it is 0.8 points, but the lowest seed at 48 (80.5%)
lies below the highest at 1.0 (80.6%), so neither gain holds beyond the spread.

Sign-off's bench started the simulator with its own seed: 71.1% at 24, 76.4% at 32, 78.7% at 40
and 79.9% at 48, against 80.3% for 1.0. The idle latency stayed at 7 cycles. Every run of that
bench passed at 24 and 32. At 40 and 48 the bank-group run failed with the same lines, and at
40 also in the partition's sign-off bench::

    ERROR cycle 71452 bankgroups: channel 0 list after 37 others in group 2: 75% of cycles, 9 commands in a row to one group
    ERROR cycle 72519 bankgroups: channel 0 list after 37 others in group 3: 75% of cycles, 9 commands in a row to one group

That run puts up to ``TABLE_ENTRIES`` - 1 lists ahead of the list under test (single reads in
the partner group's bank and the partner's own list), so a deeper table gives it longer cases.
It fails at 37 lists ahead, which 24 and 32 entries never reach. With 1.0's map at depth 40
(a scratch copy of commit ``c9d0a1e``, accounting build, default seed) the run fails in the
same case (cycle 71522), so the failure comes with the depth and not with the
map. A probe added to a scratch copy of that bench (not committed) printed channel 0's open
requests in each case::

    PROBE lead 20 cycle 41030: partner requests sent 20, still open 7; fillers still open 19 of 19
    PROBE lead 36 cycle 69370: partner requests sent 20, still open 2; fillers still open 35 of 35
    PROBE lead 37 cycle 71434: partner requests sent 20, still open 2; fillers still open 36 of 36
    PROBE lead 37 cycle 71474: window starts with fillers still open 34 of 36

The partner list receives its 20 requests before the single reads are sent, and none while they
hold the L2 port. The more reads there are, the less of the partner list is left, and at 37
lists ahead it drains before the measuring window opens. Its row is then precharged, the bank's
activates go to the older single reads, and the target group runs alone. The scheduler follows
its rules here (section Row picker of the specification). The run's case assumes a partner list
that outlasts the single reads, which holds up to 36 lists ahead, so a table of 38 entries or
more needs that case changed. This attempt could not change it, because the bench may change
only by ``TABLE_ENTRIES``.

What limits it
^^^^^^^^^^^^^^

The map does what it is for. At depth 40 ``tccd_l`` falls from 6.7 - 8.4% to 3.9 - 5.3% of the
cycles. It also halves the lines that a list collects on each visit of a stream, so the channel
opens a row about 36 times per 1,000 cycles instead of 19. The extra activates cost ``trcd``
and ``trp`` waits that take back most of the gain, and the credit loss and turnarounds, 9 to
10%, stay as they were.

=============================  ===========  ===========  ===========  ===========
Cause, range over channels     1.0, 24      A[0], 24     A[0], 32     A[0], 40
=============================  ===========  ===========  ===========  ===========
column command                 80.6 - 82.1  68.3 - 70.4  73.7 - 76.8  81.3 - 83.2
nothing queued                 0.0 - 0.1    0.0 - 9.7    0.0 - 4.4    0.0 - 0.2
turnaround ``twtr``            1.9 - 2.3    1.9 - 4.4    1.8 - 3.1    2.0 - 2.7
turnaround ``trtw``            1.3 - 1.6    1.3 - 3.3    1.3 - 2.3    1.3 - 1.9
no read credit                 5.6 - 5.9    4.2 - 5.0    4.7 - 5.7    5.4 - 5.9
``tccd_l``, one group          6.7 - 8.4    6.8 - 8.0    6.6 - 7.6    3.9 - 5.3
row opening, ``trcd``          0.5 - 0.7    3.1 - 4.1    2.2 - 3.3    1.1 - 1.7
ACT waits on ``trp``, ``trc``  0.6 - 1.0    1.8 - 4.3    2.1 - 2.6    1.1 - 1.5
bank open for another row      0.2 - 0.4    0.4 - 1.0    0.5 - 0.8    0.2 - 0.5
activates per 1,000 cycles     19           27           29           36
=============================  ===========  ===========  ===========  ===========

Other causes stay at or below 0.3% everywhere. At 24 and 32 entries the channels lose cycles
with nothing queued, which we read as a full table in some channel. An insert there stalls the
input queue, the queue holds every L2 port whose next request is for that channel, and the other
channels run dry. At 24 that costs up to 9.7% of the cycles. Attempt 2 lost only 4.3% there at ``wr_high`` 32 and reached 79.4% at 64, with the
same lists. We did not trace the difference. The phase batches and the write phase for a request
that waits on a row-group entry (design review cases C3, C4 and C5) came in after it. At 40
entries "nothing queued" is back to 0.2% or less.

In the ``tccd_l`` cycles at depth 40 the nearest list of another bank group has its bank open
for another row (1.5 - 2.1%), waits on ``trcd`` (1.1 - 1.5%) or on ``trp`` and ``trc``
(1.0 - 1.5%). Reaching 85% still needs most of the credit and turnaround loss back, which the
map does not touch.

Not run
^^^^^^^

The attempt missed the share, so it went to no layout, and mutants, coverage, the Murphi models
and the design review tests were not rerun on it. At depth 40 the partition's sign-off run of
lock, design and bench passed lock and design and failed its bench on the same bank-group run.
The power-sequence netlist simulation, whose own bench follows the map, was not run. The match
path script was not run on a database without the table's registers, so its failure branch is
untried.

Open rows ahead (attempt 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 6 lets the row picker prepare a row in another bank group while the current list drains.
A list of the phase may precharge a bank whose open row holds only a list of the other phase and
take it, so that when ``tccd_l`` holds the column picker a list in another group already has its
row. Two kinds of row are kept: a row opened for its own phase, or for a starved list, until its
first column command, and a row whose head request has begun to issue. A first form that only
took rows opened ahead and not yet used gained nothing (80.6% with the default seed).

======  =======  ======  ======  ======  =========
RTL     No seed  Seed 1  Seed 2  Seed 3  Sign-off
======  =======  ======  ======  ======  =========
1.0     80.6     80.5    80.0    79.8    80.3
6       80.9     80.8    80.4    81.3    not run
======  =======  ======  ======  ======  =========

The losses with the default seed, in percent of the window, range over the eight channels:
column command 80.9 to 82.5, no read credit 5.6 to 5.9, ``twtr`` and ``trtw`` 3.3 to 4.2,
``tccd_l`` 5.8 to 7.8, ``trcd`` 0.6 to 0.9 and ACT waits on ``trp`` or ``trc`` 0.6 to 1.0. The
row-command slot cost at most 0.1%, so one row command per cycle was not needed. The probe split
the ``tccd_l`` cycles by what holds the row in the nearest bank of another group: a head request
that has begun (0.8 to 1.8%), a row kept until its first command (0.7 to 1.4%), and lists of the
phase (0.5 to 1.2%). No row that the rule could take was left. A begun head is a row left in the
middle of a request when the phase turns, and the scoreboard forbids closing it before
``row_wait``. The kept first command is what the list-protocol model needs, so neither can go.

The model found that it activated the oldest waiting list, while the RTL activates a list of
the current phase first. Modelled as the RTL does it, 1.0's rules already overtake a watched
request 16 times, so the model's limit of 15 fails and 16 passes, with or without attempt 6.
With the oldest-first activate, the first form livelocked the model: one bank was activated and
precharged eight times with no column command. The RTL's phase preference prevents that trace,
and it has no bench test. Sign-off's bench, ``make review-tests``, coverage and mutants were not
run on attempt 6, because the share missed.

What limits the share in version 1.1
------------------------------------

The three attempts each take back part of ``tccd_l``: a bounded yield 1.9 points of it, the
interleaved map about 3 points at the cost of twice the activates, and opening rows ahead less
than the spread of the seeds. What stays is the read-credit loss (about 6%) and the turnarounds
(about 3.3%), which do not depend on the picker, and the ``tccd_l`` cycles in which no list of
the phase is queued in another group. With 32 credits returned 16 to 32 cycles after each read,
and write batches of 56, the workload leaves a picker about 90% of the cycles, and each of the
three rules left at least 1.5 points of that to the row in another group. The best figure is the
bounded yield's 82.7% in sign-off's bench, and version 1.1 keeps 1.0's scheduler with 80.3%.


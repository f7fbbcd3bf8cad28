Column-command share: attempts
==============================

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
``trp``, ``trc`` or ``trcd`` 1.6 to 2.0%. Both yields below go after the first of these.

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
       command of that row's direction since its last yield.
     - 81.7, 82.9, 82.4 and 80.5% (default seed, seeds 1 to 3); 81.6% in sign-off's bench
     - Misses the gate. The list-protocol model passes. The hold also stops the phase that lost a
       row from taking it back, which costs share and fails the bench test ``yield_turns``.
       Replaced by attempt 5.
   * - 5
     - As attempt 4, but the phase that lost a row to a yield may take it back before it issues,
       and taking back keeps the hold.
     - 82.8, 83.5, 83.0 and 83.5%; 82.7% in sign-off's bench
     - Misses the gate of 85%. The list-protocol model passes. Kept on the branch as the best
       bounded yield, 2.2 to 3.7 points over the released RTL by seed.

The least share of each run, in percent of the 80,000-cycle window, is below. The released RTL
is commit ``c9d0a1e``. The seed columns come from ``LOSSES=1 tb/run.sh workload`` and the same
binary with ``+seed=N``, and sign-off's figure from ``signoff run signoff/habanera_mcs.toml
--only bench``, which passed all 16 bench items with ``bench_idle_latency_cycles`` at 7 for both
attempts. The last row is the yield with no hold at all (attempt 3's rule on the current RTL, a
sed script on a copy of the RTL), which the model rejects, and it shows what any hold can reach
with the current map.

======================  =======  ======  ======  ======  =========
RTL                     No seed  Seed 1  Seed 2  Seed 3  Sign-off
======================  =======  ======  ======  ======  =========
released                80.6     80.5    80.0    79.8    80.3
attempt 4               81.7     82.9    82.4    80.5    81.6
attempt 5               82.8     83.5    83.0    83.5    82.7
yield without hold      83.7     84.1    83.0    83.4    not run
======================  =======  ======  ======  ======  =========

The losses with the default seed, as the mean of the eight channels in percent of the window,
are these.

======================================  ========  =========  =========  =========
Cause                                   Released  Attempt 4  Attempt 5  No hold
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

What limits attempt 5:

- The yield gives back about half of the 3.3% that a row of the other phase held, and a yield
  without any hold only 0.5 points more. The rest stays, because a row whose request has begun
  to issue is never taken, and the PRE still waits for ``tras``, ``twr`` or ``trtp``.
- A missing list in the other groups (1.7 to 2.0% with attempt 5) is untouched. The address map
  with the low bank-group bit from A[0] aims at it, but that map moves the workload's stream
  starts off A[3:0] = 0, which the workload holds fixed, so it was not run in version 1.1.
- Read credits (about 6%) and turnarounds (about 3.3%) do not depend on the picker. Even the
  yield without a hold leaves the least channel between 83.0 and 84.1%.

The list-protocol model, with the yield and the ACT preference for a list of the phase that the
RTL already has, finds a request overtaken without bound when any column command releases the
hold. With attempt 4's rule it passes at overtaking limits of 22, 30 and 45 with the same
13,880,132 states and fails at 15 and 18. With attempt 5's rule it passes at 22 with 13,954,750
states.

The model's trace became the bench test ``yield_turns`` of a second bench top,
``tb/mcs_policy_tb.sv``, which reuses the locked drivers and checkers
(``TB_TOP=mcs_policy_tb TB_OPT=-O0 TB_OUT=build/policy tb/run.sh``). Two writes wait on row 1 of
bank 0 of channel 0, while one read to row 0 of that bank, two writes to bank 4 and two reads to
bank 8 are kept queued at ``wr_high`` 4 and ``wr_low`` 3. A write to bank 4 is sent 20 cycles
after the one before it completes. The second write must complete within 1,000 cycles. The RTL
does not reproduce the model's unbounded overtaking, because its timers and phase batches
differ, and the test fails on both attempts instead.

=====================================  =================  ===============  ======
RTL                                    Wait (cycles)      Commands passed  Result
=====================================  =================  ===============  ======
released (no yield)                    820                130              pass
yield without hold                     349                57               pass
attempt 4                              2,000              340              fail
attempt 5                              about 1,060        not counted      fail
=====================================  =================  ===============  ======

The first three rows ran with a limit of 3,000 cycles, the first two in builds with the yield or
its hold taken out by a sed script on a copy of the RTL. Attempt 5 failed at the limit of 1,000
cycles, and its command trace shows the write at cycle 1,804, about 1,060 cycles after it was
sent. Each read to row 0 arrives while the bank is closed, and in a read phase the ACT goes to
the list of the phase, so row 1 is opened only rarely and every ACT restarts the ``row_wait``
count of its list. With attempt 4 the hold also keeps the bank from yielding row 0 back in the
write phases, and the write gets its row only when a refresh of bank 4 breaks the pattern. The
released RTL shows the same pattern with one write to bank 4 kept queued, ``wr_high`` 3 and
``wr_low`` 2 (1,974 cycles), so the restart of the ``row_wait`` count is a weakness of the
released rules as well.

Of the gate to layout, these ran on attempt 5 (commit ``2ee1bd7``):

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

Column-command share: three attempts
====================================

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

Baseline at commit ``c9d0a1e``: 80.6% (default seed), 80.5%, 80.0% and 79.8% (seeds 1 to 3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Attempt
     - Change
     - Least share
     - Outcome
   * - 4
     - Open rows ahead. A list of the phase may take a bank whose open row holds only a list of
       the other phase, unless that row was opened for its own phase and has not issued, or its
       head request has begun
     - 80.9% (default seed), 80.8%, 80.4%, 81.3% (seeds 1 to 3)
     - Miss, gain inside the spread of the seeds. The list-protocol model passes only with the
       overtaking bound raised from 15 to 16. Sign-off's bench was not run.

In the ``tccd_l`` cycles the rows held by the other phase still cost 2.0 to 2.9% of the window.
Most of them hold a head request that has begun, which the scoreboard forbids closing before
``row_wait``.

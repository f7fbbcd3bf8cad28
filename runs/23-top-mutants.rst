Run 23: the top's surviving mutants
===================================

Sign-off's mutants check of the top (``signoff run signoff/habanera_mcs.toml --only mutants -j 3
--out build/signoff_mutants_top``, 984 s) left four survivors:

.. code-block:: text

   survivor 19 (all): rtl/channel/mcs_chan_cmd_out.sv:44: u_chan_3.rst_n_q stuck at 1 in 'if (reset) begin', in the logic of u_chan_3.u_cmd_out.column_valid_q
   survivor 27 (all): rtl/lib/mcs_reset_sync.sv:13: u_pclk_reset_sync.meta stuck at 1
   survivor 29 (all): rtl/channel/mcs_chan_timer.sv:22: u_chan_4.u_banks.g_group[2].u_rrd_l.remaining[3] stuck at 0 in 'hold > remaining'
   survivor 109 (control): rtl/channel/mcs_chan_timer.sv:22: u_chan_1.u_banks.g_bank[11].u_rcd.longer stuck at 1

One of them now fails a bench run. The other three change nothing that a test can see, and
formal runs show it for the parts that a proof can reach.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Shown by
     - Rests on
     - Is that checked
   * - 27
     - caught
     - Bench run ``pclk_release``. The read after ``pclk_rst_n`` ends on edge 6 instead of 7, and
       with ``mclk`` in reset on edge 10 instead of 11 (case ``bench_pclk_reset_sync_short.sed``).
     - No assumption
     - Not needed
   * - 29
     - cannot be caught
     - ``timers rrd_l``: the 4-bit timer against a copy with ``remaining[3]`` at 0, any hold,
       start only while ready (sby, k-induction, depth 72)
     - A group timer starts only while it is ready.
     - In simulation only. It is the partition's own assertion on ``act_go``
       (``activate_ready`` contains the group's ``rrd`` ready), which every bench run checks. It
       is not proved on the partition.
   * - 109
     - cannot be caught
     - ``timers rcd``: the 6-bit timer against a copy with ``longer`` at 1, hold fixed from reset
       (sby, k-induction)
     - A bank's tRCD hold does not change while its timer counts.
     - Not checked. It follows from the RTL: the settings are clocked only while the channel has
       not started (``u_cfg_gate``), and no ACT starts a timer before then.
   * - 19
     - cannot be caught
     - ``reset_pick``: in ``mcs_channel`` from any state, with gated flops and SRAM read data free
       in every cycle, no column pick starts in the cycle after a reset edge (yosys ``sat``).
       The rest is from the RTL.
     - The partition reset is held for at least two edges.
     - Not proved. The specification gives 16 edges at every power-up.

For 29, the timer starts only on an ACT, which needs the timer ready, so ``remaining`` is 0 at
every start and its bit 3 is never read as 1. For 109, ``remaining`` never exceeds a fixed
hold, so ``longer`` at 1 reloads the value that the count would have taken anyway. A bounded
proof of the first condition on the whole partition from any state failed on states that reset
never reaches (the table's age order), and was not pursued.

For 19 the mutant differs only in the cycle after the first edge of a partition reset. The
proof covers the column pick, and every other reader of ``column_valid_q`` (the command
register, ``idle`` and the gate enable) is reset at the next edge.

Limits bench
------------

``tb/mcs_limits_tb.sv`` is a second bench top on the locked drivers and checkers
(``TB_TOP=mcs_limits_tb tb/run.sh``). Its first version, at commit ``905f6ad``, failed all three
runs on its own checks.

- ``trrd_range`` logged no ACT pair in bank groups 1 to 3 of any channel. The log declared its
  bank group with an initializer inside a static ``always`` block, which runs once at time zero,
  so every ACT went to group 0. Its check for exactly ``trrd_l`` was also wrong for the RTL. The
  row picker chooses an ACT in the cycle in which the timer reports ready and issues it in the
  next, so ACTs of one group are ``trrd_l`` + 1 apart.
- ``trcd_banks`` required the first column command exactly ``trcd`` after its ACT. A column can
  wait on the column timers of other banks, and at ``trcd`` 63 ten banks of channel 0 took 64 to
  86 cycles.
- ``pclk_release`` expected the error ending on edge 10. The slave counts its wait for
  ``link_up`` on edges 3 to 9 and raises ``apb_pready`` on edge 10, so the transfer ends on
  edge 11 (interface specification, section Access after ``pclk_rst_n``).

We fixed the bench, not the design. The group is assigned in the log. Both timer runs check the
specification's rule, every ACT pair at least ``trrd_l`` apart and every first column at least
``trcd`` after its ACT. They also fail when a group misses one of its three ACT pairs or a bank
logs no ACT and column command, so the stimulus is seen to reach every timer. ``pclk_release``
expects edge 11 and checks the first edge on which ``apb_pready`` is high, so an early
``apb_pready`` also fails. Its rounds with a reset in the access phase now send new requests in
each round and fail when none is in flight at the reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``905f6ad``)
     - After
   * - ``trrd_range``
     - FAIL at the error limit in the first round (group 0 at 9 cycles against 8, groups 1 to 3
       with no pair)
     - PASS, 8 rounds at ``trrd_l`` 8 to 15, least spacing ``trrd_l`` + 1 in each, 6,107 cycles,
       1.93 s
   * - ``trcd_banks``
     - FAIL at the error limit at ``trcd`` 63
     - PASS, 6 rounds, least distance exactly ``trcd`` in each, 3,664 cycles, 1.12 s
   * - ``pclk_release``
     - FAIL, both rounds with ``mclk`` in reset end on edge 11 against 10
     - PASS, 12 rounds end on edge 7 and the 2 with ``mclk`` in reset on edge 11 with
       ``apb_pslverr``, 1,574 cycles, 0.55 s

Times are at ``TB_OPT=-O0``. At the default ``-Os`` the three runs also pass, in 0.87, 0.45
and 0.22 s. The three runs are listed in ``tests/review_expected.txt``, and
``make review-tests`` (``TB_JOBS=2``) ends with
``review tests PASS: all 31 outcomes as listed in tests/review_expected.txt``.

Broken cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - ``bench_rrd_l_hold_bit3_lost.sed``
     - ``trrd_range``
     - FAIL. The round at ``trrd_l`` 8 passes, and at 9 the checker reports
       ``tRRD_L: ACT to bank 1`` on every channel.
   * - ``bench_rcd_hold_bit5_lost.sed``
     - ``trcd_banks``
     - FAIL. ``tRCD: RD to bank 0 31 cycles after ACT`` on every channel at ``trcd`` 63.
   * - ``bench_pclk_reset_sync_short.sed``
     - ``pclk_release``
     - FAIL. With ``+error_limit=20`` all 14 rounds fail, 12 ending on edge 6 and 2 on edge 10.
   * - ``formal_reset_keeps_lists.sed``
     - ``reset_pick``
     - FAIL, ``SAT proof finished - model found``
   * - ``formal_timers_start_while_counting.sed``
     - ``timers``
     - ``rrd_l`` FAIL in the base case, ``rcd`` PASS
   * - ``formal_timers_hold_changes.sed``
     - ``timers``
     - ``rcd`` FAIL in the base case, ``rrd_l`` PASS

The two timer cases break the timers that mutants 29 and 109 sit in, at the bits that the
reset values of ``trrd_l`` (5) and ``trcd`` (16) never use. They do not catch those mutants,
which no test can.

The formal script was run again on this commit and passes:

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!
   formal PASS: reset_pick (build/formal/reset_pick.log)
   [build/formal/timers_rrd_l] summary: successful proof by k-induction.
   formal PASS: timers rrd_l (build/formal/timers_rrd_l.txt)
   [build/formal/timers_rcd] summary: successful proof by k-induction.
   formal PASS: timers rcd (build/formal/timers_rcd.txt)

Commands
--------

.. code-block:: text

   TB_TOP=mcs_limits_tb TB_OPT=-O0 TB_JOBS=2 tb/run.sh trrd_range trcd_banks pclk_release
   TB_JOBS=2 make review-tests
   scripts/formal/run.sh
   RTL_EDIT=tests/cases/formal_reset_keeps_lists.sed scripts/formal/run.sh reset_pick
   SBY_EDIT=tests/cases/formal_timers_start_while_counting.sed scripts/formal/run.sh timers
   SBY_EDIT=tests/cases/formal_timers_hold_changes.sed scripts/formal/run.sh timers
   signoff lock

The bench cases ran with the commands of ``tests/cases/README.rst``. ``signoff lock`` gives
``LOCK PASS``.

Not run
-------

- Sign-off's mutants check was not run again. The limits bench is not declared as an extra
  bench in ``signoff/habanera_mcs.toml``, so that check still runs only the sign-off bench and
  will count mutant 27 as a survivor until the bench is declared there.
- The limits bench ran on RTL only, not on the netlists. The broken cases ran at
  ``TB_OPT=-O0`` only.
- The conditions of the two timer proofs and the reset length behind mutant 19 are not proved
  on the partition.

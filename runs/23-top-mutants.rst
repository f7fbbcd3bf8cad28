Run 20: the top's surviving mutants
===================================

The top's mutants check (``signoff run signoff/habanera_mcs.toml --only mutants -j 3 --out
build/signoff_mutants_top``, 984 s) still leaves four survivors:

.. code-block:: text

   survivor 19 (all): rtl/channel/mcs_chan_cmd_out.sv:44: u_chan_3.rst_n_q stuck at 1 in 'if (reset) begin', in the logic of u_chan_3.u_cmd_out.column_valid_q
   survivor 27 (all): rtl/lib/mcs_reset_sync.sv:13: u_pclk_reset_sync.meta stuck at 1
   survivor 29 (all): rtl/channel/mcs_chan_timer.sv:22: u_chan_4.u_banks.g_group[2].u_rrd_l.remaining[3] stuck at 0 in 'hold > remaining'
   survivor 109 (control): rtl/channel/mcs_chan_timer.sv:22: u_chan_1.u_banks.g_bank[11].u_rcd.longer stuck at 1

Formal runs
-----------

``scripts/formal/run.sh`` runs three proofs. All pass, and each fails on its broken case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
     - Broken case
   * - 19
     - ``reset_pick``: in ``mcs_channel`` from any state, with gated flops and SRAM read data
       free in every cycle, no column pick starts in the cycle after a reset edge (yosys ``sat``)
     - SUCCESS
     - ``formal_reset_keeps_lists.sed``: model found
   * - 29
     - ``timers rrd_l``: the 4-bit timer against a copy with ``remaining[3]`` at 0, any hold,
       start only while ready (sby, k-induction, depth 72)
     - PASS
     - ``formal_timers_start_while_counting.sed``: basecase FAIL
   * - 109
     - ``timers rcd``: the 6-bit timer against a copy with ``longer`` at 1, hold fixed from
       reset (sby, k-induction)
     - PASS
     - ``formal_timers_hold_changes.sed``: basecase FAIL

For 29 and 109 no test can kill the mutant. A group timer starts only on an ACT, which needs the
timer ready, so ``remaining`` is 0 at every start. A bank timer counts down from a hold that is
fixed while the channel runs, so ``remaining`` never exceeds the hold. The conditions of the two
timer proofs are not proved on the channel. Start only while ready is the partition's own
assertion on ``act_go``, which every bench run checks. A fixed hold follows from the settings
being sampled only before the channel has started. A bounded proof of the first condition on the
whole partition from any state failed on states that reset never reaches (the table's age order),
and was not pursued.

For 19 the proof covers the pick. The rest is from the RTL: the mutant differs only in the cycle
after the first edge of a partition reset, and every reader of ``column_valid_q`` (the command
register, ``idle`` and the gate enable) is reset at the next edge. The sequencer gives at least
15 reset edges at every power-up. That count is not proved.

Bench
-----

``tb/mcs_limits_tb.sv`` is a second bench top on the locked drivers (``TB_TOP=mcs_limits_tb
tb/run.sh``). Its first build at commit of this record fails all three runs:

- ``trrd_range``: one bank group on channel 2 logged no ACT pair, so the bench's own exact-spacing
  check failed. The DRAM checker reported no tRRD_L error.
- ``trcd_banks``: bank 15 of channel 0 had its first column 66 cycles after ACT at ``trcd`` 63.
  The bench's exact check is too strict where a column waits on other banks.
- ``pclk_release``: the first read after ``pclk_rst_n`` with the ``mclk`` domain running
  completed on the 7th rising ``pclk`` edge after release in all 12 rounds, as expected. With
  ``mclk_rst_n`` held it ended with ``apb_pslverr`` on edge 11, and the bench expected 10.

Not done
--------

- The bench is not declared as an ``[[extra_bench]]`` in ``signoff/habanera_mcs.toml``, because
  its runs fail. No broken RTL case for its tests was run.
- ``doc/interface.rst`` does not yet state the APB slave's release latency after ``pclk_rst_n``.
- The run ``signoff run signoff/habanera_mcs.toml --only lock,design,bench,coverage,mutants
  --out build/signoff_fn_top`` was not made, so the 30 and 20 draw verdicts are those above.

// Row picker: REFPB, PRE and ACT in that order, and the start and self-refresh commands.
module mcs_chan_row_pick #(
  parameter int ROW_GROUPS = 32
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  run,
  input  logic                                  write_phase,

  input  logic                                  mode_go,       // command from the mode sequencer
  input  logic [2:0]                            mode_op,
  output logic                                  row_busy,      // a row command issues this cycle

  input  logic [ROW_GROUPS-1:0]                 list_valid,
  input  logic [ROW_GROUPS-1:0][3:0]            list_bank,
  input  logic [ROW_GROUPS-1:0][3:0]            list_bank_next,
  input  logic [ROW_GROUPS-1:0][13:0]           list_row,
  input  logic [ROW_GROUPS-1:0]                 list_write,
  input  logic [ROW_GROUPS-1:0]                 list_starved,
  input  logic [ROW_GROUPS-1:0]                 list_begun,
  input  logic [ROW_GROUPS-1:0][ROW_GROUPS-1:0] list_ahead,
  input  logic [15:0]                           bank_has_open,
  input  logic [15:0]                           bank_has_waiting,
  input  logic [15:0]                           bank_has_starved,
  input  logic [15:0]                           bank_has_fresh,
  input  logic [15:0]                           bank_has_open_phase,
  input  logic [15:0]                           bank_has_waiting_phase,
  input  logic [15:0]                           bank_has_begun,
  input  logic                                  pick_go,
  input  logic [15:0]                           pick_banks,

  input  logic [15:0]                           bank_open,
  input  logic [15:0]                           activate_ready_next,
  input  logic [15:0]                           refresh_ready,
  input  logic [15:0]                           precharge_ready,

  input  logic                                  refresh_due,
  input  logic                                  refresh_forced,
  input  logic [3:0]                            refresh_bank,
  input  logic [15:0]                           refresh_hold,
  input  logic [15:0]                           refresh_hold_next,

  output logic [15:0]                           bank_closing,  // column commands stopped, PRE follows
  output logic [15:0]                           bank_closing_next,
  output logic [15:0]                           bank_yield,    // open row may be taken by the other direction
  output logic                                  act_go,
  output logic [ROW_GROUPS-1:0]                 act_list,
  output logic [3:0]                            act_bank,
  output logic [13:0]                           act_row,
  output logic                                  pre_go,
  output logic [3:0]                            pre_bank,
  output logic                                  prea_go,
  output logic                                  refpb_go,
  output logic [15:0]                           close_bank,
  output logic [15:0]                           bank_precharging_next,

  output logic                                  row_valid,
  output logic [2:0]                            row_op,
  output logic [3:0]                            row_bank,
  output logic [13:0]                           row_address
);

  localparam logic [2:0] OP_ACT   = 3'd0;
  localparam logic [2:0] OP_PRE   = 3'd1;
  localparam logic [2:0] OP_PREA  = 3'd2;
  localparam logic [2:0] OP_REFPB = 3'd3;

  logic [15:0]           closing_q;
  logic [15:0]           refresh_select;
  logic [15:0]           pre_wanted;
  logic [15:0]           held_q;           // row opened for its own phase and not yet used
  logic [15:0]           act_banks;        // one-hot bank of the issuing ACT
  logic                  act_ahead;
  logic [15:0]           bank_act_ok_next;
  logic [ROW_GROUPS-1:0] act_ok_q;         // the list's bank could take an ACT
  logic [ROW_GROUPS-1:0] act_candidates;
  logic [ROW_GROUPS-1:0] starved_candidates;
  logic [ROW_GROUPS-1:0] phase_candidates;
  logic [ROW_GROUPS-1:0] act_set;
  logic [ROW_GROUPS-1:0] act_choice;
  logic                  decide;
  logic                  refpb_want;
  logic                  pre_want;
  logic                  act_want;
  logic [3:0]            pre_choice;
  logic [15:0]           pre_first;        // lowest bank of pre_wanted, one-hot

  logic                  issue_q;
  logic [15:0]           precharging_q;
  logic [2:0]            op_q;
  logic [3:0]            bank_q;
  logic [ROW_GROUPS-1:0] list_q;

  // REFRESH AND ROW WAIT CLOSES
  // The closing banks are registered, so the column picker and the PRE
  // below see the same set in the same cycle.
  assign refresh_select = 16'(1) << refresh_bank;
  assign bank_closing_next = bank_open & ((bank_has_starved & ~bank_has_fresh) | (refresh_forced ? refresh_select : '0));

  always_ff @(posedge clk) begin
    if (reset)
      closing_q <= '0;
    else
      closing_q <= bank_closing_next;
  end

  assign bank_closing = closing_q;

  // A row command is chosen in one cycle and issued in the next, and no
  // choice is made in the cycle it issues. Every choice then sees the
  // effect of the command before it, at the cost of one row command every
  // two cycles, which tRRD allows for anyway.
  assign decide = !issue_q;

  // REFPB
  assign refpb_want = refresh_due && refresh_ready[refresh_bank];

  // ROWS TAKEN BY THE PHASE
  // An open row whose list is of the other phase may be taken by a list of
  // the phase that waits on the bank. A row opened for a list of its own
  // phase, for a starved list or for a head request that has begun is held
  // until its first column command, so two phases cannot pass one bank
  // back and forth without using it. A row opened ahead for the other
  // phase gets no hold.
  assign act_banks = act_go ? 16'(1) << act_bank : '0;
  assign act_ahead = |(list_q & (list_write ^ {ROW_GROUPS{write_phase}}) & ~list_starved & ~list_begun);

  always_ff @(posedge clk) begin
    if (reset)
      held_q <= '0;
    else
      held_q <= (held_q & ~close_bank & ~(pick_go ? pick_banks : '0) & ~act_banks)
                | (act_ahead ? '0 : act_banks);
  end

  assign bank_yield = bank_open & ~held_q;

  // PRE
  // A bank is closed for a refresh or a starved list, or when its open row
  // has no list left and another list or the refresh waits on the bank.
  // A row without a hold whose list is of the other phase and has not
  // begun a request is closed for a list of the phase that waits on it.
  assign pre_wanted = precharge_ready & (closing_q | (~bank_has_open & (bank_has_waiting | refresh_hold))
                                         | (bank_yield & ~bank_has_begun & ~bank_has_open_phase & bank_has_waiting_phase));
  assign pre_want = |pre_wanted;

  always_comb begin
    pre_choice = '0;
    for (int b = 15; b >= 0; b--)
      if (pre_wanted[b])
        pre_choice = 4'(b);
  end

  assign pre_first = pre_wanted & (~pre_wanted + 16'd1);

  // ACT
  // The bank in turn for refresh takes no ACT until it is refreshed. A
  // starved list goes first, so the ACT after its bank closes is its own.
  // Each list's bank readiness is registered from the banks' next state.
  assign bank_act_ok_next = activate_ready_next & ~refresh_hold_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_GROUPS; i++)
      act_ok_q[i] <= bank_act_ok_next[list_bank_next[i]];
  end

  assign act_candidates = list_valid & act_ok_q;

  assign starved_candidates = act_candidates & list_starved;
  assign phase_candidates = act_candidates & ~(list_write ^ {ROW_GROUPS{write_phase}});
  assign act_want = |act_candidates;

  always_comb begin
    if (|starved_candidates)
      act_set = starved_candidates;
    else if (|phase_candidates)
      act_set = phase_candidates;
    else
      act_set = act_candidates;
  end

  mcs_chan_oldest #(
    .ENTRIES (ROW_GROUPS)
  ) u_oldest (
    .candidates (act_set),
    .ahead      (list_ahead),
    .choice     (act_choice)
  );

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      issue_q <= 1'b0;
    else
      issue_q <= decide && (mode_go || (run && (refpb_want || pre_want || act_want)));
  end

  // The banks closed by the command chosen now go to the column picker in
  // decoded form, where they are registered with each list's readiness.
  always_comb begin
    if (!decide)
      bank_precharging_next = '0;
    else if (mode_go)
      bank_precharging_next = (mode_op == OP_PREA) ? '1 : '0;
    else if (run && !refpb_want && pre_want)
      bank_precharging_next = pre_first;
    else
      bank_precharging_next = '0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      precharging_q <= '0;
    else
      precharging_q <= bank_precharging_next;
  end

  // An ACT keeps only its list, whose key holds still until the ACT issues
  // because a list on a closed bank cannot be picked. The bank and row are
  // read from the key in the issue cycle.
  always_ff @(posedge clk) begin
    if (decide) begin
      list_q <= '0;
      if (mode_go) begin
        op_q <= mode_op;
        bank_q <= '0;
      end else if (refpb_want) begin
        op_q <= OP_REFPB;
        bank_q <= refresh_bank;
      end else if (pre_want) begin
        op_q <= OP_PRE;
        bank_q <= pre_choice;
      end else begin
        op_q <= OP_ACT;
        bank_q <= '0;
        list_q <= act_choice;
      end
    end
  end

  // ISSUED COMMAND
  always_comb begin
    act_bank = '0;
    act_row = '0;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      act_bank |= {4{list_q[i]}} & list_bank[i];
      act_row |= {14{list_q[i]}} & list_row[i];
    end
  end

  assign act_go = issue_q && op_q == OP_ACT;
  assign act_list = list_q;
  assign pre_go = issue_q && op_q == OP_PRE;
  assign pre_bank = bank_q;
  assign prea_go = issue_q && op_q == OP_PREA;
  assign refpb_go = issue_q && op_q == OP_REFPB;
  assign row_busy = issue_q;

  always_comb begin
    close_bank = '0;
    if (prea_go)
      close_bank = '1;
    else if (pre_go)
      close_bank = 16'(1) << bank_q;
  end

  assign row_valid = issue_q;
  assign row_op = op_q;
  assign row_bank = bank_q | act_bank;
  assign row_address = act_row;

  // CHECKS
  // Flops start from random values in simulation, so the checks judge
  // nothing until a full reset has acted. A reset counts once it has been
  // held on two edges, because a clock gate opens for reset only after
  // seeing it while the clock is low. The checks start one edge later,
  // because a concurrent assertion judges the values sampled before its edge.
  /* verilator lint_off PROCASSINIT */
  logic reset_q = 1'b0;
  logic reset_seen_q = 1'b0;
  logic checks_on_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_q <= reset;
    if (reset && reset_q)
      reset_seen_q <= 1'b1;
    checks_on_q <= reset_seen_q;
  end

  logic [15:0] act_ok_check_q;

  always_ff @(posedge clk) begin
    act_ok_check_q <= bank_act_ok_next;
  end

  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !checks_on_q)
                     !list_valid[i] || act_ok_q[i] == act_ok_check_q[list_bank[i]]);
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !(mode_go && run));
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !(mode_go && issue_q));
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) precharging_q == close_bank);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) (act_choice & (act_choice - ROW_GROUPS'(1))) == '0);

endmodule

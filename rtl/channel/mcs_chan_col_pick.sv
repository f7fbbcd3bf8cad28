// Column picker: one sector of one list head per cycle, other bank group first, then oldest list.
module mcs_chan_col_pick #(
  parameter int ROW_GROUPS = 32
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  run,
  input  logic                                  write_phase,

  input  logic [ROW_GROUPS-1:0]                 list_valid,
  input  logic [ROW_GROUPS-1:0][3:0]            list_bank,
  input  logic [ROW_GROUPS-1:0][3:0]            list_bank_next,
  input  logic [ROW_GROUPS-1:0][7:0]            list_head,
  input  logic [ROW_GROUPS-1:0]                 list_write,
  input  logic [ROW_GROUPS-1:0][3:0]            list_mask,
  input  logic [ROW_GROUPS-1:0]                 list_pending,
  input  logic [ROW_GROUPS-1:0]                 list_open,
  input  logic [ROW_GROUPS-1:0][ROW_GROUPS-1:0] list_ahead,

  input  logic [15:0]                           column_ready_next,
  input  logic [3:0]                            column_held,
  input  logic [15:0]                           bank_closing_next,
  input  logic [15:0]                           bank_precharging_next,
  input  logic                                  read_ready,
  input  logic                                  write_ready,

  input  logic                                  rd_credit,
  input  logic [6:0]                            cfg_credit_init,
  output logic                                  credits_home,

  output logic                                  pick_go,
  output logic [ROW_GROUPS-1:0]                 pick_list,
  output logic [3:0]                            pick_bank,
  output logic [15:0]                           pick_banks,     // one-hot bank of the pick
  output logic [7:0]                            pick_pointer,
  output logic [1:0]                            pick_sector,
  output logic                                  pick_last
);

  logic [6:0]            credits_q;
  logic [6:0]            credit_limit_q;   // count latched when reset ends
  logic                  credit_nonzero_q;
  logic [6:0]            credits_next;
  logic [1:0]            last_group_q;
  logic                  others_waiting_q;   // lists outside the last group were eligible
  logic [15:0]           bank_ready_next;
  logic [ROW_GROUPS-1:0] bank_ready_q;     // the list's bank takes a column command
  logic [ROW_GROUPS-1:0] eligible;
  logic [ROW_GROUPS-1:0] last_group;
  logic [ROW_GROUPS-1:0] candidates;
  logic [3:0]            group_eligible;
  logic                  several_groups;
  logic                  others_waiting_next;
  logic                  direction_ready;
  logic [ROW_GROUPS-1:0][1:0] list_group;
  logic [ROW_GROUPS-1:0][1:0] list_sector;
  logic [ROW_GROUPS-1:0]      list_last;

  // Sector 3 is taken when the three lower bits are clear.
  function automatic logic [1:0] lowest_sector(input logic [2:0] mask);
    return {!mask[0] && !mask[1], !mask[0] && (mask[1] || !mask[2])};
  endfunction

  // HEAD SECTORS
  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_list
    assign list_group[i] = list_bank[i][3:2];
    assign list_sector[i] = lowest_sector(list_mask[i][2:0]);
    assign list_last[i] = (list_mask[i] & (list_mask[i] - 4'd1)) == 4'd0;
  end

  // ELIGIBLE LISTS
  // A list inserted for an open row in the cycle its PRE is chosen is
  // still marked open while that PRE issues, so the bank is masked here.
  // Each list's bank readiness is registered from the next state of the
  // banks, and the group held by the last pick is applied afterwards.
  assign bank_ready_next = column_ready_next & ~bank_closing_next & ~bank_precharging_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_GROUPS; i++)
      bank_ready_q[i] <= bank_ready_next[list_bank_next[i]];
  end

  always_comb begin
    for (int i = 0; i < ROW_GROUPS; i++) begin
      eligible[i] = list_valid[i] && !list_pending[i] && list_open[i] && list_write[i] == write_phase
                    && bank_ready_q[i] && !column_held[list_group[i]];
      last_group[i] = list_group[i] == last_group_q;
    end
  end

  // BANK GROUP PREFERENCE
  // The last group is passed over when lists of other groups were eligible
  // in the cycle before. Taking this from a register keeps the group search
  // off the path to the SRAM read port. The flag is renewed every cycle, so
  // when the other groups run dry the last group is served one cycle
  // later. With tCCD_L of 2 or more the last group is held back by its
  // timer anyway.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_eligible[g] = 1'b0;
      for (int i = 0; i < ROW_GROUPS; i++)
        group_eligible[g] |= eligible[i] && list_group[i] == 2'(g);
    end
  end

  assign candidates = eligible & ~({ROW_GROUPS{others_waiting_q}} & last_group);
  // A credit that arrives this cycle can be spent in it, which takes one
  // cycle off the loop through the hub's read-data buffers.
  assign direction_ready = write_phase ? write_ready : (read_ready && (credit_nonzero_q || rd_credit));
  assign pick_go = run && direction_ready && (|candidates);

  // CHOICE

  mcs_chan_oldest #(
    .ENTRIES (ROW_GROUPS)
  ) u_oldest (
    .candidates (candidates),
    .ahead      (list_ahead),
    .choice     (pick_list)
  );

  always_comb begin
    pick_bank = '0;
    pick_pointer = '0;
    pick_sector = '0;
    pick_last = 1'b0;
    pick_banks = '0;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      pick_bank |= {4{pick_list[i]}} & list_bank[i];
      pick_banks |= {16{pick_list[i]}} & (16'(1) << list_bank[i]);
      pick_pointer |= {8{pick_list[i]}} & list_head[i];
      pick_last |= pick_list[i] && list_last[i];
      pick_sector |= {2{pick_list[i]}} & list_sector[i];
    end
  end

  // A pick always comes from an eligible group, so after a pick other groups
  // are waiting exactly when two or more groups were eligible. This keeps the
  // oldest-list choice off the path to the flag.
  assign several_groups = (group_eligible[0] && (|group_eligible[3:1])) || (group_eligible[1] && (|group_eligible[3:2]))
                          || (group_eligible[2] && group_eligible[3]);
  assign others_waiting_next = pick_go ? several_groups : |(group_eligible & ~(4'(1) << last_group_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      last_group_q <= 2'd0;
      others_waiting_q <= 1'b0;
    end else begin
      if (pick_go)
        last_group_q <= pick_bank[3:2];
      others_waiting_q <= others_waiting_next;
    end
  end

  // READ CREDITS
  always_comb begin
    credits_next = credits_q;
    if (rd_credit && !(pick_go && !write_phase))
      credits_next = credits_q + 7'd1;
    else if (!rd_credit && (pick_go && !write_phase))
      credits_next = credits_q - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit_q <= cfg_credit_init;
      credits_q <= cfg_credit_init;
      credit_nonzero_q <= cfg_credit_init != 7'd0;
    end else begin
      credits_q <= credits_next;
      credit_nonzero_q <= credits_next != 7'd0;
    end
  end

  assign credits_home = credits_q == credit_limit_q;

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

  logic [15:0] bank_ready_check_q;

  always_ff @(posedge clk) begin
    bank_ready_check_q <= bank_ready_next;
  end

  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !checks_on_q)
                     !list_valid[i] || bank_ready_q[i] == bank_ready_check_q[list_bank[i]]);
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on_q) (pick_list & (pick_list - ROW_GROUPS'(1))) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !pick_go || pick_list != '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !(pick_go && !write_phase) || credits_q != 7'd0 || rd_credit);

endmodule

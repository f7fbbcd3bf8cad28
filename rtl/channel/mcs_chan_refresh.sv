// Per-bank refresh interval, owed count and bank in turn.
module mcs_chan_refresh (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        refpb_go,
  input  logic [9:0]  cfg_trefipb,
  input  logic [3:0]  cfg_ref_postpone,
  output logic        refresh_due,
  output logic        refresh_forced,
  output logic [3:0]  refresh_bank,
  output logic [15:0] refresh_hold,        // bank in turn while a refresh is owed
  output logic [15:0] refresh_hold_next
);

  logic [9:0]  interval_q;
  logic [4:0]  owed_q;
  logic [4:0]  owed_next;
  logic [3:0]  bank_q;
  logic [3:0]  bank_next;
  logic [15:0] hold_q;
  logic        tick;

  // INTERVAL
  // The count restarts from a full interval whenever the channel is not
  // running, so the first refresh falls due one interval after start.
  assign tick = run && interval_q == 10'd0;

  always_ff @(posedge clk) begin
    if (reset || !run || tick)
      interval_q <= (cfg_trefipb == 10'd0) ? 10'd0 : cfg_trefipb - 10'd1;
    else
      interval_q <= interval_q - 10'd1;
  end

  // OWED REFRESHES
  // The count saturates at 31, far above the largest postponement limit.
  always_comb begin
    owed_next = owed_q;
    if (tick && !refpb_go && owed_q != 5'd31)
      owed_next = owed_q + 5'd1;
    else if (refpb_go && !tick)
      owed_next = owed_q - 5'd1;
  end

  always_comb begin
    bank_next = bank_q;
    if (refpb_go)
      bank_next = bank_q + 4'd1;
  end

  assign refresh_hold_next = (owed_next != 5'd0) ? 16'(1) << bank_next : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 5'd0;
      bank_q <= 4'd0;
      hold_q <= '0;
    end else begin
      owed_q <= owed_next;
      bank_q <= bank_next;
      hold_q <= refresh_hold_next;
    end
  end

  assign refresh_due = owed_q != 5'd0;
  assign refresh_forced = refresh_due && owed_q >= 5'(cfg_ref_postpone);
  assign refresh_bank = bank_q;
  assign refresh_hold = hold_q;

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

  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !refpb_go || refresh_due);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) refresh_hold == (refresh_due ? 16'(1) << bank_q : '0));

endmodule

// Bank state and the DRAM timing counters of one channel.
module mcs_chan_banks (
  input  logic             clk,
  input  logic             reset,

  input  logic             act_go,
  input  logic [3:0]       act_bank,
  input  logic [13:0]      act_row,
  input  logic             pre_go,
  input  logic [3:0]       pre_bank,
  input  logic             prea_go,
  input  logic             refpb_go,
  input  logic [3:0]       refpb_bank,
  input  logic             pick_go,
  input  logic [15:0]      pick_banks,
  input  logic             pick_write,

  input  logic [5:0]       cfg_trcd,
  input  logic [5:0]       cfg_trp,
  input  logic [6:0]       cfg_tras,
  input  logic [6:0]       cfg_trc,
  input  logic [5:0]       cfg_twr,
  input  logic [4:0]       cfg_trtp,
  input  logic [6:0]       cfg_trfcpb,
  input  logic [2:0]       cfg_tccd_l,
  input  logic [2:0]       cfg_tccd_s,
  input  logic [3:0]       cfg_trrd_l,
  input  logic [3:0]       cfg_trrd_s,
  input  logic [5:0]       cfg_tfaw,
  input  logic [4:0]       cfg_twtr,
  input  logic [4:0]       cfg_trtw,

  output logic [15:0]      bank_open,
  output logic [15:0][13:0] open_row,
  output logic [15:0]      column_ready_next,   // next cycle: tRCD and column spacing allow a RD or WR
  output logic [3:0]       column_held,         // groups held back by the pick of the last cycle
  output logic             read_ready,
  output logic             write_ready,
  output logic [15:0]      activate_ready_next, // next cycle: closed, and every ACT distance has passed
  output logic [15:0]      refresh_ready,       // closed, tRP, tRC and tRFCpb have passed
  output logic [15:0]      precharge_ready,
  output logic             all_closed,
  output logic             all_refresh_ready,
  output logic             prea_ready
);

  // HOLD TIMES
  // Each distance of t cycles becomes a hold of t - 1 cycles after the
  // command, and 0 or 1 both mean no wait. The settings hold still while
  // the channel runs, so the holds are registered, which keeps their
  // arithmetic off the timer and picker paths.
  logic [5:0] hold_trcd;
  logic [6:0] hold_trp;
  logic [6:0] hold_tras;
  logic [6:0] hold_trc;
  logic [6:0] hold_trfcpb;
  logic [3:0] hold_trrd_l;
  logic [3:0] hold_trrd_s;
  logic [5:0] hold_tfaw;

  always_ff @(posedge clk) begin
    hold_trcd <= (cfg_trcd == 6'd0) ? 6'd0 : cfg_trcd - 6'd1;
    hold_trp <= (cfg_trp == 6'd0) ? 7'd0 : 7'(cfg_trp) - 7'd1;
    hold_tras <= (cfg_tras == 7'd0) ? 7'd0 : cfg_tras - 7'd1;
    hold_trc <= (cfg_trc == 7'd0) ? 7'd0 : cfg_trc - 7'd1;
    hold_trfcpb <= (cfg_trfcpb == 7'd0) ? 7'd0 : cfg_trfcpb - 7'd1;
    hold_trrd_l <= (cfg_trrd_l == 4'd0) ? 4'd0 : cfg_trrd_l - 4'd1;
    hold_trrd_s <= (cfg_trrd_s == 4'd0) ? 4'd0 : cfg_trrd_s - 4'd1;
    hold_tfaw <= (cfg_tfaw == 6'd0) ? 6'd0 : cfg_tfaw - 6'd1;
  end

  // COLUMN TIMER START
  // Column timers start one cycle after the pick, from registers, with one
  // cycle less to hold. For that one cycle the picked bank, its group or
  // the channel is held back here instead, so the late pick reaches no
  // counter.
  logic        column_go_q;
  logic [15:0] column_banks_q;
  logic        column_write_q;
  logic [2:0]  late_tccd_l;
  logic [2:0]  late_tccd_s;
  logic [6:0]  late_twr;
  logic [6:0]  late_trtp;
  logic [4:0]  late_twtr;
  logic [4:0]  late_trtw;
  logic        spaced_tccd_l;       // the distance is 2 or more
  logic        spaced_tccd_s;
  logic        spaced_twr;
  logic        spaced_trtp;
  logic        spaced_twtr;
  logic        spaced_trtw;
  logic [3:0]  column_groups_q;
  logic        ccd_held;
  logic        read_held;
  logic        write_held;
  logic [15:0] recovery_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_go_q <= 1'b0;
      column_banks_q <= '0;
    end else begin
      column_go_q <= pick_go;
      column_banks_q <= pick_go ? pick_banks : '0;
    end
  end

  always_ff @(posedge clk) begin
    column_write_q <= pick_write;
  end

  always_ff @(posedge clk) begin
    late_tccd_l <= (cfg_tccd_l <= 3'd2) ? 3'd0 : cfg_tccd_l - 3'd2;
    late_tccd_s <= (cfg_tccd_s <= 3'd2) ? 3'd0 : cfg_tccd_s - 3'd2;
    late_twr <= (cfg_twr <= 6'd2) ? 7'd0 : 7'(cfg_twr) - 7'd2;
    late_trtp <= (cfg_trtp <= 5'd2) ? 7'd0 : 7'(cfg_trtp) - 7'd2;
    late_twtr <= (cfg_twtr <= 5'd2) ? 5'd0 : cfg_twtr - 5'd2;
    late_trtw <= (cfg_trtw <= 5'd2) ? 5'd0 : cfg_trtw - 5'd2;
    spaced_tccd_l <= cfg_tccd_l >= 3'd2;
    spaced_tccd_s <= cfg_tccd_s >= 3'd2;
    spaced_twr <= cfg_twr >= 6'd2;
    spaced_trtp <= cfg_trtp >= 5'd2;
    spaced_twtr <= cfg_twtr >= 5'd2;
    spaced_trtw <= cfg_trtw >= 5'd2;
  end

  for (genvar g = 0; g < 4; g++) begin : g_column_group
    assign column_groups_q[g] = |column_banks_q[4*g +: 4];
  end

  assign ccd_held = column_go_q && spaced_tccd_s;
  assign column_held = (spaced_tccd_l ? column_groups_q : '0) | {4{ccd_held}};
  assign read_held = column_go_q && column_write_q && spaced_twtr;
  assign write_held = column_go_q && !column_write_q && spaced_trtw;
  assign recovery_held = (column_write_q ? spaced_twr : spaced_trtp) ? column_banks_q : '0;

  // Some timers have no use for their early ready.
  /* verilator lint_off PINCONNECTEMPTY */

  // PER BANK
  logic [15:0] column_ready;
  logic [15:0] activate_ready;
  logic [15:0] rcd_ready;
  logic [15:0] rcd_ready_next;
  logic [15:0] act_timer_ready;
  logic [15:0] act_timer_ready_next;
  logic [15:0] ras_ready;
  logic [15:0] recovery_ready;       // tWR after a write, tRTP after a read
  logic [15:0] open_q;
  logic [15:0] open_next;
  logic [15:0][13:0] row_q;
  logic [3:0]  group_ccd_ready;
  logic [3:0]  group_ccd_ready_next;
  logic [3:0]  group_rrd_ready;
  logic [3:0]  group_rrd_ready_next;
  logic        ccd_ready;
  logic        ccd_ready_next;
  logic        rrd_ready;
  logic        rrd_ready_next;
  logic        read_timer_ready;
  logic        write_timer_ready;
  logic [3:0]  faw_slot_ready;
  logic [3:0]  faw_slot_ready_next;
  logic [3:0]  faw_start;
  logic        faw_ready;
  logic        faw_ready_next;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic act_here;
    logic pre_here;
    logic refpb_here;
    logic column_here;
    logic [6:0] act_hold;

    assign act_here = act_go && act_bank == 4'(b);
    assign pre_here = (pre_go && pre_bank == 4'(b)) || prea_go;
    assign refpb_here = refpb_go && refpb_bank == 4'(b);
    assign column_here = column_banks_q[b];

    // ACT and REFPB wait on tRC, tRP and tRFCpb. The three never start in
    // one cycle, because a channel sends one row command at a time.
    always_comb begin
      act_hold = hold_trc;
      if (pre_here)
        act_hold = hold_trp;
      else if (refpb_here)
        act_hold = hold_trfcpb;
    end

    mcs_chan_timer #(
      .WIDTH (6)
    ) u_rcd (
      .clk   (clk),
      .reset (reset),
      .start (act_here),
      .hold  (hold_trcd),
      .ready (rcd_ready[b]),
      .ready_next (rcd_ready_next[b])
    );

    mcs_chan_timer #(
      .WIDTH (7)
    ) u_act (
      .clk   (clk),
      .reset (reset),
      .start (act_here || pre_here || refpb_here),
      .hold  (act_hold),
      .ready (act_timer_ready[b]),
      .ready_next (act_timer_ready_next[b])
    );

    mcs_chan_timer #(
      .WIDTH (7)
    ) u_ras (
      .clk   (clk),
      .reset (reset),
      .start (act_here),
      .hold  (hold_tras),
      .ready (ras_ready[b]),
      .ready_next ()
    );

    logic recovery_timer_ready;

    mcs_chan_timer #(
      .WIDTH (7)
    ) u_recovery (
      .clk   (clk),
      .reset (reset),
      .start (column_here),
      .hold  (column_write_q ? late_twr : late_trtp),
      .ready (recovery_timer_ready),
      .ready_next ()
    );

    assign recovery_ready[b] = recovery_timer_ready && !recovery_held[b];

    always_comb begin
      if (act_here)
        open_next[b] = 1'b1;
      else if (pre_here)
        open_next[b] = 1'b0;
      else
        open_next[b] = open_q[b];
    end

    always_ff @(posedge clk) begin
      if (reset)
        open_q[b] <= 1'b0;
      else
        open_q[b] <= open_next[b];
    end

    always_ff @(posedge clk) begin
      if (act_here)
        row_q[b] <= act_row;
    end

    assign column_ready[b] = rcd_ready[b] && group_ccd_ready[b / 4] && ccd_ready && !column_held[b / 4];
    assign column_ready_next[b] = rcd_ready_next[b] && group_ccd_ready_next[b / 4] && ccd_ready_next;
    assign activate_ready[b] = !open_q[b] && act_timer_ready[b] && group_rrd_ready[b / 4] && rrd_ready && faw_ready;
    assign activate_ready_next[b] = !open_next[b] && act_timer_ready_next[b] && group_rrd_ready_next[b / 4]
                                    && rrd_ready_next && faw_ready_next;
    assign refresh_ready[b] = !open_q[b] && act_timer_ready[b];
    assign precharge_ready[b] = open_q[b] && ras_ready[b] && recovery_ready[b];
  end

  // PER BANK GROUP
  for (genvar g = 0; g < 4; g++) begin : g_group
    mcs_chan_timer #(
      .WIDTH (3)
    ) u_ccd_l (
      .clk   (clk),
      .reset (reset),
      .start (column_groups_q[g]),
      .hold  (late_tccd_l),
      .ready (group_ccd_ready[g]),
      .ready_next (group_ccd_ready_next[g])
    );

    mcs_chan_timer #(
      .WIDTH (4)
    ) u_rrd_l (
      .clk   (clk),
      .reset (reset),
      .start (act_go && act_bank[3:2] == 2'(g)),
      .hold  (hold_trrd_l),
      .ready (group_rrd_ready[g]),
      .ready_next (group_rrd_ready_next[g])
    );
  end

  // PER CHANNEL
  mcs_chan_timer #(
    .WIDTH (3)
  ) u_ccd_s (
    .clk   (clk),
    .reset (reset),
    .start (column_go_q),
    .hold  (late_tccd_s),
    .ready (ccd_ready),
    .ready_next (ccd_ready_next)
  );

  mcs_chan_timer #(
    .WIDTH (4)
  ) u_rrd_s (
    .clk   (clk),
    .reset (reset),
    .start (act_go),
    .hold  (hold_trrd_s),
    .ready (rrd_ready),
    .ready_next (rrd_ready_next)
  );

  mcs_chan_timer #(
    .WIDTH (5)
  ) u_wtr (
    .clk   (clk),
    .reset (reset),
    .start (column_go_q && column_write_q),
    .hold  (late_twtr),
    .ready (read_timer_ready),
    .ready_next ()
  );

  mcs_chan_timer #(
    .WIDTH (5)
  ) u_rtw (
    .clk   (clk),
    .reset (reset),
    .start (column_go_q && !column_write_q),
    .hold  (late_trtw),
    .ready (write_timer_ready),
    .ready_next ()
  );

  assign read_ready = read_timer_ready && !read_held;
  assign write_ready = write_timer_ready && !write_held;

  // FOUR-ACTIVATE WINDOW
  // Each ACT occupies a free slot for tFAW, and a fifth ACT waits for the
  // oldest slot to expire.
  always_comb begin
    faw_start = '0;
    for (int k = 3; k >= 0; k--)
      if (faw_slot_ready[k])
        faw_start = 4'(1) << k;
    faw_start &= {4{act_go}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_faw
    mcs_chan_timer #(
      .WIDTH (6)
    ) u_faw (
      .clk   (clk),
      .reset (reset),
      .start (faw_start[k]),
      .hold  (hold_tfaw),
      .ready (faw_slot_ready[k]),
      .ready_next (faw_slot_ready_next[k])
    );
  end

  assign faw_ready = |faw_slot_ready;
  assign faw_ready_next = |faw_slot_ready_next;

  /* verilator lint_on PINCONNECTEMPTY */

  // OUTPUTS
  assign bank_open = open_q;
  assign open_row = row_q;
  assign all_closed = !(|open_q);
  assign all_refresh_ready = &act_timer_ready;
  assign prea_ready = &(~open_q | (ras_ready & recovery_ready));

  // CHECKS
  // Flops start from random values in simulation, so the checks judge
  // nothing until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !act_go || activate_ready[act_bank]);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !pre_go || precharge_ready[pre_bank]);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !prea_go || prea_ready);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !refpb_go || refresh_ready[refpb_bank]);
  assert property (@(posedge clk) disable iff (reset || !reset_seen_q) !pick_go || (pick_banks & ~(open_q & column_ready)) == '0);

endmodule

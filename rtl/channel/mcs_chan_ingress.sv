// Request port register, eight-entry input queue and the stage register in front of the table.
module mcs_chan_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [36:0] req_data,
  output logic        req_credit,

  output logic        stage_valid,
  output logic [36:0] stage_data,
  output logic [3:0]  stage_next_bank,   // key of the request that the stage takes next
  output logic [13:0] stage_next_row,
  input  logic        stage_consume,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic             in_valid_q;
  logic [36:0]      in_data_q;
  logic [DEPTH-1:0] write_select_q;    // one-hot slot for the next push
  logic [DEPTH-1:0] read_select_q;     // one-hot slot at the queue head
  logic [3:0]       count_q;
  logic             queued_q;          // count_q is not zero
  logic [36:0]      slot_q [DEPTH];
  logic [36:0]      head_data;
  logic [36:0]      next_data;
  logic             stage_valid_q;
  logic [36:0]      stage_q;
  logic             advance;
  logic             push;
  logic             pop;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= req_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= req_data;
  end

  // QUEUE SLOTS
  // The port register is copied into the write slot whenever it holds a
  // request, so the slot clock enable comes straight from flops. The copy
  // is dropped when the request goes straight to the stage, because the
  // write pointer does not move then.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic slot_clk;

    mcs_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (in_valid_q && write_select_q[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [36:0] data_q;

    always_ff @(posedge slot_clk) begin
      data_q <= in_data_q;
    end

    assign slot_q[k] = data_q;
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++)
      head_data |= {37{read_select_q[k]}} & slot_q[k];
  end

  // STAGE REGISTER
  // The table matches a request held in a register, and it is given the
  // next request one cycle early, so the key comparison is done a cycle
  // ahead of the list update.
  assign advance = !stage_valid_q || stage_consume;
  assign next_data = queued_q ? head_data : in_data_q;
  assign pop = advance && queued_q;
  assign push = in_valid_q && !(advance && !queued_q);

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid_q <= 1'b0;
    else if (advance)
      stage_valid_q <= queued_q || in_valid_q;
  end

  always_ff @(posedge clk) begin
    if (advance)
      stage_q <= next_data;
  end

  assign stage_valid = stage_valid_q;
  assign stage_data = stage_q;
  assign stage_next_bank = next_data[35:32];
  assign stage_next_row = next_data[31:18];

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      count_q <= 4'd0;
      queued_q <= 1'b0;
    end else begin
      if (push)
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      if (pop)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      if (push && !pop) begin
        count_q <= count_q + 4'd1;
        queued_q <= 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 4'd1;
        queued_q <= count_q != 4'd1;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset)
      req_credit <= 1'b0;
    else
      req_credit <= stage_consume;
  end

  assign empty = !stage_valid_q && !queued_q && !in_valid_q;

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

  // The hub holds eight credits and the stage holds one of them, so a push
  // never meets a full queue.
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) queued_q == (count_q != 4'd0));
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !push || pop || count_q != 4'(DEPTH));
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !stage_consume || stage_valid_q);

endmodule

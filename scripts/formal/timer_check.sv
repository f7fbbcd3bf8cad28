// Two copies of the bank timer on the same inputs, one with a changed comparison.
module timer_check #(
  parameter int WIDTH = 6,
  parameter bit STATIC_HOLD = 1,        // hold set once, as the channel's settings are
  parameter bit START_WHEN_READY = 0    // start only while ready, as the row picker starts a timer
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [WIDTH-1:0] hold_in
);

  (* anyconst *) logic [WIDTH-1:0] hold_fixed;
  logic [WIDTH-1:0] hold;
  logic ready;
  logic ready_next;
  logic changed_ready;
  logic changed_ready_next;

  assign hold = STATIC_HOLD ? hold_fixed : hold_in;

  mcs_chan_timer #(
    .WIDTH (WIDTH)
  ) u_design (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .hold       (hold),
    .ready      (ready),
    .ready_next (ready_next)
  );

  mcs_chan_timer_changed #(
    .WIDTH (WIDTH)
  ) u_changed (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .hold       (hold),
    .ready      (changed_ready),
    .ready_next (changed_ready_next)
  );

  // ENVIRONMENT
  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
    if (START_WHEN_READY) assume (!start || ready);
  end

  // SAME OUTPUTS
  always_comb begin
    if (started) begin
      assert (ready == changed_ready);
      assert (ready_next == changed_ready_next);
    end
  end

endmodule

// Power sequencer of the switched channel partitions.
module mcs_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Register file
  input  logic       pwr_up,
  input  logic       fault_clear,
  output logic [2:0] state,
  output logic       pwr_fault,
  output logic       accepting,

  // Regulator
  input  logic       pwr_good_sync,
  output logic       pwr_off_req,

  // Drain status
  input  logic       front_drained,        // ingress and crossbar empty, input credits home
  input  logic [7:0] chan_idle,
  input  logic [7:0] chan_self_refresh,
  input  logic [7:0] hub_reads_pending,

  // Controls
  output logic       accept_next,
  output logic       flush,
  output logic       chan_clock_enable,
  output logic       chan_rst_n,
  output logic       chan_iso_n,
  output logic       chan_sr_req
);

  localparam logic [2:0] OFF          = 3'd0;
  localparam logic [2:0] POWER_UP     = 3'd1;
  localparam logic [2:0] STARTING     = 3'd2;
  localparam logic [2:0] RUN          = 3'd3;
  localparam logic [2:0] DRAIN        = 3'd4;
  localparam logic [2:0] SELF_REFRESH = 3'd5;
  localparam logic [2:0] POWER_DOWN   = 3'd6;

  // Power-up steps, counted in cycles with pwr_good high. The partition
  // clock runs for 16 cycles in reset because the partition reset is
  // synchronous.
  localparam logic [6:0] CLOCK_START   = 7'd64;
  localparam logic [6:0] RESET_RELEASE = 7'd80;

  // Power-down steps, counted from isolation
  localparam logic [6:0] RESET_ASSERT = 7'd2;
  localparam logic [6:0] CLOCK_STOP   = 7'd4;
  localparam logic [6:0] OFF_REQUEST  = 7'd6;

  logic [2:0] state_next;
  logic [6:0] step;
  logic [6:0] step_next;
  logic       good;
  logic       good_prev;
  logic       fault;
  logic       reads_home;
  logic       channels_on;
  logic       pwr_off_q;
  logic       rst_n_q;
  logic       iso_n_q;

  // The sequencer ignores pwr_good in test mode.
  assign good  = pwr_good_sync || test_mode;
  assign fault = good_prev && !good && (state != POWER_DOWN);

  // Power-up holds its count where the partition clocks start until the hub has returned every
  // read sent before a supply fault, so that the channels leave reset with all CREDIT.init
  // slots free. Only a fault can leave a read in the hub here, since a drain waits for them.
  assign reads_home = (hub_reads_pending == 8'd0);

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (pwr_up && !pwr_fault) begin
          state_next = POWER_UP;
        end
      end
      POWER_UP: begin
        if (step == RESET_RELEASE) begin
          state_next = STARTING;
        end
      end
      STARTING: begin
        if (&chan_idle) begin
          state_next = pwr_up ? RUN : DRAIN;
        end
      end
      RUN: begin
        if (!pwr_up) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (front_drained && (&chan_idle)) begin
          state_next = SELF_REFRESH;
        end
      end
      SELF_REFRESH: begin
        if (&chan_self_refresh) begin
          state_next = POWER_DOWN;
        end
      end
      POWER_DOWN: begin
        if (step == OFF_REQUEST && !good) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
    if (fault) begin
      state_next = OFF;
    end
  end

  // STEP COUNTER
  always_comb begin
    step_next = step;
    if (state_next != state) begin
      step_next = '0;
    end else if (state == POWER_UP && good && step != RESET_RELEASE &&
                 (step != CLOCK_START || reads_home)) begin
      step_next = step + 7'd1;
    end else if (state == POWER_DOWN && step != OFF_REQUEST) begin
      step_next = step + 7'd1;
    end
  end

  assign channels_on = (state_next == STARTING) || (state_next == RUN) ||
                       (state_next == DRAIN) || (state_next == SELF_REFRESH);

  // STATE AND CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= OFF;
      step              <= '0;
      good_prev         <= 1'b0;
      pwr_fault         <= 1'b0;
      accepting         <= 1'b0;
      flush             <= 1'b1;
      chan_clock_enable <= 1'b0;
      rst_n_q           <= 1'b0;
      iso_n_q           <= 1'b0;
      chan_sr_req       <= 1'b0;
      pwr_off_q         <= 1'b0;
    end else begin
      state             <= state_next;
      step              <= step_next;
      good_prev         <= good;
      pwr_fault         <= fault || (pwr_fault && !fault_clear);
      accepting         <= accept_next;
      flush             <= (state_next == OFF);
      chan_clock_enable <= channels_on ||
                           (state_next == POWER_UP && step_next >= CLOCK_START) ||
                           (state_next == POWER_DOWN && step_next < CLOCK_STOP);
      rst_n_q           <= channels_on ||
                           (state_next == POWER_UP && step_next >= RESET_RELEASE) ||
                           (state_next == POWER_DOWN && step_next < RESET_ASSERT);
      iso_n_q           <= channels_on;
      chan_sr_req       <= (state_next == SELF_REFRESH) || (state_next == POWER_DOWN);
      pwr_off_q         <= !fault &&
                           ((state_next == POWER_DOWN && step_next >= OFF_REQUEST) ||
                            (state_next == OFF && pwr_off_q));
    end
  end

  assign accept_next = (state_next == RUN);

  // TEST MODE OVERRIDES
  assign chan_rst_n  = rst_n_q || test_mode;
  assign chan_iso_n  = iso_n_q || test_mode;
  assign pwr_off_req = pwr_off_q && !test_mode;

  // CHECKS
  // Flops start from random values in simulation, so the checks judge
  // nothing until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n && !test_mode) begin
      isolated_in_reset: assert (iso_n_q || !rst_n_q || state == POWER_UP || state == POWER_DOWN);
      no_request_while_on: assert (!pwr_off_q || !iso_n_q);
      clock_before_release: assert (!rst_n_q || chan_clock_enable);
    end
  end

endmodule

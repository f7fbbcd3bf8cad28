`timescale 1ns/1ps

module mcs_policy_tb;

  import mcs_ref_pkg::*;

  // CLOCKS
  real mclk_half;
  logic mclk;
  logic pclk;
  logic mclk_rst_n;
  logic pclk_rst_n;
  logic checks_on;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.1428;
    mclk_half = period / 2.0;
    #1;
    mclk = 1'b0;
    forever #(mclk_half) mclk = ~mclk;
  end

  initial begin
    pclk = 1'b0;
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge mclk) begin
    cycle = cycle + 1;
  end

  // DUT
  logic [3:0]  l2_valid;
  logic [63:0] l2_data [4];
  wire  [3:0]  l2_ready;
  wire  [43:0] ch_cmd [8];
  logic [7:0]  ch_credit;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         pwr_off_req;
  logic        pwr_good;
  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  wire  [35:0] scan_out;

  habanera_mcs dut (
    .mclk           (mclk),
    .pclk           (pclk),
    .mclk_rst_n     (mclk_rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .l2_0_req_valid (l2_valid[0]),
    .l2_0_req_data  (l2_data[0]),
    .l2_0_req_ready (l2_ready[0]),
    .l2_1_req_valid (l2_valid[1]),
    .l2_1_req_data  (l2_data[1]),
    .l2_1_req_ready (l2_ready[1]),
    .l2_2_req_valid (l2_valid[2]),
    .l2_2_req_data  (l2_data[2]),
    .l2_2_req_ready (l2_ready[2]),
    .l2_3_req_valid (l2_valid[3]),
    .l2_3_req_data  (l2_data[3]),
    .l2_3_req_ready (l2_ready[3]),
    .ch0_cmd        (ch_cmd[0]),
    .ch1_cmd        (ch_cmd[1]),
    .ch2_cmd        (ch_cmd[2]),
    .ch3_cmd        (ch_cmd[3]),
    .ch4_cmd        (ch_cmd[4]),
    .ch5_cmd        (ch_cmd[5]),
    .ch6_cmd        (ch_cmd[6]),
    .ch7_cmd        (ch_cmd[7]),
    .ch0_credit     (ch_credit[0]),
    .ch1_credit     (ch_credit[1]),
    .ch2_credit     (ch_credit[2]),
    .ch3_credit     (ch_credit[3]),
    .ch4_credit     (ch_credit[4]),
    .ch5_credit     (ch_credit[5]),
    .ch6_credit     (ch_credit[6]),
    .ch7_credit     (ch_credit[7]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .pwr_off_req    (pwr_off_req),
    .pwr_good       (pwr_good),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  logic [3:0]  accepted;
  logic [63:0] accepted_data [4];
  longint      accepted_cycle [4];
  longint      col_count [8];
  longint      read_count [8];
  longint      refresh_count [8];
  longint      act_count [8];
  longint      turn_count [8];
  int          channel_phase [8];
  logic [7:0]  channel_started;
  longint      longest_gap [8];
  logic [15:0] bank_open [8];

  mcs_l2_driver u_l2 (
    .mclk           (mclk),
    .mclk_rst_n     (mclk_rst_n),
    .ready          (l2_ready),
    .valid          (l2_valid),
    .data           (l2_data),
    .accepted       (accepted),
    .accepted_data  (accepted_data),
    .accepted_cycle (accepted_cycle)
  );

  mcs_scoreboard u_sb (
    .mclk           (mclk),
    .enable         (checks_on),
    .cmd            (ch_cmd),
    .accepted       (accepted),
    .accepted_data  (accepted_data),
    .accepted_cycle (accepted_cycle)
  );

  mcs_hub_model u_hub (
    .mclk   (mclk),
    .enable (checks_on),
    .cmd    (ch_cmd),
    .credit (ch_credit)
  );

  mcs_apb_driver u_apb (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr)
  );

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : gen_channel
    mcs_dram_checker #(
      .CHANNEL (n)
    ) u_checker (
      .mclk          (mclk),
      .mclk_rst_n    (mclk_rst_n),
      .enable        (checks_on),
      .pwr_off_req   (pwr_off_req),
      .pwr_good      (pwr_good),
      .cmd           (ch_cmd[n]),
      .col_count     (col_count[n]),
      .read_count    (read_count[n]),
      .refresh_count (refresh_count[n]),
      .act_count     (act_count[n]),
      .turn_count    (turn_count[n]),
      .phase         (channel_phase[n]),
      .started       (channel_started[n]),
      .longest_gap   (longest_gap[n]),
      .bank_open     (bank_open[n])
    );
  end

  // REGULATOR
  bit regulator_on;
  int regulator_count;

  always @(negedge mclk) begin
    if (regulator_on) begin
      if (pwr_off_req == pwr_good) begin
        regulator_count++;
        if (pwr_off_req && regulator_count >= 30) begin
          pwr_good = 1'b0;
          regulator_count = 0;
        end else if (!pwr_off_req && regulator_count >= 40) begin
          pwr_good = 1'b1;
          regulator_count = 0;
        end
      end else begin
        regulator_count = 0;
      end
    end
  end

  // COMMAND TRACE
  int trace_channel;
  initial begin
    if (!$value$plusargs("trace_channel=%d", trace_channel)) trace_channel = -1;
  end

  always @(negedge mclk) begin
    if (trace_channel >= 0 && ch_cmd[trace_channel] != 0) begin
      command_t c;
      c = command_t'(ch_cmd[trace_channel]);
      $display("TRACE %0d row %0d %s b%0d r%0d col %0d %s b%0d tag %0d", cycle, c.row_valid, op_name(c.row_op), c.row_bank,
               c.row_addr, c.col_valid, c.col_write ? "WR" : "RD", c.col_bank, c.col_tag);
    end
  end

  // ROW CHURN
  // Activates of one bank of channel 0 since its last column command
  int row_churn [16];
  int churn_peak;

  always @(negedge mclk) begin
    if (checks_on) begin
      command_t c;
      c = command_t'(ch_cmd[0]);
      if (c.col_valid) row_churn[c.col_bank] = 0;
      if (c.row_valid && c.row_op == OP_ACT) begin
        row_churn[c.row_bank]++;
        if (row_churn[c.row_bank] > churn_peak) churn_peak = row_churn[c.row_bank];
      end
    end
  end

  // REGISTERS AND POWER
  task automatic wait_cycles(int count);
    repeat (count) @(negedge mclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit cut;
    u_apb.access(1'b1, address, value, ignored, error, cut);
    if (error || cut) fail("apb", $sformatf("write %h to %h ended with error %0d cut %0d", value, address, error, cut));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit cut;
    u_apb.access(1'b0, address, '0, value, error, cut);
    if (error || cut) fail("apb", $sformatf("read of %h ended with error %0d cut %0d", address, error, cut));
  endtask

  task automatic configure(timing_t t);
    reg_write(REG_TIMING0, timing0_word(t));
    reg_write(REG_TIMING1, timing1_word(t));
    reg_write(REG_TIMING2, timing2_word(t));
    reg_write(REG_TIMING3, timing3_word(t));
    reg_write(REG_PHASE0, phase0_word(t));
    reg_write(REG_PHASE1, phase1_word(t));
    reg_write(REG_PHASE2, 32'(t.row_wait));
    reg_write(REG_CREDIT, 32'(t.credit_init));
    cfg = t;
    u_hub.set_capacity(t.credit_init);
  endtask

  task automatic power_up();
    logic [31:0] status;
    longint start = cycle;
    reg_write(REG_PWR_CTRL, 32'd1);
    do begin
      wait_cycles(4);
      reg_read(REG_STATUS, status);
    end while (int'(status[2:0]) != ST_RUN && cycle - start < 6000);
    if (int'(status[2:0]) != ST_RUN) fail("sequencer", $sformatf("RUN not reached, STATUS %h", status));
  endtask

  task automatic start_bench();
    l2_valid = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    pwr_good = 1'b0;
    wait_cycles(20);
    checks_on = 1'b1;
    wait_cycles(4);
    #0.3;
    mclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    regulator_on = 1'b1;
    wait_cycles(4);
  endtask

  // REQUESTS
  task automatic send(int port, bit write, logic [3:0] mask, int channel, int bank, int row, int column, output int tag);
    logic [48:0] line;
    request_t r;
    line = line_at(place(channel, bank, row, column), 24'($urandom()), map);
    tag = u_sb.allocate_tag(channel);
    while (tag < 0) begin
      @(negedge mclk);
      tag = u_sb.allocate_tag(channel);
    end
    r.write = write;
    r.mask = mask;
    r.tag = 10'(tag);
    r.line = line;
    u_l2.push(port, r, 0);
  endtask

  task automatic wait_idle(int limit);
    longint start = cycle;
    int quiet = 0;
    while (quiet < 3) begin
      @(negedge mclk);
      quiet = (u_sb.pending_total() == 0 && u_l2.waiting_total() == 0 && accepted == 0) ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail("bench", $sformatf("%0d requests still pending after %0d cycles", u_sb.pending_total(), limit));
        return;
      end
    end
  endtask

  // BANK PASSED BETWEEN PHASES
  // Two writes wait on row 1 of bank 0. One read to row 0 of that bank, writes to bank 4 and
  // reads to bank 8 are kept queued, so the phases turn on the writes and a read phase always
  // has work. This is the list-protocol model's trace for a rule that let a phase precharge an
  // open row of the other phase, where row 1 is taken from the writes in every read phase
  // before they issue.
  // The second write must complete within 1,000 cycles, which is row_wait (512) plus a row
  // change and a phase turn with room to spare.
  localparam int PASS_LIMIT = 1000;

  bit feeders_on;

  task automatic keep_queued(int port, bit write, int bank, int row, int depth, int gap);
    int tags [$];
    int tag;
    int column;
    longint done;
    column = 0;
    done = 0;
    while (feeders_on) begin
      while (tags.size() > 0 && u_sb.completion(0, tags[0]) >= 0) begin
        done = cycle;
        void'(tags.pop_front());
      end
      if (tags.size() < depth && cycle - done >= gap) begin
        send(port, write, 4'h1, 0, bank, row, column, tag);
        tags.push_back(tag);
        column = (column + 1) % 16;
      end
      wait_cycles(1);
    end
  endtask

  task automatic test_yield_turns();
    timing_t t;
    int first;
    int watched;
    int other_reads;
    int read_gap;
    int write_gap;
    int write_depth;
    int watched_mask;
    longint start;
    longint commands_before;

    t = reset_timing();
    if (!$value$plusargs("wr_high=%d", t.wr_high)) t.wr_high = 4;
    if (!$value$plusargs("wr_low=%d", t.wr_low)) t.wr_low = 3;
    if (!$value$plusargs("other_reads=%d", other_reads)) other_reads = 2;
    if (!$value$plusargs("read_gap=%d", read_gap)) read_gap = 0;
    if (!$value$plusargs("write_gap=%d", write_gap)) write_gap = 20;
    if (!$value$plusargs("write_depth=%d", write_depth)) write_depth = 2;
    if (!$value$plusargs("watched_mask=%d", watched_mask)) watched_mask = 1;
    configure(t);
    power_up();

    feeders_on = 1'b1;
    fork
      keep_queued(1, 1'b0, 8, 0, other_reads, 0);
      keep_queued(2, 1'b1, 4, 0, write_depth, write_gap);
      keep_queued(3, 1'b0, 0, 0, 1, read_gap);
    join_none
    wait_cycles(200);

    send(0, 1'b1, 4'(watched_mask), 0, 0, 1, 0, first);
    send(0, 1'b1, 4'(watched_mask), 0, 0, 1, 1, watched);
    start = cycle;
    commands_before = col_count[0];

    while (u_sb.completion(0, watched) < 0 && cycle - start < PASS_LIMIT) wait_cycles(1);
    feeders_on = 1'b0;
    if (u_sb.completion(0, watched) < 0) begin
      fail("yield_turns", $sformatf("write to row 1 of bank 0 not complete after %0d cycles and %0d column commands",
           PASS_LIMIT, col_count[0] - commands_before));
    end else begin
      $display("FIGURE yield_turns_wait_cycles %0d", u_sb.completion(0, watched) - start);
      $display("FIGURE yield_turns_overtaking %0d", col_count[0] - commands_before);
    end
    $display("FIGURE yield_turns_row_churn %0d", churn_peak);
    wait_idle(5000);
  endtask

  // RUN CONTROL
  string test_name;

  always @(negedge mclk) begin
    if (cycle > 40000) begin
      fail("bench", $sformatf("watchdog in test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    cycle = 0;
    error_count = 0;
    cfg = reset_timing();
    map = '0;
    account_window = 1'b0;
    checks_on = 1'b0;
    regulator_on = 1'b0;
    regulator_count = 0;
    feeders_on = 1'b0;
    churn_peak = 0;
    for (int b = 0; b < 16; b++) row_churn[b] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "yield_turns";

    start_bench();
    if (test_name == "yield_turns") test_yield_turns();
    else fail("bench", {"unknown test ", test_name});

    $display("test %s: %0d cycles, %0d requests, %0d sectors issued", test_name, cycle, u_sb.accepted_total,
             u_sb.sectors_issued);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

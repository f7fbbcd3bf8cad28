`timescale 1ns/1ps

module mcs_limits_tb;

  import mcs_ref_pkg::*;

  // CLOCKS AND RESETS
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

  // DUT PINS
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

  // PORT CHECKS
  always @(negedge mclk) begin
    if (checks_on) begin
      if (scan_out != 0) fail("ports", $sformatf("scan_out %h with test_mode low", scan_out));
      if (l2_ready != 0 && channel_started != 8'hFF) begin
        fail("ports", $sformatf("l2 ready %b while channels %b have not finished their start sequence", l2_ready,
             ~channel_started));
      end
    end
  end

  // ROW AND COLUMN LOG
  bit log_on;
  longint last_act [8][16];
  longint group_last_act [8][4];
  longint shortest_rcd [8][16];
  longint shortest_rrd [8][4];
  int     rrd_pairs [8][4];

  task automatic clear_log();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        last_act[n][b] = -1;
        shortest_rcd[n][b] = 1 << 30;
      end
      for (int g = 0; g < 4; g++) begin
        group_last_act[n][g] = -1;
        shortest_rrd[n][g] = 1 << 30;
        rrd_pairs[n][g] = 0;
      end
    end
  endtask

  // The group is assigned, not initialized, because an initializer in this static block would
  // run once at time zero and put every ACT in group 0.
  always @(negedge mclk) begin
    if (log_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        int group;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid && last_act[n][c.col_bank] >= 0 && cycle - last_act[n][c.col_bank] < shortest_rcd[n][c.col_bank]) begin
          shortest_rcd[n][c.col_bank] = cycle - last_act[n][c.col_bank];
        end
        if (c.row_valid && c.row_op == OP_ACT) begin
          group = bank_group(c.row_bank);
          if (group_last_act[n][group] >= 0) begin
            rrd_pairs[n][group]++;
            if (cycle - group_last_act[n][group] < shortest_rrd[n][group]) begin
              shortest_rrd[n][group] = cycle - group_last_act[n][group];
            end
          end
          group_last_act[n][group] = cycle;
          last_act[n][c.row_bank] = cycle;
        end
      end
    end
  end

  // APB ACCESS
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

  // SETUP AND POWER
  task automatic wait_cycles(int count);
    repeat (count) @(negedge mclk);
  endtask

  task automatic configure(timing_t t);
    reg_write(REG_TIMING0, timing0_word(t));
    reg_write(REG_TIMING1, timing1_word(t));
    reg_write(REG_TIMING2, timing2_word(t));
    reg_write(REG_TIMING3, timing3_word(t));
    cfg = t;
  endtask

  task automatic wait_state(int state, int limit);
    logic [31:0] status;
    longint start = cycle;
    while (1) begin
      reg_read(REG_STATUS, status);
      if (int'(status[2:0]) == state) return;
      if (cycle - start > limit) begin
        fail("sequencer", $sformatf("state %0d not reached within %0d cycles, STATUS %h", state, limit, status));
        return;
      end
      wait_cycles(4);
    end
  endtask

  task automatic power_up();
    reg_write(REG_PWR_CTRL, 32'd1);
    wait_state(ST_RUN, 6000);
  endtask

  task automatic power_down();
    reg_write(REG_PWR_CTRL, 32'd0);
    wait_state(ST_OFF, 30000);
    wait_cycles(2);
  endtask

  // REQUESTS
  task automatic send(int port, bit write, int channel, int bank, int row, int column);
    logic [48:0] line = line_at(place(channel, bank, row, column), 24'($urandom()), map);
    request_t r;
    int tag = u_sb.allocate_tag(channel);
    while (tag < 0) begin
      @(negedge mclk);
      tag = u_sb.allocate_tag(channel);
    end
    r.write = write;
    r.mask = 4'hF;
    r.tag = 10'(tag);
    r.line = line;
    u_l2.push(port, r, 0);
  endtask

  function automatic bit idle_now();
    return u_sb.pending_total() == 0 && u_l2.waiting_total() == 0 && accepted == 0;
  endfunction

  task automatic wait_idle(int limit);
    longint start = cycle;
    int quiet = 0;
    while (quiet < 3) begin
      @(negedge mclk);
      quiet = idle_now() ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail("bench", $sformatf("%0d requests still pending after %0d cycles", u_sb.pending_total(), limit));
        return;
      end
    end
  endtask

  function automatic timing_t quick_start();
    timing_t t = reset_timing();
    t.txs = 24;
    t.trefipb = 1023;
    return t;
  endfunction

  // TRRD_L ABOVE 8
  // TIMING2.trrd_l is four bits wide, and the reset value 5 leaves bit 3 of the bank group
  // timers unused. Each round opens the four banks of one group on every channel at once, with
  // trrd_s and tfaw at 1, so consecutive ACTs of a group wait for trrd_l alone.
  localparam int TRRD_VALUES [8] = '{8, 9, 10, 11, 12, 13, 14, 15};

  task automatic test_trrd_range();
    int row = 200;
    foreach (TRRD_VALUES[k]) begin
      timing_t t = quick_start();
      longint shortest = 1 << 30;
      t.trrd_l = TRRD_VALUES[k];
      t.trrd_s = 1;
      t.tfaw = 1;
      configure(t);
      power_up();
      clear_log();
      log_on = 1'b1;
      for (int g = 0; g < 4; g++) begin
        for (int b = 4 * g; b < 4 * g + 4; b++) begin
          for (int n = 0; n < NUM_CHANNELS; n++) send((n + b) % NUM_PORTS, b % 2, n, b, row, 0);
        end
        wait_idle(3000);
        row++;
      end
      log_on = 1'b0;

      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int g = 0; g < 4; g++) begin
          if (shortest_rrd[n][g] < shortest) shortest = shortest_rrd[n][g];
        end
      end
      $display("trrd_l %2d: ACTs of one bank group %0d cycles apart at the least, over every channel and group",
               t.trrd_l, shortest);

      // Four ACTs per group, trrd_l apart
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int g = 0; g < 4; g++) begin
          if (rrd_pairs[n][g] < 3) begin
            fail("trrd_range", $sformatf("trrd_l %0d: bank group %0d on channel %0d logged %0d ACT pairs, expected 3",
                 t.trrd_l, g, n, rrd_pairs[n][g]));
          end else if (shortest_rrd[n][g] < t.trrd_l) begin
            fail("trrd_range", $sformatf("trrd_l %0d: ACTs of bank group %0d on channel %0d %0d cycles apart",
                 t.trrd_l, g, n, shortest_rrd[n][g]));
          end
        end
      end
      power_down();
    end
  endtask

  // TRCD ON EVERY BANK
  // A new row on every bank of every channel at each trcd, so that bit 5 and bit 4 of every bank's
  // tRCD timer are used. A column command may wait longer than trcd for the column timers of
  // other banks, so only the least distance is checked.
  localparam int TRCD_VALUES [6] = '{63, 33, 17, 9, 5, 3};

  task automatic test_trcd_banks();
    int row = 300;
    foreach (TRCD_VALUES[k]) begin
      timing_t t = quick_start();
      longint shortest = 1 << 30;
      t.trcd = TRCD_VALUES[k];
      configure(t);
      power_up();
      clear_log();
      log_on = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send((n + b) % NUM_PORTS, b % 2, n, b, row + b, 0);
      end
      wait_idle(4000);
      log_on = 1'b0;

      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (shortest_rcd[n][b] < shortest) shortest = shortest_rcd[n][b];
        end
      end
      $display("trcd %2d: column command %0d cycles after ACT at the least, over every channel and bank", t.trcd,
               shortest);

      // An ACT and a column on every bank
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (last_act[n][b] < 0 || shortest_rcd[n][b] == 1 << 30) begin
            fail("trcd_banks", $sformatf("trcd %0d: no ACT and column command logged for bank %0d on channel %0d",
                 t.trcd, b, n));
          end else if (shortest_rcd[n][b] < t.trcd) begin
            fail("trcd_banks", $sformatf("trcd %0d: column command to bank %0d on channel %0d %0d cycles after its ACT",
                 t.trcd, b, n, shortest_rcd[n][b]));
          end
        end
      end
      power_down();
    end
  endtask

  // FIRST APB ACCESS AFTER PCLK_RST_N
  // pclk_rst_n rises 0.4 ns after a rising pclk edge and the driver starts a read at once, so the
  // setup phase is on edge 1 counted from the release and the access phase from edge 2. The
  // reset synchronizer holds the slave in reset on edges 1 and 2, and the slave takes the access
  // on edge 3. With the mclk domain running, the acknowledge comes back within the same pclk
  // cycle, passes the two-flop synchronizer on edges 4 and 5, and pready is raised on edge 6, so
  // the transfer ends on edge 7. With the mclk domain in reset the slave waits for link_up on
  // edges 3 to 9, raises pready and pslverr on edge 10, and the transfer ends on edge 11.
  localparam int ACCESS_EDGE = 7;
  localparam int ERROR_EDGE = 11;
  int pclk_edges;
  int done_edge;
  bit done_in_access;
  bit counting;

  always @(posedge pclk) begin
    if (counting) begin
      pclk_edges++;
      if (apb_pready && done_edge < 0) begin
        done_edge = pclk_edges;
        done_in_access = apb_psel && apb_penable;
      end
    end
  end

  task automatic pclk_reset_pulse(int hold_edges);
    @(posedge pclk);
    #0.4;
    pclk_rst_n = 1'b0;
    #0.01;
    if (apb_pready !== 1'b0) fail("pclk_release", "apb_pready not low at once on pclk_rst_n");
    repeat (hold_edges) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) fail("pclk_release", "apb_pready high during pclk_rst_n");
    end
    #0.4;
    pclk_rst_n = 1'b1;
  endtask

  task automatic first_access(int expected_edge, logic [31:0] expected_data, bit expected_error);
    logic [31:0] value;
    bit error;
    bit cut;
    pclk_edges = 0;
    done_edge = -1;
    done_in_access = 1'b0;
    counting = 1'b1;
    u_apb.access(1'b0, REG_ID, '0, value, error, cut);
    counting = 1'b0;
    $display("first read after pclk_rst_n ends on edge %0d with pslverr %0d", done_edge, error);
    if (cut || !done_in_access || error != expected_error || value != expected_data || done_edge != expected_edge) begin
      fail("pclk_release", $sformatf("first read after pclk_rst_n: pready first on edge %0d (access phase %0d) with pslverr %0d data %h cut %0d, expected edge %0d pslverr %0d data %h",
           done_edge, done_in_access, error, value, cut, expected_edge, expected_error, expected_data));
    end
  endtask

  task automatic test_pclk_release();
    configure(quick_start());
    power_up();

    // Idle slave, the mclk domain running. The reset moves against mclk from round to round.
    for (int round = 0; round < 8; round++) begin
      wait_cycles(1 + round);
      pclk_reset_pulse(3);
      first_access(ACCESS_EDGE, ID_VALUE, 1'b0);
    end

    // Reset in the access phase of a read, and in mid-traffic
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send(p, p % 2, n, 4 * p + n % 4, 400 + round, 0);
      end
      fork
        begin
          logic [31:0] ignored;
          bit error;
          bit cut;
          u_apb.access(1'b0, REG_STATUS, '0, ignored, error, cut);
        end
        begin
          wait (apb_penable === 1'b1);
          repeat (round) @(posedge pclk);
          if (idle_now()) fail("pclk_release", "no request in flight at the pclk reset");
          pclk_reset_pulse(3);
        end
      join
      first_access(ACCESS_EDGE, ID_VALUE, 1'b0);
    end
    wait_idle(4000);

    // The mclk domain in reset
    @(negedge mclk);
    #0.2;
    mclk_rst_n = 1'b0;
    wait_cycles(4);
    u_sb.lose_all(1'b0);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.flush(n);
    cfg = reset_timing();
    for (int round = 0; round < 2; round++) begin
      pclk_reset_pulse(3);
      first_access(ERROR_EDGE, 32'h0, 1'b1);
    end
    @(negedge mclk);
    #0.3;
    mclk_rst_n = 1'b1;
    wait_cycles(16);
    configure(quick_start());
    power_up();
  endtask

  // RUN CONTROL
  string test_name;
  longint watchdog_cycles;

  always @(negedge mclk) begin
    if (cycle > watchdog_cycles) begin
      fail("bench", $sformatf("watchdog after %0d cycles in test %s", watchdog_cycles, test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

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

  // Each test runs from its own initial block, which keeps the compiled functions small.
  logic test_running = 1'b0;
  logic test_done = 1'b0;

  initial begin wait (test_running); if (test_name == "trrd_range") begin test_trrd_range(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "trcd_banks") begin test_trcd_banks(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "pclk_release") begin test_pclk_release(); test_done = 1'b1; end end

  initial begin
    cycle = 0;
    error_count = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    cfg = reset_timing();
    map = '0;
    account_window = 1'b0;
    checks_on = 1'b0;
    regulator_on = 1'b0;
    regulator_count = 0;
    log_on = 1'b0;
    counting = 1'b0;
    pclk_edges = 0;
    done_edge = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "trrd_range";
    watchdog_cycles = 60000;

    start_bench();
    if (!(test_name inside {"trrd_range", "trcd_banks", "pclk_release"})) begin
      fail("bench", {"unknown test ", test_name});
    end else begin
      test_running = 1'b1;
      wait (test_done);
    end

    wait_idle(20000);
    wait_cycles(100);
    $display("test %s: %0d cycles, %0d requests, %0d sectors issued", test_name, cycle, u_sb.accepted_total,
             u_sb.sectors_issued);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

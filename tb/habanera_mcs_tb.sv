`timescale 1ns/1ps

module habanera_mcs_tb;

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
    period = 1.1428;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.1428;
    mclk_half = period / 2.0;

    // The first edge comes after every initial block has run, whatever the starting values.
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
  bit supply_fault;
  int regulator_off_delay;
  int regulator_on_delay;
  int regulator_count;

  always @(negedge mclk) begin
    if (regulator_on) begin
      if (supply_fault) begin
        pwr_good = 1'b0;
        regulator_count = 0;
      end else if (pwr_off_req == pwr_good) begin
        regulator_count++;
        if (pwr_off_req && regulator_count >= regulator_off_delay) begin
          pwr_good = 1'b0;
          regulator_count = 0;
        end else if (!pwr_off_req && regulator_count >= regulator_on_delay) begin
          pwr_good = 1'b1;
          regulator_count = 0;
        end
      end else begin
        regulator_count = 0;
      end
    end
  end

  // PORT AND SUPPLY CHECKS
  bit ready_forbidden;                 // set from a reset or fault until power-up is asked for
  int good_low_cycles;
  int reset_edges;
  bit off_req_before;
  bit good_fell;
  bit reset_since_request;
  logic ready3_before;
  longint ready_fall_cycle;
  int off_req_rises;
  int srx_seen;
  longint srx_cycle;
  int sre_seen;
  longint sre_cycle;
  bit good_before;
  longint good_rise_cycle;

  always @(posedge mclk) begin
    reset_edges = mclk_rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge mclk) begin
    if (checks_on) begin
      good_low_cycles = pwr_good ? 0 : good_low_cycles + 1;
      if (scan_out != 0) fail("ports", $sformatf("scan_out %h with test_mode low", scan_out));
      if (l2_ready != 0 && (pwr_off_req || good_low_cycles > ISOLATION_DELAY)) begin
        fail("ports", $sformatf("l2 ready %b while the channels are isolated", l2_ready));
      end
      if (l2_ready != 0 && (ready_forbidden || !mclk_rst_n)) begin
        fail("ports", $sformatf("l2 ready %b after a reset or fault, before power-up was asked for", l2_ready));
      end
      if (l2_ready != 0 && channel_started != 8'hFF) begin
        fail("ports", $sformatf("l2 ready %b while channels %b have not finished their start sequence", l2_ready,
             ~channel_started));
      end
      if (reset_edges >= 2 && pwr_off_req) fail("ports", "pwr_off_req high during mclk_rst_n");

      // Regulator handshake
      if (!mclk_rst_n) reset_since_request = 1'b1;
      if (pwr_off_req && !off_req_before) begin
        if (!pwr_good) fail("ports", "pwr_off_req raised while pwr_good is low");
        good_fell = 1'b0;
        reset_since_request = 1'b0;
        off_req_rises++;
      end
      if (!pwr_good) good_fell = 1'b1;
      if (!pwr_off_req && off_req_before && !good_fell && !reset_since_request) begin
        fail("ports", "pwr_off_req dropped before pwr_good fell");
      end
      off_req_before = pwr_off_req;

      if (ch_cmd[0][43] && ch_cmd[0][42:40] == OP_SRX) begin
        srx_seen++;
        srx_cycle = cycle;
      end
      if (ch_cmd[0][43] && ch_cmd[0][42:40] == OP_SRE) begin
        sre_seen++;
        sre_cycle = cycle;
      end

      // Channels start only after pwr_good has been high for 64 cycles
      if (pwr_good && !good_before) good_rise_cycle = cycle;
      good_before = pwr_good;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (ch_cmd[n][43] && ch_cmd[n][42:40] == OP_SRX && cycle - good_rise_cycle < 64) begin
          fail("sequencer", $sformatf("SRX on channel %0d %0d cycles after pwr_good rose", n, cycle - good_rise_cycle));
        end
      end

      // Start of a drain, seen on an idle port
      if (!l2_ready[3] && ready3_before) ready_fall_cycle = cycle;
      ready3_before = l2_ready[3];
    end
  end

  // ACTIVATE LOG
  bit act_log_on;
  logic [17:0] act_log [8][$];          // bank, row

  always @(negedge mclk) begin
    if (act_log_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.row_valid && c.row_op == OP_ACT) act_log[n].push_back({c.row_bank, c.row_addr});
      end
    end
  end

  // COMMAND TRACE
  // +trace_channel=N prints every command of channel N from cycle +trace_from on.
  int trace_channel;
  longint trace_from;
  initial begin
    if (!$value$plusargs("trace_channel=%d", trace_channel)) trace_channel = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
  end
  always @(negedge mclk) begin
    if (trace_channel >= 0 && cycle >= trace_from && ch_cmd[trace_channel] != 0) begin
      command_t c;
      c = command_t'(ch_cmd[trace_channel]);
      $display("TRACE %0d row %0d %s b%0d r%0d col %0d %s b%0d tag %0d", cycle, c.row_valid, op_name(c.row_op), c.row_bank,
               c.row_addr, c.col_valid, c.col_write ? "WR" : "RD", c.col_bank, c.col_tag);
    end
  end

  // ROW CHURN
  // The list-protocol model allows no more than eight row commands in a row without a column
  // command, so more than four activates of one bank without a column command to it fail.
  localparam int ROW_CHURN_LIMIT = 4;
  bit churn_check_on;
  int row_churn [8][16];

  always @(negedge mclk) begin
    if (churn_check_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid) row_churn[n][c.col_bank] = 0;
        if (c.row_valid && c.row_op == OP_ACT) begin
          row_churn[n][c.row_bank]++;
          if (row_churn[n][c.row_bank] == ROW_CHURN_LIMIT + 1) begin
            fail("refresh", $sformatf("channel %0d sent %0d ACT to bank %0d without a column command", n,
                 row_churn[n][c.row_bank], c.row_bank));
          end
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

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] care);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & care) != (expected & care)) begin
      fail("registers", $sformatf("%h reads %h, expected %h (bits %h)", address, value, expected, care));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit cut;
    u_apb.access(write, address, value, ignored, error, cut);
    if (!error || cut) begin
      fail("apb", $sformatf("%s at %h ended with pslverr %0d cut %0d, expected an error", write ? "write" : "read",
           address, error, cut));
    end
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
    reg_write(REG_PHASE0, phase0_word(t));
    reg_write(REG_PHASE1, phase1_word(t));
    reg_write(REG_PHASE2, 32'(t.row_wait));
    reg_write(REG_CREDIT, 32'(t.credit_init));
    cfg = t;
    cfg.row_wait = int'(stored_value(REG_PHASE2, 32'(t.row_wait)));
    u_hub.set_capacity(t.credit_init);
  endtask

  task automatic set_map(address_map_t m);
    reg_write(REG_MAP_CH0_LO, m.channel_mask[0][31:0]);
    reg_write(REG_MAP_CH0_HI, 32'(m.channel_mask[0][41:32]));
    reg_write(REG_MAP_CH1_LO, m.channel_mask[1][31:0]);
    reg_write(REG_MAP_CH1_HI, 32'(m.channel_mask[1][41:32]));
    reg_write(REG_MAP_CH2_LO, m.channel_mask[2][31:0]);
    reg_write(REG_MAP_CH2_HI, 32'(m.channel_mask[2][41:32]));
    reg_write(REG_MAP_CTRL, 32'(m.bank_xor));
    map = m;
  endtask

  task automatic wait_state(int state, int limit);
    logic [31:0] status;
    longint start = cycle;
    while (1) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == ST_RUN && status[15:8] != 0) begin
        fail("sequencer", $sformatf("STATUS.self_refresh set in RUN (%h)", status));
      end
      if (status[2:0] == 3'd7) fail("sequencer", "STATUS.state reads the unused code 7");
      if (int'(status[2:0]) == state) return;
      if (cycle - start > limit) begin
        fail("sequencer", $sformatf("state %0d not reached within %0d cycles, STATUS %h", state, limit, status));
        return;
      end
      wait_cycles(4);
    end
  endtask

  task automatic power_up();
    logic [31:0] status;
    ready_forbidden = 1'b0;
    reg_write(REG_PWR_CTRL, 32'd1);
    wait_state(ST_RUN, 6000);
    reg_read(REG_STATUS, status);
    if (!status[5]) fail("sequencer", $sformatf("STATUS.accepting low in RUN (%h)", status));
    if (status[3]) fail("sequencer", $sformatf("STATUS.pwr_fault set in RUN (%h)", status));
  endtask

  task automatic power_down();
    reg_write(REG_PWR_CTRL, 32'd0);
    wait_state(ST_OFF, 30000);
    wait_cycles(2);
    if (!pwr_off_req || pwr_good) begin
      fail("sequencer", $sformatf("OFF after power-down with pwr_off_req %b pwr_good %b", pwr_off_req, pwr_good));
    end
    if (l2_ready != 0) fail("sequencer", "L2 ready high in OFF");
  endtask

  // Block reset between edges
  task automatic assert_mclk_reset(real offset);
    #(offset);
    mclk_rst_n = 1'b0;
    #0.01;
    if (l2_ready != 0) fail("ports", $sformatf("l2 ready %b not low at once on mclk_rst_n", l2_ready));
    ready_forbidden = 1'b1;
    @(negedge mclk);
    if (l2_ready != 0) fail("ports", $sformatf("l2 ready %b during mclk_rst_n", l2_ready));
    @(negedge mclk);
    u_sb.lose_all(1'b0);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.flush(n);
    cfg = reset_timing();
    map = '0;
    u_hub.set_capacity(cfg.credit_init);
  endtask

  // The APB slave learns through a synchronizer that the mclk domain has left reset, so the
  // bench waits before its next access.
  task automatic release_mclk_reset();
    @(negedge mclk);
    #0.3;
    mclk_rst_n = 1'b1;
    wait_cycles(16);
  endtask

  // Unexpected fall of pwr_good
  task automatic pull_supply();
    @(negedge mclk);
    #0.2;
    supply_fault = 1'b1;
    pwr_good = 1'b0;
    wait_cycles(ISOLATION_DELAY + 2);
    u_sb.lose_all(1'b1);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.supply_fault(n);
    ready_forbidden = 1'b1;
  endtask

  // REQUESTS
  task automatic send_line(int port, bit write, logic [3:0] mask, logic [48:0] line, longint not_before,
                           output int tag);
    location_t loc = locate(line, map);
    request_t r;
    tag = u_sb.allocate_tag(int'(loc.channel));
    while (tag < 0) begin
      @(negedge mclk);
      tag = u_sb.allocate_tag(int'(loc.channel));
    end
    r.write = write;
    r.mask = mask;
    r.tag = 10'(tag);
    r.line = line;
    u_l2.push(port, r, not_before);
  endtask

  task automatic send(int port, bit write, logic [3:0] mask, int channel, int bank, int row, int column,
                      output int tag);
    send_line(port, write, mask, line_at(place(channel, bank, row, column), 24'($urandom()), map), 0, tag);
  endtask

  task automatic send_at(int port, bit write, logic [3:0] mask, int channel, int bank, int row, int column,
                         longint not_before, output int tag);
    send_line(port, write, mask, line_at(place(channel, bank, row, column), 24'($urandom()), map), not_before, tag);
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
        fail("bench", $sformatf("%0d requests still pending after %0d cycles (%0d at the ports)", u_sb.pending_total(),
             limit, u_l2.waiting_total()));
        return;
      end
    end
  endtask

  // STREAMING TRAFFIC
  // Three sequential streams per port
  bit traffic_on [NUM_PORTS];
  int traffic_write_pct;
  int traffic_partial_pct;
  logic [7:0] traffic_channels;

  task automatic stream_port(int port);
    logic [48:0] line [3];
    int left [3];
    bit write [3];
    int tag;
    for (int s = 0; s < 3; s++) left[s] = 0;
    while (traffic_on[port]) begin
      if (u_l2.waiting(port) < 3) begin
        int s;
        logic [3:0] mask;
        s = $urandom_range(2, 0);
        if (left[s] == 0) begin
          line[s] = line_at(place($urandom_range(7, 0), $urandom_range(15, 0), $urandom_range(16383, 0), 0),
                            24'($urandom()), map);
          left[s] = $urandom_range(384, 64);
          write[s] = $urandom_range(99, 0) < traffic_write_pct;
        end
        while (!traffic_channels[locate(line[s], map).channel]) line[s] = line[s] + 49'd16;
        mask = ($urandom_range(99, 0) < traffic_partial_pct) ? 4'($urandom_range(15, 1)) : 4'hF;
        send_line(port, write[s], mask, line[s], 0, tag);
        line[s] = line[s] + 49'd1;
        left[s]--;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_streams(logic [3:0] ports);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (ports[p]) begin
        automatic int port = p;
        traffic_on[port] = 1'b1;
        fork
          stream_port(port);
        join_none
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < NUM_PORTS; p++) traffic_on[p] = 1'b0;
    wait_cycles(2);
  endtask

  // Row hits from one port
  bit hits_on [NUM_PORTS];

  task automatic hit_port(int port, int channel, int first_bank, int banks, int row, bit write);
    int k = 0;
    int tag;
    while (hits_on[port]) begin
      if (u_l2.waiting(port) < 3) begin
        send(port, write, 4'hF, channel, first_bank + k % banks, row, (k / banks) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_hits(int port, int channel, int first_bank, int banks, int row);
    hits_on[port] = 1'b1;
    fork
      hit_port(port, channel, first_bank, banks, row, 1'b0);
    join_none
  endtask

  task automatic start_write_hits(int port, int channel, int first_bank, int banks, int row);
    hits_on[port] = 1'b1;
    fork
      hit_port(port, channel, first_bank, banks, row, 1'b1);
    join_none
  endtask

  task automatic stop_hits();
    for (int p = 0; p < NUM_PORTS; p++) hits_on[p] = 1'b0;
    wait_cycles(2);
  endtask

  // Row hits on channels port and port + 4 from one port
  // A nonzero hits_backlog holds each channel to that many requests in flight, so the hit lists
  // stay in the table without filling the queue.
  int hits_backlog;

  task automatic pair_port(int port, int first_bank, int banks, int stride, int row, bit write);
    int k = 0;
    int tag;
    while (hits_on[port]) begin
      int channel = port + 4 * (k % 2);
      if (u_l2.waiting(port) < 3 && (hits_backlog == 0 || u_sb.pending_on(channel) < hits_backlog)) begin
        int step = k / 2;
        send(port, write, 4'hF, channel, first_bank + stride * (step % banks), row, (step / banks) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_pair_hits(int port, int first_bank, int banks, int stride, int row, bit write);
    hits_on[port] = 1'b1;
    fork
      pair_port(port, first_bank, banks, stride, row, write);
    join_none
  endtask

  task automatic start_all_hits(int first_bank, int banks, int row, bit write);
    for (int p = 0; p < NUM_PORTS; p++) start_pair_hits(p, first_bank, banks, 1, row, write);
  endtask

  // Column commands per cycle on every channel
  task automatic measure_shares(int window, output real shares [8]);
    longint start_count [8];
    for (int n = 0; n < NUM_CHANNELS; n++) start_count[n] = col_count[n];
    wait_cycles(window);
    for (int n = 0; n < NUM_CHANNELS; n++) shares[n] = 100.0 * real'(col_count[n] - start_count[n]) / real'(window);
  endtask

  function automatic timing_t quick_start();
    timing_t t = reset_timing();
    t.txs = 24;
    return t;
  endfunction

  // WORKLOAD
  // At this window three seeds agreed within a point on the frozen RTL. +window shortens it for
  // quick local runs.
  int workload_window;

  task automatic test_workload();
    localparam int WARMUP = 1500;
    longint start_count [8];
    longint start_reads [8];
    longint queued [8];
    longint start_empty [8];
    longint start_acts [8];
    longint start_turns [8];
    real share;
    real least = 100.0;
    configure(reset_timing());
    power_up();
    u_hub.set_delay(16, 32);
    traffic_write_pct = 35;
    traffic_partial_pct = 15;
    start_streams(4'hF);
    wait_cycles(WARMUP);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      start_count[n] = col_count[n];
      start_reads[n] = read_count[n];
      queued[n] = 0;
      start_empty[n] = u_hub.empty_cycles[n];
      start_acts[n] = act_count[n];
      start_turns[n] = turn_count[n];
    end
    account_window = 1'b1;
    for (int k = 0; k < workload_window / 10; k++) begin
      wait_cycles(10);
      for (int n = 0; n < NUM_CHANNELS; n++) queued[n] += u_sb.pending_on(n);
    end
    account_window = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      share = 100.0 * real'(col_count[n] - start_count[n]) / real'(workload_window);
      $display("channel %0d: column share %0.1f%%, reads %0.1f%%, %0.0f requests pending, no read credit %0.1f%%",
               n, share, 100.0 * real'(read_count[n] - start_reads[n]) / real'(col_count[n] - start_count[n]),
               real'(queued[n]) / real'(workload_window / 10), 100.0 * real'(u_hub.empty_cycles[n] - start_empty[n]) / workload_window);
      $display("           %0d ACT and %0d turnarounds per 1000 cycles", (act_count[n] - start_acts[n]) * 1000 / workload_window,
               (turn_count[n] - start_turns[n]) * 1000 / workload_window);
      if (share < least) least = share;
    end
    stop_streams();
    wait_idle(30000);
    $display("FIGURE col_util_min_pct %0.1f", least);
  endtask

  // IDLE LATENCY
  task automatic test_latency();
    timing_t t = quick_start();
    int worst = 0;
    int tag;
    t.trefipb = 1023;
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) send(0, 1'b0, 4'hF, n, n, 100 + n, 0, tag);
    wait_idle(2000);
    for (int write = 0; write < 2; write++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          bit measured = 1'b0;
          for (int attempt = 0; attempt < 3 && !measured; attempt++) begin
            int latency;
            wait_cycles(24);
            send(p, 1'(write), 4'hF, n, n, 100 + n, 1 + p + 4 * write, tag);
            wait_idle(1000);
            if (!u_sb.row_hit(n, tag)) continue;
            measured = 1'b1;
            latency = int'(u_sb.first_issue(n, tag) - u_sb.acceptance(n, tag));
            if (latency > worst) worst = latency;
            if (latency > LATENCY_LIMIT) begin
              fail("latency", $sformatf("%s from port %0d to open row on channel %0d took %0d cycles",
                   write ? "write" : "read", p, n, latency));
            end
          end
          if (!measured) fail("latency", $sformatf("row on channel %0d did not stay open for a measurement", n));
        end
      end
    end

    // Every bank of every channel, the channels at once
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (b != n) send(n % 4, 1'b0, 4'hF, n, b, 100 + n, 0, tag);
      end
    end
    wait_idle(2000);
    for (int k = 0; k < 2 * NUM_BANKS; k++) begin
      bit write = k >= NUM_BANKS;
      int tags [8];
      bit measured [8];
      int left = NUM_CHANNELS;
      for (int n = 0; n < NUM_CHANNELS; n++) measured[n] = 1'b0;
      for (int attempt = 0; attempt < 3 && left > 0; attempt++) begin
        wait_cycles(24);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          if (!measured[n]) send((n + k) % 4, write, 4'hF, n, (n + k) % 16, 100 + n, k % 16, tags[n]);
        end
        wait_idle(1000);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          int latency;
          if (measured[n] || !u_sb.row_hit(n, tags[n])) continue;
          measured[n] = 1'b1;
          left--;
          latency = int'(u_sb.first_issue(n, tags[n]) - u_sb.acceptance(n, tags[n]));
          if (latency > worst) worst = latency;
          if (latency > LATENCY_LIMIT) begin
            fail("latency", $sformatf("%s to the open row of bank %0d on channel %0d took %0d cycles",
                 write ? "write" : "read", (n + k) % 16, n, latency));
          end
        end
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (!measured[n]) fail("latency", $sformatf("bank %0d on channel %0d closed under every measurement", (n + k) % 16, n));
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
  endtask

  // PHASE CONTROL
  task automatic test_phase();
    timing_t t = quick_start();
    int tag;
    int write_tag;
    int read_tag;
    int tags [16];
    longint taken;
    longint bound;
    t.trtw = 24;
    t.wr_high = 16;
    t.wr_low = 4;
    t.wr_age = 300;
    configure(t);
    power_up();

    // Lone write below the watermark
    send(0, 1'b1, 4'hF, 1, 3, 100, 2, tag);
    wait_idle(2000);
    if (u_sb.completion(1, tag) - u_sb.acceptance(1, tag) > t.wr_age / 2) begin
      fail("phase", $sformatf("lone write took %0d cycles, as if it waited for the age limit",
           u_sb.completion(1, tag) - u_sb.acceptance(1, tag)));
    end

    // Read behind a write in one list
    send(1, 1'b1, 4'hF, 2, 5, 7, 1, write_tag);
    send(1, 1'b0, 4'hF, 2, 5, 7, 1, read_tag);
    wait_idle(2000);
    if (u_sb.completion(2, read_tag) - u_sb.acceptance(2, write_tag) > t.wr_age / 2) begin
      fail("phase", "read behind a write in one list waited for the age limit");
    end

    // Write-only burst below the watermark
    for (int k = 0; k < 10; k++) send(2, 1'b1, 4'hF, 3, k % 6, 20 + k, k, tags[k]);
    wait_idle(2000);
    for (int k = 0; k < 10; k++) begin
      if (u_sb.completion(3, tags[k]) - u_sb.acceptance(3, tags[k]) > t.wr_age - 50) begin
        fail("phase", $sformatf("write %0d of a short burst waited for the age limit", k));
      end
    end

    // Aged write under continuous reads to other banks
    start_all_hits(0, 4, 10, 1'b0);
    wait_cycles(300);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      send(n % 4, 1'b1, 4'b0001, n, 8, 50, 3, tags[2 * n]);
      send(n % 4, 1'b0, 4'b0001, n, 8, 50, 3, tags[2 * n + 1]);
    end
    bound = t.wr_age + 200 + t.trtw + t.trp + t.trcd + t.trfcpb;
    wait_cycles(t.wr_age + 400);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      write_tag = tags[2 * n];
      taken = u_sb.acceptance(n, write_tag);
      if (u_sb.completion(n, write_tag) < 0 || u_sb.completion(n, write_tag) - taken > bound) begin
        fail("phase", $sformatf("aged write on channel %0d not issued within %0d cycles of acceptance at %0d", n, bound,
             taken));
      end
      if (u_sb.completion(n, write_tag) >= 0 && u_sb.first_issue(n, write_tag) - taken < t.wr_age) begin
        fail("phase", $sformatf("lone write on channel %0d issued %0d cycles after acceptance while reads were ready",
             n, u_sb.first_issue(n, write_tag) - taken));
      end
    end
    stop_hits();
    wait_idle(20000);

    // A read waiting under a backlog of writes ends the write phase after rd_starve, and the read
    // phase then holds until the read issues. The read goes to a closed bank, so it may wait for
    // its own ACT, a refresh of that bank and the turnaround on top of the port latency. The
    // stream stops before the reads are sent, so that no write is ahead of them at the ports.
    start_all_hits(0, 4, 14, 1'b1);
    wait_cycles(500);
    stop_hits();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (u_sb.pending_on(n) * 4 < t.rd_starve + 100) begin
        fail("phase", $sformatf("only %0d writes queued on channel %0d to starve a read", u_sb.pending_on(n), n));
      end
      send(n % 4, 1'b0, 4'b0001, n, 8, 51, 4, tags[n]);
    end
    bound = t.rd_starve + 2 * LATENCY_LIMIT + t.twtr + t.trp + t.trfcpb + t.trcd + 8;
    wait_cycles(bound + 100);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      read_tag = tags[n];
      if (n == 0) $display("read under a write backlog issued %0d cycles after acceptance, bound %0d",
                           u_sb.completion(n, read_tag) - u_sb.acceptance(n, read_tag), bound);
      taken = u_sb.acceptance(n, read_tag);
      if (u_sb.completion(n, read_tag) < 0 || u_sb.completion(n, read_tag) - taken > bound) begin
        fail("phase", $sformatf("read under a write backlog on channel %0d not issued within %0d cycles of acceptance at %0d",
             n, bound, taken));
      end
    end
    wait_idle(20000);

    // High watermark while reads are ready, with a long turnaround
    start_hits(0, 5, 0, 2, 12);
    start_hits(1, 5, 2, 2, 13);
    wait_cycles(400);
    stop_hits();
    for (int k = 0; k < t.wr_high; k++) send(2, 1'b1, 4'hF, 5, 8 + k % 4, 60 + k % 4, k / 4, tags[k]);
    watch_write_batch(5, tags[t.wr_high - 1], t);
    wait_idle(20000);

    // Write batches to an open row on every channel while reads still stream, so the phase
    // turns in the cycle after a read
    start_all_hits(0, 4, 12, 1'b0);
    for (int batch = 0; batch < 3; batch++) begin
      wait_cycles(200);
      for (int k = 0; k < t.wr_high; k++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b1, 4'hF, n, 8, 70 + batch, k, tag);
      end
    end
    wait_cycles(300);
    stop_hits();
    wait_idle(20000);
    longest_limits();
    rescue_chain(1'b1);
    rescue_chain(1'b0);
    rescue_holds_phase();
    read_turns();
  endtask

  // LONGEST LIMITS
  // With wr_age, rd_starve and row_wait all at 1023, a request of the other direction waits on a
  // bank whose open row takes steady hits. It cannot turn the phase, because its own bank cannot
  // be opened, so it is served only when row_wait closes the hit row. tXS of 0 starts the channels.
  task automatic longest_limits();
    timing_t t = quick_start();
    int tags [8];
    longint taken;
    longint bound;
    t.txs = 0;
    t.wr_age = 1023;
    t.rd_starve = 1023;
    t.row_wait = 1023;
    t.trefipb = 1023;
    power_down();
    configure(t);
    power_up();
    bound = t.row_wait + 2 * LATENCY_LIMIT + t.tras + t.trtp + t.twr + 2 * t.trp + t.trfcpb + t.trcd + t.twtr + t.trtw + 32;
    for (int write = 0; write < 2; write++) begin
      string kind = write ? "write" : "read";
      start_all_hits(4, 1, 30, 1'(!write));
      wait_cycles(100);
      for (int n = 0; n < NUM_CHANNELS; n++) send((n + 1) % 4, 1'(write), 4'b0001, n, 4, 31, 0, tags[n]);
      wait_cycles(bound + 50);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        taken = u_sb.acceptance(n, tags[n]);
        if (taken < 0 || u_sb.first_issue(n, tags[n]) < 0 || u_sb.first_issue(n, tags[n]) - taken > bound) begin
          fail("phase", $sformatf("%s behind hits of the other direction on channel %0d, taken at %0d, not issued within %0d cycles",
               kind, n, taken, bound));
        end
      end
      stop_hits();
      wait_idle(20000);
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // Write batch at the high watermark
  task automatic watch_write_batch(int channel, int last_tag, timing_t t);
    longint last_taken = -1;
    longint first_write = -1;
    int writes = 0;
    bit done = 1'b0;
    longint bound;
    for (int k = 0; k < 4000 && !done; k++) begin
      command_t c;
      @(negedge mclk);
      c = command_t'(ch_cmd[channel]);
      if (last_taken < 0) last_taken = u_sb.acceptance(channel, last_tag);
      if (c.col_valid && c.col_write) begin
        if (first_write < 0) first_write = cycle;
        writes++;
      end
      if (c.col_valid && !c.col_write && first_write >= 0) done = 1'b1;
    end
    bound = 100 + t.trtw + t.trp + t.trcd + t.trfcpb;
    if (first_write < 0 || last_taken < 0 || first_write - last_taken > bound) begin
      fail("phase", $sformatf("first WR of a batch at the high watermark at %0d, last write taken at %0d (bound %0d)",
           first_write, last_taken, bound));
    end
    if (writes < (t.wr_high - t.wr_low) * 4 - 4) begin
      fail("phase", $sformatf("write phase at the high watermark ended after %0d WR", writes));
    end
  endtask

  // ACTIVATION ORDER
  // After power-up every bank is closed and the four-activate window binds, so each ACT goes to
  // the oldest list waiting on a closed bank. A new row on each of the 16 banks, then a second
  // row on each, must be activated in the order in which the channel received them. Each
  // channel's requests come from one port, which keeps their order.
  task automatic activation_order();
    timing_t t = quick_start();
    logic [17:0] expected [8][$];
    int banks [16];
    int tag;
    t.trcd = 4;
    t.trp = 4;
    t.tras = 8;
    t.trc = 12;
    t.trtp = 2;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 63;
    t.trefipb = 1023;
    t.row_wait = 1023;
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) act_log[n].delete();
    act_log_on = 1'b1;
    for (int b = 0; b < 16; b++) banks[b] = b;
    for (int round = 0; round < 2; round++) begin
      banks.shuffle();
      for (int k = 0; k < 16; k++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          int bank = banks[(k + n) % 16];
          int row = 600 + 10 * round + n;
          expected[n].push_back({4'(bank), 14'(row)});
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
          send(p, 1'b0, 4'b0001, p, banks[(k + p) % 16], 600 + 10 * round + p, 0, tag);
          send(p, 1'b0, 4'b0001, p + 4, banks[(k + p + 4) % 16], 600 + 10 * round + p + 4, 0, tag);
        end
      end
    end
    wait_idle(5000);
    act_log_on = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (act_log[n].size() != 32) fail("lists", $sformatf("channel %0d sent %0d ACT for 32 new rows", n, act_log[n].size()));
      for (int k = 0; k < 32 && k < act_log[n].size(); k++) begin
        if (act_log[n][k] != expected[n][k]) begin
          fail("lists", $sformatf("ACT %0d on channel %0d to bank %0d row %0d, oldest list waits on bank %0d row %0d", k,
               n, act_log[n][k][17:14], act_log[n][k][13:0], expected[n][k][17:14], expected[n][k][13:0]));
          break;
        end
      end
    end
    power_down();
  endtask

  // OLDEST LIST FIRST
  // Single-sector reads to new rows, one port per channel, so each request is its own list and
  // the channel receives them in acceptance order. Every ACT must go to the oldest list whose
  // bank is closed and free of tRP and tRC. A list is judged only once it, and its bank's
  // readiness, are OLDEST_SLACK cycles old, to allow for the pipeline from the ports to the
  // picker. The check stops on a channel's first REFPB, after which a bank in refresh turn
  // is held back.
  localparam int OLDEST_SLACK = 16;

  typedef struct {
    int     tag;
    int     bank;
    int     row;
    longint taken;
  } waiting_t;

  bit oldest_check_on;
  waiting_t oldest_waiting [8][$];
  bit oldest_open [8][16];
  longint oldest_close [8][16];
  longint oldest_act [8][16];
  bit oldest_refreshed [8];
  int oldest_checked [8];

  always @(negedge mclk) begin
    if (oldest_check_on) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (accepted[p]) begin
          request_t r;
          location_t loc;
          waiting_t w;
          r = request_t'(accepted_data[p]);
          loc = locate(r.line, map);
          w.tag = int'(r.tag);
          w.bank = int'(loc.bank);
          w.row = int'(loc.row);
          w.taken = accepted_cycle[p];
          oldest_waiting[loc.channel].push_back(w);
        end
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid) begin
          for (int k = 0; k < oldest_waiting[n].size(); k++) begin
            if (oldest_waiting[n][k].tag == int'(c.col_tag)) begin
              oldest_waiting[n].delete(k);
              break;
            end
          end
        end
        if (c.row_valid && c.row_op == OP_REFPB) oldest_refreshed[n] = 1'b1;
        if (c.row_valid && c.row_op == OP_PRE) begin
          oldest_open[n][c.row_bank] = 1'b0;
          oldest_close[n][c.row_bank] = cycle;
        end
        if (c.row_valid && c.row_op == OP_ACT) begin
          if (!oldest_refreshed[n]) check_oldest_act(n, int'(c.row_bank), int'(c.row_addr));
          oldest_open[n][c.row_bank] = 1'b1;
          oldest_act[n][c.row_bank] = cycle;
        end
      end
    end
  end

  function automatic void check_oldest_act(int n, int bank, int row);
    longint settled = cycle - OLDEST_SLACK;
    oldest_checked[n]++;
    foreach (oldest_waiting[n][k]) begin
      waiting_t w = oldest_waiting[n][k];
      if (w.bank == bank && w.row == row) return;
      if (!oldest_open[n][w.bank] && w.taken <= settled && oldest_close[n][w.bank] + spacing(cfg.trp) <= settled
          && oldest_act[n][w.bank] + spacing(cfg.trc) <= settled) begin
        fail("lists", $sformatf("channel %0d ACT to bank %0d row %0d while the older list of bank %0d row %0d waits", n,
             bank, row, w.bank, w.row));
        return;
      end
    end
    fail("lists", $sformatf("channel %0d ACT to bank %0d row %0d, which no request waits for", n, bank, row));
  endfunction

  task automatic oldest_first();
    timing_t t = quick_start();
    int tag;
    t.trcd = 4;
    t.trp = 4;
    t.tras = 6;
    t.trc = 10;
    t.trtp = 2;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 40;
    t.trefipb = 1023;
    t.row_wait = 1023;
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      oldest_waiting[n].delete();
      oldest_refreshed[n] = 1'b0;
      oldest_checked[n] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        oldest_open[n][b] = 1'b0;
        oldest_close[n][b] = cycle;
        oldest_act[n][b] = cycle - 1000;
      end
    end
    oldest_check_on = 1'b1;
    for (int k = 0; k < 128; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        send(p, 1'b0, 4'(1 << $urandom_range(3, 0)), p + 4 * (k % 2), $urandom_range(15, 0), 1000 + k, 0, tag);
      end
    end
    wait_idle(5000);
    oldest_check_on = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (oldest_checked[n] < 40) begin
        fail("lists", $sformatf("only %0d ACT on channel %0d judged before its first refresh", oldest_checked[n], n));
      end
    end
    $display("ACT judged for the oldest list: %0d on channel 0", oldest_checked[0]);
    power_down();
  endtask

  // ROTATION OF THE OLDEST LIST
  // Four lists of single-sector reads in each of bank groups 0 to 2. Read credits are held until
  // every list is queued and its row is open. Within one bank group the picker then serves the
  // oldest list until it has completed 16 requests and moved behind the others, so every list's
  // first run is exactly 16 requests, in the order in which the lists were made. In the second
  // round lists on group 3 are made first and held by the credits, so that the lists under test
  // take the upper half of the row-group table.
  localparam int ROTATION_COUNT = 16;
  localparam int ROTATION_LENGTH = ROTATION_COUNT + 2;

  bit rotation_on;
  int rotation_list [8][int];           // tag to list, 4 * group + rank
  int runs [8][3];                      // runs seen, of which the first four are kept
  int run_list [8][3][4];
  int run_length [8][3][4];

  always @(negedge mclk) begin
    if (rotation_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        int list;
        int group;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid && rotation_list[n].exists(int'(c.col_tag))) begin
          list = rotation_list[n][int'(c.col_tag)];
          group = list / 4;
          if (runs[n][group] > 0 && runs[n][group] <= 4 && run_list[n][group][runs[n][group] - 1] == list) begin
            run_length[n][group][runs[n][group] - 1]++;
          end else if (runs[n][group] < 4) begin
            run_list[n][group][runs[n][group]] = list;
            run_length[n][group][runs[n][group]] = 1;
            runs[n][group]++;
          end else begin
            runs[n][group] = 5;
          end
        end
      end
    end
  end

  task automatic rotation();
    timing_t t = quick_start();
    int tag;
    longint limit;
    bit ready;
    t.trcd = 4;
    t.trp = 4;
    t.tras = 8;
    t.trc = 12;
    t.trtp = 2;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 16;
    t.trefipb = 1023;
    t.row_wait = 1023;
    t.credit_init = 16;
    configure(t);
    power_up();
    u_hub.set_delay(4, 8);
    for (int round = 0; round < 2; round++) begin
      int fillers = round * 12;
      int row = 2000 + round;

      // Every read credit home, then every one in use
      limit = cycle + 2000;
      ready = 1'b0;
      while (!ready && cycle < limit) begin
        wait_cycles(4);
        ready = 1'b1;
        for (int n = 0; n < NUM_CHANNELS; n++) ready &= u_hub.in_use(n) == 0;
      end
      for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b1);
      for (int k = 0; k < t.credit_init; k++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b0, 4'b0001, n, 15, 900 + round, k % 16, tag);
      end
      limit = cycle + 2000;
      ready = 1'b0;
      while (!ready && cycle < limit) begin
        wait_cycles(4);
        ready = 1'b1;
        for (int n = 0; n < NUM_CHANNELS; n++) ready &= u_hub.in_use(n) == t.credit_init;
      end
      if (!ready) fail("lists", $sformatf("read credits of the rotation round %0d not all in use", round));

      // Fillers, then the lists under test
      for (int j = 0; j < fillers; j++) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b0, 4'b0001, n, 12 + j % 4, 1000 + j / 4, 0, tag);
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        rotation_list[n].delete();
        for (int g = 0; g < 3; g++) runs[n][g] = 0;
      end
      for (int k = 0; k < ROTATION_LENGTH; k++) begin
        for (int rank = 0; rank < 4; rank++) begin
          for (int g = 0; g < 3; g++) begin
            for (int n = 0; n < NUM_CHANNELS; n++) begin
              send(n % 4, 1'b0, 4'b0001, n, 4 * g + rank, row, k % 16, tag);
              rotation_list[n][tag] = 4 * g + rank;
            end
          end
        end
      end
      limit = cycle + 3000;
      ready = 1'b0;
      while (!ready && cycle < limit) begin
        wait_cycles(4);
        ready = u_l2.waiting_total() == 0;
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          for (int b = 0; b < 12; b++) ready &= u_sb.is_open(n, b, row);
        end
      end
      if (!ready) fail("lists", $sformatf("rows of the rotation round %0d not all open after 3000 cycles", round));
      wait_cycles(20);

      rotation_on = 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b0);
      wait_idle(5000);
      rotation_on = 1'b0;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int g = 0; g < 3; g++) begin
          for (int rank = 0; rank < 4; rank++) begin
            if (rank >= runs[n][g]) begin
              fail("lists", $sformatf("channel %0d bank group %0d round %0d: only %0d runs", n, g, round, runs[n][g]));
              break;
            end
            if (run_list[n][g][rank] != 4 * g + rank || run_length[n][g][rank] != ROTATION_COUNT) begin
              fail("lists", $sformatf("channel %0d bank group %0d round %0d: run %0d went to list %0d for %0d requests, due to list %0d for %0d",
                   n, g, round, rank, run_list[n][g][rank] % 4, run_length[n][g][rank], rank, ROTATION_COUNT));
              break;
            end
          end
        end
      end
    end
    u_hub.set_delay(24, 40);
    power_down();
  endtask

  // LIST UPDATES
  task automatic test_lists();
    timing_t t = quick_start();
    int tag;
    int tags [4];
    activation_order();
    oldest_first();
    rotation();
    t.trcd = 4;
    t.trp = 4;
    t.tras = 10;
    t.trc = 14;
    t.twr = 6;
    t.trtp = 2;
    t.trfcpb = 20;
    t.trrd_l = 2;
    t.trrd_s = 1;
    t.tfaw = 8;
    t.twtr = 4;
    t.trtw = 4;
    configure(t);
    power_up();

    // Back-to-back requests to one new row, mixed directions
    for (int k = 0; k < 8; k++) send(0, 1'(k % 2), 4'($urandom_range(15, 1)), 0, 1, 200, k % 3, tag);
    for (int k = 0; k < 4; k++) begin
      send(1, 1'(k % 2), 4'hF, 0, 2, 300, k, tag);
      send(2, 1'((k + 1) % 2), 4'($urandom_range(15, 1)), 0, 2, 300, k, tag);
    end
    wait_idle(2000);

    // Insert against the unlink of a one-entry list, with the row open and then closed
    for (int row_closed = 0; row_closed < 2; row_closed++) begin
      for (int k = 0; k < 28; k++) begin
        int row = row_closed ? 500 + k : 400;
        longint now = cycle;
        send_at(0, 1'b0, 4'b0001, 1, 3, row, 0, now + 2, tag);
        send_at(0, 1'(k % 2), 4'b0010, 1, 3, row, k % 2, now + 2 + k, tag);
        if (k % 3 == 0) send_at(1, 1'b0, 4'b0100, 1, 3, row, 1, now + 2 + k, tag);
        wait_idle(2000);
        wait_cycles(6);
      end
    end

    // Two misses in a row, then more new rows than the row-group table holds
    send(0, 1'b0, 4'hF, 2, 0, 10, 0, tag);
    send(0, 1'b1, 4'hF, 2, 1, 11, 0, tag);
    for (int p = 0; p < NUM_PORTS; p++) send(p, 1'(p % 2), 4'hF, 2, 4 + p, 12 + p, 1, tag);
    for (int k = 0; k < 40; k++) begin
      send(0, 1'(k % 3 == 0), 4'($urandom_range(15, 1)), 2, k % 16, 1000 + k, k % 16, tag);
      send(1, 1'(k % 3 == 1), 4'($urandom_range(15, 1)), 2, (k + 8) % 16, 2000 + k, k % 16, tag);
    end
    wait_idle(5000);

    fill_queue(3);
    fill_four(0);
    fill_four(4);
    pick_in_unlink();
  endtask

  // PICK IN THE UNLINK CYCLE
  // Model finding M3. A single-sector read to an open row forms a one-entry list and is picked,
  // and a second read to the same row joins the list while the first is read from the SRAM, so
  // the list is due again in the cycle of its unlink. The second read follows the first by 1 to
  // 6 cycles from the same port, which places that cycle on every channel. The scoreboard
  // checks that each read issues once, with its own tag and after the first. The bench cannot
  // see which offset reaches the unlink cycle, so it only prints the closest pair.
  task automatic pick_in_unlink();
    timing_t t = quick_start();
    int first_tags [8];
    int second_tags [8];
    int closest [8];
    int tag;
    t.trefipb = 1023;
    power_down();
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      send(n % 4, 1'b0, 4'b0001, n, 3, 900, 0, tag);
      closest[n] = 1000;
    end
    wait_idle(2000);
    for (int offset = 1; offset <= 6; offset++) begin
      for (int wide = 0; wide < 2; wide++) begin
        longint now = cycle;
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          longint start = now + 4 + 24 * (n / 4);
          send_at(n % 4, 1'b0, 4'b0001, n, 3, 900, 1, start, first_tags[n]);
          send_at(n % 4, 1'b0, wide ? 4'b0110 : 4'b0001, n, 3, 900, 2, start + offset, second_tags[n]);
        end
        wait_idle(2000);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          int gap = int'(u_sb.first_issue(n, second_tags[n]) - u_sb.completion(n, first_tags[n]));
          if (gap < closest[n]) closest[n] = gap;
        end
        wait_cycles(10);
      end
    end
    $display("pick in the unlink cycle: second read at least %0d cycles after the first on channel 0", closest[0]);
  endtask

  // Four queues filled at once, each from its own port
  task automatic fill_four(int first);
    localparam int LISTS = 20;
    int length [LISTS] = '{1, 1, 2, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 28, 32, 40, 94};
    int order [$];
    int left [LISTS];
    int tag;
    longint last_accept;
    longint accepted_before;
    for (int k = 0; k < LISTS; k++) begin
      left[k] = length[k];
      for (int j = 0; j < length[k]; j++) order.push_back(k);
    end
    order.shuffle();
    for (int n = first; n < first + 4; n++) u_hub.set_hold(n, 1'b1);
    for (int sent = 0; sent < order.size(); sent++) begin
      int k = order[sent];
      for (int n = first; n < first + 4; n++) begin
        send(n % 4, 1'b0, 4'(1 << (sent % 4)), n, (k + n) % 16, 3000 + k, left[k] % 16, tag);
      end
      left[k]--;
    end

    // Wait until the ports stop taking requests
    last_accept = cycle;
    accepted_before = u_sb.accepted_total;
    while (cycle - last_accept < 300 && u_l2.waiting_total() > 0) begin
      @(negedge mclk);
      if (u_sb.accepted_total != accepted_before) begin
        accepted_before = u_sb.accepted_total;
        last_accept = cycle;
      end
    end
    for (int n = first; n < first + 4; n++) begin
      if (u_sb.pending_on(n) < 256 + 8) begin
        fail("lists", $sformatf("channel %0d stopped taking requests with %0d queued", n, u_sb.pending_on(n)));
      end
      u_hub.set_hold(n, 1'b0);
    end
    wait_idle(20000);
  endtask

  // Queue filled with uneven lists
  task automatic fill_queue(int channel);
    localparam int LISTS = 20;
    int length [LISTS] = '{1, 1, 2, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20, 24, 28, 32, 40, 94};
    int left [LISTS];
    int total = 0;
    int sent = 0;
    int tag;
    longint last_accept;
    longint accepted_before;
    int tags [8];
    int others [8];
    for (int k = 0; k < LISTS; k++) begin
      left[k] = length[k];
      total += length[k];
    end
    u_hub.set_hold(channel, 1'b1);
    while (sent < total) begin
      int pick = $urandom_range(total - sent - 1, 0);
      int k = 0;
      while (pick >= left[k]) begin
        pick -= left[k];
        k++;
      end
      send(sent % 2, 1'b0, 4'(1 << (sent % 4)), channel, k % 16, 3000 + k, left[k] % 16, tag);
      left[k]--;
      sent++;
    end

    // Wait until the ports stop taking requests
    last_accept = cycle;
    accepted_before = u_sb.accepted_total;
    while (cycle - last_accept < 300 && u_l2.waiting_total() > 0) begin
      @(negedge mclk);
      if (u_sb.accepted_total != accepted_before) begin
        accepted_before = u_sb.accepted_total;
        last_accept = cycle;
      end
    end
    $display("channel %0d holds %0d requests with %0d read credits in use", channel, u_sb.pending_on(channel),
             u_hub.in_use(channel));
    if (u_sb.pending_on(channel) < 256 + 8) begin
      fail("lists", $sformatf("channel %0d stopped taking requests with %0d queued", channel,
           u_sb.pending_on(channel)));
    end
    if (u_hub.in_use(channel) != cfg.credit_init) begin
      fail("lists", $sformatf("channel %0d used %0d of %0d read credits", channel, u_hub.in_use(channel),
           cfg.credit_init));
    end

    // A port whose head waits for the full channel blocks only itself
    for (int k = 0; k < 8; k++) begin
      others[k] = (channel + 1 + k % 7) % NUM_CHANNELS;
      send(2 + k % 2, 1'(k % 2), 4'hF, others[k], k, 7, k, tags[k]);
    end
    wait_cycles(200);
    for (int k = 0; k < 8; k++) begin
      if (u_sb.completion(others[k], tags[k]) < 0) begin
        fail("lists", $sformatf("request to channel %0d held up by the full channel %0d", others[k], channel));
      end
    end
    u_hub.set_hold(channel, 1'b0);
    wait_idle(20000);
  endtask

  // REFRESH
  task automatic test_refresh();
    timing_t t = quick_start();
    int tag;
    int tags [8];
    longint taken;
    longint bound;
    longint window_start;
    longint start_refreshes [8];
    t.trefipb = 20;
    t.ref_postpone = 4;
    t.trfcpb = 20;
    t.row_wait = 150;
    t.wr_age = 1000;
    configure(t);
    power_up();
    window_start = cycle;
    for (int n = 0; n < NUM_CHANNELS; n++) start_refreshes[n] = refresh_count[n];

    traffic_write_pct = 30;
    traffic_partial_pct = 20;
    traffic_channels = 8'b1111_1100;
    u_l2.set_idle(2, 60);
    start_streams(4'b0100);

    // Steady hits hold bank 5 of channel 0 open past the postponement limit
    start_hits(0, 0, 5, 1, 77);

    // Steady hits to one row of bank 6 on channel 1 while another row of it waits
    start_hits(1, 1, 6, 1, 10);
    wait_cycles(500);
    send(3, 1'b0, 4'hF, 1, 6, 11, 0, tag);
    bound = t.row_wait + 300;
    for (int k = 0; k < bound + 100 && u_sb.first_issue(1, tag) < 0; k++) wait_cycles(1);
    taken = u_sb.acceptance(1, tag);
    if (u_sb.first_issue(1, tag) < 0 || u_sb.first_issue(1, tag) - taken > bound) begin
      fail("refresh", $sformatf("request to a waiting row taken at %0d not served within %0d cycles", taken, bound));
    end
    wait_cycles(1500);
    stop_hits();
    stop_streams();
    wait_idle(20000);

    // A write waiting for the open row of a bank under reads. After row_wait the bank is
    // precharged for it and the phase turns to write, so the write issues long before wr_age.
    // Besides the row change, the bound allows a refresh of the bank and row command slots
    // taken by refreshes of other banks.
    traffic_channels = 8'hFF;
    u_l2.set_idle(2, 0);
    start_all_hits(4, 4, 10, 1'b0);
    wait_cycles(300);
    for (int n = 0; n < NUM_CHANNELS; n++) send((n + 1) % 4, 1'b1, 4'b0001, n, 6, 11, 0, tags[n]);
    bound = t.row_wait + 2 * LATENCY_LIMIT + t.tras + t.trtp + 2 * t.trp + t.trfcpb + t.trcd + t.trtw + 32;
    wait_cycles(bound + 50);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      taken = u_sb.acceptance(n, tags[n]);
      if (n == 0) $display("write to a waiting row issued %0d cycles after acceptance, bound %0d",
                           u_sb.first_issue(n, tags[n]) - taken, bound);
      if (u_sb.first_issue(n, tags[n]) < 0 || u_sb.first_issue(n, tags[n]) - taken > bound) begin
        fail("refresh", $sformatf("write to a waiting row on channel %0d taken at %0d not issued within %0d cycles", n,
             taken, bound));
      end
    end
    stop_hits();
    wait_idle(20000);
    refresh_rate(t, window_start, start_refreshes);

    // Hits hold one bank of every channel open until the owed count reaches its largest limit
    power_down();
    t.ref_postpone = 12;
    configure(t);
    power_up();
    window_start = cycle;
    for (int n = 0; n < NUM_CHANNELS; n++) start_refreshes[n] = refresh_count[n];
    start_all_hits(5, 1, 77, 1'b0);
    wait_cycles(1500);
    stop_hits();
    wait_idle(20000);
    refresh_rate(t, window_start, start_refreshes);
    row_wait_entries();
    short_row_wait(1);
  endtask

  // SHORT ROW WAIT
  // Model finding M2: with row_wait of 1, a write and a read to two rows of one bank must not
  // close each other's row before either issues. Reads to other banks keep the read phase, so
  // the write's row opens in the phase that cannot use it, as in the model's trace. Both must
  // issue within the row_wait bound of the second one's acceptance, and no bank may take more
  // than ROW_CHURN_LIMIT activates without a column command.
  task automatic short_row_wait(int row_wait);
    timing_t t = quick_start();
    int first_tags [8];
    int second_tags [8];
    longint bound;
    t.trefipb = 1023;
    t.wr_age = 1000;
    t.row_wait = row_wait;
    power_down();
    configure(t);
    power_up();
    bound = cfg.row_wait + 2 * LATENCY_LIMIT + t.tras + t.trtp + 2 * t.trp + t.trfcpb + t.trcd + t.twtr + t.trtw + 32;
    for (int n = 0; n < NUM_CHANNELS; n++) for (int b = 0; b < NUM_BANKS; b++) row_churn[n][b] = 0;
    churn_check_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      bit write_first = round % 2 == 0;
      int gap = (round / 2) * 12;
      string order = write_first ? "write, then read" : "read, then write";
      if (round < 6) start_all_hits(0, 4, 20, 1'b0);
      wait_cycles(100);
      for (int n = 0; n < NUM_CHANNELS; n++) send((n + 1) % 4, write_first, 4'b0001, n, 8, 2 * round, 0, first_tags[n]);
      wait_cycles(gap);
      for (int n = 0; n < NUM_CHANNELS; n++) send((n + 1) % 4, !write_first, 4'b0001, n, 8, 2 * round + 1, 0, second_tags[n]);
      wait_cycles(bound + 50);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        longint taken = u_sb.acceptance(n, second_tags[n]);
        longint first_done = u_sb.completion(n, first_tags[n]);
        longint second_done = u_sb.completion(n, second_tags[n]);
        if (taken < 0 || first_done < 0 || second_done < 0 || first_done - taken > bound || second_done - taken > bound) begin
          fail("refresh", $sformatf("%s to two rows of bank 8 on channel %0d with row_wait %0d not both issued within %0d cycles",
               order, n, t.row_wait, bound));
        end
      end
      stop_hits();
      wait_idle(20000);
    end
    churn_check_on = 1'b0;
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // ROW WAIT OF ZERO
  // A write of 0 to row_wait stores 1, so the pair of short_row_wait must still issue. The
  // sign-off runs are full, so this test runs only from tb/run.sh.
  task automatic test_row_wait_zero();
    configure(quick_start());
    power_up();
    short_row_wait(0);
  endtask

  // REQUEST BACKLOG
  // One port keeps a channel's accepted requests at a set count, so the lists stay long without
  // filling the queue and locking out the other ports.
  bit backlog_on;

  task automatic backlog_port(int port, int channel, bit write, int first_bank, int bank_step, int banks, int row,
                              int limit);
    int k = 0;
    int tag;
    while (backlog_on) begin
      if (u_l2.waiting(port) < 3 && u_sb.pending_on(channel) < limit) begin
        send(port, write, 4'hF, channel, first_bank + bank_step * (k % banks), row, (k / banks) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_backlog(int port, int channel, bit write, int first_bank, int bank_step, int banks, int row,
                               int limit);
    backlog_on = 1'b1;
    fork
      backlog_port(port, channel, write, first_bank, bank_step, banks, row, limit);
    join_none
  endtask

  task automatic stop_backlog();
    backlog_on = 1'b0;
    wait_cycles(2);
  endtask

  // Wait for every request of a list of tags from one port, up to a limit. Give the cycles from
  // the first acceptance to the last completion, and the fewest other requests of the channel
  // accepted and not complete once all the tags were in. The first acceptance is taken as it
  // happens, because the scoreboard moves the acceptance of a request past the completion bound.
  task automatic wait_tags(int channel, int tags [], longint limit, output longint span, output int left,
                           output int least_others);
    longint first;
    longint last = -1;
    longint stop = cycle + limit;
    least_others = NUM_TAGS;
    while (u_sb.acceptance(channel, tags[0]) < 0 && cycle < stop) wait_cycles(1);
    first = u_sb.acceptance(channel, tags[0]);
    do begin
      wait_cycles(1);
      left = 0;
      foreach (tags[k]) if (u_sb.completion(channel, tags[k]) < 0) left++;
      if (u_sb.acceptance(channel, tags[tags.size() - 1]) >= 0 && u_sb.pending_on(channel) - left < least_others) begin
        least_others = u_sb.pending_on(channel) - left;
      end
    end while (left > 0 && cycle < stop);
    foreach (tags[k]) if (u_sb.completion(channel, tags[k]) > last) last = u_sb.completion(channel, tags[k]);
    span = last - first;
  endtask

  // STARVED READS
  // Design review case C3, at the reset values. Port 0 keeps channel 0 far above the high
  // watermark with full-mask writes to banks 4, 8 and 12, one in each of three bank groups, which
  // a write phase serves at one WR a cycle. During a write phase port 1 sends 100 full-mask reads
  // to bank 1 row 0, so a read phase starts only on read starvation. The bound gives each pair of
  // phases 2 * rd_starve cycles and two turnarounds, and counts one RD per tccd_l in the part of
  // each read phase after twtr.
  localparam int STARVED_READS = 100;

  task automatic test_starved_reads();
    timing_t t = reset_timing();
    int tags [] = new [STARVED_READS];
    int least_writes;
    int read_phases;
    longint bound;
    longint span;
    int left;
    configure(t);
    power_up();
    start_backlog(0, 0, 1'b1, 4, 4, 3, 20, 200);
    while (!(ch_cmd[0][21] && ch_cmd[0][20]) || u_sb.pending_on(0) < 2 * t.wr_high) wait_cycles(1);
    wait_cycles(50);
    for (int k = 0; k < STARVED_READS; k++) send(1, 1'b0, 4'hF, 0, 1, 0, k % 16, tags[k]);

    read_phases = (4 * STARVED_READS * t.tccd_l + t.rd_starve - t.twtr - 1) / (t.rd_starve - t.twtr);
    bound = read_phases * (2 * t.rd_starve + t.twtr + t.trtw) + t.rd_starve + t.trp + t.trcd + t.trfcpb
            + 2 * LATENCY_LIMIT;
    wait_tags(0, tags, 6 * COMPLETION_LIMIT, span, left, least_writes);
    $display("%0d reads (%0d RD) to one row took %0d cycles under a write backlog of at least %0d, bound %0d",
             STARVED_READS - left, 4 * (STARVED_READS - left), span, least_writes, bound);
    if (left > 0) fail("phase", $sformatf("%0d of %0d starved reads not issued", left, STARVED_READS));
    else if (span > bound) fail("phase", $sformatf("starved reads took %0d cycles, bound %0d", span, bound));
    if (least_writes < t.wr_high + 16) begin
      fail("phase", $sformatf("write backlog fell to %0d, too few to hold the high watermark", least_writes));
    end
    stop_backlog();
    wait_idle(20000);
    $display("FIGURE starved_reads_cycles %0d", span);
  endtask

  // EQUAL WATERMARKS
  // Design review case C5. Both watermarks are 16, and reads to bank 0 of channel 0 are always
  // ready. Sixteen full-mask writes to bank 8 must issue their 64 WR within a bound of one
  // wr_age, the WR themselves at tccd_l, and a phase turn for each of the first request's four
  // sectors.
  task automatic test_equal_watermarks();
    timing_t t = reset_timing();
    int tags [] = new [16];
    longint bound;
    longint span;
    int left;
    int least_reads;
    t.wr_high = 16;
    t.wr_low = 16;
    configure(t);
    power_up();
    start_backlog(0, 0, 1'b0, 0, 0, 1, 30, 40);
    wait_cycles(300);
    for (int k = 0; k < 16; k++) send(2, 1'b1, 4'hF, 0, 8, 40, k, tags[k]);

    bound = t.wr_age + 64 * t.tccd_l + 4 * (t.trtw + t.twtr + 8) + t.trp + t.trcd + t.trfcpb + 2 * LATENCY_LIMIT;
    wait_tags(0, tags, 3 * COMPLETION_LIMIT, span, left, least_reads);
    $display("%0d writes (%0d WR) with both watermarks at 16 took %0d cycles with at least %0d reads queued, bound %0d",
             16 - left, 4 * (16 - left), span, least_reads, bound);
    if (left > 0) fail("phase", $sformatf("%0d of 16 writes not issued", left));
    else if (span > bound) fail("phase", $sformatf("writes with equal watermarks took %0d cycles, bound %0d", span, bound));
    if (least_reads < 4) fail("phase", $sformatf("read backlog fell to %0d, too few to keep reads ready", least_reads));
    stop_backlog();
    wait_idle(20000);
    $display("FIGURE equal_watermarks_cycles %0d", span);
  endtask

  // ROW WAIT ON EVERY TABLE ENTRY
  // A new list takes the lowest free entry of the row-group table. Reads to other rows of a bank
  // held open by hits stay queued for at least row_wait, so in each round the waiting list that
  // follows them takes a higher entry. Its own bank is held open by hits as well, and it must get
  // its row within the row_wait bound while those hits go on.
  localparam int TABLE_ENTRIES = 24;     // ROW_GROUPS of the partition

  task automatic row_wait_entries();
    timing_t t = quick_start();
    int tags [8];
    int tag;
    longint taken;
    longint bound;
    t.trcd = 4;
    t.trp = 4;
    t.tras = 8;
    t.trc = 12;
    t.twr = 6;
    t.trtp = 2;
    t.trfcpb = 20;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 16;
    t.trefipb = 1023;
    t.row_wait = 60;
    power_down();
    configure(t);
    power_up();
    bound = t.row_wait + 2 * LATENCY_LIMIT + t.tras + t.trtp + 2 * t.trp + t.trfcpb + t.trcd + 32;
    for (int fillers = 0; fillers <= TABLE_ENTRIES - 3; fillers++) begin
      hits_backlog = 12 + fillers;
      for (int p = 0; p < NUM_PORTS; p++) start_pair_hits(p, 0, 2, 9, 40, 1'b0);
      wait_cycles(60);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int k = 0; k < fillers; k++) send(n % 4, 1'b0, 4'b0001, n, 0, 100 + k, 0, tag);
        send(n % 4, 1'b0, 4'b0001, n, 9, 41, 0, tags[n]);
      end
      for (int k = 0; k < 4 * fillers + bound + 50; k++) begin
        bit served = 1'b1;
        for (int n = 0; n < NUM_CHANNELS; n++) served &= u_sb.first_issue(n, tags[n]) >= 0;
        if (served) break;
        wait_cycles(1);
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        taken = u_sb.acceptance(n, tags[n]);
        if (taken < 0 || u_sb.first_issue(n, tags[n]) < 0 || u_sb.first_issue(n, tags[n]) - taken > bound) begin
          fail("refresh", $sformatf("read waiting after %0d queued reads on channel %0d, taken at %0d, not served within %0d cycles",
               fillers, n, taken, bound));
        end
      end
      stop_hits();
      wait_idle(20000);
    end
    hits_backlog = 0;
  endtask

  // ROW WAIT RESCUE ON EVERY TABLE ENTRY
  // Single-sector requests of one direction go to rows of one bank on an idle channel, one list for
  // every entry of the row-group table but the first, which a full request of the same direction to
  // a third bank takes just before them. An earlier request leaves another row of the bank open, so
  // with row_wait 1 every activate of the bank serves a list that has waited. A stream follows with
  // requests of the other direction on another bank and hits of the chain's direction on the third
  // bank's row, which stays open and ready. The phase must follow each list whose row has been
  // activated, and the row must stay open, until the list has issued, although the third bank's
  // list issues first in that phase. The activates must come in the order in which the lists were
  // made, and each must see a column command before the bank closes, no later than tRCD and a
  // turnaround after its activate. tRCD keeps the first list from issuing until the last one is
  // made. The watermarks turn the phase to the stream's other direction whenever it can issue and
  // the phase has issued, so only the rescue holds it for a list of the bank under test. The stream
  // finds no free entry before the first list has completed, so the first two entries are left to
  // the test of a rescued list below.
  localparam int CHAIN_LISTS = TABLE_ENTRIES - 1;
  bit chain_on;
  longint chain_limit;
  logic [13:0] chain_rows [8][$];
  int chain_acts [8];
  bit chain_used [8];
  longint chain_act_time [8];

  function automatic int chain_bank(int channel);
    return 8 + channel;
  endfunction

  function automatic int companion_bank(int channel);
    return (chain_bank(channel) + 6) % 16;
  endfunction

  always @(negedge mclk) begin
    if (chain_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid && int'(c.col_bank) == chain_bank(n) && !chain_used[n]) begin
          if (cycle - chain_act_time[n] > chain_limit) begin
            fail("phase", $sformatf("channel %0d first column command to row %0d of bank %0d %0d cycles after its activate", n,
                 chain_rows[n][chain_acts[n] - 1], chain_bank(n), cycle - chain_act_time[n]));
          end
          chain_used[n] = 1'b1;
        end
        if (c.row_valid && (c.row_op == OP_PREA || (c.row_op == OP_PRE && int'(c.row_bank) == chain_bank(n)))) begin
          if (!chain_used[n]) begin
            fail("phase", $sformatf("channel %0d closed row %0d of bank %0d with no column command after its activate",
                 n, chain_rows[n][chain_acts[n] - 1], chain_bank(n)));
          end
          chain_used[n] = 1'b1;
        end
        if (c.row_valid && c.row_op == OP_ACT && int'(c.row_bank) == chain_bank(n)) begin
          if (chain_acts[n] >= chain_rows[n].size()) begin
            fail("phase", $sformatf("channel %0d ACT %0d to bank %0d row %0d after every list had its row", n,
                 chain_acts[n], c.row_bank, c.row_addr));
          end else if (c.row_addr != chain_rows[n][chain_acts[n]]) begin
            fail("phase", $sformatf("channel %0d ACT %0d to bank %0d row %0d while the oldest waiting list is row %0d", n,
                 chain_acts[n], c.row_bank, c.row_addr, chain_rows[n][chain_acts[n]]));
          end
          chain_acts[n]++;
          chain_used[n] = 1'b0;
          chain_act_time[n] = cycle;
        end
      end
    end
  end

  task automatic chain_stream_port(int port, bit write);
    int k = 0;
    int tag;
    while (hits_on[port]) begin
      int channel = port + 4 * (k % 2);
      if (u_l2.waiting(port) < 3 && u_sb.pending_on(channel) < hits_backlog) begin
        if ((k / 2) % 2 == 0) send(port, !write, 4'hF, channel, (chain_bank(channel) + 4) % 16, 50, (k / 4) % 16, tag);
        else send(port, write, 4'hF, channel, companion_bank(channel), 70, (k / 4) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic rescue_chain(bit write);
    timing_t t = quick_start();
    int tags [8][TABLE_ENTRIES];
    int tag;
    longint limit;
    bit done;
    t.trcd = 56;
    t.tras = 64;
    t.trc = 68;
    t.trp = 4;
    t.twr = 6;
    t.trtp = 2;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 16;
    t.trefipb = 1023;
    t.row_wait = 1;
    t.wr_age = 1023;
    t.rd_starve = 1023;
    t.wr_high = write ? 511 : 1;
    t.wr_low = write ? 511 : 0;
    power_down();
    configure(t);
    power_up();
    chain_limit = t.trcd + t.twtr + t.trtw + 16;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      chain_rows[n].delete();
      chain_acts[n] = 0;
      chain_used[n] = 1'b1;
    end
    for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, write, 4'b0001, n, chain_bank(n), 299, 0, tag);
    wait_idle(2000);
    chain_on = 1'b1;
    for (int k = 0; k < CHAIN_LISTS; k++) begin
      if (k == 0) begin
        for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, write, 4'hF, n, companion_bank(n), 70, 0, tag);
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        send(n % 4, write, 4'b0001, n, chain_bank(n), 300 + k, 0, tags[n][k]);
        chain_rows[n].push_back(14'(300 + k));
      end
    end

    // Stream of both directions
    hits_backlog = TABLE_ENTRIES + 6;
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int port = p;
      hits_on[port] = 1'b1;
      fork
        chain_stream_port(port, write);
      join_none
    end

    limit = cycle + TABLE_ENTRIES * (t.trc + 24) + 500;
    done = 1'b0;
    while (!done && cycle < limit) begin
      wait_cycles(8);
      done = 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) done &= u_sb.completion(n, tags[n][CHAIN_LISTS - 1]) >= 0;
    end
    stop_hits();
    wait_idle(5000);
    chain_on = 1'b0;
    hits_backlog = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (chain_acts[n] != CHAIN_LISTS) begin
        fail("phase", $sformatf("channel %0d sent %0d ACT to bank %0d for %0d lists of %s", n, chain_acts[n], chain_bank(n),
             CHAIN_LISTS, write ? "writes" : "reads"));
      end
    end
  endtask

  // RESCUED LIST HOLDS THE PHASE
  // Steady write hits keep banks 2 and 5 open on every channel, with the queued writes above the
  // high watermark. A read to bank 9 gets its row during the write phase and waits there. A read
  // to another row of bank 2 waits row_wait for its bank, which is closed and opened for it. From
  // that activate the phase must follow the read until the read has issued, although the read on
  // bank 9 issues first and the writes are still above the high watermark. Only the column
  // commands already picked when the activate issues may reach the port after it as WR. Two
  // short writes to rows that need an activate hold the lowest entries of the row-group table
  // while the hit lists take theirs, so the two reads take the first two entries, in one order
  // and then in the other. Every other entry holds a list of the rescue chain.
  localparam int HOLD_BANK = 2;
  localparam int HOLD_ROW = 41;
  localparam int HOLD_SLACK = 2;
  bit hold_on;
  longint hold_act [8];
  bit hold_served [8];
  int hold_writes [8];

  always @(negedge mclk) begin
    if (hold_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (hold_act[n] >= 0 && !hold_served[n]) begin
          if (c.col_valid && int'(c.col_bank) == HOLD_BANK) begin
            hold_served[n] = 1'b1;
          end else if (c.col_valid && c.col_write && cycle > hold_act[n] + HOLD_SLACK) begin
            hold_writes[n]++;
            if (hold_writes[n] == 1) begin
              fail("phase", $sformatf("channel %0d WR %0d cycles after the ACT of row %0d of bank %0d for a read that waited row_wait, before that read",
                   n, cycle - hold_act[n], HOLD_ROW, HOLD_BANK));
            end
          end
          if (c.row_valid && (c.row_op == OP_PREA || (c.row_op == OP_PRE && int'(c.row_bank) == HOLD_BANK))) begin
            fail("phase", $sformatf("channel %0d closed row %0d of bank %0d before the read that waited for it",
                 n, HOLD_ROW, HOLD_BANK));
            hold_served[n] = 1'b1;
          end
        end
        if (c.row_valid && c.row_op == OP_ACT && int'(c.row_bank) == HOLD_BANK && c.row_addr == HOLD_ROW) begin
          hold_act[n] = cycle;
          hold_served[n] = 1'b0;
        end
      end
    end
  end

  task automatic rescue_holds_phase();
    timing_t t = quick_start();
    int other_tags [8];
    int held_tags [8];
    int tag;
    longint bound;
    t.trcd = 30;
    t.trefipb = 1023;
    t.row_wait = 40;
    t.wr_high = 4;
    t.wr_low = 0;
    t.wr_age = 1023;
    t.rd_starve = 1023;
    power_down();
    configure(t);
    power_up();
    bound = cfg.row_wait + 2 * LATENCY_LIMIT + t.twr + t.tras + t.trp + t.trcd + t.twtr + 64;
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        hold_act[n] = -1;
        hold_served[n] = 1'b1;
        hold_writes[n] = 0;
      end
      hold_on = 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        send(n % 4, 1'b1, 4'b0001, n, 12, 7 + round, 0, tag);
        send(n % 4, 1'b1, 4'b0001, n, 13, 7 + round, 0, tag);
      end
      hits_backlog = 12;
      for (int p = 0; p < NUM_PORTS; p++) start_pair_hits(p, HOLD_BANK, 2, 3, HOLD_ROW - 1, 1'b1);
      wait_cycles(200);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (round == 0) send(n % 4, 1'b0, 4'b0001, n, HOLD_BANK, HOLD_ROW, 0, held_tags[n]);
        send(n % 4, 1'b0, 4'b0001, n, 9, 60, 0, other_tags[n]);
        if (round == 1) send(n % 4, 1'b0, 4'b0001, n, HOLD_BANK, HOLD_ROW, 0, held_tags[n]);
      end

      wait_cycles(bound);
      stop_hits();
      hits_backlog = 0;
      wait_idle(20000);
      hold_on = 1'b0;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        longint other = u_sb.first_issue(n, other_tags[n]);
        longint held = u_sb.first_issue(n, held_tags[n]);
        if (n == 0) $display("read that waited row_wait: ACT at %0d, its RD at %0d, the other read's RD at %0d", hold_act[n],
                             held, other);
        if (hold_act[n] < 0 || held < 0 || held - u_sb.acceptance(n, held_tags[n]) > bound) begin
          fail("phase", $sformatf("channel %0d read to row %0d of bank %0d, behind write hits, not issued within %0d cycles",
               n, HOLD_ROW, HOLD_BANK, bound));
        end else if (other < hold_act[n] || other > held) begin
          fail("phase", $sformatf("channel %0d read to bank 9 issued at %0d, not between the ACT at %0d and the waiting read at %0d, so the case was not set up",
               n, other, hold_act[n], held));
        end
      end
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // WRITE RIGHT AFTER A READ
  // A high watermark of 1 ends a read phase whenever a write is queued, and a low watermark of 511,
  // above any queue, ends every write phase that the watermark starts, so both phases turn after
  // three cycles of picks. Reads to banks 2 and 3 and writes to banks 10 and 14 keep their rows
  // open on every channel. The reads share one bank group, so at tccd_l 2 a read phase sends a RD,
  // skips a cycle and ends on a second RD. With trtw 3 the first RD allows a WR in the cycle after
  // the second, where the write phase's first WR is ready and held back by the last RD alone. The
  // writes sit in other bank groups, so that tCCD_L does not hold them too. The protocol checker
  // fails any WR closer than trtw. A turn counts as tight when its WR comes within READ_TURN_SLACK
  // cycles of trtw after a lone RD, one at least trtw - 1 cycles after the RD before it, and each
  // channel must show READ_TURN_TIGHT of them, or the case was not set up. The banks start at 2,
  // because the refresh turn reaches bank 1 at most within the window.
  localparam int READ_TURN_WINDOW = 1500;
  localparam int READ_TURN_SLACK = 2;
  localparam int READ_TURN_TIGHT = 40;
  bit read_turn_on;
  bit read_turn_after_read [8];
  longint read_turn_last_read [8];
  longint read_turn_prior_read [8];
  longint read_turn_least [8];
  int read_turn_tight [8];
  int read_turn_count [8];

  always @(negedge mclk) begin
    if (read_turn_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        longint distance;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid && !c.col_write) begin
          read_turn_prior_read[n] = read_turn_last_read[n];
          read_turn_last_read[n] = cycle;
          read_turn_after_read[n] = 1'b1;
        end
        if (c.col_valid && c.col_write && read_turn_after_read[n]) begin
          distance = cycle - read_turn_last_read[n];
          read_turn_count[n]++;
          if (distance < read_turn_least[n]) read_turn_least[n] = distance;
          if (distance <= spacing(cfg.trtw) + READ_TURN_SLACK
              && read_turn_last_read[n] - read_turn_prior_read[n] >= spacing(cfg.trtw) - 1) begin
            read_turn_tight[n]++;
          end
          read_turn_after_read[n] = 1'b0;
        end
      end
    end
  end

  task automatic read_turns();
    timing_t t = quick_start();
    t.twtr = 4;
    t.trtw = 3;
    t.trefipb = 1023;
    t.wr_high = 1;
    t.wr_low = 511;
    power_down();
    configure(t);
    power_up();
    hits_backlog = 12;
    for (int p = 0; p < NUM_PORTS; p++) begin
      start_pair_hits(p, 2, 2, 1, 20, 1'b0);
      start_pair_hits(p, 10, 2, 4, 21, 1'b1);
    end

    // Rows open, then the window
    wait_cycles(100);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      read_turn_after_read[n] = 1'b0;
      read_turn_last_read[n] = -1000;
      read_turn_prior_read[n] = -1000;
      read_turn_least[n] = 1000;
      read_turn_tight[n] = 0;
      read_turn_count[n] = 0;
    end
    read_turn_on = 1'b1;
    wait_cycles(READ_TURN_WINDOW);
    read_turn_on = 1'b0;
    stop_hits();
    hits_backlog = 0;
    wait_idle(5000);

    // Turns per channel
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      $display("channel %0d: %0d RD to WR turns in %0d cycles, least distance %0d, %0d after a lone RD within %0d of trtw %0d",
               n, read_turn_count[n], READ_TURN_WINDOW, read_turn_least[n], read_turn_tight[n], READ_TURN_SLACK, t.trtw);
      if (read_turn_tight[n] < READ_TURN_TIGHT) begin
        fail("phase", $sformatf("channel %0d made %0d RD to WR turns after a lone RD within %0d cycles of trtw %0d, fewer than %0d, so the case was not set up",
             n, read_turn_tight[n], READ_TURN_SLACK, t.trtw, READ_TURN_TIGHT));
      end
    end
  endtask

  // One refresh falls due every tREFIpb, and at most ref_postpone of them are owed at once
  task automatic refresh_rate(timing_t t, longint window_start, longint start_refreshes [8]);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      longint due = (cycle - window_start) / t.trefipb;
      longint sent = refresh_count[n] - start_refreshes[n];
      $display("channel %0d: %0d REFPB in %0d cycles, longest interval %0d cycles, bound %0d", n, sent,
               cycle - window_start, longest_gap[n], refresh_bound(t));
      if (sent > due + t.ref_postpone + 1 || sent < due - t.ref_postpone - 1) begin
        fail("refresh", $sformatf("channel %0d sent %0d REFPB in %0d cycles, %0d fell due", n, sent, cycle - window_start,
             due));
      end
    end
  endtask

  // BANK GROUPS
  // While one busy bank is out for its refresh (tRTP, tRP, tRFCpb, tRCD and three row command
  // slots), the other busy group issues every other cycle. Each busy bank is refreshed at most
  // once in each 16 * tREFIpb, plus once for a window that straddles two rounds.
  function automatic real refresh_share(timing_t t, int busy_banks, int window);
    int refreshes = busy_banks * (window / (16 * t.trefipb) + 1);
    int lost = refreshes * (t.trtp + t.trp + t.trfcpb + t.trcd + 6) / 2;
    return 100.0 * real'(window - lost) / real'(window);
  endfunction

  task automatic test_bankgroups();
    localparam int WARMUP = 600;
    localparam int WINDOW = 2400;
    timing_t t = quick_start();
    longint start_count;
    real share;
    real shares [8];
    real floor;
    int tag;
    t.credit_init = 64;
    configure(t);
    power_up();
    u_hub.set_delay(16, 24);

    // Single-sector reads in two groups
    start_single_sector(0, 0, 0);
    start_single_sector(1, 0, 4);
    wait_cycles(WARMUP);
    start_count = col_count[0];
    wait_cycles(WINDOW);
    share = 100.0 * real'(col_count[0] - start_count) / real'(WINDOW);
    stop_hits();
    floor = refresh_share(t, 2, WINDOW);
    $display("FIGURE bankgroup_col_pct %0.1f", share);
    if (share < floor) fail("bankgroups", $sformatf("column share %0.1f%% with two bank groups, floor %0.1f%%", share, floor));
    wait_idle(20000);

    // Four groups on every channel. A refresh there leaves three busy groups, which still fill
    // every cycle, so the floor of two busy banks holds with margin.
    for (int p = 0; p < NUM_PORTS; p++) start_pair_hits(p, 0, 4, 4, 20 + p, 1'b0);
    wait_cycles(WARMUP);
    measure_shares(WINDOW, shares);
    stop_hits();
    group_shares("four bank groups", shares, floor);
    wait_idle(20000);

    // Two banks of one group with no column spacing take a column command every cycle, so the
    // floor is again that of two busy banks. Every channel takes each group in turn.
    power_down();
    t.tccd_l = 0;
    t.tccd_s = 0;
    configure(t);
    power_up();
    floor = refresh_share(t, 2, WINDOW / 4);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < NUM_PORTS; p++) start_pair_hits(p, 4 * ((p + round) % 4), 2, 1, 30 + round, 1'b0);
      wait_cycles(WARMUP / 2);
      measure_shares(WINDOW / 4, shares);
      stop_hits();
      group_shares("one bank group, tCCD 0", shares, floor);
      wait_idle(20000);
    end

    // Row conflicts in one group, so that lists of every index serve it
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 240; k++) begin
        int port = k % 4;
        send(port, 1'b0, 4'hF, port + 4 * ((k / 4) % 2), 4 * ((port + round) % 4) + $urandom_range(3, 0),
             200 + $urandom_range(7, 0), $urandom_range(15, 0), tag);
        if (port == 3) begin
          while (u_l2.waiting_total() > 24) @(negedge mclk);
        end
      end
      wait_idle(20000);
    end
    group_entries();
  endtask

  // BANK-GROUP PREFERENCE ON EVERY TABLE ENTRY
  // With no column spacing, a list that shares the channel with lists of one other group takes
  // every other column command, and a list alone takes one in each cycle but those after its
  // unlinks. A new list takes the lowest free entry of the row-group table. Reads to other rows
  // of the partner's bank stay queued without issuing, so the list under test takes a higher
  // entry in each round, and it goes once into an even and once into an odd group. Around an
  // unlink the preference can let one group take two commands in a row, never three.
  bit partner_on;
  bit target_on;
  int partner_tags [8][$];

  task automatic duo_port(int port, int partner_group, int target_group);
    int k = 0;
    int tag;
    while (hits_on[port]) begin
      int channel = port + 4 * (k % 2);
      if (u_l2.waiting(port) < 3 && u_sb.pending_on(channel) < hits_backlog && (partner_on || target_on)) begin
        int step = k / 2;
        bit to_target = target_on && (!partner_on || step % 2 == 1);
        send(port, 1'b0, 4'hF, channel, 4 * (to_target ? target_group : partner_group), to_target ? 61 : 60, step % 16, tag);
        if (!to_target) partner_tags[channel].push_back(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic group_window(int window, int target_group, output int longest_run [8], output int target_share [8]);
    int run [8];
    int last [8];
    int commands [8];
    int target_commands [8];
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      run[n] = 0;
      last[n] = -1;
      commands[n] = 0;
      target_commands[n] = 0;
      longest_run[n] = 0;
    end
    repeat (window) begin
      @(negedge mclk);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid) begin
          int group = bank_group(c.col_bank);
          run[n] = (group == last[n]) ? run[n] + 1 : 1;
          last[n] = group;
          if (run[n] > longest_run[n]) longest_run[n] = run[n];
          commands[n]++;
          if (group == target_group) target_commands[n]++;
        end
      end
    end
    for (int n = 0; n < NUM_CHANNELS; n++) target_share[n] = 100 * target_commands[n] / window;
  endtask

  task automatic group_entries();
    localparam int WINDOW = 48;
    timing_t t = quick_start();
    int tag;
    int longest_run [8];
    int target_share [8];
    int filler_tags [8][TABLE_ENTRIES];
    t.trcd = 4;
    t.trp = 4;
    t.tras = 4;
    t.trc = 8;
    t.trtp = 2;
    t.trrd_l = 2;
    t.trrd_s = 2;
    t.tfaw = 16;
    t.tccd_l = 0;
    t.tccd_s = 0;
    t.trefipb = 1023;
    t.row_wait = 1023;
    t.credit_init = 64;
    power_down();
    configure(t);
    power_up();
    for (int lead = 0; lead < TABLE_ENTRIES; lead++) begin
      for (int side = 0; side < 2; side++) begin
        int target_group = side + 2 * (lead % 2);
        int partner_group = target_group ^ 1;
        int fillers = (lead > 1) ? lead - 1 : 0;
        hits_backlog = 24 + fillers;
        partner_on = lead > 0;
        for (int n = 0; n < NUM_CHANNELS; n++) partner_tags[n].delete();
        target_on = lead == 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          automatic int port = p;
          hits_on[port] = 1'b1;
          fork
            duo_port(port, partner_group, target_group);
          join_none
        end

        // Partner list and fillers ahead of the list under test
        wait_cycles(40);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          for (int k = 0; k < fillers; k++) send(n % 4, 1'b0, 4'b0001, n, 4 * partner_group, 100 + k, 0, filler_tags[n][k]);
        end
        while (u_l2.waiting_total() > 8) @(negedge mclk);
        partner_on = 1'b1;
        target_on = 1'b1;

        // Shared with the partner group
        wait_cycles(40);
        group_window(WINDOW, target_group, longest_run, target_share);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          if (longest_run[n] > 2 || target_share[n] < 35) begin
            fail("bankgroups", $sformatf("channel %0d list after %0d others in group %0d: %0d%% of cycles, %0d commands in a row to one group",
                 n, lead, target_group, target_share[n], longest_run[n]));
          end
        end

        // Alone once the partner list and fillers have drained
        partner_on = 1'b0;
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          foreach (partner_tags[n][j]) begin
            for (int k = 0; k < 2000 && u_sb.completion(n, partner_tags[n][j]) < 0; k++) @(negedge mclk);
          end
          for (int j = 0; j < fillers; j++) begin
            for (int k = 0; k < 2000 && u_sb.completion(n, filler_tags[n][j]) < 0; k++) @(negedge mclk);
          end
        end
        wait_cycles(4);
        group_window(WINDOW / 2, target_group, longest_run, target_share);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          if (target_share[n] < 60) begin
            fail("bankgroups", $sformatf("channel %0d list after %0d others in group %0d alone: %0d%% of cycles", n, lead,
                 target_group, target_share[n]));
          end
        end
        stop_hits();
        wait_idle(5000);
      end
    end
    hits_backlog = 0;
  endtask

  task automatic group_shares(string what, real shares [8], real floor);
    real least = 100.0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (shares[n] < least) least = shares[n];
      if (shares[n] < floor) begin
        fail("bankgroups", $sformatf("channel %0d column share %0.1f%% with %s, floor %0.1f%%", n, shares[n], what, floor));
      end
    end
    $display("%s: lowest column share %0.1f%%, floor %0.1f%%", what, least, floor);
  endtask

  task automatic single_sector_port(int port, int channel, int bank);
    int k = 0;
    int tag;
    while (hits_on[port]) begin
      if (u_l2.waiting(port) < 3) begin
        send(port, 1'b0, 4'(1 << ((k / 16) % 4)), channel, bank, 1, k % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  task automatic start_single_sector(int port, int channel, int bank);
    hits_on[port] = 1'b1;
    fork
      single_sector_port(port, channel, bank);
    join_none
  endtask

  // POWER SEQUENCING
  task automatic test_power();
    timing_t t = quick_start();
    int tag;
    configure(t);
    power_up();
    traffic_write_pct = 35;
    traffic_partial_pct = 15;
    traffic_channels = 8'hFF;

    // Power-down with rows open just after traffic stops
    start_streams(4'b0111);
    wait_cycles(400);
    stop_streams();
    power_down();
    if (u_sb.pending_total() != 0) fail("power", "requests left after power-down");
    power_up();
    start_streams(4'b0111);
    wait_cycles(300);
    stop_streams();
    wait_idle(20000);

    drain_offsets();
    idle_through_self_refresh();
    credit_change();
    reversed_requests();

    // pwr_good falls in RUN
    start_streams(4'b0111);
    wait_cycles(300);
    fault_and_restart();
    stop_streams();
    wait_idle(20000);

    // Power-down asked for during power-up
    power_down();
    t.txs = 100;
    configure(t);
    for (int k = 0; k < 3; k++) begin
      int srx_before = srx_seen;
      int sre_before = sre_seen;
      ready_forbidden = 1'b0;
      reg_write(REG_PWR_CTRL, 32'd1);
      wait_cycles(k * 70);
      reg_write(REG_PWR_CTRL, 32'd0);
      wait_state(ST_OFF, 8000);
      wait_cycles(2);
      if (!pwr_off_req) fail("power", "pwr_off_req low in OFF after a power-down during power-up");
      if (srx_seen != srx_before + 1 || sre_seen != sre_before + 1) begin
        fail("power", "power-down during power-up did not run the start sequence to its end first");
      end
    end

    // mclk_rst_n while the DRAM is in self-refresh
    @(negedge mclk);
    assert_mclk_reset(0.2);
    wait_cycles(12);
    release_mclk_reset();
    wait_cycles(4);
    if (pwr_off_req) fail("power", "pwr_off_req high after mclk_rst_n");
    t.txs = 24;
    configure(t);
    power_up();
    start_streams(4'b0111);
    wait_cycles(300);
    stop_streams();
    wait_idle(20000);
  endtask

  // Power-down lands 0 to 8 cycles after a lone write is taken. The APB write reaches mclk
  // through a synchronizer, so the write is placed from the mean delay seen so far and dithered.
  task automatic drain_offsets();
    bit covered [9];
    longint delay_sum = 0;
    int delays = 0;
    int tag;
    regulator_off_delay = 8;
    regulator_on_delay = 8;
    for (int k = 0; k < 9; k++) covered[k] = 1'b0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      int target = -1;
      longint start;
      longint taken;
      longint delay;
      int channel = attempt % NUM_CHANNELS;
      for (int k = 8; k >= 0; k--) if (!covered[k]) target = k;
      if (target < 0) break;
      delay = (delays > 0) ? (delay_sum + delays / 2) / delays : -1;
      ready_fall_cycle = -1;
      fork
        reg_write(REG_PWR_CTRL, 32'd0);
        begin
          wait (apb_psel === 1'b1);
          start = cycle;
          if (delay >= 0) begin
            send_at(0, 1'b1, 4'hF, channel, $urandom_range(15, 0), $urandom_range(16383, 0), $urandom_range(15, 0),
                    start + delay - target - 2 + $urandom_range(2, 0), tag);
          end
        end
      join
      wait_state(ST_OFF, 20000);
      if (u_sb.pending_total() != 0) fail("power", "a write taken before the drain was left behind");
      if (delay >= 0 && u_sb.acceptance(channel, tag) >= 0 && u_sb.completion(channel, tag) >= 0) begin
        taken = u_sb.acceptance(channel, tag);
        if (ready_fall_cycle - taken >= 0 && ready_fall_cycle - taken <= 8) covered[ready_fall_cycle - taken] = 1'b1;
        $display("drain started %0d cycles after a lone write was taken", ready_fall_cycle - taken);
      end
      delay_sum += ready_fall_cycle - start;
      delays++;
      power_up();
      wait_idle(2000);
    end
    for (int k = 0; k < 9; k++) begin
      if (!covered[k]) $display("note: power-down offset %0d after a lone write was not reached", k);
    end
    regulator_off_delay = 30;
    regulator_on_delay = 40;
  endtask

  // IDLE THROUGH SELF-REFRESH
  // A channel that has drained stays idle through its SRE, so every STATUS read in SELF_REFRESH
  // shows all idle bits set. A read samples STATUS in a single mclk cycle, and the rounds aim it
  // at the last cycle before channel 0's self_refresh bit rises. Channel 0 keeps one read credit
  // in the hub until the drain has begun. Each round returns that credit a number of cycles after
  // a pclk edge of fixed phase against mclk, and reads STATUS a fixed time after the same edge,
  // so one more cycle of delay moves channel 0's SRE one cycle later against the sample. A
  // search over the delay ends with a read on either side of the self_refresh rise.
  realtime mclk_rise_time;
  realtime mclk_period_seen;

  always @(posedge mclk) begin
    mclk_period_seen = $realtime - mclk_rise_time;
    mclk_rise_time = $realtime;
  end

  task automatic idle_through_self_refresh();
    timing_t t = quick_start();
    int after_delay = -1;                // largest delay whose read followed the rise
    int before_delay = 100;              // smallest delay whose read came before it
    int before_state = -1;
    longint lead = -1;
    t.trefipb = 1023;
    power_down();
    configure(t);
    power_up();
    while (before_delay - after_delay > 1) begin
      int delay = (after_delay + before_delay) / 2;
      int tag;
      longint returned;
      logic [31:0] status;
      u_hub.set_hold(0, 1'b1);
      send(0, 1'b0, 4'b0001, 0, 3, 5, 0, tag);
      wait_cycles(100);
      reg_write(REG_PWR_CTRL, 32'd0);
      do @(negedge pclk); while ($realtime - mclk_rise_time < 0.3 * mclk_period_seen
                                 || $realtime - mclk_rise_time > 0.7 * mclk_period_seen);
      fork
        begin
          repeat (delay) @(posedge mclk);
          #0.1;
          u_hub.set_hold(0, 1'b0);
          returned = cycle;
        end
        begin
          repeat (16) @(negedge pclk);
          reg_read(REG_STATUS, status);
        end
      join
      wait_state(ST_OFF, 5000);
      if (lead >= 0 && sre_cycle - returned != lead) begin
        fail("power", $sformatf("channel 0 sent SRE %0d cycles after its last credit, %0d in an earlier round",
             sre_cycle - returned, lead));
      end
      lead = sre_cycle - returned;
      if (status[2:0] == ST_SELF_REFRESH && status[23:16] != 8'hFF) begin
        fail("power", $sformatf("STATUS %h in SELF_REFRESH shows drained channels not idle", status));
      end
      if (status[2:0] == ST_DRAIN || (status[2:0] == ST_SELF_REFRESH && !status[8])) begin
        before_delay = delay;
        before_state = int'(status[2:0]);
      end else begin
        after_delay = delay;
      end
      power_up();
    end
    $display("STATUS read just before channel 0's self_refresh rose with the credit returned %0d cycles into the drain, SRE %0d cycles after it",
             before_delay, lead);
    if (after_delay < 0 || before_delay >= 100 || before_state != ST_SELF_REFRESH) begin
      fail("power", $sformatf("no STATUS read fell in SELF_REFRESH just before channel 0's self_refresh rose (delays %0d and %0d, state %0d)",
           after_delay, before_delay, before_state));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // CREDIT.init written in RUN
  task automatic credit_change();
    localparam int CHANNEL = 6;
    int tag;
    reg_write(REG_CREDIT, 32'd6);
    u_hub.set_hold(CHANNEL, 1'b1);
    for (int k = 0; k < 40; k++) send(k % 4, 1'b0, 4'b0001, CHANNEL, k % 16, 5, k / 16, tag);
    wait_cycles(500);
    if (u_hub.in_use(CHANNEL) != cfg.credit_init) begin
      fail("credits", $sformatf("%0d reads outstanding with credits held after CREDIT.init changed in RUN, not %0d",
           u_hub.in_use(CHANNEL), cfg.credit_init));
    end
    u_hub.set_hold(CHANNEL, 1'b0);
    wait_idle(5000);
    power_down();
    cfg.credit_init = 6;
    u_hub.set_capacity(6);
    power_up();
    u_hub.set_hold(CHANNEL, 1'b1);
    for (int k = 0; k < 20; k++) send(k % 4, 1'b0, 4'b0001, CHANNEL, k % 16, 6, k / 16, tag);
    wait_cycles(400);
    if (u_hub.in_use(CHANNEL) != 6) begin
      fail("credits", $sformatf("%0d reads outstanding with credits held after power-up with CREDIT.init 6",
           u_hub.in_use(CHANNEL)));
    end
    u_hub.set_hold(CHANNEL, 1'b0);
    wait_idle(5000);
    power_down();
    reg_write(REG_CREDIT, 32'd32);
    cfg.credit_init = 32;
    u_hub.set_capacity(32);
    power_up();
  endtask

  // Power-up during power-down
  task automatic reversed_requests();
    int tag;
    regulator_off_delay = 120;
    for (int k = 0; k < 3; k++) begin
      int rises = off_req_rises;
      for (int n = 0; n < 24; n++) send(n % 3, 1'(n % 2), 4'hF, n % 8, n % 16, 40 + k, n % 16, tag);
      wait_cycles(10);
      reg_write(REG_PWR_CTRL, 32'd0);
      wait_cycles(k * 60);
      reg_write(REG_PWR_CTRL, 32'd1);
      wait_state(ST_RUN, 8000);
      if (off_req_rises != rises + 1) fail("power", "power-up during power-down did not let the power-down end first");
      wait_idle(5000);
    end
    regulator_off_delay = 30;
  endtask

  task automatic fault_and_restart();
    logic [31:0] status;
    pull_supply();
    stop_streams();
    wait_cycles(60);
    supply_fault = 1'b0;
    reg_read(REG_STATUS, status);
    if (!status[3] || status[2:0] != ST_OFF) fail("power", $sformatf("STATUS %h after pwr_good fell in RUN", status));
    if (pwr_off_req) fail("power", "pwr_off_req high after pwr_good fell in RUN");
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[2:0] != ST_OFF) fail("power", $sformatf("sequence restarted with pwr_fault set (STATUS %h)", status));
    reg_write(REG_STATUS, 32'h0000_0008);
    reg_read(REG_STATUS, status);
    if (status[3]) fail("power", $sformatf("pwr_fault not cleared by writing 1 (STATUS %h)", status));
    power_up();
  endtask

  // MCLK RESET
  task automatic test_mclk_reset();
    timing_t t = quick_start();
    int tag;
    traffic_write_pct = 35;
    traffic_partial_pct = 15;
    for (int round = 0; round < 2; round++) begin
      configure(t);
      power_up();
      start_streams(4'hF);
      wait_cycles(500);
      stop_streams();
      // Assert the reset between edges while port 0 presents a request with ready high
      while (1) begin
        if (u_l2.waiting(0) == 0) send(0, 1'b0, 4'hF, 2, 2, 2, 2, tag);
        @(negedge mclk);
        #0.1;
        if (l2_valid[0] && l2_ready[0]) break;
      end
      assert_mclk_reset(round ? 0.35 : 0.1);
      for (int n = 0; n < NUM_CHANNELS; n++) u_hub.send_stray(n, 2);
      expect_error(1'b1, REG_PHASE2, 32'h55);
      expect_error(1'b0, REG_PHASE2, 32'h0);
      wait_cycles(10);
      release_mclk_reset();
      if (u_l2.waiting(0) == 0) fail("mclk_reset", "bench lost the pending request");
      expect_reg(REG_PHASE2, reset_value(REG_PHASE2), 32'hFFFF_FFFF);
      expect_reg(REG_STATUS, 32'h0, 32'h0000_002F);
    end
    configure(t);
    power_up();
    credit_reload(1);
    start_streams(4'hF);
    wait_cycles(300);
    stop_streams();
    wait_idle(20000);

    // An APB write that the mclk domain enters reset during ends with an error
    fork
      begin
        logic [31:0] ignored;
        bit error;
        bit cut;
        u_apb.access(1'b1, REG_PHASE2, 32'h55, ignored, error, cut);
        if (!error || cut) fail("mclk_reset", $sformatf("write cut by mclk_rst_n ended with pslverr %0d cut %0d", error, cut));
      end
      begin
        wait (apb_penable === 1'b1);
        @(posedge pclk);
        assert_mclk_reset(0.5);
      end
    join
    release_mclk_reset();
    expect_reg(REG_PHASE2, reset_value(REG_PHASE2), 32'hFFFF_FFFF);
    configure(t);
    power_up();

    // Writes cut at every point of the access
    @(negedge mclk);
    assert_mclk_reset(0.2);
    release_mclk_reset();
    test_apb_cut();
  endtask

  // Credit count after a reset
  task automatic credit_reload(int channel);
    int tag;
    u_hub.set_hold(channel, 1'b1);
    for (int k = 0; k < cfg.credit_init + 8; k++) send(k % 4, 1'b0, 4'b0001, channel, k % 16, 9, k / 16, tag);
    wait_cycles(400);
    if (u_hub.in_use(channel) != cfg.credit_init) begin
      fail("credits", $sformatf("channel %0d used %0d of %0d read credits after a reset", channel,
           u_hub.in_use(channel), cfg.credit_init));
    end
    u_hub.set_hold(channel, 1'b0);
    wait_idle(5000);
  endtask

  // PCLK RESET
  task automatic test_pclk_reset();
    timing_t t = quick_start();
    logic [31:0] value;
    configure(t);
    power_up();
    traffic_write_pct = 35;
    traffic_partial_pct = 15;
    for (int p = 0; p < NUM_PORTS; p++) u_l2.set_idle(p, 50);
    start_streams(4'hF);
    for (int k = 0; k < 6; k++) begin
      bit write = k % 2;
      fork
        begin
          logic [31:0] ignored;
          bit error;
          bit cut;
          u_apb.access(write, write ? REG_PWR_CTRL : REG_ID, 32'd1, ignored, error, cut);
        end
        begin
          if (k < 2) begin
            wait (apb_pready === 1'b1);
          end else begin
            wait (apb_psel === 1'b1);
            repeat (k) @(posedge pclk);
          end
          #0.4;
          pclk_rst_n = 1'b0;
          #0.01;
          if (apb_pready !== 1'b0) fail("pclk_reset", "apb_pready not low at once on pclk_rst_n");
          repeat (3) begin
            @(negedge pclk);
            if (apb_pready !== 1'b0) fail("pclk_reset", "apb_pready high during pclk_rst_n");
          end
          #0.4;
          pclk_rst_n = 1'b1;
        end
      join

      // First access after the reset
      expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      expect_reg(REG_TIMING0, timing0_word(t), 32'hFFFF_FFFF);
      reg_write(REG_PWR_CTRL, 32'd1);
      expect_reg(REG_PWR_CTRL, 32'd1, 32'hFFFF_FFFF);
      expect_reg(REG_STATUS, 32'h3, 32'h7);
    end
    stop_streams();
    wait_idle(20000);

    // An access while mclk_rst_n is asserted ends in an error and changes nothing
    @(negedge mclk);
    assert_mclk_reset(0.2);
    expect_error(1'b1, REG_PHASE2, 32'h55);
    expect_error(1'b0, REG_PHASE2, 32'h0);
    release_mclk_reset();
    expect_reg(REG_PHASE2, reset_value(REG_PHASE2), 32'hFFFF_FFFF);
    configure(t);
    power_up();
  endtask

  // APB WRITE CUT BY MCLK RESET
  // The driver puts the setup phase on the first falling pclk edge after the fork, so the setup
  // edge E0 is 5 ns after the fork and the first edge of the access phase E1 is 10 ns after it.
  localparam int CUT_OFFSETS = 43;
  localparam real CUT_FIRST = -4.85;             // ns from E0
  localparam real CUT_STEP = 0.7;                // ns
  localparam int CUT_WIDTHS = 8;
  localparam int CUT_WIDTH [CUT_WIDTHS] = '{1, 2, 3, 4, 5, 6, 12, 40};

  // The reset is low on exactly width rising mclk edges and rises between edges.
  task automatic pulse_mclk_reset(real delay, int width);
    #(delay);
    mclk_rst_n = 1'b0;
    repeat (width) @(posedge mclk);
    @(negedge mclk);
    #0.2;
    mclk_rst_n = 1'b1;
    wait_cycles(16);
  endtask

  function automatic string cut_time(real offset);
    string side = (offset < 0.0) ? "before" : "after";
    string phase = "in the access phase";
    if (offset < 5.0) phase = "between E0 and E1";
    if (offset < 0.0) phase = "in the setup phase";
    if (offset < -2.5) phase = "before the setup phase";
    return $sformatf("%0.2f ns %s E0, %s", (offset < 0.0) ? -offset : offset, side, phase);
  endfunction

  task automatic test_apb_cut();
    logic [11:0] targets [2] = '{REG_TIMING1, REG_PWR_CTRL};
    logic [31:0] written [2] = '{32'h0707_0707, 32'h0000_0001};
    string names [2] = '{"TIMING1", "PWR_CTRL"};
    int trials [2] = '{0, 0};
    int errors [2] = '{0, 0};
    int normal [2] = '{0, 0};
    int in_effect [2] = '{0, 0};
    int inconsistent [2] = '{0, 0};
    wait_cycles(16);

    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < CUT_WIDTHS; w++) begin
        for (int k = 0; k < CUT_OFFSETS; k++) begin
          real offset = CUT_FIRST + k * CUT_STEP;
          logic [31:0] old_value = reset_value(targets[r]);
          logic [31:0] value;
          logic [31:0] status;
          bit error;
          bit cut;
          string problem = "";

          // Write against the reset
          @(posedge pclk);
          fork
            begin
              logic [31:0] ignored;
              u_apb.access(1'b1, targets[r], written[r], ignored, error, cut);
            end
            pulse_mclk_reset(5.0 + offset, CUT_WIDTH[w]);
          join

          // Outcome
          reg_read(targets[r], value);
          reg_read(REG_STATUS, status);
          trials[r]++;
          if (cut) begin
            problem = "the access was cut at the driver";
          end else if (error) begin
            errors[r]++;
            if (value != old_value) problem = $sformatf("%s reads %h", names[r], value);
            if (status[2:0] != ST_OFF) begin
              if (problem != "") problem = {problem, " and "};
              problem = {problem, $sformatf("STATUS.state is %0d", status[2:0])};
            end
          end else begin
            normal[r]++;
            if (value == written[r]) in_effect[r]++;
            else if (value != old_value) problem = $sformatf("%s reads %h", names[r], value);
            else if (offset < 5.0) problem = $sformatf("%s reads its reset value %h", names[r], value);
          end
          if (problem != "") begin
            inconsistent[r]++;
            fail("apb_cut", $sformatf("write %h to %s, mclk_rst_n fell %s, low on %0d mclk edges: pslverr %0d but %s",
                 written[r], names[r], cut_time(offset), CUT_WIDTH[w], error, problem));
          end

          // Known state for the next write
          @(negedge mclk);
          assert_mclk_reset(0.2);
          release_mclk_reset();
        end
      end
    end

    $display("apb_cut: TIMING1 %0d writes, %0d pslverr, %0d normal (%0d in effect), %0d inconsistent; PWR_CTRL %0d writes, %0d pslverr, %0d normal (%0d in effect), %0d inconsistent",
             trials[0], errors[0], normal[0], in_effect[0], inconsistent[0], trials[1], errors[1], normal[1], in_effect[1],
             inconsistent[1]);
  endtask

  // REGISTERS
  localparam int RW_COUNT = 15;
  localparam logic [11:0] RW_REGISTERS [RW_COUNT] = '{REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_PHASE0,
    REG_PHASE1, REG_PHASE2, REG_CREDIT, REG_MAP_CH0_LO, REG_MAP_CH0_HI, REG_MAP_CH1_LO, REG_MAP_CH1_HI, REG_MAP_CH2_LO,
    REG_MAP_CH2_HI, REG_MAP_CTRL};

  task automatic check_all_registers();
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_reg(REG_PWR_CTRL, 32'h0, 32'hFFFF_FFFF);
    for (int k = 0; k < RW_COUNT; k++) expect_reg(RW_REGISTERS[k], reset_value(RW_REGISTERS[k]), 32'hFFFF_FFFF);
  endtask

  task automatic test_regs();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] credit_values [3] = '{32'd64, 32'd42, 32'd21};
    logic [11:0] unmapped [7] = '{12'h00C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    logic [31:0] status;
    address_map_t m;
    int tag;

    // Reset values
    check_all_registers();
    expect_reg(REG_STATUS, 32'h0, 32'hFF00_00EF);

    // Fields and reserved bits
    for (int k = 0; k < RW_COUNT; k++) begin
      logic [11:0] address = RW_REGISTERS[k];
      if (address == REG_CREDIT) begin
        for (int v = 0; v < 3; v++) begin
          reg_write(address, 32'hFFFF_FF80 | credit_values[v]);
          expect_reg(address, credit_values[v], 32'hFFFF_FFFF);
        end
      end else begin
        for (int v = 0; v < 4; v++) begin
          reg_write(address, patterns[v]);
          expect_reg(address, stored_value(address, patterns[v]), 32'hFFFF_FFFF);
        end
      end
      reg_write(address, reset_value(address));
    end
    reg_write(REG_PWR_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_PWR_CTRL, 32'h0, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    expect_reg(REG_STATUS, 32'h0, 32'hFF00_00EF);
    begin
      logic [31:0] ignored;
      bit error;
      bit cut;
      u_apb.access(1'b1, REG_ID, 32'h1234_5678, ignored, error, cut);
    end
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // Unmapped addresses
    for (int k = 0; k < 7; k++) begin
      expect_error(1'b0, unmapped[k], 32'h0);
      expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF);
    end
    check_all_registers();

    // Write-1-to-clear of pwr_fault
    configure(quick_start());
    power_up();
    pull_supply();
    wait_cycles(40);
    supply_fault = 1'b0;
    reg_read(REG_STATUS, status);
    if (!status[3] || status[2:0] != ST_OFF) fail("registers", $sformatf("STATUS %h after pwr_good fell", status));
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    expect_reg(REG_STATUS, 32'h8, 32'h8);
    reg_write(REG_STATUS, 32'h0000_0008);
    expect_reg(REG_STATUS, 32'h0, 32'h8);
    power_up();
    reg_read(REG_STATUS, status);
    if (status[5:0] != 6'h33 || status[23:16] != 8'hFF || status[15:8] != 8'h00) begin
      fail("registers", $sformatf("STATUS %h in RUN with no traffic", status));
    end

    // Address hash with channel masks and bank XOR
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 3; c++) begin
        m.channel_mask[c] = (round == 2) ? 42'h0 : {10'($urandom()), 32'($urandom())};
        if (round == 1) m.channel_mask[c][31:0] = 32'h0;
      end
      m.bank_xor = (round == 0);
      set_map(m);
      expect_reg(REG_MAP_CH0_LO, m.channel_mask[0][31:0], 32'hFFFF_FFFF);
      expect_reg(REG_MAP_CH2_HI, 32'(m.channel_mask[2][41:32]), 32'hFFFF_FFFF);
      for (int k = 0; k < 400; k++) begin
        logic [48:0] line = {17'($urandom()), 32'($urandom())};
        send_line(k % 4, 1'($urandom_range(1, 0)), 4'($urandom_range(15, 0)), line, 0, tag);
      end
      wait_idle(20000);
    end
  endtask

  // ORDERING
  task automatic test_ordering();
    int tag;
    configure(quick_start());
    power_up();
    for (int p = 0; p < NUM_PORTS; p++) u_l2.set_idle(p, 20);
    for (int k = 0; k < 1200; k++) begin
      int channel = $urandom_range(3, 0);
      int bank = ($urandom_range(2, 0) == 2) ? 5 : $urandom_range(1, 0);
      logic [3:0] mask = ($urandom_range(9, 0) == 0) ? 4'h0 : 4'($urandom_range(15, 0));
      send(k % 4, 1'($urandom_range(1, 0)), mask, channel, bank, $urandom_range(2, 0), $urandom_range(3, 0), tag);
      if (k % 4 == 3) begin
        while (u_l2.waiting_total() > 12) @(negedge mclk);
      end
    end
    wait_idle(20000);
    timing_limits();
    read_after_write();
  endtask

  // TIMING LIMITS
  // Each step makes one group of distances the binding one, so that the protocol checker sees a
  // command let through early by any counter. In the last step a turnaround of two cycles is kept
  // only by the hold on the cycle after each column command, and low watermarks turn the phase
  // often.
  task automatic timing_limits();
    timing_t t;
    for (int step = 0; step < 6; step++) begin
      t = quick_start();
      case (step)
        0: begin
          t.trcd = 63;
          t.tras = 127;
          t.trp = 63;
          t.trc = 1;
        end
        1: begin
          t.trcd = 4;
          t.trp = 4;
          t.tras = 8;
          t.trc = 127;
          t.trfcpb = 127;
          t.trefipb = 40;
        end
        2: begin
          t.trcd = 4;
          t.trp = 4;
          t.tras = 4;
          t.trc = 8;
          t.twr = 63;
          t.trtp = 31;
          t.twtr = 31;
          t.trtw = 31;
        end
        3: begin
          t.trcd = 4;
          t.trp = 4;
          t.tras = 4;
          t.trc = 8;
          t.trrd_l = 15;
          t.trrd_s = 9;
          t.tfaw = 63;
        end
        4: begin
          t.tccd_l = 7;
          t.tccd_s = 5;
        end
        default: begin
          t.twtr = 2;
          t.trtw = 2;
          t.wr_high = 4;
          t.wr_low = 1;
        end
      endcase
      power_down();
      configure(t);
      power_up();
      $display("timing step %0d from cycle %0d", step, cycle);
      conflict_traffic(480);
      wait_idle(20000);
    end
  endtask

  // Mixed directions on three rows of eight banks in every channel
  task automatic conflict_traffic(int count);
    int tag;
    for (int k = 0; k < count; k++) begin
      send(k % 4, 1'($urandom_range(1, 0)), 4'($urandom_range(15, 1)), $urandom_range(7, 0), $urandom_range(7, 0),
           700 + $urandom_range(2, 0), $urandom_range(15, 0), tag);
      if (k % 4 == 3) begin
        while (u_l2.waiting_total() > 12) @(negedge mclk);
      end
    end
  endtask

  // READ RIGHT AFTER A WRITE
  // A short write and a full write go to open rows with the low watermark at 1, followed by a
  // read to another open row. Once the short write completes, the writes still queued are at the
  // watermark and the phase turns to reads while the full write is still issuing WR, so the read
  // is ready in the cycle after a WR. With twtr of 2 it must skip exactly that cycle. Each
  // channel must show a RD exactly twtr after a WR, and the protocol checker fails any closer
  // one. The short write takes 1 to 3 sectors and shares the full write's bank group or not,
  // which moves the turn against the full write's WR. The ports send without idle cycles, so the
  // three requests reach each channel back to back.
  bit turn_on;
  longint turn_last_write [8];
  longint turn_closest [8];

  always @(negedge mclk) begin
    if (turn_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(ch_cmd[n]);
        if (c.col_valid && c.col_write) turn_last_write[n] = cycle;
        if (c.col_valid && !c.col_write && turn_last_write[n] >= 0 && cycle - turn_last_write[n] < turn_closest[n]) begin
          turn_closest[n] = cycle - turn_last_write[n];
        end
      end
    end
  end

  task automatic read_after_write();
    timing_t t = quick_start();
    int tag;
    t.tccd_l = 1;
    t.twtr = 2;
    t.trtw = 2;
    t.wr_high = 4;
    t.wr_low = 1;
    t.trefipb = 1023;
    power_down();
    configure(t);
    power_up();
    for (int p = 0; p < NUM_PORTS; p++) u_l2.set_idle(p, 0);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int bank = 0; bank < 12; bank += 4) send(n % 4, 1'b0, 4'b0001, n, bank, 90, 0, tag);
      send(n % 4, 1'b0, 4'b0001, n, 1, 90, 0, tag);
    end
    wait_idle(2000);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      turn_last_write[n] = -1;
      turn_closest[n] = 1000;
    end
    turn_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [3:0] first_mask = 4'((1 << (round % 3 + 1)) - 1);
      int second_bank = (round < 3) ? 0 : 4;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        send(n % 4, 1'b1, first_mask, n, 1, 90, round, tag);
        send(n % 4, 1'b1, 4'hF, n, second_bank, 90, round, tag);
        send(n % 4, 1'b0, 4'b0011, n, 8, 90, round, tag);
      end
      wait_idle(2000);
    end
    turn_on = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (turn_closest[n] != spacing(t.twtr)) begin
        fail("ordering", $sformatf("channel %0d closest RD after a WR %0d cycles, expected twtr %0d, so the case was not set up",
             n, turn_closest[n], t.twtr));
      end
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // CREDITS
  task automatic test_credits();
    timing_t t = quick_start();
    t.credit_init = 4;
    configure(t);
    power_up();
    u_hub.set_delay(8, 16);
    traffic_write_pct = 0;
    traffic_partial_pct = 30;
    start_streams(4'hF);
    for (int k = 0; k < 3; k++) hold_credits(t.credit_init, 200, t.credit_init / 2 + 12);
    stop_streams();
    wait_idle(20000);

    // Largest and smallest CREDIT.init, with stray pulses while the channels are off
    for (int v = 0; v < 2; v++) begin
      power_down();
      for (int n = 0; n < NUM_CHANNELS; n++) u_hub.send_stray(n, 3);
      wait_cycles(8);
      t.credit_init = v ? 1 : 64;
      configure(t);
      power_up();
      if (v == 0) begin
        start_streams(4'hF);
        hold_credits(t.credit_init, 300, t.credit_init / 2 + 12);
        stop_streams();
        wait_idle(20000);
      end else begin
        credit_reload(2);
        credit_reload(5);
      end
    end
    power_down();
    configure(quick_start());
    power_up();
    reads_across_fault();
  endtask

  // Design review case C2, on its own
  task automatic test_credit_fault();
    configure(quick_start());
    power_up();
    reads_across_fault();
  endtask

  // Channel 0 has every read credit out when pwr_good falls, and the hub keeps the read data
  // through the fault. In the first round the hub holds the credits until long after software
  // has cleared pwr_fault, so power-up must wait for them. In the second it returns them while
  // the channels are off, and power-up must not wait.
  task automatic reads_across_fault();
    localparam int CHANNEL = 0;
    localparam int HOLD_CYCLES = 600;
    logic [31:0] status;
    longint fault_cycle;
    int tag;
    u_hub.set_keep_on_fault(1'b1);
    for (int round = 0; round < 2; round++) begin
      u_hub.set_hold(CHANNEL, 1'b1);
      for (int k = 0; k < cfg.credit_init + 8; k++) send(k % 4, 1'b0, 4'b0001, CHANNEL, k % 16, 12, k / 16, tag);
      wait_cycles(300);
      if (u_hub.in_use(CHANNEL) != cfg.credit_init) begin
        fail("credits", $sformatf("%0d of %0d reads in the hub before the fault", u_hub.in_use(CHANNEL),
             cfg.credit_init));
      end
      fault_cycle = cycle;
      pull_supply();
      if (round == 1) u_hub.set_hold(CHANNEL, 1'b0);
      wait_cycles(4);
      supply_fault = 1'b0;
      reg_write(REG_STATUS, 32'h0000_0008);
      ready_forbidden = 1'b0;

      if (round == 0) begin
        while (cycle - fault_cycle < HOLD_CYCLES) wait_cycles(1);
        reg_read(REG_STATUS, status);
        if (status[2:0] != ST_POWER_UP || status[31:24] != 8'h01) begin
          fail("credits", $sformatf("STATUS %h with %0d reads of channel %0d held in the hub %0d cycles after a fault",
               status, u_hub.in_use(CHANNEL), CHANNEL, cycle - fault_cycle));
        end
        u_hub.set_hold(CHANNEL, 1'b0);
      end
      wait_state(ST_RUN, 6000);
      if (u_hub.in_use(CHANNEL) != 0) begin
        fail("credits", $sformatf("RUN with %0d reads of channel %0d in the hub", u_hub.in_use(CHANNEL), CHANNEL));
      end
      expect_reg(REG_STATUS, 32'h0, 32'hFF00_0008);
      $display("fault at cycle %0d, last credit of an earlier read at %0d, SRX at %0d", fault_cycle,
               u_hub.last_credit_cycle[CHANNEL], srx_cycle);
      credit_reload(CHANNEL);
    end
    u_hub.set_keep_on_fault(1'b0);
  endtask

  // Credits held, then returned in a burst
  task automatic hold_credits(int size, int hold, int busy);
    bit checked = 1'b0;
    logic [31:0] status;
    wait_cycles(150);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b1);
    wait_cycles(hold);
    reg_read(REG_STATUS, status);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (u_sb.pending_on(n) >= busy) begin
        checked = 1'b1;
        if (u_hub.in_use(n) != size) begin
          fail("credits", $sformatf("channel %0d stopped with %0d of %0d read credits used", n, u_hub.in_use(n), size));
        end
        if (status[16 + n]) fail("credits", $sformatf("STATUS.idle set for busy channel %0d", n));
      end
    end
    if (!checked) fail("credits", "no channel was busy enough to use all its credits");
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b0);
  endtask

  // Status with nothing in flight
  task automatic check_quiet_status();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[2:0] == ST_RUN && (status[23:16] != 8'hFF || status[15:8] != 0 || !status[5] || status[3])) begin
      fail("sequencer", $sformatf("STATUS %h in RUN with nothing in flight", status));
    end
  endtask

  // DESIGN REVIEW CASES C1 TO C8
  // Each review_c<k> test sets up the concrete case of design review case C<k> and checks the
  // outcome that the interface specification, or the case's fix, asks for at the ports. A case
  // whose fault is still open fails here, and tests/review_expected.txt lists it so.
  bit review_streams_on;

  task automatic review_write_stream(int port, int channel, int first_bank, int banks, int stride, int row, int backlog);
    int k = 0;
    int tag;
    while (review_streams_on) begin
      if (u_l2.waiting(port) < 3 && (backlog == 0 || u_sb.pending_on(channel) < backlog)) begin
        send(port, 1'b1, 4'hF, channel, first_bank + stride * (k % banks), row, (k / banks) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // Hits to one row of one bank on every channel in turn, from one port
  task automatic review_spread_stream(int port, bit write, int bank, int row);
    int k = 0;
    int tag;
    while (review_streams_on) begin
      if (u_l2.waiting(port) < 3) begin
        send(port, write, 4'hF, k % NUM_CHANNELS, bank, row, (k / NUM_CHANNELS) % 16, tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  function automatic longint wr_count(int n);
    return col_count[n] - read_count[n];
  endfunction

  // Acceptance and completion of requests under test, kept before the scoreboard gives their tags
  // to new requests. A tag is given out again only after the channel's other 1023 tags, so one
  // update every 16 cycles is enough while other traffic runs.
  int track_tags [$];
  longint track_taken [$];
  longint track_done [$];

  task automatic track_start();
    track_tags.delete();
    track_taken.delete();
    track_done.delete();
  endtask

  task automatic track_add(int tag);
    track_tags.push_back(tag);
    track_taken.push_back(-1);
    track_done.push_back(-1);
  endtask

  function automatic int track_update(int n);
    int done = 0;
    foreach (track_tags[k]) begin
      if (track_taken[k] < 0 && u_sb.acceptance(n, track_tags[k]) >= 0) track_taken[k] = u_sb.acceptance(n, track_tags[k]);
      if (track_taken[k] >= 0 && track_done[k] < 0 && u_sb.completion(n, track_tags[k]) >= 0) begin
        track_done[k] = u_sb.completion(n, track_tags[k]);
      end
      if (track_done[k] >= 0) done++;
    end
    return done;
  endfunction

  function automatic int track_accepted();
    int count = 0;
    foreach (track_taken[k]) if (track_taken[k] >= 0) count++;
    return count;
  endfunction

  function automatic int track_in_bound();
    int count = 0;
    foreach (track_done[k]) if (track_done[k] >= 0 && track_done[k] - track_taken[k] <= COMPLETION_LIMIT) count++;
    return count;
  endfunction

  function automatic longint track_last_done();
    longint last = -1;
    foreach (track_done[k]) if (track_done[k] > last) last = track_done[k];
    return last;
  endfunction

  // READ CREDITS AT THE PORTS
  // Sampled just after the rising edge. A command is counted in the cycle that the edge starts and
  // a credit pulse in the cycle that the edge ends, which is when each is on its port. The
  // interface's rule is checked with the pulses of earlier cycles, and the port rule of the case's
  // fix with the pulses of CREDIT_LOOP or more cycles before.
  localparam int CREDIT_LOOP = 5;
  bit port_credit_on;
  int port_credit_init;
  longint port_pulses [8][$];
  longint port_reads [8];
  longint port_read_total;
  longint port_closest;
  int port_on_arrival;                  // RD on a pulse exactly CREDIT_LOOP cycles before, with no other credit
  int port_beyond_count;
  int port_beyond_loop;

  function automatic int pulses_by(int n, longint last_cycle);
    int count = 0;
    foreach (port_pulses[n][k]) if (port_pulses[n][k] <= last_cycle) count++;
    return count;
  endfunction

  always @(posedge mclk) begin
    if (port_credit_on) begin
      #0.1;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        longint sent;
        longint available;
        longint distance;
        c = command_t'(ch_cmd[n]);
        if (ch_credit[n]) port_pulses[n].push_back(cycle - 1);
        if (c.col_valid && !c.col_write) begin
          sent = port_reads[n];
          available = port_credit_init + port_pulses[n].size() - sent;
          if (available <= 0) begin
            port_beyond_count++;
            if (port_beyond_count <= 4) begin
              fail("review_c1", $sformatf("channel %0d RD %0d with a read credit count of %0d at the ports", n, sent, available));
            end
          end
          if (sent + 1 > port_credit_init + pulses_by(n, cycle - CREDIT_LOOP)) begin
            port_beyond_loop++;
            if (port_beyond_loop <= 4) begin
              fail("review_c1", $sformatf("channel %0d RD %0d beyond CREDIT.init %0d and the %0d pulses %0d or more cycles before",
                   n, sent, port_credit_init, pulses_by(n, cycle - CREDIT_LOOP), CREDIT_LOOP));
            end
          end
          if (sent >= port_credit_init) begin
            distance = cycle - port_pulses[n][sent - port_credit_init];
            if (distance < port_closest) port_closest = distance;
            if (distance == CREDIT_LOOP && port_credit_init + pulses_by(n, cycle - CREDIT_LOOP - 1) - sent <= 0) port_on_arrival++;
          end
          port_reads[n]++;
          port_read_total++;
        end
      end
    end
  end

  task automatic watch_port_credits(int init);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      port_pulses[n].delete();
      port_reads[n] = 0;
    end
    port_credit_init = init;
    port_credit_on = 1'b1;
  endtask

  // C1: CREDIT.init of 1 with the hub's credit 16 cycles after each RD, then CREDIT.init of 64
  // with all credits held and returned one a cycle while reads wait in four bank groups
  task automatic review_c1();
    timing_t t = quick_start();
    int tag;
    bit ready;
    port_read_total = 0;
    port_closest = 1000;
    port_on_arrival = 0;
    port_beyond_count = 0;
    port_beyond_loop = 0;
    t.credit_init = 1;
    configure(t);
    power_up();
    u_hub.set_delay(16, 16);
    watch_port_credits(t.credit_init);
    for (int k = 0; k < 12; k++) begin
      for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b0, 4'hF, n, n, 10, k, tag);
    end
    wait_idle(20000);
    wait_cycles(40);
    port_credit_on = 1'b0;
    $display("CREDIT.init 1: a credit 16 cycles after each RD, so RD %0d cycles apart at the closest", 16 + port_closest);

    power_down();
    t.credit_init = 64;
    configure(t);
    power_up();
    u_hub.set_delay(16, 32);
    watch_port_credits(t.credit_init);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b1);
    for (int k = 0; k < 24; k++) begin
      for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b0, 4'hF, n, 4 * (k % 4), 11, k / 4, tag);
    end
    ready = 1'b0;
    for (int k = 0; k < 2000 && !ready; k++) begin
      @(negedge mclk);
      ready = 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) ready &= u_hub.in_use(n) == t.credit_init;
    end
    if (!ready) fail("review_c1", "the 64 read credits of every channel were not all in use");
    wait_cycles(20);
    for (int n = 0; n < NUM_CHANNELS; n++) u_hub.set_hold(n, 1'b0);
    wait_idle(20000);
    wait_cycles(40);
    port_credit_on = 1'b0;
    if (port_read_total != NUM_CHANNELS * (12 + 24) * 4) begin
      fail("review_c1", $sformatf("%0d RD checked, %0d sent for", port_read_total, NUM_CHANNELS * (12 + 24) * 4));
    end
    $display("FIGURE c1_rd_checked %0d", port_read_total);
    $display("FIGURE c1_credit_to_rd_cycles %0d", port_closest);
    $display("FIGURE c1_rd_on_arrival_credit %0d", port_on_arrival);
    $display("FIGURE c1_rd_beyond_count %0d", port_beyond_count);
    $display("FIGURE c1_rd_beyond_loop %0d", port_beyond_loop);
    if (port_beyond_count + port_beyond_loop > 8) begin
      fail("review_c1", $sformatf("%0d RD beyond the count at the ports and %0d beyond the pulses %0d or more cycles before, first ones above",
           port_beyond_count, port_beyond_loop, CREDIT_LOOP));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // C2: 32 reads of channel 0 outstanding when pwr_good drops for a few cycles. The hub learns
  // nothing of the fault, keeps the 32 slots and returns their credits STALE_HOLD cycles after
  // the fall. Software clears pwr_fault at once and reads wait at the ports for the restart.
  task automatic review_c2();
    localparam int CHANNEL = 0;
    localparam int STALE_HOLD = 400;
    timing_t t = quick_start();
    longint fault_cycle;
    longint restart_cycle = -1;
    logic [31:0] status;
    int srx_before;
    int tag;
    configure(t);
    power_up();
    u_hub.set_delay(16, 32);
    u_hub.set_hold(CHANNEL, 1'b1);
    for (int k = 0; k < 40; k++) send(k % 4, 1'b0, 4'b0001, CHANNEL, k % 16, 5, k / 16, tag);
    for (int k = 0; k < 2000 && u_hub.in_use(CHANNEL) < t.credit_init; k++) @(negedge mclk);
    if (u_hub.in_use(CHANNEL) != t.credit_init) begin
      fail("review_c2", $sformatf("%0d of %0d read credits in use before the fault", u_hub.in_use(CHANNEL), t.credit_init));
    end
    wait_cycles(20);

    // Supply fault
    u_hub.keep_slots(CHANNEL, 1'b1);
    regulator_on_delay = 4;
    srx_before = srx_seen;
    @(negedge mclk);
    #0.2;
    supply_fault = 1'b1;
    pwr_good = 1'b0;
    fault_cycle = cycle;
    wait_cycles(ISOLATION_DELAY + 2);
    supply_fault = 1'b0;
    u_sb.lose_all(1'b1);
    for (int n = 0; n < NUM_CHANNELS; n++) if (n != CHANNEL) u_hub.flush(n);
    ready_forbidden = 1'b1;
    fork
      begin
        while (cycle < fault_cycle + STALE_HOLD) @(negedge mclk);
        u_hub.set_hold(CHANNEL, 1'b0);
      end
      begin
        while (srx_seen == srx_before && cycle < fault_cycle + 8000) @(negedge mclk);
        restart_cycle = cycle;
      end
    join_none

    // Restart
    reg_write(REG_STATUS, 32'h0000_0008);
    u_hub.peak[CHANNEL] = 0;
    u_hub.overdrawn[CHANNEL] = 0;
    for (int k = 0; k < 40; k++) send(k % 4, 1'b0, 4'b0001, CHANNEL, k % 16, 6, k / 16, tag);
    power_up();
    wait_idle(20000);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (!status[16 + CHANNEL]) begin
      fail("review_c2", $sformatf("channel %0d not idle with every read complete and %0d read credits in use at the hub (STATUS %h)",
           CHANNEL, u_hub.in_use(CHANNEL), status));
    end
    regulator_on_delay = 40;
    u_hub.keep_slots(CHANNEL, 1'b0);
    $display("FIGURE c2_restart_cycles %0d", restart_cycle - fault_cycle);
    $display("FIGURE c2_hub_slots_peak %0d", u_hub.peak[CHANNEL]);
    $display("FIGURE c2_rd_beyond_slots %0d", u_hub.overdrawn[CHANNEL]);
  endtask

  // C3: reset watermarks, full-mask writes to banks 4, 8 and 12 of channel 0 from port 0 without
  // a pause, and 100 full-mask reads to bank 1 row 0 from port 1 sent during a write phase. The
  // writes go on until every read is complete or the oldest read left has reached the completion
  // bound.
  task automatic review_c3();
    localparam int READS = 100;
    timing_t t = quick_start();
    int tag;
    int done;
    int in_bound;
    longint first_taken;
    longint last_taken;
    longint start_reads;
    longint reads_by_bound;
    bit writing;
    configure(t);
    power_up();
    review_streams_on = 1'b1;
    fork
      review_write_stream(0, 0, 4, 3, 4, 30, 0);
    join_none

    // A write phase with the queue above the high watermark
    writing = 1'b0;
    for (int k = 0; k < 5000 && !writing; k++) begin
      command_t c;
      @(negedge mclk);
      c = command_t'(ch_cmd[0]);
      writing = c.col_valid && c.col_write && u_sb.pending_on(0) >= t.wr_high + 16;
    end
    if (!writing) fail("review_c3", "no write phase with the queue above wr_high");
    start_reads = read_count[0];
    track_start();
    for (int k = 0; k < READS; k++) begin
      send(1, 1'b0, 4'hF, 0, 1, 0, k % 16, tag);
      track_add(tag);
    end
    for (int k = 0; k < 10000 && track_accepted() < READS; k++) begin
      wait_cycles(16);
      void'(track_update(0));
    end
    first_taken = track_taken[0];
    last_taken = track_taken[READS - 1];

    // Writes keep coming
    done = 0;
    while (done < READS && cycle <= last_taken + COMPLETION_LIMIT) begin
      wait_cycles(16);
      done = track_update(0);
    end
    reads_by_bound = read_count[0] - start_reads;
    review_streams_on = 1'b0;
    wait_idle(30000);
    void'(track_update(0));

    in_bound = track_in_bound();
    $display("%0d reads taken in %0d cycles, %0d RD sent while the writes went on", READS, last_taken - first_taken, reads_by_bound);
    $display("FIGURE c3_reads_in_bound %0d", in_bound);
    $display("FIGURE c3_rd_while_writing %0d", reads_by_bound);
    $display("FIGURE c3_read_cycles %0d", track_last_done() - first_taken);
    if (in_bound != READS) begin
      fail("review_c3", $sformatf("%0d of %0d reads complete within %0d cycles under steady writes, %0d RD of %0d issued before the writes stopped",
           in_bound, READS, COMPLETION_LIMIT, reads_by_bound, 4 * READS));
    end
  endtask

  // C4: 64 full-mask reads to bank 0 row 0 of channel 0 in read phase, then from the four ports
  // two single-sector writes to each of 23 other rows and one write to a 24th, which finds the
  // row-group table full. Sixteen reads to the read list follow, which fill the input queue of
  // channel 0, and behind them one read per port to channels 1 to 4.
  task automatic review_c4();
    timing_t t = quick_start();
    int tag;
    int write_tags [47];
    int probe_tags [4];
    longint pushed;
    longint bound;
    longint worst_probe;
    longint worst_write;
    bit reading;
    bit done;
    t.trefipb = 1023;
    configure(t);
    power_up();
    for (int k = 0; k < 64; k++) send(k % 4, 1'b0, 4'hF, 0, 0, 0, k % 16, tag);
    reading = 1'b0;
    for (int k = 0; k < 2000 && !reading; k++) begin
      command_t c;
      @(negedge mclk);
      c = command_t'(ch_cmd[0]);
      reading = c.col_valid && !c.col_write && u_l2.waiting_total() == 0;
    end
    if (!reading) fail("review_c4", "64 reads not queued in a read phase");

    pushed = cycle;
    for (int r = 0; r < 23; r++) begin
      for (int j = 0; j < 2; j++) send((2 * r + j) % 4, 1'b1, 4'b0001, 0, 1 + r % 15, 200 + r, j, write_tags[2 * r + j]);
    end
    send(46 % 4, 1'b1, 4'b0001, 0, 1 + 23 % 15, 223, 0, write_tags[46]);
    for (int k = 0; k < 16; k++) send((47 + k) % 4, 1'b0, 4'b0001, 0, 0, 0, k, tag);
    for (int p = 0; p < NUM_PORTS; p++) send(p, 1'b0, 4'hF, 1 + p, p, 10, 0, probe_tags[p]);

    bound = 2 * LATENCY_LIMIT + t.trtw + t.trp + 2 * t.trcd + t.trfcpb + 64;
    done = 1'b0;
    while (!done && cycle < pushed + t.wr_age + 1000) begin
      @(negedge mclk);
      done = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) done &= u_sb.completion(1 + p, probe_tags[p]) >= 0;
    end
    wait_idle(20000);
    worst_probe = 0;
    worst_write = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint finished = u_sb.completion(1 + p, probe_tags[p]);
      longint wait_time = (finished < 0) ? cycle - pushed : finished - pushed;
      if (wait_time > worst_probe) worst_probe = wait_time;
    end
    for (int k = 0; k < 47; k++) begin
      if (u_sb.acceptance(0, write_tags[k]) - pushed > worst_write) worst_write = u_sb.acceptance(0, write_tags[k]) - pushed;
    end
    $display("FIGURE c4_other_channel_cycles %0d", worst_probe);
    $display("FIGURE c4_last_write_accepted_cycles %0d", worst_write);
    if (worst_probe > bound) begin
      fail("review_c4", $sformatf("reads to channels 1 to 4 behind writes to the full table of channel 0 took %0d cycles, bound %0d",
           worst_probe, bound));
    end
  endtask

  // C5: wr_high and wr_low both 16, reads always ready on banks 0 to 3 of channel 0, and 16
  // full-mask writes to bank 8. review_c5_24 repeats it with 24 for both and 24 writes.
  task automatic review_c5(int level);
    timing_t t = quick_start();
    int tag;
    int done;
    int in_bound;
    longint first_taken;
    longint last_taken;
    longint start_writes;
    longint writes_by_bound;
    t.trefipb = 1023;
    t.wr_high = level;
    t.wr_low = level;
    configure(t);
    power_up();
    start_hits(0, 0, 0, 4, 10);
    wait_cycles(300);
    start_writes = wr_count(0);
    track_start();
    for (int k = 0; k < level; k++) begin
      send(1, 1'b1, 4'hF, 0, 8, 50, k, tag);
      track_add(tag);
    end
    for (int k = 0; k < 5000 && track_accepted() < level; k++) begin
      wait_cycles(16);
      void'(track_update(0));
    end
    first_taken = track_taken[0];
    last_taken = track_taken[level - 1];

    // Reads stay ready
    done = 0;
    while (done < level && cycle <= last_taken + COMPLETION_LIMIT) begin
      wait_cycles(16);
      done = track_update(0);
    end
    writes_by_bound = wr_count(0) - start_writes;
    stop_hits();
    wait_idle(20000);
    void'(track_update(0));

    in_bound = track_in_bound();
    $display("FIGURE c5_writes_in_bound %0d", in_bound);
    $display("FIGURE c5_wr_while_reading %0d", writes_by_bound);
    $display("FIGURE c5_write_cycles %0d", track_last_done() - first_taken);
    if (in_bound != level) begin
      fail("review_c5", $sformatf("%0d of %0d writes complete within %0d cycles with wr_high = wr_low = %0d, %0d WR of %0d issued while reads were ready",
           in_bound, level, COMPLETION_LIMIT, level, writes_by_bound, 4 * level));
    end
  endtask

  // C6: steady write hits keep bank 2 open and steady read hits keep bank 6 open on every
  // channel. A read to another row of bank 2 and a write to another row of bank 6 are sent
  // together, so both wait row_wait and are rescued at about the same time. Each must issue
  // within the bound of two rescues served one after the other, and neither row that is opened
  // for them may close before its first column command.
  localparam int RESCUE_READ_BANK = 2;
  localparam int RESCUE_WRITE_BANK = 6;
  bit rescue_on;
  logic [13:0] rescue_row [2];
  longint rescue_act [8][2];
  longint rescue_close [8][2];
  bit rescue_used [8][2];
  int rescue_unused_closes;

  always @(negedge mclk) begin
    if (rescue_on) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        int bank;
        c = command_t'(ch_cmd[n]);
        for (int side = 0; side < 2; side++) begin
          bank = side ? RESCUE_WRITE_BANK : RESCUE_READ_BANK;
          if (c.col_valid && int'(c.col_bank) == bank && rescue_act[n][side] >= 0) rescue_used[n][side] = 1'b1;
          if (c.row_valid && (c.row_op == OP_PREA || (c.row_op == OP_PRE && int'(c.row_bank) == bank))) begin
            if (rescue_close[n][side] < 0) rescue_close[n][side] = cycle;
            if (rescue_act[n][side] >= 0 && !rescue_used[n][side]) begin
              rescue_unused_closes++;
              fail("review_c6", $sformatf("channel %0d closed bank %0d %0d cycles after the ACT of row %0d, before its first column command",
                   n, bank, cycle - rescue_act[n][side], rescue_row[side]));
            end
          end
          if (c.row_valid && c.row_op == OP_ACT && int'(c.row_bank) == bank && c.row_addr == rescue_row[side]) begin
            rescue_act[n][side] = cycle;
            rescue_used[n][side] = 1'b0;
          end
        end
      end
    end
  end

  task automatic review_c6();
    timing_t t = quick_start();
    t.trefipb = 1023;
    t.row_wait = 200;
    rescue_pair(t, "");
    t.row_wait = 1;
    rescue_pair(t, "_1");

    // A tRCD longer than tRP lets the second rescued row open before the first list has issued
    t.trcd = 40;
    t.tras = 56;
    t.trc = 72;
    rescue_pair(t, "_1_trcd40");
  endtask

  task automatic rescue_pair(timing_t t, string round);
    int tags [8][2];
    longint bound;
    longint worst [2];
    bit done;
    if (round != "") power_down();
    configure(t);
    power_up();
    review_streams_on = 1'b1;
    fork
      review_spread_stream(0, 1'b1, RESCUE_READ_BANK, 40);
      review_spread_stream(1, 1'b0, RESCUE_WRITE_BANK, 50);
    join_none
    wait_cycles(800);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (!u_sb.is_open(n, RESCUE_READ_BANK, 40) || !u_sb.is_open(n, RESCUE_WRITE_BANK, 50)) begin
        fail("review_c6", $sformatf("channel %0d does not hold both hit rows open", n));
      end
      for (int side = 0; side < 2; side++) begin
        rescue_act[n][side] = -1;
        rescue_close[n][side] = -1;
        rescue_used[n][side] = 1'b1;
      end
      for (int b = 0; b < NUM_BANKS; b++) row_churn[n][b] = 0;
    end
    rescue_row[0] = 14'd41;
    rescue_row[1] = 14'd51;
    rescue_unused_closes = 0;
    rescue_on = 1'b1;
    churn_check_on = 1'b1;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      send(2, 1'b0, 4'b0001, n, RESCUE_READ_BANK, rescue_row[0], 0, tags[n][0]);
      send(3, 1'b1, 4'b0001, n, RESCUE_WRITE_BANK, rescue_row[1], 0, tags[n][1]);
    end

    bound = cfg.row_wait + 2 * LATENCY_LIMIT + 32 + 2 * (t.twr + t.trp + t.trcd + t.twtr) + t.tras + 64;
    done = 1'b0;
    for (int k = 0; k < bound + 1000 && !done; k++) begin
      @(negedge mclk);
      done = 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int side = 0; side < 2; side++) done &= u_sb.first_issue(n, tags[n][side]) >= 0;
      end
    end
    for (int side = 0; side < 2; side++) worst[side] = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int side = 0; side < 2; side++) begin
        string kind = side ? "write" : "read";
        longint taken = u_sb.acceptance(n, tags[n][side]);
        longint first = u_sb.first_issue(n, tags[n][side]);
        longint waited = (first < 0) ? cycle - taken : first - taken;
        if (waited > worst[side]) worst[side] = waited;
        if (n == 0) begin
          $display("row_wait %0d tRCD %0d, channel 0 %s list: taken at %0d, then bank closed +%0d, ACT +%0d, first column command +%0d",
                   cfg.row_wait, t.trcd, kind, taken, rescue_close[n][side] - taken, rescue_act[n][side] - taken, first - taken);
        end
        if (rescue_close[n][side] >= 0 && rescue_close[n][side] - taken < cfg.row_wait) begin
          fail("review_c6", $sformatf("channel %0d bank %0d closed %0d cycles after the %s list was taken, before row_wait, so the case was not set up",
               n, side ? RESCUE_WRITE_BANK : RESCUE_READ_BANK, rescue_close[n][side] - taken, kind));
        end
        if (first < 0 || waited > bound) begin
          fail("review_c6", $sformatf("channel %0d %s list rescued with the other not issued within %0d cycles (%0d) at row_wait %0d tRCD %0d",
               n, kind, bound, waited, cfg.row_wait, t.trcd));
        end
      end
    end
    review_streams_on = 1'b0;
    wait_cycles(2);
    wait_idle(20000);
    rescue_on = 1'b0;
    churn_check_on = 1'b0;
    $display("FIGURE c6_read_list_cycles%s %0d", round, worst[0]);
    $display("FIGURE c6_write_list_cycles%s %0d", round, worst[1]);
    $display("FIGURE c6_rows_closed_unused%s %0d", round, rescue_unused_closes);
  endtask

  // C7: the starvation and age limits and the oldest list as the interface specification states
  // them. A read that waits for its bank from cycle 0 meets a write phase started by the high
  // watermark about 200 cycles later. The write phase must last rd_starve cycles, not end when the
  // read is rd_starve cycles old. Then a write that waits for its bank from cycle 0 meets a write
  // phase started by the high watermark about 50 cycles later. The next write phase on age must
  // come wr_age cycles after that phase's last WR, not when the waiting write is wr_age cycles old.
  task automatic review_c7();
    timing_t t = quick_start();
    int read_tag;
    int write_tag;
    int tag;
    longint taken;
    longint first_wr;
    longint first_rd;
    longint last_wr;
    longint age_wr;
    longint tolerance;
    t.trefipb = 1023;
    t.row_wait = 1023;
    configure(t);
    power_up();
    tolerance = t.trtw + t.twtr + 16;

    // Starvation limit
    hits_backlog = 24;
    start_pair_hits(0, 0, 1, 1, 10, 1'b0);
    wait_cycles(300);
    send(1, 1'b0, 4'b0001, 0, 0, 11, 0, read_tag);
    while (u_sb.acceptance(0, read_tag) < 0 && cycle < 20000) @(negedge mclk);
    taken = u_sb.acceptance(0, read_tag);
    while (cycle < taken + 140) @(negedge mclk);
    review_streams_on = 1'b1;
    fork
      review_write_stream(2, 0, 8, 2, 4, 60, 96);
      review_write_stream(3, 0, 8, 2, 4, 60, 96);
    join_none
    first_wr = -1;
    first_rd = -1;
    while (first_rd < 0 && cycle < taken + 3000) begin
      command_t c;
      @(negedge mclk);
      c = command_t'(ch_cmd[0]);
      if (c.col_valid && c.col_write && first_wr < 0) first_wr = cycle;
      if (c.col_valid && !c.col_write && first_wr >= 0) first_rd = cycle;
    end
    review_streams_on = 1'b0;
    stop_hits();
    wait_idle(20000);
    hits_backlog = 0;
    $display("FIGURE c7_read_age_at_write_phase %0d", first_wr - taken);
    $display("FIGURE c7_write_phase_cycles %0d", first_rd - first_wr);
    if (first_wr < 0 || first_rd < 0 || first_rd - first_wr < t.rd_starve - tolerance || first_rd - first_wr > t.rd_starve + tolerance) begin
      fail("review_c7", $sformatf("write phase with a read queued lasted %0d cycles from its first WR to the next RD, read %0d cycles old at its start, rd_starve %0d",
           first_rd - first_wr, first_wr - taken, t.rd_starve));
    end

    // Age limit
    hits_backlog = 32;
    start_pair_hits(0, 0, 4, 1, 12, 1'b0);
    wait_cycles(300);
    send(1, 1'b1, 4'b0001, 0, 1, 21, 0, write_tag);
    while (u_sb.acceptance(0, write_tag) < 0 && cycle < 40000) @(negedge mclk);
    taken = u_sb.acceptance(0, write_tag);
    while (cycle < taken + 50) @(negedge mclk);
    for (int k = 0; k < t.wr_high; k++) send(2 + k % 2, 1'b1, 4'hF, 0, 8 + 4 * (k % 2), 61, (k / 2) % 16, tag);
    first_wr = -1;
    first_rd = -1;
    last_wr = -1;
    age_wr = -1;
    while (age_wr < 0 && cycle < taken + 3000) begin
      command_t c;
      @(negedge mclk);
      c = command_t'(ch_cmd[0]);
      if (c.col_valid && c.col_write) begin
        if (first_wr < 0) first_wr = cycle;
        else if (first_rd >= 0) age_wr = cycle;
        if (first_rd < 0) last_wr = cycle;
      end
      if (c.col_valid && !c.col_write && first_wr >= 0 && first_rd < 0) first_rd = cycle;
    end
    stop_hits();
    wait_idle(20000);
    hits_backlog = 0;
    $display("FIGURE c7_write_age_at_last_wr %0d", last_wr - taken);
    $display("FIGURE c7_age_phase_after_last_wr %0d", age_wr - last_wr);
    if (last_wr < 0 || age_wr < 0 || age_wr - last_wr < t.wr_age - tolerance || age_wr - last_wr > t.wr_age + tolerance) begin
      fail("review_c7", $sformatf("write phase on age came %0d cycles after the last WR of the phase before, the waiting write %0d cycles old at that WR, wr_age %0d",
           age_wr - last_wr, last_wr - taken, t.wr_age));
    end
    oldest_for_act();
  endtask

  // List L of 20 single-sector reads to bank 1 of channel 0 sends 15 RD on 15 read credits and
  // waits for more with its row open. A read to another row of bank 1 then makes list M, one
  // credit returns, and L completes its 16th request, so by the interface specification L moves
  // behind M. L's refresh, at a postponement limit of 1, closes the bank while both wait. L is
  // older by creation, and M is then the oldest list and must take the bank's next ACT.
  task automatic oldest_for_act();
    timing_t t = quick_start();
    int tag;
    longint start;
    longint closed;
    bit seen;
    logic [13:0] row;
    t.trefipb = 200;
    t.ref_postpone = 1;
    t.row_wait = 1023;
    t.credit_init = 15;
    power_down();
    configure(t);
    power_up();
    u_hub.set_delay(16, 32);
    start = cycle;
    while (!(refpb_time[0] > start && refpb_bank[0] == 15) && cycle < start + 5000) @(negedge mclk);
    u_hub.set_hold(0, 1'b1);
    start = read_count[0];
    closed = close_seen[0][1];
    for (int k = 0; k < 20; k++) send(0, 1'b0, 4'b0001, 0, 1, 5, k % 16, tag);
    for (int k = 0; k < 1000 && read_count[0] - start < t.credit_init; k++) @(negedge mclk);
    wait_cycles(20);
    send(1, 1'b0, 4'b0001, 0, 1, 7, 0, tag);
    wait_cycles(20);
    u_hub.set_hold(0, 1'b0);
    @(negedge mclk);
    u_hub.set_hold(0, 1'b1);
    wait_cycles(20);
    if (read_count[0] - start != 16 || !u_sb.is_open(0, 1, 5) || close_seen[0][1] != closed) begin
      fail("review_c7", $sformatf("list L sent %0d RD, not 16, before its bank closed", read_count[0] - start));
    end
    for (int k = 0; k < 2000 && close_seen[0][1] == closed; k++) @(negedge mclk);
    act_log[0].delete();
    act_log_on = 1'b1;
    u_hub.set_hold(0, 1'b0);
    seen = 1'b0;
    for (int k = 0; k < 1000 && !seen; k++) begin
      @(negedge mclk);
      foreach (act_log[0][j]) begin
        if (!seen && act_log[0][j][17:14] == 4'd1) begin
          seen = 1'b1;
          row = act_log[0][j][13:0];
        end
      end
    end
    act_log_on = 1'b0;
    wait_idle(5000);
    $display("FIGURE c7_act_row_after_refresh %0d", seen ? int'(row) : -1);
    if (!seen || row != 14'd7) begin
      fail("review_c7", $sformatf("ACT after the refresh of bank 1 went to row %0d, not to row 7 of list M", seen ? int'(row) : -1));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // C8: the idle latency bound under a refresh that falls due, and with a WR just sent
  // The bank that is next in refresh turn has its row opened by an earlier read, and a read to
  // that row reaches the port 0 to 15 cycles before the refresh is due, one offset per channel
  // and round. The due time is taken from an earlier REFPB that was sent on time, to a bank that
  // had been closed long before. The interface specification's section Latency lets a refresh
  // that falls due within REFRESH_FIRST_CYCLES of acceptance go first, with its own bound, and
  // holds every later one to LATENCY_LIMIT.
  longint refpb_time [8];
  int refpb_bank [8];
  bit refpb_on_time [8];
  longint close_seen [8][16];

  always @(negedge mclk) begin
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      command_t c;
      c = command_t'(ch_cmd[n]);
      if (c.row_valid && c.row_op == OP_PRE) close_seen[n][c.row_bank] = cycle;
      if (c.row_valid && (c.row_op == OP_PREA || c.row_op == OP_SRX)) for (int b = 0; b < NUM_BANKS; b++) close_seen[n][b] = cycle;
      if (c.row_valid && c.row_op == OP_REFPB) begin
        refpb_time[n] = cycle;
        refpb_bank[n] = int'(c.row_bank);
        refpb_on_time[n] = cycle - close_seen[n][c.row_bank] > 64;
      end
    end
  end

  // The earlier request's last column command was sent no later than the edge that took this one
  function automatic bit idle_when_taken(int n, int tag, int earlier_tag);
    longint taken = u_sb.acceptance(n, tag);
    return u_sb.completion(n, earlier_tag) >= 0 && u_sb.completion(n, earlier_tag) <= taken;
  endfunction

  task automatic review_c8();
    timing_t t = quick_start();
    int open_tags [8];
    int tags [8];
    longint base [8];
    int due_bank [8];
    bit found [8];
    int worst_refresh = 0;
    int worst_refresh_later = 0;
    int worst_turnaround = 0;
    int judged = 0;
    int refresh_first_judged = 0;
    int refresh_later_judged = 0;
    configure(t);
    power_up();

    for (int round = 0; round < 2; round++) begin
      longint after;
      longint starts [$];
      int order [$];
      int left;
      after = cycle;
      left = NUM_CHANNELS;
      for (int n = 0; n < NUM_CHANNELS; n++) found[n] = 1'b0;
      while (left > 0 && cycle < after + 4000) begin
        @(negedge mclk);
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          if (!found[n] && refpb_time[n] > after && refpb_on_time[n]) begin
            found[n] = 1'b1;
            left--;
            base[n] = refpb_time[n];
            due_bank[n] = (refpb_bank[n] + 1) % NUM_BANKS;
            send(n % 4, 1'b0, 4'b0001, n, due_bank[n], 5, 0, open_tags[n]);
          end
        end
      end
      if (left > 0) fail("review_c8", "no REFPB sent on time on every channel");

      // Reads to the open row, in order of their start
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        int offset = 8 * round + n;
        int k = 0;
        longint start = base[n] + t.trefipb - offset - 1;
        while (k < starts.size() && starts[k] <= start) k++;
        starts.insert(k, start);
        order.insert(k, n);
      end
      foreach (order[k]) begin
        int n = order[k];
        send_at(n % 4, 1'b0, 4'b0001, n, due_bank[n], 5, 1, starts[k], tags[n]);
      end
      wait_idle(3000);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        longint taken = u_sb.acceptance(n, tags[n]);
        int latency = int'(u_sb.first_issue(n, tags[n]) - taken);
        int ahead = int'(base[n] + t.trefipb - taken);
        bit judge = u_sb.open_at_acceptance(n, tags[n]) && idle_when_taken(n, tags[n], open_tags[n]);
        bit refresh_first = ahead <= REFRESH_FIRST_CYCLES;
        int precharge = (t.tras > t.twr) ? ((t.tras > t.trtp) ? t.tras : t.trtp) : ((t.twr > t.trtp) ? t.twr : t.trtp);
        int bound = refresh_first ? LATENCY_LIMIT + precharge + t.trp + t.trfcpb + t.trcd : LATENCY_LIMIT;
        string note = judge ? "" : ", row closed or channel busy, not judged";
        $display("channel %0d: REFPB slot of bank %0d %0d cycles after the read was taken, latency %0d, bound %0d%s", n, due_bank[n],
                 ahead, latency, bound, note);
        if (!judge) continue;
        judged++;
        if (refresh_first) begin
          refresh_first_judged++;
          if (latency > worst_refresh) worst_refresh = latency;
        end else begin
          refresh_later_judged++;
          if (latency > worst_refresh_later) worst_refresh_later = latency;
        end
        if (latency > bound) begin
          fail("review_c8", $sformatf("read to the open row of bank %0d on idle channel %0d took %0d cycles with the bank's REFPB slot %0d cycles after acceptance, bound %0d",
               due_bank[n], n, latency, ahead, bound));
        end
      end
    end
    if (judged < 8) fail("review_c8", $sformatf("only %0d of 16 reads met the conditions of the bound", judged));
    if (refresh_first_judged < 4 || refresh_later_judged < 4) begin
      fail("review_c8", $sformatf("%0d reads judged with the refresh first and %0d with it later, at least 4 of each needed",
           refresh_first_judged, refresh_later_judged));
    end

    // WR sent just before a read to another open bank is taken
    power_down();
    t.trefipb = 1023;
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      send(n % 4, 1'b0, 4'b0001, n, 1, 7, 0, open_tags[n]);
      send(n % 4, 1'b0, 4'b0001, n, 9, 7, 0, open_tags[n]);
    end
    wait_idle(2000);
    wait_cycles(40);
    judged = 0;
    for (int round = 0; round < 2; round++) begin
      longint now;
      int write_tags [8];
      now = cycle;
      for (int half = 0; half < 2; half++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          int n = p + 4 * half;
          longint start = now + 8 + 40 * half;
          send_at(p, 1'b1, 4'b0001, n, 1, 7, 1 + round, start, write_tags[n]);
          send_at(p, 1'b0, 4'b0001, n, 9, 7, 1 + round, start + 1 + 2 * n + round, tags[n]);
        end
      end
      wait_idle(2000);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        longint taken = u_sb.acceptance(n, tags[n]);
        int latency = int'(u_sb.first_issue(n, tags[n]) - taken);
        int write_lead = int'(taken - u_sb.completion(n, write_tags[n]));
        bit judge = u_sb.open_at_acceptance(n, tags[n]) && idle_when_taken(n, tags[n], write_tags[n]);
        string note = judge ? "" : ", channel busy, not judged";
        $display("channel %0d: WR %0d cycles before the read was taken, latency %0d%s", n, write_lead, latency, note);
        if (!judge) continue;
        judged++;
        if (latency > worst_turnaround) worst_turnaround = latency;
        if (latency > LATENCY_LIMIT) begin
          fail("review_c8", $sformatf("read to the open row of bank 9 on idle channel %0d took %0d cycles with a WR sent %0d cycles before acceptance",
               n, latency, write_lead));
        end
      end
    end
    if (judged < 6) fail("review_c8", $sformatf("only %0d of 16 reads after a WR met the conditions of the bound", judged));
    $display("FIGURE c8_refresh_latency_cycles %0d", worst_refresh);
    $display("FIGURE c8_refresh_later_latency_cycles %0d", worst_refresh_later);
    $display("FIGURE c8_turnaround_latency_cycles %0d", worst_turnaround);
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // DESIGN REVIEW CASES D1 TO D8
  // The review of the phase batches and the hub read count, worked from the specifications
  // alone, found eight faults. Each review_d<k> test sets up case D<k> at the ports and checks the
  // outcome that the interface specification states or that the case's fix asks for.
  function automatic bit write_now(int n);
    command_t c = command_t'(ch_cmd[n]);
    return c.col_valid && c.col_write;
  endfunction

  function automatic bit read_now(int n);
    command_t c = command_t'(ch_cmd[n]);
    return c.col_valid && !c.col_write;
  endfunction

  // Full-mask reads to one row from one port, with at most backlog of them in flight
  task automatic review_read_stream(int port, int channel, int bank, int row, int backlog);
    int k = 0;
    int tag;
    int tags [$];
    while (review_streams_on) begin
      while (tags.size() > 0 && u_sb.completion(channel, tags[0]) >= 0) void'(tags.pop_front());
      if (u_l2.waiting(port) < 3 && tags.size() < backlog) begin
        send(port, 1'b0, 4'hF, channel, bank, row, k % 16, tag);
        tags.push_back(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // D1: both watermarks at 16, reads always ready to banks 0 to 3 of channel 0, and 16 full-mask
  // writes to one row of bank 8. Until the first write request has issued its four WR, every
  // write phase is started by the watermark, and its end condition holds from its start. The
  // interface specification's section Scheduling lets such a phase pick in three cycles, the
  // cycle of its first pick and the two after it, so at most 1 + 2 / tccd_l WR to one bank group.
  task automatic review_d1();
    timing_t t = quick_start();
    int tag;
    int run_length = 0;
    int longest = 0;
    int phases = 0;
    int writes = 0;
    longint stop;
    t.trefipb = 1023;
    t.wr_high = 16;
    t.wr_low = 16;
    configure(t);
    power_up();
    start_hits(0, 0, 0, 4, 10);
    wait_cycles(300);
    for (int k = 0; k < 16; k++) send(1, 1'b1, 4'hF, 0, 8, 50, k, tag);

    stop = cycle + 4000;
    while (cycle < stop && !(writes >= 4 && run_length == 0)) begin
      @(negedge mclk);
      if (write_now(0)) begin
        run_length++;
        writes++;
      end else if (read_now(0) && run_length > 0) begin
        phases++;
        if (run_length > longest) longest = run_length;
        run_length = 0;
      end
    end
    stop_hits();
    wait_idle(20000);
    $display("%0d write phases started by the watermark, at most %0d WR in one", phases, longest);
    $display("FIGURE d1_watermark_phases %0d", phases);
    $display("FIGURE d1_most_wr_per_phase %0d", longest);
    if (phases == 0) fail("review_d1", "no write phase started by the watermark ended");
    if (longest > 1 + 2 / t.tccd_l) begin
      fail("review_d1", $sformatf("a write phase started by the watermark issued %0d WR before the next RD, at most %0d by the interface specification",
           longest, 1 + 2 / t.tccd_l));
    end
  endtask

  // D2: wr_high 32, wr_low 8, wr_age 200. Channel 0's read credits stay in the hub, so a read
  // phase that has issued nothing waits with reads queued while 40 full-mask writes arrive and
  // the oldest passes wr_age. When the credits return, the first RD lets the high watermark and
  // write age end the read phase in the same cycle. The case's fix gives write age precedence,
  // so the write phase serves all 40 writes before the next RD.
  task automatic review_d2();
    localparam int WRITES = 40;
    timing_t t = quick_start();
    int tag;
    int lone;
    int writes_in_phase = 0;
    bit writing = 1'b0;
    bit done = 1'b0;
    longint stop;
    t.trefipb = 1023;
    t.wr_high = 32;
    t.wr_low = 8;
    t.wr_age = 200;
    t.rd_starve = 1023;
    configure(t);
    power_up();

    // Credits used up in a read phase
    u_hub.set_hold(0, 1'b1);
    for (int k = 0; k < 8; k++) send(k % 4, 1'b0, 4'hF, 0, 0, 0, k, tag);
    for (int k = 0; k < 2000 && u_hub.in_use(0) < t.credit_init; k++) @(negedge mclk);
    if (u_hub.in_use(0) != t.credit_init) fail("review_d2", "read credits not used up");

    // A lone write takes an age phase, and the read phase after it cannot issue
    for (int k = 0; k < 4; k++) send(k % 4, 1'b0, 4'hF, 0, 0, 0, 8 + k, tag);
    send(0, 1'b1, 4'hF, 0, 4, 20, 0, lone);
    for (int k = 0; k < 2000 && u_sb.completion(0, lone) < 0; k++) @(negedge mclk);
    wait_cycles(20);
    for (int k = 0; k < WRITES; k++) send(k % 4, 1'b1, 4'hF, 0, 8 + 4 * (k % 2), 30, k / 2, tag);
    wait_cycles(t.wr_age + 100);

    // Credits return
    u_hub.set_hold(0, 1'b0);
    stop = cycle + 3000;
    while (!done && cycle < stop) begin
      @(negedge mclk);
      if (write_now(0)) begin
        writing = 1'b1;
        writes_in_phase++;
      end else if (read_now(0) && writing) begin
        done = 1'b1;
      end
    end
    wait_idle(20000);
    $display("the write phase after both start causes issued %0d WR before the next RD", writes_in_phase);
    $display("FIGURE d2_wr_in_phase %0d", writes_in_phase);
    if (!done) fail("review_d2", "no write phase followed by a read after the credits returned");
    if (writes_in_phase != 4 * WRITES) begin
      fail("review_d2", $sformatf("the write phase started by both causes issued %0d WR, %0d for a start by write age",
           writes_in_phase, 4 * WRITES));
    end
  endtask

  // D3: reset values, reads always ready to bank group 3 of channel 0. W1, one sector to the open
  // row of bank 4, starts the write age. W0, a full-mask write to a closed bank, is accepted a
  // little later in each round, near the age start, so that in some rounds it is queued at the
  // start but its row is not yet ready. W2, one sector to the open row of bank 8, is accepted just
  // after the start and completes before W0, which ends the batch of two. The interface
  // specification counts completed writes from any list, so W0 then waits for the next age start.
  // The first round has no W2. The bound allows one wr_age after W0 is accepted.
  task automatic review_d3();
    localparam int ROUNDS = 9;
    timing_t t = quick_start();
    int banks [ROUNDS] = '{0, 1, 2, 3, 5, 6, 7, 9, 10};
    int tag;
    int w0;
    int w1;
    int w2;
    longint worst = 0;
    longint alone = 0;
    longint bound;
    int second_age = 0;
    t.trefipb = 1023;
    configure(t);
    power_up();
    start_hits(0, 0, 12, 4, 10);
    send(1, 1'b1, 4'b0001, 0, 4, 20, 0, tag);
    send(1, 1'b1, 4'b0001, 0, 8, 20, 0, tag);
    for (int k = 0; k < 3000 && u_sb.completion(0, tag) < 0; k++) @(negedge mclk);
    wait_cycles(50);

    bound = t.wr_age + t.trp + t.trcd + 2 * LATENCY_LIMIT + 64;
    for (int round = 0; round < ROUNDS; round++) begin
      longint start;
      longint wait_time;
      send(2, 1'b1, 4'b0001, 0, 4, 20, 1 + round, w1);
      for (int k = 0; k < 200 && u_sb.acceptance(0, w1) < 0; k++) @(negedge mclk);
      start = u_sb.acceptance(0, w1);
      send_at(3, 1'b1, 4'hF, 0, banks[round], 100 + round, 0, start + t.wr_age - 14 + 2 * (round == 0 ? 4 : round), w0);
      if (round > 0) send_at(1, 1'b1, 4'b0001, 0, 8, 20, 1 + round, start + t.wr_age + 2, w2);
      for (int k = 0; k < 3 * t.wr_age && u_sb.completion(0, w0) < 0; k++) @(negedge mclk);
      if (round > 0) begin
        for (int k = 0; k < 3 * t.wr_age && u_sb.completion(0, w2) < 0; k++) @(negedge mclk);
      end
      wait_time = (u_sb.completion(0, w0) < 0) ? cycle - u_sb.acceptance(0, w0) : u_sb.completion(0, w0) - u_sb.acceptance(0, w0);
      if (round == 0) begin
        $display("round 0, no W2: W0 accepted %0d cycles after W1, complete after %0d cycles",
                 u_sb.acceptance(0, w0) - start, wait_time);
        alone = wait_time;
      end else begin
        $display("round %0d: W0 accepted %0d and W2 %0d cycles after W1, W0 complete after %0d cycles", round,
                 u_sb.acceptance(0, w0) - start, u_sb.acceptance(0, w2) - start, wait_time);
        if (wait_time > t.wr_age / 2) second_age++;
      end
      if (wait_time > worst) worst = wait_time;
      wait_cycles(50);
    end
    stop_hits();
    wait_idle(20000);
    $display("FIGURE d3_starter_wait_alone %0d", alone);
    $display("FIGURE d3_starter_wait_cycles %0d", worst);
    $display("FIGURE d3_rounds_second_age %0d", second_age);
    if (worst > bound) fail("review_d3", $sformatf("a write queued at an age start took %0d cycles, bound %0d", worst, bound));
    if (alone > t.wr_age / 2) fail("review_d3", $sformatf("with no newer write, a write queued at an age start took %0d cycles", alone));
    if (second_age == 0) fail("review_d3", "no round had the batch used up by a newer write");
  endtask

  // D4: case C3 with row_wait 16. The reads go to bank 1 row 0, and besides the writes to banks
  // 4, 8 and 12 a second port sends writes to bank 1 row 40, so a rescue of either list can fall
  // inside a read phase started by starvation. All 100 reads must complete within the bound.
  task automatic review_d4();
    localparam int READS = 100;
    timing_t t = quick_start();
    int tag;
    int done;
    int in_bound;
    longint first_taken;
    longint last_taken;
    longint start_reads;
    longint reads_by_bound;
    bit writing;
    t.row_wait = 16;
    configure(t);
    power_up();
    review_streams_on = 1'b1;
    fork
      review_write_stream(0, 0, 4, 3, 4, 30, 0);
      review_write_stream(2, 0, 1, 1, 1, 40, 0);
    join_none

    writing = 1'b0;
    for (int k = 0; k < 5000 && !writing; k++) begin
      @(negedge mclk);
      writing = write_now(0) && u_sb.pending_on(0) >= t.wr_high + 16;
    end
    if (!writing) fail("review_d4", "no write phase with the queue above wr_high");
    start_reads = read_count[0];
    track_start();
    for (int k = 0; k < READS; k++) begin
      send(1, 1'b0, 4'hF, 0, 1, 0, k % 16, tag);
      track_add(tag);
    end
    for (int k = 0; k < 10000 && track_accepted() < READS; k++) begin
      wait_cycles(16);
      void'(track_update(0));
    end
    first_taken = track_taken[0];
    last_taken = track_taken[READS - 1];

    // Writes keep coming
    done = 0;
    while (done < READS && cycle <= last_taken + COMPLETION_LIMIT) begin
      wait_cycles(16);
      done = track_update(0);
    end
    reads_by_bound = read_count[0] - start_reads;
    review_streams_on = 1'b0;
    wait_idle(30000);
    void'(track_update(0));

    in_bound = track_in_bound();
    $display("FIGURE d4_reads_in_bound %0d", in_bound);
    $display("FIGURE d4_rd_while_writing %0d", reads_by_bound);
    $display("FIGURE d4_read_cycles %0d", track_last_done() - first_taken);
    if (in_bound != READS) begin
      fail("review_d4", $sformatf("%0d of %0d reads complete within %0d cycles under steady writes with row_wait %0d, %0d RD of %0d issued before the writes stopped",
           in_bound, READS, COMPLETION_LIMIT, t.row_wait, reads_by_bound, 4 * READS));
    end
  endtask

  // D5: no write queued and reads always ready to banks 0 to 3 of channel 0, first at the reset
  // watermarks and then, after a power cycle, with wr_high and wr_low at 0. The phase must stay
  // with the reads, so their share of the cycles must not fall.
  task automatic review_d5();
    localparam int WINDOW = 3000;
    timing_t t = quick_start();
    real share [2];
    t.trefipb = 1023;
    for (int pass = 0; pass < 2; pass++) begin
      longint start_reads;
      if (pass == 1) begin
        t.wr_high = 0;
        t.wr_low = 0;
        power_down();
      end
      configure(t);
      power_up();
      start_hits(0, 0, 0, 4, 10);
      wait_cycles(500);
      start_reads = read_count[0];
      wait_cycles(WINDOW);
      share[pass] = 100.0 * real'(read_count[0] - start_reads) / real'(WINDOW);
      stop_hits();
      wait_idle(20000);
    end
    $display("RD on %.1f%% of the cycles at the reset watermarks, %.1f%% with both at 0", share[0], share[1]);
    $display("FIGURE d5_rd_pct_watermarks_0 %.1f", share[1]);
    if (share[1] < 0.95 * share[0]) begin
      fail("review_d5", $sformatf("reads alone took %.1f%% of the cycles with wr_high 0 against %.1f%% at its reset value",
           share[1], share[0]));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // D6: channel 0 with writes above wr_high and reads to bank 1 always queued, first at the reset
  // values and then, after a power cycle, with rd_starve and wr_age at 0. The case's fix gives
  // PHASE1 a lower limit as PHASE2.row_wait has, so the column-command share must stay near its
  // value at the reset values.
  task automatic review_d6();
    localparam int WINDOW = 4000;
    timing_t t = quick_start();
    real share [2];
    t.trefipb = 1023;
    for (int pass = 0; pass < 2; pass++) begin
      longint start_count;
      if (pass == 1) begin
        t.rd_starve = 0;
        t.wr_age = 0;
        power_down();
      end
      configure(t);
      power_up();
      review_streams_on = 1'b1;
      fork
        review_write_stream(0, 0, 4, 3, 4, 30, 200);
        review_read_stream(1, 0, 1, 0, 32);
      join_none
      wait_cycles(1500);
      start_count = col_count[0];
      wait_cycles(WINDOW);
      share[pass] = 100.0 * real'(col_count[0] - start_count) / real'(WINDOW);
      review_streams_on = 1'b0;
      wait_idle(30000);
    end
    $display("column commands on %.1f%% of the cycles at the reset values, %.1f%% with rd_starve and wr_age 0", share[0], share[1]);
    $display("FIGURE d6_col_pct_reset %.1f", share[0]);
    $display("FIGURE d6_col_pct_limits_0 %.1f", share[1]);
    if (share[1] < 0.5 * share[0]) begin
      fail("review_d6", $sformatf("column commands on %.1f%% of the cycles with rd_starve and wr_age 0 against %.1f%% at the reset values",
           share[1], share[0]));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // D7: channel 0 in RUN with no read in the hub, and one stray credit pulse. The block drops a
  // pulse that finds its count of reads in the hub at zero, so with the hub holding every credit
  // the channel may send no more than CREDIT.init RD, and a drain must complete afterwards.
  task automatic review_d7();
    timing_t t = quick_start();
    int tag;
    longint start_reads;
    longint sent;
    logic [31:0] status;
    bit drained = 1'b0;
    configure(t);
    power_up();
    wait_cycles(100);
    u_hub.send_stray(0, 1);
    wait_cycles(20);
    u_hub.set_hold(0, 1'b1);
    start_reads = read_count[0];
    for (int k = 0; k < 40; k++) send(k % 4, 1'b0, 4'b0001, 0, k % 16, 5, k / 16, tag);
    wait_cycles(600);
    sent = read_count[0] - start_reads;
    u_hub.set_hold(0, 1'b0);
    wait_idle(5000);
    wait_cycles(100);

    // Drain
    reg_write(REG_PWR_CTRL, 32'd0);
    for (int k = 0; k < 500 && !drained; k++) begin
      reg_read(REG_STATUS, status);
      drained = status[2:0] == ST_OFF;
      wait_cycles(8);
    end
    $display("%0d RD sent into a hub holding %0d credits after one stray pulse, drain %s", sent, t.credit_init,
             drained ? "complete" : "not complete");
    $display("FIGURE d7_rd_with_credits_held %0d", sent);
    if (sent > t.credit_init) begin
      fail("review_d7", $sformatf("%0d RD sent with the hub holding all %0d credits after a stray pulse", sent, t.credit_init));
    end
    if (!drained) fail("review_d7", $sformatf("drain not complete after a stray pulse, STATUS %h", status));

    // A full reset ends a drain that cannot complete
    assert_mclk_reset(0.3);
    release_mclk_reset();
    configure(quick_start());
    power_up();
  endtask

  // D8: channel 0 idle with no read in the hub. In each round a one-sector read is sent and a
  // stray credit pulse follows it a cycle later than in the round before, so that in some round
  // the pulse is taken on the edge that loads the RD into the command-port register. The hub
  // holds the read's credit, so STATUS.reads_pending must show channel 0 whenever the pulse came
  // no later than that edge.
  bit d8_on;
  longint d8_pulse_cycle;
  longint d8_rd_cycle;

  always @(negedge mclk) begin
    command_t c;
    if (d8_on) begin
      #0.1;
      c = command_t'(ch_cmd[0]);
      if (ch_credit[0] && d8_pulse_cycle < 0) d8_pulse_cycle = cycle;
      if (c.col_valid && !c.col_write && d8_rd_cycle < 0) d8_rd_cycle = cycle;
    end
  end

  task automatic review_d8();
    localparam int ROUNDS = 10;
    timing_t t = quick_start();
    int judged = 0;
    int same_edge = 0;
    t.trefipb = 1023;
    configure(t);
    power_up();
    d8_on = 1'b0;
    for (int round = 0; round < ROUNDS; round++) begin
      int tag;
      logic [31:0] status;
      longint gap;
      for (int k = 0; k < 2000 && u_hub.in_use(0) != 0; k++) @(negedge mclk);
      wait_cycles(20);
      u_hub.set_hold(0, 1'b1);
      d8_pulse_cycle = -1;
      d8_rd_cycle = -1;
      d8_on = 1'b1;
      send(0, 1'b0, 4'b0001, 0, 3, 5, round % 16, tag);
      for (int k = 0; k < 200 && u_sb.acceptance(0, tag) < 0; k++) @(negedge mclk);
      wait_cycles(round + 2);
      u_hub.send_stray(0, 1);
      wait_cycles(60);
      d8_on = 1'b0;
      reg_read(REG_STATUS, status);
      gap = d8_rd_cycle - d8_pulse_cycle;
      $display("round %0d: pulse taken %0d edges before the RD's edge, reads_pending %b", round, gap - 1, status[24]);
      if (d8_rd_cycle >= 0 && d8_pulse_cycle >= 0 && gap >= 1) begin
        judged++;
        if (gap == 1) same_edge++;
        if (!status[24]) begin
          fail("review_d8", $sformatf("reads_pending of channel 0 is 0 with a read in the hub, stray pulse taken %0d edges before its RD",
               gap - 1));
        end
      end
      u_hub.set_hold(0, 1'b0);
      wait_cycles(80);
    end
    $display("FIGURE d8_rounds_judged %0d", judged);
    $display("FIGURE d8_rounds_same_edge %0d", same_edge);
    if (same_edge == 0) fail("review_d8", "no stray pulse was taken on the edge of an RD");

    // The stray pulses also reach the partition (case D7), so a full reset ends the test
    assert_mclk_reset(0.3);
    release_mclk_reset();
    configure(quick_start());
    power_up();
  endtask

  // DESIGN REVIEW CASES E1 TO E10
  // A review of the write phase for a request that waits for a row-group entry, the lag of a phase
  // turn and the conditions of the idle latency bound found ten cases, and the specifications were
  // reworded for them. Each review_e<k> test sets up case E<k> at the ports and checks what the
  // interface specification now states.
  bit review_track_on;

  // Full-mask requests from one port, each to a new row of channel 0
  task automatic review_new_rows(int port, bit write, int first_bank, int banks, int first_row);
    int k = 0;
    int tag;
    while (review_streams_on) begin
      if (u_l2.waiting(port) < 3) begin
        send(port, write, 4'hF, 0, first_bank + k % banks, (first_row + k) % 16384, 0, tag);
        if (review_track_on) track_add(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // Full-mask requests to one row of channel 0, with at most backlog of them in flight
  task automatic review_row_stream(int port, bit write, int bank, int row, int backlog);
    int k = 0;
    int tag;
    int tags [$];
    while (review_streams_on) begin
      while (tags.size() > 0 && u_sb.completion(0, tags[0]) >= 0) void'(tags.pop_front());
      if (u_l2.waiting(port) < 3 && tags.size() < backlog) begin
        send(port, write, 4'hF, 0, bank, row, k % 16, tag);
        tags.push_back(tag);
        if (review_track_on) track_add(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // Requests of one direction that channel 0 holds, as the scoreboard sees them from acceptance
  function automatic int review_pending(bit write);
    int count = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (u_sb.bank_tags[0][b][k]) begin
        int tag = u_sb.bank_tags[0][b][k];
        if (u_sb.slot[0][tag].valid && !u_sb.slot[0][tag].lost && u_sb.slot[0][tag].write == write) count++;
      end
    end
    return count;
  endfunction

  function automatic longint review_oldest(bit write);
    longint oldest = -1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (u_sb.bank_tags[0][b][k]) begin
        int tag = u_sb.bank_tags[0][b][k];
        if (u_sb.slot[0][tag].valid && u_sb.slot[0][tag].write == write
            && (oldest < 0 || u_sb.slot[0][tag].accept_cycle < oldest)) oldest = u_sb.slot[0][tag].accept_cycle;
      end
    end
    return oldest;
  endfunction

  function automatic int review_longest();
    longint longest = 0;
    foreach (track_done[k]) if (track_done[k] >= 0 && track_done[k] - track_taken[k] > longest) longest = track_done[k] - track_taken[k];
    return int'(longest);
  endfunction

  // E1: reset registers. Port 0 sends 100 full-mask reads to bank 0 row 1 of channel 0 and then,
  // without a pause, full-mask writes each to a new row of banks 1 to 15. The write lists fill the
  // row-group table below wr_high and the next write waits for an entry, so write phases start for
  // the waiting request and last until rd_starve. The read phase that read starvation starts keeps
  // its batch against the waiting request, so every read must complete within the bound.
  task automatic review_e1();
    localparam int READS = 100;
    timing_t t = quick_start();
    int tag;
    int done = 0;
    int write_phases = 0;
    int low_phases = 0;
    int in_bound;
    bit reading = 1'b0;
    longint start;
    longint last_taken = -1;
    configure(t);
    power_up();
    track_start();
    for (int k = 0; k < READS; k++) begin
      send(0, 1'b0, 4'hF, 0, 0, 1, k % 16, tag);
      track_add(tag);
    end
    review_streams_on = 1'b1;
    fork
      review_new_rows(0, 1'b1, 1, 15, 100);
    join_none

    // Writes keep coming
    start = cycle;
    while (done < READS && (last_taken < 0 ? cycle < start + 5000 : cycle <= last_taken + COMPLETION_LIMIT)) begin
      @(negedge mclk);
      if (read_now(0)) reading = 1'b1;
      if (write_now(0) && reading) begin
        reading = 1'b0;
        write_phases++;
        if (review_pending(1'b1) < t.wr_high) low_phases++;
      end
      if (cycle % 8 == 0) begin
        done = track_update(0);
        if (last_taken < 0 && track_accepted() == READS) last_taken = track_taken[READS - 1];
      end
    end
    review_streams_on = 1'b0;
    wait_idle(30000);
    void'(track_update(0));

    in_bound = track_in_bound();
    $display("%0d reads taken from cycle %0d, %0d write phases while they were queued, %0d of them below wr_high",
             READS, track_taken[0], write_phases, low_phases);
    $display("FIGURE e1_reads_in_bound %0d", in_bound);
    $display("FIGURE e1_write_phases_below_wr_high %0d", low_phases);
    $display("FIGURE e1_last_read_done_cycles %0d", track_last_done() - track_taken[0]);
    $display("FIGURE e1_longest_read_cycles %0d", review_longest());
    if (low_phases == 0) fail("review_e1", "no write phase began below wr_high while the reads were queued, so the case was not set up");
    if (in_bound != READS) begin
      fail("review_e1", $sformatf("%0d of %0d reads complete within %0d cycles while writes to new rows wait for a row-group entry",
           in_bound, READS, COMPLETION_LIMIT));
    end
  endtask

  // E2: 24 lists on 24 rows of channel 0, six in each bank group, each a full-mask write, read,
  // write and read, so 48 writes in all, below wr_high. Reads to new rows then follow without a
  // pause, so a request is held at the input for want of an entry while the lists drain. No list
  // has held only writes, so by section Scheduling that request does not count as waiting and
  // starts no write phase, and wr_high is never reached. A read phase is
  // then left for writes only by wr_age, by a write list past row_wait, or because no list of
  // reads could issue. Each turn from RD to WR is judged over the cycles from the last RD to 3
  // cycles after the first WR, which hold the cycle of the turn. A read list whose head was taken
  // 16 cycles before, whose row saw no other request's column command in the last 8 cycles, and
  // whose bank was open on its row or closed with no row command from 8 cycles before the last RD
  // to 3 cycles after the first WR could issue through all of it. A turn with such a list and no
  // age or row_wait cause is a write phase that the lists' heads did not force, and there must be
  // none. Every request must also complete within the bound.
  int review_heads [$];
  longint review_head_serials [$];
  longint review_bank_cmd [16];
  longint review_row_col [bit [17:0]];
  int review_row_tag [bit [17:0]];

  function automatic void review_read_heads(longint now);
    review_heads.delete();
    review_head_serials.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [13:0] rows [$];
      if (now - review_bank_cmd[b] <= 8) continue;
      foreach (u_sb.bank_tags[0][b][k]) begin
        int tag = u_sb.bank_tags[0][b][k];
        logic [13:0] row = u_sb.slot[0][tag].row;
        logic [17:0] key = {4'(b), row};
        bit head = 1'b1;
        foreach (rows[j]) if (rows[j] == row) head = 1'b0;
        if (!head) continue;
        rows.push_back(row);
        if (!u_sb.slot[0][tag].valid || u_sb.slot[0][tag].write || now - u_sb.slot[0][tag].accept_cycle < 16) continue;
        if (review_row_col.exists(key) && now - review_row_col[key] < 8 && review_row_tag[key] != tag) continue;
        if (u_sb.bank_open[0][b] && u_sb.bank_row[0][b] != row) continue;
        review_heads.push_back(tag);
        review_head_serials.push_back(u_sb.slot[0][tag].serial);
      end
    end
  endfunction

  task automatic review_e2();
    localparam int LISTS = 24;
    timing_t t = quick_start();
    int tag;
    int done = 0;
    int turns = 0;
    int age_turns = 0;
    int rescue_turns = 0;
    int unforced = 0;
    int in_bound;
    int held [$];
    longint held_serials [$];
    longint start;
    longint start_count;
    longint start_taken;
    longint drain_cycles;
    longint last_rd = -1;
    longint last_wr = -1;
    longint turn_at = -1;
    longint turn_from = -1;
    bit excused = 1'b0;
    string turn_cause;
    t.trefipb = 1023;
    t.row_wait = 1023;
    configure(t);
    power_up();
    u_hub.set_delay(8, 12);
    for (int b = 0; b < NUM_BANKS; b++) review_bank_cmd[b] = 0;
    review_row_col.delete();
    review_row_tag.delete();
    track_start();
    for (int j = 0; j < LISTS; j++) begin
      for (int k = 0; k < 4; k++) begin
        send(j % 4, 1'(k % 2 == 0), 4'hF, 0, 4 * (j % 4) + (j / 4) % 4, 200 + j, k, tag);
        track_add(tag);
      end
    end
    while (u_l2.waiting_total() > 0) @(negedge mclk);
    start_taken = u_l2.accept_total[0];
    review_streams_on = 1'b1;
    fork
      review_new_rows(0, 1'b0, 0, 16, 1000);
    join_none

    // Drain of the lists
    start = cycle;
    start_count = col_count[0];
    while (done < 4 * LISTS && cycle < start + 30000) begin
      command_t c;
      @(negedge mclk);
      #0.1;
      c = command_t'(ch_cmd[0]);
      if (c.row_valid) begin
        if (c.row_op == OP_PREA || c.row_op == OP_SRX) for (int b = 0; b < NUM_BANKS; b++) review_bank_cmd[b] = cycle;
        else review_bank_cmd[c.row_bank] = cycle;
      end
      if (c.col_valid) begin
        logic [17:0] key = {c.col_bank, u_sb.slot[0][c.col_tag].row};
        review_row_col[key] = cycle;
        review_row_tag[key] = int'(c.col_tag);
      end
      if (read_now(0)) begin
        last_rd = cycle;
        review_read_heads(cycle);
      end
      if (write_now(0)) begin
        if (last_rd > last_wr && last_wr >= 0) begin
          longint oldest = review_oldest(1'b1);
          bit aged = cycle - last_wr >= t.wr_age - 16;
          bit rescued = oldest >= 0 && cycle - oldest >= cfg.row_wait - 16;
          turns++;
          turn_cause = aged ? "wr_age" : rescued ? "row_wait" : "no age or row_wait cause";
          if (aged) age_turns++;
          else if (rescued) rescue_turns++;
          excused = aged || rescued || review_pending(1'b1) >= t.wr_high;
          turn_at = cycle;
          turn_from = last_rd;
          held = review_heads;
          held_serials = review_head_serials;
        end
        last_wr = cycle;
      end

      // Read lists that could issue through the turn
      if (turn_at >= 0 && cycle == turn_at + 3) begin
        int ready_lists = 0;
        int example = -1;
        foreach (held[k]) begin
          int head = held[k];
          int bank = int'(u_sb.slot[0][head].bank);
          if (u_sb.slot[0][head].valid && u_sb.slot[0][head].serial == held_serials[k] && review_bank_cmd[bank] < turn_from - 8) begin
            ready_lists++;
            if (example < 0) example = head;
          end
        end
        $display("turn to WR at %0d, last RD at %0d: %s, %0d read lists could issue through it", turn_at, turn_from,
                 turn_cause, ready_lists);
        if (ready_lists > 0 && !excused) begin
          unforced++;
          if (unforced <= 4) begin
            fail("review_e2", $sformatf("write phase from cycle %0d (last RD %0d) with %0d read lists that could issue, among them bank %0d row %0d, and no age, row_wait or watermark cause",
                 turn_at, turn_from, ready_lists, u_sb.slot[0][example].bank, u_sb.slot[0][example].row));
          end
        end
        turn_at = -1;
      end
      if (cycle % 8 == 0) done = track_update(0);
    end
    drain_cycles = cycle - start;
    $display("lists drained in %0d cycles with %0d column commands and %0d new-row reads taken, %0d turns from RD to WR (%0d on wr_age, %0d on row_wait)",
             drain_cycles, col_count[0] - start_count, u_l2.accept_total[0] - start_taken, turns, age_turns, rescue_turns);
    $display("FIGURE e2_col_pct %.1f", 100.0 * real'(col_count[0] - start_count) / real'(drain_cycles));
    $display("FIGURE e2_write_phases %0d", turns);
    $display("FIGURE e2_age_write_phases %0d", age_turns);
    $display("FIGURE e2_unforced_write_phases %0d", unforced);
    review_streams_on = 1'b0;
    wait_idle(30000);
    void'(track_update(0));
    in_bound = track_in_bound();
    $display("FIGURE e2_drain_cycles %0d", drain_cycles);
    if (unforced > 0) fail("review_e2", $sformatf("%0d write phases began while a read list could issue", unforced));
    if (in_bound != 4 * LISTS) begin
      fail("review_e2", $sformatf("%0d of %0d requests of the lists complete within %0d cycles", in_bound, 4 * LISTS, COMPLETION_LIMIT));
    end
  endtask

  // E3: 24 rows of channel 0 with 8 full-mask reads each fill the row-group table. CREDIT.init is
  // 16 and the hub holds the credits until every read is queued, so no list can drain first. A
  // request to a 25th row is then held at the input for want of an entry: none in the first round,
  // a read in the second and a write in the third. No list holds only writes, so that request does
  // not count as waiting and starts no write phase, and no rule turns the phase to one that has no
  // list that could issue. Each round must send as many RD as the first, within 5%, from the
  // credits' return until the first list completes in the first round, and in the third no WR may
  // come before a list has completed and freed an entry. wr_age is 1023, so age cannot start a
  // write phase in the run.
  function automatic int review_bank_of(int list);
    return 4 * (list % 4) + (list / 4) % 4;
  endfunction

  task automatic review_e3();
    localparam int LISTS = 24;
    localparam int HOLD = 200;
    timing_t t = quick_start();
    int window = 0;
    int reads_in_window [3];
    longint first_wr [3];
    longint first_done [3];
    string what [3] = '{"nothing", "a read", "a write"};
    t.trefipb = 1023;
    t.wr_age = 1023;
    t.credit_init = 16;
    for (int round = 0; round < 3; round++) begin
      int tags [LISTS][8];
      int extra;
      longint returned;
      longint start_reads;
      if (round > 0) power_down();
      configure(t);
      power_up();
      u_hub.set_delay(16, 16);
      u_hub.set_hold(0, 1'b1);
      for (int j = 0; j < LISTS; j++) begin
        for (int k = 0; k < 8; k++) send(j % 4, 1'b0, 4'hF, 0, review_bank_of(j), 300 + j, k, tags[j][k]);
      end
      while (u_l2.waiting_total() > 0) @(negedge mclk);
      if (round > 0) send(0, 1'(round == 2), 4'hF, 0, 15, 400, 0, extra);
      wait_cycles(HOLD);
      if (u_hub.in_use(0) != t.credit_init) fail("review_e3", $sformatf("%0d of %0d read credits in use before the release", u_hub.in_use(0), t.credit_init));

      // Credits return
      returned = cycle;
      start_reads = read_count[0];
      u_hub.set_hold(0, 1'b0);
      first_wr[round] = -1;
      first_done[round] = -1;
      reads_in_window[round] = -1;
      while ((first_done[round] < 0 || (round > 0 && cycle < returned + window) || (round == 2 && first_wr[round] < 0))
             && cycle < returned + 4000) begin
        @(negedge mclk);
        #0.1;
        if (write_now(0) && first_wr[round] < 0) first_wr[round] = cycle;
        if (round > 0 && cycle == returned + window) reads_in_window[round] = int'(read_count[0] - start_reads);
        for (int j = 0; j < LISTS && first_done[round] < 0; j++) begin
          bit complete = 1'b1;
          for (int k = 0; k < 8; k++) complete &= u_sb.completion(0, tags[j][k]) >= 0;
          if (complete) first_done[round] = cycle;
        end
        if (round == 0 && first_done[0] >= 0 && reads_in_window[0] < 0) begin
          window = int'(cycle - returned);
          reads_in_window[0] = int'(read_count[0] - start_reads);
        end
      end
      wait_idle(20000);
      $display("round %0d, %s waiting: %0d RD in the %0d cycles after the credits returned, first list complete %0d cycles after, first WR %0d",
               round, what[round], reads_in_window[round], window, first_done[round] - returned,
               first_wr[round] < 0 ? -1 : first_wr[round] - returned);
    end
    $display("FIGURE e3_window_cycles %0d", window);
    $display("FIGURE e3_rd_nothing_waiting %0d", reads_in_window[0]);
    $display("FIGURE e3_rd_read_waiting %0d", reads_in_window[1]);
    $display("FIGURE e3_rd_write_waiting %0d", reads_in_window[2]);
    $display("FIGURE e3_first_wr_after_list_done %0d", first_wr[2] - first_done[2]);
    if (window <= 0) fail("review_e3", "no list completed in the first round");
    for (int round = 1; round < 3; round++) begin
      if (reads_in_window[round] < 0 || 20 * reads_in_window[round] < 19 * reads_in_window[0]) begin
        fail("review_e3", $sformatf("%0d RD with %s waiting for an entry against %0d with nothing waiting, in the same %0d cycles",
             reads_in_window[round], what[round], reads_in_window[0], window));
      end
    end
    if (first_wr[2] < 0 || first_wr[2] <= first_done[2]) begin
      fail("review_e3", $sformatf("WR at cycle %0d with a write waiting for an entry in a table of read lists, first list complete at %0d",
           first_wr[2], first_done[2]));
    end
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // E4: wr_high and wr_low both 8, reads always ready to banks 0 and 1 of channel 0, and 8
  // full-mask writes, one to each of banks 2, 3, 6, 7, 10, 11, 14 and 15, so two in each bank
  // group, to rows that earlier reads have opened. Until a write request completes, every write phase is started by the watermark and its
  // end condition holds from its start, so it picks in at most three cycles: at most 3 WR, and at
  // most 1 + 2 / tccd_l in one bank group, before the next RD. A second batch of 12 writes, more
  // than wr_low, has its first phase counted and printed only, because section Registers ends such
  // a phase in the third cycle of picks and section Scheduling ends it at the low watermark.
  task automatic review_e4();
    timing_t t = quick_start();
    int write_banks [12] = '{2, 3, 6, 7, 10, 11, 14, 15, 2, 6, 10, 14};
    int tags [12];
    int run = 0;
    int group_runs [4];
    int phases = 0;
    int most = 0;
    int most_group = 0;
    int first_run = 0;
    int done;
    longint run_start = -1;
    longint first_done = -1;
    longint stop;
    t.trefipb = 1023;
    t.wr_high = 8;
    t.wr_low = 8;
    configure(t);
    power_up();
    start_hits(0, 0, 0, 2, 10);
    for (int k = 0; k < 8; k++) send(1, 1'b0, 4'b0001, 0, write_banks[k], 50, 15, tags[k]);
    wait_cycles(300);
    for (int k = 0; k < 8; k++) send(1, 1'b1, 4'hF, 0, write_banks[k], 50, 0, tags[k]);

    // Watermark phases
    done = 0;
    stop = cycle + 4000;
    while (done < 8 && cycle < stop) begin
      command_t c;
      @(negedge mclk);
      #0.1;
      c = command_t'(ch_cmd[0]);
      if (write_now(0)) begin
        if (run == 0) begin
          run_start = cycle;
          for (int g = 0; g < 4; g++) group_runs[g] = 0;
        end
        run++;
        group_runs[bank_group(c.col_bank)]++;
      end else if (read_now(0) && run > 0) begin
        if (first_done < 0 || run_start <= first_done) begin
          phases++;
          if (run > most) most = run;
          for (int g = 0; g < 4; g++) if (group_runs[g] > most_group) most_group = group_runs[g];
        end
        run = 0;
      end
      done = 0;
      for (int k = 0; k < 8; k++) begin
        if (u_sb.completion(0, tags[k]) >= 0) begin
          done++;
          if (first_done < 0) first_done = cycle;
        end
      end
    end
    if (done < 8) fail("review_e4", $sformatf("%0d of 8 writes complete with reads always ready", done));

    // More writes than wr_low
    wait_cycles(50);
    run = 0;
    for (int k = 0; k < 12; k++) send(1, 1'b1, 4'hF, 0, write_banks[k], 50, 1 + k / 8, tags[k]);
    stop = cycle + 2000;
    while (first_run == 0 && cycle < stop) begin
      @(negedge mclk);
      if (write_now(0)) run++;
      else if (read_now(0) && run > 0) first_run = run;
    end
    stop_hits();
    wait_idle(20000);
    $display("%0d write phases on the watermark before a write completed, at most %0d WR in one and %0d in one bank group",
             phases, most, most_group);
    $display("with 12 writes queued, more than wr_low, the first write phase issued %0d WR", first_run);
    $display("FIGURE e4_watermark_phases %0d", phases);
    $display("FIGURE e4_most_wr_per_phase %0d", most);
    $display("FIGURE e4_most_wr_per_group %0d", most_group);
    $display("FIGURE e4_wr_first_phase_12_writes %0d", first_run);
    if (phases == 0) fail("review_e4", "no write phase on the watermark ended before a write completed");
    if (most > 3 || most_group > 1 + 2 / t.tccd_l) begin
      fail("review_e4", $sformatf("a write phase on the watermark issued %0d WR, %0d in one bank group, before the next RD, at most 3 and %0d by the interface specification",
           most, most_group, 1 + 2 / t.tccd_l));
    end
  endtask

  // E5: wr_low 63 and wr_high 64. Reads to bank 0 row 1 of channel 0 stay queued, 16 at a time,
  // and port 0 sends full-mask writes without a pause, each to a new row of banks 1 to 15. The
  // write lists fill the table and a write waits for an entry nearly all the time. By section
  // Scheduling the waiting request is not seen in the cycle in which it enters the table, so a
  // write phase may end there at the low watermark, and the documents give no count of phases to
  // hold. The test holds every request taken in the first WINDOW cycles to the completion bound,
  // with the streams kept going until the last of them completes, and prints the write phases and
  // turnarounds.
  task automatic review_e5();
    localparam int WINDOW = 4000;
    timing_t t = quick_start();
    int done = 0;
    int write_phases = 0;
    int low_phases = 0;
    int in_bound;
    int tracked;
    bit reading = 1'b0;
    longint start;
    longint start_turns;
    longint start_count;
    longint start_taken;
    longint last_taken;
    t.wr_high = 64;
    t.wr_low = 63;
    configure(t);
    power_up();
    track_start();
    review_track_on = 1'b1;
    review_streams_on = 1'b1;
    fork
      review_row_stream(1, 1'b0, 0, 1, 16);
      review_new_rows(0, 1'b1, 1, 15, 100);
    join_none

    // Window
    start = cycle;
    start_turns = turn_count[0];
    start_count = col_count[0];
    start_taken = u_l2.accept_total[0];
    while (cycle < start + WINDOW) begin
      @(negedge mclk);
      if (read_now(0)) reading = 1'b1;
      if (write_now(0) && reading) begin
        reading = 1'b0;
        write_phases++;
        if (review_pending(1'b1) < t.wr_high) low_phases++;
      end
      if (cycle % 16 == 0) void'(track_update(0));
    end
    review_track_on = 1'b0;
    $display("%0d cycles: %0d write phases, %0d below wr_high, %0d turnarounds, %0d writes to new rows taken, column commands on %.1f%% of the cycles",
             WINDOW, write_phases, low_phases, turn_count[0] - start_turns, u_l2.accept_total[0] - start_taken,
             100.0 * real'(col_count[0] - start_count) / real'(WINDOW));
    $display("FIGURE e5_write_phases %0d", write_phases);
    $display("FIGURE e5_turnarounds %0d", turn_count[0] - start_turns);
    $display("FIGURE e5_new_rows_taken %0d", u_l2.accept_total[0] - start_taken);
    $display("FIGURE e5_col_pct %.1f", 100.0 * real'(col_count[0] - start_count) / real'(WINDOW));

    // Streams go on until the requests of the window complete
    tracked = track_tags.size();
    void'(track_update(0));
    last_taken = 0;
    foreach (track_taken[k]) if (track_taken[k] > last_taken) last_taken = track_taken[k];
    while (done < tracked && cycle <= last_taken + COMPLETION_LIMIT) begin
      wait_cycles(16);
      done = track_update(0);
      foreach (track_taken[k]) if (track_taken[k] > last_taken) last_taken = track_taken[k];
    end
    review_streams_on = 1'b0;
    wait_idle(30000);
    void'(track_update(0));
    in_bound = track_in_bound();
    $display("FIGURE e5_requests_in_bound %0d", in_bound);
    $display("FIGURE e5_longest_request_cycles %0d", review_longest());
    if (low_phases == 0) fail("review_e5", "no write phase began below wr_high, so no request waited for an entry");
    if (in_bound != tracked) begin
      fail("review_e5", $sformatf("%0d of %0d requests taken in the window complete within %0d cycles", in_bound, tracked, COMPLETION_LIMIT));
    end
  endtask

  // E6: wr_high 1 and wr_low 0. Port 0 holds 30 full-mask writes to bank 0 row 1 of channel 0
  // before power-up, so they are taken as RUN begins and keep bank 0 busy for about 240 cycles.
  // The refreshes that fall due meanwhile are owed, with bank 0 next in turn. A write to bank 0
  // row 1 is then taken on the edge on which the last WR leaves ch0_cmd, or up to 26 cycles
  // later, while the refresh has not yet been sent. The channel is idle, so its first WR must come
  // within 12 + max(tras, twr, trtp) + trp + trfcpb + trcd cycles of acceptance. The last rounds
  // take twr 40.
  function automatic int review_precharge_wait(timing_t t);
    int longest = t.tras;
    if (t.twr > longest) longest = t.twr;
    if (t.trtp > longest) longest = t.trtp;
    return longest;
  endfunction

  task automatic review_e6();
    localparam int WRITES = 30;
    localparam int ROUNDS = 13;
    localparam int LONG_TWR = 9;
    int offsets [ROUNDS] = '{0, 2, 5, 8, 12, 16, 19, 22, 26, 0, 20, 38, 44};
    int worst = 0;
    int worst_long = 0;
    int judged = 0;
    int refresh_first = 0;
    int bound_reset = 0;
    int bound_long = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      timing_t t = quick_start();
      int tags [WRITES];
      int probe;
      int latency;
      int bound;
      int lead;
      longint prea;
      longint taken;
      longint last;
      longint start_writes;
      longint start_refreshes;
      longint stop;
      bit refreshed;
      bit first;
      bit judge;
      string note;
      t.wr_high = 1;
      t.wr_low = 0;
      if (round >= LONG_TWR) t.twr = 40;
      if (round > 0) power_down();
      configure(t);
      for (int k = 0; k < WRITES; k++) send(0, 1'b1, 4'hF, 0, 0, 1, k % 16, tags[k]);
      start_writes = wr_count(0);
      start_refreshes = refresh_count[0];
      power_up();
      prea = close_seen[0][0];

      // Last WR of the burst
      stop = cycle + 2000;
      while (wr_count(0) - start_writes < 4 * WRITES - 1 && cycle < stop) begin
        @(negedge mclk);
        #0.1;
      end
      send_at(1, 1'b1, 4'hF, 0, 0, 1, 0, cycle + 1 + offsets[round], probe);
      while (u_sb.acceptance(0, probe) < 0 && cycle < stop) @(negedge mclk);
      refreshed = refresh_count[0] != start_refreshes;
      while (u_sb.completion(0, probe) < 0 && cycle < stop) @(negedge mclk);
      first = refresh_count[0] != start_refreshes;
      wait_idle(2000);

      taken = u_sb.acceptance(0, probe);
      last = u_sb.completion(0, tags[WRITES - 1]);
      latency = int'(u_sb.first_issue(0, probe) - taken);
      lead = int'(taken - last);
      bound = LATENCY_LIMIT + review_precharge_wait(t) + t.trp + t.trfcpb + t.trcd;
      if (round == 0) bound_reset = bound;
      if (round == LONG_TWR) bound_long = bound;

      // Idle at acceptance, with the refresh of bank 0 owed and not yet sent
      judge = lead >= 0 && taken - prea >= t.trp + t.trefipb + 16 && !refreshed;
      note = refreshed ? ", REFPB before acceptance, not judged" : !judge ? ", not judged" : first ? ", refresh first" : "";
      $display("round %0d, twr %0d: write taken %0d cycles after the last WR and %0d after the start-up PREA, first WR after %0d cycles, bound %0d%s",
               round, t.twr, lead, taken - prea, latency, bound, note);
      if (!judge) continue;
      judged++;
      if (first) refresh_first++;
      if (round >= LONG_TWR) begin
        if (latency > worst_long) worst_long = latency;
      end else if (latency > worst) worst = latency;
      if (u_sb.first_issue(0, probe) < 0 || latency > bound) begin
        fail("review_e6", $sformatf("write to bank 0 taken %0d cycles after the last WR, with its refresh owed, issued after %0d cycles at twr %0d, bound %0d",
             lead, latency, t.twr, bound));
      end
    end
    $display("FIGURE e6_rounds_judged %0d", judged);
    $display("FIGURE e6_rounds_refresh_first %0d", refresh_first);
    $display("FIGURE e6_worst_latency_cycles %0d", worst);
    $display("FIGURE e6_bound_cycles %0d", bound_reset);
    $display("FIGURE e6_worst_latency_twr40_cycles %0d", worst_long);
    $display("FIGURE e6_bound_twr40_cycles %0d", bound_long);
    if (judged < ROUNDS - 2) fail("review_e6", $sformatf("only %0d of %0d rounds met the conditions of the bound", judged, ROUNDS));
    if (refresh_first == 0) fail("review_e6", "the refresh went first in no round");
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // E7: CREDIT.init 1 and the row of bank 0 open on channel 0. In each round a one-sector read
  // takes the only credit and the hub holds it, and a second read to the open row is then taken.
  // The channel is not idle for that read, so the 12-cycle bound does not hold from acceptance.
  // The hub returns the credit some cycles after acceptance. Section Read credits of the interface
  // specification puts an RD that waits only for the returned credit 5 cycles after its pulse:
  // the credit reaches the picker 2 cycles after the pulse (specification, section Command path)
  // and the pick leaves the port 3 cycles later. The test holds every judged RD to come after the
  // pulse and within LATENCY_LIMIT of the credit reaching the picker, and an RD whose read was
  // accepted WAITING_SINCE cycles or more before the pulse, and so waits for nothing else, to
  // come exactly CREDIT_TO_RD cycles after it.
  localparam int CREDIT_TO_PICKER = 2;
  localparam int CREDIT_TO_RD = 5;
  localparam int WAITING_SINCE = 12;

  task automatic review_e7();
    localparam int ROUNDS = 8;
    int offsets [ROUNDS] = '{1, 2, 3, 5, 8, 12, 40, 100};
    timing_t t = quick_start();
    int tag;
    int worst = 0;
    int worst_held = 0;
    int judged = 0;
    int waiting = 0;
    t.credit_init = 1;
    t.trefipb = 1023;
    configure(t);
    power_up();
    u_hub.set_delay(16, 16);
    send(0, 1'b0, 4'b0001, 0, 0, 1, 0, tag);
    wait_idle(2000);
    for (int round = 0; round < ROUNDS; round++) begin
      int probe;
      int after_pulse;
      longint taken;
      longint pulse = -1;
      longint issued;
      longint stop;
      string note;
      for (int k = 0; k < 200 && u_hub.in_use(0) != 0; k++) @(negedge mclk);
      u_hub.set_hold(0, 1'b1);
      send(0, 1'b0, 4'b0001, 0, 0, 1, 1 + round, tag);
      for (int k = 0; k < 500 && u_sb.completion(0, tag) < 0; k++) @(negedge mclk);
      wait_cycles(20);
      if (u_hub.in_use(0) != 1) fail("review_e7", $sformatf("%0d read credits in use in the hub, 1 expected", u_hub.in_use(0)));
      send(1, 1'b0, 4'b0001, 0, 0, 1, 9 + round % 6, probe);
      for (int k = 0; k < 200 && u_sb.acceptance(0, probe) < 0; k++) @(negedge mclk);
      taken = u_sb.acceptance(0, probe);
      while (cycle < taken + offsets[round]) @(negedge mclk);
      u_hub.set_hold(0, 1'b0);
      #0.1;
      if (ch_credit[0]) pulse = cycle;
      stop = cycle + 500;
      while (u_sb.first_issue(0, probe) < 0 && cycle < stop) begin
        @(negedge mclk);
        #0.1;
        if (ch_credit[0] && pulse < 0) pulse = cycle;
      end
      issued = u_sb.first_issue(0, probe);
      after_pulse = int'(issued - pulse);
      note = u_sb.row_hit(0, probe) ? "" : ", row closed, not judged";
      $display("round %0d: credit returned %0d cycles after acceptance, RD %0d cycles after the pulse and %0d after acceptance%s",
               round, pulse - taken, after_pulse, issued - taken, note);
      if (issued < 0 || pulse < 0) begin
        fail("review_e7", $sformatf("read not issued (%0d) or credit not returned (%0d) in round %0d", issued, pulse, round));
        continue;
      end
      if (issued - taken > worst_held) worst_held = int'(issued - taken);
      if (!u_sb.row_hit(0, probe)) continue;
      judged++;
      if (after_pulse > worst) worst = after_pulse;
      if (after_pulse < 1) fail("review_e7", $sformatf("RD %0d cycles after the only credit's pulse", after_pulse));
      if (after_pulse > CREDIT_TO_PICKER + LATENCY_LIMIT) begin
        fail("review_e7", $sformatf("RD %0d cycles after the only credit returned, bound %0d", after_pulse, CREDIT_TO_PICKER + LATENCY_LIMIT));
      end
      if (pulse - taken >= WAITING_SINCE) begin
        waiting++;
        if (after_pulse != CREDIT_TO_RD)
          fail("review_e7", $sformatf("RD of a read waiting only for its credit %0d cycles after the pulse, %0d specified", after_pulse, CREDIT_TO_RD));
      end
    end
    wait_idle(2000);
    $display("FIGURE e7_rounds_judged %0d", judged);
    $display("FIGURE e7_rounds_waiting_only_for_credit %0d", waiting);
    $display("FIGURE e7_worst_credit_to_rd_cycles %0d", worst);
    $display("FIGURE e7_longest_acceptance_to_rd_cycles %0d", worst_held);
    if (judged < ROUNDS - 2) fail("review_e7", $sformatf("only %0d of %0d rounds kept the row open", judged, ROUNDS));
    if (waiting < 2) fail("review_e7", $sformatf("only %0d rounds had a read waiting only for its credit", waiting));
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // E8: twtr 20, written while OFF. A full-mask write to bank 0 row 1 of channel 0, then a
  // one-sector read to that row taken on the edge on which the last WR leaves ch0_cmd, or a few
  // cycles later. The channel is idle, and the RD must come within max(acceptance + 12,
  // last WR + twtr). The second pass swaps the directions with trtw 20.
  task automatic review_e8();
    localparam int ROUNDS = 6;
    int offsets [ROUNDS] = '{0, 1, 2, 4, 8, 12};
    int worst_excess [2] = '{-1000, -1000};
    int judged [2] = '{0, 0};
    string names [2] = '{"twtr", "trtw"};
    for (int pass = 0; pass < 2; pass++) begin
      timing_t t = quick_start();
      bit lead_write = pass == 0;
      string probe_kind = lead_write ? "read" : "write";
      string lead_kind = lead_write ? "WR" : "RD";
      int turnaround;
      t.trefipb = 1023;
      if (pass == 0) t.twtr = 20;
      else t.trtw = 20;
      turnaround = (pass == 0) ? t.twtr : t.trtw;
      if (pass > 0) power_down();
      configure(t);
      power_up();
      for (int round = 0; round < ROUNDS; round++) begin
        int lead;
        int probe;
        int seen = 0;
        int latency;
        longint taken;
        longint last;
        longint bound;
        longint stop;
        string note;
        wait_cycles(40);
        send(0, lead_write, 4'hF, 0, 0, 1, round, lead);
        stop = cycle + 500;
        while (seen < 3 && cycle < stop) begin
          command_t c;
          @(negedge mclk);
          #0.1;
          c = command_t'(ch_cmd[0]);
          if (c.col_valid && int'(c.col_tag) == lead) seen++;
        end
        send_at(1, !lead_write, 4'b0001, 0, 0, 1, 8 + round, cycle + 1 + offsets[round], probe);
        wait_idle(2000);
        taken = u_sb.acceptance(0, probe);
        last = u_sb.completion(0, lead);
        latency = int'(u_sb.first_issue(0, probe) - taken);
        bound = (taken + LATENCY_LIMIT > last + turnaround) ? taken + LATENCY_LIMIT : last + turnaround;
        note = (taken >= last && u_sb.row_hit(0, probe)) ? "" : ", not judged";
        $display("%s %0d: %s taken %0d cycles after the last %s, first command after %0d cycles, %0d after that %s, bound %0d cycles after acceptance%s",
                 names[pass], turnaround, probe_kind, taken - last, lead_kind, latency, u_sb.first_issue(0, probe) - last, lead_kind,
                 bound - taken, note);
        if (taken < last || !u_sb.row_hit(0, probe)) continue;
        judged[pass]++;
        if (u_sb.first_issue(0, probe) - bound > worst_excess[pass]) worst_excess[pass] = int'(u_sb.first_issue(0, probe) - bound);
        if (u_sb.first_issue(0, probe) > bound) begin
          fail("review_e8", $sformatf("%s taken %0d cycles after the last %s issued %0d cycles after acceptance at %s %0d, bound %0d",
               probe_kind, taken - last, lead_kind, latency, names[pass], turnaround, bound - taken));
        end
      end
      if (judged[pass] < ROUNDS - 2) fail("review_e8", $sformatf("only %0d of %0d rounds at %s %0d kept the row open", judged[pass], ROUNDS, names[pass], turnaround));
    end
    $display("FIGURE e8_twtr20_excess_cycles %0d", worst_excess[0]);
    $display("FIGURE e8_trtw20_excess_cycles %0d", worst_excess[1]);
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // E9: wr_high 1 and wr_low 0 on channel 0. Read list R_L (4 full-mask reads) goes to bank 0, 22
  // read lists of 8 full-mask reads go to banks 1 to 15, and W_L, one full-mask write to another
  // row of bank 0, arrives while R_L issues, a cycle later in each round. W_L is the only write
  // list, so the watermark holds, and a read to a 25th row follows it and waits for an entry. W_L
  // cannot issue while R_L is queued on bank 0's open row. Every request must complete within the
  // bound, and the channel may not go more than row_wait + 100 cycles without a column command
  // while it holds a request. The rounds run at the reset row_wait of 512 and again at 64, which
  // brings that bound nearer the stalls it is meant to catch.
  task automatic review_e9();
    localparam int ROUNDS = 8;
    int row_waits [2] = '{512, 64};
    int worst_gap [2] = '{0, 0};
    int worst_write [2] = '{0, 0};
    int tag;
    int tracked;
    int in_bound;
    track_start();
    for (int pass = 0; pass < 2; pass++) begin
      timing_t t = quick_start();
      t.wr_high = 1;
      t.wr_low = 0;
      t.row_wait = row_waits[pass];
      t.trefipb = 1023;
      if (pass > 0) power_down();
      configure(t);
      power_up();
      u_hub.set_delay(8, 12);
      for (int round = 0; round < ROUNDS; round++) begin
        int r_l [4];
        int w_l;
        int seen = 0;
        int r_l_sent = 0;
        longint last_col;
        longint stop;
        for (int k = 0; k < 4; k++) begin
          send(0, 1'b0, 4'hF, 0, 0, 10 + 2 * round, k, r_l[k]);
          track_add(r_l[k]);
        end
        for (int j = 0; j < 22; j++) begin
          for (int k = 0; k < 8; k++) begin
            send(1 + j % 3, 1'b0, 4'hF, 0, 1 + j % 15, 600 + 30 * round + j, k, tag);
            track_add(tag);
          end
        end

        // W_L and the 25th row
        last_col = cycle;
        stop = cycle + 2000;
        while (seen == 0 && cycle < stop) begin
          command_t c;
          @(negedge mclk);
          #0.1;
          c = command_t'(ch_cmd[0]);
          if (c.col_valid) last_col = cycle;
          if (c.col_valid && int'(c.col_tag) == r_l[0]) seen++;
        end
        send_at(0, 1'b1, 4'hF, 0, 0, 11 + 2 * round, 0, cycle + 1 + round, w_l);
        track_add(w_l);
        send_at(0, 1'b0, 4'hF, 0, 8, 900 + round, 0, cycle + 1 + round, tag);
        track_add(tag);

        // Gaps without a column command
        while (u_sb.pending_on(0) + u_l2.waiting_total() > 0 && cycle < stop + 20000) begin
          command_t c;
          @(negedge mclk);
          #0.1;
          c = command_t'(ch_cmd[0]);
          if (c.col_valid) last_col = cycle;
          else if (cycle - last_col > worst_gap[pass]) worst_gap[pass] = int'(cycle - last_col);
          if (cycle - last_col > cfg.row_wait + 100) begin
            fail("review_e9", $sformatf("%0d cycles without a column command with requests queued, row_wait %0d, round %0d",
                 cycle - last_col, cfg.row_wait, round));
            return;
          end
        end
        wait_idle(2000);
        for (int k = 0; k < 4; k++) begin
          if (u_sb.first_issue(0, r_l[k]) >= 0 && u_sb.first_issue(0, r_l[k]) < u_sb.acceptance(0, w_l)) r_l_sent++;
        end
        if (u_sb.completion(0, w_l) - u_sb.acceptance(0, w_l) > worst_write[pass]) begin
          worst_write[pass] = int'(u_sb.completion(0, w_l) - u_sb.acceptance(0, w_l));
        end
        $display("row_wait %0d, round %0d: W_L taken after %0d of R_L's reads had begun, complete %0d cycles later; longest gap so far %0d cycles",
                 cfg.row_wait, round, r_l_sent, u_sb.completion(0, w_l) - u_sb.acceptance(0, w_l), worst_gap[pass]);
        void'(track_update(0));
      end
    end
    tracked = track_tags.size();
    in_bound = track_in_bound();
    $display("FIGURE e9_longest_gap_cycles %0d", worst_gap[0]);
    $display("FIGURE e9_longest_gap_row_wait_64_cycles %0d", worst_gap[1]);
    $display("FIGURE e9_write_list_cycles %0d", worst_write[0]);
    $display("FIGURE e9_write_list_row_wait_64_cycles %0d", worst_write[1]);
    $display("FIGURE e9_requests_in_bound %0d", in_bound);
    if (in_bound != tracked) fail("review_e9", $sformatf("%0d of %0d requests complete within %0d cycles", in_bound, tracked, COMPLETION_LIMIT));
    power_down();
    configure(quick_start());
    power_up();
  endtask

  // E10: due times at the port and requests with a zero mask. First, with the row of bank n open
  // on channel n, a request with a zero mask is taken 1 to 3 cycles before a full-mask read to that
  // row: a read or a write to the same row, a write to another row of the bank from another port,
  // or a read to a closed bank. The zero-mask request is never queued and leaves the channel idle,
  // so the read must issue within 12 cycles. Then, after a power cycle at trefipb 104, REFPBs on
  // every channel are timed, first with all banks closed and then with banks 3, 7 and 11 left
  // open, whose refreshes wait for a precharge. A REFPB to a bank closed for more than 64 cycles,
  // with no row command in the 3 cycles before it, is one that nothing deferred, and it must leave
  // exactly on the due times of the first such REFPB, one every trefipb.
  task automatic review_e10();
    localparam int KINDS = 5;
    localparam int WATCH = 2200;
    timing_t t = quick_start();
    string kinds [KINDS] = '{"none", "read to the row", "write to the row", "write to another row", "read to a closed bank"};
    int tag;
    int worst [KINDS] = '{0, 0, 0, 0, 0};
    int judged = 0;
    int on_grid = 0;
    int off_grid = 0;
    int deferred = 0;
    longint origin [8];
    longint index [8];
    t.trefipb = 1023;
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) send(n % 4, 1'b0, 4'hF, n, n, 100 + n, 0, tag);
    wait_idle(2000);

    // Zero-mask requests before a read
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int lead = 1; lead <= 3; lead++) begin
        int n = (3 * kind + lead) % NUM_CHANNELS;
        int port = n % 4;
        int zero;
        int read;
        int latency;
        longint start;
        longint refreshes;
        bit judge;
        string note;
        wait_cycles(24);
        start = cycle + 2;
        refreshes = refresh_count[n];
        case (kind)
          1: send_at(port, 1'b0, 4'b0000, n, n, 100 + n, 1, start, zero);
          2: send_at(port, 1'b1, 4'b0000, n, n, 100 + n, 1, start, zero);
          3: send_at((port + 1) % 4, 1'b1, 4'b0000, n, n, 200 + n, 1, start, zero);
          4: send_at(port, 1'b0, 4'b0000, n, (n + 8) % 16, 300, 1, start, zero);
          default: ;
        endcase
        send_at(port, 1'b0, 4'hF, n, n, 100 + n, 2 + lead, start + lead, read);
        wait_idle(1000);
        latency = int'(u_sb.first_issue(n, read) - u_sb.acceptance(n, read));
        judge = u_sb.open_at_acceptance(n, read) && refresh_count[n] == refreshes;
        note = judge ? "" : ", row closed or refreshed, not judged";
        $display("channel %0d, zero-mask %s %0d cycles ahead: read latency %0d%s", n, kinds[kind], lead, latency, note);
        if (!judge) continue;
        judged++;
        if (latency > worst[kind]) worst[kind] = latency;
        if (latency > LATENCY_LIMIT) begin
          fail("review_e10", $sformatf("read to the open row of idle channel %0d took %0d cycles after a zero-mask %s", n, latency, kinds[kind]));
        end
      end
    end
    if (judged < 3 * KINDS - 2) fail("review_e10", $sformatf("only %0d of %0d reads met the conditions of the bound", judged, 3 * KINDS));

    // Refreshes at the port
    power_down();
    t = quick_start();
    configure(t);
    power_up();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      origin[n] = -1;
      index[n] = 0;
    end
    for (int part = 0; part < 2; part++) begin
      longint stop = cycle + WATCH;
      longint row_cmd [8];
      if (part == 1) begin
        for (int n = 0; n < NUM_CHANNELS; n++) for (int b = 3; b < 12; b += 4) send(n % 4, 1'b0, 4'b0001, n, b, 20 + b, 0, tag);
      end
      for (int n = 0; n < NUM_CHANNELS; n++) row_cmd[n] = -100;
      while (cycle < stop) begin
        @(negedge mclk);
        #0.1;
        for (int n = 0; n < NUM_CHANNELS; n++) begin
          command_t c = command_t'(ch_cmd[n]);
          if (!c.row_valid) continue;
          if (c.row_op == OP_REFPB) begin
            bit undeferred = cycle - close_seen[n][c.row_bank] > 64 && cycle - row_cmd[n] > 3;
            if (origin[n] < 0 && undeferred) origin[n] = cycle;
            else if (origin[n] >= 0) begin
              longint due;
              index[n]++;
              due = origin[n] + index[n] * t.trefipb;
              if (undeferred) begin
                if (cycle == due) on_grid++;
                else begin
                  off_grid++;
                  if (off_grid <= 4) begin
                    fail("review_e10", $sformatf("channel %0d REFPB %0d to closed bank %0d at %0d, due at %0d by the REFPB at %0d and trefipb %0d",
                         n, index[n], c.row_bank, cycle, due, origin[n], t.trefipb));
                  end
                end
              end else begin
                deferred++;
                if (cycle < due) begin
                  off_grid++;
                  fail("review_e10", $sformatf("channel %0d REFPB %0d to bank %0d at %0d, before its due time %0d", n, index[n], c.row_bank, cycle, due));
                end
              end
            end
          end
          row_cmd[n] = cycle;
        end
      end
    end
    wait_idle(2000);
    $display("%0d reads judged; REFPBs nothing deferred: %0d on their due times, %0d off; %0d deferred", judged, on_grid, off_grid, deferred);
    for (int kind = 0; kind < KINDS; kind++) $display("zero-mask %s: read latency at most %0d", kinds[kind], worst[kind]);
    $display("FIGURE e10_latency_alone_cycles %0d", worst[0]);
    for (int kind = 2; kind < KINDS; kind++) if (worst[kind] > worst[1]) worst[1] = worst[kind];
    $display("FIGURE e10_latency_zero_mask_cycles %0d", worst[1]);
    $display("FIGURE e10_refpb_on_due_time %0d", on_grid);
    $display("FIGURE e10_refpb_off_due_time %0d", off_grid);
    $display("FIGURE e10_refpb_deferred %0d", deferred);
    if (on_grid < 8 * 30) fail("review_e10", $sformatf("only %0d REFPBs that nothing deferred were timed", on_grid));
    if (deferred == 0) fail("review_e10", "no REFPB waited for a precharge");
  endtask

  // RUN CONTROL
  string test_name;
  int seed;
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

  // TEST DISPATCH
  // Each test starts from an initial block of its own. Verilator inlines every task into the block
  // that calls it, and one block calling all tests became a C++ function that took about an hour
  // to compile.
  logic test_running = 1'b0;
  logic test_done = 1'b0;

  initial begin wait (test_running); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "latency") begin test_latency(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "phase") begin test_phase(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "lists") begin test_lists(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "refresh") begin test_refresh(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "bankgroups") begin test_bankgroups(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "power") begin test_power(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "mclk_reset") begin test_mclk_reset(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "pclk_reset") begin test_pclk_reset(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "apb_cut") begin test_apb_cut(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "regs") begin test_regs(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "ordering") begin test_ordering(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "credits") begin test_credits(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "credit_fault") begin test_credit_fault(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "row_wait_zero") begin test_row_wait_zero(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c1") begin review_c1(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c2") begin review_c2(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c3") begin review_c3(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c4") begin review_c4(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c5") begin review_c5(16); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c5_24") begin review_c5(24); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c6") begin review_c6(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c7") begin review_c7(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_c8") begin review_c8(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d1") begin review_d1(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d2") begin review_d2(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d3") begin review_d3(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d4") begin review_d4(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d5") begin review_d5(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d6") begin review_d6(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d7") begin review_d7(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_d8") begin review_d8(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e1") begin review_e1(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e2") begin review_e2(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e3") begin review_e3(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e4") begin review_e4(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e5") begin review_e5(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e6") begin review_e6(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e7") begin review_e7(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e8") begin review_e8(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e9") begin review_e9(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "review_e10") begin review_e10(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "starved_reads") begin test_starved_reads(); test_done = 1'b1; end end
  initial begin wait (test_running); if (test_name == "equal_watermarks") begin test_equal_watermarks(); test_done = 1'b1; end end

  initial begin
    cycle = 0;
    error_count = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    cfg = reset_timing();
    map = '0;
    account_window = 1'b0;
    checks_on = 1'b0;
    regulator_on = 1'b0;
    supply_fault = 1'b0;
    regulator_off_delay = 30;
    regulator_on_delay = 40;
    regulator_count = 0;
    ready_forbidden = 1'b1;
    good_low_cycles = 0;
    reset_edges = 0;
    off_req_before = 1'b0;
    good_fell = 1'b0;
    reset_since_request = 1'b0;
    ready3_before = 1'b0;
    ready_fall_cycle = -1;
    act_log_on = 1'b0;
    oldest_check_on = 1'b0;
    churn_check_on = 1'b0;
    chain_on = 1'b0;
    hold_on = 1'b0;
    turn_on = 1'b0;
    read_turn_on = 1'b0;
    review_streams_on = 1'b0;
    review_track_on = 1'b0;
    port_credit_on = 1'b0;
    rescue_on = 1'b0;
    rotation_on = 1'b0;
    off_req_rises = 0;
    good_before = 1'b0;
    good_rise_cycle = 0;
    srx_seen = 0;
    srx_cycle = 0;
    sre_seen = 0;
    sre_cycle = 0;
    mclk_rise_time = 0;
    mclk_period_seen = 1.0;
    traffic_write_pct = 35;
    traffic_partial_pct = 15;
    traffic_channels = 8'hFF;
    hits_backlog = 0;
    backlog_on = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      traffic_on[p] = 1'b0;
      hits_on[p] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name.substr(0, 5) == "review") error_limit = 300;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("window=%d", workload_window)) workload_window = 80000;
    case (test_name)
      "power": watchdog_cycles = 45000;
      "apb_cut", "mclk_reset": watchdog_cycles = 160000;
      "ordering", "refresh", "bankgroups": watchdog_cycles = 80000;
      "lists", "phase": watchdog_cycles = 40000;
      "credits", "regs": watchdog_cycles = 30000;
      "starved_reads": watchdog_cycles = 140000;
      "equal_watermarks": watchdog_cycles = 70000;
      "workload": watchdog_cycles = 22000 + workload_window;
      "review_c3", "review_c5", "review_c5_24": watchdog_cycles = 80000;
      "review_c1", "review_c2", "review_c4", "review_c6", "review_c7", "review_c8": watchdog_cycles = 40000;
      "review_d4": watchdog_cycles = 80000;
      "review_d1", "review_d2", "review_d3", "review_d5", "review_d6", "review_d7", "review_d8": watchdog_cycles = 40000;
      "review_e1", "review_e5": watchdog_cycles = 80000;
      "review_e2", "review_e3", "review_e4", "review_e6", "review_e7", "review_e8", "review_e9", "review_e10":
        watchdog_cycles = 40000;
      default: watchdog_cycles = 20000;
    endcase

    start_bench();
    if (!(test_name inside {
      "workload", "latency", "phase", "lists", "refresh", "bankgroups", "power", "mclk_reset",
      "pclk_reset", "apb_cut", "regs", "ordering", "credits", "credit_fault", "row_wait_zero", "review_c1",
      "review_c2", "review_c3", "review_c4", "review_c5", "review_c5_24", "review_c6", "review_c7",
      "review_c8", "review_d1", "review_d2", "review_d3", "review_d4", "review_d5", "review_d6",
      "review_d7", "review_d8", "review_e1", "review_e2", "review_e3", "review_e4", "review_e5", "review_e6",
      "review_e7", "review_e8", "review_e9", "review_e10", "starved_reads", "equal_watermarks"}))
      fail("bench", {"unknown test ", test_name});
    else begin
      test_running = 1'b1;
      wait (test_done);
    end

    wait_idle(20000);
    wait_cycles(100);
    check_quiet_status();
    $display("test %s: %0d cycles, %0d requests, %0d sectors issued", test_name, cycle, u_sb.accepted_total,
             u_sb.sectors_issued);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

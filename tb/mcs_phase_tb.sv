`timescale 1ns/1ps

module mcs_phase_tb;

  import mcs_ref_pkg::*;

  localparam int TABLE_ENTRIES = 24;     // ROW_GROUPS of the partition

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
    if (int'(status[2:0]) != ST_RUN) fail("sequencer", $sformatf("RUN not reached within 6000 cycles, STATUS %h", status));
  endtask

  // REQUESTS
  task automatic send(int port, bit write, logic [3:0] mask, int channel, int bank, int row, int column,
                      output int tag);
    request_t r;
    tag = u_sb.allocate_tag(channel);
    while (tag < 0) begin
      @(negedge mclk);
      tag = u_sb.allocate_tag(channel);
    end
    r.write = write;
    r.mask = mask;
    r.tag = 10'(tag);
    r.line = line_at(place(channel, bank, row, column), 24'($urandom()), map);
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

  // STREAMS
  bit streams_on;
  int write_tags [$];
  longint write_done [$];                // completion cycles of the write requests of channel 0

  // Full-mask writes, each to a new row of banks first_bank to first_bank + banks - 1
  task automatic new_row_writes(int port, int first_bank, int banks, int first_row);
    int k = 0;
    int tag;
    while (streams_on) begin
      if (u_l2.waiting(port) < 3) begin
        send(port, 1'b1, 4'hF, 0, first_bank + k % banks, (first_row + k) % 16384, 0, tag);
        write_tags.push_back(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // Full-mask reads to one row, with at most backlog of them in flight
  task automatic row_reads(int port, int bank, int row, int backlog);
    int k = 0;
    int tag;
    int tags [$];
    while (streams_on) begin
      while (tags.size() > 0 && u_sb.completion(0, tags[0]) >= 0) void'(tags.pop_front());
      if (u_l2.waiting(port) < 3 && tags.size() < backlog) begin
        send(port, 1'b0, 4'hF, 0, bank, row, k % 16, tag);
        tags.push_back(tag);
        k++;
      end
      @(negedge mclk);
    end
  endtask

  // A tag goes out again only after the channel's other 1023, so a completion is taken as soon as
  // it shows.
  always @(negedge mclk) begin
    for (int k = write_tags.size() - 1; k >= 0; k--) begin
      if (u_sb.completion(0, write_tags[k]) >= 0) begin
        write_done.push_back(u_sb.completion(0, write_tags[k]));
        write_tags.delete(k);
      end
    end
  end

  function automatic int writes_done_between(longint first, longint last);
    int count = 0;
    foreach (write_done[k]) if (write_done[k] >= first && write_done[k] <= last) count++;
    return count;
  endfunction

  function automatic bit read_now(int n);
    command_t c = command_t'(ch_cmd[n]);
    return c.col_valid && !c.col_write;
  endfunction

  function automatic bit write_now(int n);
    command_t c = command_t'(ch_cmd[n]);
    return c.col_valid && c.col_write;
  endfunction

  // WRITE BATCH FOR A WAITING REQUEST
  // wr_high 64 and wr_low 63, the setting of design review case E5. Port 1 keeps 16 reads to bank 0
  // row 1 of channel 0 in flight, and port 0 sends full-mask writes without a pause, each to a new
  // row of banks 1 to 15. After the warm-up the table holds the read list and 23 write lists, and
  // the next write waits for an entry, so every write phase begins while a request waits. Each
  // must complete at least the 23 write requests queued at its start before the next RD. A phase
  // that lasts rd_starve - trtw cycles or more from its first WR may have been ended by read
  // starvation, and is only counted.
  task automatic waiting_write_batch();
    localparam int WARMUP = 500;
    localparam int WINDOW = 4000;
    localparam int BATCH = TABLE_ENTRIES - 1;
    timing_t t = reset_timing();
    longint start;
    longint start_turns;
    longint start_count;
    longint phase_first;
    longint phases_first [$];
    longint phases_last [$];
    bit writing = 1'b0;
    int judged = 0;
    int starved = 0;
    int shortest = -1;
    int done;
    t.txs = 24;
    t.wr_high = 64;
    t.wr_low = 63;
    configure(t);
    power_up();
    streams_on = 1'b1;
    fork
      row_reads(1, 0, 1, 16);
      new_row_writes(0, 1, 15, 100);
    join_none
    wait_cycles(WARMUP);

    // Window
    start = cycle;
    start_turns = turn_count[0];
    start_count = col_count[0];
    while (cycle < start + WINDOW) begin
      @(negedge mclk);
      if (write_now(0) && !writing) begin
        writing = 1'b1;
        phase_first = cycle;
      end
      if (read_now(0) && writing) begin
        writing = 1'b0;
        phases_first.push_back(phase_first);
        phases_last.push_back(cycle);
      end
    end
    $display("FIGURE e5_batch_write_phases %0d", phases_first.size());
    $display("FIGURE e5_batch_turnarounds %0d", turn_count[0] - start_turns);
    $display("FIGURE e5_batch_col_pct %.1f", 100.0 * real'(col_count[0] - start_count) / real'(WINDOW));

    // Streams stop and the queue drains
    streams_on = 1'b0;
    wait_idle(30000);

    foreach (phases_first[k]) begin
      done = writes_done_between(phases_first[k], phases_last[k]);
      if (phases_last[k] - phases_first[k] >= t.rd_starve - t.trtw) begin
        starved++;
      end else begin
        judged++;
        if (shortest < 0 || done < shortest) shortest = done;
        if (done < BATCH) begin
          fail("review_e5_batch", $sformatf("write phase from WR at cycle %0d to RD at cycle %0d completed %0d write requests, at least %0d",
               phases_first[k], phases_last[k], done, BATCH));
        end
      end
    end
    $display("%0d write phases judged, %0d long enough for read starvation, fewest write requests in a judged phase %0d",
             judged, starved, shortest);
    $display("FIGURE e5_batch_fewest_writes %0d", shortest);
    if (judged < 5) fail("review_e5_batch", $sformatf("only %0d write phases judged in %0d cycles", judged, WINDOW));
  endtask

  // WATCHDOG
  string test_name;
  longint watchdog_cycles;

  always @(negedge mclk) begin
    if (cycle > watchdog_cycles) begin
      fail("bench", $sformatf("watchdog after %0d cycles in test %s", watchdog_cycles, test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // TEST DISPATCH
  initial begin
    cycle = 0;
    error_count = 0;
    error_limit = 300;
    cfg = reset_timing();
    map = '0;
    account_window = 1'b0;
    checks_on = 1'b0;
    regulator_on = 1'b0;
    regulator_count = 0;
    streams_on = 1'b0;
    watchdog_cycles = 60000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "review_e5_batch";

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

    case (test_name)
      "review_e5_batch": waiting_write_batch();
      default: fail("bench", {"unknown test ", test_name});
    endcase

    wait_idle(20000);
    wait_cycles(100);
    $display("test %s: %0d cycles, %0d requests, %0d sectors issued", test_name, cycle, u_sb.accepted_total,
             u_sb.sectors_issued);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

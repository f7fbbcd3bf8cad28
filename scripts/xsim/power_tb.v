`timescale 1ns/1ps

module power_tb;

  localparam real MCLK_HALF = 0.5714;
  localparam real PCLK_HALF = 2.5;
  localparam int RAIL_UP_CYCLES = 20;     // pwr_off_req low to VDD_SW on
  localparam int RAMP_CYCLES = 50;        // pwr_off_req to pwr_good
  localparam int SEQUENCE_LIMIT = 20000;  // mclk cycles for one power sequence
  localparam int REQUEST_LIMIT = 20000;   // mclk cycles for a request to issue
  localparam int OFF_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 200;    // traffic before each power-down
  localparam int REQUEST_GAP = 6;         // mclk cycles between requests of one port
  localparam int RESET_CYCLES = 8;        // length of a reset pulse, in its own clock
  localparam int MAX_EXPECTED = 8192;

  localparam [11:0] PWR_CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [2:0] STATE_OFF = 3'd0;
  localparam [2:0] STATE_RUN = 3'd3;
  localparam [2:0] ROW_PREA = 3'd2;
  localparam [2:0] ROW_SRE = 3'd4;
  localparam [2:0] ROW_SRX = 3'd5;

  localparam int PULSE_NONE = 0;
  localparam int PULSE_PCLK = 1;
  localparam int PULSE_MCLK = 2;

  reg mclk = 1'b0;
  reg pclk = 1'b0;
  reg mclk_rst_n = 1'b0;
  reg pclk_rst_n = 1'b0;
  reg pwr_good = 1'b0;

  reg [3:0] req_valid = '0;
  reg [63:0] req_data [0:3];
  wire [3:0] req_ready;
  wire [43:0] cmd [0:7];
  reg [7:0] credit = '0;

  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = '0;
  reg [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire pwr_off_req;
  wire [35:0] scan_out;

  always #(MCLK_HALF) mclk = ~mclk;
  always #(PCLK_HALF) pclk = ~pclk;

  initial begin
    req_data[0] = '0;
    req_data[1] = '0;
    req_data[2] = '0;
    req_data[3] = '0;
  end

  habanera_mcs dut (
    .mclk           (mclk),
    .pclk           (pclk),
    .mclk_rst_n     (mclk_rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .l2_0_req_valid (req_valid[0]),
    .l2_0_req_data  (req_data[0]),
    .l2_0_req_ready (req_ready[0]),
    .l2_1_req_valid (req_valid[1]),
    .l2_1_req_data  (req_data[1]),
    .l2_1_req_ready (req_ready[1]),
    .l2_2_req_valid (req_valid[2]),
    .l2_2_req_data  (req_data[2]),
    .l2_2_req_ready (req_ready[2]),
    .l2_3_req_valid (req_valid[3]),
    .l2_3_req_data  (req_data[3]),
    .l2_3_req_ready (req_ready[3]),
    .ch0_cmd        (cmd[0]),
    .ch0_credit     (credit[0]),
    .ch1_cmd        (cmd[1]),
    .ch1_credit     (credit[1]),
    .ch2_cmd        (cmd[2]),
    .ch2_credit     (credit[2]),
    .ch3_cmd        (cmd[3]),
    .ch3_credit     (credit[3]),
    .ch4_cmd        (cmd[4]),
    .ch4_credit     (credit[4]),
    .ch5_cmd        (cmd[5]),
    .ch5_credit     (credit[5]),
    .ch6_cmd        (cmd[6]),
    .ch6_credit     (credit[6]),
    .ch7_cmd        (cmd[7]),
    .ch7_credit     (credit[7]),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Clamp outputs and the task that loses the partitions' state, both written from the netlists
  // by power_hooks.py.
  `include "power_hooks.vh"

  integer errors = 0;

  // A broken netlist can keep the sequence waiting for thousands of cycles, so the run stops at
  // the error limit.
  localparam int ERROR_LIMIT = 30;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("%0t ps: %0s", $realtime, message);
      if (errors == ERROR_LIMIT) begin
        $display("power_xsim FAIL: stopped at %0d errors", errors);
        $finish;
      end
    end
  endtask

  // Cycle k starts at the k-th rising edge of mclk. Read on that edge, the count is still k - 1.
  integer cycle = 0;
  integer mark = 0;

  always @(posedge mclk)
    cycle <= cycle + 1;

  task automatic note(input string text);
    $display("cycle %0d (+%0d): %0s", cycle, cycle - mark, text);
  endtask

  // REGULATOR
  // VDD_SW drops RAMP_CYCLES after pwr_off_req rises, and pwr_good falls with it. The rail comes
  // back RAIL_UP_CYCLES after pwr_off_req falls, and pwr_good rises RAMP_CYCLES after that fall.
  // The rail starts off. pwr_good is asynchronous, so it changes 0.3 ns after an mclk edge
  // rather than on it.
  reg rail_on = 1'b0;
  integer ramp = 0;

  always @(posedge mclk) begin
    if (pwr_off_req === 1'b0 && !pwr_good) begin
      ramp = ramp + 1;
      if (ramp == RAIL_UP_CYCLES)
        rail_on <= 1'b1;
      if (ramp >= RAMP_CYCLES) begin
        pwr_good <= #0.3 1'b1;
        ramp = 0;
      end
    end else if (pwr_off_req === 1'b1 && (pwr_good || rail_on)) begin
      ramp = ramp + 1;
      if (ramp >= RAMP_CYCLES) begin
        rail_on <= 1'b0;
        pwr_good <= #0.3 1'b0;
        ramp = 0;
      end
    end else begin
      ramp = 0;
    end
  end

  // PARTITIONS OFF
  // While VDD_SW is off every partition output is forced unknown. The partitions' flops, clock
  // gates and SRAMs also turn unknown as the rail goes and again as it returns, so a power-up
  // starts from lost state whether or not a clock reached them while off.
  integer off_windows = 0;
  integer off_cycles = 0;
  reg forced = 1'b0;
  reg notifier = 1'b0;
  reg rail_returned = 1'b0;

  `define FORCE_PARTITION(name) \
    force dut.name.req_credit = 1'bx; \
    force dut.name.cmd = {44{1'bx}}; \
    force dut.name.idle = 1'bx; \
    force dut.name.self_refresh = 1'bx; \
    force dut.name.scan_out = 4'bxxxx;

  `define RELEASE_PARTITION(name) \
    release dut.name.req_credit; \
    release dut.name.cmd; \
    release dut.name.idle; \
    release dut.name.self_refresh; \
    release dut.name.scan_out;

  task automatic lose_state;
    begin
      lose_partition_state(notifier);
      notifier = !notifier;
    end
  endtask

  always begin
    if (!rail_on && !forced) begin
      `FORCE_PARTITION(u_chan_0)
      `FORCE_PARTITION(u_chan_1)
      `FORCE_PARTITION(u_chan_2)
      `FORCE_PARTITION(u_chan_3)
      `FORCE_PARTITION(u_chan_4)
      `FORCE_PARTITION(u_chan_5)
      `FORCE_PARTITION(u_chan_6)
      `FORCE_PARTITION(u_chan_7)
      lose_state;
      forced = 1'b1;
      off_windows = off_windows + 1;
    end else if (rail_on && forced) begin
      lose_state;
      `RELEASE_PARTITION(u_chan_0)
      `RELEASE_PARTITION(u_chan_1)
      `RELEASE_PARTITION(u_chan_2)
      `RELEASE_PARTITION(u_chan_3)
      `RELEASE_PARTITION(u_chan_4)
      `RELEASE_PARTITION(u_chan_5)
      `RELEASE_PARTITION(u_chan_6)
      `RELEASE_PARTITION(u_chan_7)
      forced = 1'b0;
      rail_returned = 1'b1;
    end
    @(rail_on);
  end

  // The run proves nothing unless the partitions come back unknown, which shows at their
  // command outputs until their reset has acted.
  integer unknown_returns = 0;

  always @(negedge mclk) begin
    if (forced) begin
      off_cycles = off_cycles + 1;
      if (!$isunknown(dut.u_chan_0.cmd) || !$isunknown(dut.u_chan_7.idle))
        fail("partition outputs known while forced");
    end
    if (rail_returned) begin
      rail_returned = 1'b0;
      if ($isunknown(dut.u_chan_0.cmd) && $isunknown(dut.u_chan_1.cmd) && $isunknown(dut.u_chan_2.cmd)
          && $isunknown(dut.u_chan_3.cmd) && $isunknown(dut.u_chan_4.cmd) && $isunknown(dut.u_chan_5.cmd)
          && $isunknown(dut.u_chan_6.cmd) && $isunknown(dut.u_chan_7.cmd))
        unknown_returns = unknown_returns + 1;
      else
        fail("a partition's command output is known as the rail returns");
    end
  end

  // OUTPUT CHECK
  // apb_prdata carries data only while apb_pready is high, so it is left out while that is low.
  // While isolated, commands are zero and no port is ready from the next cycle on.
  reg checking = 1'b0;
  reg isolated = 1'b0;
  integer samples = 0;

  task automatic check_known;
    integer n;
    begin
      samples = samples + 1;
      if ($isunknown(req_ready))
        fail($sformatf("l2_req_ready unknown (%b)", req_ready));
      for (n = 0; n < 8; n = n + 1)
        if ($isunknown(cmd[n]))
          fail($sformatf("ch%0d_cmd unknown (%h)", n, cmd[n]));
      // Each bit is tested alone because Icarus 13 can report a concatenation of known scalars
      // as unknown.
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(pwr_off_req))
        fail($sformatf("apb_pready, apb_pslverr or pwr_off_req unknown (%b%b%b)",
                       apb_pready, apb_pslverr, pwr_off_req));
      if (apb_pready !== 1'b0 && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown (%h)", apb_prdata));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown (%h)", scan_out));
    end
  endtask

  always @(negedge mclk)
    if (checking) begin
      check_known;
      if (isolated) begin
        if (req_ready !== 4'b0000)
          fail($sformatf("l2_req_ready %b while isolated", req_ready));
        if ({cmd[0], cmd[1], cmd[2], cmd[3], cmd[4], cmd[5], cmd[6], cmd[7]} !== '0)
          fail("a command while isolated");
      end
      isolated = dut.chan_iso_n !== 1'b1;
    end

  always @(negedge pclk)
    if (checking)
      check_known;

  // CLAMP CHECK
  // No clamp ever passes an unknown value, and every clamp holds its idle value 0 while the rail
  // is off. A clamp fault counts once until it clears, so that an open clamp does not use up the
  // error limit before the first power-down. Isolation must hold while the partition reset is
  // asserted.
  integer clamp_samples = 0;
  integer channel_index;
  reg [7:0] clamp_faulty = '0;

  always @(negedge mclk)
    if (checking) begin
      clamp_samples = clamp_samples + 1;
      for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin
        if ($isunknown(clamp_out[channel_index]) || (!rail_on && clamp_out[channel_index] !== '0)) begin
          if (!clamp_faulty[channel_index])
            fail($sformatf("ch%0d clamp output %b with the rail %0s", channel_index,
                           clamp_out[channel_index], rail_on ? "on" : "off"));
          clamp_faulty[channel_index] = 1'b1;
        end else begin
          clamp_faulty[channel_index] = 1'b0;
        end
      end
      if (!rail_on && dut.chan_iso_n !== 1'b0)
        fail("partitions not isolated while the rail is off");
      if (dut.chan_iso_n !== 1'b0 && dut.chan_rst_n !== 1'b1)
        fail("isolation lifted while the partition reset is asserted");
    end

  // HUB AND DRAM
  // Each read column command returns its buffer slot one cycle later. Column commands are
  // matched against the requests accepted. The DRAM of each channel starts in self-refresh, and
  // takes nothing but SRX while there.
  reg [2:0] expected_channel [0:MAX_EXPECTED-1];
  reg [21:0] expected_column [0:MAX_EXPECTED-1];
  reg expected_seen [0:MAX_EXPECTED-1];
  integer expected_count = 0;
  integer first_open = 0;
  integer issued_count = 0;
  reg asleep [0:7];
  integer sre_count [0:7];
  integer srx_count [0:7];
  integer prea_count [0:7];
  integer column_count [0:7];
  integer hub_channel;
  integer hub_index;
  reg matched;

  initial
    for (hub_channel = 0; hub_channel < 8; hub_channel = hub_channel + 1) begin
      asleep[hub_channel] = 1'b1;
      sre_count[hub_channel] = 0;
      srx_count[hub_channel] = 0;
      prea_count[hub_channel] = 0;
      column_count[hub_channel] = 0;
    end

  always @(posedge mclk) begin
    for (hub_channel = 0; hub_channel < 8; hub_channel = hub_channel + 1) begin
      credit[hub_channel] <= #0.1 cmd[hub_channel][21] === 1'b1 && cmd[hub_channel][20] === 1'b0;
      if (cmd[hub_channel] !== '0 && !$isunknown(cmd[hub_channel])) begin
        if (asleep[hub_channel]) begin
          if (cmd[hub_channel][43] && cmd[hub_channel][42:40] == ROW_SRX && !cmd[hub_channel][21]) begin
            asleep[hub_channel] = 1'b0;
            srx_count[hub_channel] = srx_count[hub_channel] + 1;
          end else begin
            fail($sformatf("ch%0d command %h to a DRAM in self-refresh", hub_channel, cmd[hub_channel]));
          end
        end else if (cmd[hub_channel][43] && cmd[hub_channel][42:40] == ROW_SRE) begin
          asleep[hub_channel] = 1'b1;
          sre_count[hub_channel] = sre_count[hub_channel] + 1;
        end else if (cmd[hub_channel][43] && cmd[hub_channel][42:40] == ROW_PREA) begin
          prea_count[hub_channel] = prea_count[hub_channel] + 1;
        end
      end
      if (cmd[hub_channel][21] === 1'b1) begin
        column_count[hub_channel] = column_count[hub_channel] + 1;
        matched = 1'b0;
        for (hub_index = first_open; hub_index < expected_count; hub_index = hub_index + 1)
          if (!matched && !expected_seen[hub_index] && expected_channel[hub_index] == hub_channel
              && expected_column[hub_index] == cmd[hub_channel][21:0]) begin
            expected_seen[hub_index] = 1'b1;
            matched = 1'b1;
          end
        if (matched)
          issued_count = issued_count + 1;
        else
          fail($sformatf("ch%0d unexpected column command %h", hub_channel, cmd[hub_channel][21:0]));
        while (first_open < expected_count && expected_seen[first_open])
          first_open = first_open + 1;
      end
    end
  end

  // SEQUENCE MONITOR
  // Prints each step of the power sequence as the ports and the sequencer's nets show it, at the
  // falling edge after the rising edge that made it.
  integer clock_edges [0:7];
  integer reset_edges [0:7];
  integer clock_edges_seen = 0;
  reg clocks_running = 1'b0;
  reg iso_seen = 1'bx;
  reg rst_seen = 1'bx;
  reg off_req_seen = 1'bx;
  reg good_seen = 1'b0;
  reg rail_seen = 1'b0;
  integer sre_channels;
  integer srx_channels;
  integer prea_channels;
  integer column_channels;
  integer sre_mark [0:7];
  integer srx_mark [0:7];
  integer prea_mark [0:7];
  integer column_mark [0:7];
  integer accepted_since_mark = 0;
  integer fewest_reset_edges;
  integer n;

  `define COUNT_EDGES(name, index) \
    always @(posedge dut.name.clk) begin \
      clock_edges[index] = clock_edges[index] + 1; \
      if (dut.chan_rst_n === 1'b0) \
        reset_edges[index] = reset_edges[index] + 1; \
    end

  `COUNT_EDGES(u_chan_0, 0)
  `COUNT_EDGES(u_chan_1, 1)
  `COUNT_EDGES(u_chan_2, 2)
  `COUNT_EDGES(u_chan_3, 3)
  `COUNT_EDGES(u_chan_4, 4)
  `COUNT_EDGES(u_chan_5, 5)
  `COUNT_EDGES(u_chan_6, 6)
  `COUNT_EDGES(u_chan_7, 7)

  initial
    for (n = 0; n < 8; n = n + 1) begin
      clock_edges[n] = 0;
      reset_edges[n] = 0;
    end

  // A new mark starts the counts of each step afresh.
  task automatic set_mark;
    integer k;
    begin
      mark = cycle;
      accepted_since_mark = 0;
      for (k = 0; k < 8; k = k + 1) begin
        sre_mark[k] = sre_count[k];
        srx_mark[k] = srx_count[k];
        prea_mark[k] = prea_count[k];
        column_mark[k] = column_count[k];
      end
      sre_channels = 0;
      srx_channels = 0;
      prea_channels = 0;
      column_channels = 0;
    end
  endtask

  function automatic integer channels_past(input integer which);
    integer k;
    begin
      channels_past = 0;
      for (k = 0; k < 8; k = k + 1)
        case (which)
          0: channels_past = channels_past + (sre_count[k] > sre_mark[k]);
          1: channels_past = channels_past + (srx_count[k] > srx_mark[k]);
          2: channels_past = channels_past + (prea_count[k] > prea_mark[k] && srx_count[k] > srx_mark[k]);
          default: channels_past = channels_past + (column_count[k] > column_mark[k] && srx_count[k] > srx_mark[k]);
        endcase
    end
  endfunction

  task automatic step_channels(inout integer count, input integer which, input string command);
    integer now;
    begin
      now = channels_past(which);
      if (now > 0 && count == 0)
        note($sformatf("first %0s", command));
      if (now == 8 && count < 8)
        note($sformatf("%0s on all eight channels", command));
      count = now;
    end
  endtask

  always @(negedge mclk) begin
    if (dut.chan_iso_n !== iso_seen)
      note(dut.chan_iso_n === 1'b1 ? "isolation lifted" : "isolation applied");
    iso_seen = dut.chan_iso_n;
    if (dut.chan_rst_n !== rst_seen) begin
      if (dut.chan_rst_n === 1'b1) begin
        fewest_reset_edges = reset_edges[0];
        for (n = 1; n < 8; n = n + 1)
          if (reset_edges[n] < fewest_reset_edges)
            fewest_reset_edges = reset_edges[n];
        note($sformatf("partition reset released after at least %0d partition clock edges in reset",
                       fewest_reset_edges));
      end else begin
        note("partition reset asserted");
      end
      for (n = 0; n < 8; n = n + 1)
        reset_edges[n] = 0;
    end
    rst_seen = dut.chan_rst_n;
    if ((clock_edges[0] != clock_edges_seen) != clocks_running) begin
      clocks_running = !clocks_running;
      note(clocks_running ? "partition clocks start" : "partition clocks stop");
    end
    clock_edges_seen = clock_edges[0];
    if (pwr_off_req !== off_req_seen)
      note($sformatf("pwr_off_req %b", pwr_off_req));
    off_req_seen = pwr_off_req;
    // Clock edges in reset count from the rail's return.
    if (rail_on !== rail_seen) begin
      if (rail_on)
        note("VDD_SW on");
      else
        note($sformatf("VDD_SW off, %0d of 4 L2 ports hold a request",
                       $countones(req_valid)));
      for (n = 0; n < 8; n = n + 1)
        reset_edges[n] = 0;
    end
    rail_seen = rail_on;
    if (pwr_good !== good_seen)
      note($sformatf("pwr_good %b", pwr_good));
    good_seen = pwr_good;
    if (checking) begin
      step_channels(sre_channels, 0, "SRE");
      step_channels(srx_channels, 1, "SRX");
      step_channels(prea_channels, 2, "PREA after SRX");
      step_channels(column_channels, 3, "column command after SRX");
    end
  end

  // Every request accepted before a power-down has issued before the rail goes off, and every
  // channel's DRAM is in self-refresh then.
  always @(negedge rail_on)
    if (checking) begin
      if (issued_count != expected_count)
        fail($sformatf("%0d of %0d column commands not issued as the rail goes off",
                       expected_count - issued_count, expected_count));
      for (n = 0; n < 8; n = n + 1)
        if (!asleep[n])
          fail($sformatf("ch%0d DRAM not in self-refresh as the rail goes off", n));
    end

  // APB
  task automatic apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer wait_cycles;
    begin
      @(posedge pclk);
      #0.5;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1)
        fail($sformatf("APB access to %h never ends", address));
      if (apb_pslverr !== 1'b0)
        fail($sformatf("APB access to %h ends with an error", address));
      read_data = apb_prdata;
      #0.5;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic wait_for_state(input [2:0] state, input string name);
    reg [31:0] status;
    real start;
    begin
      start = $realtime;
      status = '1;
      while (status[2:0] !== state && ($realtime - start) < SEQUENCE_LIMIT * 2 * MCLK_HALF) begin
        apb_access(1'b0, STATUS, 32'd0, status);
        if ($isunknown(status))
          fail($sformatf("STATUS reads %h", status));
      end
      if (status[2:0] !== state)
        fail($sformatf("STATUS.state is %0d, %0s never reached", status[2:0], name));
      else
        note($sformatf("%0s, STATUS %h", name, status));
    end
  endtask

  // The sequencer acts before the APB access ends, so the mark is set as it begins.
  task automatic write_power(input up);
    reg [31:0] read_data;
    begin
      @(posedge pclk);
      set_mark;
      note($sformatf("PWR_CTRL.up = %0d write starts, %0d column commands outstanding", up,
                     expected_count - issued_count));
      apb_access(1'b1, PWR_CTRL, {31'd0, up}, read_data);
      note("PWR_CTRL write ends");
    end
  endtask

  // L2 REQUESTS
  // With the address map at reset: channel A[6:4], bank A[10:7], row A[24:11], column A[3:0].
  // Each port rotates over the eight channels with one row per channel, so most requests hit an
  // open row. A request counts once it is accepted.
  reg traffic_on = 1'b0;
  reg [3:0] port_busy = '0;
  reg [9:0] next_tag = '0;
  integer accepted_count = 0;

  task automatic send_request(input integer port, input integer number);
    reg [48:0] line;
    reg [2:0] target;
    reg [3:0] bank;
    reg [3:0] column;
    reg [3:0] mask;
    reg [9:0] tag;
    reg write;
    reg first;
    integer sector;
    integer wait_cycles;
    begin
      first = 1'b0;
      target = port + number;
      bank = 3 * number + port;
      column = number + 5 * port;
      mask = 1 + (7 * number + port) % 15;
      write = (number + port) % 3 == 1;
      tag = next_tag;
      next_tag = next_tag + 1;
      line = '0;
      line[3:0] = column;
      line[6:4] = target;
      line[10:7] = bank;
      line[24:11] = 14'h0100 + target;
      @(posedge mclk);
      #0.1;
      req_valid[port] = 1'b1;
      req_data[port] = {write, mask, tag, line};
      wait_cycles = 0;
      @(posedge mclk);
      while (req_ready[port] !== 1'b1 && wait_cycles < REQUEST_LIMIT) begin
        wait_cycles = wait_cycles + 1;
        @(posedge mclk);
      end
      if (req_ready[port] !== 1'b1) begin
        fail($sformatf("port %0d never accepts", port));
      end else begin
        for (sector = 0; sector < 4; sector = sector + 1)
          if (mask[sector]) begin
            if (expected_count == MAX_EXPECTED)
              $fatal(1, "power_xsim FAIL: more than %0d sectors", MAX_EXPECTED);
            expected_channel[expected_count] = target;
            expected_column[expected_count] = {1'b1, write, bank, column, sector[1:0], tag};
            expected_seen[expected_count] = 1'b0;
            expected_count = expected_count + 1;
          end
        first = accepted_since_mark == 0;
        accepted_count = accepted_count + 1;
        accepted_since_mark = accepted_since_mark + 1;
      end
      #0.1;
      if (first)
        note("first request accepted");
      req_valid[port] = 1'b0;
      req_data[port] = '0;
    end
  endtask

  genvar port;
  for (port = 0; port < 4; port = port + 1) begin : g_port
    integer request_number = 0;

    always begin
      wait (traffic_on);
      port_busy[port] = 1'b1;
      send_request(port, request_number);
      request_number = request_number + 1;
      port_busy[port] = 1'b0;
      repeat (REQUEST_GAP - 1) @(posedge mclk);
    end
  end

  // Traffic has resumed once every channel has issued a column command since the mark.
  task automatic check_resumed(input string name);
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        if (column_count[k] == column_mark[k])
          fail($sformatf("%0s: ch%0d issued no column command", name, k));
    end
  endtask

  task automatic wait_for_traffic(input string name);
    integer cycles;
    begin
      cycles = 0;
      while ((port_busy !== '0 || issued_count != expected_count) && cycles < REQUEST_LIMIT) begin
        @(posedge mclk);
        cycles = cycles + 1;
      end
      if (issued_count != expected_count)
        fail($sformatf("%0s: %0d column commands never issued", name, expected_count - issued_count));
      else
        note($sformatf("%0s, all %0d column commands of %0d requests issued", name, expected_count,
                       accepted_count));
    end
  endtask

  // POWER CYCLE
  // Power-down in the middle of traffic, an off time with an optional reset pulse, power-up, and
  // traffic until every channel has issued again.
  task automatic pulse_reset(input integer which);
    begin
      @(posedge mclk);
      #0.3;
      if (which == PULSE_PCLK) begin
        pclk_rst_n = 1'b0;
        note("pclk_rst_n asserted");
        repeat (RESET_CYCLES) @(posedge pclk);
        #0.2;
        pclk_rst_n = 1'b1;
        note("pclk_rst_n released");
      end else begin
        mclk_rst_n = 1'b0;
        note("mclk_rst_n asserted");
        repeat (RESET_CYCLES) @(posedge mclk);
        @(posedge pclk);
        #0.2;
        mclk_rst_n = 1'b1;
        note("mclk_rst_n released");
      end
    end
  endtask

  task automatic power_cycle(input string name, input integer pulse);
    integer errors_before;
    integer accepted_before;
    integer columns_before;
    integer k;
    reg [31:0] read_data;
    begin
      errors_before = errors;
      accepted_before = accepted_count;
      $display("");
      $display("PHASE %0s", name);
      write_power(1'b0);
      wait_for_state(STATE_OFF, "power-down complete");
      if (!forced)
        fail("rail still on after power-down");
      if (pulse != PULSE_NONE) begin
        repeat (OFF_CYCLES / 2) @(posedge mclk);
        pulse_reset(pulse);
      end
      repeat (OFF_CYCLES) @(posedge mclk);
      apb_access(1'b0, STATUS, 32'd0, read_data);
      if (read_data[2:0] !== STATE_OFF)
        fail($sformatf("STATUS.state %0d while off", read_data[2:0]));
      if (read_data[23:8] !== 16'd0)
        fail($sformatf("STATUS idle and self_refresh read %h while off", read_data[23:8]));
      if (pulse == PULSE_MCLK && !(rail_on && pwr_good))
        fail("the rail did not return after mclk_rst_n");

      write_power(1'b1);
      wait_for_state(STATE_RUN, "power-up complete");
      for (k = 0; k < 8; k = k + 1)
        if (srx_count[k] == srx_mark[k])
          fail($sformatf("ch%0d sent no SRX after power-up", k));
      repeat (TRAFFIC_CYCLES) @(posedge mclk);
      check_resumed(name);
      columns_before = 0;
      for (k = 0; k < 8; k = k + 1)
        columns_before = columns_before + column_count[k] - column_mark[k];
      $display("phase %0s: %0s, %0d errors, %0d requests accepted, %0d column commands on eight channels after power-up",
               name, errors == errors_before ? "PASS" : "FAIL", errors - errors_before,
               accepted_count - accepted_before, columns_before);
    end
  endtask

  // SEQUENCE
  reg [31:0] read_data;

  initial begin
    $display("PHASE reset and first power-up");
    repeat (3) @(posedge pclk);
    set_mark;
    checking = 1'b1;
    repeat (16) @(posedge mclk);
    @(posedge pclk);
    #0.2;
    mclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;

    write_power(1'b1);
    wait_for_state(STATE_RUN, "first power-up complete");
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge mclk);
    check_resumed("first power-up");

    power_cycle("power-down in traffic", PULSE_NONE);
    power_cycle("pclk_rst_n while off", PULSE_PCLK);
    power_cycle("mclk_rst_n while off", PULSE_MCLK);

    traffic_on = 1'b0;
    wait_for_traffic("traffic stopped");
    repeat (50) @(posedge mclk);
    checking = 1'b0;

    // VERDICT
    // The start from reset is one window, and each power cycle adds one.
    if (off_windows != 4)
      fail($sformatf("partition outputs forced in %0d windows, expected four", off_windows));
    if (unknown_returns != 4)
      fail($sformatf("partitions came back unknown %0d times, expected four", unknown_returns));
    $display("");
    $display("%0d output samples, %0d clamp samples of %0d clamps, partitions forced for %0d mclk cycles in %0d windows",
             samples, clamp_samples, 8 * CLAMP_BITS, off_cycles, off_windows);
    $display("%0d flops and clock gates and %0d SRAMs of each partition made unknown at each rail change",
             STATE_ELEMENTS, STATE_SRAMS);
    if (errors > 0)
      $display("power_xsim FAIL: %0d errors", errors);
    else
      $display("power_xsim PASS");
    $finish;
  end

  initial begin
    #(20000);
    $display("power_xsim FAIL: time-out");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module mcs_scoreboard (
  input  logic        mclk,
  input  logic        enable,
  input  logic [43:0] cmd [8],
  input  logic [3:0]  accepted,
  input  logic [63:0] accepted_data [4],
  input  longint      accepted_cycle [4]
);

  import mcs_ref_pkg::*;

  typedef struct {
    bit          valid;
    bit          lost;                   // may issue or not after a power fault
    bit          started;
    bit          open_at_accept;
    bit          stayed_open;
    int          port;
    bit          write;
    logic [3:0]  mask;
    logic [3:0]  remaining;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [3:0]  column;
    longint      serial;
    longint      accept_cycle;
    longint      first_cycle;
    longint      done_cycle;
    longint      predecessor;            // serial * NUM_TAGS + tag, or -1
    int          close_mark;
  } slot_t;

  // REQUESTS IN FLIGHT, BY CHANNEL AND TAG
  slot_t slot [NUM_CHANNELS][NUM_TAGS];
  bit reserved [NUM_CHANNELS][NUM_TAGS];
  int next_tag [NUM_CHANNELS];
  int pending [NUM_CHANNELS];
  longint next_serial;
  longint last_of_port_row [bit [22:0]];  // port, channel, bank, row
  int in_progress [bit [20:0]];           // channel, bank, row
  int bank_tags [NUM_CHANNELS][NUM_BANKS][$];

  // OPEN ROWS AS SEEN ON THE COMMAND PORTS
  bit bank_open [NUM_CHANNELS][NUM_BANKS];
  logic [13:0] bank_row [NUM_CHANNELS][NUM_BANKS];
  int close_count [NUM_CHANNELS][NUM_BANKS];
  int refresh_turn [NUM_CHANNELS];

  // STATISTICS
  longint accepted_total;
  longint completed_total;
  longint sectors_issued;

  initial begin
    next_serial = 0;
    accepted_total = 0;
    completed_total = 0;
    sectors_issued = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      next_tag[n] = 0;
      pending[n] = 0;
      refresh_turn[n] = 0;
      for (int k = 0; k < NUM_TAGS; k++) begin
        reserved[n][k] = 1'b0;
        slot[n][k].valid = 1'b0;
        slot[n][k].lost = 1'b0;
        slot[n][k].serial = -1;
        slot[n][k].first_cycle = -1;
        slot[n][k].done_cycle = -1;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_open[n][b] = 1'b0;
        bank_row[n][b] = '0;
        close_count[n][b] = 0;
        bank_tags[n][b].delete();
      end
    end
    last_of_port_row.delete();
    in_progress.delete();
  end

  // TAGS
  // Tags are unique per channel while a request is in flight, so a column command names its request.
  function automatic int allocate_tag(int channel);
    for (int k = 0; k < NUM_TAGS; k++) begin
      int tag = (next_tag[channel] + k) % NUM_TAGS;
      if (!reserved[channel][tag] && !slot[channel][tag].valid) begin
        reserved[channel][tag] = 1'b1;
        next_tag[channel] = (tag + 1) % NUM_TAGS;
        slot[channel][tag].serial = -1;
        slot[channel][tag].first_cycle = -1;
        slot[channel][tag].done_cycle = -1;
        return tag;
      end
    end
    return -1;
  endfunction

  // QUERIES
  function automatic int pending_total();
    int sum = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) sum += pending[n];
    return sum;
  endfunction

  function automatic int pending_on(int channel);
    return pending[channel];
  endfunction

  function automatic longint first_issue(int channel, int tag);
    return slot[channel][tag].first_cycle;
  endfunction

  function automatic longint completion(int channel, int tag);
    return slot[channel][tag].done_cycle;
  endfunction

  function automatic longint acceptance(int channel, int tag);
    return (slot[channel][tag].serial < 0) ? -1 : slot[channel][tag].accept_cycle;
  endfunction

  // Row open from acceptance to first issue
  function automatic bit row_hit(int channel, int tag);
    return slot[channel][tag].open_at_accept && slot[channel][tag].stayed_open;
  endfunction

  function automatic bit open_at_acceptance(int channel, int tag);
    return slot[channel][tag].open_at_accept;
  endfunction

  function automatic bit is_open(int channel, int bank, int row);
    return bank_open[channel][bank] && bank_row[channel][bank] == 14'(row);
  endfunction

  // LOSS OF QUEUED REQUESTS
  // After mclk_rst_n every accepted request is gone. After a power fault the requests still in
  // the top may or may not reach a channel later, so they are kept but excused.
  function automatic void lose_all(bit may_still_issue);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int k = 0; k < NUM_TAGS; k++) begin
        if (slot[n][k].valid) begin
          if (may_still_issue) begin
            slot[n][k].lost = 1'b1;
          end else begin
            slot[n][k].valid = 1'b0;
            reserved[n][k] = 1'b0;
          end
        end
      end
      pending[n] = 0;
      if (!may_still_issue) begin
        for (int b = 0; b < NUM_BANKS; b++) bank_tags[n][b].delete();
      end
    end
    last_of_port_row.delete();
    in_progress.delete();
  endfunction

  // ACCEPTED REQUESTS
  function automatic void record(int port, request_t r, longint when);
    location_t loc = locate(r.line, map);
    int n = int'(loc.channel);
    int tag = int'(r.tag);
    bit [22:0] key = {2'(port), loc.channel, loc.bank, loc.row};
    accepted_total++;
    if (!reserved[n][tag] || slot[n][tag].valid) begin
      fail("scoreboard", $sformatf("port %0d request with tag %0d on channel %0d was not prepared by the bench",
           port, tag, n));
      return;
    end
    slot[n][tag].valid = 1'b1;
    slot[n][tag].lost = 1'b0;
    slot[n][tag].started = 1'b0;
    slot[n][tag].port = port;
    slot[n][tag].write = r.write;
    slot[n][tag].mask = r.mask;
    slot[n][tag].remaining = r.mask;
    slot[n][tag].bank = loc.bank;
    slot[n][tag].row = loc.row;
    slot[n][tag].column = loc.column;
    slot[n][tag].serial = next_serial;
    slot[n][tag].accept_cycle = when;
    slot[n][tag].first_cycle = -1;
    slot[n][tag].done_cycle = -1;
    slot[n][tag].open_at_accept = is_open(n, int'(loc.bank), int'(loc.row));
    slot[n][tag].stayed_open = 1'b0;
    slot[n][tag].close_mark = close_count[n][loc.bank];
    next_serial++;

    // Empty mask
    if (r.mask == 0) begin
      slot[n][tag].valid = 1'b0;
      slot[n][tag].done_cycle = when;
      reserved[n][tag] = 1'b0;
      completed_total++;
      return;
    end

    slot[n][tag].predecessor = last_of_port_row.exists(key) ? last_of_port_row[key] : -1;
    last_of_port_row[key] = slot[n][tag].serial * NUM_TAGS + tag;
    bank_tags[n][loc.bank].push_back(tag);
    pending[n]++;
  endfunction

  function automatic bit finished(int n, longint reference);
    int tag;
    if (reference < 0) return 1'b1;
    tag = int'(reference % NUM_TAGS);
    return !slot[n][tag].valid || slot[n][tag].lost || slot[n][tag].serial != reference / NUM_TAGS;
  endfunction

  // COLUMN COMMANDS
  function automatic string channel_name(int n);
    return $sformatf("channel %0d", n);
  endfunction

  function automatic string describe(command_t c);
    return $sformatf("%s bank %0d column %0d sector %0d tag %0d", c.col_write ? "WR" : "RD", c.col_bank,
                     c.col_addr[5:2], c.col_addr[1:0], c.col_tag);
  endfunction

  function automatic void issue(int n, command_t c);
    int tag = int'(c.col_tag);
    int sector = int'(c.col_addr[1:0]);
    int lowest;
    bit [20:0] row_key;
    sectors_issued++;
    if (!slot[n][tag].valid) begin
      fail(channel_name(n), {describe(c), " matches no request in flight"});
      return;
    end
    if (slot[n][tag].write != c.col_write || slot[n][tag].bank != c.col_bank
        || slot[n][tag].column != c.col_addr[5:2]) begin
      fail(channel_name(n), $sformatf("%s does not match its request (%s bank %0d column %0d)", describe(c),
           slot[n][tag].write ? "write" : "read", slot[n][tag].bank, slot[n][tag].column));
      return;
    end
    if (!slot[n][tag].remaining[sector]) begin
      fail(channel_name(n), $sformatf("%s not requested or issued twice (mask %b, left %b)", describe(c), slot[n][tag].mask,
           slot[n][tag].remaining));
      return;
    end
    lowest = 0;
    while (!slot[n][tag].remaining[lowest]) lowest++;
    if (sector != lowest) fail(channel_name(n), $sformatf("%s out of ascending sector order", describe(c)));
    if (!is_open(n, int'(c.col_bank), int'(slot[n][tag].row))) begin
      fail(channel_name(n), $sformatf("%s issued while row %0d of its request is not open", describe(c), slot[n][tag].row));
    end

    // Order within one row
    row_key = {c.col_bank[3:0], slot[n][tag].row, 3'(n)};
    if (!slot[n][tag].lost && in_progress.exists(row_key) && in_progress[row_key] != tag) begin
      int other = in_progress[row_key];
      if (slot[n][other].valid && !slot[n][other].lost) begin
        fail(channel_name(n), $sformatf("%s interleaved with tag %0d in the same row", describe(c), other));
      end
    end
    if (!slot[n][tag].started) begin
      if (!slot[n][tag].lost && !finished(n, slot[n][tag].predecessor)) begin
        fail(channel_name(n), $sformatf("%s issued before an earlier request of port %0d to the same row (tag %0d)", describe(c),
             slot[n][tag].port, slot[n][tag].predecessor % NUM_TAGS));
      end
      slot[n][tag].started = 1'b1;
      slot[n][tag].first_cycle = cycle;
      slot[n][tag].stayed_open = (close_count[n][c.col_bank] == slot[n][tag].close_mark);
    end

    // Completion
    slot[n][tag].remaining[sector] = 1'b0;
    if (slot[n][tag].remaining == 0) begin
      slot[n][tag].valid = 1'b0;
      slot[n][tag].done_cycle = cycle;
      reserved[n][tag] = 1'b0;
      completed_total++;
      if (!slot[n][tag].lost) pending[n]--;
      if (in_progress.exists(row_key) && in_progress[row_key] == tag) in_progress.delete(row_key);
      foreach (bank_tags[n][c.col_bank][k]) begin
        if (bank_tags[n][c.col_bank][k] == tag) begin
          bank_tags[n][c.col_bank].delete(k);
          break;
        end
      end
    end else begin
      in_progress[row_key] = tag;
    end
  endfunction

  // PRECHARGE REASONS
  // A bank is closed only when a request to another of its rows waits, or for its refresh. Once a
  // request of the open row has begun to issue, the row is kept unless a request to another row
  // has been queued for row_wait cycles. A request is seen here from its acceptance at the port,
  // before the channel holds it, so these tests never count too few waiting requests.
  function automatic void check_precharge(int n, int b);
    bit needed = 1'b0;
    longint oldest = -1;
    int begun = -1;
    if (!bank_open[n][b] || b == refresh_turn[n]) return;
    foreach (bank_tags[n][b][k]) begin
      int tag = bank_tags[n][b][k];
      if (!slot[n][tag].valid) continue;
      if (slot[n][tag].row != bank_row[n][b]) begin
        needed = 1'b1;
        if (cycle - slot[n][tag].accept_cycle > oldest) oldest = cycle - slot[n][tag].accept_cycle;
      end else if (slot[n][tag].started && !slot[n][tag].lost) begin
        begun = tag;
      end
    end
    if (!needed) begin
      fail(channel_name(n), $sformatf("PRE to bank %0d row %0d, which no request to another row waits for, out of refresh turn",
           b, bank_row[n][b]));
    end else if (begun >= 0 && oldest < cfg.row_wait) begin
      fail(channel_name(n), $sformatf("PRE to bank %0d while tag %0d of its open row %0d is part issued, %0d cycles into a row_wait of %0d",
           b, begun, bank_row[n][b], oldest, cfg.row_wait));
    end
  endfunction

  // ROW COMMANDS
  function automatic void track_row(int n, command_t c);
    case (c.row_op)
      OP_ACT: begin
        bank_open[n][c.row_bank] = 1'b1;
        bank_row[n][c.row_bank] = c.row_addr;
      end
      OP_PRE: begin
        check_precharge(n, int'(c.row_bank));
        bank_open[n][c.row_bank] = 1'b0;
        close_count[n][c.row_bank]++;
      end
      OP_REFPB: begin
        refresh_turn[n] = (int'(c.row_bank) + 1) % NUM_BANKS;
      end
      OP_PREA, OP_SRX: begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          bank_open[n][b] = 1'b0;
          close_count[n][b]++;
        end
        if (c.row_op == OP_SRX) refresh_turn[n] = 0;
      end
      OP_SRE: begin
        if (pending[n] != 0) begin
          fail($sformatf("channel %0d", n), $sformatf("SRE with %0d accepted requests not issued", pending[n]));
        end
      end
      default: ;
    endcase
  endfunction

  // COMPLETION BOUND
  function automatic void check_ages();
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (pending[n] == 0) continue;
      for (int k = 0; k < NUM_TAGS; k++) begin
        if (slot[n][k].valid && !slot[n][k].lost && cycle - slot[n][k].accept_cycle > COMPLETION_LIMIT) begin
          fail($sformatf("channel %0d", n), $sformatf("tag %0d accepted at cycle %0d not complete after %0d cycles",
               k, slot[n][k].accept_cycle, COMPLETION_LIMIT));
          slot[n][k].accept_cycle = cycle;
        end
      end
    end
  endfunction

  // MONITOR
  always @(negedge mclk) begin
    if (enable) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (accepted[p]) record(p, request_t'(accepted_data[p]), accepted_cycle[p]);
      end
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        command_t c;
        c = command_t'(cmd[n]);
        if (c.col_valid) issue(n, c);
        if (c.row_valid) track_row(n, c);
      end
      if (cycle[9:0] == 0) check_ages();
    end
  end

endmodule

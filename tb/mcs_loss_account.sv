`timescale 1ns/1ps

// LOST CYCLE ACCOUNTING
// Each channel's cycles without a column pick are charged to one cause while the bench holds
// mcs_ref_pkg::account_window high. A probe is bound into every mcs_channel and reads its nets
// without driving any of them. The probes reach inside the partition, so this file is compiled
// only into the accounting build (tb/run.sh with LOSSES=1) and never into the sign-off bench.
package mcs_loss_pkg;

  localparam int NUM_CAUSES = 18;

  // Causes, in the order in which a cycle is charged
  localparam int PICKED = 0;
  localparam int NOT_RUNNING = 1;
  localparam int NOTHING_QUEUED = 2;
  localparam int OTHER_PHASE_ONLY = 3;
  localparam int TURN_WTR = 4;
  localparam int TURN_RTW = 5;
  localparam int NO_CREDIT = 6;
  localparam int GROUP_PREFERENCE = 7;
  localparam int TCCD = 8;
  localparam int NEXT_HEAD = 9;
  localparam int TRCD = 10;
  localparam int CLOSING = 11;
  localparam int ROW_SLOT = 12;
  localparam int ROW_PAIR = 13;
  localparam int TRRD_TFAW = 14;
  localparam int RECOVERY = 15;
  localparam int ROW_CONFLICT = 16;
  localparam int UNEXPLAINED = 17;

  longint counts [8][NUM_CAUSES];
  longint behind_tccd [8][NUM_CAUSES];  // for tccd_l cycles, the nearest list of another group
  longint window_cycles [8];

  // Row conflicts of the nearest list in tccd_l cycles, by what holds the open row
  localparam int HELD_BY_PHASE = 0;
  localparam int HELD_BY_OTHER_PHASE = 1;
  localparam int HELD_BY_NOTHING = 2;
  localparam int HELD_BEGUN = 3;      // other phase, its head request has begun
  localparam int HELD_UNUSED = 4;     // other phase, opened in its phase and not used yet
  localparam int HELD_TIMERS = 5;     // other phase, tras, twr or trtp not yet passed
  localparam int HOLDER_KINDS = 6;
  longint conflict_holder [8][HOLDER_KINDS];

  function automatic string cause_name(int cause);
    case (cause)
      PICKED: return "column command";
      NOT_RUNNING: return "channel not running";
      NOTHING_QUEUED: return "nothing queued";
      OTHER_PHASE_ONLY: return "only the other direction queued";
      TURN_WTR: return "turnaround twtr";
      TURN_RTW: return "turnaround trtw";
      NO_CREDIT: return "no read credit";
      GROUP_PREFERENCE: return "bank-group preference held the pick";
      TCCD: return "tccd_l, one bank group eligible";
      NEXT_HEAD: return "next head not yet read";
      TRCD: return "row opening, trcd";
      CLOSING: return "bank closing for refresh or row_wait";
      ROW_SLOT: return "ACT chosen or another row command first";
      ROW_PAIR: return "ACT held by the previous row command";
      TRRD_TFAW: return "ACT waits on trrd or tfaw";
      RECOVERY: return "ACT waits on trp, trc, trfcpb or refresh";
      ROW_CONFLICT: return "bank open for another row";
      UNEXPLAINED: return "none of the above";
      default: return "unknown";
    endcase
  endfunction

endpackage

// Per-channel probe
module mcs_loss_probe #(
  parameter int ROW_GROUPS = 24
) (
  input logic                           clk,
  input logic                           run,
  input logic                           pick_go,
  input logic                           write_phase,
  input logic [ROW_GROUPS-1:0]          list_valid,
  input logic [ROW_GROUPS-1:0][3:0]     list_bank,
  input logic [ROW_GROUPS-1:0]          list_write,
  input logic [ROW_GROUPS-1:0]          list_pending,
  input logic [ROW_GROUPS-1:0]          list_open,
  input logic [ROW_GROUPS-1:0]          eligible,
  input logic                           read_ready,
  input logic                           write_ready,
  input logic                           direction_ready,
  input logic [3:0]                     column_held,
  input logic [15:0]                    rcd_ready,
  input logic [3:0]                     group_ccd_ready,
  input logic                           ccd_ready,
  input logic [15:0]                    bank_open,
  input logic [15:0]                    act_timer_ready,
  input logic [3:0]                     group_rrd_ready,
  input logic                           rrd_ready,
  input logic                           faw_ready,
  input logic [15:0]                    closing,
  input logic [15:0]                    precharging,
  input logic [15:0]                    refresh_hold,
  input logic                           row_issue,
  input logic [ROW_GROUPS-1:0]          list_begun,
  input logic [15:0]                    row_held,
  input logic [15:0]                    precharge_ready
);

  import mcs_loss_pkg::*;

  int channel;

  initial begin
    string path;
    path = $sformatf("%m");
    channel = 0;
    for (int k = 0; k + 7 < path.len(); k++) begin
      if (path.substr(k, k + 6) == "u_chan_") channel = path[k + 7] - "0";
    end
  end

  // Stage of one list, lower is nearer to a column command
  function automatic int list_stage(int i);
    logic [3:0] bank;
    logic [1:0] group;
    bank = list_bank[i];
    group = bank[3:2];
    if (list_open[i]) begin
      if (closing[bank] || precharging[bank]) return CLOSING;
      if (!rcd_ready[bank]) return TRCD;
      if (column_held[group] || !group_ccd_ready[group] || !ccd_ready) return TCCD;
      if (list_pending[i]) return NEXT_HEAD;
      return UNEXPLAINED;
    end
    if (bank_open[bank]) return ROW_CONFLICT;
    if (!act_timer_ready[bank] || refresh_hold[bank]) return RECOVERY;
    if (!group_rrd_ready[group] || !rrd_ready || !faw_ready) return TRRD_TFAW;
    if (row_issue) return ROW_PAIR;
    return ROW_SLOT;
  endfunction

  // What holds the open row of the nearest conflicting list
  function automatic int conflict_kind(logic [ROW_GROUPS-1:0] phase_lists);
    logic [3:0] bank;
    bit found = 0;
    bit phase_held = 0;
    bit other_held = 0;
    bit begun = 0;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      if (!found && phase_lists[i] && list_stage(i) == ROW_CONFLICT) begin
        found = 1;
        bank = list_bank[i];
      end
    end
    for (int i = 0; i < ROW_GROUPS; i++) begin
      if (found && list_valid[i] && list_open[i] && list_bank[i] == bank) begin
        if (phase_lists[i])
          phase_held = 1;
        else
          other_held = 1;
        if (list_begun[i])
          begun = 1;
      end
    end
    if (phase_held) return HELD_BY_PHASE;
    if (other_held && begun) return HELD_BEGUN;
    if (other_held && row_held[bank]) return HELD_UNUSED;
    if (other_held && !precharge_ready[bank]) return HELD_TIMERS;
    if (other_held) return HELD_BY_OTHER_PHASE;
    return HELD_BY_NOTHING;
  endfunction

  function automatic int cycle_cause();
    logic [ROW_GROUPS-1:0] phase_lists;
    int best;
    if (!run) return NOT_RUNNING;
    if (pick_go) return PICKED;
    phase_lists = list_valid & ~(list_write ^ {ROW_GROUPS{write_phase}});
    if (list_valid == '0) return NOTHING_QUEUED;
    if (phase_lists == '0) return OTHER_PHASE_ONLY;
    if (write_phase && !write_ready) return TURN_RTW;
    if (!write_phase && !read_ready) return TURN_WTR;
    if (!direction_ready) return NO_CREDIT;
    if (eligible != '0) return GROUP_PREFERENCE;
    best = NUM_CAUSES;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      if (phase_lists[i]) begin
        int stage;
        stage = list_stage(i);
        if (stage < best) best = stage;
      end
    end
    if (best == TCCD) begin
      int other = NOTHING_QUEUED;
      for (int i = 0; i < ROW_GROUPS; i++) begin
        if (phase_lists[i]) begin
          int stage;
          stage = list_stage(i);
          if (stage != TCCD && (other == NOTHING_QUEUED || stage < other)) other = stage;
        end
      end
      behind_tccd[channel][other]++;
      if (other == ROW_CONFLICT)
        conflict_holder[channel][conflict_kind(phase_lists)]++;
    end
    return best;
  endfunction

  always @(posedge clk) begin
    if (mcs_ref_pkg::account_window) begin
      int cause;
      cause = cycle_cause();
      counts[channel][cause]++;
      window_cycles[channel]++;
    end
  end

endmodule

// Table printed when the window closes
module mcs_loss_table;

  import mcs_loss_pkg::*;

  bit window_before = 1'b0;

  always @(negedge habanera_mcs_tb.mclk) begin
    if (window_before && !mcs_ref_pkg::account_window) begin
      string line;
      $display("LOSSES cycles by cause, percent of the window, channels 0 to 7");
      for (int cause = 0; cause < NUM_CAUSES; cause++) begin
        line = $sformatf("LOSSES %-42s", cause_name(cause));
        for (int n = 0; n < 8; n++)
          line = {line, $sformatf(" %5.1f", 100.0 * real'(counts[n][cause]) / real'(window_cycles[n]))};
        $display("%s", line);
      end
      $display("LOSSES tccd_l cycles by the nearest list of another group");
      for (int cause = 0; cause < NUM_CAUSES; cause++) begin
        line = $sformatf("LOSSES %-42s", cause_name(cause));
        for (int n = 0; n < 8; n++)
          line = {line, $sformatf(" %5.1f", 100.0 * real'(behind_tccd[n][cause]) / real'(window_cycles[n]))};
        $display("%s", line);
      end
      $display("LOSSES row conflicts behind tccd_l by what holds the open row");
      for (int kind = 0; kind < HOLDER_KINDS; kind++) begin
        string holder;
        case (kind)
          HELD_BY_PHASE: holder = "lists of the phase";
          HELD_BY_OTHER_PHASE: holder = "other phase, row could be taken";
          HELD_BEGUN: holder = "other phase, head request begun";
          HELD_UNUSED: holder = "other phase, held until first command";
          HELD_TIMERS: holder = "other phase, tras, twr or trtp";
          default: holder = "no list";
        endcase
        line = $sformatf("LOSSES %-42s", holder);
        for (int n = 0; n < 8; n++)
          line = {line, $sformatf(" %5.1f", 100.0 * real'(conflict_holder[n][kind]) / real'(window_cycles[n]))};
        $display("%s", line);
      end
      line = $sformatf("LOSSES %-42s", "window cycles");
      for (int n = 0; n < 8; n++) line = {line, $sformatf(" %5d", window_cycles[n])};
      $display("%s", line);
    end
    window_before = mcs_ref_pkg::account_window;
  end

endmodule

bind mcs_channel mcs_loss_probe #(
  .ROW_GROUPS (ROW_GROUPS)
) u_loss_probe (
  .clk             (clk),
  .run             (run),
  .pick_go         (pick_go),
  .write_phase     (write_phase),
  .list_valid      (list_valid),
  .list_bank       (list_bank),
  .list_write      (list_write),
  .list_pending    (list_pending),
  .list_open       (list_open),
  .eligible        (u_col_pick.eligible),
  .read_ready      (read_ready),
  .write_ready     (write_ready),
  .direction_ready (u_col_pick.direction_ready),
  .column_held     (column_held),
  .rcd_ready       (u_banks.rcd_ready),
  .group_ccd_ready (u_banks.group_ccd_ready),
  .ccd_ready       (u_banks.ccd_ready),
  .bank_open       (bank_open),
  .act_timer_ready (u_banks.act_timer_ready),
  .group_rrd_ready (u_banks.group_rrd_ready),
  .rrd_ready       (u_banks.rrd_ready),
  .faw_ready       (u_banks.faw_ready),
  .closing         (bank_closing),
  .precharging     (u_row_pick.precharging_q),
  .refresh_hold    (refresh_hold),
  .row_issue       (u_row_pick.issue_q),
  .list_begun      (list_begun),
  .row_held        (u_row_pick.held_q),
  .precharge_ready (precharge_ready)
);

bind habanera_mcs_tb mcs_loss_table u_loss_table ();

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

  // What holds the nearest list of another bank group in a tccd_l cycle
  localparam int NUM_HOLDS = 7;

  localparam int HOLD_OTHER_PHASE = 0;
  localparam int HOLD_IDLE_ROW = 1;
  localparam int HOLD_DRAINING = 2;
  localparam int HOLD_REFRESH = 3;
  localparam int HOLD_TIMING = 4;
  localparam int HOLD_ACT_SLOT = 5;
  localparam int HOLD_NO_LIST = 6;

  longint counts [8][NUM_CAUSES];
  longint tccd_holds [8][NUM_HOLDS];
  longint window_cycles [8];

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

  function automatic string hold_name(int hold);
    case (hold)
      HOLD_OTHER_PHASE: return "bank open for a row of the other phase";
      HOLD_IDLE_ROW: return "bank open for a row with no request";
      HOLD_DRAINING: return "bank open for a row still draining";
      HOLD_REFRESH: return "refresh";
      HOLD_TIMING: return "trp, trc or trcd";
      HOLD_ACT_SLOT: return "ACT slot, trrd, tfaw or row_wait close";
      HOLD_NO_LIST: return "no list of the phase in another group";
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
  input logic [3:0]                     pick_bank,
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
  input logic                           row_issue
);

  import mcs_loss_pkg::*;

  int channel;
  logic [1:0] last_group = '0;  // bank group of the last column pick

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

  // The nearest list outside the last pick's bank group, and what holds it
  function automatic int tccd_hold();
    logic [ROW_GROUPS-1:0] phase_lists;
    int nearest;
    int nearest_stage;
    logic [3:0] bank;
    phase_lists = list_valid & ~(list_write ^ {ROW_GROUPS{write_phase}});
    nearest = -1;
    nearest_stage = NUM_CAUSES;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      if (phase_lists[i] && list_bank[i][3:2] != last_group) begin
        int stage;
        stage = list_stage(i);
        if (stage < nearest_stage) begin
          nearest = i;
          nearest_stage = stage;
        end
      end
    end
    if (nearest < 0) return HOLD_NO_LIST;

    bank = list_bank[nearest];
    case (nearest_stage)
      CLOSING: return refresh_hold[bank] ? HOLD_REFRESH : HOLD_ACT_SLOT;
      TRCD: return HOLD_TIMING;
      TCCD, NEXT_HEAD, UNEXPLAINED: return HOLD_DRAINING;
      RECOVERY: return refresh_hold[bank] ? HOLD_REFRESH : HOLD_TIMING;
      ROW_CONFLICT: begin
        for (int j = 0; j < ROW_GROUPS; j++) begin
          if (list_valid[j] && list_open[j] && list_bank[j] == bank)
            return (list_write[j] == write_phase) ? HOLD_DRAINING : HOLD_OTHER_PHASE;
        end
        return HOLD_IDLE_ROW;
      end
      default: return HOLD_ACT_SLOT;
    endcase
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
    if (best == TCCD) tccd_holds[channel][tccd_hold()]++;
    return best;
  endfunction

  always @(posedge clk) begin
    if (mcs_ref_pkg::account_window) begin
      int cause;
      cause = cycle_cause();
      counts[channel][cause]++;
      window_cycles[channel]++;
    end
    if (pick_go) last_group <= pick_bank[3:2];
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
      $display("LOSSES tccd_l cycles by what holds the nearest list of another group");
      for (int hold = 0; hold < NUM_HOLDS; hold++) begin
        line = $sformatf("LOSSES %-42s", hold_name(hold));
        for (int n = 0; n < 8; n++)
          line = {line, $sformatf(" %5.1f", 100.0 * real'(tccd_holds[n][hold]) / real'(window_cycles[n]))};
        $display("%s", line);
      end
      line = $sformatf("LOSSES %-42s", "window cycles");
      for (int n = 0; n < 8; n++) line = {line, $sformatf(" %5d", window_cycles[n])};
      $display("%s", line);

      // SPLIT CHECK
      for (int n = 0; n < 8; n++) begin
        longint split;
        split = 0;
        for (int hold = 0; hold < NUM_HOLDS; hold++) split += tccd_holds[n][hold];
        if (split != counts[n][TCCD])
          $fatal(1, "LOSSES channel %0d: the tccd_l split counts %0d cycles against %0d charged to tccd_l",
                 n, split, counts[n][TCCD]);
      end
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
  .pick_bank       (pick_bank),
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
  .row_issue       (u_row_pick.issue_q)
);

bind habanera_mcs_tb mcs_loss_table u_loss_table ();

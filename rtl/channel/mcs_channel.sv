// Channel scheduler partition: queues requests per bank and row and issues GDDR6 commands.
module mcs_channel #(
  parameter int ROW_GROUPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [36:0] req_data,
  output logic        req_credit,
  input  logic        rd_credit,
  output logic [43:0] cmd,

  input  logic        sr_req,
  output logic        idle,
  output logic        self_refresh,

  input  logic [5:0]  cfg_trcd,
  input  logic [5:0]  cfg_trp,
  input  logic [6:0]  cfg_tras,
  input  logic [6:0]  cfg_trc,
  input  logic [5:0]  cfg_twr,
  input  logic [4:0]  cfg_trtp,
  input  logic [6:0]  cfg_trfcpb,
  input  logic [7:0]  cfg_txs,
  input  logic [2:0]  cfg_tccd_l,
  input  logic [2:0]  cfg_tccd_s,
  input  logic [3:0]  cfg_trrd_l,
  input  logic [3:0]  cfg_trrd_s,
  input  logic [5:0]  cfg_tfaw,
  input  logic [4:0]  cfg_twtr,
  input  logic [4:0]  cfg_trtw,
  input  logic [9:0]  cfg_trefipb,
  input  logic [3:0]  cfg_ref_postpone,
  input  logic [8:0]  cfg_wr_high,
  input  logic [8:0]  cfg_wr_low,
  input  logic [9:0]  cfg_wr_age,
  input  logic [9:0]  cfg_rd_starve,
  input  logic [9:0]  cfg_row_wait,
  input  logic [6:0]  cfg_credit_init,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,       // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // INPUT REGISTERS
  logic rd_credit_q;
  logic sr_req_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_credit_q <= 1'b0;
      sr_req_q <= 1'b0;
    end else begin
      rd_credit_q <= rd_credit;
      sr_req_q <= sr_req;
    end
  end

  // The register file may change the settings only while the channel is
  // off, so they are sampled through reset and start-up and then held.
  logic [5:0] trcd_q;
  logic [5:0] trp_q;
  logic [6:0] tras_q;
  logic [6:0] trc_q;
  logic [5:0] twr_q;
  logic [4:0] trtp_q;
  logic [6:0] trfcpb_q;
  logic [7:0] txs_q;
  logic [2:0] tccd_l_q;
  logic [2:0] tccd_s_q;
  logic [3:0] trrd_l_q;
  logic [3:0] trrd_s_q;
  logic [5:0] tfaw_q;
  logic [4:0] twtr_q;
  logic [4:0] trtw_q;
  logic [9:0] trefipb_q;
  logic [3:0] ref_postpone_q;
  logic [8:0] wr_high_q;
  logic [8:0] wr_low_q;
  logic [9:0] wr_age_q;
  logic [9:0] rd_starve_q;
  logic [9:0] row_wait_q;
  logic [6:0] credit_init_q;
  logic       started;
  logic       cfg_clk;

  mcs_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (!started),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    trcd_q <= cfg_trcd;
    trp_q <= cfg_trp;
    tras_q <= cfg_tras;
    trc_q <= cfg_trc;
    twr_q <= cfg_twr;
    trtp_q <= cfg_trtp;
    trfcpb_q <= cfg_trfcpb;
    txs_q <= cfg_txs;
    tccd_l_q <= cfg_tccd_l;
    tccd_s_q <= cfg_tccd_s;
    trrd_l_q <= cfg_trrd_l;
    trrd_s_q <= cfg_trrd_s;
    tfaw_q <= cfg_tfaw;
    twtr_q <= cfg_twtr;
    trtw_q <= cfg_trtw;
    trefipb_q <= cfg_trefipb;
    ref_postpone_q <= cfg_ref_postpone;
    wr_high_q <= cfg_wr_high;
    wr_low_q <= cfg_wr_low;
    wr_age_q <= cfg_wr_age;
    rd_starve_q <= cfg_rd_starve;
    row_wait_q <= cfg_row_wait;
    credit_init_q <= cfg_credit_init;
  end

  // INGRESS
  logic        stage_valid;
  logic [36:0] stage_data;
  logic [3:0]  stage_next_bank;
  logic [13:0] stage_next_row;
  logic        stage_consume;
  logic        ingress_empty;

  mcs_chan_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .stage_valid     (stage_valid),
    .stage_data      (stage_data),
    .stage_next_bank (stage_next_bank),
    .stage_next_row  (stage_next_row),
    .stage_consume   (stage_consume),
    .empty           (ingress_empty)
  );

  logic        stage_write;
  logic [3:0]  stage_bank;
  logic [13:0] stage_row;
  logic [3:0]  stage_column;
  logic [3:0]  stage_mask;
  logic [9:0]  stage_tag;

  assign stage_write = stage_data[36];
  assign stage_bank = stage_data[35:32];
  assign stage_row = stage_data[31:18];
  assign stage_column = stage_data[17:14];
  assign stage_mask = stage_data[13:10];
  assign stage_tag = stage_data[9:0];

  // ROW-GROUP TABLE
  logic [1:0]                            slot_ready;
  logic [1:0][6:0]                       slot_index;
  logic                                  preferred_sram;
  logic                                  link_pending;
  logic                                  insert_go;
  logic [7:0]                            new_pointer;
  logic                                  link_now;
  logic                                  link_later;
  logic [7:0]                            link_pointer;
  logic                                  pick_go;
  logic [ROW_GROUPS-1:0]                 pick_list;
  logic [3:0]                            pick_bank;
  logic [15:0]                           pick_banks;
  logic [7:0]                            pick_pointer;
  logic [1:0]                            pick_sector;
  logic                                  pick_last;
  logic [7:0]                            next_pointer;
  logic                                  next_write;
  logic [3:0]                            next_mask;
  logic                                  act_go;
  logic [ROW_GROUPS-1:0]                 act_list;
  logic [3:0]                            act_bank;
  logic [13:0]                           act_row;
  logic                                  pre_go;
  logic [3:0]                            pre_bank;
  logic                                  prea_go;
  logic                                  refpb_go;
  logic [15:0]                           close_bank;
  logic [15:0]                           bank_precharging_next;
  logic                                  row_busy;
  logic [15:0]                           bank_open;
  logic [15:0][13:0]                     open_row;
  logic [15:0]                           bank_closing;
  logic [15:0]                           bank_closing_next;
  logic [ROW_GROUPS-1:0]                 list_valid;
  logic [ROW_GROUPS-1:0][3:0]            list_bank;
  logic [ROW_GROUPS-1:0][3:0]            list_bank_next;
  logic [ROW_GROUPS-1:0][13:0]           list_row;
  logic [ROW_GROUPS-1:0][7:0]            list_head;
  logic [ROW_GROUPS-1:0]                 list_write;
  logic [ROW_GROUPS-1:0][3:0]            list_mask;
  logic [ROW_GROUPS-1:0]                 list_pending;
  logic [ROW_GROUPS-1:0]                 list_open;
  logic [ROW_GROUPS-1:0]                 list_starved;
  logic [ROW_GROUPS-1:0][ROW_GROUPS-1:0] list_ahead;
  logic [15:0]                           bank_has_open;
  logic [15:0]                           bank_has_waiting;
  logic [15:0]                           bank_has_starved;
  logic [15:0]                           bank_has_fresh;
  logic [15:0]                           bank_has_open_phase;
  logic [15:0]                           bank_has_waiting_phase;
  logic [15:0]                           bank_yield;
  logic [15:0]                           bank_has_begun;
  logic [ROW_GROUPS-1:0]                 list_begun;
  logic                                  could_read;
  logic                                  could_write;
  logic                                  rescue_read;
  logic                                  rescue_write;
  logic                                  table_empty;
  logic                                  table_wait;
  logic                                  write_phase;
  logic                                  row_valid;
  logic [2:0]                            row_op;
  logic [3:0]                            row_bank;
  logic [13:0]                           row_address;

  mcs_chan_table #(
    .ROW_GROUPS (ROW_GROUPS)
  ) u_table (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_write      (stage_write),
    .stage_bank       (stage_bank),
    .stage_row        (stage_row),
    .stage_mask       (stage_mask),
    .stage_next_bank  (stage_next_bank),
    .stage_next_row   (stage_next_row),
    .stage_consume    (stage_consume),
    .slot_ready       (slot_ready),
    .slot_index       (slot_index),
    .preferred_sram   (preferred_sram),
    .link_pending     (link_pending),
    .insert_go        (insert_go),
    .new_pointer      (new_pointer),
    .link_now         (link_now),
    .link_later       (link_later),
    .link_pointer     (link_pointer),
    .pick_go          (pick_go),
    .pick_list        (pick_list),
    .pick_last        (pick_last),
    .next_pointer     (next_pointer),
    .next_write       (next_write),
    .next_mask        (next_mask),
    .act_go           (act_go),
    .act_list         (act_list),
    .act_bank         (act_bank),
    .close_bank       (close_bank),
    .bank_open        (bank_open),
    .open_row         (open_row),
    .bank_closing     (bank_closing),
    .bank_yield       (bank_yield),
    .write_phase      (write_phase),
    .cfg_row_wait     (row_wait_q),
    .list_valid       (list_valid),
    .list_bank        (list_bank),
    .list_bank_next   (list_bank_next),
    .list_row         (list_row),
    .list_head        (list_head),
    .list_write       (list_write),
    .list_mask        (list_mask),
    .list_pending     (list_pending),
    .list_open        (list_open),
    .list_starved     (list_starved),
    .list_begun       (list_begun),
    .list_ahead       (list_ahead),
    .bank_has_open    (bank_has_open),
    .bank_has_waiting (bank_has_waiting),
    .bank_has_starved (bank_has_starved),
    .bank_has_fresh   (bank_has_fresh),
    .bank_has_open_phase (bank_has_open_phase),
    .bank_has_waiting_phase (bank_has_waiting_phase),
    .bank_has_begun   (bank_has_begun),
    .could_read       (could_read),
    .could_write      (could_write),
    .rescue_read      (rescue_read),
    .rescue_write     (rescue_write),
    .table_empty      (table_empty),
    .table_wait       (table_wait)
  );

  // ENTRY STORE
  logic [3:0] read_column;
  logic [9:0] read_tag;

  mcs_chan_store u_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid),
    .stage_write    (stage_write),
    .stage_column   (stage_column),
    .stage_mask     (stage_mask),
    .stage_tag      (stage_tag),
    .slot_ready     (slot_ready),
    .slot_index     (slot_index),
    .preferred_sram (preferred_sram),
    .link_pending   (link_pending),
    .insert_go      (insert_go),
    .new_pointer    (new_pointer),
    .link_now       (link_now),
    .link_later     (link_later),
    .link_pointer   (link_pointer),
    .pick_go        (pick_go),
    .pick_pointer   (pick_pointer),
    .pick_last      (pick_last),
    .read_column    (read_column),
    .read_tag       (read_tag),
    .next_pointer   (next_pointer),
    .next_write     (next_write),
    .next_mask      (next_mask)
  );

  // MODE
  logic       run;
  logic       mode_go;
  logic [2:0] mode_op;
  logic       all_closed;
  logic       all_refresh_ready;
  logic       prea_ready;
  logic       credits_home;
  logic       column_pending;
  logic       empty;

  assign empty = ingress_empty && table_empty && !column_pending && credits_home;

  mcs_chan_mode u_mode (
    .clk               (clk),
    .reset             (reset),
    .sr_req            (sr_req_q),
    .empty             (empty),
    .all_closed        (all_closed),
    .all_refresh_ready (all_refresh_ready),
    .prea_ready        (prea_ready),
    .row_busy          (row_busy),
    .cfg_txs           (txs_q),
    .run               (run),
    .started           (started),
    .mode_go           (mode_go),
    .mode_op           (mode_op)
  );

  // PHASE
  mcs_chan_phase u_phase (
    .clk           (clk),
    .reset         (reset),
    .run           (run),
    .insert_go     (insert_go),
    .insert_write  (stage_write),
    .pick_go       (pick_go),
    .pick_last     (pick_last),
    .could_read    (could_read),
    .could_write   (could_write),
    .rescue_read   (rescue_read),
    .rescue_write  (rescue_write),
    .table_wait    (table_wait),
    .cfg_wr_high   (wr_high_q),
    .cfg_wr_low    (wr_low_q),
    .cfg_wr_age    (wr_age_q),
    .cfg_rd_starve (rd_starve_q),
    .write_phase   (write_phase)
  );

  // BANKS
  logic [15:0] column_ready_next;
  logic [3:0]  column_held;
  logic        read_ready;
  logic        write_ready;
  logic [15:0] activate_ready_next;
  logic [15:0] refresh_ready;
  logic [15:0] precharge_ready;
  logic [3:0]  refresh_bank;

  mcs_chan_banks u_banks (
    .clk                 (clk),
    .reset               (reset),
    .act_go              (act_go),
    .act_bank            (act_bank),
    .act_row             (act_row),
    .pre_go              (pre_go),
    .pre_bank            (pre_bank),
    .prea_go             (prea_go),
    .refpb_go            (refpb_go),
    .refpb_bank          (row_bank),
    .pick_go             (pick_go),
    .pick_banks          (pick_banks),
    .pick_write          (write_phase),
    .cfg_trcd            (trcd_q),
    .cfg_trp             (trp_q),
    .cfg_tras            (tras_q),
    .cfg_trc             (trc_q),
    .cfg_twr             (twr_q),
    .cfg_trtp            (trtp_q),
    .cfg_trfcpb          (trfcpb_q),
    .cfg_tccd_l          (tccd_l_q),
    .cfg_tccd_s          (tccd_s_q),
    .cfg_trrd_l          (trrd_l_q),
    .cfg_trrd_s          (trrd_s_q),
    .cfg_tfaw            (tfaw_q),
    .cfg_twtr            (twtr_q),
    .cfg_trtw            (trtw_q),
    .bank_open           (bank_open),
    .open_row            (open_row),
    .column_ready_next   (column_ready_next),
    .column_held         (column_held),
    .read_ready          (read_ready),
    .write_ready         (write_ready),
    .activate_ready_next (activate_ready_next),
    .refresh_ready       (refresh_ready),
    .precharge_ready     (precharge_ready),
    .all_closed          (all_closed),
    .all_refresh_ready   (all_refresh_ready),
    .prea_ready          (prea_ready)
  );

  // REFRESH
  logic        refresh_due;
  logic        refresh_forced;
  logic [15:0] refresh_hold;
  logic [15:0] refresh_hold_next;

  mcs_chan_refresh u_refresh (
    .clk               (clk),
    .reset             (reset),
    .run               (run),
    .refpb_go          (refpb_go),
    .cfg_trefipb       (trefipb_q),
    .cfg_ref_postpone  (ref_postpone_q),
    .refresh_due       (refresh_due),
    .refresh_forced    (refresh_forced),
    .refresh_bank      (refresh_bank),
    .refresh_hold      (refresh_hold),
    .refresh_hold_next (refresh_hold_next)
  );

  // COLUMN PICKER
  mcs_chan_col_pick #(
    .ROW_GROUPS (ROW_GROUPS)
  ) u_col_pick (
    .clk                   (clk),
    .reset                 (reset),
    .run                   (run),
    .write_phase           (write_phase),
    .list_valid            (list_valid),
    .list_bank             (list_bank),
    .list_bank_next        (list_bank_next),
    .list_head             (list_head),
    .list_write            (list_write),
    .list_mask             (list_mask),
    .list_pending          (list_pending),
    .list_open             (list_open),
    .list_ahead            (list_ahead),
    .column_ready_next     (column_ready_next),
    .column_held           (column_held),
    .bank_closing_next     (bank_closing_next),
    .bank_precharging_next (bank_precharging_next),
    .read_ready            (read_ready),
    .write_ready           (write_ready),
    .rd_credit             (rd_credit_q),
    .cfg_credit_init       (credit_init_q),
    .credits_home          (credits_home),
    .pick_go               (pick_go),
    .pick_list             (pick_list),
    .pick_bank             (pick_bank),
    .pick_banks            (pick_banks),
    .pick_pointer          (pick_pointer),
    .pick_sector           (pick_sector),
    .pick_last             (pick_last)
  );

  // ROW PICKER
  mcs_chan_row_pick #(
    .ROW_GROUPS (ROW_GROUPS)
  ) u_row_pick (
    .clk                   (clk),
    .reset                 (reset),
    .run                   (run),
    .write_phase           (write_phase),
    .mode_go               (mode_go),
    .mode_op               (mode_op),
    .row_busy              (row_busy),
    .list_valid            (list_valid),
    .list_bank             (list_bank),
    .list_bank_next        (list_bank_next),
    .list_row              (list_row),
    .list_write            (list_write),
    .list_starved          (list_starved),
    .list_begun            (list_begun),
    .list_ahead            (list_ahead),
    .bank_has_open         (bank_has_open),
    .bank_has_waiting      (bank_has_waiting),
    .bank_has_starved      (bank_has_starved),
    .bank_has_fresh        (bank_has_fresh),
    .bank_has_open_phase   (bank_has_open_phase),
    .bank_has_waiting_phase (bank_has_waiting_phase),
    .bank_has_begun        (bank_has_begun),
    .pick_go               (pick_go),
    .pick_banks            (pick_banks),
    .bank_open             (bank_open),
    .activate_ready_next   (activate_ready_next),
    .refresh_ready         (refresh_ready),
    .precharge_ready       (precharge_ready),
    .refresh_due           (refresh_due),
    .refresh_forced        (refresh_forced),
    .refresh_bank          (refresh_bank),
    .refresh_hold          (refresh_hold),
    .refresh_hold_next     (refresh_hold_next),
    .bank_closing          (bank_closing),
    .bank_closing_next     (bank_closing_next),
    .bank_yield            (bank_yield),
    .act_go                (act_go),
    .act_list              (act_list),
    .act_bank              (act_bank),
    .act_row               (act_row),
    .pre_go                (pre_go),
    .pre_bank              (pre_bank),
    .prea_go               (prea_go),
    .refpb_go              (refpb_go),
    .close_bank            (close_bank),
    .bank_precharging_next (bank_precharging_next),
    .row_valid             (row_valid),
    .row_op                (row_op),
    .row_bank              (row_bank),
    .row_address           (row_address)
  );

  // COMMAND OUT
  mcs_chan_cmd_out u_cmd_out (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_op         (row_op),
    .row_bank       (row_bank),
    .row_address    (row_address),
    .pick_go        (pick_go),
    .pick_write     (write_phase),
    .pick_bank      (pick_bank),
    .pick_sector    (pick_sector),
    .column_pending (column_pending),
    .read_column    (read_column),
    .read_tag       (read_tag),
    .cmd            (cmd),
    .self_refresh   (self_refresh)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= started && empty;
  end

  assign scan_out = 4'd0;

endmodule

// Always-on top level of Habanera-MCS with its eight channel partitions.
module habanera_mcs (
  input  logic        mclk,
  input  logic        pclk,
  input  logic        mclk_rst_n,
  input  logic        pclk_rst_n,

  // L2 request ports
  input  logic        l2_0_req_valid,
  input  logic [63:0] l2_0_req_data,
  output logic        l2_0_req_ready,
  input  logic        l2_1_req_valid,
  input  logic [63:0] l2_1_req_data,
  output logic        l2_1_req_ready,
  input  logic        l2_2_req_valid,
  input  logic [63:0] l2_2_req_data,
  output logic        l2_2_req_ready,
  input  logic        l2_3_req_valid,
  input  logic [63:0] l2_3_req_data,
  output logic        l2_3_req_ready,

  // Channel command ports
  output logic [43:0] ch0_cmd,
  input  logic        ch0_credit,
  output logic [43:0] ch1_cmd,
  input  logic        ch1_credit,
  output logic [43:0] ch2_cmd,
  input  logic        ch2_credit,
  output logic [43:0] ch3_cmd,
  input  logic        ch3_credit,
  output logic [43:0] ch4_cmd,
  input  logic        ch4_credit,
  output logic [43:0] ch5_cmd,
  input  logic        ch5_credit,
  output logic [43:0] ch6_cmd,
  input  logic        ch6_credit,
  output logic [43:0] ch7_cmd,
  input  logic        ch7_credit,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Regulator
  output logic        pwr_off_req,
  input  logic        pwr_good,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // RESETS
  logic mclk_sync_rst_n;
  logic pclk_sync_rst_n;

  mcs_reset_sync u_mclk_reset_sync (
    .clk         (mclk),
    .async_rst_n (mclk_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (mclk_sync_rst_n)
  );

  mcs_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .async_rst_n (pclk_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (pclk_sync_rst_n)
  );

  // PORT GROUPING
  logic [3:0]       l2_req_valid;
  logic [3:0][63:0] l2_req_data;
  logic [3:0]       l2_req_ready;
  logic [7:0]       ch_credit;
  logic [7:0][43:0] ch_cmd;

  assign l2_req_valid = {l2_3_req_valid, l2_2_req_valid, l2_1_req_valid, l2_0_req_valid};
  assign l2_req_data  = {l2_3_req_data, l2_2_req_data, l2_1_req_data, l2_0_req_data};
  assign l2_0_req_ready = l2_req_ready[0];
  assign l2_1_req_ready = l2_req_ready[1];
  assign l2_2_req_ready = l2_req_ready[2];
  assign l2_3_req_ready = l2_req_ready[3];

  assign ch_credit = {ch7_credit, ch6_credit, ch5_credit, ch4_credit, ch3_credit, ch2_credit, ch1_credit, ch0_credit};
  assign ch0_cmd = ch_cmd[0];
  assign ch1_cmd = ch_cmd[1];
  assign ch2_cmd = ch_cmd[2];
  assign ch3_cmd = ch_cmd[3];
  assign ch4_cmd = ch_cmd[4];
  assign ch5_cmd = ch_cmd[5];
  assign ch6_cmd = ch_cmd[6];
  assign ch7_cmd = ch_cmd[7];

  // CONFIGURATION
  logic        pwr_up;
  logic        fault_clear;
  logic [5:0]  cfg_trcd;
  logic [5:0]  cfg_trp;
  logic [6:0]  cfg_tras;
  logic [6:0]  cfg_trc;
  logic [5:0]  cfg_twr;
  logic [4:0]  cfg_trtp;
  logic [6:0]  cfg_trfcpb;
  logic [7:0]  cfg_txs;
  logic [2:0]  cfg_tccd_l;
  logic [2:0]  cfg_tccd_s;
  logic [3:0]  cfg_trrd_l;
  logic [3:0]  cfg_trrd_s;
  logic [5:0]  cfg_tfaw;
  logic [4:0]  cfg_twtr;
  logic [4:0]  cfg_trtw;
  logic [9:0]  cfg_trefipb;
  logic [3:0]  cfg_ref_postpone;
  logic [8:0]  cfg_wr_high;
  logic [8:0]  cfg_wr_low;
  logic [9:0]  cfg_wr_age;
  logic [9:0]  cfg_rd_starve;
  logic [9:0]  cfg_row_wait;
  logic [6:0]  cfg_credit_init;
  logic [41:0] map_ch0;
  logic [41:0] map_ch1;
  logic [41:0] map_ch2;
  logic        bank_xor;

  // SEQUENCER CONTROLS
  logic [2:0]  seq_state;
  logic        pwr_fault;
  logic        pwr_good_sync;
  logic        accepting;
  logic        accept_next;
  logic        flush;
  logic        chan_clock_enable;
  logic        chan_rst_n;
  logic        chan_iso_n;
  logic        chan_sr_req;

  // CHANNEL SIGNALS
  logic [7:0]       chan_clk;
  logic [7:0]       chan_req_valid;
  logic [7:0][36:0] chan_req_data;
  logic [7:0]       chan_req_credit;               // partition side, before the clamps
  logic [7:0]       chan_rd_credit;
  logic [7:0][43:0] chan_cmd;
  logic [7:0]       chan_idle;
  logic [7:0]       chan_self_refresh;
  logic [7:0][3:0]  chan_scan_out;
  logic [7:0]       credit_return;                 // clamped and registered
  logic [7:0]       idle_status;
  logic [7:0]       self_refresh_status;
  logic [7:0]       hub_reads_pending;             // reads not yet returned by the hub

  // INGRESS
  logic [3:0]       head_valid;
  logic [3:0][2:0]  head_channel;
  logic [3:0][36:0] head_request;
  logic [3:0]       head_taken;
  logic [3:0]       ingress_empty;
  logic             crossbar_drained;

  for (genvar port = 0; port < 4; port++) begin : g_port
    mcs_ingress u_ingress (
      .clk          (mclk),
      .rst_n        (mclk_sync_rst_n),
      .flush        (flush),
      .accept_next  (accept_next),
      .req_valid    (l2_req_valid[port]),
      .req_data     (l2_req_data[port]),
      .req_ready    (l2_req_ready[port]),
      .map_ch0      (map_ch0),
      .map_ch1      (map_ch1),
      .map_ch2      (map_ch2),
      .bank_xor     (bank_xor),
      .head_valid   (head_valid[port]),
      .head_channel (head_channel[port]),
      .head_request (head_request[port]),
      .head_taken   (head_taken[port]),
      .empty        (ingress_empty[port])
    );
  end

  // CROSSBAR
  mcs_crossbar u_crossbar (
    .clk             (mclk),
    .rst_n           (mclk_sync_rst_n),
    .flush           (flush),
    .head_valid      (head_valid),
    .head_channel    (head_channel),
    .head_request    (head_request),
    .head_taken      (head_taken),
    .chan_req_valid  (chan_req_valid),
    .chan_req_data   (chan_req_data),
    .chan_req_credit (credit_return),
    .drained         (crossbar_drained)
  );

  // POWER SEQUENCER
  mcs_sync u_pwr_good_sync (
    .clk      (mclk),
    .async_in (pwr_good),
    .sync_out (pwr_good_sync)
  );

  mcs_power_seq u_power_seq (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .test_mode         (test_mode),
    .pwr_up            (pwr_up),
    .fault_clear       (fault_clear),
    .state             (seq_state),
    .pwr_fault         (pwr_fault),
    .accepting         (accepting),
    .pwr_good_sync     (pwr_good_sync),
    .pwr_off_req       (pwr_off_req),
    .front_drained     ((&ingress_empty) && crossbar_drained),
    .chan_idle         (idle_status),
    .chan_self_refresh (self_refresh_status),
    .hub_reads_pending (hub_reads_pending),
    .accept_next       (accept_next),
    .flush             (flush),
    .chan_clock_enable (chan_clock_enable),
    .chan_rst_n        (chan_rst_n),
    .chan_iso_n        (chan_iso_n),
    .chan_sr_req       (chan_sr_req)
  );

  // APB CROSSING
  logic        apb_req;
  logic        apb_ack;
  logic        apb_link_up;
  logic        apb_link_seen;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        reg_access;
  logic [31:0] reg_rdata;
  logic        reg_error;

  mcs_apb_slave u_apb_slave (
    .clk        (pclk),
    .rst_n      (pclk_sync_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr[11:2]),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (apb_req),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack        (apb_ack),
    .link_up    (apb_link_up),
    .link_seen  (apb_link_seen),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error)
  );

  mcs_apb_bridge u_apb_bridge (
    .clk        (mclk),
    .rst_n      (mclk_sync_rst_n),
    .req        (apb_req),
    .ack        (apb_ack),
    .link_up    (apb_link_up),
    .link_seen  (apb_link_seen),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error),
    .access     (reg_access),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // REGISTER FILE
  mcs_regfile u_regfile (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .access            (reg_access),
    .write             (hold_write),
    .addr              (hold_addr),
    .wdata             (hold_wdata),
    .rdata             (reg_rdata),
    .error             (reg_error),
    .seq_state         (seq_state),
    .pwr_fault         (pwr_fault),
    .pwr_good          (pwr_good_sync),
    .accepting         (accepting),
    .chan_self_refresh (self_refresh_status),
    .chan_idle         (idle_status),
    .hub_reads_pending (hub_reads_pending),
    .pwr_up            (pwr_up),
    .fault_clear       (fault_clear),
    .cfg_trcd,
    .cfg_trp,
    .cfg_tras,
    .cfg_trc,
    .cfg_twr,
    .cfg_trtp,
    .cfg_trfcpb,
    .cfg_txs,
    .cfg_tccd_l,
    .cfg_tccd_s,
    .cfg_trrd_l,
    .cfg_trrd_s,
    .cfg_tfaw,
    .cfg_twtr,
    .cfg_trtw,
    .cfg_trefipb,
    .cfg_ref_postpone,
    .cfg_wr_high,
    .cfg_wr_low,
    .cfg_wr_age,
    .cfg_rd_starve,
    .cfg_row_wait,
    .cfg_credit_init,
    .map_ch0           (map_ch0),
    .map_ch1           (map_ch1),
    .map_ch2           (map_ch2),
    .bank_xor          (bank_xor)
  );

  // CHANNEL CLOCK GATES

  mcs_clock_gate u_clock_gate_0 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[0])
  );

  mcs_clock_gate u_clock_gate_1 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[1])
  );

  mcs_clock_gate u_clock_gate_2 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[2])
  );

  mcs_clock_gate u_clock_gate_3 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[3])
  );

  mcs_clock_gate u_clock_gate_4 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[4])
  );

  mcs_clock_gate u_clock_gate_5 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[5])
  );

  mcs_clock_gate u_clock_gate_6 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[6])
  );

  mcs_clock_gate u_clock_gate_7 (
    .clk         (mclk),
    .enable      (chan_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[7])
  );

  // CHANNEL PARTITIONS

  mcs_channel u_chan_0 (
    .clk          (chan_clk[0]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[0]),
    .req_data     (chan_req_data[0]),
    .req_credit   (chan_req_credit[0]),
    .rd_credit    (chan_rd_credit[0]),
    .cmd          (chan_cmd[0]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[0]),
    .self_refresh (chan_self_refresh[0]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (chan_scan_out[0])
  );

  mcs_channel u_chan_1 (
    .clk          (chan_clk[1]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[1]),
    .req_data     (chan_req_data[1]),
    .req_credit   (chan_req_credit[1]),
    .rd_credit    (chan_rd_credit[1]),
    .cmd          (chan_cmd[1]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[1]),
    .self_refresh (chan_self_refresh[1]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (chan_scan_out[1])
  );

  mcs_channel u_chan_2 (
    .clk          (chan_clk[2]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[2]),
    .req_data     (chan_req_data[2]),
    .req_credit   (chan_req_credit[2]),
    .rd_credit    (chan_rd_credit[2]),
    .cmd          (chan_cmd[2]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[2]),
    .self_refresh (chan_self_refresh[2]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (chan_scan_out[2])
  );

  mcs_channel u_chan_3 (
    .clk          (chan_clk[3]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[3]),
    .req_data     (chan_req_data[3]),
    .req_credit   (chan_req_credit[3]),
    .rd_credit    (chan_rd_credit[3]),
    .cmd          (chan_cmd[3]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[3]),
    .self_refresh (chan_self_refresh[3]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (chan_scan_out[3])
  );

  mcs_channel u_chan_4 (
    .clk          (chan_clk[4]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[4]),
    .req_data     (chan_req_data[4]),
    .req_credit   (chan_req_credit[4]),
    .rd_credit    (chan_rd_credit[4]),
    .cmd          (chan_cmd[4]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[4]),
    .self_refresh (chan_self_refresh[4]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (chan_scan_out[4])
  );

  mcs_channel u_chan_5 (
    .clk          (chan_clk[5]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[5]),
    .req_data     (chan_req_data[5]),
    .req_credit   (chan_req_credit[5]),
    .rd_credit    (chan_rd_credit[5]),
    .cmd          (chan_cmd[5]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[5]),
    .self_refresh (chan_self_refresh[5]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (chan_scan_out[5])
  );

  mcs_channel u_chan_6 (
    .clk          (chan_clk[6]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[6]),
    .req_data     (chan_req_data[6]),
    .req_credit   (chan_req_credit[6]),
    .rd_credit    (chan_rd_credit[6]),
    .cmd          (chan_cmd[6]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[6]),
    .self_refresh (chan_self_refresh[6]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (chan_scan_out[6])
  );

  mcs_channel u_chan_7 (
    .clk          (chan_clk[7]),
    .rst_n        (chan_rst_n),
    .req_valid    (chan_req_valid[7]),
    .req_data     (chan_req_data[7]),
    .req_credit   (chan_req_credit[7]),
    .rd_credit    (chan_rd_credit[7]),
    .cmd          (chan_cmd[7]),
    .sr_req       (chan_sr_req),
    .idle         (chan_idle[7]),
    .self_refresh (chan_self_refresh[7]),
    .cfg_trcd, .cfg_trp, .cfg_tras, .cfg_trc,
    .cfg_twr, .cfg_trtp, .cfg_trfcpb, .cfg_txs,
    .cfg_tccd_l, .cfg_tccd_s, .cfg_trrd_l, .cfg_trrd_s, .cfg_tfaw, .cfg_twtr,
    .cfg_trtw, .cfg_trefipb, .cfg_ref_postpone,
    .cfg_wr_high, .cfg_wr_low, .cfg_wr_age, .cfg_rd_starve, .cfg_row_wait,
    .cfg_credit_init,
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (chan_scan_out[7])
  );

  // COMMAND PATHS

  mcs_cmd_path u_cmd_0 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[0]),
    .chan_req_credit   (chan_req_credit[0]),
    .chan_idle         (chan_idle[0]),
    .chan_self_refresh (chan_self_refresh[0]),
    .chan_scan_out     (chan_scan_out[0]),
    .chan_rd_credit    (chan_rd_credit[0]),
    .cmd               (ch_cmd[0]),
    .credit            (ch_credit[0]),
    .req_credit        (credit_return[0]),
    .idle              (idle_status[0]),
    .self_refresh      (self_refresh_status[0]),
    .scan_out          (scan_out[3:0]),
    .hub_reads_pending (hub_reads_pending[0])
  );

  mcs_cmd_path u_cmd_1 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[1]),
    .chan_req_credit   (chan_req_credit[1]),
    .chan_idle         (chan_idle[1]),
    .chan_self_refresh (chan_self_refresh[1]),
    .chan_scan_out     (chan_scan_out[1]),
    .chan_rd_credit    (chan_rd_credit[1]),
    .cmd               (ch_cmd[1]),
    .credit            (ch_credit[1]),
    .req_credit        (credit_return[1]),
    .idle              (idle_status[1]),
    .self_refresh      (self_refresh_status[1]),
    .scan_out          (scan_out[7:4]),
    .hub_reads_pending (hub_reads_pending[1])
  );

  mcs_cmd_path u_cmd_2 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[2]),
    .chan_req_credit   (chan_req_credit[2]),
    .chan_idle         (chan_idle[2]),
    .chan_self_refresh (chan_self_refresh[2]),
    .chan_scan_out     (chan_scan_out[2]),
    .chan_rd_credit    (chan_rd_credit[2]),
    .cmd               (ch_cmd[2]),
    .credit            (ch_credit[2]),
    .req_credit        (credit_return[2]),
    .idle              (idle_status[2]),
    .self_refresh      (self_refresh_status[2]),
    .scan_out          (scan_out[11:8]),
    .hub_reads_pending (hub_reads_pending[2])
  );

  mcs_cmd_path u_cmd_3 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[3]),
    .chan_req_credit   (chan_req_credit[3]),
    .chan_idle         (chan_idle[3]),
    .chan_self_refresh (chan_self_refresh[3]),
    .chan_scan_out     (chan_scan_out[3]),
    .chan_rd_credit    (chan_rd_credit[3]),
    .cmd               (ch_cmd[3]),
    .credit            (ch_credit[3]),
    .req_credit        (credit_return[3]),
    .idle              (idle_status[3]),
    .self_refresh      (self_refresh_status[3]),
    .scan_out          (scan_out[15:12]),
    .hub_reads_pending (hub_reads_pending[3])
  );

  mcs_cmd_path u_cmd_4 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[4]),
    .chan_req_credit   (chan_req_credit[4]),
    .chan_idle         (chan_idle[4]),
    .chan_self_refresh (chan_self_refresh[4]),
    .chan_scan_out     (chan_scan_out[4]),
    .chan_rd_credit    (chan_rd_credit[4]),
    .cmd               (ch_cmd[4]),
    .credit            (ch_credit[4]),
    .req_credit        (credit_return[4]),
    .idle              (idle_status[4]),
    .self_refresh      (self_refresh_status[4]),
    .scan_out          (scan_out[19:16]),
    .hub_reads_pending (hub_reads_pending[4])
  );

  mcs_cmd_path u_cmd_5 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[5]),
    .chan_req_credit   (chan_req_credit[5]),
    .chan_idle         (chan_idle[5]),
    .chan_self_refresh (chan_self_refresh[5]),
    .chan_scan_out     (chan_scan_out[5]),
    .chan_rd_credit    (chan_rd_credit[5]),
    .cmd               (ch_cmd[5]),
    .credit            (ch_credit[5]),
    .req_credit        (credit_return[5]),
    .idle              (idle_status[5]),
    .self_refresh      (self_refresh_status[5]),
    .scan_out          (scan_out[23:20]),
    .hub_reads_pending (hub_reads_pending[5])
  );

  mcs_cmd_path u_cmd_6 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[6]),
    .chan_req_credit   (chan_req_credit[6]),
    .chan_idle         (chan_idle[6]),
    .chan_self_refresh (chan_self_refresh[6]),
    .chan_scan_out     (chan_scan_out[6]),
    .chan_rd_credit    (chan_rd_credit[6]),
    .cmd               (ch_cmd[6]),
    .credit            (ch_credit[6]),
    .req_credit        (credit_return[6]),
    .idle              (idle_status[6]),
    .self_refresh      (self_refresh_status[6]),
    .scan_out          (scan_out[27:24]),
    .hub_reads_pending (hub_reads_pending[6])
  );

  mcs_cmd_path u_cmd_7 (
    .clk               (mclk),
    .rst_n             (mclk_sync_rst_n),
    .iso_n             (chan_iso_n),
    .test_mode         (test_mode),
    .chan_cmd          (chan_cmd[7]),
    .chan_req_credit   (chan_req_credit[7]),
    .chan_idle         (chan_idle[7]),
    .chan_self_refresh (chan_self_refresh[7]),
    .chan_scan_out     (chan_scan_out[7]),
    .chan_rd_credit    (chan_rd_credit[7]),
    .cmd               (ch_cmd[7]),
    .credit            (ch_credit[7]),
    .req_credit        (credit_return[7]),
    .idle              (idle_status[7]),
    .self_refresh      (self_refresh_status[7]),
    .scan_out          (scan_out[31:28]),
    .hub_reads_pending (hub_reads_pending[7])
  );

  // TOP SCAN CHAINS
  // Tied low until the chains are stitched
  assign scan_out[35:32] = 4'b0000;

  // UNUSED INPUTS
  // Address bits 1:0 are ignored by the decoder, and scan_in[35:32] waits for the top's chains.
  logic unused_inputs;
  assign unused_inputs = ^{apb_paddr[1:0], scan_in[35:32]};

endmodule

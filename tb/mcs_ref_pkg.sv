`timescale 1ns/1ps

package mcs_ref_pkg;

  // SIZES
  localparam int NUM_PORTS = 4;
  localparam int NUM_CHANNELS = 8;
  localparam int NUM_BANKS = 16;
  localparam int NUM_TAGS = 1024;
  localparam int COMPLETION_LIMIT = 20000;
  localparam int LATENCY_LIMIT = 12;
  // A per-bank refresh of the request's bank that is owed at acceptance or falls due within this
  // many cycles after it goes first (interface specification, section Latency), and the bound
  // grows by max(tras, twr, trtp) + trp + trfcpb + trcd.
  localparam int REFRESH_FIRST_CYCLES = 7;

  // A fall of pwr_good reaches the clamps through a synchronizer of up to three cycles, and the
  // command-port register adds one, so the outputs are judged from the fifth falling mclk edge
  // after the fall.
  localparam int ISOLATION_DELAY = 4;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PWR_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMING0 = 12'h010;
  localparam logic [11:0] REG_TIMING1 = 12'h014;
  localparam logic [11:0] REG_TIMING2 = 12'h018;
  localparam logic [11:0] REG_TIMING3 = 12'h01C;
  localparam logic [11:0] REG_PHASE0 = 12'h020;
  localparam logic [11:0] REG_PHASE1 = 12'h024;
  localparam logic [11:0] REG_PHASE2 = 12'h028;
  localparam logic [11:0] REG_CREDIT = 12'h02C;
  localparam logic [11:0] REG_MAP_CH0_LO = 12'h030;
  localparam logic [11:0] REG_MAP_CH0_HI = 12'h034;
  localparam logic [11:0] REG_MAP_CH1_LO = 12'h038;
  localparam logic [11:0] REG_MAP_CH1_HI = 12'h03C;
  localparam logic [11:0] REG_MAP_CH2_LO = 12'h040;
  localparam logic [11:0] REG_MAP_CH2_HI = 12'h044;
  localparam logic [11:0] REG_MAP_CTRL = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4D43_5301;

  // SEQUENCER STATES
  localparam int ST_OFF = 0;
  localparam int ST_POWER_UP = 1;
  localparam int ST_STARTING = 2;
  localparam int ST_RUN = 3;
  localparam int ST_DRAIN = 4;
  localparam int ST_SELF_REFRESH = 5;
  localparam int ST_POWER_DOWN = 6;

  // ROW OPERATIONS
  localparam logic [2:0] OP_ACT = 3'd0;
  localparam logic [2:0] OP_PRE = 3'd1;
  localparam logic [2:0] OP_PREA = 3'd2;
  localparam logic [2:0] OP_REFPB = 3'd3;
  localparam logic [2:0] OP_SRE = 3'd4;
  localparam logic [2:0] OP_SRX = 3'd5;

  // REQUEST AND COMMAND LAYOUT
  typedef struct packed {
    logic        write;
    logic [3:0]  mask;
    logic [9:0]  tag;
    logic [48:0] line;
  } request_t;

  typedef struct packed {
    logic        row_valid;
    logic [2:0]  row_op;
    logic [3:0]  row_bank;
    logic [13:0] row_addr;
    logic        col_valid;
    logic        col_write;
    logic [3:0]  col_bank;
    logic [5:0]  col_addr;
    logic [9:0]  col_tag;
  } command_t;

  typedef struct packed {
    logic [2:0]  channel;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [3:0]  column;
  } location_t;

  typedef struct packed {
    logic [2:0][41:0] channel_mask;
    logic             bank_xor;
  } address_map_t;

  // PROGRAMMED PARAMETERS
  typedef struct {
    int trcd;
    int trp;
    int tras;
    int trc;
    int twr;
    int trtp;
    int trfcpb;
    int txs;
    int tccd_l;
    int tccd_s;
    int trrd_l;
    int trrd_s;
    int tfaw;
    int twtr;
    int trtw;
    int trefipb;
    int ref_postpone;
    int wr_high;
    int wr_low;
    int wr_age;
    int rd_starve;
    int row_wait;
    int credit_init;
  } timing_t;

  // Values last written while off
  timing_t cfg;
  address_map_t map;
  longint cycle;
  bit account_window;                  // the workload's measurement window
  int error_count;
  int error_limit = 10;

  function automatic timing_t reset_timing();
    timing_t t;
    t.trcd = 16;
    t.trp = 16;
    t.tras = 28;
    t.trc = 44;
    t.twr = 20;
    t.trtp = 4;
    t.trfcpb = 52;
    t.txs = 120;
    t.tccd_l = 2;
    t.tccd_s = 1;
    t.trrd_l = 5;
    t.trrd_s = 4;
    t.tfaw = 24;
    t.twtr = 12;
    t.trtw = 8;
    t.trefipb = 104;
    t.ref_postpone = 4;
    t.wr_high = 64;
    t.wr_low = 8;
    t.wr_age = 512;
    t.rd_starve = 256;
    t.row_wait = 512;
    t.credit_init = 32;
    return t;
  endfunction

  // REGISTER IMAGES
  function automatic logic [31:0] timing0_word(timing_t t);
    return (32'(t.trc) << 24) | (32'(t.tras) << 16) | (32'(t.trp) << 8) | 32'(t.trcd);
  endfunction

  function automatic logic [31:0] timing1_word(timing_t t);
    return (32'(t.txs) << 24) | (32'(t.trfcpb) << 16) | (32'(t.trtp) << 8) | 32'(t.twr);
  endfunction

  function automatic logic [31:0] timing2_word(timing_t t);
    return (32'(t.twtr) << 24) | (32'(t.tfaw) << 16) | (32'(t.trrd_s) << 12) | (32'(t.trrd_l) << 8)
      | (32'(t.tccd_s) << 4) | 32'(t.tccd_l);
  endfunction

  function automatic logic [31:0] timing3_word(timing_t t);
    return (32'(t.ref_postpone) << 20) | (32'(t.trefipb) << 8) | 32'(t.trtw);
  endfunction

  function automatic logic [31:0] phase0_word(timing_t t);
    return (32'(t.wr_low) << 16) | 32'(t.wr_high);
  endfunction

  function automatic logic [31:0] phase1_word(timing_t t);
    return (32'(t.rd_starve) << 16) | 32'(t.wr_age);
  endfunction

  // Field masks and reset values
  function automatic logic [31:0] field_mask(logic [11:0] offset);
    case (offset)
      REG_PWR_CTRL: return 32'h0000_0001;
      REG_TIMING0: return 32'h7F7F_3F3F;
      REG_TIMING1: return 32'hFF7F_1F3F;
      REG_TIMING2: return 32'h1F3F_FF77;
      REG_TIMING3: return 32'h00F3_FF1F;
      REG_PHASE0: return 32'h01FF_01FF;
      REG_PHASE1: return 32'h03FF_03FF;
      REG_PHASE2: return 32'h0000_03FF;
      REG_CREDIT: return 32'h0000_007F;
      REG_MAP_CH0_LO, REG_MAP_CH1_LO, REG_MAP_CH2_LO: return 32'hFFFF_FFFF;
      REG_MAP_CH0_HI, REG_MAP_CH1_HI, REG_MAP_CH2_HI: return 32'h0000_03FF;
      REG_MAP_CTRL: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  // A row_wait of 0 is stored as 1, and a wr_age or rd_starve below 64 as 64
  function automatic logic [31:0] stored_value(logic [11:0] offset, logic [31:0] value);
    logic [31:0] kept = value & field_mask(offset);
    if (offset == REG_PHASE2 && kept[9:0] == 10'd0) kept[9:0] = 10'd1;
    if (offset == REG_PHASE1 && kept[9:0] < 10'd64) kept[9:0] = 10'd64;
    if (offset == REG_PHASE1 && kept[25:16] < 10'd64) kept[25:16] = 10'd64;
    return kept;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] offset);
    timing_t t = reset_timing();
    case (offset)
      REG_ID: return ID_VALUE;
      REG_TIMING0: return timing0_word(t);
      REG_TIMING1: return timing1_word(t);
      REG_TIMING2: return timing2_word(t);
      REG_TIMING3: return timing3_word(t);
      REG_PHASE0: return phase0_word(t);
      REG_PHASE1: return phase1_word(t);
      REG_PHASE2: return 32'(t.row_wait);
      REG_CREDIT: return 32'(t.credit_init);
      default: return 32'h0;
    endcase
  endfunction

  // ADDRESS HASH AND FIELD DECODE
  function automatic location_t locate(logic [48:0] line, address_map_t m);
    location_t loc;
    for (int c = 0; c < 3; c++) begin
      loc.channel[c] = line[4 + c] ^ (^(line[48:7] & m.channel_mask[c]));
    end
    loc.bank = line[10:7] ^ (m.bank_xor ? line[14:11] : 4'd0);
    loc.row = line[24:11];
    loc.column = line[3:0];
    return loc;
  endfunction

  // Inverse of locate
  function automatic logic [48:0] line_at(location_t loc, logic [23:0] upper, address_map_t m);
    logic [48:0] line;
    line[48:25] = upper;
    line[24:11] = loc.row;
    line[10:7] = loc.bank ^ (m.bank_xor ? loc.row[3:0] : 4'd0);
    line[6:4] = 3'd0;
    line[3:0] = loc.column;
    for (int c = 0; c < 3; c++) begin
      line[4 + c] = loc.channel[c] ^ (^(line[48:7] & m.channel_mask[c]));
    end
    return line;
  endfunction

  function automatic location_t place(int channel, int bank, int row, int column);
    location_t loc;
    loc.channel = 3'(channel);
    loc.bank = 4'(bank);
    loc.row = 14'(row);
    loc.column = 4'(column);
    return loc;
  endfunction

  function automatic int bank_group(logic [3:0] bank);
    return int'(bank[3:2]);
  endfunction

  // A timing value of 0 or 1 still keeps two commands in separate cycles.
  function automatic longint spacing(int value);
    return (value < 1) ? 1 : longint'(value);
  endfunction

  function automatic longint refresh_bound(timing_t t);
    return 16 * longint'(t.trefipb) + longint'(t.ref_postpone) * t.trefipb + t.trfcpb + 64;
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_ACT: return "ACT";
      OP_PRE: return "PRE";
      OP_PREA: return "PREA";
      OP_REFPB: return "REFPB";
      OP_SRE: return "SRE";
      OP_SRX: return "SRX";
      default: return "reserved";
    endcase
  endfunction

  // ERROR REPORTING
  // Errors after the limit are dropped, so the run still ends on its verdict.
  function automatic void fail(string where, string what);
    if (error_count >= error_limit) return;
    error_count++;
    $display("ERROR cycle %0d %s: %s", cycle, where, what);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

endpackage

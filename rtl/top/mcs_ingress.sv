// L2 request port with a two-entry skid buffer, channel hash and field decode.
module mcs_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        accept_next,

  // L2 port
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // Address map
  input  logic [41:0] map_ch0,
  input  logic [41:0] map_ch1,
  input  logic [41:0] map_ch2,
  input  logic        bank_xor,

  // Head towards the crossbar
  output logic        head_valid,
  output logic [2:0]  head_channel,
  output logic [36:0] head_request,
  input  logic        head_taken,
  output logic        empty
);

  logic [63:0] entry [2];
  logic [1:0]  count;
  logic        write_ptr;
  logic        read_ptr;
  logic        ready_q;

  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  logic [36:0] entry_request [2];
  logic [2:0]  entry_channel [2];
  logic [1:0]  entry_sectors;
  logic        drop;

  // DECODE AND CHANNEL HASH
  // Each entry is decoded and hashed straight from its flops, and only the
  // results are muxed, which keeps the read pointer out of the hash tree.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [63:0] request;
    assign request = entry[slot];

    assign entry_request[slot][36]    = request[63];                                         // write
    assign entry_request[slot][35:32] = request[10:7] ^ (request[14:11] & {4{bank_xor}});   // bank
    assign entry_request[slot][31:18] = request[24:11];                                      // row
    assign entry_request[slot][17:14] = request[3:0];                                        // column
    assign entry_request[slot][13:10] = request[62:59];                                      // sector mask
    assign entry_request[slot][9:0]   = request[58:49];                                      // tag

    assign entry_channel[slot][0] = request[4] ^ (^(request[48:7] & map_ch0));
    assign entry_channel[slot][1] = request[5] ^ (^(request[48:7] & map_ch1));
    assign entry_channel[slot][2] = request[6] ^ (^(request[48:7] & map_ch2));
    assign entry_sectors[slot]    = |request[62:59];
  end

  assign head_request = entry_request[read_ptr];
  assign head_channel = entry_channel[read_ptr];

  // A request with no sector selected is accepted and dropped here, so it never reaches a channel.
  assign drop       = (count != 2'd0) && !entry_sectors[read_ptr];
  assign head_valid = (count != 2'd0) && entry_sectors[read_ptr];

  // BUFFER CONTROL
  assign push       = req_valid && ready_q;
  assign pop        = head_taken || drop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign empty      = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      count     <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      ready_q   <= accept_next && (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= req_data;
    end
  end

  // A reset arriving between edges must drop ready at once.
  assign req_ready = ready_q && rst_n;

  // CHECKS
  // Flops start from random values in simulation, so the checks judge
  // nothing until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      taken_only_valid: assert (!head_taken || head_valid);
      count_in_range: assert (count != 2'd3);
    end
  end

endmodule

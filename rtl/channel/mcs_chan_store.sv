// Entry store: queued requests and their list links in two SRAMs.
module mcs_chan_store (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            stage_valid,
  input  logic            stage_write,
  input  logic [3:0]      stage_column,
  input  logic [3:0]      stage_mask,
  input  logic [9:0]      stage_tag,

  output logic [1:0]      slot_ready,
  output logic [1:0][6:0] slot_index,
  output logic            preferred_sram,
  output logic            link_pending,
  input  logic            insert_go,
  input  logic [7:0]      new_pointer,
  input  logic            link_now,
  input  logic            link_later,
  input  logic [7:0]      link_pointer,

  input  logic            pick_go,
  input  logic [7:0]      pick_pointer,
  input  logic            pick_last,

  output logic [3:0]      read_column,
  output logic [9:0]      read_tag,
  output logic [7:0]      next_pointer,
  output logic            next_write,
  output logic [3:0]      next_mask
);

  // WORD LAYOUT
  localparam logic [63:0] ENTRY_BITS = 64'h0000_0000_0007_FFFF;
  localparam logic [63:0] LINK_BITS  = 64'h0000_1FFF_0000_0000;

  logic [1:0][127:0] free_q;
  logic [1:0][6:0]   slot_index_q;
  logic [1:0]        slot_ready_q;
  logic              preferred_q;

  logic              pending_q;
  logic [7:0]        pending_target_q;
  logic [12:0]       pending_link_q;

  logic              last_link_valid_q;
  logic [7:0]        last_link_target_q;
  logic [12:0]       last_link_q;

  logic              read_valid_q;
  logic              read_last_q;
  logic [7:0]        read_pointer_q;

  logic [12:0]       link_value;
  logic [7:0]        link_target;
  logic [1:0]        entry_write;
  logic [1:0]        link_write;
  logic [63:0]       write_data;
  logic [1:0][63:0]  read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       read_word;        // spare bits of the word are never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]       read_link;
  logic              free_slot;

  // WRITE PORTS
  // The delayed link of a full opposite SRAM is written while insert is
  // stalled, so it never meets an entry write on one port.
  assign link_value = pending_q ? pending_link_q : {stage_mask, stage_write, new_pointer};
  assign link_target = pending_q ? pending_target_q : link_pointer;
  assign write_data = {19'd0, link_value, 13'd0, stage_write, stage_tag, stage_mask, stage_column};

  for (genvar s = 0; s < 2; s++) begin : g_sram
    assign entry_write[s] = insert_go && new_pointer[7] == 1'(s);
    assign link_write[s] = (link_now && link_pointer[7] == 1'(s)) || (pending_q && pending_target_q[7] == 1'(s));

    mcs_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (pick_go && pick_pointer[7] == 1'(s)),
      .read_address  (pick_pointer[6:0]),
      .read_data     (read_data[s]),
      .write_enable  (entry_write[s] || link_write[s]),
      .write_address (entry_write[s] ? new_pointer[6:0] : link_target[6:0]),
      .write_data    (write_data),
      .write_mask    (entry_write[s] ? ENTRY_BITS : LINK_BITS)
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_q <= 1'b0;
    else
      pending_q <= link_later;
  end

  always_ff @(posedge clk) begin
    if (link_later) begin
      pending_target_q <= link_pointer;
      pending_link_q <= {stage_mask, stage_write, new_pointer};
    end
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_valid_q <= pick_go;
      read_last_q <= pick_go && pick_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go)
      read_pointer_q <= pick_pointer;
  end

  // A head read on the edge that writes its link returns the old word, so
  // the link written on that edge is kept and replaces the stale field.
  always_ff @(posedge clk) begin
    if (reset)
      last_link_valid_q <= 1'b0;
    else
      last_link_valid_q <= |link_write;
  end

  always_ff @(posedge clk) begin
    last_link_target_q <= link_target;
    last_link_q <= link_value;
  end

  assign read_word = read_data[read_pointer_q[7]];
  assign read_link = (last_link_valid_q && last_link_target_q == read_pointer_q) ? last_link_q : read_word[44:32];

  assign read_column = read_word[3:0];
  assign read_tag = read_word[17:8];
  assign next_pointer = read_link[7:0];
  assign next_write = read_link[8];
  assign next_mask = read_link[12:9];

  // CHECK ENABLE
  // Flops start from random values in simulation, so the checks judge
  // nothing until a full reset has acted. A reset counts once it has been
  // held on two edges, because a clock gate opens for reset only after
  // seeing it while the clock is low. The checks start one edge later,
  // because a concurrent assertion judges the values sampled before its edge.
  /* verilator lint_off PROCASSINIT */
  logic reset_q = 1'b0;
  logic reset_seen_q = 1'b0;
  logic checks_on_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_q <= reset;
    if (reset && reset_q)
      reset_seen_q <= 1'b1;
    checks_on_q <= reset_seen_q;
  end

  // FREE SLOTS
  // A slot returns one cycle after the pick that completes its request.
  // Each SRAM holds one free slot in reserve for the next insert. Every
  // cycle the reserve moves to another free slot when there is one, so the
  // late insert decides only whether a reserve is left, never which slot.
  assign free_slot = read_valid_q && read_last_q;

  for (genvar s = 0; s < 2; s++) begin : g_slots
    logic       take;
    logic       give;
    logic       other_found;
    logic [6:0] other_index;
    logic       free_clk;

    assign take = insert_go && new_pointer[7] == 1'(s);
    assign give = free_slot && read_pointer_q[7] == 1'(s);

    mcs_chan_find_first #(
      .WIDTH (128)
    ) u_other (
      .bits  (free_q[s] & ~({127'd0, slot_ready_q[s]} << slot_index_q[s])),
      .found (other_found),
      .index (other_index)
    );

    mcs_clock_gate u_free_gate (
      .clk         (clk),
      .enable      (reset || stage_valid || free_slot),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    logic [127:0] bitmap_q;

    always_ff @(posedge free_clk) begin
      if (reset) begin
        bitmap_q <= '1;
      end else begin
        if (take)
          bitmap_q[slot_index_q[s]] <= 1'b0;
        if (give)
          bitmap_q[read_pointer_q[6:0]] <= 1'b1;
      end
    end

    assign free_q[s] = bitmap_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_index_q[s] <= 7'd0;
        slot_ready_q[s] <= 1'b1;
      end else begin
        if (other_found)
          slot_index_q[s] <= other_index;
        slot_ready_q[s] <= other_found || (slot_ready_q[s] && !take);
      end
    end

    assert property (@(posedge clk) disable iff (reset || !checks_on_q) !slot_ready_q[s] || free_q[s][slot_index_q[s]]);
    assert property (@(posedge clk) disable iff (reset || !checks_on_q) !take || slot_ready_q[s]);
    assert property (@(posedge clk) disable iff (reset || !checks_on_q) !give || !free_q[s][read_pointer_q[6:0]]);
    assert property (@(posedge clk) disable iff (reset || !checks_on_q) !(entry_write[s] && link_write[s]));
  end

  always_ff @(posedge clk) begin
    if (reset)
      preferred_q <= 1'b0;
    else if (insert_go)
      preferred_q <= !new_pointer[7];
  end

  assign slot_ready = slot_ready_q;
  assign slot_index = slot_index_q;
  assign preferred_sram = preferred_q;
  assign link_pending = pending_q;

endmodule

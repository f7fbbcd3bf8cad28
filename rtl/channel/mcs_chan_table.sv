// Row-group table that finds, extends and unlinks the request list of each bank and row.
module mcs_chan_table #(
  parameter int ROW_GROUPS = 32
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              stage_valid,
  input  logic                              stage_write,
  input  logic [3:0]                        stage_bank,
  input  logic [13:0]                       stage_row,
  input  logic [3:0]                        stage_mask,
  input  logic [3:0]                        stage_next_bank, // key of the request after the stage
  input  logic [13:0]                       stage_next_row,
  output logic                              stage_consume,

  input  logic [1:0]                        slot_ready,      // a free slot is held in that SRAM
  input  logic [1:0][6:0]                   slot_index,
  input  logic                              preferred_sram,
  input  logic                              link_pending,    // delayed link write this cycle
  output logic                              insert_go,
  output logic [7:0]                        new_pointer,
  output logic                              link_now,
  output logic                              link_later,
  output logic [7:0]                        link_pointer,

  input  logic                              pick_go,
  input  logic [ROW_GROUPS-1:0]             pick_list,
  input  logic                              pick_last,       // the pick completes the head request
  input  logic [7:0]                        next_pointer,    // link of the head picked last cycle
  input  logic                              next_write,
  input  logic [3:0]                        next_mask,

  input  logic                              act_go,
  input  logic [ROW_GROUPS-1:0]             act_list,
  input  logic [3:0]                        act_bank,
  input  logic [15:0]                       close_bank,
  input  logic [15:0]                       bank_open,
  input  logic [15:0][13:0]                 open_row,
  input  logic [15:0]                       bank_closing,
  input  logic [15:0]                       bank_yield,      // open row may be taken by the other direction
  input  logic                              write_phase,
  input  logic [9:0]                        cfg_row_wait,

  output logic [ROW_GROUPS-1:0]             list_valid,
  output logic [ROW_GROUPS-1:0][3:0]        list_bank,
  output logic [ROW_GROUPS-1:0][3:0]        list_bank_next,  // bank of each entry in the next cycle
  output logic [ROW_GROUPS-1:0][13:0]       list_row,
  output logic [ROW_GROUPS-1:0][7:0]        list_head,
  output logic [ROW_GROUPS-1:0]             list_write,      // direction of the head request
  output logic [ROW_GROUPS-1:0][3:0]        list_mask,       // sectors of the head still to issue
  output logic [ROW_GROUPS-1:0]             list_pending,    // head waits for its link
  output logic [ROW_GROUPS-1:0]             list_open,
  output logic [ROW_GROUPS-1:0]             list_starved,
  output logic [ROW_GROUPS-1:0]             list_begun,      // head request has issued part of its sectors
  output logic [ROW_GROUPS-1:0][ROW_GROUPS-1:0] list_ahead,  // [i][j]: list j is older than list i
  output logic [15:0]                       bank_has_open,
  output logic [15:0]                       bank_has_waiting,
  output logic [15:0]                       bank_has_starved,
  output logic [15:0]                       bank_has_fresh,  // open row of the phase has not completed a request yet
  output logic [15:0]                       bank_has_open_phase,
  output logic [15:0]                       bank_has_waiting_phase,
  output logic [15:0]                       bank_has_begun,  // open row holds a head request that has begun
  output logic                              could_read,
  output logic                              could_write,
  output logic                              rescue_read,     // a starved list got its row and has not issued
  output logic                              rescue_write,
  output logic                              table_empty,
  output logic                              table_wait       // the stage waits for an entry that a write list can free
);

  localparam int INDEX_WIDTH = $clog2(ROW_GROUPS);

  logic [ROW_GROUPS-1:0]             valid_q;
  logic [ROW_GROUPS-1:0][3:0]        bank_q;
  logic [ROW_GROUPS-1:0][13:0]       row_q;
  logic [ROW_GROUPS-1:0][7:0]        head_q;
  logic [ROW_GROUPS-1:0][7:0]        tail_q;
  logic [ROW_GROUPS-1:0]             write_q;
  logic [ROW_GROUPS-1:0][3:0]        mask_q;
  logic [ROW_GROUPS-1:0]             pending_q;
  logic [ROW_GROUPS-1:0]             open_q;
  logic [ROW_GROUPS-1:0][9:0]        wait_q;
  logic [ROW_GROUPS-1:0]             rescued_q;
  logic [ROW_GROUPS-1:0]             begun_q;
  logic [ROW_GROUPS-1:0]             fresh_q;
  logic [ROW_GROUPS-1:0]             read_held_q;      // a read joined the list since it started
  logic [ROW_GROUPS-1:0]             served_q;         // list whose head request completed last cycle
  logic [ROW_GROUPS-1:0][3:0]        served_count_q;
  logic [ROW_GROUPS-1:0]             rotate;
  logic [ROW_GROUPS-1:0]             reserved_q;       // free entry taken by the next miss
  logic                              reserve_ready_q;

  logic [ROW_GROUPS-1:0]             match_q;          // key equals the stage key
  logic [ROW_GROUPS-1:0]             match_next;
  logic                              advance;
  logic                              next_matches_stage;
  logic [ROW_GROUPS-1:0]             hit;
  logic                              hit_any;
  logic [7:0]                        hit_tail;
  logic [ROW_GROUPS-1:0]             tail_target;      // SRAM that takes the list's next entry
  logic [ROW_GROUPS-1:0]             tail_opposite;    // that SRAM is not the tail's own
  logic                              hit_target;
  logic                              opposite_ready;
  logic                              insert_sram;
  logic                              stall;
  logic                              insert_new_any;
  logic                              open_at_insert;
  logic [15:0]                       bank_could_open;
  logic [15:0]                       bank_has_waiting_read;
  logic [15:0]                       bank_has_waiting_write;
  logic [15:0]                       bank_has_open_read;
  logic [15:0]                       bank_has_open_write;
  logic [15:0]                       bank_could_read;
  logic [15:0]                       bank_could_write;
  logic [ROW_GROUPS-1:0][15:0]       bank_select;

  // MATCH
  // Keys are compared one cycle ahead against the request that the stage
  // takes next. A key changes only while its entry is reserved, and then it
  // loads the stage key, so the reserved entry compares the next request
  // with the stage instead.
  assign advance = !stage_valid || stage_consume;
  assign next_matches_stage = stage_next_bank == stage_bank && stage_next_row == stage_row;

  always_comb begin
    for (int i = 0; i < ROW_GROUPS; i++) begin
      if (reserved_q[i])
        match_next[i] = !advance || next_matches_stage;
      else if (advance)
        match_next[i] = bank_q[i] == stage_next_bank && row_q[i] == stage_next_row;
      else
        match_next[i] = match_q[i];
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match_next;
  end

  assign hit = valid_q & match_q;
  assign hit_any = |hit;

  always_comb begin
    hit_tail = '0;
    for (int i = 0; i < ROW_GROUPS; i++)
      hit_tail |= {8{hit[i]}} & tail_q[i];
  end

  // PLACEMENT
  // A hit puts the new entry in the SRAM that does not hold the tail, so the
  // entry and the tail link are written in one cycle. When that SRAM is full
  // the entry shares the tail SRAM and the link is written a cycle later.
  // The choice is made for every list before the match selects one.
  always_comb begin
    for (int i = 0; i < ROW_GROUPS; i++) begin
      tail_opposite[i] = slot_ready[!tail_q[i][7]];
      tail_target[i] = tail_opposite[i] ? !tail_q[i][7] : tail_q[i][7];
    end
  end

  assign hit_target = |(hit & tail_target);
  assign opposite_ready = |(hit & tail_opposite);

  always_comb begin
    if (hit_any)
      insert_sram = hit_target;
    else
      insert_sram = slot_ready[preferred_sram] ? preferred_sram : !preferred_sram;
  end

  assign stall = link_pending || !(|slot_ready) || (!hit_any && !reserve_ready_q);
  assign insert_go = stage_valid && (|stage_mask) && !stall;
  assign stage_consume = stage_valid && (!(|stage_mask) || !stall);
  assign insert_new_any = insert_go && !hit_any;
  assign new_pointer = {insert_sram, slot_index[insert_sram]};

  assign link_now = insert_go && hit_any && opposite_ready;
  assign link_later = insert_go && hit_any && !opposite_ready;
  assign link_pointer = hit_tail;

  assign open_at_insert = bank_open[stage_bank] && open_row[stage_bank] == stage_row && !close_bank[stage_bank];

  // LIST ENTRIES
  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_list
    logic insert_hit;
    logic insert_new;
    logic pick;
    logic last;
    logic single;
    logic unlink;
    logic emptied;
    logic restart;
    logic waiting;
    logic key_clk;

    assign insert_hit = insert_go && hit[i];
    assign insert_new = insert_new_any && reserved_q[i];
    assign pick = pick_go && pick_list[i];
    assign last = (mask_q[i] & (mask_q[i] - 4'd1)) == 4'd0;
    assign single = head_q[i] == tail_q[i];
    assign unlink = pick && last;
    assign emptied = unlink && single;
    assign restart = insert_new || (emptied && insert_hit);
    assign waiting = valid_q[i] && !open_q[i] && bank_open[bank_q[i]];

    // Entry state
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[i] <= 1'b0;
        pending_q[i] <= 1'b0;
        open_q[i] <= 1'b0;
      end else begin
        if (insert_new)
          valid_q[i] <= 1'b1;
        else if (emptied && !insert_hit)
          valid_q[i] <= 1'b0;
        pending_q[i] <= unlink && !single;
        if (insert_new)
          open_q[i] <= open_at_insert;
        else if (act_go && act_list[i])
          open_q[i] <= 1'b1;
        else if (close_bank[bank_q[i]])
          open_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        read_held_q[i] <= 1'b0;
      else if (restart)
        read_held_q[i] <= !stage_write;
      else if (insert_hit && !stage_write)
        read_held_q[i] <= 1'b1;
    end

    // Pointers and head
    // An unlink that empties the list while a request to its row is
    // inserted makes the new entry the head, so the request is kept.
    always_ff @(posedge clk) begin
      if (insert_new || insert_hit)
        tail_q[i] <= new_pointer;
      if (restart) begin
        head_q[i] <= new_pointer;
        write_q[i] <= stage_write;
        mask_q[i] <= stage_mask;
      end else if (pending_q[i]) begin
        head_q[i] <= next_pointer;
        write_q[i] <= next_write;
        mask_q[i] <= next_mask;
      end else if (pick) begin
        mask_q[i] <= mask_q[i] & (mask_q[i] - 4'd1);
      end
    end

    // Row wait count
    // The wait restarts whenever the bank opens another row. Without this,
    // the other starved lists of the bank would close the row given to the
    // oldest one before it issued, and the bank would cycle without progress.
    always_ff @(posedge clk) begin
      if (insert_new || open_q[i] || (act_go && act_bank == bank_q[i]))
        wait_q[i] <= cfg_row_wait;
      else if (waiting && wait_q[i] != 10'd0)
        wait_q[i] <= wait_q[i] - 10'd1;
    end

    assign list_starved[i] = valid_q[i] && !open_q[i] && wait_q[i] == 10'd0;

    // A list of the current phase keeps the row it was given until it
    // completes one request, so lists that wait on one bank cannot take the
    // row from each other before any of them is served, even with a row
    // wait of zero. A list of the other phase cannot use its row yet and
    // gets no such hold.
    always_ff @(posedge clk) begin
      if (reset)
        fresh_q[i] <= 1'b0;
      else if (act_go && act_list[i])
        fresh_q[i] <= 1'b1;
      else if (insert_new || unlink || !open_q[i])
        fresh_q[i] <= 1'b0;
    end

    // A starved list that gets its row may be of the other phase. It holds
    // the phase until its first column command, so the row is not lost
    // again before it is used.
    always_ff @(posedge clk) begin
      if (reset)
        rescued_q[i] <= 1'b0;
      else if (act_go && act_list[i] && list_starved[i])
        rescued_q[i] <= 1'b1;
      else if (insert_new || pick || !open_q[i])
        rescued_q[i] <= 1'b0;
    end

    // A head request that has begun keeps its row against a list of the
    // other phase, even after a refresh has closed the row in between.
    always_ff @(posedge clk) begin
      if (reset)
        begun_q[i] <= 1'b0;
      else if (restart || unlink)
        begun_q[i] <= 1'b0;
      else if (pick)
        begun_q[i] <= 1'b1;
    end

    // Request key
    // The reserved free entry loads every request key, so its clock enable
    // is a flop. The key counts only once the entry is valid.
    mcs_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (reserved_q[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [3:0]  key_bank_q;
    logic [13:0] key_row_q;

    always_ff @(posedge key_clk) begin
      key_bank_q <= stage_bank;
      key_row_q <= stage_row;
    end

    assign bank_q[i] = key_bank_q;
    assign row_q[i] = key_row_q;
    assign list_bank_next[i] = reserved_q[i] ? stage_bank : key_bank_q;

    for (genvar b = 0; b < 16; b++) begin : g_bank
      assign bank_select[i][b] = bank_q[i] == 4'(b);
    end

  end

  // AGE ORDER
  // Lists are ordered by creation, so the oldest row is drained first. A
  // list that has completed 16 requests, one row of lines, moves behind all
  // others, so a list that keeps getting hits cannot hold back a younger
  // one for long. A reserved entry is marked youngest every cycle, so the
  // order holds once it is allocated. The move is taken from registers and
  // comes two cycles after the pick.
  always_ff @(posedge clk) begin
    if (reset)
      served_q <= '0;
    else
      served_q <= (pick_go && pick_last) ? pick_list : '0;
  end

  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_rotate
    always_ff @(posedge clk) begin
      if (reserved_q[i])
        served_count_q[i] <= 4'd0;
      else if (served_q[i])
        served_count_q[i] <= served_count_q[i] + 4'd1;
    end

    assign rotate[i] = served_q[i] && served_count_q[i] == 4'd15;
  end

  for (genvar i = 0; i < ROW_GROUPS; i++) begin : g_age_row
    assign list_ahead[i][i] = 1'b0;
    for (genvar j = i + 1; j < ROW_GROUPS; j++) begin : g_age
      logic older_q;    // list i is older than list j

      always_ff @(posedge clk) begin
        if (reserved_q[j] || rotate[j])
          older_q <= 1'b1;
        else if (reserved_q[i] || rotate[i])
          older_q <= 1'b0;
      end

      assign list_ahead[j][i] = older_q;
      assign list_ahead[i][j] = !older_q;
    end
  end

  // FREE ENTRY RESERVATION
  // Two misses in a row never share an entry, because the second one
  // takes a free entry other than the one just allocated.
  logic                   free_found;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   other_found;
  logic [INDEX_WIDTH-1:0] other_index;

  mcs_chan_find_first #(
    .WIDTH (ROW_GROUPS)
  ) u_free_first (
    .bits  (~valid_q),
    .found (free_found),
    .index (free_index)
  );

  mcs_chan_find_first #(
    .WIDTH (ROW_GROUPS)
  ) u_free_other (
    .bits  (~valid_q & ~reserved_q),
    .found (other_found),
    .index (other_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_q <= '0;
      reserve_ready_q <= 1'b0;
    end else if (insert_new_any) begin
      reserved_q <= other_found ? ROW_GROUPS'(1) << other_index : '0;
      reserve_ready_q <= other_found;
    end else begin
      reserved_q <= free_found ? ROW_GROUPS'(1) << free_index : '0;
      reserve_ready_q <= free_found;
    end
  end

  // BANK SUMMARIES
  always_comb begin
    bank_has_open = '0;
    bank_has_waiting = '0;
    bank_has_waiting_read = '0;
    bank_has_waiting_write = '0;
    bank_has_open_read = '0;
    bank_has_open_write = '0;
    bank_has_begun = '0;
    bank_has_starved = '0;
    bank_has_fresh = '0;
    for (int i = 0; i < ROW_GROUPS; i++) begin
      bank_has_open |= {16{valid_q[i] && open_q[i]}} & bank_select[i];
      bank_has_waiting |= {16{valid_q[i] && !open_q[i]}} & bank_select[i];
      bank_has_waiting_read |= {16{valid_q[i] && !open_q[i] && !write_q[i]}} & bank_select[i];
      bank_has_waiting_write |= {16{valid_q[i] && !open_q[i] && write_q[i]}} & bank_select[i];
      bank_has_open_read |= {16{valid_q[i] && open_q[i] && !write_q[i]}} & bank_select[i];
      bank_has_open_write |= {16{valid_q[i] && open_q[i] && write_q[i]}} & bank_select[i];
      bank_has_begun |= {16{valid_q[i] && open_q[i] && begun_q[i]}} & bank_select[i];
      bank_has_starved |= {16{list_starved[i]}} & bank_select[i];
      bank_has_fresh |= {16{fresh_q[i] && write_q[i] == write_phase}} & bank_select[i];
    end
  end

  assign bank_has_open_phase = write_phase ? bank_has_open_write : bank_has_open_read;
  assign bank_has_waiting_phase = write_phase ? bank_has_waiting_write : bank_has_waiting_read;

  // A list could issue when its row is open or its bank is closed or about
  // to close. A list being created this cycle counts too, so a request to
  // an idle channel turns the phase without a lost cycle.
  // The waiting lists are summed by bank and direction first, so the bank
  // state meets them once per bank instead of once per list.
  // A row that the row picker lets the other direction take counts as
  // closable for that direction.
  assign bank_could_open = ~bank_open | ~bank_has_open | bank_closing;
  assign bank_could_read = bank_could_open | (bank_yield & ~bank_has_begun & ~bank_has_open_read);
  assign bank_could_write = bank_could_open | (bank_yield & ~bank_has_begun & ~bank_has_open_write);
  assign could_read = (|(valid_q & open_q & ~write_q)) || (|(bank_could_read & bank_has_waiting_read))
                      || (insert_new_any && !stage_write && (open_at_insert || bank_could_read[stage_bank]));
  assign could_write = (|(valid_q & open_q & write_q)) || (|(bank_could_write & bank_has_waiting_write))
                       || (insert_new_any && stage_write && (open_at_insert || bank_could_write[stage_bank]));

  // OUTPUTS
  assign list_valid = valid_q;
  assign list_bank = bank_q;
  assign list_row = row_q;
  assign list_head = head_q;
  assign list_write = write_q;
  assign list_mask = mask_q;
  assign list_pending = pending_q;
  assign list_open = open_q;
  assign list_begun = begun_q;
  assign table_empty = !(|valid_q);
  // Only a list that has held nothing but writes can drain in a write phase
  // and free an entry for the waiting request.
  assign table_wait = stage_valid && (|stage_mask) && !hit_any && !reserve_ready_q && (|(valid_q & ~read_held_q));
  assign rescue_read = |(rescued_q & ~write_q);
  assign rescue_write = |(rescued_q & write_q);

  // CHECKS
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

  logic [ROW_GROUPS-1:0] key_equal;

  always_comb begin
    for (int i = 0; i < ROW_GROUPS; i++)
      key_equal[i] = bank_q[i] == stage_bank && row_q[i] == stage_row;
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !stage_valid || hit == (valid_q & key_equal));
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) (hit & (hit - ROW_GROUPS'(1))) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !insert_new_any || (reserved_q & valid_q) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !pick_go || (pick_list & (~valid_q | pending_q)) == '0);
  assert property (@(posedge clk) disable iff (reset || !checks_on_q) !act_go || (act_list & (~valid_q | open_q)) == '0);

endmodule

// Read and write phase control on queue watermarks, write age and read starvation.
module mcs_chan_phase (
  input  logic       clk,
  input  logic       reset,
  input  logic       run,

  input  logic       insert_go,
  input  logic       insert_write,
  input  logic       pick_go,
  input  logic       pick_last,
  input  logic       could_read,
  input  logic       could_write,
  input  logic       rescue_read,
  input  logic       rescue_write,
  input  logic       table_wait,   // an insert waits for an entry that a write list can free

  input  logic [8:0] cfg_wr_high,
  input  logic [8:0] cfg_wr_low,
  input  logic [9:0] cfg_wr_age,
  input  logic [9:0] cfg_rd_starve,

  output logic       write_phase
);

  logic       phase_q;
  logic       last_phase_q;
  logic [8:0] writes_q;
  logic [8:0] reads_q;
  logic [9:0] age_q;
  logic [9:0] starve_q;
  logic       issued_q;     // the phase has picked a column command
  logic [8:0] batch_q;      // requests still to complete in a limit's batch
  logic       batch_hold;
  logic       batch_done;
  logic       read_pick_q;
  logic       write_done;
  logic       read_request_done;
  logic       write_request_done;
  logic       read_done_q;
  logic       write_done_q;
  logic       write_pick_q;
  logic       age_expired;
  logic       starve_expired;
  logic       to_write;
  logic       to_read;
  logic       turned;       // first cycle of a new phase

  // QUEUED REQUESTS
  // A request leaves the count one cycle after its last sector is picked,
  // so the counters start from registers. A pick is always of the phase
  // current in its cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
      write_done_q <= 1'b0;
      write_pick_q <= 1'b0;
      read_pick_q <= 1'b0;
    end else begin
      read_done_q <= pick_go && pick_last && !phase_q;
      write_done_q <= pick_go && pick_last && phase_q;
      write_pick_q <= pick_go && phase_q;
      read_pick_q <= pick_go && !phase_q;
    end
  end

  assign read_request_done = read_done_q;
  assign write_request_done = write_done_q;
  assign write_done = write_pick_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      writes_q <= 9'd0;
      reads_q <= 9'd0;
    end else begin
      if ((insert_go && insert_write) && !write_request_done)
        writes_q <= writes_q + 9'd1;
      else if (!(insert_go && insert_write) && write_request_done)
        writes_q <= writes_q - 9'd1;
      if ((insert_go && !insert_write) && !read_request_done)
        reads_q <= reads_q + 9'd1;
      else if (!(insert_go && !insert_write) && read_request_done)
        reads_q <= reads_q - 9'd1;
    end
  end

  // WRITE AGE
  always_ff @(posedge clk) begin
    if (reset || writes_q == 9'd0 || write_done)
      age_q <= 10'd0;
    else if (age_q != 10'h3FF)
      age_q <= age_q + 10'd1;
  end

  assign age_expired = writes_q != 9'd0 && age_q >= cfg_wr_age;

  // READ STARVATION
  // The count restarts with every phase. In a write phase it is the
  // starvation limit, and in a read phase it bounds a starvation batch.
  always_ff @(posedge clk) begin
    if (reset || turned || reads_q == 9'd0)
      starve_q <= 10'd0;
    else if (starve_q != 10'h3FF)
      starve_q <= starve_q + 10'd1;
  end

  assign starve_expired = reads_q != 9'd0 && starve_q >= cfg_rd_starve;

  // PHASE
  // A phase is left only for one that has a list able to issue. This keeps
  // the low watermark from ending a write phase that no read can use, which
  // would only bring it straight back. A starved list that has been given
  // its row turns the phase to its direction and holds it there until it
  // issues.
  // A watermark or limit ends a phase only after the phase has picked a
  // command, because the turnaround delays that command and the other
  // phase's watermark could otherwise end the phase first. A phase started
  // by write age or read starvation also serves a batch of as many requests
  // as its direction had queued, so writes held above the high watermark
  // cannot take a starved read phase back after one read.
  // An insert that waits for a free row-group entry, while some list holds
  // only writes, also starts a write phase like the high watermark, and the
  // low watermark does not end that phase while the insert waits. Such a
  // list frees its entry only in a write phase. Read starvation still ends
  // it.
  // A write phase that begins while an insert waits also takes a batch.
  // Without it, a low watermark at or above the writes that a full table
  // holds ends the phase as each waiting insert takes its entry, and the
  // phases turn for every write request.
  assign batch_hold = batch_q != 9'd0;
  assign batch_done = phase_q ? write_request_done : read_request_done;

  assign to_write = could_write && !rescue_read
                    && (((writes_q >= cfg_wr_high || age_expired || table_wait) && issued_q && !batch_hold) || !could_read || rescue_write);
  assign to_read = could_read && !rescue_write
                   && ((((writes_q <= cfg_wr_low && !batch_hold && !table_wait) || starve_expired) && issued_q) || !could_write || rescue_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 1'b0;
      issued_q <= 1'b0;
    end else if (run) begin
      if (phase_q ? to_read : to_write) begin
        phase_q <= !phase_q;
        issued_q <= 1'b0;
      end else if (phase_q ? write_done : read_pick_q) begin
        issued_q <= 1'b1;
      end
    end
  end

  // The starvation count and the batch restart a cycle after the turn, which
  // keeps the phase decision off their enables. Until the new phase has
  // picked a command, neither can end it.
  always_ff @(posedge clk) begin
    if (reset)
      last_phase_q <= 1'b0;
    else
      last_phase_q <= phase_q;
  end

  assign turned = phase_q != last_phase_q;

  always_ff @(posedge clk) begin
    if (reset)
      batch_q <= 9'd0;
    else if (turned && phase_q)
      batch_q <= (age_expired || table_wait) ? writes_q : 9'd0;
    else if (turned)
      batch_q <= starve_expired ? reads_q : 9'd0;
    else if (!phase_q && starve_expired)
      batch_q <= 9'd0;
    else if (batch_hold && batch_done)
      batch_q <= batch_q - 9'd1;
  end

  assign write_phase = phase_q;

endmodule

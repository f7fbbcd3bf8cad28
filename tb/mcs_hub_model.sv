`timescale 1ns/1ps

module mcs_hub_model (
  input  logic        mclk,
  input  logic        enable,
  input  logic [43:0] cmd [8],
  output logic [7:0]  credit
);

  import mcs_ref_pkg::*;

  // READ-DATA BUFFERS
  int capacity [NUM_CHANNELS];
  int outstanding [NUM_CHANNELS];
  longint release_queue [NUM_CHANNELS][$];
  bit active [NUM_CHANNELS];
  bit hold [NUM_CHANNELS];
  int delay_min;
  int delay_max;
  longint credits_returned [NUM_CHANNELS];
  longint last_credit_cycle [NUM_CHANNELS];
  longint empty_cycles [NUM_CHANNELS];  // cycles with every buffer slot in use
  int next_capacity;
  int stray [NUM_CHANNELS];             // pulses to send while the channel is off
  bit keep [NUM_CHANNELS];              // slots survive the next SRX
  int peak [NUM_CHANNELS];              // most slots in use at once
  int overdrawn [NUM_CHANNELS];         // RD with every slot in use
  bit keep_on_fault;                    // buffers survive a supply fault and return their credits

  initial begin
    credit = '0;
    delay_min = 24;
    delay_max = 40;
    next_capacity = 32;
    keep_on_fault = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      capacity[n] = 0;
      outstanding[n] = 0;
      active[n] = 1'b0;
      hold[n] = 1'b0;
      credits_returned[n] = 0;
      last_credit_cycle[n] = 0;
      empty_cycles[n] = 0;
      stray[n] = 0;
      keep[n] = 1'b0;
      peak[n] = 0;
      overdrawn[n] = 0;
      release_queue[n].delete();
    end
  end

  // CONTROL
  // A channel latches CREDIT.init as its reset ends, just before its SRX, so the buffers start
  // empty at the size then programmed.
  task automatic set_capacity(int size);
    next_capacity = size;
  endtask

  // Buffers emptied by a reset
  task automatic flush(int channel);
    outstanding[channel] = 0;
    release_queue[channel].delete();
    active[channel] = 1'b0;
  endtask

  // On a supply fault the hub drops its read data and returns the freed slots at once, one pulse
  // a cycle while the channel is off. A hub that keeps the data instead returns each credit when
  // its read would have been done, which can be after the channel has restarted.
  task automatic supply_fault(int channel);
    if (!keep_on_fault) begin
      stray[channel] += outstanding[channel];
      flush(channel);
    end
  endtask

  task automatic set_keep_on_fault(bit value);
    keep_on_fault = value;
  endtask

  task automatic set_hold(int channel, bit value);
    hold[channel] = value;
  endtask

  task automatic set_delay(int low, int high);
    delay_min = low;
    delay_max = high;
  endtask

  // A hub that learns nothing of a power fault keeps its slots and returns their credits later
  task automatic keep_slots(int channel, bit value);
    keep[channel] = value;
  endtask

  // Pulses while the channel is off
  task automatic send_stray(int channel, int count);
    stray[channel] = count;
  endtask

  function automatic int in_use(int channel);
    return outstanding[channel];
  endfunction

  // BUFFER ACCOUNTING
  always @(negedge mclk) begin
    for (int n = 0; n < NUM_CHANNELS && enable; n++) begin
      command_t c;
      c = command_t'(cmd[n]);
      credit[n] = 1'b0;
      if (stray[n] > 0) begin
        credit[n] = 1'b1;
        stray[n]--;
      end
      if (active[n] && !hold[n] && release_queue[n].size() > 0 && release_queue[n][0] <= cycle) begin
        void'(release_queue[n].pop_front());
        outstanding[n]--;
        credits_returned[n]++;
        last_credit_cycle[n] = cycle;
        credit[n] = 1'b1;
      end
      if (c.col_valid && !c.col_write) begin
        outstanding[n]++;
        if (outstanding[n] > peak[n]) peak[n] = outstanding[n];
        if (active[n] && outstanding[n] > capacity[n]) overdrawn[n]++;
        if (!active[n] || outstanding[n] > capacity[n]) begin
          fail($sformatf("hub %0d", n), $sformatf("RD with no read credit (%0d of %0d buffer slots in use)",
               outstanding[n], capacity[n]));
        end
        release_queue[n].push_back(cycle + longint'($urandom_range(delay_max, delay_min)));
      end
      if (active[n] && outstanding[n] >= capacity[n]) empty_cycles[n]++;
      if (c.row_valid && c.row_op == OP_SRX) begin
        capacity[n] = next_capacity;
        active[n] = 1'b1;
        if (!keep[n] && !keep_on_fault) begin
          outstanding[n] = 0;
          release_queue[n].delete();
        end
      end
      if (c.row_valid && c.row_op == OP_SRE && outstanding[n] != 0) begin
        fail($sformatf("hub %0d", n), $sformatf("SRE with %0d read credits not yet home", outstanding[n]));
      end
    end
  end

endmodule

// FEC decoder model on the output bus: buffers words and returns credits

module credit_decoder (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       out_valid,
  input  logic [1:0] out_port,
  output logic [3:0] credit_return
);

  import ingress_packer_tb_pkg::*;

  localparam int CREDIT_MAX = 31;

  // Settings that a run may change
  int  depth[4] = '{8, 8, 8, 8};
  int  latency_min = 0;
  int  latency_max = 3;
  bit  hold[4];
  bit  stray_credits_in_reset = 0;

  // Decoder state
  int  free_entries[4];
  int  owed[4];
  longint release_cycle[4][$];
  bit  forced[4];

  // The design's credit count as this side expects it
  int  outstanding[4];
  int  extra_credits[4];

  // The design's counters, rebuilt three cycles late, when the bus shows
  // whether the port had a grant in the cycle of a credit. Only then can a
  // credit at the maximum be told refused or used.
  int     counter[4];
  bit     credit_taken[8][4];
  longint refused_credits[4];
  longint credits_with_grant_at_maximum[4];

  longint cycle = 0;
  longint reset_low_cycle = 0;
  longint reset_high_cycle = -1;
  bit  pin_high = 0;
  bit  started = 0;

  longint words[4];
  longint credits_accepted[4];
  longint bus_cycle[$];
  int     bus_port[$];
  bit     logging = 0;

  bit trace = 0;

  // Write slots as the bus shows them. A word that leaves with the bus idle
  // in the cycle before, while its port held a credit three cycles earlier,
  // was moved into the FIFO exactly three cycles earlier, so in its port's
  // slot. Each port keeps one slot in every four, port p + 1's slot follows
  // port p's, and port 0 has the first slot after a core reset, in cycle r+3.
  int  bus_history[8];
  int  credit_history[8][4];
  int  slot_phase[4];
  longint slot_words = 0;

  initial begin
    credit_return = '0;
    trace = $test$plusargs("trace_bus");
    for (int p = 0; p < 4; p++) begin
      hold[p] = 0;
      forced[p] = 0;
      free_entries[p] = depth[p];
      owed[p] = depth[p];
      outstanding[p] = 0;
      extra_credits[p] = 0;
      counter[p] = 0;
      refused_credits[p] = 0;
      credits_with_grant_at_maximum[p] = 0;
      words[p] = 0;
      credits_accepted[p] = 0;
      slot_phase[p] = -1;
    end
    for (int i = 0; i < 8; i++) begin
      bus_history[i] = -1;
      for (int p = 0; p < 4; p++) begin
        credit_history[i][p] = 0;
        credit_taken[i][p] = 0;
      end
    end
  end

  function automatic void check_slot(int p);
    int phase;
    int available;
    if (bus_history[(cycle - 1) % 8] >= 0 || cycle - 3 < reset_high_cycle + 3) begin
      return;
    end
    available = credit_history[(cycle - 4) % 8][p];
    if (bus_history[(cycle - 3) % 8] == p) begin
      available--;
    end
    if (bus_history[(cycle - 2) % 8] == p) begin
      available--;
    end
    if (available < 1 || credit_history[(cycle - 4) % 8][p] >= CREDIT_MAX) begin
      return;
    end
    phase = int'((cycle - 3) % 4);
    slot_words++;
    if (phase != int'((reset_high_cycle + 3 + p) % 4)) begin
      fail($sformatf("port %0d word in cycle %0d was moved %0d cycles after the port's slot, which follows port 0's first slot in cycle r+3 of the core reset",
                     p, cycle, (phase - int'((reset_high_cycle + 3 + p) % 4) + 4) % 4));
    end
    if (slot_phase[p] < 0) begin
      slot_phase[p] = phase;
    end else if (slot_phase[p] != phase) begin
      fail($sformatf("port %0d word in cycle %0d was moved in a slot %0d cycles off its earlier ones",
                     p, cycle, (phase - slot_phase[p] + 4) % 4));
      slot_phase[p] = phase;
    end
    for (int q = 0; q < 4; q++) begin
      if (slot_phase[q] >= 0 && (slot_phase[p] - slot_phase[q] - (p - q) + 8) % 4 != 0) begin
        fail($sformatf("port %0d slot comes %0d cycles after port %0d's, expected %0d",
                       p, (slot_phase[p] - slot_phase[q] + 4) % 4, q, (p - q + 4) % 4));
        slot_phase[q] = -1;
      end
    end
  endfunction

  function automatic bit credit_refused(longint at_cycle);
    if (reset_high_cycle < reset_low_cycle) begin
      return 1;
    end
    return at_cycle >= reset_low_cycle && at_cycle <= reset_high_cycle + 2;
  endfunction

  // out_valid is 0 from cycle a+4 of a core reset until credits return
  function automatic bit in_reset_window(longint at_cycle);
    if (reset_high_cycle < reset_low_cycle) begin
      return at_cycle >= reset_low_cycle + 4;
    end
    return at_cycle >= reset_low_cycle + 4 && at_cycle <= reset_high_cycle + 2;
  endfunction

  // Sample the bus and the credits the design saw in this cycle
  always @(posedge clk_core) begin
    int granted;
    cycle = cycle + 1;
    granted = -1;

    if (core_rst_n !== 1'b1 && pin_high) begin
      reset_low_cycle = cycle;
    end
    if (core_rst_n === 1'b1 && !pin_high) begin
      reset_high_cycle = cycle;
      started = 1;
    end
    pin_high = (core_rst_n === 1'b1);

    for (int p = 0; p < 4; p++) begin
      credit_taken[cycle % 8][p] = 0;
      if (credit_return[p] === 1'b1 && !credit_refused(cycle)) begin
        outstanding[p]++;
        credits_accepted[p]++;
        credit_taken[cycle % 8][p] = 1;
      end
    end

    if (started && !in_reset_window(cycle) && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail($sformatf("out_valid unknown in cycle %0d", cycle));
    end

    if (out_valid === 1'b1 && started) begin
      int p;
      p = int'(out_port);
      if (trace) begin
        note($sformatf("bus: port %0d word in cycle %0d, %0d credits left", p, cycle, outstanding[p] - 1));
      end
      if (in_reset_window(cycle)) begin
        fail($sformatf("out_valid high in cycle %0d (port %0d word %0d), core_rst_n low in cycles %0d to %0d", cycle,
                       p, words[p], reset_low_cycle, reset_high_cycle > reset_low_cycle ? reset_high_cycle - 1 : cycle));
      end else if (outstanding[p] <= 0) begin
        granted = p;
        fail($sformatf("port %0d word in cycle %0d without a credit", p, cycle));
      end else begin
        granted = p;
        outstanding[p]--;
        words[p]++;
        if (logging) begin
          bus_cycle.push_back(cycle);
          bus_port.push_back(p);
        end
        if (free_entries[p] > 0) begin
          free_entries[p]--;
          release_cycle[p].push_back(cycle + latency_min + $urandom_range(latency_max - latency_min));
        end
      end
    end

    // Counters as of the grant that this bus cycle shows
    if (cycle > 3) begin
      for (int p = 0; p < 4; p++) begin
        bit credit;
        bit grant;
        credit = credit_taken[(cycle - 3) % 8][p];
        grant = granted == p;
        if (credit && !grant && counter[p] == CREDIT_MAX) begin
          outstanding[p]--;
          credits_accepted[p]--;
          refused_credits[p]++;
        end else begin
          if (credit && grant && counter[p] == CREDIT_MAX) begin
            credits_with_grant_at_maximum[p]++;
          end
          counter[p] = counter[p] + int'(credit) - int'(grant);
          if (counter[p] < 0) begin
            counter[p] = 0;
          end
        end
      end
    end

    // Core reset clears the decoder's credit side with the pin. The design's
    // counters are cleared from cycle a+3 to r+2, which a pulse shorter than
    // four cycles puts after the pin has risen again.
    if (core_rst_n !== 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        free_entries[p] = depth[p];
        owed[p] = depth[p];
        release_cycle[p].delete();
      end
    end
    if (cycle >= reset_low_cycle + 3 && (reset_high_cycle < reset_low_cycle || cycle <= reset_high_cycle + 2)) begin
      for (int p = 0; p < 4; p++) begin
        outstanding[p] = 0;
        counter[p] = 0;
      end
    end

    for (int p = 0; p < 4; p++) begin
      while (release_cycle[p].size() > 0 && release_cycle[p][0] <= cycle) begin
        void'(release_cycle[p].pop_front());
        free_entries[p]++;
        owed[p]++;
      end
    end

    // Slot phase
    bus_history[cycle % 8] = (out_valid === 1'b1 && started) ? int'(out_port) : -1;
    for (int p = 0; p < 4; p++) begin
      credit_history[cycle % 8][p] = outstanding[p];
    end
    if (core_rst_n !== 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        slot_phase[p] = -1;
      end
    end else if (started && out_valid === 1'b1 && !in_reset_window(cycle)) begin
      check_slot(int'(out_port));
    end
  end

  // Drive the credits for the next cycle
  always @(negedge clk_core) begin
    logic [3:0] credits;
    bit refused;
    refused = core_rst_n !== 1'b1 || reset_high_cycle <= reset_low_cycle || cycle + 1 <= reset_high_cycle + 2;
    credits = '0;
    for (int p = 0; p < 4; p++) begin
      if (forced[p]) begin
        credits[p] = 1;
        forced[p] = 0;
        if (!refused && owed[p] > 0) begin
          owed[p]--;
        end else if (!refused) begin
          extra_credits[p]++;
        end
      end else if (!refused && !hold[p] && owed[p] > 0) begin
        credits[p] = 1;
        owed[p]--;
      end else if (refused && stray_credits_in_reset) begin
        credits[p] = 1;
      end
    end
    credit_return <= credits;
  end

  // A credit for each port in the mask in the next cycle, whatever the hold
  function automatic void give(logic [3:0] mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        forced[p] = 1;
      end
    end
  endfunction

  function automatic void hold_all(bit value);
    for (int p = 0; p < 4; p++) begin
      hold[p] = value;
    end
  endfunction

  function automatic void start_log();
    bus_cycle.delete();
    bus_port.delete();
    logging = 1;
  endfunction

endmodule

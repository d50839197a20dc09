// Checks every delivered word against its port's expected column stream

module packer_scoreboard (
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          out_valid,
  input  logic [1:0]    out_port,
  input  logic [1023:0] out_data
);

  import ingress_packer_tb_pkg::*;

  bit     enabled = 0;
  bit     trace = 0;
  longint cycle = 0;

  // Per-port position in the expected stream
  bit     synced[4];
  longint next_column[4];
  longint segment_start[4];
  longint aligned_marker[4];
  int     aligned_lag[4][4];
  int     resync_allowed[4];
  bit     drops_allowed[4];
  longint dropped_words[4];
  longint resyncs[4];
  longint words[4];
  longint last_word_cycle[4];
  longint damage_low[4][$];
  longint damage_high[4][$];

  initial begin
    trace = $test$plusargs("trace_words");
    for (int p = 0; p < 4; p++) begin
      synced[p] = 0;
      next_column[p] = 0;
      segment_start[p] = 0;
      aligned_marker[p] = 0;
      for (int l = 0; l < 4; l++) begin
        aligned_lag[p][l] = 0;
      end
      resync_allowed[p] = 1;
      drops_allowed[p] = 0;
      dropped_words[p] = 0;
      resyncs[p] = 0;
      words[p] = 0;
      last_word_cycle[p] = 0;
    end
  end

  function automatic void record_lags(int port);
    for (int l = 0; l < 4; l++) begin
      aligned_lag[port][l] = lanes[4 * port + l].moved_words();
    end
  endfunction

  function automatic bit damaged(int port, longint column);
    for (int i = 0; i < damage_low[port].size(); i++) begin
      if (column >= damage_low[port][i] && column <= damage_high[port][i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit column_matches(int port, logic [255:0] data, longint column);
    for (int n = 0; n < 4; n++) begin
      if (data[64 * n +: 64] !== streams[port].word(n, column)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Furthest column that any lane of the port has sent
  function automatic longint frontier(int port);
    longint column;
    column = 0;
    for (int l = 0; l < 4; l++) begin
      if (lanes[4 * port + l].column > column) begin
        column = lanes[4 * port + l].column;
      end
    end
    return column;
  endfunction

  // A new alignment starts with payload column 1 of some marker period
  function automatic longint find_period_start(int port, logic [255:0] data);
    longint marker;
    longint lowest;
    marker = streams[port].marker_before(frontier(port));
    lowest = frontier(port) - 4096;
    while (marker > 0 && marker >= lowest) begin
      if (column_matches(port, data, marker + 1)) begin
        return marker + 1;
      end
      marker = streams[port].marker_before(marker - 1);
    end
    return -1;
  endfunction

  // Whole words dropped by the gearbox move the stream on by four columns each
  function automatic longint find_after_drops(int port, logic [255:0] data, longint column, output longint count);
    longint limit;
    limit = frontier(port);
    count = 0;
    while (column <= limit) begin
      for (int c = 0; c < 4; c++) begin
        column = streams[port].next_payload(column);
      end
      count++;
      if (column_matches(port, data, column)) begin
        return column;
      end
    end
    return -1;
  endfunction

  // Names a lane word by its port, logical lane and column, if it is one
  function automatic string identify(logic [63:0] word);
    if (is_marker_word(word)) begin
      return $sformatf("marker of lane %0d", word[1:0]);
    end
    for (int p = 0; p < 4; p++) begin
      for (longint column = frontier(p); column > 0 && column > frontier(p) - 3000; column--) begin
        for (int n = 0; n < 4; n++) begin
          if (payload_word(p, n, column) === word) begin
            return $sformatf("port %0d lane %0d column %0d", p, n, column);
          end
        end
      end
    end
    return "unknown";
  endfunction

  function automatic string describe(int port, logic [255:0] data, longint column);
    string text;
    text = $sformatf("expected column %0d lane0 %016h, got lane0 %016h (%s) lane1 %016h lane2 %016h lane3 %016h (%s)",
                     column, streams[port].word(0, column), data[63:0], identify(data[63:0]),
                     data[127:64], data[191:128], data[255:192], identify(data[255:192]));
    return text;
  endfunction

  // One of the bounded realignments, at a period start found in the data
  function automatic void realign(int port, longint found, string how);
    note($sformatf("port %0d realigned at column %0d%s", port, found, how));
    resync_allowed[port]--;
    resyncs[port]++;
    aligned_marker[port] = found - 1;
    record_lags(port);
    segment_start[port] = found;
  endfunction

  function automatic void check_word(int port, logic [1023:0] data);
    longint column;
    longint found;
    longint count;
    int c;

    if (!synced[port]) begin
      found = find_period_start(port, data[255:0]);
      if (found < 0) begin
        fail($sformatf("port %0d word %0d in cycle %0d does not start a marker period: lane0 %016h (%s), lane3 %016h (%s)",
                       port, words[port], cycle, data[63:0], identify(data[63:0]), data[255:192], identify(data[255:192])));
        return;
      end
      if (resync_allowed[port] == 0) begin
        fail($sformatf("port %0d realigned at column %0d in cycle %0d without a cause", port, found, cycle));
      end else begin
        resync_allowed[port]--;
      end
      synced[port] = 1;
      resyncs[port]++;
      aligned_marker[port] = found - 1;
      record_lags(port);
      next_column[port] = found;
      segment_start[port] = found;
      note($sformatf("port %0d aligned, first column %0d (period of %0d)", port, found,
                     streams[port].interval_at(found)));
    end

    column = next_column[port];
    c = 0;
    while (c < 4) begin
      logic [255:0] slice;
      slice = data[256 * c +: 256];
      if (c == 0 && damaged(port, column) && resync_allowed[port] > 0 && !column_matches(port, slice, column)
          && (found = find_period_start(port, slice)) >= 0) begin
        realign(port, found, " (from a damaged column)");
        column = found;
      end else if (!damaged(port, column) && !column_matches(port, slice, column)) begin
        if (c == 0 && drops_allowed[port]
            && (found = find_after_drops(port, slice, column, count)) >= 0) begin
          dropped_words[port] += count;
          column = found;
          segment_start[port] = found;
        end else if (c == 0 && resync_allowed[port] > 0
                     && (found = find_period_start(port, slice)) >= 0) begin
          realign(port, found, "");
          column = found;
        end else begin
          fail($sformatf("port %0d word %0d column %0d in cycle %0d: %s",
                         port, words[port], c, cycle, describe(port, slice, column)));
          synced[port] = 0;
          return;
        end
      end
      column = streams[port].next_payload(column);
      c++;
    end
    if (trace) begin
      note($sformatf("port %0d word %0d columns up to %0d", port, words[port], column - 1));
    end
    next_column[port] = column;
  endfunction

  // The bus holds its last word while out_valid is low, also through a core
  // reset. The reset may only clear out_port, from cycle a to cycle r+3 (its
  // registers are cleared by the end of a+3, and core_reset is low from r+3),
  // which a pulse of one cycle puts after the pin has risen again.
  logic [1:0]    held_port;
  logic [1023:0] held_data;
  bit            holding = 0;
  longint        reset_low_cycle = 0;
  longint        reset_high_cycle = -1;
  bit            pin_high = 0;

  function automatic bit port_clear_allowed();
    if (reset_high_cycle < reset_low_cycle) begin
      return 1;
    end
    return cycle <= reset_high_cycle + 3;
  endfunction

  function automatic string reset_place();
    if (reset_high_cycle < reset_low_cycle) begin
      return $sformatf(", cycle a+%0d of a core reset still held", cycle - reset_low_cycle);
    end
    if (cycle <= reset_high_cycle + 16) begin
      return $sformatf(", cycle a+%0d of a core_rst_n pulse of %0d cycles", cycle - reset_low_cycle,
                       reset_high_cycle - reset_low_cycle);
    end
    return "";
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (core_rst_n !== 1'b1 && pin_high) begin
      reset_low_cycle = cycle;
    end
    if (core_rst_n === 1'b1 && !pin_high) begin
      reset_high_cycle = cycle;
    end
    pin_high = (core_rst_n === 1'b1);

    if (enabled && out_valid === 1'b1) begin
      check_word(int'(out_port), out_data);
      words[out_port]++;
      last_word_cycle[out_port] = cycle;
      held_port = out_port;
      held_data = out_data;
      holding = 1;
    end else if (enabled && holding && out_data !== held_data) begin
      fail($sformatf("out_data changed in cycle %0d with out_valid low%s: lane0 %016h (%s), last word delivered lane0 %016h",
                     cycle, reset_place(), out_data[63:0], identify(out_data[63:0]), held_data[63:0]));
      holding = 0;
    end else if (enabled && holding && out_port !== held_port) begin
      if (out_port === 2'd0 && port_clear_allowed()) begin
        held_port = 2'd0;
      end else begin
        fail($sformatf("out_port changed from %0d to %0d in cycle %0d with out_valid low%s", held_port, out_port,
                       cycle, reset_place()));
        holding = 0;
      end
    end
  end



  // Test hooks
  function automatic void expect_realign(int port, int count = 1);
    resync_allowed[port] = count;
  endfunction

  function automatic void forbid_realign(int port);
    resync_allowed[port] = 0;
  endfunction

  function automatic void add_damage(int port, longint low, longint high);
    damage_low[port].push_back(low);
    damage_high[port].push_back(high);
  endfunction

  function automatic longint payload_columns(int port, longint from_column, longint to_column);
    longint count;
    count = 0;
    for (longint column = from_column; column <= to_column; column++) begin
      if (!streams[port].is_marker(column)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every column offered on all four lanes up to the last stop has left,
  // except a partial word that the gearbox still holds
  function automatic void check_drained(int port, longint last_offered);
    longint left;
    if (!synced[port]) begin
      fail($sformatf("port %0d delivered nothing in order before the end", port));
      return;
    end
    left = payload_columns(port, next_column[port], last_offered);
    if (left >= 4) begin
      fail($sformatf("port %0d: %0d payload columns offered up to column %0d were never delivered (next expected %0d)",
                     port, left, last_offered, next_column[port]));
    end
  endfunction

endmodule

// Stream rules, lane drivers and reporting for the ingress packer testbench

package ingress_packer_tb_pkg;

  localparam logic [61:0] MARKER_MATCH = {56'hA596C33C690FF0, 6'b000000};
  localparam real LANE_PERIOD_PS = 1.0e6 / 830.08;

  int failures = 0;

  // Every failed check goes through here
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic logic [63:0] marker_word(int logical);
    return {MARKER_MATCH, 2'(logical)};
  endfunction

  function automatic bit is_marker_word(logic [63:0] word);
    return word[63:2] == MARKER_MATCH;
  endfunction

  // Payload is a hash of port, logical lane and column, so every bit toggles
  // and a word out of place never matches by chance.
  function automatic logic [63:0] payload_word(int port, int logical, longint column);
    logic [63:0] z;
    z = 64'(column) * 64'd16 + 64'(port * 4 + logical) + 64'h3C1E_0F87_C3E1_F078;
    z = z + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    if (is_marker_word(z)) begin
      z[63] = ~z[63];
    end
    return z;
  endfunction

  // Marker schedule of one port's far-end transmitter. The schedule is a list
  // of segments, each starting on a marker column with its own interval, so a
  // run can change the interval in mid-stream.
  class port_stream;
    int port;
    longint segment_start[$];
    int segment_interval[$];

    function new(int port, int interval);
      this.port = port;
      segment_start.push_back(0);
      segment_interval.push_back(interval);
    endfunction

    function int segment_of(longint column);
      for (int s = segment_start.size() - 1; s > 0; s--) begin
        if (column >= segment_start[s]) begin
          return s;
        end
      end
      return 0;
    endfunction

    function int interval_at(longint column);
      return segment_interval[segment_of(column)];
    endfunction

    function bit is_marker(longint column);
      int s;
      s = segment_of(column);
      return ((column - segment_start[s]) % segment_interval[s]) == 0;
    endfunction

    // First marker column at or after the given column
    function longint marker_at_or_after(longint column);
      int s;
      longint offset;
      s = segment_of(column);
      offset = (column - segment_start[s]) % segment_interval[s];
      if (offset == 0) begin
        return column;
      end
      column = column + segment_interval[s] - offset;
      if (s + 1 < segment_start.size() && column > segment_start[s + 1]) begin
        return segment_start[s + 1];
      end
      return column;
    endfunction

    function longint marker_before(longint column);
      int s;
      longint offset;
      s = segment_of(column);
      offset = (column - segment_start[s]) % segment_interval[s];
      return column - offset;
    endfunction

    function longint next_payload(longint column);
      column++;
      while (is_marker(column)) begin
        column++;
      end
      return column;
    endfunction

    function logic [63:0] word(int logical, longint column);
      if (is_marker(column)) begin
        return marker_word(logical);
      end
      return payload_word(port, logical, column);
    endfunction

    // New interval from the first marker of the old schedule after the column
    function longint change_interval(longint after_column, int interval);
      longint start;
      start = marker_at_or_after(after_column + 1);
      segment_start.push_back(start);
      segment_interval.push_back(interval);
      return start;
    endfunction
  endclass

  // One lane at the far end and on the wire. The lane sends the next column
  // of its port's stream in every cycle that the port's gap pattern allows,
  // so all four lanes of a port carry one word rate and differ in phase and
  // static skew only. Slips, mutes and corrupted markers are requested by the
  // test and take effect at the lane's next word.
  class lane_driver;
    int index;
    int port;
    int physical;
    int logical;
    port_stream stream;

    longint column;
    longint cycle;
    real ppm;
    int gap_percent;
    int gap_seed;

    int slip_words;
    longint slip_marker;
    longint repeat_marker;
    int repeat_count;
    int slip_total;
    bit mute;
    longint stop_after;
    longint pause_after;
    longint hold_from_fs;
    longint hold_until_fs;
    longint corrupt_columns[$];
    longint extra_marker_columns[$];
    bit in_reset;
    longint release_column;

    real half_period_fs;
    longint edge_count;
    longint start_fs;
    longint phase_fs;
    longint phase_target_fs;
    longint phase_step_fs;

    longint marker_arrival_fs[longint];
    longint word_arrival_fs[16384];
    longint word_column[16384];
    longint last_marker_fs;
    longint last_marker_column;

    function new(int index, port_stream stream, int logical, longint first_column);
      this.index = index;
      this.port = index / 4;
      this.physical = index % 4;
      this.logical = logical;
      this.stream = stream;
      this.column = first_column;
      this.ppm = 0.0;
      this.gap_percent = 0;
      this.gap_seed = 1;
      this.cycle = 0;
      this.slip_words = 0;
      this.slip_marker = 0;
      this.repeat_marker = -1;
      this.repeat_count = 0;
      this.slip_total = 0;
      this.mute = 0;
      this.stop_after = -1;
      this.pause_after = -1;
      this.hold_from_fs = -1;
      this.hold_until_fs = -1;
      this.in_reset = 0;
      this.release_column = -1;
      this.edge_count = 0;
      this.start_fs = 0;
      this.phase_fs = 0;
      this.phase_target_fs = 0;
      this.phase_step_fs = 0;
      this.last_marker_fs = 0;
      this.last_marker_column = -1;
      for (int i = 0; i < 16384; i++) begin
        word_column[i] = -1;
        word_arrival_fs[i] = 0;
      end
      set_rate(0.0);
    endfunction

    function void set_rate(real ppm);
      this.ppm = ppm;
      half_period_fs = LANE_PERIOD_PS * 1000.0 / (1.0 + ppm * 1.0e-6) / 2.0;
    endfunction

    // Time of the next clock edge, exact to the femtosecond over the run
    function longint next_edge_fs();
      longint nominal;
      if (phase_fs < phase_target_fs) begin
        phase_fs = (phase_target_fs - phase_fs > phase_step_fs) ? phase_fs + phase_step_fs : phase_target_fs;
      end else if (phase_fs > phase_target_fs) begin
        phase_fs = (phase_fs - phase_target_fs > phase_step_fs) ? phase_fs - phase_step_fs : phase_target_fs;
      end
      edge_count++;
      nominal = longint'(real'(edge_count) * half_period_fs);
      return start_fs + nominal + phase_fs;
    endfunction

    // Rising edges carry odd edge numbers. While the phase is at rest, the
    // time of every later edge is known in advance.
    function bit phase_at_rest();
      return phase_fs == phase_target_fs;
    endfunction

    function longint rising_edge_fs(longint number);
      return start_fs + longint'(real'(number) * half_period_fs) + phase_fs;
    endfunction

    function longint rising_edge_after(longint time_fs);
      longint number;
      number = longint'(real'(time_fs - start_fs - phase_fs) / half_period_fs) - 4;
      if (number % 2 == 0) begin
        number--;
      end
      while (rising_edge_fs(number) <= time_fs) begin
        number += 2;
      end
      return number;
    endfunction

    // Edge that presents a column at the pins, counted on from the last
    // column sent, so it holds for a later column only while the lane sends
    // a word in every cycle
    function longint column_edge(longint at_column);
      longint last;
      last = column - 1;
      if (arrival_of(last) < 0) begin
        return -1;
      end
      return rising_edge_after(arrival_of(last) - 1) + 2 * (at_column - last);
    endfunction

    // Words this lane lags by from slips and wander, beside its static skew
    function int moved_words();
      return slip_total + int'($rtoi(real'(phase_fs) / (2.0 * half_period_fs) + 100.5)) - 100;
    endfunction

    // Arrival of a recent column at the pins, or -1 if it never came
    function longint arrival_of(longint at_column);
      if (at_column < 0 || word_column[at_column % 16384] != at_column) begin
        return -1;
      end
      return word_arrival_fs[at_column % 16384];
    endfunction

    function bit gap(longint at_cycle);
      int unsigned h;
      if (gap_percent == 0) begin
        return 0;
      end
      h = 32'(at_cycle) * 32'h9E3779B1 + 32'(port * 7919 + gap_seed * 104729);
      h = h ^ (h >> 15);
      h = h * 32'h85EBCA6B;
      h = h ^ (h >> 13);
      return (h % 100) < gap_percent;
    endfunction

    // Word for the next rising edge, which falls at arrival_fs
    function void next_word(longint arrival_fs, output logic valid, output logic [63:0] data);
      logic [63:0] word;
      cycle++;
      valid = 0;
      data = '0;
      if (gap(cycle) || (pause_after >= 0 && column > pause_after)
          || (arrival_fs >= hold_from_fs && arrival_fs < hold_until_fs)) begin
        return;
      end

      // Slips land just ahead of a marker: a gain repeats the word before
      // it, a loss skips the words before it.
      if (slip_words > 0 && column == slip_marker) begin
        column = slip_marker - 1;
        slip_words--;
        slip_total++;
      end else if (slip_words < 0 && column == slip_marker + slip_words) begin
        column = slip_marker;
        slip_total += slip_words;
        slip_words = 0;
      end

      // A gain just after a marker sends the marker again
      if (repeat_count > 0 && column == repeat_marker + 1) begin
        column = repeat_marker;
        repeat_count--;
        slip_total++;
      end

      // The lane leaves reset two cycles ahead of the word chosen to be the
      // first one written after release
      if (in_reset && release_column >= 0 && column + 2 == release_column) begin
        in_reset = 0;
        release_column = -1;
      end

      word = stream.word(logical, column);
      if (stream.is_marker(column)) begin
        foreach (corrupt_columns[i]) begin
          if (corrupt_columns[i] == column) begin
            word = payload_word(port, logical, column) ^ 64'h1;
          end
        end
      end else begin
        foreach (extra_marker_columns[i]) begin
          if (extra_marker_columns[i] == column) begin
            word = marker_word(logical);
          end
        end
      end

      if (!mute && (stop_after < 0 || column <= stop_after)) begin
        valid = 1;
        data = word;
        word_arrival_fs[column % 16384] = arrival_fs;
        word_column[column % 16384] = column;
        if (stream.is_marker(column)) begin
          marker_arrival_fs[column] = arrival_fs;
          last_marker_fs = arrival_fs;
          last_marker_column = column;
        end
      end
      column++;
    endfunction
  endclass

  port_stream streams[4];
  lane_driver lanes[16];

endpackage

// Deskew controller on the core clock.
//
// We read one word from each lane FIFO per cycle (a column) and flag every
// marker in the read data together with its address. In ACQUIRE a flagged
// lane is held at that address + 1 until all four are flagged, and then all
// are released together. In LOCKED the column count predicts the marker
// column, and lanes up to DRIFT_LIMIT columns off are realigned from their
// flags, so that every period still passes I - 1 payload columns.
//
// Flags are seen two cycles after the read was issued, so one further read
// may already have left. Holds and realignments undo it by loading the
// pointer from the flag, and a realignment also kills that read's column.

module deskew_control
  import ipk_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_restart,

  // Lane side, asynchronous
  input  logic [3:0][7:0]  write_pointer_gray,
  input  logic [3:0]       lane_lock,
  input  logic [3:0]       lane_overrun,
  output logic [3:0][7:0]  free_pointer_gray,

  // Lane FIFO read ports
  output logic [3:0]       read_enable,
  output logic [3:0][6:0]  read_address,
  input  logic [3:0][63:0] read_data,

  // Settings held in the ring domain
  input  logic             settings_toggle,
  input  logic [15:0]      marker_interval,
  input  logic [3:0]       miss_limit,
  input  logic [1:0]       drift_limit,

  // Column pipeline
  output logic             restarting,
  output logic             column_valid,
  output logic             column_marker,
  output logic             column_kill,
  output logic [3:0][1:0]  lane_map,

  // Status
  output logic             aligned,
  output logic             acquiring,
  output logic [31:0]      skew,
  output logic             alignment_event,
  output logic             restart_event,
  output logic             realign_event,
  output logic [7:0]       error_event
);

  // The writers see a free pointer that trails the read pointer by this many
  // words, because a hold or a realignment moves the read pointer back by up
  // to five and a Gray pointer must only step forward. The step is decided a
  // cycle ahead, which can cost one more word after a rewind, so 8 leaves 2.
  localparam logic [7:0] REWIND_RESERVE = 8'd8;

  // Cycles that RESTART lasts after its last cause. The free pointer jumps
  // when it is reloaded, and a writer that samples it mid-change may report
  // a false overrun up to about seven core cycles later.
  localparam logic [2:0] RESTART_HOLD = 3'd7;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Column classes around the marker column
  localparam int EARLY2 = 0;
  localparam int EARLY1 = 1;
  localparam int MARKER = 2;
  localparam int LATE1 = 3;
  localparam int LATE2 = 4;

  // Synchronizers
  logic [3:0][7:0] write_pointer_gray_sync;
  logic [3:0]      lane_lock_sync;
  logic [3:0]      lane_overrun_sync;
  logic            settings_toggle_sync;

  synchronizer #(.WIDTH(32)) u_write_pointer_sync (
    .clk (clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_sync)
  );

  synchronizer #(.WIDTH(4)) u_lock_sync (
    .clk (clk),
    .d   (lane_lock),
    .q   (lane_lock_sync)
  );

  synchronizer #(.WIDTH(4)) u_overrun_sync (
    .clk (clk),
    .d   (lane_overrun),
    .q   (lane_overrun_sync)
  );

  synchronizer #(.WIDTH(1)) u_settings_sync (
    .clk (clk),
    .d   (settings_toggle),
    .q   (settings_toggle_sync)
  );

  // Registers
  logic            state_restart;
  logic            state_acquire;
  logic            state_locked;
  logic [2:0]      restart_hold;

  logic            settings_seen;
  logic            settings_derive;
  logic [15:0]     interval;
  logic [15:0]     interval_last;
  logic [15:1]     interval_last2;
  logic [3:0]      miss_limit_core;
  logic [6:0]      acquire_limit;
  logic            drift_one;
  logic            drift_two;

  logic [3:0][7:0] write_pointer;
  logic [3:0][7:0] read_pointer;
  logic [3:0][7:0] free_pointer;
  logic [3:0]      free_behind;

  logic [15:0]     column_count;
  logic [15:0]     column_next;
  logic [7:0]      column_time;
  logic [1:0]      drop_remaining;
  logic [3:0]      miss_count;

  logic [3:0]      read_issued;
  logic [3:0][7:0] read_issued_next;
  logic [7:0]      read_time;
  logic            read_in_acquire;
  logic            read_counted;
  logic [4:0]      read_class;
  logic            read_window;
  logic            read_window_first;
  logic            read_window_last;

  logic            check_valid;
  logic            check_acquire;
  logic            check_early;
  logic            check_late1;
  logic            check_late2;
  logic            check_window_last;
  logic            drift_seen;

  logic [3:0]      flag;
  logic [3:0][7:0] flag_next_address;
  logic [3:0][1:0] flag_lane;
  logic [3:0][7:0] flag_time;
  logic [3:0]      flag_on_time;
  logic            resolved;
  logic [6:0]      acquire_span;
  logic [7:0]      last_time;

  // Decision signals
  logic            all_locked;
  logic            any_overrun;
  logic            hold_cause;
  logic [3:0]      available;
  logic            all_flags;
  logic            any_flag;
  logic [3:0]      lane_number_seen;
  logic            numbers_valid;
  logic            timeout;
  logic            release_lanes;
  logic            hit;
  logic            realign;
  logic            all_early;
  logic            miss;
  logic            miss_restart;
  logic            drift_restart;
  logic            map_restart;
  logic            deskew_error;
  logic            running;
  logic            leave;
  logic            read_column;
  logic            counted_read;
  logic            clear_flags;
  logic [3:0]      marker_seen;
  logic [3:0]      flag_capture;

  logic            count_early2;
  logic            count_early1;
  logic            count_marker;
  logic            count_late1;
  logic            count_late2;
  logic            in_window;
  logic            window_first;
  logic            window_last;

  logic [15:0]     resume_count;
  logic [1:0]      resume_drop;
  logic [3:0][7:0] free_next;

  // Lane status
  assign all_locked = &lane_lock_sync;
  assign any_overrun = |lane_overrun_sync;
  assign hold_cause = core_restart | ~all_locked | any_overrun;
  assign running = state_acquire | state_locked;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      available[l] = write_pointer[l] != read_pointer[l];
      marker_seen[l] = read_issued[l] & (read_data[l][63:2] == MARKER_MATCH);
    end
  end

  // Column class of the next read
  // I - 2 keeps only its upper bits, since its low bit is the inverse of I - 1's
  assign column_next = column_count + 16'd1;
  assign count_early2 = (column_count[15:1] == interval_last2) & (column_count[0] != interval_last[0]);
  assign count_early1 = column_count == interval_last;
  assign count_marker = column_count == 16'd0;
  assign count_late1 = column_count == 16'd1;
  assign count_late2 = column_count == 16'd2;
  assign in_window = count_marker
                   | (drift_one & (count_early1 | count_late1))
                   | (drift_two & (count_early2 | count_late2));
  assign window_first = drift_two ? count_early2 : (drift_one ? count_early1 : count_marker);
  assign window_last = drift_two ? count_late2 : (drift_one ? count_late1 : count_marker);

  // Flags
  assign all_flags = &flag;
  assign any_flag = |flag;

  always_comb begin
    lane_number_seen = 4'b0000;
    for (int l = 0; l < 4; l++) begin
      lane_number_seen = lane_number_seen | (4'b0001 << flag_lane[l]);
    end
  end

  assign numbers_valid = &lane_number_seen;

  // Acquisition
  assign timeout = state_acquire & any_flag & check_acquire & (acquire_span == acquire_limit);
  assign release_lanes = state_acquire & all_flags & ~timeout;
  assign map_restart = release_lanes & ~numbers_valid;

  // Marker column in lock
  assign hit = state_locked & all_flags & (&flag_on_time);
  // Markers that all come early count as a miss, because a slip of one
  // lane always leaves another lane's marker in place.
  assign all_early = state_locked & all_flags & ~(&flag_on_time) & check_early;
  assign realign = state_locked & all_flags & ~(&flag_on_time) & ~check_early;
  assign miss = (state_locked & check_valid & check_window_last & ~all_flags & ~resolved) | all_early;
  assign miss_restart = miss & (({1'b0, miss_count} + 5'd1) >= {1'b0, miss_limit_core});
  assign drift_restart = state_locked & drift_seen;

  assign deskew_error = timeout | map_restart | miss_restart | drift_restart;
  assign leave = running & (hold_cause | deskew_error);
  assign clear_flags = state_restart | release_lanes | hit | realign | miss;

  // Resume point after a realignment, from the class of the read that
  // completed the flags. Every lane goes back to its own payload column 1,
  // and the columns up to that read are read again and dropped without being
  // counted.
  always_comb begin
    resume_count = 16'd1;
    resume_drop = 2'd0;
    if (check_late1) begin
      resume_count = 16'd2;
      resume_drop = 2'd1;
    end else if (check_late2) begin
      resume_count = 16'd3;
      resume_drop = 2'd2;
    end
  end

  // Read decision. A realignment does not stop the read in its own cycle,
  // which keeps it off the enable pins: the pointer load wins and the read
  // stage drops that read.
  always_comb begin
    read_column = 1'b0;
    if (state_acquire) begin
      read_column = &(flag | available);
    end else if (state_locked) begin
      read_column = &available;
    end
    for (int l = 0; l < 4; l++) begin
      read_enable[l] = read_column & ~(state_acquire & flag[l]);
      read_address[l] = read_pointer[l][6:0];
    end
  end

  assign counted_read = read_column & state_locked & (drop_remaining == 2'd0);

  // Flag capture on the read data. A clear takes priority over a capture in
  // the flag itself, so the captured fields need not wait for the decision.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      flag_capture[l] = marker_seen[l] & ~flag[l]
                      & ((read_in_acquire & state_acquire)
                       | (read_counted & read_window & state_locked & (~resolved | read_window_first)));
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_restart <= 1'b1;
      state_acquire <= 1'b0;
      state_locked <= 1'b0;
      restart_hold <= RESTART_HOLD;
    end else if (leave) begin
      state_restart <= 1'b1;
      state_acquire <= 1'b0;
      state_locked <= 1'b0;
      restart_hold <= RESTART_HOLD;
    end else if (state_restart) begin
      if (hold_cause) begin
        restart_hold <= RESTART_HOLD;
      end else if (restart_hold != 3'd0) begin
        restart_hold <= restart_hold - 3'd1;
      end else begin
        state_restart <= 1'b0;
        state_acquire <= 1'b1;
      end
    end else if (release_lanes) begin
      state_acquire <= 1'b0;
      state_locked <= 1'b1;
    end
  end

  // Settings copies. The ring words are copied as they stand and the limits
  // are derived from the copy a cycle later. The acquisition limit is also
  // kept below half the marker period, because a wider one can pair one
  // lane's marker with the next period's marker of another lane when I is
  // short.
  logic [15:0] interval_minus_one;
  logic [14:0] interval_half;

  assign interval_minus_one = interval - 16'd1;
  assign interval_half = interval_minus_one[15:1];

  always_ff @(posedge clk) begin
    settings_seen <= settings_toggle_sync;
    settings_derive <= state_restart | (settings_toggle_sync != settings_seen);
    if (state_restart | (settings_toggle_sync != settings_seen)) begin
      interval <= marker_interval;
      miss_limit_core <= miss_limit;
      drift_one <= |drift_limit;
      drift_two <= drift_limit[1];
    end
    if (settings_derive) begin
      interval_last <= interval_minus_one;
      interval_last2 <= interval[15:1] - 15'd1;
      acquire_limit <= (interval_half < 15'(ACQUIRE_LIMIT)) ? interval_half[6:0] : 7'(ACQUIRE_LIMIT);
    end
  end

  // Pointers
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (core_reset | state_restart) begin
        free_next[l] = write_pointer[l];
      end else if (free_behind[l]) begin
        free_next[l] = free_pointer[l] + 8'd1;
      end else begin
        free_next[l] = free_pointer[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      write_pointer[l] <= gray_to_binary(write_pointer_gray_sync[l]);
      free_pointer[l] <= free_next[l];
      free_behind[l] <= (read_pointer[l] - free_pointer[l]) > REWIND_RESERVE;
      free_pointer_gray[l] <= free_next[l] ^ (free_next[l] >> 1);
      if (core_reset | state_restart) begin
        read_pointer[l] <= write_pointer[l];
      end else if ((state_acquire & flag[l]) | realign) begin
        read_pointer[l] <= flag_next_address[l];
      end else if (read_enable[l]) begin
        read_pointer[l] <= read_pointer[l] + 8'd1;
      end
    end
  end

  // Column count and drops
  always_ff @(posedge clk) begin
    if (core_reset | state_restart) begin
      column_count <= 16'd0;
      column_time <= 8'd0;
      drop_remaining <= 2'd0;
    end else begin
      if (read_column) begin
        column_time <= column_time + 8'd1;
      end
      if (release_lanes) begin
        column_count <= 16'd1;
      end else if (realign) begin
        column_count <= resume_count;
        drop_remaining <= resume_drop;
      end else if (counted_read) begin
        column_count <= count_early1 ? 16'd0 : column_next;
      end else if (read_column & state_locked) begin
        drop_remaining <= drop_remaining - 2'd1;
      end
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_issued <= 4'b0000;
      read_in_acquire <= 1'b0;
      read_counted <= 1'b0;
    end else begin
      read_issued <= read_enable & ~{4{realign}};
      read_in_acquire <= read_column & state_acquire;
      read_counted <= counted_read & ~realign;
    end
    for (int l = 0; l < 4; l++) begin
      read_issued_next[l] <= read_pointer[l] + 8'd1;
    end
    read_time <= column_time;
    read_class <= {count_late2, count_late1, count_marker, count_early1, count_early2};
    read_window <= in_window;
    read_window_first <= window_first;
    read_window_last <= window_last;
  end

  assign column_valid = read_counted;
  assign column_marker = read_class[MARKER];
  assign column_kill = realign;

  // Check stage, aligned with the flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
      check_acquire <= 1'b0;
      drift_seen <= 1'b0;
    end else begin
      check_valid <= read_counted & ~column_kill;
      check_acquire <= read_in_acquire;
      drift_seen <= read_counted & ~read_window & ~column_kill & (|marker_seen);
    end
    check_early <= read_class[EARLY2] | read_class[EARLY1];
    check_late1 <= read_class[LATE1];
    check_late2 <= read_class[LATE2];
    check_window_last <= read_window_last;
  end

  // Flags
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (core_reset | clear_flags) begin
        flag[l] <= 1'b0;
      end else if (flag_capture[l]) begin
        flag[l] <= 1'b1;
      end
      if (flag_capture[l]) begin
        flag_next_address[l] <= read_issued_next[l];
        flag_lane[l] <= read_data[l][1:0];
        flag_time[l] <= read_time;
        flag_on_time[l] <= read_class[MARKER];
      end
    end
    if ((|flag_capture) & ~any_flag) begin
      acquire_span <= 7'd0;
    end else if (read_in_acquire) begin
      acquire_span <= acquire_span + 7'd1;
    end
    if (|flag_capture) begin
      last_time <= read_time;
    end
  end

  // Marker window bookkeeping
  always_ff @(posedge clk) begin
    if (core_reset | state_restart) begin
      resolved <= 1'b1;
      miss_count <= 4'd0;
    end else begin
      if (release_lanes | hit | realign | miss) begin
        resolved <= 1'b1;
      end else if (read_counted & read_window_first) begin
        resolved <= 1'b0;
      end
      if (hit | realign) begin
        miss_count <= 4'd0;
      end else if (miss & (miss_count != 4'hF)) begin
        miss_count <= miss_count + 4'd1;
      end
    end
  end

  // Alignment results
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_map <= '0;
      skew <= '0;
    end else if (release_lanes) begin
      lane_map <= flag_lane;
      for (int l = 0; l < 4; l++) begin
        skew[8 * l +: 8] <= last_time - flag_time[l];
      end
    end
  end

  // Status
  assign restarting = state_restart;
  assign aligned = state_locked;
  assign acquiring = state_acquire;
  assign alignment_event = release_lanes & numbers_valid;
  assign restart_event = running & (~all_locked | any_overrun | deskew_error);
  assign realign_event = realign;
  assign error_event = {miss_restart, map_restart, drift_restart, timeout, lane_overrun_sync & {4{running}}};

endmodule

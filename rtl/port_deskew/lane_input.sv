// One lane on its own clock: pin registers, marker lock and the FIFO writer.
//
// Every valid word goes into the lane FIFO unless it is full, in which case
// the word is lost and overrun stays high until there is room again. In
// parallel the marker search finds a candidate, locks after LOCK_COUNT
// markers in place and then checks each expected position over a window of
// DRIFT_LIMIT words, taking the marker it finds as the new reference.

module lane_input
  import ipk_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,

  // FIFO write port
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  // Pointers to and from the core domain
  output logic [7:0]  write_pointer_gray,
  input  logic [7:0]  free_pointer_gray,
  output logic        overrun,

  // Settings held in the ring domain
  input  logic        settings_toggle,
  input  logic [15:0] marker_interval,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  unlock_count,
  input  logic [1:0]  drift_limit,
  input  logic [15:0] silent_limit,

  output logic        lane_lock
);

  // Pin registers, on a shallow branch of the lane clock
  logic        rx_valid_pin;
  logic [63:0] rx_data_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_pin <= 1'b0;
    end else begin
      rx_valid_pin <= rx_valid;
    end
    rx_data_pin <= rx_data;
  end

  // Synchronizers
  logic [7:0] free_pointer_gray_sync;
  logic       settings_toggle_sync;

  synchronizer #(.WIDTH(8)) u_free_pointer_sync (
    .clk (clk),
    .d   (free_pointer_gray),
    .q   (free_pointer_gray_sync)
  );

  synchronizer #(.WIDTH(1)) u_settings_sync (
    .clk (clk),
    .d   (settings_toggle),
    .q   (settings_toggle_sync)
  );

  // FIFO writer
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic       full;

  assign full = write_pointer_gray == {~free_pointer_gray_sync[7:6], free_pointer_gray_sync[5:0]};
  assign write_enable = rx_valid_pin & ~full & ~reset;
  assign write_address = write_pointer[6:0];
  assign write_data = rx_data_pin;
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      write_pointer_gray <= 8'd0;
      overrun <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      overrun <= full & (rx_valid_pin | overrun);
    end
  end

  // Settings copies, reloaded in reset and on every change. The ring words
  // are copied as they stand and the reload values derived a cycle later.
  logic        settings_seen;
  logic        settings_derive;
  logic [15:0] interval;
  logic [15:0] interval_last;
  logic [15:0] miss_reload;
  logic [3:0]  lock_target;
  logic [3:0]  unlock_target;
  logic [15:0] silent_target;
  logic [1:0]  drift;

  always_ff @(posedge clk) begin
    settings_seen <= settings_toggle_sync;
    settings_derive <= reset | (settings_toggle_sync != settings_seen);
    if (reset | (settings_toggle_sync != settings_seen)) begin
      interval <= marker_interval;
      lock_target <= lock_count;
      unlock_target <= unlock_count;
      silent_target <= silent_limit;
      drift <= drift_limit[1] ? 2'd2 : {1'b0, drift_limit[0]};
    end
    if (settings_derive) begin
      interval_last <= interval - 16'd1;
      miss_reload <= interval - 16'd1 - {14'd0, drift};
    end
  end

  // Marker compare
  logic valid_word;
  logic marker_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_word <= 1'b0;
    end else begin
      valid_word <= rx_valid_pin;
    end
    marker_word <= rx_data_pin[63:2] == MARKER_MATCH;
  end

  // Marker search and lock. The search counts down the valid words left to
  // the expected marker, so the window checks need no subtraction.
  logic [16:0] remaining;
  logic        candidate;
  logic [3:0]  marker_count;
  logic [15:0] silent_count;
  logic        at_interval;
  logic        in_window;
  logic        window_done;
  logic        silent_expired;

  assign at_interval = remaining == 17'd0;
  assign in_window = at_interval
                   | ((drift != 2'd0) & ((remaining == 17'd1) | (remaining == 17'h1FFFF)))
                   | ((drift == 2'd2) & ((remaining == 17'd2) | (remaining == 17'h1FFFE)));
  assign window_done = remaining == -{15'd0, drift};
  assign silent_expired = silent_count >= silent_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_lock <= 1'b0;
      candidate <= 1'b0;
      marker_count <= 4'd0;
      remaining <= 17'd0;
    end else if (!lane_lock) begin
      if (valid_word) begin
        if (marker_word) begin
          remaining <= {1'b0, interval_last};
          if (candidate & at_interval) begin
            if ((marker_count + 4'd1) >= lock_target) begin
              lane_lock <= 1'b1;
              marker_count <= 4'd0;
            end else begin
              marker_count <= marker_count + 4'd1;
            end
          end else begin
            candidate <= 1'b1;
            marker_count <= 4'd0;
          end
        end else begin
          remaining <= remaining - 17'd1;
          if (at_interval) begin
            candidate <= 1'b0;
          end
        end
      end
    end else if (silent_expired) begin
      lane_lock <= 1'b0;
      candidate <= 1'b0;
    end else if (valid_word) begin
      if (marker_word & in_window) begin
        remaining <= {1'b0, interval_last};
        marker_count <= 4'd0;
      end else if (window_done) begin
        remaining <= {1'b0, miss_reload};
        if ((marker_count + 4'd1) >= unlock_target) begin
          lane_lock <= 1'b0;
          candidate <= 1'b0;
        end else begin
          marker_count <= marker_count + 4'd1;
        end
      end else begin
        remaining <= remaining - 17'd1;
      end
    end
  end

  // Silent lane
  always_ff @(posedge clk) begin
    if (reset | valid_word) begin
      silent_count <= 16'd0;
    end else if (silent_count != 16'hFFFF) begin
      silent_count <= silent_count + 16'd1;
    end
  end

endmodule

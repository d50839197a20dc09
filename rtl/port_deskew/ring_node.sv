// The partition's node on the register ring.
//
// Every field of a passing packet is registered once per ring_clk cycle. A
// packet addressed here reads or writes the ring-domain registers below and
// leaves with ack set. Settings live only here and reach the lane and core
// logic as held words qualified by a change toggle, and status arrives as
// synchronized lane lock levels or as snapshots pushed from the core, so an
// access never waits on another clock. The controller's acquiring and aligned
// bits come in the snapshot, so that a read returns a state it was in, and
// read 00 while the core is in reset, as the cleared controller does.

module ring_node
  import ipk_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [2:0]  ring_in_node,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  // Settings
  output logic        settings_toggle,
  output logic [15:0] marker_interval,
  output logic [13:0] lock_config,
  output logic [15:0] silent_limit,

  // Status, asynchronous
  input  logic [3:0]  lane_lock,
  input  logic        push_request,
  input  logic        push_alignment,
  input  logic [7:0]  push_lane_map,
  input  logic [31:0] push_skew,
  input  logic [7:0]  push_restarts,
  input  logic [7:0]  push_realigns,
  input  logic [7:0]  push_drops,
  input  logic [7:0]  push_errors,
  input  logic [1:0]  push_state,
  output logic        push_ack
);

  // Synchronizers
  logic [3:0] lane_lock_sync;
  logic       push_request_sync;
  logic       core_reset_sync;

  synchronizer #(.WIDTH(4)) u_lock_sync (
    .clk (ring_clk),
    .d   (lane_lock),
    .q   (lane_lock_sync)
  );

  synchronizer #(.WIDTH(1)) u_push_sync (
    .clk (ring_clk),
    .d   (push_request),
    .q   (push_request_sync)
  );

  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // The synchronized request goes straight back as the acknowledge. The
  // snapshot is taken a cycle after it rises, while the core still holds it.
  assign push_ack = push_request_sync;

  // Access decode
  logic        execute;
  logic        write_access;
  logic        settings_write;
  logic        push_arrived;
  logic        push_seen;
  logic [31:0] read_value;

  logic        reload_pending;
  logic [7:0]  lane_map;
  logic [31:0] skew;
  logic [31:0] drop_count;
  logic [7:0]  error;
  logic [15:0] restart_count;
  logic [15:0] realign_count;
  logic [1:0]  controller_state;

  assign execute = ring_in_valid & ~ring_in_ack & (ring_in_node == 3'd0);
  assign write_access = execute & ring_in_write;
  assign settings_write = write_access
                        & ((ring_in_addr == ADDR_MARKER_INTERVAL)
                         | (ring_in_addr == ADDR_LOCK_CONFIG)
                         | (ring_in_addr == ADDR_SILENT_LIMIT));
  assign push_arrived = push_request_sync & ~push_seen;

  always_comb begin
    case (ring_in_addr)
      ADDR_MARKER_INTERVAL: read_value = {16'd0, marker_interval};
      ADDR_LOCK_CONFIG: read_value = {18'd0, lock_config};
      ADDR_SILENT_LIMIT: read_value = {16'd0, silent_limit};
      ADDR_LOCK_STATUS: read_value = {26'd0, controller_state, lane_lock_sync};
      ADDR_LANE_MAP: read_value = {24'd0, lane_map};
      ADDR_SKEW: read_value = skew;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_ERROR: read_value = {24'd0, error};
      ADDR_RESTART_COUNT: read_value = {16'd0, restart_count};
      ADDR_REALIGN_COUNT: read_value = {16'd0, realign_count};
      default: read_value = 32'd0;
    endcase
  end

  // Packet stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_node <= 3'd0;
      ring_out_addr <= 6'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack <= ring_in_ack | execute;
      ring_out_addr <= ring_in_addr;
      if (ring_in_valid & ~ring_in_ack & (ring_in_node != 3'd0)) begin
        ring_out_node <= ring_in_node - 3'd1;
      end else begin
        ring_out_node <= ring_in_node;
      end
      if (execute & ~ring_in_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Settings. The toggle also flips in the first cycle after a ring reset,
  // so the lanes and the core take the reset values like any write.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      marker_interval <= MARKER_INTERVAL_RESET;
      lock_config <= LOCK_CONFIG_RESET;
      silent_limit <= SILENT_LIMIT_RESET;
      settings_toggle <= 1'b0;
      reload_pending <= 1'b1;
    end else begin
      if (write_access & (ring_in_addr == ADDR_MARKER_INTERVAL)) begin
        marker_interval <= ring_in_data[15:0];
      end
      if (write_access & (ring_in_addr == ADDR_LOCK_CONFIG)) begin
        lock_config <= ring_in_data[13:0];
      end
      if (write_access & (ring_in_addr == ADDR_SILENT_LIMIT)) begin
        silent_limit <= ring_in_data[15:0];
      end
      if (settings_write | reload_pending) begin
        settings_toggle <= ~settings_toggle;
      end
      reload_pending <= 1'b0;
    end
  end

  // Status from the core. The snapshot is first copied as it stands, and
  // added to the counters in the next cycle. In ring reset the push is
  // acknowledged as usual but marked as seen, so its contents are dropped.
  logic        push_taken;
  logic        taken_alignment;
  logic [7:0]  taken_lane_map;
  logic [31:0] taken_skew;
  logic [7:0]  taken_restarts;
  logic [7:0]  taken_realigns;
  logic [7:0]  taken_drops;
  logic [7:0]  taken_errors;
  logic [1:0]  taken_state;
  logic [32:0] drop_sum;
  logic [16:0] restart_sum;
  logic [16:0] realign_sum;

  always_ff @(posedge ring_clk) begin
    if (push_arrived) begin
      taken_alignment <= push_alignment;
      taken_lane_map <= push_lane_map;
      taken_skew <= push_skew;
      taken_restarts <= push_restarts;
      taken_realigns <= push_realigns;
      taken_drops <= push_drops;
      taken_errors <= push_errors;
      taken_state <= push_state;
    end
  end

  assign drop_sum = {1'b0, drop_count} + {25'd0, taken_drops};
  assign restart_sum = {1'b0, restart_count} + {9'd0, taken_restarts};
  assign realign_sum = {1'b0, realign_count} + {9'd0, taken_realigns};

  always_ff @(posedge ring_clk) begin
    push_seen <= push_request_sync;
    if (ring_reset) begin
      push_taken <= 1'b0;
      lane_map <= 8'd0;
      skew <= 32'd0;
      drop_count <= 32'd0;
      error <= 8'd0;
      restart_count <= 16'd0;
      realign_count <= 16'd0;
      controller_state <= 2'd0;
    end else begin
      push_taken <= push_arrived;
      if (push_taken & taken_alignment) begin
        lane_map <= taken_lane_map;
        skew <= taken_skew;
      end

      if (write_access & (ring_in_addr == ADDR_DROP_COUNT)) begin
        drop_count <= push_taken ? {24'd0, taken_drops} : 32'd0;
      end else if (push_taken) begin
        drop_count <= drop_sum[32] ? 32'hFFFF_FFFF : drop_sum[31:0];
      end

      if (push_taken) begin
        restart_count <= restart_sum[16] ? 16'hFFFF : restart_sum[15:0];
        realign_count <= realign_sum[16] ? 16'hFFFF : realign_sum[15:0];
      end

      // No push arrives while the core is in reset, and one taken in its
      // first cycles may still carry the state from before it.
      if (core_reset_sync) begin
        controller_state <= 2'd0;
      end else if (push_taken) begin
        controller_state <= taken_state;
      end

      if (write_access & (ring_in_addr == ADDR_ERROR)) begin
        error <= (error & ~ring_in_data[7:0]) | (taken_errors & {8{push_taken}});
      end else if (push_taken) begin
        error <= error | taken_errors;
      end
    end
  end

endmodule

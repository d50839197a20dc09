// Core-side status sender: event counts, alignment results and the
// controller's state to the ring.
//
// Events are counted here while a push is in flight, and the lane map and
// skew are kept from the last alignment whose lane numbers were a permutation.
// Once the request and the returned acknowledge are both low, the counts, those
// alignment results and the controller's state go into a snapshot and the
// request rises. The ring takes the
// snapshot a cycle after it sees the request, and its synchronized request
// comes back as the acknowledge, so the snapshot never changes while the ring
// may be taking it and no ring access waits on the core clock.

module status_push (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        alignment_event,
  input  logic        restart_event,
  input  logic        realign_event,
  input  logic        drop_event,
  input  logic [7:0]  error_event,
  input  logic [7:0]  lane_map,
  input  logic [31:0] skew,
  input  logic        acquiring,
  input  logic        aligned,

  input  logic        push_ack,
  output logic        push_request,
  output logic        push_alignment,
  output logic [7:0]  push_lane_map,
  output logic [31:0] push_skew,
  output logic [7:0]  push_restarts,
  output logic [7:0]  push_realigns,
  output logic [7:0]  push_drops,
  output logic [7:0]  push_errors,
  output logic [1:0]  push_state
);

  logic        push_ack_sync;
  logic        idle;
  logic        alignment_seen;
  logic        restart_seen;
  logic        realign_seen;
  logic        drop_seen;
  logic [7:0]  error_seen;
  logic        pending_alignment;
  logic [7:0]  pending_restarts;
  logic [7:0]  pending_realigns;
  logic [7:0]  pending_drops;
  logic [7:0]  pending_errors;
  logic [7:0]  aligned_lane_map;
  logic [31:0] aligned_skew;

  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (push_ack),
    .q   (push_ack_sync)
  );

  assign idle = ~push_request & ~push_ack_sync;

  function automatic logic [7:0] count_up(input logic [7:0] count, input logic increment);
    if (increment & (count != 8'hFF)) begin
      return count + 8'd1;
    end
    return count;
  endfunction

  // Events, registered to keep the controller's decisions off the counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      alignment_seen <= 1'b0;
      restart_seen <= 1'b0;
      realign_seen <= 1'b0;
      drop_seen <= 1'b0;
      error_seen <= 8'd0;
    end else begin
      alignment_seen <= alignment_event;
      restart_seen <= restart_event;
      realign_seen <= realign_event;
      drop_seen <= drop_event;
      error_seen <= error_event;
    end
  end

  // The controller also loads its lane map and skew at a release whose lane
  // numbers are not a permutation, so the ones sent are taken a cycle after
  // each alignment.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      aligned_lane_map <= 8'd0;
      aligned_skew <= 32'd0;
    end else if (alignment_seen) begin
      aligned_lane_map <= lane_map;
      aligned_skew <= skew;
    end
  end

  // A core reset withdraws the request but leaves the snapshot as it is,
  // because the ring may already hold the request in its synchronizer and
  // take the snapshot after the reset. A new snapshot waits for the
  // acknowledge to fall.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_request <= 1'b0;
    end else if (idle) begin
      push_request <= 1'b1;
    end else if (push_ack_sync) begin
      push_request <= 1'b0;
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (idle & ~core_reset) begin
      push_alignment <= pending_alignment;
      push_lane_map <= aligned_lane_map;
      push_skew <= aligned_skew;
      push_restarts <= pending_restarts;
      push_realigns <= pending_realigns;
      push_drops <= pending_drops;
      push_errors <= pending_errors;
      push_state <= {acquiring, aligned};
    end
  end

  // Counts since the last snapshot
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_alignment <= 1'b0;
      pending_restarts <= 8'd0;
      pending_realigns <= 8'd0;
      pending_drops <= 8'd0;
      pending_errors <= 8'd0;
    end else if (idle) begin
      pending_alignment <= alignment_seen;
      pending_restarts <= {7'd0, restart_seen};
      pending_realigns <= {7'd0, realign_seen};
      pending_drops <= {7'd0, drop_seen};
      pending_errors <= error_seen;
    end else begin
      pending_alignment <= pending_alignment | alignment_seen;
      pending_restarts <= count_up(pending_restarts, restart_seen);
      pending_realigns <= count_up(pending_realigns, realign_seen);
      pending_drops <= count_up(pending_drops, drop_seen);
      pending_errors <= pending_errors | error_seen;
    end
  end

endmodule

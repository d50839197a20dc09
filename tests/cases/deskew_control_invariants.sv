// Invariants of deskew_control that make two of its mutants unobservable.
// INTERVAL_COPY_OFF_BY_ONE states one of them wrongly, for the self-test.

module deskew_control_invariants
  import ipk_pkg::*;
(
  input logic        clk,
  input logic        core_reset,
  input logic        state_restart,
  input logic        state_acquire,
  input logic        state_locked,
  input logic [3:0]  flag,
  input logic [3:0]  read_issued,
  input logic        read_in_acquire,
  input logic        read_counted,
  input logic        settings_derive,
  input logic [15:0] interval,
  input logic [15:0] interval_last,
  input logic [15:1] interval_last2,
  input logic [6:0]  acquire_limit
);

  // Cycle count, saturating. The first cycle holds core_reset.
  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'hF) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle == 4'd0) begin
      assume (core_reset);
    end
  end

  // Limits as a fresh derivation from the interval copy gives them
  logic [15:0] interval_minus_one;
  logic [6:0]  limit;

  assign interval_minus_one = interval - 16'd1;
  assign limit = (interval_minus_one[15:1] < 15'(ACQUIRE_LIMIT)) ? interval_minus_one[7:1] : 7'(ACQUIRE_LIMIT);

  // Checked from the first cycle after reset on
  always_comb begin
    if (cycle != 4'd0) begin
      assert ((32'(state_restart) + 32'(state_acquire) + 32'(state_locked)) <= 32'd1);

      // Marker flags are taken only from lanes that were read
      if (read_counted) begin
        assert (read_issued == 4'hF);
      end
      if (read_in_acquire & state_acquire) begin
        assert ((read_issued | flag) == 4'hF);
      end

      // Outside a derivation the derived limits already match the interval,
      // and the controller leaves RESTART only after they do
      if ((cycle >= 4'd3) & ~settings_derive) begin
`ifdef INTERVAL_COPY_OFF_BY_ONE
        assert (interval_last == interval);
`else
        assert (interval_last == interval_minus_one);
`endif
        assert (interval_last2 == interval[15:1] - 15'd1);
        assert (acquire_limit == limit);
      end
      if (state_acquire | state_locked) begin
        assert (cycle >= 4'd8);
      end
    end
  end

endmodule

bind deskew_control deskew_control_invariants u_invariants (.*);

// Reset release synchronizer with an active-high output

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data because ASAP7 scan flops have no
  // asynchronous clear. Assertion therefore takes effect two edges later.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan shift must never see a reset
  assign reset = ~stage2 & ~test_mode;

endmodule

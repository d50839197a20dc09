// Marker column removal, in step with the crossbar register

module marker_strip (
  input  logic clk,
  input  logic core_reset,
  input  logic restarting,
  input  logic column_valid,
  input  logic column_marker,
  input  logic column_kill,
  output logic payload_valid
);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= column_valid & ~column_marker & ~column_kill & ~restarting;
    end
  end

endmodule

// Top whose ring valid flag has no reset, so it stays unknown after reset

module ingress_packer (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        out_valid,
  output logic [1:0]  out_port,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [5:0]  ring_out_addr
);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_port <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_out_valid | ring_in_valid;
  end

  assign ring_out_write = 1'b0;
  assign ring_out_ack = 1'b0;
  assign ring_out_node = 3'd0;
  assign ring_out_addr = 6'd0;

endmodule

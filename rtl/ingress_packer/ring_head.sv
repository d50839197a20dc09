// Register ring node 0 with the top's own registers.
//
// Every field of the packet is registered each ring cycle. A valid packet that
// is not yet acknowledged and names node 0 is executed here, and one that
// names a later node leaves with its node number one lower. Status from the
// core domain comes in through synchronizers, so an access never waits on the
// core clock.

module ring_head (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_ack,
  input  logic [2:0]  in_node,
  input  logic [5:0]  in_addr,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic        out_write,
  output logic        out_ack,
  output logic [2:0]  out_node,
  output logic [5:0]  out_addr,
  output logic [31:0] out_data,

  input  logic [3:0]  gate_open,
  input  logic [3:0]  lanes_locked,
  input  logic [3:0]  credit_overflow,
  output logic [3:0]  port_enable
);

  localparam logic [5:0] PORT_ENABLE_ADDR = 6'h00;
  localparam logic [5:0] PORT_STATUS_ADDR = 6'h08;
  localparam logic [5:0] TOP_ERROR_ADDR = 6'h0C;

  logic [7:0]  port_status;
  logic [3:0]  top_error;
  logic        pending;
  logic        execute;
  logic        forward;
  logic [31:0] read_value;
  logic [3:0]  error_clear;

  // Core status into the ring domain
  synchronizer #(.WIDTH(8)) u_status_sync (
    .clk (clk),
    .d   ({lanes_locked, gate_open}),
    .q   (port_status)
  );

  // Packet decode
  assign pending = in_valid & ~in_ack;
  assign execute = pending & (in_node == 3'd0);
  assign forward = pending & (in_node != 3'd0);

  always_comb begin
    case (in_addr)
      PORT_ENABLE_ADDR: read_value = {28'd0, port_enable};
      PORT_STATUS_ADDR: read_value = {24'd0, port_status};
      TOP_ERROR_ADDR:   read_value = {28'd0, top_error};
      default:          read_value = 32'd0;
    endcase
  end

  assign error_clear = (execute & in_write & (in_addr == TOP_ERROR_ADDR)) ? in_data[3:0] : 4'd0;

  // Packet register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_ack <= 1'b0;
      out_node <= 3'd0;
      out_addr <= 6'd0;
      out_data <= 32'd0;
    end else begin
      out_valid <= in_valid;
      out_write <= in_write;
      out_ack <= in_ack | execute;
      out_node <= forward ? in_node - 3'd1 : in_node;
      out_addr <= in_addr;
      out_data <= (execute & ~in_write) ? read_value : in_data;
    end
  end

  // Node registers. A credit overflow in the same cycle as a clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 4'd0;
      top_error <= 4'd0;
    end else begin
      if (execute & in_write & (in_addr == PORT_ENABLE_ADDR)) begin
        port_enable <= in_data[3:0];
      end
      top_error <= (top_error & ~error_clear) | credit_overflow;
    end
  end

endmodule

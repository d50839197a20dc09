// Sixteen 64-bit slices holding the four ports' output FIFO regions

module output_fifo (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          write_gate_enable,
  input  logic          read_gate_enable,
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic [1023:0] write_data,
  input  logic          read_enable,
  input  logic [5:0]    read_address,
  output logic [1023:0] read_data
);

  logic write_clock;
  logic read_clock;

  // Slice clock gates
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  for (genvar slice = 0; slice < 16; slice++) begin : gen_slice
    slice_ram u_slice (
      .wclk  (write_clock),
      .rclk  (read_clock),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[64*slice +: 64]),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*slice +: 64])
    );
  end

endmodule

// Sixteen 64-bit slices holding the four ports' output FIFO regions

module output_fifo (
  input  logic          clk,
  input  logic          write_enable,
  input  logic [5:0]    write_address,
  input  logic [1023:0] write_data,
  input  logic          read_enable,
  input  logic [5:0]    read_address,
  output logic [1023:0] read_data
);

  for (genvar slice = 0; slice < 16; slice++) begin : gen_slice
    slice_ram u_slice (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[64*slice +: 64]),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*slice +: 64])
    );
  end

endmodule

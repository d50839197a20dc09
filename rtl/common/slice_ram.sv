// One 64-bit slice of the output FIFO

module slice_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_ram (
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .rdata_out (rdata)
  );

endmodule

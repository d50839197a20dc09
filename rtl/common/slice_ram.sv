// One 64-bit slice of the output FIFO

module slice_ram (
  input  logic        wclk,
  input  logic        rclk,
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
    .wclk      (wclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk),
    .rdata_out (rdata)
  );

endmodule

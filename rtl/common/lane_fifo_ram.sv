// Lane FIFO storage: written on the lane clock, read on the core clock

module lane_fifo_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic read_clock;

  // The gate takes ren itself, so the macro sees a read clock edge only when it reads
  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  fakeregfile_128x64 u_ram (
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (wclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (read_clock),
    .rdata_out (rdata)
  );

endmodule

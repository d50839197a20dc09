// Partition netlist shared by the gated share cases
module port_deskew (clk_core, rx_clk_0, d, q, lane_q);
  input clk_core;
  input rx_clk_0;
  input d;
  output [5:0] q;
  output lane_q;
  wire clk_leaf;
  wire [5:0] q_n;
  wire lane_n;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk_core), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R \stage_reg[0]  (.CLK(clk_leaf), .D(d), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[1]  (.CLK(clk_leaf), .D(q_n[0]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[2]  (.CLK(clk_leaf), .D(q_n[1]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[3]  (.CLK(clk_leaf), .D(q_n[2]), .QN(q_n[3]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[4]  (.CLK(clk_core), .D(q_n[3]), .QN(q_n[4]));
  DFFHQNx1_ASAP7_75t_R \stage_reg[5]  (.CLK(clk_core), .D(q_n[4]), .QN(q_n[5]));
  DFFHQNx1_ASAP7_75t_R lane_reg (.CLK(rx_clk_0), .D(d), .QN(lane_n));
  fakeregfile_64x64 u_ram (.wclk(clk_leaf), .rclk(clk_leaf), .wen_in(1'b0), .ren_in(1'b0));
  assign q = q_n;
  assign lane_q = lane_n;
endmodule

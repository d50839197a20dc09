// Top whose second partition takes the free branch instead of its gate
module ingress_packer (clk_core, scan_clk, scan_mode, scan_en, enable, rx_clk_0, rx_clk_1, d, q);
  input clk_core;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] enable;
  input rx_clk_0;
  input rx_clk_1;
  input d;
  output [1:0] q;
  wire mode_n;
  wire clk_free;
  wire clk_free_leaf;
  wire [1:0] clk_port;
  wire [5:0] port0_q;
  wire [5:0] port1_q;
  wire [1:0] lane_q;
  wire [1:0] q_n;

  INVx1_ASAP7_75t_R mode_inverter (.A(scan_mode), .Y(mode_n));
  AO22x1_ASAP7_75t_R core_mux (.A1(clk_core), .A2(mode_n), .B1(scan_clk), .B2(scan_mode), .Y(clk_free));
  ICGx2_ASAP7_75t_R port0_gate (.CLK(clk_free), .ENA(enable[0]), .SE(scan_en), .GCLK(clk_port[0]));
  ICGx2_ASAP7_75t_R port1_gate (.CLK(clk_free), .ENA(enable[1]), .SE(scan_en), .GCLK(clk_port[1]));
  BUFx2_ASAP7_75t_R free_buffer (.A(clk_free), .Y(clk_free_leaf));
  DFFHQNx1_ASAP7_75t_R \out_reg[0]  (.CLK(clk_free_leaf), .D(port0_q[5]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R \out_reg[1]  (.CLK(clk_free_leaf), .D(port1_q[5]), .QN(q_n[1]));
  port_deskew u_port0 (.clk_core(clk_port[0]), .rx_clk_0(rx_clk_0), .d(d), .q(port0_q), .lane_q(lane_q[0]));
  port_deskew u_port1 (.clk_core(clk_free), .rx_clk_0(rx_clk_1), .d(d), .q(port1_q), .lane_q(lane_q[1]));
  assign q = q_n;
endmodule

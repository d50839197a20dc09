// Synthesized stand-in for the bad floorplan case of flow/check_floorplan.py
module port_deskew(clk_core, rx_clk_0, scan_in_core, scan_out_core);
  input clk_core;
  input rx_clk_0;
  input scan_in_core;
  output scan_out_core;
  fakeregfile_128x64 \u_fifo0.u_ram  ();
  fakeregfile_128x64 \u_fifo1.u_ram  ();
  fakeregfile_128x64 \u_fifo2.u_ram  ();
  fakeregfile_128x64 \u_fifo3.u_ram  ();
  DFFHQNx1_ASAP7_75t_R \u_deskew.flag[0]  (.CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R \u_deskew.flag[1]  (.CLK(rx_clk_0));
endmodule

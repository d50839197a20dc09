module tiny (clk, a, y);
  input clk;
  input [1:0] a;
  output y;
  AND2x2_ASAP7_75t_R g (.A(a[0]), .B(a[1]), .Y(y));
endmodule

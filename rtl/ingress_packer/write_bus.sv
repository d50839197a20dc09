// Chained write buses from the four ports to the slice cluster

module write_bus (
  input  logic [1023:0] port0_data,
  input  logic [1023:0] port1_data,
  input  logic [1023:0] port2_data,
  input  logic [1023:0] port3_data,
  input  logic          select_port1,
  input  logic          select_port2,
  input  logic          select_east,
  output logic [1023:0] write_data
);

  logic [1023:0] west_bus;
  logic [1023:0] east_bus;

  // West half, port 0 passes the mux at port 1
  assign west_bus = select_port1 ? port1_data : port0_data;

  // East half, port 3 passes the mux at port 2
  assign east_bus = select_port2 ? port2_data : port3_data;

  // Meeting point at the cluster
  assign write_data = select_east ? east_bus : west_bus;

endmodule

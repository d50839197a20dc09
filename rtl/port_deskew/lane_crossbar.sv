// Registered 4x4 reorder from physical to logical lane order

module lane_crossbar (
  input  logic             clk,
  input  logic [3:0][1:0]  lane_map,
  input  logic [3:0][63:0] lane_data,
  output logic [255:0]     column_data
);

  // One-hot selects, decoded a cycle ahead of the data
  logic [3:0][3:0] select;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int l = 0; l < 4; l++) begin
        select[n][l] <= lane_map[l] == 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      column_data[64 * n +: 64] <= ({64{select[n][0]}} & lane_data[0])
                                 | ({64{select[n][1]}} & lane_data[1])
                                 | ({64{select[n][2]}} & lane_data[2])
                                 | ({64{select[n][3]}} & lane_data[3]);
    end
  end

endmodule

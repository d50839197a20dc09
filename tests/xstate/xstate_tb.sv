// Four-state check: no control output of the top is unknown after reset

module xstate_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime LANE_HALF = 0.60225ns;
  localparam realtime RING_HALF = 5ns;
  localparam realtime SCAN_HALF = 5ns;
  localparam realtime RESET_TIME = 200ns;
  localparam realtime WATCH_TIME = 500ns;

  logic          clk_core = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          scan_clk = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;

  logic          rx_clk_0, rx_clk_1, rx_clk_2, rx_clk_3, rx_clk_4, rx_clk_5, rx_clk_6, rx_clk_7;
  logic          rx_clk_8, rx_clk_9, rx_clk_10, rx_clk_11, rx_clk_12, rx_clk_13, rx_clk_14, rx_clk_15;
  logic          rx_rst_n_0, rx_rst_n_1, rx_rst_n_2, rx_rst_n_3, rx_rst_n_4, rx_rst_n_5, rx_rst_n_6, rx_rst_n_7;
  logic          rx_rst_n_8, rx_rst_n_9, rx_rst_n_10, rx_rst_n_11, rx_rst_n_12, rx_rst_n_13, rx_rst_n_14, rx_rst_n_15;
  logic          rx_valid_0, rx_valid_1, rx_valid_2, rx_valid_3, rx_valid_4, rx_valid_5, rx_valid_6, rx_valid_7;
  logic          rx_valid_8, rx_valid_9, rx_valid_10, rx_valid_11, rx_valid_12, rx_valid_13, rx_valid_14, rx_valid_15;
  logic [63:0]   rx_data_0, rx_data_1, rx_data_2, rx_data_3, rx_data_4, rx_data_5, rx_data_6, rx_data_7;
  logic [63:0]   rx_data_8, rx_data_9, rx_data_10, rx_data_11, rx_data_12, rx_data_13, rx_data_14, rx_data_15;

  logic          out_valid;
  logic [1:0]    out_port;
  logic [1023:0] out_data;
  logic [3:0]    credit_return = 4'd0;

  logic          ring_in_valid = 1'b0;
  logic          ring_in_write = 1'b0;
  logic          ring_in_ack = 1'b0;
  logic [2:0]    ring_in_node = 3'd0;
  logic [5:0]    ring_in_addr = 6'd0;
  logic [31:0]   ring_in_data = 32'd0;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_ack;
  logic [2:0]    ring_out_node;
  logic [5:0]    ring_out_addr;
  logic [31:0]   ring_out_data;

  logic [1:0]    scan_in_core = 2'd0;
  logic          scan_in_ring = 1'b0;
  logic [47:0]   scan_in_port = 48'd0;
  logic [1:0]    scan_out_core;
  logic          scan_out_ring;
  logic [47:0]   scan_out_port;

  // Clocks
  // The lanes start at spread phases, as recovered clocks would.
  logic [15:0] lane_clock = 16'd0;
  logic [15:0] lane_reset_n = 16'd0;

  always #CORE_HALF clk_core = ~clk_core;
  always #RING_HALF ring_clk = ~ring_clk;
  always #SCAN_HALF scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    initial begin
      #(lane * 0.071ns);
      forever #LANE_HALF lane_clock[lane] = ~lane_clock[lane];
    end
  end

  assign {rx_clk_15, rx_clk_14, rx_clk_13, rx_clk_12, rx_clk_11, rx_clk_10, rx_clk_9, rx_clk_8,
          rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0} = lane_clock;
  assign {rx_rst_n_15, rx_rst_n_14, rx_rst_n_13, rx_rst_n_12, rx_rst_n_11, rx_rst_n_10, rx_rst_n_9, rx_rst_n_8,
          rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0} = lane_reset_n;
  assign {rx_valid_15, rx_valid_14, rx_valid_13, rx_valid_12, rx_valid_11, rx_valid_10, rx_valid_9, rx_valid_8,
          rx_valid_7, rx_valid_6, rx_valid_5, rx_valid_4, rx_valid_3, rx_valid_2, rx_valid_1, rx_valid_0} = 16'd0;
  assign {rx_data_15, rx_data_14, rx_data_13, rx_data_12, rx_data_11, rx_data_10, rx_data_9, rx_data_8,
          rx_data_7, rx_data_6, rx_data_5, rx_data_4, rx_data_3, rx_data_2, rx_data_1, rx_data_0} = '0;

  ingress_packer dut (.*);

  // Watch the control outputs
  logic watching = 1'b0;
  int   unknown_count = 0;

  task automatic report(input string name, input string value);
    if (unknown_count < 10) begin
      $display("XSTATE %s is %s at %0t", name, value, $realtime);
    end
    unknown_count++;
  endtask

  always @(posedge clk_core) begin
    if (watching) begin
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_port)) report("out_port", $sformatf("%b", out_port));
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_ack)) report("ring_out_ack", $sformatf("%b", ring_out_ack));
      if ($isunknown(ring_out_write)) report("ring_out_write", $sformatf("%b", ring_out_write));
      if ($isunknown(ring_out_node)) report("ring_out_node", $sformatf("%b", ring_out_node));
      if ($isunknown(ring_out_addr)) report("ring_out_addr", $sformatf("%b", ring_out_addr));
    end
  end

  // Every reset at once, with every clock running
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #RESET_TIME;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_reset_n = 16'hFFFF;
    watching = 1'b1;
    #WATCH_TIME;

    if (unknown_count == 0) begin
      $display("XSTATE PASS");
      $finish;
    end
    $display("XSTATE FAIL: %0d unknown control outputs seen after reset", unknown_count);
    $fatal(1);
  end

endmodule

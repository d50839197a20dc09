// Hardened port partition: four lanes, deskew, reorder, gearbox and ring node

module port_deskew (
  input  logic          rx_clk_0,
  input  logic          rx_rst_n_0,
  input  logic          rx_valid_0,
  input  logic [63:0]   rx_data_0,
  input  logic          rx_clk_1,
  input  logic          rx_rst_n_1,
  input  logic          rx_valid_1,
  input  logic [63:0]   rx_data_1,
  input  logic          rx_clk_2,
  input  logic          rx_rst_n_2,
  input  logic          rx_valid_2,
  input  logic [63:0]   rx_data_2,
  input  logic          rx_clk_3,
  input  logic          rx_rst_n_3,
  input  logic          rx_valid_3,
  input  logic [63:0]   rx_data_3,

  input  logic          clk_core,
  input  logic          core_reset,
  input  logic          core_restart,
  input  logic          pack_slot,
  output logic          pack_valid,
  output logic [1023:0] pack_data,
  output logic [3:0]    lane_lock,

  input  logic          ring_clk,
  input  logic          ring_reset,
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_ack,
  input  logic [2:0]    ring_in_node,
  input  logic [5:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_ack,
  output logic [2:0]    ring_out_node,
  output logic [5:0]    ring_out_addr,
  output logic [31:0]   ring_out_data,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [6:0]    scan_in_core,
  input  logic [3:0]    scan_in_rx,
  input  logic          scan_in_ring,
  output logic [6:0]    scan_out_core,
  output logic [3:0]    scan_out_rx,
  output logic          scan_out_ring
);

  // Words held between the gearbox and the output register; 1 to 3
  localparam int GEARBOX_DEPTH = 3;

  // Scan chains are stitched after synthesis
  assign scan_out_core = 7'd0;
  assign scan_out_rx = 4'd0;
  assign scan_out_ring = 1'b0;

  logic [3:0]       rx_clock;
  logic [3:0]       lane_reset;
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0][7:0]  write_pointer_gray;
  logic [3:0][7:0]  free_pointer_gray;
  logic [3:0]       lane_overrun;
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [3:0][63:0] read_data;

  logic             settings_toggle;
  logic [15:0]      marker_interval;
  logic [13:0]      lock_config;
  logic [15:0]      silent_limit;

  // Lane 0
  clock_mux u_rx_mux0 (
    .clk0    (rx_clk_0),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clock[0])
  );

  reset_sync u_rx_reset0 (
    .clk       (rx_clock[0]),
    .rst_n     (rx_rst_n_0),
    .test_mode (scan_mode),
    .reset     (lane_reset[0])
  );

  lane_input u_lane0 (
    .clk                (rx_clock[0]),
    .reset              (lane_reset[0]),
    .rx_valid           (rx_valid_0),
    .rx_data            (rx_data_0),
    .write_enable       (write_enable[0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .write_pointer_gray (write_pointer_gray[0]),
    .free_pointer_gray  (free_pointer_gray[0]),
    .overrun            (lane_overrun[0]),
    .settings_toggle    (settings_toggle),
    .marker_interval    (marker_interval),
    .lock_count         (lock_config[3:0]),
    .unlock_count       (lock_config[7:4]),
    .drift_limit        (lock_config[13:12]),
    .silent_limit       (silent_limit),
    .lane_lock          (lane_lock[0])
  );

  lane_fifo_ram u_fifo0 (
    .wclk    (rx_clock[0]),
    .wen     (write_enable[0]),
    .waddr   (write_address[0]),
    .wdata   (write_data[0]),
    .rclk    (clk_core),
    .scan_en (scan_en),
    .ren     (read_enable[0]),
    .raddr   (read_address[0]),
    .rdata   (read_data[0])
  );

  // Lane 1
  clock_mux u_rx_mux1 (
    .clk0    (rx_clk_1),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clock[1])
  );

  reset_sync u_rx_reset1 (
    .clk       (rx_clock[1]),
    .rst_n     (rx_rst_n_1),
    .test_mode (scan_mode),
    .reset     (lane_reset[1])
  );

  lane_input u_lane1 (
    .clk                (rx_clock[1]),
    .reset              (lane_reset[1]),
    .rx_valid           (rx_valid_1),
    .rx_data            (rx_data_1),
    .write_enable       (write_enable[1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .write_pointer_gray (write_pointer_gray[1]),
    .free_pointer_gray  (free_pointer_gray[1]),
    .overrun            (lane_overrun[1]),
    .settings_toggle    (settings_toggle),
    .marker_interval    (marker_interval),
    .lock_count         (lock_config[3:0]),
    .unlock_count       (lock_config[7:4]),
    .drift_limit        (lock_config[13:12]),
    .silent_limit       (silent_limit),
    .lane_lock          (lane_lock[1])
  );

  lane_fifo_ram u_fifo1 (
    .wclk    (rx_clock[1]),
    .wen     (write_enable[1]),
    .waddr   (write_address[1]),
    .wdata   (write_data[1]),
    .rclk    (clk_core),
    .scan_en (scan_en),
    .ren     (read_enable[1]),
    .raddr   (read_address[1]),
    .rdata   (read_data[1])
  );

  // Lane 2
  clock_mux u_rx_mux2 (
    .clk0    (rx_clk_2),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clock[2])
  );

  reset_sync u_rx_reset2 (
    .clk       (rx_clock[2]),
    .rst_n     (rx_rst_n_2),
    .test_mode (scan_mode),
    .reset     (lane_reset[2])
  );

  lane_input u_lane2 (
    .clk                (rx_clock[2]),
    .reset              (lane_reset[2]),
    .rx_valid           (rx_valid_2),
    .rx_data            (rx_data_2),
    .write_enable       (write_enable[2]),
    .write_address      (write_address[2]),
    .write_data         (write_data[2]),
    .write_pointer_gray (write_pointer_gray[2]),
    .free_pointer_gray  (free_pointer_gray[2]),
    .overrun            (lane_overrun[2]),
    .settings_toggle    (settings_toggle),
    .marker_interval    (marker_interval),
    .lock_count         (lock_config[3:0]),
    .unlock_count       (lock_config[7:4]),
    .drift_limit        (lock_config[13:12]),
    .silent_limit       (silent_limit),
    .lane_lock          (lane_lock[2])
  );

  lane_fifo_ram u_fifo2 (
    .wclk    (rx_clock[2]),
    .wen     (write_enable[2]),
    .waddr   (write_address[2]),
    .wdata   (write_data[2]),
    .rclk    (clk_core),
    .scan_en (scan_en),
    .ren     (read_enable[2]),
    .raddr   (read_address[2]),
    .rdata   (read_data[2])
  );

  // Lane 3
  clock_mux u_rx_mux3 (
    .clk0    (rx_clk_3),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (rx_clock[3])
  );

  reset_sync u_rx_reset3 (
    .clk       (rx_clock[3]),
    .rst_n     (rx_rst_n_3),
    .test_mode (scan_mode),
    .reset     (lane_reset[3])
  );

  lane_input u_lane3 (
    .clk                (rx_clock[3]),
    .reset              (lane_reset[3]),
    .rx_valid           (rx_valid_3),
    .rx_data            (rx_data_3),
    .write_enable       (write_enable[3]),
    .write_address      (write_address[3]),
    .write_data         (write_data[3]),
    .write_pointer_gray (write_pointer_gray[3]),
    .free_pointer_gray  (free_pointer_gray[3]),
    .overrun            (lane_overrun[3]),
    .settings_toggle    (settings_toggle),
    .marker_interval    (marker_interval),
    .lock_count         (lock_config[3:0]),
    .unlock_count       (lock_config[7:4]),
    .drift_limit        (lock_config[13:12]),
    .silent_limit       (silent_limit),
    .lane_lock          (lane_lock[3])
  );

  lane_fifo_ram u_fifo3 (
    .wclk    (rx_clock[3]),
    .wen     (write_enable[3]),
    .waddr   (write_address[3]),
    .wdata   (write_data[3]),
    .rclk    (clk_core),
    .scan_en (scan_en),
    .ren     (read_enable[3]),
    .raddr   (read_address[3]),
    .rdata   (read_data[3])
  );

  // Deskew
  logic             restarting;
  logic             column_valid;
  logic             column_marker;
  logic             column_kill;
  logic [3:0][1:0]  lane_map;
  logic             aligned;
  logic             acquiring;
  logic [31:0]      skew;
  logic             alignment_event;
  logic             restart_event;
  logic             realign_event;
  logic [7:0]       error_event;

  deskew_control u_deskew (
    .clk                (clk_core),
    .core_reset         (core_reset),
    .core_restart       (core_restart),
    .write_pointer_gray (write_pointer_gray),
    .lane_lock          (lane_lock),
    .lane_overrun       (lane_overrun),
    .free_pointer_gray  (free_pointer_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .settings_toggle    (settings_toggle),
    .marker_interval    (marker_interval),
    .miss_limit         (lock_config[11:8]),
    .drift_limit        (lock_config[13:12]),
    .restarting         (restarting),
    .column_valid       (column_valid),
    .column_marker      (column_marker),
    .column_kill        (column_kill),
    .lane_map           (lane_map),
    .aligned            (aligned),
    .acquiring          (acquiring),
    .skew               (skew),
    .alignment_event    (alignment_event),
    .restart_event      (restart_event),
    .realign_event      (realign_event),
    .error_event        (error_event)
  );

  // Reorder, marker removal and packing
  logic [255:0]     column_data;
  logic             payload_valid;
  logic             drop_event;

  lane_crossbar u_crossbar (
    .clk         (clk_core),
    .lane_map    (lane_map),
    .lane_data   (read_data),
    .column_data (column_data)
  );

  marker_strip u_marker_strip (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .restarting    (restarting),
    .column_valid  (column_valid),
    .column_marker (column_marker),
    .column_kill   (column_kill),
    .payload_valid (payload_valid)
  );

  gearbox #(
    .DEPTH (GEARBOX_DEPTH)
  ) u_gearbox (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .restarting    (restarting),
    .payload_valid (payload_valid),
    .column_data   (column_data),
    .pack_slot     (pack_slot),
    .pack_valid    (pack_valid),
    .pack_data     (pack_data),
    .drop_event    (drop_event)
  );

  // Status towards the ring
  logic             push_ack;
  logic             push_request;
  logic             push_alignment;
  logic [7:0]       push_lane_map;
  logic [31:0]      push_skew;
  logic [7:0]       push_restarts;
  logic [7:0]       push_realigns;
  logic [7:0]       push_drops;
  logic [7:0]       push_errors;
  logic [1:0]       push_state;

  status_push u_status_push (
    .clk             (clk_core),
    .core_reset      (core_reset),
    .alignment_event (alignment_event),
    .restart_event   (restart_event),
    .realign_event   (realign_event),
    .drop_event      (drop_event),
    .error_event     (error_event),
    .lane_map        (lane_map),
    .skew            (skew),
    .acquiring       (acquiring),
    .aligned         (aligned),
    .push_ack        (push_ack),
    .push_request    (push_request),
    .push_alignment  (push_alignment),
    .push_lane_map   (push_lane_map),
    .push_skew       (push_skew),
    .push_restarts   (push_restarts),
    .push_realigns   (push_realigns),
    .push_drops      (push_drops),
    .push_errors     (push_errors),
    .push_state      (push_state)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset      (core_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .settings_toggle (settings_toggle),
    .marker_interval (marker_interval),
    .lock_config     (lock_config),
    .silent_limit    (silent_limit),
    .lane_lock       (lane_lock),
    .push_request    (push_request),
    .push_alignment  (push_alignment),
    .push_lane_map   (push_lane_map),
    .push_skew       (push_skew),
    .push_restarts   (push_restarts),
    .push_realigns   (push_realigns),
    .push_drops      (push_drops),
    .push_errors     (push_errors),
    .push_state      (push_state),
    .push_ack        (push_ack)
  );

endmodule

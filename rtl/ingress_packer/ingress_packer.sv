// Top of the four-port ingress deskew and packer

module ingress_packer (
  input  logic          clk_core,
  input  logic          core_rst_n,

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

  input  logic          rx_clk_4,
  input  logic          rx_rst_n_4,
  input  logic          rx_valid_4,
  input  logic [63:0]   rx_data_4,

  input  logic          rx_clk_5,
  input  logic          rx_rst_n_5,
  input  logic          rx_valid_5,
  input  logic [63:0]   rx_data_5,

  input  logic          rx_clk_6,
  input  logic          rx_rst_n_6,
  input  logic          rx_valid_6,
  input  logic [63:0]   rx_data_6,

  input  logic          rx_clk_7,
  input  logic          rx_rst_n_7,
  input  logic          rx_valid_7,
  input  logic [63:0]   rx_data_7,

  input  logic          rx_clk_8,
  input  logic          rx_rst_n_8,
  input  logic          rx_valid_8,
  input  logic [63:0]   rx_data_8,

  input  logic          rx_clk_9,
  input  logic          rx_rst_n_9,
  input  logic          rx_valid_9,
  input  logic [63:0]   rx_data_9,

  input  logic          rx_clk_10,
  input  logic          rx_rst_n_10,
  input  logic          rx_valid_10,
  input  logic [63:0]   rx_data_10,

  input  logic          rx_clk_11,
  input  logic          rx_rst_n_11,
  input  logic          rx_valid_11,
  input  logic [63:0]   rx_data_11,

  input  logic          rx_clk_12,
  input  logic          rx_rst_n_12,
  input  logic          rx_valid_12,
  input  logic [63:0]   rx_data_12,

  input  logic          rx_clk_13,
  input  logic          rx_rst_n_13,
  input  logic          rx_valid_13,
  input  logic [63:0]   rx_data_13,

  input  logic          rx_clk_14,
  input  logic          rx_rst_n_14,
  input  logic          rx_valid_14,
  input  logic [63:0]   rx_data_14,

  input  logic          rx_clk_15,
  input  logic          rx_rst_n_15,
  input  logic          rx_valid_15,
  input  logic [63:0]   rx_data_15,

  output logic          out_valid,
  output logic [1:0]    out_port,
  output logic [1023:0] out_data,
  input  logic [3:0]    credit_return,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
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
  input  logic [1:0]    scan_in_core,
  input  logic          scan_in_ring,
  input  logic [47:0]   scan_in_port,
  output logic [1:0]    scan_out_core,
  output logic          scan_out_ring,
  output logic [47:0]   scan_out_port
);

  logic          clk_free;
  logic [3:0]    clk_port;
  logic          clk_cluster;
  logic          cluster_write;
  logic          cluster_read;
  logic          clk_ring;
  logic          core_reset;
  logic          core_reset_next;
  logic          ring_reset;
  logic [3:0]    core_restart;
  logic [3:0]    gate_open;
  logic [3:0]    lanes_locked;
  logic [3:0]    port_enable;

  logic [3:0]    pack_slot;
  logic [3:0]    slot_room;
  logic [3:0]    pack_valid;
  logic [1023:0] pack_data [4];
  logic [15:0]   lane_lock;

  logic          write_enable;
  logic [5:0]    write_address;
  logic [1023:0] write_data;
  logic          select_port1;
  logic          select_port2;
  logic          select_east;
  logic [3:0]    port_has_word;

  logic [3:0]    credit_in;
  logic [3:0]    credit_available;
  logic [3:0]    read_grant;
  logic          read_enable;
  logic [5:0]    read_address;
  logic [1023:0] read_data;
  logic [3:0]    credit_overflow;
  logic [3:0]    credit_overflow_ring;

  // Ring hops: hop 0 leaves the top node, hop p+1 leaves u_port<p>
  logic          hop_valid [5];
  logic          hop_write [5];
  logic          hop_ack [5];
  logic [2:0]    hop_node [5];
  logic [5:0]    hop_addr [5];
  logic [31:0]   hop_data [5];

  // The flow stitches the top's own chains
  assign scan_out_core = 2'b00;
  assign scan_out_ring = 1'b0;

  // Clocks, resets and gate enables
  clock_root u_clock_root (
    .clk_core         (clk_core),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .port_enable      (port_enable),
    .lane_lock        (lane_lock),
    .pack_valid       (pack_valid),
    .slot_room        (slot_room),
    .port_has_word    (port_has_word),
    .credit_available (credit_available),
    .credit_in        (credit_in),
    .clk_free         (clk_free),
    .clk_port         (clk_port),
    .clk_cluster      (clk_cluster),
    .cluster_write    (cluster_write),
    .cluster_read     (cluster_read),
    .clk_ring         (clk_ring),
    .core_reset       (core_reset),
    .core_reset_next  (core_reset_next),
    .ring_reset       (ring_reset),
    .core_restart     (core_restart),
    .gate_open        (gate_open),
    .lanes_locked     (lanes_locked)
  );

  // Port partitions
  port_deskew u_port0 (
    .rx_clk_0        (rx_clk_0),
    .rx_rst_n_0      (rx_rst_n_0),
    .rx_valid_0      (rx_valid_0),
    .rx_data_0       (rx_data_0),
    .rx_clk_1        (rx_clk_1),
    .rx_rst_n_1      (rx_rst_n_1),
    .rx_valid_1      (rx_valid_1),
    .rx_data_1       (rx_data_1),
    .rx_clk_2        (rx_clk_2),
    .rx_rst_n_2      (rx_rst_n_2),
    .rx_valid_2      (rx_valid_2),
    .rx_data_2       (rx_data_2),
    .rx_clk_3        (rx_clk_3),
    .rx_rst_n_3      (rx_rst_n_3),
    .rx_valid_3      (rx_valid_3),
    .rx_data_3       (rx_data_3),
    .clk_core        (clk_port[0]),
    .core_reset      (core_reset),
    .core_restart    (core_restart[0]),
    .pack_slot       (pack_slot[0]),
    .pack_valid      (pack_valid[0]),
    .pack_data       (pack_data[0]),
    .lane_lock       (lane_lock[3:0]),
    .ring_clk        (clk_ring),
    .ring_reset      (ring_reset),
    .ring_in_valid   (hop_valid[0]),
    .ring_in_write   (hop_write[0]),
    .ring_in_ack     (hop_ack[0]),
    .ring_in_node    (hop_node[0]),
    .ring_in_addr    (hop_addr[0]),
    .ring_in_data    (hop_data[0]),
    .ring_out_valid  (hop_valid[1]),
    .ring_out_write  (hop_write[1]),
    .ring_out_ack    (hop_ack[1]),
    .ring_out_node   (hop_node[1]),
    .ring_out_addr   (hop_addr[1]),
    .ring_out_data   (hop_data[1]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in_core    (scan_in_port[6:0]),
    .scan_in_rx      (scan_in_port[10:7]),
    .scan_in_ring    (scan_in_port[11]),
    .scan_out_core   (scan_out_port[6:0]),
    .scan_out_rx     (scan_out_port[10:7]),
    .scan_out_ring   (scan_out_port[11])
  );

  port_deskew u_port1 (
    .rx_clk_0        (rx_clk_4),
    .rx_rst_n_0      (rx_rst_n_4),
    .rx_valid_0      (rx_valid_4),
    .rx_data_0       (rx_data_4),
    .rx_clk_1        (rx_clk_5),
    .rx_rst_n_1      (rx_rst_n_5),
    .rx_valid_1      (rx_valid_5),
    .rx_data_1       (rx_data_5),
    .rx_clk_2        (rx_clk_6),
    .rx_rst_n_2      (rx_rst_n_6),
    .rx_valid_2      (rx_valid_6),
    .rx_data_2       (rx_data_6),
    .rx_clk_3        (rx_clk_7),
    .rx_rst_n_3      (rx_rst_n_7),
    .rx_valid_3      (rx_valid_7),
    .rx_data_3       (rx_data_7),
    .clk_core        (clk_port[1]),
    .core_reset      (core_reset),
    .core_restart    (core_restart[1]),
    .pack_slot       (pack_slot[1]),
    .pack_valid      (pack_valid[1]),
    .pack_data       (pack_data[1]),
    .lane_lock       (lane_lock[7:4]),
    .ring_clk        (clk_ring),
    .ring_reset      (ring_reset),
    .ring_in_valid   (hop_valid[1]),
    .ring_in_write   (hop_write[1]),
    .ring_in_ack     (hop_ack[1]),
    .ring_in_node    (hop_node[1]),
    .ring_in_addr    (hop_addr[1]),
    .ring_in_data    (hop_data[1]),
    .ring_out_valid  (hop_valid[2]),
    .ring_out_write  (hop_write[2]),
    .ring_out_ack    (hop_ack[2]),
    .ring_out_node   (hop_node[2]),
    .ring_out_addr   (hop_addr[2]),
    .ring_out_data   (hop_data[2]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in_core    (scan_in_port[18:12]),
    .scan_in_rx      (scan_in_port[22:19]),
    .scan_in_ring    (scan_in_port[23]),
    .scan_out_core   (scan_out_port[18:12]),
    .scan_out_rx     (scan_out_port[22:19]),
    .scan_out_ring   (scan_out_port[23])
  );

  port_deskew u_port2 (
    .rx_clk_0        (rx_clk_8),
    .rx_rst_n_0      (rx_rst_n_8),
    .rx_valid_0      (rx_valid_8),
    .rx_data_0       (rx_data_8),
    .rx_clk_1        (rx_clk_9),
    .rx_rst_n_1      (rx_rst_n_9),
    .rx_valid_1      (rx_valid_9),
    .rx_data_1       (rx_data_9),
    .rx_clk_2        (rx_clk_10),
    .rx_rst_n_2      (rx_rst_n_10),
    .rx_valid_2      (rx_valid_10),
    .rx_data_2       (rx_data_10),
    .rx_clk_3        (rx_clk_11),
    .rx_rst_n_3      (rx_rst_n_11),
    .rx_valid_3      (rx_valid_11),
    .rx_data_3       (rx_data_11),
    .clk_core        (clk_port[2]),
    .core_reset      (core_reset),
    .core_restart    (core_restart[2]),
    .pack_slot       (pack_slot[2]),
    .pack_valid      (pack_valid[2]),
    .pack_data       (pack_data[2]),
    .lane_lock       (lane_lock[11:8]),
    .ring_clk        (clk_ring),
    .ring_reset      (ring_reset),
    .ring_in_valid   (hop_valid[2]),
    .ring_in_write   (hop_write[2]),
    .ring_in_ack     (hop_ack[2]),
    .ring_in_node    (hop_node[2]),
    .ring_in_addr    (hop_addr[2]),
    .ring_in_data    (hop_data[2]),
    .ring_out_valid  (hop_valid[3]),
    .ring_out_write  (hop_write[3]),
    .ring_out_ack    (hop_ack[3]),
    .ring_out_node   (hop_node[3]),
    .ring_out_addr   (hop_addr[3]),
    .ring_out_data   (hop_data[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in_core    (scan_in_port[30:24]),
    .scan_in_rx      (scan_in_port[34:31]),
    .scan_in_ring    (scan_in_port[35]),
    .scan_out_core   (scan_out_port[30:24]),
    .scan_out_rx     (scan_out_port[34:31]),
    .scan_out_ring   (scan_out_port[35])
  );

  port_deskew u_port3 (
    .rx_clk_0        (rx_clk_12),
    .rx_rst_n_0      (rx_rst_n_12),
    .rx_valid_0      (rx_valid_12),
    .rx_data_0       (rx_data_12),
    .rx_clk_1        (rx_clk_13),
    .rx_rst_n_1      (rx_rst_n_13),
    .rx_valid_1      (rx_valid_13),
    .rx_data_1       (rx_data_13),
    .rx_clk_2        (rx_clk_14),
    .rx_rst_n_2      (rx_rst_n_14),
    .rx_valid_2      (rx_valid_14),
    .rx_data_2       (rx_data_14),
    .rx_clk_3        (rx_clk_15),
    .rx_rst_n_3      (rx_rst_n_15),
    .rx_valid_3      (rx_valid_15),
    .rx_data_3       (rx_data_15),
    .clk_core        (clk_port[3]),
    .core_reset      (core_reset),
    .core_restart    (core_restart[3]),
    .pack_slot       (pack_slot[3]),
    .pack_valid      (pack_valid[3]),
    .pack_data       (pack_data[3]),
    .lane_lock       (lane_lock[15:12]),
    .ring_clk        (clk_ring),
    .ring_reset      (ring_reset),
    .ring_in_valid   (hop_valid[3]),
    .ring_in_write   (hop_write[3]),
    .ring_in_ack     (hop_ack[3]),
    .ring_in_node    (hop_node[3]),
    .ring_in_addr    (hop_addr[3]),
    .ring_in_data    (hop_data[3]),
    .ring_out_valid  (hop_valid[4]),
    .ring_out_write  (hop_write[4]),
    .ring_out_ack    (hop_ack[4]),
    .ring_out_node   (hop_node[4]),
    .ring_out_addr   (hop_addr[4]),
    .ring_out_data   (hop_data[4]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in_core    (scan_in_port[42:36]),
    .scan_in_rx      (scan_in_port[46:43]),
    .scan_in_ring    (scan_in_port[47]),
    .scan_out_core   (scan_out_port[42:36]),
    .scan_out_rx     (scan_out_port[46:43]),
    .scan_out_ring   (scan_out_port[47])
  );

  // Write side
  write_calendar u_write_calendar (
    .clk           (clk_free),
    .core_reset    (core_reset),
    .pack_valid    (pack_valid),
    .read_grant    (read_grant),
    .pack_slot     (pack_slot),
    .slot_room     (slot_room),
    .write_enable  (write_enable),
    .write_address (write_address),
    .select_port1  (select_port1),
    .select_port2  (select_port2),
    .select_east   (select_east),
    .port_has_word (port_has_word)
  );

  write_bus u_write_bus (
    .port0_data   (pack_data[0]),
    .port1_data   (pack_data[1]),
    .port2_data   (pack_data[2]),
    .port3_data   (pack_data[3]),
    .select_port1 (select_port1),
    .select_port2 (select_port2),
    .select_east  (select_east),
    .write_data   (write_data)
  );

  // Slice cluster
  output_fifo u_output_fifo (
    .clk               (clk_cluster),
    .scan_en           (scan_en),
    .write_gate_enable (cluster_write),
    .read_gate_enable  (cluster_read),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data)
  );

`ifndef SYNTHESIS
  // Each slice enable must lie within its gate's enable
  slice_write_gated: assert property (@(posedge clk_free) write_enable |-> cluster_write);
  slice_read_gated: assert property (@(posedge clk_free) read_enable |-> cluster_read);
`endif

  // Read side
  read_scheduler u_read_scheduler (
    .clk              (clk_free),
    .core_reset       (core_reset),
    .core_reset_next  (core_reset_next),
    .credit_return    (credit_return),
    .port_has_word    (port_has_word),
    .read_data        (read_data),
    .credit_in        (credit_in),
    .credit_available (credit_available),
    .read_grant       (read_grant),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .credit_overflow  (credit_overflow),
    .out_valid        (out_valid),
    .out_port         (out_port),
    .out_data         (out_data)
  );

  // Register ring
  event_crossing #(.WIDTH(4)) u_overflow_crossing (
    .source_clk   (clk_free),
    .source_reset (core_reset),
    .source_event (credit_overflow),
    .target_clk   (clk_ring),
    .target_reset (ring_reset),
    .target_event (credit_overflow_ring)
  );

  ring_head u_ring_head (
    .clk             (clk_ring),
    .reset           (ring_reset),
    .in_valid        (ring_in_valid),
    .in_write        (ring_in_write),
    .in_ack          (ring_in_ack),
    .in_node         (ring_in_node),
    .in_addr         (ring_in_addr),
    .in_data         (ring_in_data),
    .out_valid       (hop_valid[0]),
    .out_write       (hop_write[0]),
    .out_ack         (hop_ack[0]),
    .out_node        (hop_node[0]),
    .out_addr        (hop_addr[0]),
    .out_data        (hop_data[0]),
    .gate_open       (gate_open),
    .lanes_locked    (lanes_locked),
    .credit_overflow (credit_overflow_ring),
    .port_enable     (port_enable)
  );

  assign ring_out_valid = hop_valid[4];
  assign ring_out_write = hop_write[4];
  assign ring_out_ack = hop_ack[4];
  assign ring_out_node = hop_node[4];
  assign ring_out_addr = hop_addr[4];
  assign ring_out_data = hop_data[4];

endmodule

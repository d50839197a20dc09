// Top-level testbench of the ingress packer

module ingress_packer_tb;

  import ingress_packer_tb_pkg::*;

  // Register map
  localparam int MARKER_INTERVAL = 'h00;
  localparam int LOCK_CONFIG     = 'h01;
  localparam int SILENT_LIMIT    = 'h02;
  localparam int LOCK_STATUS     = 'h08;
  localparam int LANE_MAP        = 'h09;
  localparam int SKEW            = 'h0A;
  localparam int DROP_COUNT      = 'h0B;
  localparam int ERROR           = 'h0C;
  localparam int RESTART_COUNT   = 'h0D;
  localparam int REALIGN_COUNT   = 'h0E;
  localparam int PORT_ENABLE     = 'h00;
  localparam int PORT_STATUS     = 'h08;
  localparam int TOP_ERROR       = 'h0C;

  localparam logic [31:0] LOCK_CONFIG_RESET = 32'h0000_2443;
  localparam logic [31:0] LOCK_CONFIG_FAST  = 32'h0000_2441;
  localparam longint FIRST_COLUMN = 4000;

  // Design ports
  logic          clk_core = 0;
  logic          core_rst_n = 0;
  logic [15:0]   rx_clk = '0;
  logic [15:0]   rx_rst_n = '0;
  logic [15:0]   rx_valid = '0;
  logic [63:0]   rx_data [16];
  logic          out_valid;
  logic [1:0]    out_port;
  logic [1023:0] out_data;
  logic [3:0]    credit_return;
  logic          ring_clk = 0;
  logic          ring_rst_n = 0;
  logic          ring_in_valid;
  logic          ring_in_write;
  logic          ring_in_ack;
  logic [2:0]    ring_in_node;
  logic [5:0]    ring_in_addr;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_ack;
  logic [2:0]    ring_out_node;
  logic [5:0]    ring_out_addr;
  logic [31:0]   ring_out_data;
  logic          scan_clk = 0;
  logic          scan_mode = 0;
  logic          scan_en = 0;
  logic [1:0]    scan_out_core;
  logic          scan_out_ring;
  logic [47:0]   scan_out_port;

  ingress_packer dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk[0]),   .rx_rst_n_0  (rx_rst_n[0]),  .rx_valid_0  (rx_valid[0]),  .rx_data_0  (rx_data[0]),
    .rx_clk_1       (rx_clk[1]),   .rx_rst_n_1  (rx_rst_n[1]),  .rx_valid_1  (rx_valid[1]),  .rx_data_1  (rx_data[1]),
    .rx_clk_2       (rx_clk[2]),   .rx_rst_n_2  (rx_rst_n[2]),  .rx_valid_2  (rx_valid[2]),  .rx_data_2  (rx_data[2]),
    .rx_clk_3       (rx_clk[3]),   .rx_rst_n_3  (rx_rst_n[3]),  .rx_valid_3  (rx_valid[3]),  .rx_data_3  (rx_data[3]),
    .rx_clk_4       (rx_clk[4]),   .rx_rst_n_4  (rx_rst_n[4]),  .rx_valid_4  (rx_valid[4]),  .rx_data_4  (rx_data[4]),
    .rx_clk_5       (rx_clk[5]),   .rx_rst_n_5  (rx_rst_n[5]),  .rx_valid_5  (rx_valid[5]),  .rx_data_5  (rx_data[5]),
    .rx_clk_6       (rx_clk[6]),   .rx_rst_n_6  (rx_rst_n[6]),  .rx_valid_6  (rx_valid[6]),  .rx_data_6  (rx_data[6]),
    .rx_clk_7       (rx_clk[7]),   .rx_rst_n_7  (rx_rst_n[7]),  .rx_valid_7  (rx_valid[7]),  .rx_data_7  (rx_data[7]),
    .rx_clk_8       (rx_clk[8]),   .rx_rst_n_8  (rx_rst_n[8]),  .rx_valid_8  (rx_valid[8]),  .rx_data_8  (rx_data[8]),
    .rx_clk_9       (rx_clk[9]),   .rx_rst_n_9  (rx_rst_n[9]),  .rx_valid_9  (rx_valid[9]),  .rx_data_9  (rx_data[9]),
    .rx_clk_10      (rx_clk[10]),  .rx_rst_n_10 (rx_rst_n[10]), .rx_valid_10 (rx_valid[10]), .rx_data_10 (rx_data[10]),
    .rx_clk_11      (rx_clk[11]),  .rx_rst_n_11 (rx_rst_n[11]), .rx_valid_11 (rx_valid[11]), .rx_data_11 (rx_data[11]),
    .rx_clk_12      (rx_clk[12]),  .rx_rst_n_12 (rx_rst_n[12]), .rx_valid_12 (rx_valid[12]), .rx_data_12 (rx_data[12]),
    .rx_clk_13      (rx_clk[13]),  .rx_rst_n_13 (rx_rst_n[13]), .rx_valid_13 (rx_valid[13]), .rx_data_13 (rx_data[13]),
    .rx_clk_14      (rx_clk[14]),  .rx_rst_n_14 (rx_rst_n[14]), .rx_valid_14 (rx_valid[14]), .rx_data_14 (rx_data[14]),
    .rx_clk_15      (rx_clk[15]),  .rx_rst_n_15 (rx_rst_n[15]), .rx_valid_15 (rx_valid[15]), .rx_data_15 (rx_data[15]),
    .out_valid      (out_valid),
    .out_port       (out_port),
    .out_data       (out_data),
    .credit_return  (credit_return),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in_core   (2'b00),
    .scan_in_ring   (1'b0),
    .scan_in_port   (48'd0),
    .scan_out_core  (scan_out_core),
    .scan_out_ring  (scan_out_ring),
    .scan_out_port  (scan_out_port)
  );

  // The ring runs on scan_clk while scan_mode is high, and ignores its reset
  logic ring_side_clk;

  assign ring_side_clk = scan_mode ? scan_clk : ring_clk;

  ring_master ring (
    .ring_clk       (ring_side_clk),
    .ring_rst_n     (ring_rst_n | scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  credit_decoder decoder (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .out_valid     (out_valid),
    .out_port      (out_port),
    .credit_return (credit_return)
  );

  packer_scoreboard scoreboard (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .out_valid  (out_valid),
    .out_port   (out_port),
    .out_data   (out_data)
  );

  // Run settings, filled in by each test before the lanes start
  int     interval[4];
  int     logical_of[16];
  int     skew_of[16];
  real    ppm_of[4];
  int     gap_of[4];
  longint phase_of[16];
  logic [31:0] lock_config_of[4];
  int     silent_limit_of[4];
  real    core_period_ns = 1.0;
  // The ring clock runs 0.8% slow. Its phase against the core clock then
  // moves by 80 ps a ring cycle, so the status pushes, which follow the ring
  // clock, meet the core clock at every phase in the course of a run.
  real    ring_period_ns = 10.08;
  bit     lanes_ready = 0;
  string  test_name;

  // Scan capture: the functional clocks park low and scan_clk runs at 10 ns
  bit     functional_stopped = 0;
  bit     scan_running = 0;

  // Clock scheduler
  //
  // All clocks come from one process that steps from edge to edge in
  // femtoseconds. One process per clock costs the simulator twenty times more.
  initial begin : clock_scheduler
    longint now_fs;
    longint step_fs;
    longint core_half_fs;
    longint ring_half_fs;
    longint core_next_fs;
    longint ring_next_fs;
    longint lane_next_fs[16];
    longint scan_next_fs;
    logic   valid;
    logic [63:0] data;

    for (int i = 0; i < 16; i++) begin
      rx_data[i] = '0;
    end
    wait (lanes_ready);
    now_fs = longint'($realtime * 1.0e6);
    core_half_fs = longint'(core_period_ns * 0.5e6);
    ring_half_fs = longint'(ring_period_ns * 0.5e6);
    core_next_fs = now_fs + core_half_fs;
    ring_next_fs = now_fs + 2_345_679;
    for (int i = 0; i < 16; i++) begin
      lanes[i].start_fs = now_fs + 100_000 + phase_of[i];
      lane_next_fs[i] = lanes[i].next_edge_fs();
    end
    scan_next_fs = 64'h7FFF_FFFF_FFFF_FFFF;

    forever begin
      if (scan_running && scan_next_fs == 64'h7FFF_FFFF_FFFF_FFFF) begin
        scan_next_fs = now_fs + 5_000_000;
      end
      step_fs = core_next_fs;
      if (scan_next_fs < step_fs) begin
        step_fs = scan_next_fs;
      end
      if (ring_next_fs < step_fs) begin
        step_fs = ring_next_fs;
      end
      for (int i = 0; i < 16; i++) begin
        if (lane_next_fs[i] < step_fs) begin
          step_fs = lane_next_fs[i];
        end
      end
      #(real'(step_fs - now_fs) * 1.0e-6);
      now_fs = step_fs;

      if (core_next_fs == now_fs) begin
        if (clk_core || !functional_stopped) begin
          clk_core = ~clk_core;
        end
        core_next_fs += core_half_fs;
      end
      if (ring_next_fs == now_fs) begin
        if (ring_clk || !functional_stopped) begin
          ring_clk = ~ring_clk;
        end
        ring_next_fs += ring_half_fs;
      end
      if (scan_next_fs == now_fs) begin
        scan_clk = ~scan_clk;
        scan_next_fs += 5_000_000;
      end
      for (int i = 0; i < 16; i++) begin
        if (lane_next_fs[i] == now_fs) begin
          if (rx_clk[i]) begin
            rx_clk[i] = 0;
            lane_next_fs[i] = lanes[i].next_edge_fs();
            lanes[i].next_word(lane_next_fs[i], valid, data);
            rx_valid[i] = valid;
            rx_data[i] = data;
            rx_rst_n[i] = !lanes[i].in_reset;
          end else begin
            if (!functional_stopped) begin
              rx_clk[i] = 1;
            end
            lane_next_fs[i] = lanes[i].next_edge_fs();
          end
        end
      end
    end
  end

  // Settings shared by most runs
  task automatic default_settings();
    for (int p = 0; p < 4; p++) begin
      interval[p] = 128;
      ppm_of[p] = 25.0 * p;
      gap_of[p] = 0;
      lock_config_of[p] = LOCK_CONFIG_FAST;
      silent_limit_of[p] = 4096;
    end
    for (int i = 0; i < 16; i++) begin
      logical_of[i] = i % 4;
      skew_of[i] = 0;
      phase_of[i] = (389_000 * i) % 1_200_000;
    end
  endtask

  function automatic void permute_maps();
    int maps[4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
    for (int i = 0; i < 16; i++) begin
      logical_of[i] = maps[i / 4][i % 4];
    end
  endfunction

  task automatic build_lanes();
    for (int p = 0; p < 4; p++) begin
      streams[p] = new(p, interval[p]);
    end
    for (int i = 0; i < 16; i++) begin
      lanes[i] = new(i, streams[i / 4], logical_of[i], FIRST_COLUMN - skew_of[i]);
      lanes[i].set_rate(ppm_of[i / 4]);
      lanes[i].gap_percent = gap_of[i / 4];
      lanes[i].in_reset = 1;
    end
    lanes_ready = 1;
  endtask

  // Reset every domain, then release ring, lanes and core in turn
  task automatic reset_all();
    wait (lanes_ready);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1;
    for (int i = 0; i < 16; i++) begin
      lanes[i].in_reset = 0;
    end
    @(negedge clk_core);
    core_rst_n <= 1;
    ring.checking = 1;
    scoreboard.enabled = 1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic configure_port(int p);
    void'(ring.send(p + 1, 1, MARKER_INTERVAL, 32'(interval[p])));
    void'(ring.send(p + 1, 1, LOCK_CONFIG, lock_config_of[p]));
    void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'(silent_limit_of[p])));
  endtask

  task automatic configure_all();
    for (int p = 0; p < 4; p++) begin
      configure_port(p);
    end
    ring.drain();
  endtask

  // Ports are enabled away from their markers. An acquisition armed between
  // the lanes' markers ends in the acquisition timeout, which the runs that
  // want it arrange on purpose.
  logic [3:0] enabled_mask = '0;

  function automatic bit between_markers(int p);
    for (int l = 0; l < 4; l++) begin
      longint column;
      longint position;
      column = lanes[4 * p + l].column;
      position = column - streams[p].marker_before(column - 1);
      if (position < 8 || position > streams[p].interval_at(column) - 32) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic enable_ports(logic [3:0] mask);
    logic [3:0] rising;
    real deadline;
    bit ready;
    rising = mask & ~enabled_mask;
    deadline = $realtime + 5000.0;
    while (rising != 4'h0) begin
      ready = 1;
      for (int p = 0; p < 4; p++) begin
        if (rising[p] && !between_markers(p)) begin
          ready = 0;
        end
      end
      if (ready) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("no moment away from the markers of ports %b within 5 us", rising));
        break;
      end
      @(posedge ring_clk);
    end
    enabled_mask = mask;
    ring.write(0, PORT_ENABLE, 32'(mask));
  endtask

  // Ports added one write at a time, each once it is away from its own
  // markers, which comes sooner than a moment that suits them all
  task automatic add_ports(logic [3:0] mask);
    logic [3:0] ready;
    real deadline;
    deadline = $realtime + 5000.0;
    while ((mask & ~enabled_mask) != 4'h0) begin
      ready = 4'h0;
      for (int p = 0; p < 4; p++) begin
        ready[p] = mask[p] && !enabled_mask[p] && between_markers(p);
      end
      if (ready != 4'h0) begin
        enabled_mask |= ready;
        void'(ring.send(0, 1, PORT_ENABLE, 32'(enabled_mask)));
      end else if ($realtime > deadline) begin
        fail($sformatf("no moment away from the markers of ports %b within 5 us", mask & ~enabled_mask));
        break;
      end
      @(posedge ring_clk);
    end
    ring.drain();
  endtask

  // One port on or off, the others as they are
  task automatic set_port_enable(int p, bit on);
    real deadline;
    deadline = $realtime + 5000.0;
    while (on && !between_markers(p)) begin
      if ($realtime > deadline) begin
        fail($sformatf("no moment away from the markers of port %0d within 5 us", p));
        break;
      end
      @(posedge ring_clk);
    end
    enabled_mask[p] = on;
    ring.write(0, PORT_ENABLE, 32'(enabled_mask));
  endtask

  // Waits, each bounded. A wait may count from a mark set before the
  // action that starts the words, which can come back faster than the ring
  // returns that action.
  longint words_mark[4];

  function automatic void mark_words();
    for (int p = 0; p < 4; p++) begin
      words_mark[p] = scoreboard.words[p];
    end
  endfunction

  task automatic wait_words(logic [3:0] mask, int count, real timeout_ns, string what, bit from_mark = 0);
    real deadline;
    bit done;
    longint start[4];
    deadline = $realtime + timeout_ns;
    for (int p = 0; p < 4; p++) begin
      start[p] = from_mark ? words_mark[p] : scoreboard.words[p];
    end
    forever begin
      done = 1;
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && (!scoreboard.synced[p] || scoreboard.words[p] - start[p] < count)) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      if ($realtime > deadline) begin
        dump_status(mask);
        fail($sformatf("%s: ports %b did not deliver %0d aligned words within %0.0f ns", what, mask, count, timeout_ns));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // Status of the ports, printed ahead of a failure
  task automatic dump_status(logic [3:0] mask);
    logic [31:0] value[5];
    int addresses[5] = '{LOCK_STATUS, ERROR, RESTART_COUNT, REALIGN_COUNT, DROP_COUNT};
    ring.read(0, PORT_STATUS, value[0]);
    note($sformatf("PORT_STATUS 0x%02h", value[0]));
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        for (int r = 0; r < 5; r++) begin
          ring.read(p + 1, addresses[r], value[r]);
        end
        note($sformatf("port %0d: LOCK_STATUS 0x%02h ERROR 0x%02h RESTART_COUNT %0d REALIGN_COUNT %0d DROP_COUNT %0d, %0d words",
                       p, value[0], value[1], value[2], value[3], value[4], scoreboard.words[p]));
      end
    end
  endtask

  task automatic wait_resyncs(int p, longint count, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (scoreboard.resyncs[p] < count) begin
      if ($realtime > deadline) begin
        dump_status(4'(1 << p));
        fail($sformatf("%s: port %0d aligned %0d times, expected %0d", what, p, scoreboard.resyncs[p], count));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // Just past a core edge, after every bench process at that edge has run
  task automatic core_step();
    @(posedge clk_core);
    #0.05;
  endtask

  // Just past a ring edge. A packet queued then is on ring_in in the cycle
  // that next_ring_in_cycle gives, and node n executes it n cycles later.
  task automatic ring_step();
    @(posedge ring_clk);
    #0.05;
  endtask

  function automatic longint next_ring_in_cycle();
    return ring.cycle + 1 + longint'(ring.send_queue.size());
  endfunction

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // Status copies follow the lane and core logic within 10 ring cycles
  task automatic settle();
    wait_ns(110.0);
  endtask

  function automatic logic [31:0] expected_map(int p);
    logic [31:0] value;
    value = '0;
    for (int l = 0; l < 4; l++) begin
      value[2 * l +: 2] = 2'(logical_of[4 * p + l]);
    end
    return value;
  endfunction

  // SKEW gives each lane's lead over the latest lane in words at the last
  // alignment, after the slips and whole words of wander of that time. The
  // lanes' clock phases may move each value by one either way, and the
  // latest lane reads 0.
  function automatic string skew_mismatch(int p, logic [31:0] value);
    int lag[4];
    int latest;
    int least;
    latest = -1000;
    for (int l = 0; l < 4; l++) begin
      lag[l] = skew_of[4 * p + l] + scoreboard.aligned_lag[p][l];
      if (lag[l] > latest) begin
        latest = lag[l];
      end
    end
    least = 255;
    for (int l = 0; l < 4; l++) begin
      int nominal;
      int reading;
      nominal = latest - lag[l];
      reading = int'(value[8 * l +: 8]);
      if (reading < nominal - 1 || reading > nominal + 1) begin
        return $sformatf("lane %0d reads %0d against %0d words", l, reading, nominal);
      end
      if (reading < least) begin
        least = reading;
      end
    end
    if (least != 0) begin
      return "no lane reads 0";
    end
    return "";
  endfunction

  task automatic check_skew(int p, string what);
    logic [31:0] value;
    string reason;
    ring.read(p + 1, SKEW, value);
    reason = skew_mismatch(p, value);
    if (reason != "") begin
      fail($sformatf("%s: SKEW reads 0x%08h, %s", what, value, reason));
    end
  endtask

  // Status of an aligned port with no event since reset
  task automatic check_clean_port(int p, string what);
    ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, {what, " LOCK_STATUS"});
    ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), {what, " LANE_MAP"});
    check_skew(p, what);
    ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, {what, " ERROR"});
    ring.expect_read(p + 1, DROP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, " DROP_COUNT"});
    ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h0, {what, " RESTART_COUNT"});
    ring.expect_read(p + 1, REALIGN_COUNT, 32'hFFFF, 32'h0, {what, " REALIGN_COUNT"});
  endtask

  // Event counts of an aligned port that has no error pending
  task automatic check_port_counts(int p, int restarts, int realigns, string what);
    ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'(restarts), $sformatf("port %0d RESTART_COUNT %s", p, what));
    ring.expect_read(p + 1, REALIGN_COUNT, 32'hFFFF, 32'(realigns), $sformatf("port %0d REALIGN_COUNT %s", p, what));
    ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR %s", p, what));
    ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS %s", p, what));
  endtask

  task automatic read_counter(int p, int addr, output int value);
    logic [31:0] data;
    ring.read(p + 1, addr, data);
    value = int'(data & 32'hFFFF);
  endtask

  // Stop every lane of the ports after one column, let the words out, and
  // check that each offered column left in order
  task automatic finish_traffic(logic [3:0] mask);
    longint stop[4];
    for (int p = 0; p < 4; p++) begin
      stop[p] = scoreboard.frontier(p) + 40;
      for (int l = 0; l < 4; l++) begin
        lanes[4 * p + l].stop_after = stop[p];
      end
    end
    decoder.hold_all(0);
    wait_ns(400.0);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        scoreboard.check_drained(p, stop[p]);
      end
    end
  endtask

  task automatic end_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    end
    $finish;
  endtask

  // Common start: lanes, resets, ring settings and enables
  task automatic bring_up(logic [3:0] enable_mask, real timeout_ns);
    build_lanes();
    reset_all();
    configure_all();
    enable_ports(enable_mask);
    wait_words(enable_mask, 2, timeout_ns, "bring-up");
  endtask

  // Runs

  task automatic test_normal();
    default_settings();
    permute_maps();
    interval = '{64, 100, 128, 160};
    ppm_of = '{0.0, 30.0, 60.0, 100.0};
    skew_of = '{0, 1, 3, 2,  5, 0, 2, 4,  0, 0, 3, 1,  2, 4, 0, 5};
    for (int p = 0; p < 4; p++) begin
      lock_config_of[p] = LOCK_CONFIG_RESET;
    end
    decoder.latency_max = 4;
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 40, 4000.0, "normal traffic");

    for (int p = 0; p < 4; p++) begin
      check_clean_port(p, $sformatf("port %0d", p));
      ring.expect_read(p + 1, MARKER_INTERVAL, 32'hFFFF_FFFF, 32'(interval[p]), "MARKER_INTERVAL read-back");
      ring.expect_read(p + 1, LOCK_CONFIG, 32'hFFFF_FFFF, LOCK_CONFIG_RESET, "LOCK_CONFIG read-back");
      ring.expect_read(p + 1, SILENT_LIMIT, 32'hFFFF_FFFF, 32'd4096, "SILENT_LIMIT read-back");
    end
    ring.expect_read(0, PORT_ENABLE, 32'hFFFF_FFFF, 32'hF, "PORT_ENABLE read-back");
    ring.expect_read(0, PORT_STATUS, 32'hFFFF_FFFF, 32'hFF, "PORT_STATUS");
    ring.expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 32'h0, "TOP_ERROR");

    // Reserved bits, unknown addresses, read-only registers and absent nodes
    ring.write(1, LOCK_CONFIG, 32'hFFFF_E443);
    ring.expect_read(1, LOCK_CONFIG, 32'hFFFF_FFFF, 32'h0000_2443, "LOCK_CONFIG reserved bits");
    ring.write(1, LOCK_CONFIG, LOCK_CONFIG_RESET);
    ring.write(2, 'h3F, 32'hFFFF_FFFF);
    ring.expect_read(2, 'h3F, 32'hFFFF_FFFF, 32'h0, "unknown partition address");
    ring.write(0, 'h21, 32'hFFFF_FFFF);
    ring.expect_read(0, 'h21, 32'hFFFF_FFFF, 32'h0, "unknown top address");
    ring.write(3, LOCK_STATUS, 32'h0);
    ring.expect_read(3, LOCK_STATUS, 32'h3F, 32'h1F, "LOCK_STATUS after a write");
    ring.write(0, PORT_ENABLE, 32'hFFFF_FFFF);
    ring.expect_read(0, PORT_ENABLE, 32'hFFFF_FFFF, 32'hF, "PORT_ENABLE reserved bits");
    void'(ring.send(4, 1, SILENT_LIMIT, 32'd3000));
    void'(ring.send(4, 0, SILENT_LIMIT, '0));
    void'(ring.send(4, 1, SILENT_LIMIT, 32'd4096));
    void'(ring.send(4, 0, SILENT_LIMIT, '0));
    ring.drain();
    if (ring.read_value[ring.next_tag - 3] !== 32'd3000 || ring.read_value[ring.next_tag - 1] !== 32'd4096) begin
      fail("back-to-back writes and reads of one register did not execute in order");
    end
    void'(ring.send(5, 0, MARKER_INTERVAL, 32'h1234_5678));
    void'(ring.send(7, 1, LOCK_CONFIG, 32'h0000_0001));
    ring.drain();
    ring.expect_read(4, LOCK_CONFIG, 32'hFFFF_FFFF, LOCK_CONFIG_RESET, "node 4 after a packet beyond the ring");

    wait_words(4'hF, 20, 3000.0, "normal traffic after register checks");

    for (int p = 0; p < 4; p++) begin
      setting_latency(p);
    end
    wait_words(4'hF, 20, 3000.0, "normal traffic after the setting latency checks");

    fork
      remap_port(0, 8);
      remap_port(1, 8);
      remap_port(2, 8);
      remap_port(3, 8);
    join
    wait_words(4'hF, 20, 3000.0, "normal traffic after new lane maps");
    finish_traffic(4'hF);
  endtask

  // Latency of a written setting
  //
  // Node p + 1 takes a write on the ring edge that samples it at its
  // partition's ring_in, p + 2 ring cycles after the edge on which the packet
  // is handed to the master. From that edge, lane and core edges are counted
  // from 1. The edge is kept 50 ps clear of the counted clock, so the first
  // synchronizer flop takes the toggle on edge 1 and the earliest and latest
  // edge coincide.
  localparam longint EDGE_CLEARANCE_FS = 50_000;

  // The time goes through a real variable, because Verilator truncates
  // $realtime to whole nanoseconds inside a longint conversion
  function automatic longint now_fs();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1.0e6);
  endfunction

  function automatic longint ring_cycle_fs();
    return 2 * longint'(ring_period_ns * 0.5e6);
  endfunction

  function automatic longint core_cycle_fs();
    return 2 * longint'(core_period_ns * 0.5e6);
  endfunction

  function automatic longint lane_clearance(int lane, longint time_fs);
    longint next_edge;
    longint last_edge;
    next_edge = lanes[lane].rising_edge_fs(lanes[lane].rising_edge_after(time_fs)) - time_fs;
    last_edge = time_fs - lanes[lane].rising_edge_fs(lanes[lane].rising_edge_after(time_fs) - 2);
    return (next_edge < last_edge) ? next_edge : last_edge;
  endfunction

  // Core edges lie on a grid from a recorded rising edge
  longint core_origin_fs;

  function automatic longint core_edge_after(longint time_fs);
    return core_origin_fs + ((time_fs - core_origin_fs) / core_cycle_fs() + 1) * core_cycle_fs();
  endfunction

  function automatic longint core_clearance(longint time_fs);
    longint offset;
    offset = (time_fs - core_origin_fs) % core_cycle_fs();
    return (offset < core_cycle_fs() - offset) ? offset : core_cycle_fs() - offset;
  endfunction

  // Lane edge j after a ring edge, j from 1
  function automatic longint lane_edge(int lane, longint ring_fs, int j);
    return lanes[lane].rising_edge_fs(lanes[lane].rising_edge_after(ring_fs) + 2 * (j - 1));
  endfunction

  // A lane decides on a marker two edges after the one that presents it
  function automatic longint marker_decision(int lane, longint marker);
    longint number;
    if (lanes[lane].arrival_of(marker) >= 0) begin
      number = lanes[lane].rising_edge_after(lanes[lane].arrival_of(marker) - 1);
    end else begin
      number = lanes[lane].column_edge(marker);
    end
    return lanes[lane].rising_edge_fs(number + 4);
  endfunction

  // The core reads a column on the third core edge after the one that takes
  // the latest lane's write pointer, and the lane writes it one edge after
  // presenting it
  function automatic longint column_write(int p, longint column);
    longint written;
    written = 0;
    for (int l = 0; l < 4; l++) begin
      longint number;
      longint time_fs;
      number = lanes[4 * p + l].column_edge(column);
      if (number < 0) begin
        return -1;
      end
      time_fs = lanes[4 * p + l].rising_edge_fs(number + 2);
      if (time_fs > written) begin
        written = time_fs;
      end
    end
    return written;
  endfunction

  function automatic longint column_read(int p, longint column);
    longint written;
    written = column_write(p, column);
    return (written < 0) ? -1 : core_edge_after(written) + 3 * core_cycle_fs();
  endfunction

  task automatic setting_latency(int p);
    int restarts;
    for (int l = 0; l < 4; l++) begin
      if (!lanes[4 * p + l].phase_at_rest()) begin
        fail($sformatf("lane %0d wanders, so its edges cannot be predicted for the setting latency", 4 * p + l));
        return;
      end
    end
    read_counter(p, RESTART_COUNT, restarts);
    lane_setting_latency(p);

    // Three writes each, so the second pass flips the toggle the other way
    core_setting_latency(p);
    core_setting_latency(p);
    settle();
    check_port_counts(p, restarts, 0, "after the setting latency checks");
  endtask

  // SILENT_LIMIT in the lane logic, in force from lane edge 4. Each step
  // holds every lane of the port back for some words around the write, so
  // that the silent count reaches the lower of the two limits on chosen
  // edges only: edges 2 and 3 for the new, lower limit of steps 0 and 1, and
  // edges 4 and 5 for the old, lower limit of steps 2 and 3. Either would drop
  // lock if the limit changed an edge early or late. The steps flip the
  // settings toggle both ways.
  task automatic lane_setting_latency(int p);
    int limit[4] = '{8, 4, 6, 4096};
    int first_silent[4] = '{-8, -4, -2, -4};
    int silent_words[4] = '{9, 5, 5, 7};
    string effect[4] = '{"a lower SILENT_LIMIT used before lane edge 4", "a lower SILENT_LIMIT used before lane edge 4",
                         "the old, lower SILENT_LIMIT still used on lane edge 4",
                         "the old, lower SILENT_LIMIT still used on lane edge 4"};
    for (int step = 0; step < 4; step++) begin
      longint write_fs;
      logic [31:0] status;
      real deadline;
      ring.drain();
      deadline = $realtime + 500.0;
      forever begin
        bit clear;
        @(posedge ring_clk);
        write_fs = now_fs() + longint'(p + 2) * ring_cycle_fs();
        clear = 1;
        for (int l = 0; l < 4; l++) begin
          if (lane_clearance(4 * p + l, write_fs) < EDGE_CLEARANCE_FS) begin
            clear = 0;
          end
        end
        if (clear || $realtime > deadline) begin
          break;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("port %0d: no ring edge clear of the lane edges within 500 ns", p));
        return;
      end

      for (int l = 0; l < 4; l++) begin
        int lane;
        lane = 4 * p + l;
        lanes[lane].hold_from_fs = lane_edge(lane, write_fs, first_silent[step]);
        lanes[lane].hold_until_fs = lane_edge(lane, write_fs, first_silent[step] + silent_words[step]);
      end
      void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'(limit[step])));
      wait_ns(real'(write_fs - now_fs()) * 1.0e-6 + 12.0);
      for (int l = 0; l < 4; l++) begin
        lanes[4 * p + l].hold_from_fs = -1;
        lanes[4 * p + l].hold_until_fs = -1;
      end

      ring.read(p + 1, LOCK_STATUS, status);
      if (status[3:0] !== 4'hF) begin
        fail($sformatf("port %0d LOCK_STATUS 0x%02h after SILENT_LIMIT %0d was written: lanes dropped lock, as with %s",
                       p, status, limit[step], effect[step]));
      end
    end
  endtask

  // MARKER_INTERVAL in the core logic, in force from core edge 5. In lock the
  // core wraps its column count on the read whose count equals I - 1. Three
  // writes go out in consecutive ring cycles in the middle of a marker
  // period: A, A - 1 and the port's own interval. A is chosen so that the
  // reads of counts A - 2 and A - 1 fall on core edges 4 and 5 of the second
  // write. A - 1 would wrap the first read if it were used an edge early, and
  // A would wrap the second if it were still used an edge late. A wrap strips
  // a payload column and restarts the port. The lanes use the interval only
  // at their markers, which fall outside the three writes.
  task automatic core_setting_latency(int p);
    longint first_fs;
    longint second_fs;
    longint third_fs;
    longint column;
    longint marker;
    longint next_marker;
    int count;
    bit found;
    real deadline;
    @(posedge clk_core);
    core_origin_fs = now_fs();
    ring.drain();
    deadline = $realtime + 2000.0;
    found = 0;
    while (!found && $realtime < deadline) begin
      longint edge_one;
      longint first_column;
      @(posedge ring_clk);
      first_fs = now_fs() + longint'(p + 2) * ring_cycle_fs();
      second_fs = first_fs + ring_cycle_fs();
      third_fs = second_fs + ring_cycle_fs();
      if (core_clearance(second_fs) < EDGE_CLEARANCE_FS) begin
        continue;
      end
      edge_one = core_edge_after(second_fs);

      // Reads of two consecutive columns on edges 4 and 5
      first_column = lanes[4 * p].column;
      for (int l = 1; l < 4; l++) begin
        if (lanes[4 * p + l].column < first_column) begin
          first_column = lanes[4 * p + l].column;
        end
      end
      column = -1;
      for (longint c = first_column; c < first_column + 100; c++) begin
        if (column_read(p, c) == edge_one + 3 * core_cycle_fs()) begin
          column = c;
          break;
        end
      end
      if (column < 0 || column_read(p, column + 1) != edge_one + 4 * core_cycle_fs()
          || core_clearance(column_write(p, column)) < EDGE_CLEARANCE_FS
          || core_clearance(column_write(p, column + 1)) < EDGE_CLEARANCE_FS) begin
        continue;
      end

      // Counts and markers around them
      marker = streams[p].marker_before(column);
      next_marker = streams[p].marker_at_or_after(column + 1);
      count = int'(column - marker);
      if (count + 1 < 16 || next_marker <= column + 1) begin
        continue;
      end
      found = 1;
      for (int l = 0; l < 4; l++) begin
        int lane;
        lane = 4 * p + l;
        if (marker_decision(lane, marker) >= lane_edge(lane, first_fs, 3)
            || marker_decision(lane, next_marker) <= lane_edge(lane, third_fs, 7)) begin
          found = 0;
        end
      end
      if (column_read(p, next_marker - 2) <= core_edge_after(third_fs) + 6 * core_cycle_fs()) begin
        found = 0;
      end
    end
    if (!found) begin
      fail($sformatf("port %0d: no ring cycle for the MARKER_INTERVAL latency within 2 us", p));
      return;
    end

    note($sformatf("port %0d: MARKER_INTERVAL %0d then %0d, reads of columns %0d and %0d (counts %0d and %0d) on core edges 4 and 5",
                   p, count + 2, count + 1, column, column + 1, count, count + 1));
    void'(ring.send(p + 1, 1, MARKER_INTERVAL, 32'(count + 2)));
    void'(ring.send(p + 1, 1, MARKER_INTERVAL, 32'(count + 1)));
    void'(ring.send(p + 1, 1, MARKER_INTERVAL, 32'(interval[p])));
    ring.drain();
    ring.expect_read(p + 1, MARKER_INTERVAL, 32'hFFFF_FFFF, 32'(interval[p]), "MARKER_INTERVAL after the latency check");
    wait_words(4'(1 << p), 20, 2000.0, $sformatf("port %0d after the MARKER_INTERVAL latency check", p));
  endtask

  // A port disabled, given a new lane map by its transmitter and enabled
  // again, over and over. LANE_MAP and SKEW must follow every alignment.
  task automatic remap_port(int p, int times);
    int maps[6][4] = '{'{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0}, '{0, 2, 1, 3}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};
    for (int k = 0; k < times; k++) begin
      longint words;
      real deadline;
      set_port_enable(p, 0);
      for (int l = 0; l < 4; l++) begin
        logical_of[4 * p + l] = maps[(k + p) % 6][l];
        lanes[4 * p + l].logical = logical_of[4 * p + l];
      end
      scoreboard.expect_realign(p);
      words = scoreboard.words[p];
      set_port_enable(p, 1);
      deadline = $realtime + 2000.0;
      while (scoreboard.words[p] == words && $realtime < deadline) begin
        @(posedge clk_core);
      end
      if (scoreboard.words[p] == words) begin
        fail($sformatf("port %0d did not align with lane map %0d within 2 us", p, k));
      end
      settle();
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP after new map %0d", p, k));
      check_skew(p, $sformatf("port %0d after new map %0d", p, k));
    end
  endtask

  task automatic test_skew_small();
    default_settings();
    permute_maps();
    interval = '{64, 64, 96, 96};
    gap_of = '{15, 20, 15, 25};
    skew_of = '{0, 0, 0, 0,  0, 1, 1, 0,  2, 0, 1, 2,  0, 2, 2, 1};
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 40, 4000.0, "traffic with read bubbles");
    for (int p = 0; p < 4; p++) begin
      check_clean_port(p, $sformatf("port %0d", p));
    end
    status_at_close_sweep();
    finish_traffic(4'hF);
  endtask

  // Enable one port once its first lane has passed a marker, so that the
  // acquisition starts between the lanes' markers. The enable takes about
  // 6 ns from the ring edge to the pointer reload.

  task automatic enable_between_markers(int p, int lead_lane, int words_after);
    longint seen;
    real target;
    seen = lanes[lead_lane].last_marker_column;
    while (lanes[lead_lane].last_marker_column == seen) begin
      @(posedge clk_core);
    end
    target = real'(lanes[lead_lane].last_marker_fs) * 1.0e-6
             + real'(words_after) * LANE_PERIOD_PS * 1.0e-3 - 6.0;
    while ($realtime < target - 15.0) begin
      @(posedge ring_clk);
    end
    enabled_mask[p] = 1;
    void'(ring.send(0, 1, PORT_ENABLE, 32'(enabled_mask)));
  endtask

  task automatic wait_lanes_locked(logic [3:0] mask, real timeout_ns);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      ring.read(0, PORT_STATUS, status);
      if ((status[7:4] & mask) == mask) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("lanes of ports %b not locked within %0.0f ns (PORT_STATUS 0x%02h)", mask, timeout_ns, status));
        break;
      end
    end
  endtask

  task automatic test_skew_large();
    logic [31:0] value;
    default_settings();
    interval = '{1024, 1024, 1024, 1024};
    skew_of = '{0, 0, 0, 100,  0, 50, 100, 0,  100, 0, 0, 0,  0, 100, 50, 0};
    logical_of = '{3, 1, 0, 2,  0, 1, 2, 3,  2, 3, 1, 0,  1, 0, 3, 2};

    // The latest lane of each port runs 0.2 to 0.95 of a word later in phase
    // than the others, so that the reads between the markers can reach
    // 103 once its wander adds 2 words
    for (int i = 0; i < 16; i++) begin
      phase_of[i] = 300_000 * (i / 4);
    end
    phase_of[3] += 241_000;
    phase_of[6] += 542_000;
    phase_of[8] += 843_000;
    phase_of[13] += 1_144_000;
    build_lanes();
    for (int i = 0; i < 16; i++) begin
      lanes[i].column = 4096 - 260 + 200 * (i / 4) - skew_of[i];
    end
    reset_all();
    configure_all();
    wait_lanes_locked(4'hF, 4000.0);

    fork
      enable_between_markers(0, 0, 50);
      enable_between_markers(1, 4, 25);
      enable_between_markers(2, 9, 50);
      enable_between_markers(3, 12, 25);
    join
    ring.drain();
    wait_words(4'hF, 4, 4000.0, "acquisition after the timeout");

    for (int p = 0; p < 4; p++) begin
      check_skew(p, $sformatf("port %0d", p));
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP", p));
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h10, $sformatf("port %0d ERROR after the timeout", p));
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h1, $sformatf("port %0d RESTART_COUNT", p));
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS", p));
      ring.write(p + 1, 'h05, 32'hFFFF_FFFF);
      ring.write(p + 1, 'h3F, 32'hFFFF_FFFF);
      ring.write(p + 1, LOCK_STATUS, 32'hFFFF_FFFF);
      ring.write(p + 1, DROP_COUNT, 32'hFFFF_FFFF);
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h10, $sformatf("port %0d ERROR after writes to other addresses", p));
      ring.write(p + 1, ERROR, 32'hEF);
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h10, $sformatf("port %0d ERROR after writing zero to its set bit", p));
      ring.write(p + 1, ERROR, 32'h10);
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR after clearing", p));
    end
    wait_words(4'hF, 40, 3000.0, "traffic at 100 words of skew");
    acquisition_limit();
    finish_traffic(4'hF);
  endtask

  // The shortest legal interval at full skew. The timeout is 104 reads and
  // the largest lane offset 103 (100 words of skew, 2 of wander and 1 of
  // quantization), so I >= 104 + 103 + 10 gives 217. The latest lane of each
  // port wanders 2 words later first, and each port then acquires from
  // points spread over the period. Armed between its lanes' markers it must
  // time out once and align at the next marker, and armed elsewhere it must
  // align at once. +limit_interval=N repeats the run at another interval.
  int limit_interval = 217;
  int limit_restarts[4];

  // Words after the leading lane's marker at which each acquisition is
  // armed. The acquisition starts about 10 words after the arming point,
  // and the latest lane's marker comes 102 or 103 reads after the leading
  // one's.
  int limit_arming[4] = '{20, 70, 160, 185};

  task automatic acquisition_limit();
    int leading[4] = '{0, 4, 9, 12};
    int latest[4] = '{3, 6, 8, 13};
    longint change[4];
    void'($value$plusargs("limit_interval=%d", limit_interval));
    note($sformatf("marker interval %0d at 100 words of skew", limit_interval));

    // New interval from a marker that every lane reaches after the write.
    // A lane that takes the setting one marker early misses UNLOCK_COUNT
    // markers and locks again, all within eight periods.
    enable_ports(4'h0);
    for (int p = 0; p < 4; p++) begin
      void'(ring.send(p + 1, 1, MARKER_INTERVAL, 32'(limit_interval)));
    end
    ring.drain();
    for (int p = 0; p < 4; p++) begin
      interval[p] = limit_interval;
      change[p] = streams[p].change_interval(scoreboard.frontier(p) + 300, limit_interval);
      wander_lane(latest[p], 2.0);
    end
    for (int p = 0; p < 4; p++) begin
      while (lanes[latest[p]].column < change[p] + 8 * limit_interval) begin
        @(posedge ring_clk);
      end
    end
    wait_lanes_locked(4'hF, 3000.0);

    fork
      limit_sweep(0, leading[0]);
      limit_sweep(1, leading[1]);
      limit_sweep(2, leading[2]);
      limit_sweep(3, leading[3]);
    join

    // The wander goes back and comes again in lock, which must change nothing
    for (int p = 0; p < 4; p++) begin
      scoreboard.forbid_realign(p);
      lanes[latest[p]].phase_target_fs = 0;
    end
    wait_words(4'hF, 40, 3000.0, "traffic at the interval limit as the wander returns");
    for (int p = 0; p < 4; p++) begin
      wander_lane(latest[p], 2.0);
    end
    wait_words(4'hF, 40, 3000.0, "traffic at the interval limit under wander");
    settle();
    for (int p = 0; p < 4; p++) begin
      check_port_counts(p, limit_restarts[p], 0, "under wander at the interval limit");
    end

    // Ports 0 and 2, whose latest lane is alone, eight words below the limit
    fork
      below_limit(0, leading[0], latest[0]);
      below_limit(2, leading[2], latest[2]);
    join
  endtask

  // Below the limit the restart after a timeout can end after the leading
  // lane's next marker. The latest lane's marker is then found first again,
  // and the port times out in every period. Armed ahead of the leading
  // lane's marker it still aligns, because the timeout exceeds the offset.
  localparam int BELOW_LIMIT = 209;

  task automatic below_limit(int p, int lead_lane, int latest_lane);
    longint change;
    longint words;
    int restarts;
    int count;
    real deadline;
    string what;
    what = $sformatf("port %0d at an interval of %0d", p, BELOW_LIMIT);

    set_port_enable(p, 0);
    ring.write(p + 1, MARKER_INTERVAL, 32'(BELOW_LIMIT));
    interval[p] = BELOW_LIMIT;
    change = streams[p].change_interval(scoreboard.frontier(p) + 300, BELOW_LIMIT);
    while (lanes[latest_lane].column < change + 8 * BELOW_LIMIT) begin
      @(posedge ring_clk);
    end
    wait_lanes_locked(4'(1 << p), 2000.0);

    // Armed between the markers: a timeout in every period, and no word
    read_counter(p, RESTART_COUNT, restarts);
    words = scoreboard.words[p];
    enable_between_markers(p, lead_lane, 20);
    wait_ns(4.0 * real'(BELOW_LIMIT) * LANE_PERIOD_PS * 1.0e-3);
    read_counter(p, RESTART_COUNT, count);
    if (scoreboard.words[p] != words) begin
      fail($sformatf("%s armed between its markers: aligned", what));
    end
    if (count - restarts < 3) begin
      fail($sformatf("%s armed between its markers: %0d restarts in four marker periods, expected 3 or more",
                     what, count - restarts));
    end
    ring.expect_read(p + 1, ERROR, 32'hFF, 32'h10, {what, " armed between its markers: ERROR"});
    ring.expect_read(p + 1, LOCK_STATUS, 32'h1F, 32'h0F, {what, " armed between its markers: LOCK_STATUS"});
    set_port_enable(p, 0);
    ring.write(p + 1, ERROR, 32'hFF);

    // Armed ahead of the leading lane's marker: aligned at once
    read_counter(p, RESTART_COUNT, restarts);
    scoreboard.expect_realign(p);
    words = scoreboard.words[p];
    enable_between_markers(p, lead_lane, 160);
    deadline = $realtime + real'(BELOW_LIMIT) * LANE_PERIOD_PS * 1.0e-3 + 200.0;
    while (scoreboard.words[p] == words && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (scoreboard.words[p] == words) begin
      fail($sformatf("%s armed ahead of its leading marker: no word within one marker period", what));
    end
    settle();
    check_port_counts(p, restarts, 0, $sformatf("at an interval of %0d armed ahead of its leading marker", BELOW_LIMIT));
    check_skew(p, what);
  endtask

  task automatic limit_sweep(int p, int lead_lane);
    read_counter(p, RESTART_COUNT, limit_restarts[p]);
    foreach (limit_arming[k]) begin
      longint words;
      real deadline;
      logic [31:0] error;
      bit between;
      string what;
      between = limit_arming[k] < 100;
      what = $sformatf("port %0d armed %0d words after its marker at an interval of %0d", p, limit_arming[k],
                       limit_interval);
      set_port_enable(p, 0);
      wait_ns(30.0);
      scoreboard.expect_realign(p);
      words = scoreboard.words[p];
      enable_between_markers(p, lead_lane, limit_arming[k]);

      // One timeout costs one period more
      deadline = $realtime + 2.0 * real'(limit_interval) * LANE_PERIOD_PS * 1.0e-3 + 200.0;
      while (scoreboard.words[p] == words && $realtime < deadline) begin
        @(posedge clk_core);
      end
      if (scoreboard.words[p] == words) begin
        dump_status(4'(1 << p));
        fail($sformatf("%s: no word within %0d marker periods", what, between ? 2 : 1));
        continue;
      end
      settle();
      ring.read(p + 1, ERROR, error);
      if (error[7:0] !== (between ? 8'h10 : 8'h00)) begin
        fail($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", what, error[7:0], between ? 8'h10 : 8'h00));
      end
      limit_restarts[p] += int'(between);
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'(limit_restarts[p]), {what, ": RESTART_COUNT"});
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, {what, ": LOCK_STATUS"});
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), {what, ": LANE_MAP"});
      check_skew(p, what);
      ring.write(p + 1, ERROR, 32'hFF);
    end
  endtask

  // Wander moves a lane's clock phase, slips move its words
  task automatic wander_lane(int lane, real words);
    lanes[lane].phase_step_fs = longint'(lanes[lane].half_period_fs / 32.0);
    lanes[lane].phase_target_fs = longint'(words * 2.0 * lanes[lane].half_period_fs);
  endtask

  task automatic slip_lane(int lane, int words);
    longint marker;
    int p;
    p = lane / 4;
    marker = streams[p].marker_at_or_after(lanes[lane].column + 8);
    lanes[lane].slip_marker = marker;
    lanes[lane].slip_words = words;
    scoreboard.add_damage(p, marker - 2, marker + 2);
    note($sformatf("lane %0d slips %0d words at marker column %0d", lane, words, marker));
  endtask

  task automatic test_wander();
    int words[4] = '{1, -1, 2, -2};
    default_settings();
    permute_maps();
    interval = '{112, 100, 96, 120};
    skew_of = '{0, 2, 1, 0,  3, 0, 0, 1,  0, 1, 2, 0,  1, 0, 0, 2};
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 10, 3000.0, "traffic before wander");

    // Every lane's arrival moves by up to two words and back
    for (int i = 0; i < 16; i++) begin
      wander_lane(i, real'((i * 7) % 5) * 0.5);
    end
    wait_words(4'hF, 60, 3000.0, "traffic under wander");
    for (int i = 0; i < 16; i++) begin
      lanes[i].phase_target_fs = 0;
    end
    wait_words(4'hF, 40, 3000.0, "traffic after wander");
    for (int p = 0; p < 4; p++) begin
      check_clean_port(p, $sformatf("port %0d after wander", p));
    end

    // Each lane of each port gains or loses one or two words in turn
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        slip_lane(4 * p + (p + round) % 4, words[(p + round) % 4]);
      end
      wait_words(4'hF, 80, 4000.0, "traffic after slips");
    end

    // A lane that sends its marker three times. The copies lie in the
    // marker window after the period was already a hit, so they must be
    // ignored, and the lane two words late is realigned at the next marker.
    // Its payload up to there cannot be exact.
    for (int p = 0; p < 4; p++) begin
      int lane;
      longint marker;
      lane = 4 * p + (p + 1) % 4;
      marker = streams[p].marker_at_or_after(scoreboard.frontier(p) + 8);
      lanes[lane].repeat_marker = marker;
      lanes[lane].repeat_count = 2;
      scoreboard.add_damage(p, marker, marker + interval[p] + 2);
      note($sformatf("lane %0d sends its marker of column %0d three times", lane, marker));
    end
    wait_words(4'hF, 100, 4000.0, "traffic after a repeated marker");

    // A second marker one or two words after a hit, in place of a payload
    // word. The hit has closed the window, so lane and controller ignore it,
    // and its column goes out as payload with every other column exact.
    for (int p = 0; p < 4; p++) begin
      int lane;
      longint column;
      lane = 4 * p + (p + 2) % 4;
      column = streams[p].marker_at_or_after(scoreboard.frontier(p) + 8) + 1 + p % 2;
      lanes[lane].extra_marker_columns.push_back(column);
      scoreboard.add_damage(p, column, column);
      note($sformatf("lane %0d sends a second marker in column %0d", lane, column));
    end
    wait_words(4'hF, 60, 3000.0, "traffic after a second marker in the window");
    settle();
    for (int p = 0; p < 4; p++) begin
      check_port_counts(p, 0, 5, "after five slips and a second marker");
    end

    // With DRIFT_LIMIT at 1 the window opens one column ahead of the marker
    // column, so a lane that loses one word is realigned and not missed. A
    // MISS_LIMIT of 1 turns any miss into a restart, which the counts show.
    set_lock_config(32'h0000_1141);
    for (int p = 0; p < 4; p++) begin
      slip_lane(4 * p + (p + 3) % 4, -1);
    end
    wait_words(4'hF, 60, 3000.0, "traffic after a slip at a DRIFT_LIMIT of 1");

    // The second marker again, one word after a hit, on a lane that pauses
    // after the marker. Its column is then read well after the hit, and must
    // still be ignored although it lies inside the window.
    fork
      paused_second_marker(0);
      paused_second_marker(1);
      paused_second_marker(2);
      paused_second_marker(3);
    join
    wait_words(4'hF, 60, 3000.0, "traffic after a paused second marker at a DRIFT_LIMIT of 1");
    settle();
    for (int p = 0; p < 4; p++) begin
      check_port_counts(p, 0, 6, "after a slip and a second marker at a DRIFT_LIMIT of 1");
    end
    finish_traffic(4'hF);
  endtask

  task automatic paused_second_marker(int p);
    int lane;
    longint marker;
    lane = (p + 2) % 4;
    marker = streams[p].marker_at_or_after(scoreboard.frontier(p) + 8);
    lanes[4 * p + lane].extra_marker_columns.push_back(marker + 1);
    scoreboard.add_damage(p, marker + 1, marker + 1);
    note($sformatf("lane %0d pauses after its marker of column %0d and then sends a second marker", 4 * p + lane, marker));
    stall_lane_at(p, lane, marker);
  endtask

  // Core reset alone: lanes and ring run on, every port acquires again. Short
  // pulses of each length follow.
  localparam int RESET_PULSES = 4;

  task automatic test_core_reset();
    default_settings();
    permute_maps();
    interval = '{64, 96, 128, 80};
    skew_of = '{0, 3, 1, 0,  2, 0, 0, 1,  0, 4, 2, 0,  1, 0, 0, 2};
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 30, 3000.0, "traffic before core reset");

    // Credits during reset and up to cycle r+2 must be refused
    @(negedge clk_core);
    decoder.stray_credits_in_reset = 1;
    core_rst_n <= 0;
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    repeat (24) @(negedge clk_core);
    decoder.hold_all(1);
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 1;
    end
    core_rst_n <= 1;
    repeat (3) @(posedge clk_core);
    decoder.give(4'hF);
    @(posedge clk_core);
    decoder.stray_credits_in_reset = 0;
    note("core reset released, one credit per port in the first accepted cycle");

    // One credit each, so exactly one word each
    wait_words(4'hF, 1, 3000.0, "first word after core reset");
    repeat (200) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (decoder.words[p] == 0) begin
        fail($sformatf("port %0d: no word for the credit of the first cycle after core reset", p));
      end
    end
    decoder.hold_all(0);
    wait_words(4'hF, 30, 3000.0, "traffic after core reset");
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 0;
    end
    wait_words(4'hF, 20, 3000.0, "traffic after core reset without drops");
    for (int p = 0; p < 4; p++) begin
      if (decoder.slot_phase[p] < 0) begin
        fail($sformatf("port %0d: no word showed its write slot after the core reset", p));
      end
    end

    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, MARKER_INTERVAL, 32'hFFFF, 32'(interval[p]), $sformatf("port %0d setting kept", p));
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS", p));
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h0, $sformatf("port %0d RESTART_COUNT", p));
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR", p));
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP", p));
    end
    ring.expect_read(0, PORT_ENABLE, 32'hF, 32'hF, "PORT_ENABLE kept");
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR");

    for (int length = 1; length <= 4; length++) begin
      for (int k = 0; k < RESET_PULSES; k++) begin
        reset_pulse(length, k);
      end
      note($sformatf("%0d core_rst_n pulses of %0d cycles done", RESET_PULSES, length));
    end
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 0;
    end
    wait_words(4'hF, 20, 3000.0, "traffic after the core_rst_n pulses");

    // LOCK_STATUS in long core resets
    status_in_core_reset(1, 1000.0);
    status_in_core_reset(3, 3000.0);

    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    mark_words();
    enable_ports(4'hF);
    wait_words(4'hF, 20, 3000.0, "traffic after the core resets with one port enabled", 1);
    finish_traffic(4'hF);
  endtask

  // Short core_rst_n pulses while every port delivers, with words waiting in
  // its output FIFO and credits in hand. The credits are held back for a
  // while so that the FIFOs fill, and the pulse comes a few cycles after they
  // flow again, with the bus busy in every cycle. No read may be granted from
  // cycle a+2, so out_data keeps the last word delivered (the scoreboard
  // checks it in every cycle), and out_valid stays low from a+4 to r+102,
  // while the partitions restart.
  task automatic reset_pulse(int length, int offset);
    longint low_cycle;
    longint high_cycle;
    string what;
    what = $sformatf("core_rst_n pulse %0d of %0d cycles", offset, length);
    decoder.hold_all(1);
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 1;
    end
    repeat (150 + 5 * offset) @(posedge clk_core);
    @(negedge clk_core);
    decoder.hold_all(0);
    repeat (8 + offset) @(negedge clk_core);

    for (int c = 0; c < 4; c++) begin
      if (decoder.bus_history[(decoder.cycle - c) % 8] < 0) begin
        fail($sformatf("%s: bus idle in cycle %0d just ahead of the pulse, so no read was waiting", what,
                       decoder.cycle - c));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (decoder.outstanding[p] < 1) begin
        fail($sformatf("%s: port %0d holds no credit ahead of the pulse", what, p));
      end
      scoreboard.expect_realign(p);
    end

    core_rst_n <= 0;
    repeat (length) @(negedge clk_core);
    core_rst_n <= 1;
    core_step();
    low_cycle = decoder.reset_low_cycle;
    high_cycle = decoder.cycle;
    if (high_cycle - low_cycle != length || decoder.reset_high_cycle != high_cycle) begin
      fail($sformatf("%s: core_rst_n sampled low in cycles %0d to %0d", what, low_cycle, decoder.reset_high_cycle - 1));
    end
    while (decoder.cycle < high_cycle + 102) begin
      core_step();
      if (decoder.cycle >= low_cycle + 4 && decoder.bus_history[decoder.cycle % 8] >= 0) begin
        fail($sformatf("%s: out_valid high in cycle a+%0d (r+%0d)", what, decoder.cycle - low_cycle,
                       decoder.cycle - high_cycle));
        break;
      end
    end
    wait_words(4'hF, 4, 3000.0, $sformatf("traffic after %s", what));
  endtask

  // LOCK_STATUS of all four ports, read back to back
  task automatic read_lock_status(output logic [31:0] value[4]);
    int tags[4];
    for (int p = 0; p < 4; p++) begin
      tags[p] = ring.send(p + 1, 0, LOCK_STATUS, '0);
    end
    ring.drain();
    for (int p = 0; p < 4; p++) begin
      value[p] = ring.read_value[tags[p]] & 32'h3F;
    end
  endtask

  // LOCK_STATUS through a long core reset with port p alone enabled. No
  // status push leaves a core held in reset, yet bits 5:4 of every port must
  // read 00 from 10 ring cycles after cycle a+4 until the release. Every read
  // returns before core_rst_n rises, because the restart after it shows 00
  // as well and would hide a late one.
  task automatic status_in_core_reset(int p, real low_ns);
    string what;
    real release_ns;
    int reads;
    logic [31:0] value[4];
    int wrong[4];
    logic [31:0] first_wrong[4];
    what = $sformatf("core reset of %0.0f ns with port %0d alone enabled", low_ns, p);
    scoreboard.expect_realign(p);
    mark_words();
    enable_ports(4'(1 << p));
    wait_words(4'(1 << p), 4, 3000.0, {"words ahead of a ", what}, 1);
    settle();
    ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, {"LOCK_STATUS ahead of a ", what});

    @(negedge clk_core);
    scoreboard.expect_realign(p);
    core_rst_n <= 0;
    @(posedge clk_core);
    release_ns = $realtime + low_ns;
    wait_ns(4.0 * core_period_ns + 10.0 * ring_period_ns);

    // Reads every 100 to 300 ns
    reads = 0;
    for (int q = 0; q < 4; q++) begin
      wrong[q] = 0;
    end
    while ($realtime + 100.0 < release_ns) begin
      read_lock_status(value);
      reads++;
      for (int q = 0; q < 4; q++) begin
        if (value[q] !== 32'h0F) begin
          if (wrong[q] == 0) begin
            first_wrong[q] = value[q];
          end
          wrong[q]++;
        end
      end
      wait_ns(100.0 + 50.0 * (reads % 5));
    end
    for (int q = 0; q < 4; q++) begin
      if (wrong[q] > 0) begin
        fail($sformatf("port %0d LOCK_STATUS reads 0x%02h in %0d of %0d reads during a %s, expected 0x0F from 10 ring cycles after cycle a+4",
                       q, first_wrong[q], wrong[q], reads, what));
      end
    end
    if (reads < 3) begin
      fail($sformatf("only %0d LOCK_STATUS reads during a %s", reads, what));
    end

    // Release and realignment
    if ($realtime < release_ns) begin
      wait_ns(release_ns - $realtime);
    end
    @(negedge clk_core);
    core_rst_n <= 1;
    note($sformatf("%0d LOCK_STATUS reads of every port during a %s", reads, what));
    wait_words(4'(1 << p), 4, 3000.0, {"words after a ", what});
  endtask

  // LOCK_STATUS of ports whose gates close around a short core reset. All
  // four ports align, and four writes in consecutive ring cycles clear their
  // PORT_ENABLE bits one at a time, starting with port `first`. core_rst_n is
  // first sampled low on core edge delay + 1 after W of the last write, so
  // each port sees the pulse at its own distance from its W, about 10 cycles
  // apart. The four status pushes run in step, so one write for all four
  // would repeat a single case. Once every gate has closed, each port must
  // show a restarted controller, 0x0F. A closed partition sends no further
  // push, so the reading 10 ring cycles after PORT_STATUS shows the gates
  // closed is final.
  task automatic status_at_close(int first, int delay, int length, inout int closings[2], inout int stale[2]);
    string what;
    int order[4];
    logic [3:0] mask;
    longint origin_cycle;
    longint w_cycle;
    longint w_fs[4];
    longint low_fs;
    longint low_cycle;
    longint distance[4];
    logic [31:0] value[4];
    logic [31:0] gates;
    bit aligned;
    int late;
    real deadline;
    what = $sformatf("core_rst_n pulse of %0d cycles", length);
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
      order[p] = (first + p) % 4;
    end

    // Aligned ports
    mark_words();
    add_ports(4'hF);
    wait_words(4'hF, 2, 3000.0, {"alignment ahead of a ", what}, 1);
    deadline = $realtime + 10.0 * ring_period_ns + 100.0;
    do begin
      read_lock_status(value);
      aligned = 1;
      for (int p = 0; p < 4; p++) begin
        aligned &= value[p] === 32'h1F;
      end
    end while (!aligned && $realtime < deadline);
    for (int p = 0; p < 4; p++) begin
      if (value[p] !== 32'h1F) begin
        fail($sformatf("port %0d LOCK_STATUS reads 0x%02h after its alignment, expected 0x1F", p, value[p]));
      end
    end

    // Writes and pulse placed on the core edge grid. The pin changes a
    // quarter cycle ahead of the edge that must sample it, so that no core
    // edge falls between the bench's step and its change.
    core_step();
    core_origin_fs = now_fs() - 50_000;
    origin_cycle = decoder.cycle;
    ring_step();
    w_cycle = next_ring_in_cycle();
    mask = 4'hF;
    for (int k = 0; k < 4; k++) begin
      mask[order[k]] = 0;
      w_fs[k] = now_fs() - 50_000 + (w_cycle + k - ring.cycle) * ring_cycle_fs();
      void'(ring.send(0, 1, PORT_ENABLE, 32'(mask)));
    end
    enabled_mask = 4'h0;
    low_fs = core_edge_after(w_fs[3]) + delay * core_cycle_fs() - core_cycle_fs() / 4;
    low_cycle = origin_cycle + (low_fs - core_origin_fs) / core_cycle_fs() + 1;
    for (int k = 0; k < 4; k++) begin
      distance[k] = (low_fs + core_cycle_fs() / 4 - core_edge_after(w_fs[k])) / core_cycle_fs();
    end
    wait_ns(real'(low_fs - now_fs()) * 1.0e-6);
    core_rst_n <= 0;
    wait_ns(real'(length) * core_period_ns);
    core_rst_n <= 1;
    core_step();
    core_step();
    if (decoder.reset_low_cycle != low_cycle || decoder.reset_high_cycle - decoder.reset_low_cycle != length) begin
      fail($sformatf("%s: core_rst_n sampled low in cycles %0d to %0d, expected %0d to %0d", what,
                     decoder.reset_low_cycle, decoder.reset_high_cycle - 1, low_cycle, low_cycle + length - 1));
    end

    // Gates closed, then the final status
    deadline = $realtime + 1000.0;
    ring.read(0, PORT_STATUS, gates);
    while (gates[3:0] !== 4'h0 && $realtime < deadline) begin
      ring.read(0, PORT_STATUS, gates);
    end
    if (gates[3:0] !== 4'h0) begin
      fail($sformatf("%s: PORT_STATUS 0x%02h 1 us later, gates still open", what, gates));
    end
    settle();
    read_lock_status(value);
    for (int k = 0; k < 4; k++) begin
      late = distance[k] >= 24;
      closings[late]++;
      if (value[order[k]] !== 32'h0F) begin
        stale[late]++;
        fail($sformatf("port %0d LOCK_STATUS reads 0x%02h with its gate closed, after a %s first sampled %0d cycles after its PORT_ENABLE bit was cleared, expected 0x0F",
                       order[k], value[order[k]], what, distance[k]));
      end
    end
    note($sformatf("%s, %0d to %0d cycles after the PORT_ENABLE writes, gates closed", what, distance[3], distance[0]));
  endtask

  // Pulses 0 to 13 cycles after the last write put about 32 closings 0 to
  // 23 cycles after their own W. Three more pulses come late in the closing
  // window or after it, and the last closings are read again 3 us later.
  task automatic status_at_close_sweep();
    int closings[2] = '{0, 0};
    int stale[2] = '{0, 0};
    logic [31:0] value[4];
    for (int delay = 0; delay < 14; delay++) begin
      status_at_close(delay % 4, delay, 1 + delay % 4, closings, stale);
    end
    for (int delay = 50; delay <= 100; delay += 25) begin
      status_at_close(delay % 4, delay, 1 + delay % 4, closings, stale);
    end
    note($sformatf("LOCK_STATUS stale behind a closed gate in %0d of %0d closings 0 to 23 cycles after W and %0d of %0d later ones",
                   stale[0], closings[0], stale[1], closings[1]));

    wait_ns(3000.0);
    read_lock_status(value);
    for (int p = 0; p < 4; p++) begin
      if (value[p] !== 32'h0F) begin
        fail($sformatf("port %0d LOCK_STATUS reads 0x%02h 3 us after its gate closed, expected 0x0F", p, value[p]));
      end
    end

    // Traffic again
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    mark_words();
    enable_ports(4'hF);
    wait_words(4'hF, 20, 3000.0, "traffic after the gate closings", 1);
  endtask

  // Ring reset alone: packets in flight are lost, settings return to reset
  localparam int RING_IN_CORE_TRIALS = 12;

  task automatic test_ring_reset();
    longint target[4];
    int arrived;
    int lost_tag;
    int first_tag;
    int after_tag;
    default_settings();
    permute_maps();
    interval = '{64, 96, 128, 80};
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 20, 3000.0, "traffic before ring reset");

    // Give every status register of every node something to clear: a slip
    // beyond the drift limit, a slip within it, dropped words and a credit
    // at the maximum
    for (int p = 0; p < 4; p++) begin
      target[p] = scoreboard.resyncs[p] + 2;
      scoreboard.expect_realign(p, 2);
      slip_lane(4 * p + (p + 1) % 4, -3);
    end
    for (int p = 0; p < 4; p++) begin
      wait_resyncs(p, target[p], 6000.0, "a slip beyond DRIFT_LIMIT before ring reset");
    end
    for (int p = 0; p < 4; p++) begin
      slip_lane(4 * p + (p + 2) % 4, 1);
    end
    wait_words(4'hF, 60, 3000.0, "traffic after a slip within DRIFT_LIMIT");
    decoder.hold_all(1);
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 1;
    end
    repeat (400) @(posedge clk_core);
    decoder.hold_all(0);
    wait_words(4'hF, 40, 3000.0, "traffic after dropped words");
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 0;
    end
    enable_ports(4'h0);
    repeat (400) @(posedge clk_core);
    for (int k = decoder.outstanding[0]; k <= decoder.CREDIT_MAX; k++) begin
      @(posedge clk_core);
      decoder.give(4'hF);
    end
    settle();
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'hF, "TOP_ERROR before ring reset");
    for (int p = 0; p < 4; p++) begin
      int count;
      ring.expect_read(p + 1, ERROR, 32'h20, 32'h20, $sformatf("port %0d ERROR before ring reset", p));
      read_counter(p, RESTART_COUNT, count);
      if (count < 1) begin
        fail($sformatf("port %0d RESTART_COUNT %0d before ring reset", p, count));
      end
      ring.expect_read(p + 1, REALIGN_COUNT, 32'hFFFF, 32'h1, $sformatf("port %0d REALIGN_COUNT before ring reset", p));
      read_counter(p, DROP_COUNT, count);
      if (count < 1) begin
        fail($sformatf("port %0d DROP_COUNT %0d before ring reset", p, count));
      end
      scoreboard.expect_realign(p);
    end
    enable_ports(4'hF);
    wait_words(4'hF, 20, 3000.0, "traffic before ring reset");

    // One packet in every cycle around the reset
    ring.drain();
    ring.losses_expected = 1;
    for (int k = 0; k < 8; k++) begin
      @(posedge ring_clk);
      void'(ring.send(k % 5, 0, LOCK_STATUS, '0));
    end
    @(negedge ring_clk);
    ring_rst_n <= 0;
    for (int k = 0; k < 6; k++) begin
      @(posedge ring_clk);
      void'(ring.send(k % 5, 1, DROP_COUNT, '0));
    end
    @(negedge ring_clk);
    ring_rst_n <= 1;
    @(posedge ring_clk);
    void'(ring.send(1, 1, SILENT_LIMIT, 32'd333));
    @(posedge ring_clk);
    lost_tag = ring.send(1, 1, MARKER_INTERVAL, 32'd999);
    @(posedge ring_clk);
    first_tag = ring.send(2, 1, MARKER_INTERVAL, 32'(interval[1]));
    @(posedge ring_clk);
    after_tag = ring.send(2, 0, MARKER_INTERVAL, '0);
    ring.drain();
    ring.losses_expected = 0;
    if (!ring.lost.exists(lost_tag)) begin
      fail("ring packet in cycle r+2 after ring reset was not refused");
    end
    if (ring.lost.exists(first_tag) || ring.lost.exists(after_tag)) begin
      fail("ring packet in cycle r+3 after ring reset was lost");
    end else if (ring.read_value[after_tag] !== 32'(interval[1])) begin
      fail($sformatf("write in cycle r+3 after ring reset not executed: reads %0d", ring.read_value[after_tag]));
    end

    // Reset values everywhere else
    ring.expect_read(1, MARKER_INTERVAL, 32'hFFFF_FFFF, 32'd16384, "MARKER_INTERVAL after ring reset");
    ring.expect_read(1, SILENT_LIMIT, 32'hFFFF_FFFF, 32'd4096, "SILENT_LIMIT after ring reset");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_CONFIG, 32'hFFFF_FFFF, LOCK_CONFIG_RESET, "LOCK_CONFIG after ring reset");
      ring.expect_read(p + 1, ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after ring reset");
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF_FFFF, 32'h0, "RESTART_COUNT after ring reset");
      ring.expect_read(p + 1, REALIGN_COUNT, 32'hFFFF_FFFF, 32'h0, "REALIGN_COUNT after ring reset");
      ring.expect_read(p + 1, DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after ring reset");
      ring.expect_read(p + 1, LANE_MAP, 32'hFFFF_FFFF, 32'h0, "LANE_MAP after ring reset");
      ring.expect_read(p + 1, SKEW, 32'hFFFF_FFFF, 32'h0, "SKEW after ring reset");
    end
    ring.expect_read(3, MARKER_INTERVAL, 32'hFFFF_FFFF, 32'd16384, "MARKER_INTERVAL after ring reset");
    ring.expect_read(0, PORT_ENABLE, 32'hFFFF_FFFF, 32'h0, "PORT_ENABLE after ring reset");
    enabled_mask = 4'h0;
    ring.expect_read(0, TOP_ERROR, 32'hFFFF_FFFF, 32'h0, "TOP_ERROR after ring reset");

    // Traffic stops until software enables the ports again
    wait_ns(600.0);
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    configure_all();
    enable_ports(4'hF);
    wait_words(4'hF, 30, 4000.0, "traffic after ring reset");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS", p));
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP", p));
      check_skew(p, $sformatf("port %0d", p));
    end

    // Ring resets just after alignments
    for (int k = 0; k < 6; k++) begin
      reset_after_alignment(10.0 * k);
    end

    // Ring resets while a core reset holds the status pushes
    arrived = 0;
    for (int k = 0; k < RING_IN_CORE_TRIALS; k++) begin
      ring_reset_in_core_reset(k % 4, 5.0 * k, arrived);
    end
    note($sformatf("alignment on the ring before the ring reset in %0d of %0d trials", arrived, RING_IN_CORE_TRIALS));

    // Too few alignments on the ring leave the sweep without a case
    if (arrived < RING_IN_CORE_TRIALS / 2) begin
      fail($sformatf("alignment on the ring before the ring reset in only %0d of %0d trials", arrived,
                     RING_IN_CORE_TRIALS));
    end
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    enable_ports(4'hF);
    wait_words(4'hF, 20, 3000.0, "traffic after ring resets just after alignments");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP at the end", p));
      check_skew(p, $sformatf("port %0d at the end", p));
    end
    finish_traffic(4'hF);
  endtask

  // A port gated off soon after it aligns may have pushed the status of
  // that alignment last, just before its clock stopped. A ring reset must
  // clear LANE_MAP and SKEW all the same, and they read 0 until the port
  // aligns again. Pushes follow one another about every 40 ns, so we sweep
  // the time from the first word to the disabling write in steps of 10 ns.
  // The ports take turns, which keeps their writes apart.
  task automatic enable_until_first_word(int p);
    longint words;
    real deadline;
    scoreboard.expect_realign(p);
    words = scoreboard.words[p];
    set_port_enable(p, 1);
    deadline = $realtime + 3000.0;
    while (scoreboard.words[p] == words && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (scoreboard.words[p] == words) begin
      fail($sformatf("port %0d did not align within 3 us", p));
    end
  endtask

  task automatic align_and_gate_off(int p, real delay_ns);
    enable_until_first_word(p);
    wait_ns(delay_ns);
    set_port_enable(p, 0);
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic expect_no_alignment(string what);
    int tags[4][2];
    for (int p = 0; p < 4; p++) begin
      tags[p][0] = ring.send(p + 1, 0, LANE_MAP, '0);
      tags[p][1] = ring.send(p + 1, 0, SKEW, '0);
    end
    ring.drain();
    for (int p = 0; p < 4; p++) begin
      if (ring.read_value[tags[p][0]] !== 32'h0 || ring.read_value[tags[p][1]] !== 32'h0) begin
        fail($sformatf("port %0d %s: LANE_MAP reads 0x%08h and SKEW 0x%08h, expected 0", p, what,
                       ring.read_value[tags[p][0]], ring.read_value[tags[p][1]]));
      end
    end
  endtask

  task automatic reset_after_alignment(real delay_ns);
    string what;
    what = $sformatf("ring reset, gated off %0.0f ns after its first word", delay_ns);
    enable_ports(4'h0);
    wait_ns(200.0);
    for (int p = 0; p < 4; p++) begin
      align_and_gate_off(p, delay_ns);
    end
    wait_ns(100.0);

    ring_reset_pulse(6);
    expect_no_alignment({"just after a ", what});
    wait_ns(300.0);
    expect_no_alignment({"300 ns after a ", what});
    configure_all();
    wait_lanes_locked(4'hF, 3000.0);
  endtask

  // Ring reset while a core reset holds the status pushes back. The ring
  // takes a push about every four ring cycles and only the one after an
  // alignment carries it, so a ring reset in mid-traffic seldom falls between
  // that push and the next. A core reset stops the pushes and leaves the ring
  // with the last snapshot it took. Port p alone is enabled, core_rst_n falls
  // delay_ns after its first word, and the ring reset follows once status has
  // settled. LANE_MAP and SKEW must then read 0, and still 0 after the core
  // reset, because no port aligns with PORT_ENABLE at 0.
  task automatic ring_reset_in_core_reset(int p, real delay_ns, inout int arrived);
    string what;
    logic [31:0] value;
    what = $sformatf("ring reset in a core reset %0.0f ns after port %0d's first word", delay_ns, p);

    enable_until_first_word(p);
    wait_ns(delay_ns);
    @(negedge clk_core);
    core_rst_n <= 0;
    settle();

    // The core reset may drop the alignment before its push
    ring.read(p + 1, LANE_MAP, value);
    if (value == expected_map(p)) begin
      arrived++;
    end

    ring_reset_pulse(3);
    expect_no_alignment({"just after a ", what});
    @(negedge clk_core);
    core_rst_n <= 1;
    enabled_mask = 4'h0;
    wait_ns(150.0);
    expect_no_alignment({"150 ns after a ", what});
    configure_all();
    wait_lanes_locked(4'hF, 3000.0);
  endtask

  // Each partition's LOCK_STATUS is polled every four ring cycles until the
  // watched lanes have relocked. A watched lane must show locked until the
  // word that decides its unlock arrives, unlocked from then until the
  // marker that decides its lock, and locked after it. An unlock column of
  // -1 stands for a lane reset at start_ns, and -2 leaves the lane out. Lock
  // follows its deciding word within a few lane and ring cycles, for which
  // 120 ns is allowed.
  task automatic watch_lock(longint unlock_column[16], longint lock_column[16], real start_ns, string what);
    real unlock_ns[16];
    real lock_ns[16];
    real exec_ns[$];
    int  tags[$];
    int  nodes[$];
    real last_ns;
    for (int i = 0; i < 16; i++) begin
      unlock_ns[i] = (unlock_column[i] == -1) ? start_ns : 1.0e9;
      lock_ns[i] = 1.0e9;
    end
    last_ns = 0.0;
    while (last_ns == 0.0 || $realtime < last_ns) begin
      for (int p = 0; p < 4; p++) begin
        @(posedge ring_clk);
        tags.push_back(ring.send(p + 1, 0, LOCK_STATUS, '0));
        nodes.push_back(p);
        exec_ns.push_back($realtime + real'(p + 2) * ring_period_ns);
      end
      if (last_ns == 0.0) begin
        bit all_known;
        all_known = 1;
        for (int i = 0; i < 16; i++) begin
          longint arrival;
          if (unlock_column[i] == -2) begin
            continue;
          end
          if (unlock_column[i] >= 0) begin
            arrival = lanes[i].arrival_of(unlock_column[i]);
            if (arrival >= 0) begin
              unlock_ns[i] = real'(arrival) * 1.0e-6;
            end
          end
          arrival = lanes[i].arrival_of(lock_column[i]);
          if (arrival >= 0) begin
            lock_ns[i] = real'(arrival) * 1.0e-6;
          end else begin
            all_known = 0;
          end
        end
        if (all_known) begin
          for (int i = 0; i < 16; i++) begin
            if (unlock_column[i] != -2 && lock_ns[i] + 250.0 > last_ns) begin
              last_ns = lock_ns[i] + 250.0;
            end
          end
        end
      end
    end
    ring.drain();

    foreach (exec_ns[k]) begin
      logic [31:0] value;
      value = ring.read_value[tags[k]];
      for (int l = 0; l < 4; l++) begin
        int i;
        i = 4 * nodes[k] + l;
        if (unlock_column[i] == -2) begin
          continue;
        end
        if (unlock_column[i] >= 0 && exec_ns[k] < unlock_ns[i] - 2.0 && value[l] !== 1'b1) begin
          fail($sformatf("%s: lane %0d unlocked at %0.1f ns, before its deciding word at %0.1f ns",
                         what, i, exec_ns[k], unlock_ns[i]));
        end
        if (exec_ns[k] > unlock_ns[i] + ((unlock_column[i] < 0) ? 150.0 : 120.0) && exec_ns[k] < lock_ns[i] - 2.0
            && value[l] !== 1'b0) begin
          fail($sformatf("%s: lane %0d locked at %0.1f ns, before its deciding marker at %0.1f ns",
                         what, i, exec_ns[k], lock_ns[i]));
        end
        if (exec_ns[k] > lock_ns[i] + 120.0 && value[l] !== 1'b1) begin
          fail($sformatf("%s: lane %0d not locked at %0.1f ns, after its deciding marker at %0.1f ns",
                         what, i, exec_ns[k], lock_ns[i]));
        end
      end
    end
  endtask

  // Lane reset alone, during acquisition and in mid-traffic. In mid-traffic
  // each lane of each port is reset over a marker and released so that the
  // first word it writes is a marker. The lane must then lock exactly
  // LOCK_COUNT marker periods later, one period earlier than if that word
  // had been lost, and no word sent during the reset may count. Port 0 runs
  // an odd interval, so an even number of payload words lies between its
  // markers. Last, every lane loses lock to UNLOCK_COUNT corrupted markers
  // and must hunt afresh from the next marker.
  task automatic test_lane_reset();
    logic [31:0] status;
    longint unlock_column[16];
    longint lock_column[16];
    longint marker;
    real assert_ns;
    int lock_count[4] = '{5, 7, 2, 12};
    int unlock_count[4] = '{2, 3, 2, 1};
    int restarts[4];
    default_settings();
    permute_maps();
    interval = '{127, 96, 512, 64};
    for (int p = 0; p < 4; p++) begin
      lock_config_of[p] = 32'h0000_2440 | 32'(lock_count[p]);
    end
    skew_of = '{0, 1, 0, 2,  1, 0, 0, 2,  0, 2, 1, 0,  0, 0, 1, 1};
    build_lanes();
    reset_all();
    configure_all();
    enable_ports(4'hB);
    wait_lanes_locked(4'h4, 6000.0);

    // Port 2: reset lane 9 while the port acquires
    enable_between_markers(2, 8, 12);
    ring.drain();
    wait_ns(120.0);
    ring.read(3, LOCK_STATUS, status);
    if (status[5:4] !== 2'b10) begin
      fail($sformatf("port 2 not acquiring before its lane reset (LOCK_STATUS 0x%02h)", status));
    end
    lanes[9].in_reset = 1;
    wait_ns(60.0);
    lanes[9].in_reset = 0;
    wait_words(4'hF, 10, 8000.0, "traffic after a lane reset in acquisition");

    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 16; i++) begin
        unlock_column[i] = -2;
      end
      for (int p = 0; p < 4; p++) begin
        int lane;
        lane = 4 * p + l;
        scoreboard.expect_realign(p);
        lanes[lane].in_reset = 1;
        marker = streams[p].marker_at_or_after(lanes[lane].column + interval[p] + 40);
        lanes[lane].release_column = marker;
        unlock_column[lane] = -1;
        lock_column[lane] = marker + longint'(lock_count[p]) * interval[p];
      end
      assert_ns = $realtime;
      watch_lock(unlock_column, lock_column, assert_ns, "lane reset");
      for (int p = 0; p < 4; p++) begin
        if (lanes[4 * p + l].in_reset) begin
          fail($sformatf("lane %0d was not released ahead of its marker", 4 * p + l));
        end
      end
      wait_words(4'hF, 10, 4000.0, "traffic after lane resets");
    end

    settle();
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS", p));
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP", p));
      check_skew(p, $sformatf("port %0d after lane resets", p));
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h00, $sformatf("port %0d ERROR after lane resets", p));
    end

    // UNLOCK_COUNT misses in a row unlock the lane at the last one's window.
    // MISS_LIMIT is out of reach, so the lock loss alone restarts the port.
    for (int p = 0; p < 4; p++) begin
      lock_config_of[p] = 32'h0000_2F00 | 32'(unlock_count[p] << 4) | 32'(lock_count[p]);
      void'(ring.send(p + 1, 1, LOCK_CONFIG, lock_config_of[p]));
    end
    ring.drain();
    settle();
    for (int p = 0; p < 4; p++) begin
      read_counter(p, RESTART_COUNT, restarts[p]);
      marker = streams[p].marker_at_or_after(scoreboard.frontier(p) + 8);
      for (int l = 0; l < 4; l++) begin
        int lane;
        lane = 4 * p + l;
        for (int k = 0; k < unlock_count[p]; k++) begin
          lanes[lane].corrupt_columns.push_back(marker + longint'(k) * interval[p]);
        end
        unlock_column[lane] = marker + longint'(unlock_count[p] - 1) * interval[p] + 2;
        lock_column[lane] = marker + longint'(unlock_count[p] + lock_count[p]) * interval[p];
      end
      scoreboard.expect_realign(p);
    end
    watch_lock(unlock_column, lock_column, $realtime, "lock lost to UNLOCK_COUNT misses");
    wait_words(4'hF, 10, 4000.0, "traffic after a lane relocked");
    settle();
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'(restarts[p] + 1),
                       $sformatf("port %0d RESTART_COUNT after a lane lost lock", p));
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h00, $sformatf("port %0d ERROR after a lane lost lock", p));
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS after a lane relocked", p));
    end

    restart_at_close(2, 1);
    for (int p = 0; p < 4; p++) begin
      scoreboard.expect_realign(p);
    end
    enable_ports(4'hF);
    wait_words(4'hF, 10, 4000.0, "traffic after the restart at a closing gate");
    finish_traffic(4'hF);
  endtask

  // A restart counted just before a gate closes. The port is enabled alone
  // with a LOCK_COUNT of 1 and a SILENT_LIMIT of 64, and one lane falls
  // silent for good. It unlocks, the port restarts and the gate closes.
  // LOCK_STATUS and RESTART_COUNT are read in turn in every ring cycle. The
  // ring shows the unlock only after the restart has happened, so from 10
  // ring cycles after the first read that shows it RESTART_COUNT must read
  // one more, and it must still do so a microsecond later.
  localparam int SILENCE_READS = 60;

  task automatic restart_at_close(int p, int l);
    int tags[SILENCE_READS];
    int restarts;
    int unlocked_at;
    int counted_at;
    string what;
    what = $sformatf("port %0d with lane %0d silent", p, 4 * p + l);
    enable_ports(4'(1 << p));
    void'(ring.send(p + 1, 1, LOCK_CONFIG, LOCK_CONFIG_FAST));
    void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'd64));
    ring.drain();
    settle();
    wait_words(4'(1 << p), 10, 3000.0, $sformatf("port %0d enabled alone", p));
    read_counter(p, RESTART_COUNT, restarts);

    lanes[4 * p + l].mute = 1;
    ring_step();
    for (int k = 0; k < SILENCE_READS; k++) begin
      tags[k] = ring.send(p + 1, 0, (k % 2 == 0) ? LOCK_STATUS : RESTART_COUNT, '0);
    end
    ring.drain();

    // Cycles counted from the first read's arrival at the node
    unlocked_at = -1;
    counted_at = -1;
    for (int k = 0; k < SILENCE_READS; k++) begin
      logic [31:0] value;
      value = ring.read_value[tags[k]];
      if (k % 2 == 0 && unlocked_at < 0 && value[l] === 1'b0) begin
        unlocked_at = k;
      end
      if (k % 2 == 1) begin
        if (counted_at < 0 && value[15:0] === 16'(restarts + 1)) begin
          counted_at = k;
        end
        if (value[15:0] !== 16'(restarts) && value[15:0] !== 16'(restarts + 1)) begin
          fail($sformatf("%s: RESTART_COUNT reads %0d, expected %0d or %0d", what, value[15:0], restarts, restarts + 1));
        end else if (unlocked_at >= 0 && k >= unlocked_at + 10 && value[15:0] !== 16'(restarts + 1)) begin
          fail($sformatf("%s: RESTART_COUNT reads %0d %0d ring cycles after LOCK_STATUS showed the unlock, expected %0d",
                         what, value[15:0], k - unlocked_at, restarts + 1));
          break;
        end
      end
    end
    if (unlocked_at < 0) begin
      fail($sformatf("%s: LOCK_STATUS shows the lane locked %0d ring cycles after it fell silent", what, SILENCE_READS));
    end else begin
      note($sformatf("%s: LOCK_STATUS shows the unlock in ring cycle %0d, RESTART_COUNT the restart in cycle %0d",
                     what, unlocked_at, counted_at));
    end
    ring.expect_read(0, PORT_STATUS, 32'h11 << p, 32'h0, {what, ": PORT_STATUS gate and lock bits"});
    wait_ns(1000.0);
    ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'(restarts + 1), {what, ": RESTART_COUNT a microsecond later"});
    ring.expect_read(0, PORT_STATUS, 32'h11 << p, 32'h0, {what, ": PORT_STATUS gate and lock bits a microsecond later"});

    // The lane back, then the port's own settings
    scoreboard.expect_realign(p);
    lanes[4 * p + l].mute = 0;
    wait_words(4'(1 << p), 4, 4000.0, {what, ": traffic after the lane came back"});
    void'(ring.send(p + 1, 1, LOCK_CONFIG, lock_config_of[p]));
    void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'(silent_limit_of[p])));
    ring.drain();
  endtask

  // Markers corrupted in lock, lanes that lose lock, a silent lane, a stalled
  // lane that overruns the others, slips beyond the drift limit and lane
  // numbers that are no permutation, each on every port at once

  task automatic set_lock_config(logic [31:0] value);
    for (int p = 0; p < 4; p++) begin
      void'(ring.send(p + 1, 1, LOCK_CONFIG, value));
    end
    ring.drain();
    settle();
  endtask

  task automatic set_silent_limit(int cycles);
    for (int p = 0; p < 4; p++) begin
      void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'(cycles)));
    end
    ring.drain();
    settle();
  endtask

  task automatic corrupt_markers(int lane, int count);
    longint marker;
    marker = streams[lane / 4].marker_at_or_after(lanes[lane].column + 4);
    for (int k = 0; k < count; k++) begin
      lanes[lane].corrupt_columns.push_back(marker + interval[lane / 4] * k);
    end
  endtask

  // Every port acquires the given number of times more, then its ERROR
  // must read the given value, which is cleared afterwards
  logic [31:0] fault_error[4];

  task automatic expect_fault(int times, logic [31:0] error, logic [31:0] mask, string what);
    longint target[4];
    for (int p = 0; p < 4; p++) begin
      target[p] = scoreboard.resyncs[p] + times;
      scoreboard.expect_realign(p, times);
    end
    for (int p = 0; p < 4; p++) begin
      wait_resyncs(p, target[p], 6000.0, what);
    end
    wait_words(4'hF, 8, 3000.0, what);
    settle();
    for (int p = 0; p < 4; p++) begin
      ring.read(p + 1, ERROR, fault_error[p]);
      if ((fault_error[p] & mask) !== (error & mask)) begin
        fail($sformatf("port %0d ERROR reads 0x%02h after %s, expected 0x%02h under mask 0x%02h",
                       p, fault_error[p], what, error, mask));
      end
      ring.write(p + 1, ERROR, 32'hFF);
    end
  endtask

  // All four lanes of each port gain or lose a word ahead of one marker. A
  // gain puts every marker late, which is one realignment. A loss puts every
  // marker early, which is a miss, and the controller keeps its count, so
  // each period passes the marker column on and drops payload column 1
  // until MISS_LIMIT misses restart the port.
  task automatic common_slip(int words, int miss_limit);
    longint marker;
    int realigns[4];
    int restarts[4];
    for (int p = 0; p < 4; p++) begin
      read_counter(p, REALIGN_COUNT, realigns[p]);
      read_counter(p, RESTART_COUNT, restarts[p]);
      marker = streams[p].marker_at_or_after(scoreboard.frontier(p) + 8);
      for (int l = 0; l < 4; l++) begin
        slip_at(4 * p + l, words, marker);
      end
      if (words < 0) begin
        scoreboard.add_damage(p, marker - 2, marker + (miss_limit + 1) * interval[p]);
        scoreboard.expect_realign(p);
      end
      note($sformatf("every lane of port %0d slips %0d words at marker column %0d", p, words, marker));
    end
    wait_words(4'hF, 40 * (miss_limit + 2), 6000.0, "traffic after a slip common to all lanes");
    settle();
    for (int p = 0; p < 4; p++) begin
      string what;
      what = $sformatf("port %0d after every lane slipped %0d words", p, words);
      ring.expect_read(p + 1, REALIGN_COUNT, 32'hFFFF, 32'(realigns[p] + int'(words > 0)), {what, ": REALIGN_COUNT"});
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'(restarts[p] + int'(words < 0)), {what, ": RESTART_COUNT"});
      ring.expect_read(p + 1, ERROR, 32'hFF, (words < 0) ? 32'h80 : 32'h00, {what, ": ERROR"});
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, {what, ": LOCK_STATUS"});
      ring.write(p + 1, ERROR, 32'hFF);
    end
  endtask

  task automatic stall_after_marker(int p);
    stall_lane_at(p, 3, streams[p].marker_at_or_after(scoreboard.frontier(p) + 8));
  endtask

  // One lane stops after the given column while the others run 40 columns on
  task automatic stall_lane_at(int p, int lane, longint column);
    longint last_column[4];
    last_column = '{column + 40, column + 40, column + 40, column + 40};
    last_column[lane] = column;
    pause_lanes(p, last_column);
    wait_ns(50.0);
    last_column[lane] = column + 40;
    pause_lanes(p, last_column);
    resume_lanes(p);
  endtask

  task automatic test_lock_loss();
    logic [31:0] status;
    int restarts[4];
    default_settings();
    permute_maps();
    interval = '{128, 128, 128, 128};
    for (int p = 0; p < 4; p++) begin
      lock_config_of[p] = 32'h0000_2351;
    end
    skew_of = '{0, 1, 2, 0,  1, 0, 0, 3,  0, 0, 1, 1,  2, 0, 1, 0};
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 10, 3000.0, "traffic before corrupted markers");

    // Single corrupted markers cost a miss and nothing else
    corrupt_markers(0, 1);
    for (int l = 4; l < 8; l++) begin
      lanes[l].corrupt_columns.push_back(streams[1].marker_at_or_after(scoreboard.frontier(1) + 4));
    end
    corrupt_markers(10, 2);
    corrupt_markers(15, 1);
    wait_words(4'hF, 120, 4000.0, "traffic over corrupted markers");
    settle();
    for (int p = 0; p < 4; p++) begin
      check_port_counts(p, 0, 0, "after corrupted markers");
    end

    // Lane 3 stops just after a marker, so the last word read from it is
    // that marker, while the other lanes run 40 words on. Reads wait for
    // lane 3 and nothing else may happen: no restart, no realignment and
    // every column in order once the lanes have caught up.
    fork
      stall_after_marker(0);
      stall_after_marker(1);
      stall_after_marker(2);
      stall_after_marker(3);
    join
    wait_words(4'hF, 40, 3000.0, "traffic after lane 3 stalled behind a marker");
    settle();
    for (int p = 0; p < 4; p++) begin
      check_port_counts(p, 0, 0, "after lane 3 stalled");
    end

    // Three missed marker columns reach MISS_LIMIT while the lane stays
    // locked under an UNLOCK_COUNT of 5
    for (int p = 0; p < 4; p++) begin
      corrupt_markers(4 * p + (p + 1) % 4, 3);
    end
    expect_fault(1, 32'h80, 32'hFF, "MISS_LIMIT missed marker columns");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h1, $sformatf("port %0d RESTART_COUNT after missed marker columns", p));
    end

    // Two misses drop a lane's lock under an UNLOCK_COUNT of 2, which
    // PORT_STATUS must show before the lane locks again
    set_lock_config(32'h0000_2521);
    for (int p = 0; p < 4; p++) begin
      corrupt_markers(4 * p + (p + 2) % 4, 2);
    end
    fork
      expect_fault(1, 32'h00, 32'hFF, "a lane lost lock");
      begin
        logic [3:0] unlocked;
        real deadline;
        unlocked = 4'h0;
        deadline = $realtime + 3000.0;
        while (unlocked != 4'hF && $realtime < deadline) begin
          ring.read(0, PORT_STATUS, status);
          unlocked |= ~status[7:4];
        end
        if (unlocked != 4'hF) begin
          fail($sformatf("ports %b never showed a lane out of lock after two missed markers", ~unlocked));
        end
      end
    join
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h2, $sformatf("port %0d RESTART_COUNT after a lane lost lock", p));
    end

    // A lane silent past a SILENT_LIMIT of 48 cycles unlocks long before the
    // other lanes of its port could fill their FIFOs
    set_lock_config(32'h0000_2351);
    set_silent_limit(48);
    for (int p = 0; p < 4; p++) begin
      lanes[4 * p + (p + 3) % 4].mute = 1;
    end
    wait_ns(200.0);
    ring.read(0, PORT_STATUS, status);
    if (status[7:4] !== 4'h0) begin
      fail($sformatf("silent lanes still locked 200 ns into their silence (PORT_STATUS 0x%02h)", status));
    end
    for (int i = 0; i < 16; i++) begin
      lanes[i].mute = 0;
    end
    expect_fault(1, 32'h00, 32'hFF, "a silent lane");

    // SILENT_LIMIT written below the count of a lane that is already silent
    // drops its lock at once. Runs with +silent_limit_below_count.
    if ($test$plusargs("silent_limit_below_count")) begin
      set_silent_limit(4096);
      for (int p = 0; p < 4; p++) begin
        lanes[4 * p + (p + 3) % 4].mute = 1;
      end
      wait_ns(60.0);
      set_silent_limit(20);
      wait_ns(100.0);
      ring.read(0, PORT_STATUS, status);
      if (status[7:4] !== 4'h0) begin
        fail($sformatf("lanes silent far beyond a SILENT_LIMIT of 20 still locked 100 ns after the write (PORT_STATUS 0x%02h)",
                       status));
      end
      for (int i = 0; i < 16; i++) begin
        lanes[i].mute = 0;
      end
      // The other lanes can overrun before the write reaches the last ports,
      // so ERROR is checked in bits 7:5 only
      expect_fault(1, 32'h00, 32'hE0, "a SILENT_LIMIT below the silent count");
      set_silent_limit(48);
    end

    // A lane stalled under the default SILENT_LIMIT lets the other lanes
    // overrun. The words it lost while silent move its markers, so it later
    // drops lock and the port acquires a second time.
    set_silent_limit(4096);
    for (int p = 0; p < 4; p++) begin
      lanes[4 * p + p].mute = 1;
    end
    wait_ns(300.0);
    for (int i = 0; i < 16; i++) begin
      lanes[i].mute = 0;
    end
    // The acquisition that follows the stall starts at any point of the
    // marker period, so it may also end in the acquisition timeout.
    expect_fault(2, 32'h00, 32'hE0, "a stalled lane");
    for (int p = 0; p < 4; p++) begin
      if (fault_error[p][p] !== 1'b0 || fault_error[p][3:0] == 4'h0) begin
        fail($sformatf("port %0d ERROR 0x%02h after lane %0d stalled, expected overruns of the other lanes only",
                       p, fault_error[p], p));
      end
      ring.read(p + 1, ERROR, status);
      if (status !== 32'h0) begin
        fail($sformatf("port %0d ERROR 0x%02h after clearing", p, status));
      end
    end

    // Two lanes of each port carry one lane number, so no release may happen
    for (int p = 0; p < 4; p++) begin
      read_counter(p, RESTART_COUNT, restarts[p]);
    end
    enable_ports(4'h0);
    for (int p = 0; p < 4; p++) begin
      lanes[4 * p + 1].logical = lanes[4 * p].logical;
    end
    enable_ports(4'hF);
    wait_ns(3.0 * 128.0 * LANE_PERIOD_PS * 1.0e-3);
    settle();
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h40, $sformatf("port %0d ERROR with a lane number twice", p));
      ring.expect_read(p + 1, LOCK_STATUS, 32'h1F, 32'h0F, $sformatf("port %0d LOCK_STATUS with a lane number twice", p));
      ring.read(p + 1, RESTART_COUNT, status);
      if (status[15:0] <= 16'(restarts[p])) begin
        fail($sformatf("port %0d RESTART_COUNT %0d did not count the invalid lane numbers", p, status[15:0]));
      end
      scoreboard.expect_realign(p);
    end
    enable_ports(4'h0);
    for (int p = 0; p < 4; p++) begin
      lanes[4 * p + 1].logical = logical_of[4 * p + 1];
    end
    enable_ports(4'hF);
    wait_words(4'hF, 30, 3000.0, "traffic with the lane numbers restored");
    settle();
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h40, $sformatf("port %0d ERROR with the lane numbers restored", p));
      ring.write(p + 1, ERROR, 32'hFF);
    end

    // Slips beyond DRIFT_LIMIT restart at once, and the lane, whose marker
    // window is as wide, drops lock and restarts its port again
    set_lock_config(32'h0000_2331);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        slip_lane(4 * p + (p + round) % 4, (round < 2) ? -3 : 3);
      end
      expect_fault(2, 32'h20, 32'hFF, "a slip beyond DRIFT_LIMIT");
    end

    // At a DRIFT_LIMIT of 0 a marker one word late is first missed in the
    // marker column, and a MISS_LIMIT of 1 restarts the port right there.
    // The late marker then arrives outside lock and must not add ERROR[5].
    // The lane's window is as narrow, so it later drops lock and the port
    // acquires a second time.
    set_lock_config(32'h0000_0131);
    for (int p = 0; p < 4; p++) begin
      slip_lane(4 * p + (p + 1) % 4, 1);
    end
    expect_fault(2, 32'h80, 32'hFF, "a late marker at a DRIFT_LIMIT of 0 and a MISS_LIMIT of 1");
    set_lock_config(32'h0000_2331);

    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS after lane faults", p));
    end

    common_slip(1, 3);
    common_slip(-1, 3);

    finish_traffic(4'hF);
  endtask

  // Credits withheld, bus latencies, credits without words and at the maximum
  task automatic expect_bus(longint credit_cycle, int ports[$], string what);
    repeat (ports.size() + 6) @(posedge clk_core);
    if (decoder.bus_cycle.size() != ports.size()) begin
      fail($sformatf("%s: %0d words on the bus, expected %0d", what, decoder.bus_cycle.size(), ports.size()));
    end
    foreach (ports[i]) begin
      if (i < decoder.bus_cycle.size()) begin
        longint latency;
        latency = decoder.bus_cycle[i] - credit_cycle;
        if (decoder.bus_port[i] != ports[i] || latency != 3 + i) begin
          fail($sformatf("%s: word %0d went to port %0d after %0d cycles, expected port %0d after %0d",
                         what, i, decoder.bus_port[i], latency, ports[i], 3 + i));
        end
        if (i == 0 && latency > 5) begin
          fail($sformatf("%s: credit to out_valid took %0d cycles, limit 5", what, latency));
        end
      end
    end
  endtask

  task automatic credit_burst(logic [3:0] mask, int ports[$], string what);
    longint credit_cycle;
    core_step();
    decoder.start_log();
    decoder.give(mask);
    credit_cycle = decoder.cycle + 1;
    expect_bus(credit_cycle, ports, what);
    decoder.logging = 0;
  endtask

  // Port 3 is taken to the maximum while every port has words waiting, and
  // then gets a credit only in the cycles of its own grants. With all four
  // ports asking, the grants go round in a fixed order, so the grant of a
  // cycle is that of four cycles earlier, which the bus shows three cycles
  // after it.
  function automatic bit granted_in(longint grant_cycle, int p);
    for (int i = decoder.bus_cycle.size() - 1; i >= 0 && decoder.bus_cycle[i] >= grant_cycle + 3; i--) begin
      if (decoder.bus_cycle[i] == grant_cycle + 3) begin
        return decoder.bus_port[i] == p;
      end
    end
    return 0;
  endfunction

  task automatic credits_at_maximum(int wanted);
    longint refused;
    longint with_grant;
    longint words[4];
    int extra[4];
    int given[4];
    int planned;
    core_step();
    decoder.start_log();
    refused = decoder.refused_credits[3];
    with_grant = decoder.credits_with_grant_at_maximum[3];
    for (int p = 0; p < 4; p++) begin
      words[p] = decoder.words[p];
      extra[p] = decoder.extra_credits[p];
      given[p] = 0;
    end

    // Ports 0 to 2 build up enough credits to keep asking throughout
    repeat (12) begin
      decoder.give(4'b0111);
      core_step();
    end
    for (int p = 0; p < 3; p++) begin
      given[p] = 12;
    end

    planned = 0;
    for (int step = 0; planned < wanted && step < 400; step++) begin
      longint now;
      int count;
      logic [3:0] mask;
      now = decoder.cycle;

      // Port 3's counter at the start of the next cycle
      count = decoder.counter[3];
      for (longint c = now - 2; c <= now; c++) begin
        count += int'(decoder.credit_taken[c % 8][3]) - int'(granted_in(c - 4, 3));
      end

      mask = (step % 4 == 0) ? 4'b0111 : 4'b0000;
      if (count < decoder.CREDIT_MAX || granted_in(now - 3, 3)) begin
        mask[3] = 1;
        if (count == decoder.CREDIT_MAX) begin
          planned++;
        end
      end
      for (int p = 0; p < 4; p++) begin
        given[p] += int'(mask[p]);
      end
      decoder.give(mask);
      core_step();
    end
    if (planned < wanted) begin
      fail($sformatf("port 3 reached the credit maximum with a grant %0d times, wanted %0d", planned, wanted));
    end
    note($sformatf("port 3 took %0d credits at the maximum in cycles of its own grants", planned));

    // Each credit carries one word, the 31 that port 3 holds at the end included
    repeat (400) @(posedge clk_core);
    decoder.logging = 0;
    for (int p = 0; p < 4; p++) begin
      if (decoder.words[p] - words[p] != given[p] || decoder.outstanding[p] != 0) begin
        fail($sformatf("port %0d: %0d words on %0d credits, %0d credits left", p, decoder.words[p] - words[p],
                       given[p], decoder.outstanding[p]));
      end
    end
    if (decoder.refused_credits[3] != refused) begin
      fail($sformatf("port 3: %0d credits refused at the maximum with a grant", decoder.refused_credits[3] - refused));
    end
    if (decoder.credits_with_grant_at_maximum[3] - with_grant != planned) begin
      fail($sformatf("port 3: %0d credits met a grant at the maximum, planned %0d",
                     decoder.credits_with_grant_at_maximum[3] - with_grant, planned));
    end
    settle();
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR after credits with grants at the maximum");

    // Credits beyond the decoder's buffer came back as owed ones with their
    // words, and are taken off again so that it keeps its depth
    for (int p = 0; p < 4; p++) begin
      decoder.owed[p] -= decoder.extra_credits[p] - extra[p];
    end
  endtask

  task automatic test_credit_stall();
    logic [31:0] value;
    longint refused;
    longint bus_words;
    default_settings();
    permute_maps();
    interval = '{64, 96, 128, 80};
    decoder.latency_max = 2;
    bring_up(4'hF, 3000.0);
    wait_words(4'hF, 20, 3000.0, "traffic before the stall");

    // Stall far past the 92 cycles of buffering
    decoder.hold_all(1);
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 1;
    end
    repeat (1200) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      if (decoder.outstanding[p] != 0) begin
        fail($sformatf("port %0d kept %0d credits unused with words waiting", p, decoder.outstanding[p]));
      end
    end

    // Latency with words waiting in every port
    credit_burst(4'b0001, '{0}, "one credit");
    credit_burst(4'b1111, '{1, 2, 3, 0}, "four credits at once");
    credit_burst(4'b1110, '{1, 2, 3}, "three credits at once");
    credit_burst(4'b0100, '{2}, "one credit after a burst");
    core_step();
    decoder.start_log();
    decoder.give(4'b0010);
    core_step();
    decoder.give(4'b0010);
    expect_bus(decoder.cycle, '{1, 1}, "credits in two cycles");
    decoder.logging = 0;
    credits_at_maximum(8);

    // Credits back: in order after whole-word drops, alignment kept
    decoder.hold_all(0);
    wait_words(4'hF, 60, 4000.0, "traffic after the stall");
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 0;
      if (scoreboard.dropped_words[p] == 0) begin
        fail($sformatf("port %0d dropped no words in the stall", p));
      end
      ring.expect_read(p + 1, DROP_COUNT, 32'hFFFF_FFFF, 32'(scoreboard.dropped_words[p]),
                       $sformatf("port %0d DROP_COUNT against words missing on the bus", p));
      ring.write(p + 1, DROP_COUNT, 32'h0);
      ring.expect_read(p + 1, DROP_COUNT, 32'hFFFF_FFFF, 32'h0, $sformatf("port %0d DROP_COUNT cleared", p));
      ring.expect_read(p + 1, RESTART_COUNT, 32'hFFFF, 32'h0, $sformatf("port %0d RESTART_COUNT after the stall", p));
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR after the stall", p));
    end

    // Port 3 disabled and drained, then credits up to the maximum and one more
    enable_ports(4'h7);
    repeat (400) @(posedge clk_core);
    if (decoder.outstanding[3] != decoder.depth[3]) begin
      fail($sformatf("port 3 holds %0d credits after draining, expected %0d", decoder.outstanding[3], decoder.depth[3]));
    end
    for (int k = decoder.outstanding[3]; k < decoder.CREDIT_MAX; k++) begin
      @(posedge clk_core);
      decoder.give(4'b1000);
    end
    settle();
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, $sformatf("TOP_ERROR with %0d credits", decoder.CREDIT_MAX));
    refused = decoder.refused_credits[3];
    @(posedge clk_core);
    decoder.give(4'b1000);
    settle();
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h8, "TOP_ERROR after a credit at the maximum");
    if (decoder.refused_credits[3] != refused + 1 || decoder.outstanding[3] != decoder.CREDIT_MAX) begin
      fail($sformatf("port 3: %0d credits refused at the maximum, %0d held, expected 1 and %0d",
                     decoder.refused_credits[3] - refused, decoder.outstanding[3], decoder.CREDIT_MAX));
    end
    ring.write(0, TOP_ERROR, 32'h8);
    ring.expect_read(0, TOP_ERROR, 32'hF, 32'h0, "TOP_ERROR cleared");

    // The stored credits carry exactly as many words
    decoder.hold[3] = 1;
    scoreboard.drops_allowed[3] = 1;
    scoreboard.expect_realign(3);
    mark_words();
    bus_words = decoder.words[3];
    enable_ports(4'hF);
    wait_words(4'b1000, decoder.CREDIT_MAX, 3000.0, "port 3 on stored credits", 1);
    repeat (200) @(posedge clk_core);
    if (decoder.words[3] - bus_words != decoder.CREDIT_MAX || decoder.outstanding[3] != 0) begin
      fail($sformatf("port 3: %0d words on %0d stored credits, %0d credits left",
                     decoder.words[3] - bus_words, decoder.CREDIT_MAX, decoder.outstanding[3]));
    end
    decoder.hold[3] = 0;
    wait_words(4'b1000, 40, 3000.0, "port 3 with credits flowing again");
    scoreboard.drops_allowed[3] = 0;
    wait_words(4'hF, 20, 3000.0, "traffic at the end");

    fork
      fifo_limit(0);
      fifo_limit(1);
      fifo_limit(2);
      fifo_limit(3);
    join
    wait_words(4'hF, 20, 3000.0, "traffic after the lane FIFO limit");

    drops_at_close(1);
    for (int p = 0; p < 4; p++) begin
      if (p != 1) begin
        scoreboard.expect_realign(p);
      end
    end
    enable_ports(4'hF);
    wait_words(4'hF, 20, 3000.0, "traffic after the drop counts at a closing gate");
    for (int p = 0; p < 4; p++) begin
      scoreboard.drops_allowed[p] = 0;
    end
    wait_words(4'hF, 20, 3000.0, "traffic at the end without drops");
    finish_traffic(4'hF);
  endtask

  // Drops counted just before a gate closes. The port is enabled alone, and
  // its decoder buffers one word and returns each credit 4 cycles after it,
  // so the gearbox drops words all the time. The port is then disabled, and
  // its gate opened again for four ring cycles, too short for an alignment,
  // a word or a drop. The last drop comes within a ring cycle of the
  // disabling write, so DROP_COUNT must be final 11 ring cycles after it, and
  // the short opening must leave it as it was.
  localparam int CLOSE_REPEATS = 10;
  localparam int CLOSE_READS = 14;
  localparam real CLOSE_WAIT_NS = 500.0;

  task automatic drops_at_close(int p);
    logic [31:0] closed_count;
    logic [31:0] reopened_count;
    int latest_change;
    real deadline;
    string what;
    enable_ports(4'(1 << p));

    // One-word buffer, once the credits in hand are used up
    decoder.hold[p] = 1;
    deadline = $realtime + 2000.0;
    while ((decoder.outstanding[p] != 0 || decoder.release_cycle[p].size() != 0) && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (decoder.outstanding[p] != 0) begin
      fail($sformatf("port %0d kept %0d credits with its decoder holding them back", p, decoder.outstanding[p]));
    end
    decoder.depth[p] = 1;
    decoder.free_entries[p] = 1;
    decoder.owed[p] = 1;
    decoder.latency_min = 4;
    decoder.latency_max = 4;
    scoreboard.drops_allowed[p] = 1;
    decoder.hold[p] = 0;

    latest_change = p + 1;
    for (int k = 0; k < CLOSE_REPEATS; k++) begin
      int tags[CLOSE_READS];
      longint dropped;
      what = $sformatf("port %0d closing %0d", p, k);

      // Drops seen on the bus, so the output FIFO is full again
      dropped = scoreboard.dropped_words[p];
      deadline = $realtime + 2000.0;
      while (scoreboard.dropped_words[p] == dropped && $realtime < deadline) begin
        @(posedge clk_core);
      end
      if (scoreboard.dropped_words[p] == dropped) begin
        fail($sformatf("%s: no drop within 2 us", what));
      end
      wait_ns(13.0 * k);

      // Disable, with DROP_COUNT read in each ring cycle after the write
      ring_step();
      enabled_mask[p] = 0;
      void'(ring.send(0, 1, PORT_ENABLE, 32'(enabled_mask)));
      for (int j = 0; j < CLOSE_READS; j++) begin
        tags[j] = ring.send(p + 1, 0, DROP_COUNT, '0);
      end
      ring.drain();
      wait_ns(CLOSE_WAIT_NS);
      ring.read(p + 1, DROP_COUNT, closed_count);
      ring.expect_read(0, PORT_STATUS, 32'h1 << p, 32'h0, {what, ": PORT_STATUS gate bit after disabling"});
      for (int j = 0; j < CLOSE_READS; j++) begin
        int after;
        after = j + 1 + p + 1;
        if (ring.read_value[tags[j]] !== closed_count) begin
          if (after > latest_change) begin
            latest_change = after;
          end
          if (after >= 11) begin
            fail($sformatf("%s: DROP_COUNT reads %0d %0d ring cycles after the disabling write and %0d at %0.0f ns",
                           what, ring.read_value[tags[j]], after, closed_count, CLOSE_WAIT_NS));
          end
        end
      end

      // Enabled in four consecutive ring cycles and disabled in the fifth
      ring_step();
      for (int j = 0; j < 4; j++) begin
        void'(ring.send(0, 1, PORT_ENABLE, 32'(1 << p)));
      end
      void'(ring.send(0, 1, PORT_ENABLE, 32'h0));
      ring.drain();
      wait_ns(CLOSE_WAIT_NS);
      ring.read(p + 1, DROP_COUNT, reopened_count);
      ring.expect_read(0, PORT_STATUS, 32'h1 << p, 32'h0, {what, ": PORT_STATUS gate bit after the short opening"});
      if (reopened_count !== closed_count) begin
        fail($sformatf("%s: DROP_COUNT reads %0d after the gate opened for four ring cycles, %0d before",
                       what, reopened_count, closed_count));
      end

      // Back to traffic with drops
      scoreboard.expect_realign(p);
      mark_words();
      set_port_enable(p, 1);
      wait_words(4'(1 << p), 8, 3000.0, $sformatf("%s: traffic after enabling", what), 1);
    end
    note($sformatf("port %0d: DROP_COUNT read its final value from ring cycle %0d after the disabling write on, in %0d closings",
                   p, latest_change + 1, CLOSE_REPEATS));

    decoder.latency_min = 0;
    decoder.latency_max = 2;
    decoder.depth[p] = 8;
    decoder.free_entries[p] += 7;
    decoder.owed[p] += 7;
  endtask

  // Lane FIFO limit. One lane of the port pauses after column C, so the
  // reads stop there and the free pointer comes to rest behind the read
  // pointer. The other lanes may then send up to column C + 120 without an
  // overrun. The free pointer trails by 8 words, which the design may round
  // down to 7 because it steps a cycle late, so a lane that goes on to
  // column C + 122 must find its FIFO full. Only that lane goes past C + 120,
  // because the restart after the first overrun empties every FIFO. Each
  // bound is tried at two columns 8 words apart, which puts the free
  // pointer's Gray code through both values of its low bits.
  function automatic longint congruent_after(longint from, longint residue);
    return from + (((residue - from) % 16) + 16) % 16;
  endfunction

  task automatic pause_lanes(int p, longint last_column[4]);
    real deadline;
    for (int l = 0; l < 4; l++) begin
      lanes[4 * p + l].pause_after = last_column[l];
    end
    deadline = $realtime + 2000.0;
    for (int l = 0; l < 4; l++) begin
      while (lanes[4 * p + l].column <= last_column[l] && $realtime < deadline) begin
        @(posedge clk_core);
      end
    end
    if ($realtime >= deadline) begin
      fail($sformatf("port %0d lanes did not reach their pause columns", p));
    end
  endtask

  task automatic resume_lanes(int p);
    for (int l = 0; l < 4; l++) begin
      lanes[4 * p + l].pause_after = -1;
    end
  endtask

  task automatic fifo_limit(int p);
    int held;
    int tested;
    longint start;
    longint column;
    longint last_column[4];
    held = (p + 3) % 4;
    tested = (held + 2) % 4;
    start = lanes[4 * p + held].column + 20;

    // Up to the limit on every lane
    for (int k = 0; k < 2; k++) begin
      column = congruent_after(lanes[4 * p + held].column + 20, start + 8 * k);
      for (int l = 0; l < 4; l++) begin
        last_column[l] = (l == held) ? column : column + 120;
      end
      pause_lanes(p, last_column);
      wait_ns(30.0);
      settle();
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR with 120 words ahead of the reads", p));
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS with 120 words ahead of the reads", p));
      last_column = '{column + 120, column + 120, column + 120, column + 120};
      pause_lanes(p, last_column);
      resume_lanes(p);
    end

    // Past it on one lane. The restart empties the FIFOs, and the other
    // lanes catch up with the port disabled, so their words are not read.
    // The lane lost one word, so its second column is 9 words on.
    for (int k = 0; k < 2; k++) begin
      column = congruent_after(lanes[4 * p + held].column + 20, start + 9 * k);
      for (int l = 0; l < 4; l++) begin
        last_column[l] = (l == held) ? column : (l == tested) ? column + 122 : column + 120;
      end
      pause_lanes(p, last_column);
      wait_ns(30.0);
      settle();
      ring.expect_read(p + 1, ERROR, 32'hFF, 32'h1 << tested,
                       $sformatf("port %0d ERROR with lane %0d 122 words ahead of the reads", p, tested));
      set_port_enable(p, 0);
      last_column = '{column + 122, column + 122, column + 122, column + 122};
      pause_lanes(p, last_column);
      scoreboard.expect_realign(p);
      resume_lanes(p);
      mark_words();
      set_port_enable(p, 1);
      wait_words(4'(1 << p), 4, 3000.0, "traffic after an overrun", 1);
      ring.write(p + 1, ERROR, 32'hFF);
    end
    ring.expect_read(p + 1, ERROR, 32'hFF, 32'h0, $sformatf("port %0d ERROR after the lane FIFO limit", p));
  endtask

  // Settings written while a port is gated off reach it at its restart
  task automatic test_ring_gated();
    logic [31:0] status;
    longint change;
    longint resyncs;
    default_settings();
    permute_maps();
    interval = '{128, 128, 128, 128};
    skew_of = '{0, 1, 0, 2,  1, 0, 0, 0,  0, 2, 1, 0,  0, 3, 1, 0};
    build_lanes();
    reset_all();
    configure_all();
    enable_ports(4'hB);
    wait_words(4'hB, 10, 3000.0, "traffic with port 2 disabled");
    wait_lanes_locked(4'h4, 2000.0);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hFB, "PORT_STATUS with port 2 disabled");

    // New interval and drift limit for port 2 while its gate is closed
    change = streams[2].change_interval(scoreboard.frontier(2) + 40, 96);
    note($sformatf("port 2 interval changes to 96 at column %0d", change));
    void'(ring.send(3, 1, MARKER_INTERVAL, 32'd96));
    void'(ring.send(3, 1, LOCK_CONFIG, 32'h0000_1441));
    void'(ring.send(3, 0, MARKER_INTERVAL, '0));
    void'(ring.send(4, 0, MARKER_INTERVAL, '0));
    void'(ring.send(4, 1, SILENT_LIMIT, 32'd4000));
    void'(ring.send(4, 0, SILENT_LIMIT, '0));
    ring.drain();
    ring.expect_read(3, MARKER_INTERVAL, 32'hFFFF_FFFF, 32'd96, "port 2 MARKER_INTERVAL written while gated");
    ring.expect_read(3, LOCK_CONFIG, 32'hFFFF_FFFF, 32'h0000_1441, "port 2 LOCK_CONFIG written while gated");
    ring.expect_read(4, SILENT_LIMIT, 32'hFFFF_FFFF, 32'd4000, "port 3 beyond the gated port");
    while (scoreboard.frontier(2) < change + 3 * 96) begin
      @(posedge ring_clk);
    end
    wait_lanes_locked(4'h4, 2000.0);

    enable_ports(4'hF);
    wait_words(4'hF, 30, 3000.0, "port 2 after enable");
    ring.expect_read(3, ERROR, 32'hFF, 32'h0, "port 2 ERROR after enable");
    ring.expect_read(3, RESTART_COUNT, 32'hFFFF, 32'h0, "port 2 RESTART_COUNT after enable");
    ring.expect_read(3, LOCK_STATUS, 32'h3F, 32'h1F, "port 2 LOCK_STATUS after enable");
    ring.expect_read(3, LANE_MAP, 32'hFF, expected_map(2), "port 2 LANE_MAP after enable");
    check_skew(2, "port 2 after enable");

    // A two-word slip is beyond the drift limit written while gated. The
    // controller restarts at once, and the lane, whose marker window is as
    // narrow, drops lock after UNLOCK_COUNT misses and restarts it again.
    resyncs = scoreboard.resyncs[2];
    scoreboard.expect_realign(2, 2);
    slip_lane(9, -2);
    wait_resyncs(2, resyncs + 2, 4000.0, "port 2 after a slip beyond its drift limit");
    wait_words(4'b0100, 10, 3000.0, "port 2 after a slip beyond its drift limit");
    settle();
    ring.expect_read(3, ERROR, 32'hFF, 32'h20, "port 2 ERROR after a slip beyond its drift limit");
    ring.expect_read(3, RESTART_COUNT, 32'hFFFF, 32'h2, "port 2 RESTART_COUNT after a slip beyond its drift limit");
    ring.write(3, ERROR, 32'hFF);

    // Port 1 gated for a microsecond while its lanes keep writing
    enable_ports(4'hD);
    wait_ns(1000.0);
    scoreboard.expect_realign(1);
    enable_ports(4'hF);
    wait_words(4'hF, 30, 3000.0, "port 1 after a long gated period");
    ring.expect_read(2, LOCK_STATUS, 32'h3F, 32'h1F, "port 1 LOCK_STATUS after a long gated period");
    finish_traffic(4'hF);
    scan_capture();
  endtask

  // With scan_mode high and scan_en low every flop runs on scan_clk through
  // the root and lane muxes, and each clock gate follows its enable. The
  // functional clocks park low first, so the muxes switch without an edge.
  task automatic scan_capture();
    real silent_start;
    ring.drain();
    wait_ns(30.0);
    functional_stopped = 1;
    wait_ns(5.0);
    rx_valid = '0;
    scan_mode = 1;
    wait_ns(5.0);
    scan_running = 1;
    note("functional clocks stopped, scan_clk running with scan_mode high");

    // Ring, partition gates and lane lock, each on scan_clk. The lanes have
    // been silent for a few hundred cycles, far below a SILENT_LIMIT of 3000.
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hFF, "PORT_STATUS on scan_clk");
    for (int p = 0; p < 4; p++) begin
      void'(ring.send(p + 1, 1, SILENT_LIMIT, 32'd3000));
    end
    // Each gate closes at the end of its 100-cycle closing window, 1 us on scan_clk
    ring.write(0, PORT_ENABLE, 32'h0);
    wait_ns(1100.0);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hF0, "PORT_STATUS on scan_clk after the ports are disabled");

    // The reset synchronizers hold every reset off while scan_mode is high.
    // A core reset would open the gates, a lane reset would clear lock and a
    // ring reset would return SILENT_LIMIT to 4096.
    @(negedge scan_clk);
    core_rst_n <= 0;
    ring_rst_n <= 0;
    rx_rst_n = '0;
    repeat (4) @(posedge scan_clk);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hF0, "PORT_STATUS on scan_clk with every reset pin low");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, SILENT_LIMIT, 32'hFFFF_FFFF, 32'd3000,
                       $sformatf("port %0d SILENT_LIMIT on scan_clk with every reset pin low", p));
    end
    @(negedge scan_clk);
    core_rst_n <= 1;
    ring_rst_n <= 1;
    rx_rst_n = '1;

    // Two valid words restart every lane's silent count. Ports 2 and 3 get
    // a SILENT_LIMIT of 400 while their count is still low.
    @(negedge scan_clk);
    for (int i = 0; i < 16; i++) begin
      rx_data[i] = payload_word(i / 4, i % 4, 1);
    end
    rx_valid = '1;
    repeat (2) @(negedge scan_clk);
    rx_valid = '0;
    silent_start = $realtime;
    void'(ring.send(3, 1, SILENT_LIMIT, 32'd400));
    void'(ring.send(4, 1, SILENT_LIMIT, 32'd400));
    ring.drain();

    // A SILENT_LIMIT of 100 written about 200 cycles into the silence drops
    // the lanes of ports 0 and 1 at once. A count started again at the write
    // would keep them locked for 100 more cycles, past these reads.
    wait_ns(silent_start + 2000.0 - $realtime);
    void'(ring.send(1, 1, SILENT_LIMIT, 32'd100));
    void'(ring.send(2, 1, SILENT_LIMIT, 32'd100));
    ring.drain();
    wait_ns(100.0);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hC0, "PORT_STATUS on scan_clk after a SILENT_LIMIT below the silent count");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'hF, (p < 2) ? 32'h0 : 32'hF,
                       $sformatf("port %0d LOCK_STATUS on scan_clk after a SILENT_LIMIT below the silent count", p));
    end
    if ($realtime > silent_start + 2800.0) begin
      fail($sformatf("the reads after the SILENT_LIMIT of 100 ended %0.1f ns into the silence, too late to tell a restarted count",
                     $realtime - silent_start));
    end

    // Ports 2 and 3 keep lock up to 400 silent cycles and drop it on scan_clk
    wait_ns(silent_start + 3700.0 - $realtime);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'hC0, "PORT_STATUS on scan_clk 370 cycles into the silence");
    wait_ns(silent_start + 4300.0 - $realtime);
    ring.expect_read(0, PORT_STATUS, 32'hFF, 32'h00, "PORT_STATUS on scan_clk after silent lanes");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'hF, 32'h0, $sformatf("port %0d LOCK_STATUS on scan_clk", p));
    end
  endtask

  // Replays of the protocol models' failing cases, one port each
  task automatic reacquire(int p, int times, real spacing_ns);
    for (int k = 0; k < times; k++) begin
      real enabled_ns;
      longint words;
      real limit_ns;
      enabled_mask[p] = 0;
      ring.write(0, PORT_ENABLE, 32'(enabled_mask));
      wait_ns(spacing_ns + 37.0 * k);
      scoreboard.expect_realign(p);
      words = scoreboard.words[p];
      enabled_mask[p] = 1;
      ring.write(0, PORT_ENABLE, 32'(enabled_mask));
      enabled_ns = $realtime;
      limit_ns = real'(interval[p] + 16) * LANE_PERIOD_PS * 1.0e-3 + 100.0;
      while (scoreboard.words[p] == words) begin
        if ($realtime > enabled_ns + limit_ns) begin
          fail($sformatf("port %0d acquisition %0d took over %0.0f ns, more than one marker period", p, k, limit_ns));
          break;
        end
        @(posedge clk_core);
      end
    end
  endtask

  // Replays of the protocol models' cases at full size, one port each:
  // port 0 acquires again and again with one word of skew and read bubbles
  // (R3, F6), port 1 acquires at 100 words of skew with 2 words of wander
  // armed just ahead of its first marker (F3, F5), port 2 slips in five marker
  // periods in a row (F1, F2), and port 3 times out once at 100 words of
  // skew and a 256-word interval and then aligns (F4, F5, F6, S5).
  task automatic slip_at(int lane, int words, longint marker);
    int p;
    p = lane / 4;
    lanes[lane].slip_marker = marker;
    lanes[lane].slip_words = words;
    scoreboard.add_damage(p, marker - 2, marker + 2);
  endtask

  task automatic test_model_cases();
    longint marker;
    default_settings();
    permute_maps();
    interval = '{256, 256, 256, 256};
    gap_of = '{20, 0, 0, 0};
    skew_of = '{0, 1, 0, 0,  0, 0, 100, 0,  0, 2, 0, 1,  0, 100, 0, 0};

    // Lane 6 runs no earlier in phase than the other lanes of port 1, so with
    // its wander it lags by exactly 102 words, the skew and drift allowed
    phase_of[6] = 0;
    build_lanes();
    wander_lane(6, 2.0);
    reset_all();
    configure_all();
    enable_ports(4'b0101);
    wait_lanes_locked(4'hA, 6000.0);
    fork
      enable_between_markers(1, 4, 256 - 12);
      enable_between_markers(3, 12, 50);
    join
    ring.drain();
    wait_words(4'hF, 8, 4000.0, "first alignment of every port");

    fork
      reacquire(0, 6, 60.0);

      begin
        marker = streams[2].marker_at_or_after(lanes[9].column + 8);
        slip_at(8, 1, marker);
        slip_at(9, -1, marker + 256);
        slip_at(10, 2, marker + 512);
        slip_at(11, -2, marker + 768);
        wait_words(4'b0100, 64 * 5, 8000.0, "port 2 over slips in consecutive periods");
        slip_at(8, -1, streams[2].marker_at_or_after(lanes[8].column + 8));
        wait_words(4'b0100, 64 * 7, 8000.0, "port 2 after slips in consecutive periods");
      end

      wait_words(4'b1010, 300, 8000.0, "ports 1 and 3 at 100 words of skew");
    join
    settle();

    ring.expect_read(1, ERROR, 32'hFF, 32'h0, "port 0 ERROR after repeated acquisitions");
    check_skew(0, "port 0 after repeated acquisitions");
    ring.expect_read(2, ERROR, 32'hFF, 32'h0, "port 1 ERROR after acquiring at 100 words of skew with wander");
    ring.expect_read(2, RESTART_COUNT, 32'hFFFF, 32'h0, "port 1 RESTART_COUNT after acquiring at 100 words of skew with wander");
    check_skew(1, "port 1 at 100 words of skew with wander");
    ring.expect_read(3, REALIGN_COUNT, 32'hFFFF, 32'h5, "port 2 REALIGN_COUNT after five slips");
    ring.expect_read(3, RESTART_COUNT, 32'hFFFF, 32'h0, "port 2 RESTART_COUNT after five slips");
    ring.expect_read(3, ERROR, 32'hFF, 32'h0, "port 2 ERROR after five slips");
    ring.expect_read(4, ERROR, 32'hFF, 32'h10, "port 3 ERROR after one acquisition timeout");
    ring.expect_read(4, RESTART_COUNT, 32'hFFFF, 32'h1, "port 3 RESTART_COUNT after one acquisition timeout");
    check_skew(3, "port 3 after an acquisition timeout");
    for (int p = 0; p < 4; p++) begin
      ring.expect_read(p + 1, LOCK_STATUS, 32'h3F, 32'h1F, $sformatf("port %0d LOCK_STATUS", p));
      ring.expect_read(p + 1, LANE_MAP, 32'hFF, expected_map(p), $sformatf("port %0d LANE_MAP", p));
    end
    finish_traffic(4'hF);
  endtask

  // Sustained traffic at line rate, with the figure timed by marker arrivals
  task automatic test_workload();
    real lowest;
    real sustained_from_ns;
    real sustained_to_ns;
    default_settings();
    permute_maps();
    interval = '{256, 256, 256, 256};
    ppm_of = '{0.0, 100.0, 50.0, 25.0};
    skew_of = '{0, 7, 3, 12,  20, 0, 5, 9,  1, 2, 30, 0,  4, 0, 16, 8};
    decoder.latency_max = 2;
    bring_up(4'hF, 3000.0);
    sustained_from_ns = $realtime;
    wait_words(4'hF, 1600, 12000.0, "sustained traffic");
    sustained_to_ns = $realtime;
    finish_traffic(4'hF);

    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      longint first_marker;
      longint last_marker;
      longint window_fs;
      real gbps;
      first_marker = scoreboard.segment_start[p] - 1;
      last_marker = streams[p].marker_before(scoreboard.next_column[p]);
      if (last_marker - first_marker < 4 * interval[p]
          || !lanes[4 * p].marker_arrival_fs.exists(first_marker)
          || !lanes[4 * p].marker_arrival_fs.exists(last_marker)) begin
        fail($sformatf("port %0d: no window of whole marker periods delivered", p));
        continue;
      end
      window_fs = lanes[4 * p].marker_arrival_fs[last_marker] - lanes[4 * p].marker_arrival_fs[first_marker];
      gbps = real'(last_marker - first_marker) * 256.0 / (real'(window_fs) * 1.0e-6);
      note($sformatf("port %0d: %0d marker periods, %0d bits in %0.6f ns, %0.5f Gb/s",
                     p, (last_marker - first_marker) / interval[p], (last_marker - first_marker) * 256,
                     real'(window_fs) * 1.0e-6, gbps));
      if (gbps < lowest) begin
        lowest = gbps;
      end
    end
    $display("FIGURE port_gbps %0.5f", lowest);
    $display("FIGURE sustained_from_ns %0.1f", sustained_from_ns);
    $display("FIGURE sustained_to_ns %0.1f", sustained_to_ns);
    if (lowest < 212.5) begin
      fail($sformatf("port_gbps %0.5f below 212.5", lowest));
    end
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) begin
        core_period_ns = 1.0;
      end
    end
    note($sformatf("run %s, clk_core period %0.4f ns", test_name, core_period_ns));

    case (test_name)
      "normal": test_normal();
      "skew_small": test_skew_small();
      "skew_large": test_skew_large();
      "wander": test_wander();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "lane_reset": test_lane_reset();
      "lock_loss": test_lock_loss();
      "credit_stall": test_credit_stall();
      "ring_gated": test_ring_gated();
      "model_cases": test_model_cases();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // Watchdog
  initial begin
    #(40_000.0);
    fail("watchdog: the run did not finish in 40 us of simulated time");
    end_run();
  end

endmodule

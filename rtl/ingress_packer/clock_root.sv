// The top's clock root holds the scan muxes, the five regional gates and the
// reset synchronizers, and every register here sits on the free branch beside
// the gates. A partition gate opens while its port is enabled and all four of
// its lanes are locked, and every opening and closing is wrapped in a
// core_restart window with the gate open: 4 cycles when it opens and 100, ten
// ring_clk cycles, when it closes or may close, as after a core reset, so that
// the partition's last status push reaches the ring before its clock stops.
// The cluster gate is decoded every cycle from the write slot and the read
// requests, and its write and read terms also go out to the slices' own gates
// in output_fifo.

module clock_root (
  input  logic        clk_core,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic [3:0]  port_enable,
  input  logic [15:0] lane_lock,

  input  logic [3:0]  pack_valid,
  input  logic [3:0]  slot_room,
  input  logic [3:0]  port_has_word,
  input  logic [3:0]  credit_available,
  input  logic [3:0]  credit_in,

  output logic        clk_free,
  output logic [3:0]  clk_port,
  output logic        clk_cluster,
  output logic        cluster_write,
  output logic        cluster_read,
  output logic        clk_ring,
  output logic        core_reset,
  output logic        core_reset_next,
  output logic        ring_reset,
  output logic [3:0]  core_restart,
  output logic [3:0]  gate_open,
  output logic [3:0]  lanes_locked
);

  localparam logic [6:0] OPENING_CYCLES = 7'd4;
  localparam logic [6:0] CLOSING_CYCLES = 7'd100;

  // Scan clock muxes
  clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_free)
  );

  clock_mux u_ring_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_ring)
  );

  // Reset synchronizers and forwarded resets
  logic ring_reset_sync;

  reset_sync u_core_reset_sync (
    .clk       (clk_free),
    .rst_n     (core_rst_n),
    .test_mode (scan_mode),
    .reset     (core_reset_next)
  );

  reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset_sync)
  );

  always_ff @(posedge clk_free) begin
    core_reset <= core_reset_next;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset <= ring_reset_sync;
  end

  // Port enable and lane lock into the core domain
  logic [3:0]  port_enable_sync;
  logic [15:0] lane_lock_sync;

  synchronizer #(.WIDTH(4)) u_enable_sync (
    .clk (clk_free),
    .d   (port_enable),
    .q   (port_enable_sync)
  );

  synchronizer #(.WIDTH(16)) u_lock_sync (
    .clk (clk_free),
    .d   (lane_lock),
    .q   (lane_lock_sync)
  );

  // Partition gates
  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic       locked;
    logic       active;
    logic       open_steady;
    logic [6:0] window;
    logic       open_next;
    logic [6:0] window_next;
    logic       restart;
    logic       enable;

    always_ff @(posedge clk_free) begin
      locked <= &lane_lock_sync[4*port +: 4];
    end

    assign active = port_enable_sync[port] & locked;

    // A change of the wanted state starts a window. Its outcome is taken
    // from the wanted state at the end of the window.
    always_comb begin
      window_next = window;
      open_next = open_steady;
      if (window != 7'd0) begin
        window_next = window - 7'd1;
        if (window == 7'd1) begin
          open_next = active;
        end
      end else if (active != open_steady) begin
        window_next = open_steady ? CLOSING_CYCLES : OPENING_CYCLES;
      end
    end

    always_ff @(posedge clk_free) begin
      if (core_reset) begin
        window <= CLOSING_CYCLES;
        open_steady <= 1'b0;
        restart <= 1'b1;
        enable <= 1'b1;
      end else begin
        window <= window_next;
        open_steady <= open_next;
        restart <= window_next != 7'd0;
        enable <= (window_next != 7'd0) | open_next;
      end
    end

    clock_gate u_port_gate (
      .clk         (clk_free),
      .enable      (enable | core_reset),
      .test_enable (scan_en),
      .gated_clk   (clk_port[port])
    );

    assign lanes_locked[port] = locked;
    assign core_restart[port] = restart;
    assign gate_open[port] = enable;
  end

  // Cluster gate, decoded at the gate
  // The slot is taken before its reset mask, which core_reset covers here
  assign cluster_write = |(pack_valid & slot_room);
  assign cluster_read = |(port_has_word & (credit_available | credit_in));

  clock_gate u_cluster_gate (
    .clk         (clk_free),
    .enable      (core_reset | cluster_write | cluster_read),
    .test_enable (scan_en),
    .gated_clk   (clk_cluster)
  );

endmodule

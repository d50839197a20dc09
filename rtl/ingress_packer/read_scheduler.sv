// Credit-gated read of the output FIFO onto the north bus.
//
// credit_return is registered at the north edge. In the next cycle a round
// robin picks a port that has a word and a credit (counted, or in the credit
// register) and drives the slice read address directly. The slices' data goes
// straight into the output register, so a waiting word leaves 3 cycles after
// its credit arrives.

module read_scheduler (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          core_reset_next,
  input  logic [3:0]    credit_return,
  input  logic [3:0]    port_has_word,
  input  logic [1023:0] read_data,
  output logic [3:0]    credit_in,
  output logic [3:0]    credit_available,
  output logic [3:0]    read_grant,
  output logic          read_enable,
  output logic [5:0]    read_address,
  output logic [3:0]    credit_overflow,
  output logic          out_valid,
  output logic [1:0]    out_port,
  output logic [1023:0] out_data
);

  localparam logic [4:0] CREDIT_MAX = 5'd31;

  logic [3:0] request;
  logic [3:0] first_port;   // one-hot, first in the priority order
  logic [3:0] grant_from [4];
  logic [3:0] read_pointer [4];
  logic       read_valid;
  logic [1:0] read_port;
  logic [1:0] grant_port;

  // Credit register, cleared in reset so that such credits are ignored
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_in <= 4'd0;
    end else begin
      credit_in <= credit_return;
    end
  end

  // Credit counters
  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic [4:0] credit_count;
    logic       saturated;
    logic [4:0] count_next;

    assign saturated = credit_count == CREDIT_MAX;
    assign credit_overflow[port] = credit_in[port] & saturated & ~read_grant[port];

    always_comb begin
      count_next = credit_count;
      if (credit_in[port] & ~read_grant[port] & ~saturated) begin
        count_next = credit_count + 5'd1;
      end else if (~credit_in[port] & read_grant[port]) begin
        count_next = credit_count - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit_count <= 5'd0;
        credit_available[port] <= 1'b0;
        read_pointer[port] <= 4'd0;
      end else begin
        credit_count <= count_next;
        credit_available[port] <= count_next != 5'd0;
        if (read_grant[port]) begin
          read_pointer[port] <= read_pointer[port] + 4'd1;
        end
      end
    end
  end

  // Grants stop one cycle before core_reset rises and stay off while it is
  // high, also for a reset of one cycle, where core_reset_next falls before the
  // counters are cleared. No read then lands while out_valid is held low, so
  // out_data keeps the last word delivered.
  assign request = port_has_word & (credit_available | credit_in) & {4{~(core_reset_next | core_reset)}};

  // Round robin. The grant is worked out for each of the four priority
  // orders and the one-hot priority register picks one, which keeps the
  // read address a few gates from the credit register.
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      logic [3:0] taken;
      taken = 4'd0;
      for (int offset = 0; offset < 4; offset++) begin
        grant_from[first][(first + offset) % 4] = request[(first + offset) % 4] & ~|taken;
        taken[(first + offset) % 4] = request[(first + offset) % 4];
      end
    end
  end

  always_comb begin
    read_grant = 4'd0;
    for (int first = 0; first < 4; first++) begin
      read_grant = read_grant | (grant_from[first] & {4{first_port[first]}});
    end
  end

  always_comb begin
    read_address = 6'd0;
    for (int port = 0; port < 4; port++) begin
      read_address = read_address | ({2'(port), read_pointer[port]} & {6{read_grant[port]}});
    end
  end

  assign read_enable = |request;
  assign grant_port = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_port <= 4'b0001;
    end else if (read_enable) begin
      first_port <= {read_grant[2:0], read_grant[3]};
    end
  end

  // Read stage beside the slices, then the north-edge output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_port <= 2'd0;
      out_valid <= 1'b0;
      out_port <= 2'd0;
    end else begin
      read_valid <= read_enable;
      if (read_enable) begin
        read_port <= grant_port;
      end
      out_valid <= read_valid;
      out_port <= read_port;
    end
  end

  // The slices hold their data between reads, so out_data holds as well
  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

endmodule

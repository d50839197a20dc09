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

  localparam logic [3:0] CREDIT_MAX = 4'd15;

  logic [3:0] request;
  logic [1:0] priority_port;
  logic       grant_valid;
  logic [1:0] grant_port;
  logic [3:0] read_pointer [4];
  logic       read_valid;
  logic [1:0] read_port;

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
    logic [3:0] credit_count;
    logic       saturated;
    logic [3:0] count_next;

    assign saturated = credit_count == CREDIT_MAX;
    assign credit_overflow[port] = credit_in[port] & saturated & ~read_grant[port];

    always_comb begin
      count_next = credit_count;
      if (credit_in[port] & ~read_grant[port] & ~saturated) begin
        count_next = credit_count + 4'd1;
      end else if (~credit_in[port] & read_grant[port]) begin
        count_next = credit_count - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit_count <= 4'd0;
        credit_available[port] <= 1'b0;
        read_pointer[port] <= 4'd0;
      end else begin
        credit_count <= count_next;
        credit_available[port] <= count_next != 4'd0;
        if (read_grant[port]) begin
          read_pointer[port] <= read_pointer[port] + 4'd1;
        end
      end
    end
  end

  // Grants stop one cycle before core_reset rises. No read then lands while
  // out_valid is held low, so out_data keeps the last word delivered.
  assign request = port_has_word & (credit_available | credit_in) & {4{~core_reset_next}};

  // Round robin, starting after the last port granted

  always_comb begin
    grant_valid = 1'b0;
    grant_port = priority_port;
    for (int offset = 0; offset < 4; offset++) begin
      if (!grant_valid && request[priority_port + 2'(offset)]) begin
        grant_valid = 1'b1;
        grant_port = priority_port + 2'(offset);
      end
    end
  end

  assign read_grant = grant_valid ? 4'b0001 << grant_port : 4'b0000;
  assign read_enable = grant_valid;
  assign read_address = {grant_port, read_pointer[grant_port]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_port <= 2'd0;
    end else if (grant_valid) begin
      priority_port <= grant_port + 2'd1;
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
      read_valid <= grant_valid;
      if (grant_valid) begin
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

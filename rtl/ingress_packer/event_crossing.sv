// Carries single-cycle events from one clock domain to another.
//
// Each event raises a four-phase request that the target domain acknowledges,
// and events that arrive while a request is in flight are merged into one.
// The target sees one pulse per request, which suits sticky error bits. The
// request falls in a source reset and the acknowledge tracks it in a target
// reset, so a reset of either side alone never makes a false pulse.

module event_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_event,
  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_event
);

  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] start;
  logic [WIDTH-1:0] request_sync;
  logic [WIDTH-1:0] acknowledge;
  logic [WIDTH-1:0] acknowledge_sync;

  // Source side
  synchronizer #(.WIDTH(WIDTH)) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign start = (pending | source_event) & ~request & ~acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request <= '0;
      pending <= '0;
    end else begin
      request <= start | (request & ~acknowledge_sync);
      pending <= (pending | source_event) & ~start;
    end
  end

  // Target side
  synchronizer #(.WIDTH(WIDTH)) u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge target_clk) begin
    acknowledge <= request_sync;
  end

  assign target_event = request_sync & ~acknowledge & {WIDTH{~target_reset}};

endmodule

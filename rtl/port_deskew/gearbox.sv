// 256-to-1024-bit gearbox with DEPTH full-word entries and the output register.
//
// Columns fill a word from the low end. A completed word goes into the next
// free entry, and the output register loads the oldest entry whenever it is
// empty or its word moves to the top. A word that completes with every entry
// and the output register full, and no move in that cycle, is dropped whole,
// so the deskew never waits for the top.

module gearbox #(
  parameter int DEPTH = 2
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          restarting,
  input  logic          payload_valid,
  input  logic [255:0]  column_data,
  input  logic          pack_slot,
  output logic          pack_valid,
  output logic [1023:0] pack_data,
  output logic          drop_event
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [3:0]                   slot;
  logic [2:0][255:0]            partial;
  logic [DEPTH-1:0][1023:0]     entry;
  logic [DEPTH-1:0]             write_select;
  logic [DEPTH-1:0]             read_select;
  logic [COUNT_WIDTH-1:0]       stored;

  logic                         complete;
  logic                         transfer;
  logic                         output_load;
  logic                         accept;
  logic [1023:0]                oldest;

  assign complete = payload_valid & slot[3] & ~restarting;
  assign transfer = pack_valid & pack_slot;
  assign output_load = (~pack_valid | transfer) & (stored != '0) & ~restarting;
  assign accept = complete & ((stored != COUNT_WIDTH'(DEPTH)) | output_load);
  assign drop_event = complete & ~accept;

  // Control
  always_ff @(posedge clk) begin
    if (core_reset | restarting) begin
      slot <= 4'b0001;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      stored <= '0;
      pack_valid <= 1'b0;
    end else begin
      if (payload_valid) begin
        slot <= {slot[2:0], slot[3]};
      end
      if (accept) begin
        write_select <= (write_select << 1) | (write_select >> (DEPTH - 1));
      end
      if (output_load) begin
        read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
      end
      if (accept & ~output_load) begin
        stored <= stored + COUNT_WIDTH'(1);
      end else if (output_load & ~accept) begin
        stored <= stored - COUNT_WIDTH'(1);
      end
      if (output_load) begin
        pack_valid <= 1'b1;
      end else if (transfer) begin
        pack_valid <= 1'b0;
      end
    end
  end

  // Partial word
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (payload_valid & slot[k]) begin
        partial[k] <= column_data;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept & write_select[e]) begin
        entry[e] <= {column_data, partial[2], partial[1], partial[0]};
      end
    end
  end

  // Output register
  always_comb begin
    oldest = '0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest = oldest | ({1024{read_select[e]}} & entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pack_data <= oldest;
    end
  end

endmodule

// Write slots and occupancy of the four output FIFO regions.
//
// The slot counter gives port p the bus in every cycle where slot equals p,
// and pack_slot tells the port that its slot has come and its region has room.
// Everything the slot selects (pack_slot, the bus selects and the write
// address) is registered one cycle ahead, so the write path from a partition
// to the slices carries no decode.

module write_calendar (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [3:0] pack_valid,
  input  logic [3:0] read_grant,
  output logic [3:0] pack_slot,
  output logic [3:0] slot_room,
  output logic       write_enable,
  output logic [5:0] write_address,
  output logic       select_port1,
  output logic       select_port2,
  output logic       select_east,
  output logic [3:0] port_has_word
);

  localparam logic [4:0] DEPTH = 5'd16;

  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [3:0] transfer;
  logic [3:0] write_pointer [4];

  assign slot_next = slot + 2'd1;

  // The mask closes the slot from the first reset cycle on
  assign pack_slot = slot_room & {4{~core_reset}};
  assign transfer = pack_slot & pack_valid;
  assign write_enable = |transfer;

  // Slot, write address and bus selects for the next cycle. Each bus select
  // has its own register so that it can be placed at its mux.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot <= 2'd0;
      write_address <= 6'd0;
      select_port1 <= 1'b0;
      select_port2 <= 1'b0;
      select_east <= 1'b0;
    end else begin
      slot <= slot_next;
      write_address <= {slot_next, write_pointer[slot_next]};
      select_port1 <= slot_next == 2'd1;
      select_port2 <= slot_next == 2'd2;
      select_east <= slot_next[1];
    end
  end

  // Occupancy per port
  for (genvar port = 0; port < 4; port++) begin : gen_port
    logic [4:0] word_count;
    logic [4:0] count_next;
    logic       room;

    assign count_next = word_count + {4'd0, transfer[port]} - {4'd0, read_grant[port]};

    // No write can land for this port at the same edge, since its slot
    // is the next one, so only a read grant can make room.
    assign room = (word_count != DEPTH) | read_grant[port];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        word_count <= 5'd0;
        port_has_word[port] <= 1'b0;
        write_pointer[port] <= 4'd0;
        slot_room[port] <= port == 0;
      end else begin
        word_count <= count_next;
        port_has_word[port] <= count_next != 5'd0;
        slot_room[port] <= (slot_next == 2'(port)) & room;
        if (transfer[port]) begin
          write_pointer[port] <= write_pointer[port] + 4'd1;
        end
      end
    end
  end

endmodule

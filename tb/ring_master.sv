// Register ring master: sends packets, checks every return, keeps read values

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_ack,
  output logic [2:0]  ring_in_node,
  output logic [5:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_ack,
  input  logic [2:0]  ring_out_node,
  input  logic [5:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);

  import ingress_packer_tb_pkg::*;

  localparam int RING_LATENCY = 5;

  typedef struct {
    int          tag;
    bit          write;
    logic [2:0]  node;
    logic [5:0]  addr;
    logic [31:0] data;
    longint      cycle;
  } packet_t;

  packet_t send_queue[$];
  packet_t flight[$];

  longint cycle = 0;
  int next_tag = 0;
  bit checking = 0;
  bit losses_expected = 0;

  // Reset window of the pin as the ring logic samples it
  longint reset_low_cycle = -1;
  longint reset_high_cycle = -1;
  bit pin_high = 1;

  logic [31:0] read_value[int];
  bit          answered[int];
  bit          lost[int];

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace_ring");
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_ack = 0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  // Fate of a packet sent in a cycle, against the last ring reset: it
  // returns when it comes back before the reset can reach any node (by cycle
  // a+1), it is lost when it is sent from cycle a on or would come back from
  // cycle a+4 on, and either may happen in between. After the release a
  // packet is executed from cycle r+3.
  localparam int RETURNS = 0;
  localparam int LOST = 1;
  localparam int EITHER = 2;

  function automatic int fate(longint sent);
    if (reset_low_cycle < 0) begin
      return RETURNS;
    end
    if (reset_high_cycle >= 0 && sent >= reset_high_cycle + 3) begin
      return RETURNS;
    end
    if (sent + RING_LATENCY <= reset_low_cycle) begin
      return RETURNS;
    end
    if (sent + RING_LATENCY >= reset_low_cycle + 4 || sent >= reset_low_cycle) begin
      return LOST;
    end
    return EITHER;
  endfunction

  // Packet driver, one packet a cycle
  always @(negedge ring_clk) begin
    if (send_queue.size() > 0) begin
      packet_t packet;
      packet = send_queue.pop_front();
      packet.cycle = cycle + 1;
      ring_in_valid <= 1;
      ring_in_write <= packet.write;
      ring_in_ack <= 0;
      ring_in_node <= packet.node;
      ring_in_addr <= packet.addr;
      ring_in_data <= packet.data;
      flight.push_back(packet);
    end else begin
      ring_in_valid <= 0;
      ring_in_write <= 0;
      ring_in_node <= '0;
      ring_in_addr <= '0;
      ring_in_data <= '0;
    end
  end

  // Cycle count, reset window and return checker
  always @(posedge ring_clk) begin
    bit matched;
    cycle = cycle + 1;
    if (ring_rst_n !== 1'b1 && pin_high) begin
      reset_low_cycle = cycle;
      reset_high_cycle = -1;
    end
    if (ring_rst_n === 1'b1 && !pin_high) begin
      reset_high_cycle = cycle;
    end
    pin_high = (ring_rst_n === 1'b1);

    matched = 0;
    while (flight.size() > 0 && flight[0].cycle + RING_LATENCY <= cycle) begin
      packet_t packet;
      bit expect_ack;
      packet = flight.pop_front();
      expect_ack = packet.node <= 3'd4;
      if (fate(packet.cycle) != RETURNS && !losses_expected) begin
        fail($sformatf("ring packet %0d sent in cycle %0d lost to a ring reset", packet.tag, packet.cycle));
      end
      if (fate(packet.cycle) == LOST || (fate(packet.cycle) == EITHER && ring_out_valid !== 1'b1)) begin
        lost[packet.tag] = 1;
        answered[packet.tag] = 1;
        continue;
      end
      if (packet.cycle + RING_LATENCY != cycle) begin
        fail($sformatf("ring packet %0d sent in cycle %0d never came back", packet.tag, packet.cycle));
        lost[packet.tag] = 1;
        answered[packet.tag] = 1;
        continue;
      end
      matched = 1;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring packet %0d (node %0d addr 0x%02h) missing at ring_out in cycle %0d",
                       packet.tag, packet.node, packet.addr, cycle));
        lost[packet.tag] = 1;
      end else if (ring_out_write !== packet.write || ring_out_ack !== expect_ack
                   || ring_out_addr !== packet.addr
                   || ring_out_node !== (expect_ack ? 3'd0 : 3'(packet.node - 3'd5))
                   || (packet.write && ring_out_data !== packet.data)
                   || (!expect_ack && ring_out_data !== packet.data)) begin
        fail($sformatf("ring packet %0d returned as write %b ack %b node %0d addr 0x%02h data 0x%08h, sent write %b node %0d addr 0x%02h data 0x%08h",
                       packet.tag, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data,
                       packet.write, packet.node, packet.addr, packet.data));
      end
      if (trace) begin
        note($sformatf("ring: node %0d %s 0x%02h data 0x%08h, sent in cycle %0d", packet.node,
                       packet.write ? "write" : "read", packet.addr, ring_out_data, packet.cycle));
      end
      read_value[packet.tag] = ring_out_data;
      answered[packet.tag] = 1;
    end
    if (checking && !matched && ring_out_valid === 1'b1) begin
      fail($sformatf("unexpected ring packet at ring_out in cycle %0d (node %0d addr 0x%02h data 0x%08h), ring_rst_n low in cycles %0d to %0d",
                     cycle, ring_out_node, ring_out_addr, ring_out_data, reset_low_cycle, reset_high_cycle - 1));
    end
    if (checking && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid unknown in cycle %0d", cycle));
    end
  end

  function automatic int send(int node, bit write, int addr, logic [31:0] data);
    packet_t packet;
    packet.tag = next_tag++;
    packet.write = write;
    packet.node = 3'(node);
    packet.addr = 6'(addr);
    packet.data = data;
    packet.cycle = -1;
    send_queue.push_back(packet);
    return packet.tag;
  endfunction

  task automatic wait_for(int tag);
    while (!answered.exists(tag)) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic write(int node, int addr, logic [31:0] data);
    int tag;
    tag = send(node, 1, addr, data);
    wait_for(tag);
  endtask

  task automatic read(int node, int addr, output logic [31:0] data);
    int tag;
    tag = send(node, 0, addr, '0);
    wait_for(tag);
    data = read_value.exists(tag) ? read_value[tag] : 'x;
  endtask

  task automatic expect_read(int node, int addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read(node, addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: node %0d register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, node, addr, data, value, mask));
    end
  endtask

  task automatic drain();
    while (send_queue.size() > 0 || flight.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

endmodule

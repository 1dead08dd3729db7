// Register ring master

module prach_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  import prach_pkg::*;
  import prach_tb_pkg::*;

  // nodes 0 (top) to 8 (lane 7), one cycle each
  localparam int NODES = 9;
  localparam int TIMEOUT_CYCLES = 64;

  logic [7:0]  send_bytes [$];
  bit          send_frame [$];
  logic [7:0]  receive_bytes [$];
  longint      receive_cycle [$];
  logic [7:0]  collecting [RING_PACKET_BYTES];
  int          collected = RING_PACKET_BYTES;
  longint      cycle = 0;

  string       where = "ring";

  // one access at a time, for processes of the bench that use the ring side by side
  semaphore    access_lock = new(1);

  initial begin
    ring_in_data = '0;
    ring_in_frame = 1'b0;
  end

  // Send queued bytes and collect whole packets from the output. A ring reset cuts whatever is
  // on the ring, so the master starts afresh.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      collected = RING_PACKET_BYTES;
      receive_bytes.delete();
      receive_cycle.delete();
    end else if (ring_out_frame) begin
      if (collected != RING_PACKET_BYTES)
        fail(where, $sformatf("frame after %0d bytes of a packet", collected));
      collected = 0;
    end
    if (collected < RING_PACKET_BYTES) begin
      collecting[collected] = ring_out_data;
      collected++;
      if (collected == RING_PACKET_BYTES) begin
        foreach (collecting[i])
          receive_bytes.push_back(collecting[i]);
        receive_cycle.push_back(cycle - RING_PACKET_BYTES + 1);
      end
    end

    if (send_bytes.size() != 0) begin
      ring_in_data <= send_bytes.pop_front();
      ring_in_frame <= send_frame.pop_front();
    end else begin
      ring_in_data <= 8'h00;
      ring_in_frame <= 1'b0;
    end
    cycle <= cycle + 1;
  end

  // Queue one packet; its bytes go out on consecutive cycles.
  task automatic send(logic [1:0] op, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    send_bytes.push_back({op, node});
    send_frame.push_back(1'b1);
    send_bytes.push_back(address);
    send_frame.push_back(1'b0);
    for (int i = 0; i < 4; i++) begin
      send_bytes.push_back(data[8 * i +: 8]);
      send_frame.push_back(1'b0);
    end
    send_bytes.push_back(8'h00);
    send_frame.push_back(1'b0);
  endtask

  // Wait for the next returned packet; the frame must come NODES cycles after it went in.
  task automatic receive(output logic [7:0] bytes [RING_PACKET_BYTES], output longint at_cycle);
    int waited;

    waited = 0;
    while (receive_cycle.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    if (receive_cycle.size() == 0) begin
      fail(where, "no packet returned");
      foreach (bytes[i])
        bytes[i] = 8'hxx;
      at_cycle = -1;
      return;
    end
    foreach (bytes[i])
      bytes[i] = receive_bytes.pop_front();
    at_cycle = receive_cycle.pop_front();
  endtask

  // Run one access and check everything but the data of a fetch and the status bits.
  task automatic access(input logic [1:0] op, input logic [5:0] node, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] data_back,
                        output logic [7:0] status);
    logic [7:0] bytes [RING_PACKET_BYTES];
    longint     start;
    longint     at_cycle;

    access_lock.get(1);
    wait (send_bytes.size() == 0);
    @(negedge ring_clk);
    receive_bytes.delete();
    receive_cycle.delete();
    start = cycle;
    send(op, node, address, data);
    receive(bytes, at_cycle);
    access_lock.put(1);
    if (at_cycle < 0) begin
      data_back = 'x;
      status = 'x;
      return;
    end
    if (at_cycle - start - 1 != NODES)
      fail(where, $sformatf("packet returned after %0d cycles, expected %0d", at_cycle - start - 1,
                            NODES));
    if (bytes[0] != {op, node} || bytes[1] != address)
      fail(where, $sformatf("command %02h address %02h came back as %02h %02h", {op, node}, address,
                            bytes[0], bytes[1]));
    data_back = {bytes[5], bytes[4], bytes[3], bytes[2]};
    status = bytes[6];
    if (!(op == RING_FETCH && node < NODES) && data_back != data)
      fail(where, $sformatf("data %08h came back as %08h on op %0d node %0d", data, data_back, op,
                            node));
  endtask

  // Run the same access on several nodes as one burst, its packets back to back, with the
  // checks of a single access on each.
  task automatic access_burst(input logic [1:0] op, input logic [5:0] nodes [$], input logic [7:0] address,
                              output logic [31:0] data_back [$], output logic [7:0] status [$]);
    logic [7:0] bytes [RING_PACKET_BYTES];
    longint     start;
    longint     at_cycle;

    access_lock.get(1);
    wait (send_bytes.size() == 0);
    @(negedge ring_clk);
    receive_bytes.delete();
    receive_cycle.delete();
    start = cycle;
    foreach (nodes[i])
      send(op, nodes[i], address, 32'h0);
    data_back.delete();
    status.delete();
    foreach (nodes[i]) begin
      receive(bytes, at_cycle);
      if (at_cycle < 0) begin
        data_back.push_back('x);
        status.push_back('x);
        continue;
      end
      if (at_cycle - start - 1 != NODES + i * RING_PACKET_BYTES)
        fail(where, $sformatf("packet %0d of a burst returned after %0d cycles, expected %0d", i,
                              at_cycle - start - 1, NODES + i * RING_PACKET_BYTES));
      if (bytes[0] != {op, nodes[i]} || bytes[1] != address)
        fail(where, $sformatf("command %02h address %02h came back as %02h %02h", {op, nodes[i]},
                              address, bytes[0], bytes[1]));
      data_back.push_back({bytes[5], bytes[4], bytes[3], bytes[2]});
      status.push_back(bytes[6]);
      if (op != RING_FETCH && data_back[i] != 32'h0)
        fail(where, $sformatf("data 00000000 came back as %08h on op %0d node %0d", data_back[i], op,
                              nodes[i]));
    end
    access_lock.put(1);
  endtask

endmodule

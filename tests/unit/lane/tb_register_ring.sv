// Register ring node and bridge testbench

`timescale 1ns / 1ps

module tb_register_ring;
  import prach_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam logic [5:0] NODE = 6'd3;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;
  always #0.452 core_clk = ~core_clk;

  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  in_data = '0;
  logic        in_frame = 1'b0;
  logic [7:0]  out_data;
  logic        out_frame;
  logic [7:0]  address;
  logic        address_readable;
  logic        address_writable;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_address;
  logic [31:0] req_data;
  logic        req_busy;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        ingress_enable;
  logic        section_good = 1'b0;
  logic        section_dropped = 1'b0;
  logic        fifo_overflow = 1'b0;

  prach_ring_node u_node (
    .clk (ring_clk), .rst_n (ring_rst_n), .node_id (NODE), .in_data (in_data), .in_frame (in_frame),
    .out_data (out_data), .out_frame (out_frame), .address (address),
    .address_readable (address_readable), .address_writable (address_writable),
    .req_valid (req_valid), .req_write (req_write), .req_address (req_address), .req_data (req_data),
    .req_busy (req_busy), .rsp_valid (rsp_valid), .rsp_data (rsp_data)
  );

  prach_reg_bridge u_bridge (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .core_clk (core_clk), .core_rst_n (core_rst_n),
    .req_valid (req_valid), .req_write (req_write), .req_address (req_address), .req_data (req_data),
    .req_busy (req_busy), .rsp_valid (rsp_valid), .rsp_data (rsp_data),
    .reg_write (reg_write), .reg_read (reg_read), .reg_address (reg_address),
    .reg_write_data (reg_write_data), .reg_read_data (reg_read_data)
  );

  prach_lane_regs u_regs (
    .clk (core_clk), .rst_n (core_rst_n), .lane_id (3'd2), .ring_address (address),
    .address_readable (address_readable), .address_writable (address_writable),
    .reg_write (reg_write), .reg_address (reg_address), .reg_write_data (reg_write_data),
    .reg_read_data (reg_read_data), .ingress_enable (ingress_enable),
    .decompressor_busy (1'b1), .engine_busy (1'b0),
    .section_good (section_good), .section_dropped (section_dropped), .fifo_overflow (fifo_overflow)
  );

  int errors = 0;
  int inject = 0;
  int debug = 0;
  int core_accesses = 0;
  int accesses_in_reset = 0;

  logic [7:0]  reply [7];
  logic [7:0]  status;
  logic [31:0] data;

  task automatic fail(input string text);
    errors++;
    $display("FAIL: %s at %0t", text, $time);
  endtask

  // a pulse raised at the edge where the reset was first seen is cleared by that reset
  logic core_rst_seen_n = 1'b1;

  always @(posedge core_clk) begin
    if (reg_write || reg_read) begin
      core_accesses++;
      if (!core_rst_n && !core_rst_seen_n) accesses_in_reset++;
    end
    core_rst_seen_n <= core_rst_n;
  end

  // Send one packet and collect what leaves the node a cycle later.
  task automatic packet(input logic [1:0] op, input logic [5:0] node, input logic [7:0] register,
                        input logic [31:0] value);
    logic [7:0] bytes [7];
    bytes[0] = {op, node};
    bytes[1] = register;
    for (int i = 0; i < 4; i++) bytes[2 + i] = value[8 * i +: 8];
    bytes[6] = 8'h00;
    for (int i = 0; i <= 7; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        reply[i - 1] = out_data;
        if (out_frame != (i == 1)) fail("frame not forwarded with its byte");
      end
      if (i < 7) begin
        in_data <= bytes[i];
        in_frame <= (i == 0);
      end else begin
        in_data <= 8'h00;
        in_frame <= 1'b0;
      end
    end
    status = reply[6];
    if (debug) $display("  packet %02x %02x -> %02x %02x %02x %02x %02x %02x %02x rsp %08x", bytes[0], bytes[1], reply[0], reply[1], reply[2], reply[3], reply[4], reply[5], reply[6], rsp_data);
    data = {reply[5], reply[4], reply[3], reply[2]};
  endtask

  // Send a read, then gap idle bytes after its status byte, then a fetch to the same node.
  task automatic read_then_fetch(input logic [7:0] register, input int gap, output logic [7:0] read_status,
                                 output logic [7:0] fetch_status, output logic [31:0] fetch_data);
    logic [7:0] bytes [$];
    logic       frames [$];
    logic [7:0] back [$];
    int         fetch_at;
    bytes = '{{RING_READ, NODE}, register, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    frames = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    repeat (gap) begin
      bytes.push_back(8'h00);
      frames.push_back(1'b0);
    end
    fetch_at = bytes.size();
    bytes.push_back({RING_FETCH, NODE});
    frames.push_back(1'b1);
    repeat (6) begin
      bytes.push_back(8'h00);
      frames.push_back(1'b0);
    end
    for (int i = 0; i <= bytes.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        back.push_back(out_data);
        if (out_frame != frames[i - 1]) fail("frame not forwarded with its byte");
      end
      if (i < bytes.size()) begin
        in_data <= bytes[i];
        in_frame <= frames[i];
      end else begin
        in_data <= 8'h00;
        in_frame <= 1'b0;
      end
    end
    read_status = back[6];
    fetch_status = back[fetch_at + 6];
    fetch_data = {back[fetch_at + 5], back[fetch_at + 4], back[fetch_at + 3], back[fetch_at + 2]};
  endtask

  task automatic expect_status(input logic [7:0] wanted, input string name);
    if (inject != 0 && name == "write scratch") wanted = wanted ^ 8'h02;
    if (status != wanted) fail($sformatf("%s: status %02x, expected %02x", name, status, wanted));
  endtask

  // read through the handshake, then fetch until the read has completed
  task automatic read_register(input logic [7:0] register, output logic [31:0] value, input string name);
    int tries;
    packet(RING_READ, NODE, register, 32'd0);
    expect_status(8'h01, {name, ": read"});
    tries = 0;
    do begin
      packet(RING_FETCH, NODE, 8'h00, 32'd0);
      tries++;
    end while (!status[RING_STATUS_VALID] && tries < 10);
    if (!status[RING_STATUS_VALID]) fail({name, ": read never completed"});
    value = data;
  endtask

  // poll with fetch until valid and compare
  task automatic fetch_until_valid(input logic [31:0] wanted, input string name);
    int tries;
    tries = 0;
    do begin
      packet(RING_FETCH, NODE, 8'h00, 32'd0);
      tries++;
    end while (!status[RING_STATUS_VALID] && tries < 10);
    if (!status[RING_STATUS_VALID]) fail({name, ": never valid"});
    else if (data != wanted) fail($sformatf("%s: %08x, expected %08x", name, data, wanted));
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] value, input string name);
    int tries;
    tries = 0;
    do begin
      packet(RING_WRITE, NODE, register, value);
      tries++;
    end while (status[RING_STATUS_BUSY] && tries < 20);
    expect_status(8'h01, name);
  endtask

  task automatic idle_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  initial begin
    logic [31:0] value;
    int accesses_before;
    void'($value$plusargs("inject=%d", inject));
    void'($value$plusargs("debug=%d", debug));

    $display("register ring bench: both resets from a random state");
    fork
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    core_accesses = 0;

    $display("register ring bench: fetch before any read, identity, write and read");
    idle_ring(3);
    packet(RING_FETCH, NODE, 8'h00, 32'd0);
    expect_status(8'h01, "fetch before any read");
    if (data != 32'd0) fail("fetch before any read returned data");
    read_register(8'h00, value, "identity");
    if (value != 32'h0000_0102) fail($sformatf("identity reads %08x", value));
    packet(RING_WRITE, NODE, 8'h08, 32'ha5a5_5a5a);
    expect_status(8'h01, "write scratch");
    idle_ring(6);
    read_register(8'h08, value, "scratch");
    if (value != 32'ha5a5_5a5a) fail($sformatf("scratch reads %08x", value));
    read_register(8'h04, value, "control");
    if (value != 32'd1) fail("ingress enable not set after reset");
    read_register(8'h0c, value, "status");
    if (value != 32'd1) fail("status register");

    $display("register ring bench: busy, bad address, other nodes");
    // a fetch right behind a read is either not valid or whole
    for (int gap = 0; gap < 4; gap++) begin
      packet(RING_WRITE, NODE, 8'h08, 32'h1111_1111 * (gap + 1));
      packet(RING_READ, NODE, 8'h08, 32'd0);
      idle_ring(gap);
      packet(RING_FETCH, NODE, 8'h00, 32'd0);
      if (status[RING_STATUS_VALID] && data != 32'h1111_1111 * (gap + 1)) begin
        fail($sformatf("fetch %0d cycles behind a read returned %08x", gap, data));
      end
    end

    // A read is taken at its status byte and completes some five cycles later. A fetch that
    // starts before then may show valid only with the last completed read's whole value.
    $display("register ring bench: fetch right behind a read, no idle byte and more");
    for (int gap = 0; gap < 10; gap++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [7:0]  read_status;
      logic [7:0]  fetch_status;
      old_value = 32'h1122_3344 + 32'h0101_0101 * gap;
      new_value = 32'heedd_ccbb - 32'h0101_0101 * gap;
      write_register(8'h08, old_value, "write scratch before a fetch behind a read");
      read_register(8'h08, value, "scratch before a fetch behind a read");
      if (value != old_value) fail($sformatf("scratch reads %08x, expected %08x", value, old_value));
      write_register(8'h08, new_value, "write scratch before a fetch behind a read");
      idle_ring(6);
      read_then_fetch(8'h08, gap, read_status, fetch_status, data);
      if (read_status != 8'h01) fail($sformatf("read before a fetch %0d bytes behind: status %02x", gap, read_status));
      if (fetch_status[RING_STATUS_ACK] != 1'b1 || fetch_status[RING_STATUS_BUSY] || fetch_status[RING_STATUS_BAD_ADDRESS]) begin
        fail($sformatf("fetch %0d bytes behind a read: status %02x", gap, fetch_status));
      end
      if (fetch_status[RING_STATUS_VALID]) begin
        if (gap == 0 && data != old_value) begin
          fail($sformatf("fetch with no idle byte behind a read: valid with %08x, the read could not have completed (before %08x, after %08x)",
                         data, old_value, new_value));
        end else if (data != old_value && data != new_value) begin
          fail($sformatf("fetch %0d bytes behind a read: valid with torn data %08x (before %08x, after %08x)",
                         gap, data, old_value, new_value));
        end
      end
      if (debug) $display("  gap %0d: fetch status %02x data %08x", gap, fetch_status, data);
      fetch_until_valid(new_value, $sformatf("fetch polled after a fetch %0d bytes behind a read", gap));
    end

    idle_ring(6);
    accesses_before = core_accesses;
    packet(RING_WRITE, NODE, 8'h00, 32'hffff_ffff);
    expect_status(8'h05, "write to the identity");
    packet(RING_WRITE, NODE, 8'h10, 32'hffff_ffff);
    expect_status(8'h05, "write to a counter");
    packet(RING_READ, NODE, 8'hfc, 32'd0);
    expect_status(8'h05, "read of an unknown register");
    idle_ring(6);
    if (core_accesses != accesses_before) fail("a bad address reached the registers");
    packet(RING_WRITE, 6'd4, 8'h08, 32'h3333_3333);
    if (status != 8'h00 || data != 32'h3333_3333 || reply[0] != {RING_WRITE, 6'd4}) fail("packet for another node changed");
    packet(RING_FETCH, 6'd0, 8'h08, 32'h4444_4444);
    if (status != 8'h00 || data != 32'h4444_4444) fail("fetch for another node changed");
    idle_ring(6);
    if (core_accesses != accesses_before) fail("a packet for another node reached the registers");

    $display("register ring bench: counters");
    repeat (5) begin
      @(negedge core_clk);
      section_good <= 1'b1;
      fifo_overflow <= 1'b1;
      @(negedge core_clk);
      section_good <= 1'b0;
      fifo_overflow <= 1'b0;
    end
    read_register(8'h10, value, "good sections");
    if (value != 32'd5) fail($sformatf("good section count %0d", value));
    read_register(8'h18, value, "overflows");
    if (value != 32'd5) fail($sformatf("overflow count %0d", value));

    $display("register ring bench: ring reset alone in each cycle of a handshake");
    write_register(8'h04, 32'd0, "clear ingress enable");
    for (int offset = 0; offset < 8; offset++) begin
      write_register(8'h08, 32'h0, "clear scratch");
      idle_ring(6);
      accesses_before = core_accesses;
      packet(RING_WRITE, NODE, 8'h08, 32'h5000_0000 + offset);
      repeat (offset) @(negedge ring_clk);
      ring_rst_n <= 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n <= 1'b1;
      if (core_accesses - accesses_before > 1) fail("write performed twice across a ring reset");
      // first cycle after the reset
      packet(RING_READ, NODE, 8'h08, 32'd0);
      if (status[RING_STATUS_BUSY]) idle_ring(4);
      read_register(8'h08, value, "scratch after a ring reset");
      if (value != 32'd0 && value != 32'h5000_0000 + offset) fail($sformatf("scratch %08x after a ring reset", value));
      if (value != 32'd0 && core_accesses - accesses_before < 1) fail("scratch changed without an access");
    end
    read_register(8'h04, value, "control after ring resets");
    if (value != 32'd0) fail("a ring reset changed the configuration");

    $display("register ring bench: core reset alone in each cycle of a handshake");
    for (int offset = 0; offset < 28; offset++) begin
      write_register(8'h08, 32'h0, "clear scratch");
      idle_ring(6);
      packet(RING_WRITE, NODE, 8'h08, 32'h6000_0000 + offset);
      #(offset * 2.5);
      @(negedge core_clk);
      core_rst_n <= 1'b0;
      repeat (CORE_RESET_CYCLES / 2) @(negedge core_clk);
      // a write during the core reset must be refused as busy
      if (offset == 0) begin
        packet(RING_WRITE, NODE, 8'h08, 32'h7777_7777);
        expect_status(8'h03, "write during a core reset");
      end
      repeat (CORE_RESET_CYCLES / 2) @(negedge core_clk);
      core_rst_n <= 1'b1;
      @(negedge ring_clk);
      // first access after the reset: busy until the bridge has seen the release, then done
      write_register(8'h04, 32'd0, "write right after a core reset");
      idle_ring(6);
      read_register(8'h08, value, "scratch after a core reset");
      if (value != 32'd0) fail($sformatf("scratch %08x after a core reset: an access outlived the reset", value));
    end
    if (accesses_in_reset != 0) fail("an access was made while the core side was in reset");

    // A read that the node acknowledges and a core reset then abandons never completes, so no
    // fetch may show valid for it. Only a read that completed before the reset may show.
    $display("register ring bench: core reset in each core cycle of a read's handshake");
    begin
      int abandoned;
      int completed;
      int refused;
      abandoned = 0;
      completed = 0;
      refused = 0;
      for (int offset = 0; offset < 80; offset++) begin
        logic [31:0] earlier;
        logic [31:0] later;
        logic [7:0]  read_status;
        earlier = 32'h5a00_0000 + offset;
        later = 32'ha500_0000 + offset;
        write_register(8'h08, earlier, "write scratch before a reset in a read");
        read_register(8'h08, value, "scratch before a reset in a read");
        if (value != earlier) fail($sformatf("scratch reads %08x, expected %08x", value, earlier));
        write_register(8'h08, later, "write scratch before a reset in a read");
        idle_ring(6);

        // The read's status byte is driven in the seventh ring cycle, and the reset starts from
        // two ring cycles before it to about five after.
        fork
          begin
            packet(RING_READ, NODE, 8'h08, 32'd0);
            read_status = status;
          end
          begin
            repeat (5) @(negedge ring_clk);
            repeat (offset) @(negedge core_clk);
            core_rst_n <= 1'b0;
            repeat (CORE_RESET_CYCLES) @(negedge core_clk);
            core_rst_n <= 1'b1;
          end
        join
        idle_ring(4);
        packet(RING_FETCH, NODE, 8'h00, 32'd0);
        if (debug) $display("  offset %0d: read status %02x, fetch status %02x data %08x", offset, read_status, status, data);
        if (read_status == 8'h01) begin
          if (!status[RING_STATUS_VALID]) begin
            abandoned++;
          end else if (data == later) begin
            completed++;
          end else begin
            fail($sformatf("core reset %0d core cycles into an acknowledged read: fetch valid with %08x, the read before it gave %08x and this read %08x",
                           offset, data, earlier, later));
          end
        end else if (read_status == 8'h03) begin
          refused++;
          if (status[RING_STATUS_VALID] && data != earlier) begin
            fail($sformatf("core reset %0d core cycles into a refused read: fetch valid with %08x, expected %08x",
                           offset, data, earlier));
          end
        end else begin
          fail($sformatf("read with a core reset %0d core cycles in: status %02x", offset, read_status));
        end

        // a new read completes with the reset value
        idle_ring(4);
        read_register(8'h08, value, "scratch after a reset in a read");
        if (value != 32'd0) fail($sformatf("scratch %08x after a core reset", value));
      end
      $display("register ring bench: %0d reads abandoned by the reset, %0d completed before it, %0d refused as busy",
               abandoned, completed, refused);
      if (abandoned == 0 || refused == 0) fail("the resets did not cover the read's handshake");
    end

    $display("register ring bench: a frame byte inside a packet starts a new one");
    in_data <= {RING_WRITE, NODE};
    in_frame <= 1'b1;
    @(negedge ring_clk);
    in_data <= 8'h08;
    in_frame <= 1'b0;
    @(negedge ring_clk);
    packet(RING_WRITE, NODE, 8'h08, 32'h0bad_cafe);
    expect_status(8'h01, "packet after a cut one");
    idle_ring(6);
    read_register(8'h08, value, "scratch after a cut packet");
    if (value != 32'h0bad_cafe) fail("packet after a cut one not performed");

    $display("register ring bench: %0d register accesses", core_accesses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

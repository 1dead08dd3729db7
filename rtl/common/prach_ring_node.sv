// Register ring node

module prach_ring_node
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic [7:0]  address,
  input  logic        address_readable,
  input  logic        address_writable,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [31:0] req_data,
  input  logic        req_busy,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  logic       in_packet;
  logic       fetch_valid;
  logic [2:0] position;
  logic [2:0] index;
  logic       mine;
  logic [1:0] op;
  logic [7:0] status;
  logic       is_write;
  logic       is_read;
  logic       is_fetch;
  logic       busy;
  logic       bad_address;
  logic       issue;
  logic [7:0] out_next;

  // track the byte position, restarting at every frame byte
  assign index = in_frame ? 3'd0 : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      position <= '0;
      mine <= 1'b0;
      op <= '0;
      fetch_valid <= 1'b0;
    end else if (in_frame) begin
      in_packet <= 1'b1;
      position <= 3'd1;
      mine <= (in_data[5:0] == node_id) & (in_data[7:6] != 2'd0);
      op <= in_data[7:6];
      fetch_valid <= rsp_valid;
    end else if (in_packet) begin
      position <= position + 3'd1;
      if (position == 3'(RING_PACKET_BYTES - 1)) begin
        in_packet <= 1'b0;
        mine <= 1'b0;
      end
    end
  end

  // collect the address and data bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      req_data <= '0;
    end else if (in_packet && !in_frame && mine) begin
      if (index == 3'd1) begin
        address <= in_data;
      end
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (index == 3'(byte_index + 2)) begin
          req_data[8*byte_index +: 8] <= in_data;
        end
      end
    end
  end

  // A read that completes while a fetch passes would tear its data, so a
  // fetch reports valid only if the read had completed before its first byte.
  // No read can start during the fetch, so the data then holds still.

  // answer in the status byte
  assign is_write = (op == RING_WRITE);
  assign is_read = (op == RING_READ);
  assign is_fetch = (op == RING_FETCH);
  assign busy = (is_write | is_read) & req_busy;
  assign bad_address = (is_write & ~address_writable) | (is_read & ~address_readable);
  assign issue = in_packet & ~in_frame & mine & (index == 3'd6) & (is_write | is_read) & ~busy & ~bad_address;

  always_comb begin
    status = '0;
    status[RING_STATUS_ACK] = 1'b1;
    status[RING_STATUS_BUSY] = busy;
    status[RING_STATUS_BAD_ADDRESS] = bad_address;
    status[RING_STATUS_VALID] = is_fetch & fetch_valid;
  end

  always_comb begin
    out_next = in_data;
    if (in_packet && !in_frame && mine) begin
      if (index == 3'd6) begin
        out_next = in_data | status;
      end else if (is_fetch && index >= 3'd2) begin
        out_next = rsp_data[8*2'(index - 3'd2) +: 8];
      end
    end
  end

  // Pass the request to the bridge in the status byte's own cycle. The bridge
  // then takes it on the same req_busy that the status reports, and clears
  // the read valid before a fetch right behind the packet can sample it.
  assign req_valid = issue;
  assign req_write = is_write;
  assign req_address = address;

  // forward every byte one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data <= out_next;
      out_frame <= in_frame;
    end
  end

endmodule

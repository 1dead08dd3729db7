// Lane control

module prach_lane_control
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cmd_valid,
  input  logic [CMD_OP_BITS-1:0]        cmd_op,
  input  logic [CMD_DATA_BITS-1:0]      cmd_data,
  output logic [7:0]                    tag_valid,
  output logic [8*KEY_BITS-1:0]         tag_key,
  output logic [7:0]                    tag_long,
  output logic [15:0]                   region_armed,
  output logic [16*TAG_BITS-1:0]        region_tag,
  output logic [16*REP_BITS-1:0]        region_rep,
  output logic                          release_valid,
  output logic [TAG_BITS-1:0]           release_tag,
  output logic                          side_stop,
  input  logic                          claim_valid,
  input  logic [REGION_BITS-1:0]        claim_region,
  output logic                          start,
  output logic                          start_long,
  output logic [REGION_BITS-1:0]        start_region,
  output logic [ROOT_BITS-1:0]          start_uinv,
  output logic                          exp_start,
  output logic [EXP_BITS-1:0]           exp_common,
  input  logic                          exp_valid,
  input  logic [EXP_BITS-1:0]           exp_value,
  input  logic                          decomp_event_valid,
  input  logic [EVT_OP_BITS-1:0]        decomp_event_op,
  input  logic [EVT_DATA_BITS-1:0]      decomp_event_data,
  output logic                          evt_valid,
  output logic [EVT_OP_BITS-1:0]        evt_op,
  output logic [EVT_DATA_BITS-1:0]      evt_data,
  output logic                          evt_exp_valid,
  output logic [EXP_BITS-1:0]           evt_exp
);

  // At most eight RELEASED events can wait (a tag is released again only
  // after its acknowledgement has left), and decompressor events come at
  // least five cycles apart, one header lookup. An entry waits at most one
  // cycle for each entry ahead of it, so at most 8 + 3 entries are ever held.
  localparam int QUEUE_DEPTH = 16;
  localparam int EVENT_BITS = EVT_OP_BITS + EVT_DATA_BITS;

  logic                     command_valid;
  logic [CMD_OP_BITS-1:0]   command_op;
  logic [CMD_DATA_BITS-1:0] command_data;
  logic [TAG_BITS-1:0]      command_tag;
  logic [REP_BITS-1:0]      command_rep;
  logic [REGION_BITS-1:0]   command_region;
  logic                     command_long;
  logic [KEY_BITS-1:0]      command_key;
  logic                     alloc;
  logic                     occasion;
  logic                     release_command;

  logic [EVENT_BITS-1:0]    queue [QUEUE_DEPTH];
  logic [3:0]               queue_write;
  logic [3:0]               queue_read;
  logic [4:0]               queue_count;
  logic [3:0]               queue_write_next;
  logic                     queue_pop;
  logic [1:0]               queue_pushes;


  // register the command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op <= '0;
      command_data <= '0;
    end else begin
      command_valid <= cmd_valid;
      command_op <= cmd_op;
      command_data <= cmd_data;
    end
  end

  assign command_tag = command_data[CMD_TAG_LSB +: TAG_BITS];
  assign command_rep = command_data[CMD_REP_LSB +: REP_BITS];
  assign command_region = command_data[CMD_REGION_LSB +: REGION_BITS];
  assign command_long = command_data[CMD_LONG_BIT];
  assign command_key = command_data[CMD_KEY_LSB +: KEY_BITS];
  assign alloc = command_valid & (command_op == CMD_ALLOC);
  assign occasion = command_valid & (command_op == CMD_OCCASION);
  assign release_command = command_valid & (command_op == CMD_RELEASE);

  assign release_valid = release_command;
  assign release_tag = command_tag;

  // tag table: an occasion command or an allocation enters, a release clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_key <= '0;
      tag_long <= '0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        if ((occasion || alloc) && command_tag == TAG_BITS'(tag)) begin
          tag_valid[tag] <= 1'b1;
          tag_key[tag*KEY_BITS +: KEY_BITS] <= command_key;
          tag_long[tag] <= command_long;
        end else if (release_command && command_tag == TAG_BITS'(tag)) begin
          tag_valid[tag] <= 1'b0;
        end
      end
    end
  end

  // region table: an allocation arms, a claimed section or a release disarms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_armed <= '0;
      region_tag <= '0;
      region_rep <= '0;
    end else begin
      for (int region = 0; region < 16; region++) begin
        if (alloc && command_region == REGION_BITS'(region)) begin
          region_armed[region] <= 1'b1;
          region_tag[region*TAG_BITS +: TAG_BITS] <= command_tag;
          region_rep[region*REP_BITS +: REP_BITS] <= command_rep;
        end else if (release_command && region_tag[region*TAG_BITS +: TAG_BITS] == command_tag) begin
          region_armed[region] <= 1'b0;
        end else if (claim_valid && claim_region == REGION_BITS'(region)) begin
          region_armed[region] <= 1'b0;
        end
      end
    end
  end

  // engine commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_long <= 1'b0;
      start_region <= '0;
      start_uinv <= '0;
      exp_start <= 1'b0;
      exp_common <= '0;
    end else begin
      start <= command_valid & (command_op == CMD_CORRELATE);
      exp_start <= command_valid & (command_op == CMD_EXPONENT);
      if (command_valid && command_op == CMD_CORRELATE) begin
        start_long <= command_long;
        start_region <= command_region;
        start_uinv <= command_data[CMD_UINV_LSB +: ROOT_BITS];
      end
      if (command_valid && command_op == CMD_EXPONENT) begin
        exp_common <= command_data[CMD_EXP_LSB +: EXP_BITS];
      end
    end
  end

  // Queue the decompressor's event ahead of a RELEASED of the same cycle,
  // because the decompressor's was decided first.
  assign queue_pushes = {1'b0, decomp_event_valid} + {1'b0, release_command};
  assign queue_pop = (queue_count != 5'd0);
  assign queue_write_next = queue_write + {3'd0, decomp_event_valid};

  always_ff @(posedge clk) begin
    if (decomp_event_valid) begin
      queue[queue_write] <= {decomp_event_op, decomp_event_data};
    end
    if (release_command) begin
      queue[queue_write_next] <= {EVT_RELEASED, 5'd0, command_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {2'd0, queue_pushes};
      queue_read <= queue_read + {3'd0, queue_pop};
      queue_count <= queue_count + {3'd0, queue_pushes} - {4'd0, queue_pop};
    end
  end

  // check each step from a legal count, so a random start before reset is not judged
  always_ff @(posedge clk) begin
    if (rst_n && queue_count <= 5'(QUEUE_DEPTH)) begin
      assert (queue_count + {3'd0, queue_pushes} - {4'd0, queue_pop} <= 5'(QUEUE_DEPTH));
    end
  end

  // send one event a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_op <= '0;
      evt_data <= '0;
    end else begin
      evt_valid <= queue_pop;
      {evt_op, evt_data} <= queue_pop ? queue[queue_read] : '0;
    end
  end

  // With two multipliers, a release of the running correlation's tag stops the engine's side
  // writes, because its slot may be armed again before the fused pass ends. The top discards
  // that correlation's result.
  if (CMUL_PER_LANE == 2) begin : g_side_stop
    logic [TAG_BITS-1:0] running_tag;

    always_ff @(posedge clk) begin
      if (command_valid && command_op == CMD_CORRELATE) begin
        running_tag <= command_tag;
      end
    end

    assign side_stop = release_command && command_tag == running_tag;
  end else begin : g_no_side_stop
    assign side_stop = 1'b0;
  end

  // pass the block exponent through one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_exp_valid <= 1'b0;
      evt_exp <= '0;
    end else begin
      evt_exp_valid <= exp_valid;
      evt_exp <= exp_value;
    end
  end

endmodule

// PRACH lane

// Each product names its lane, so that both can stand in one library
`ifdef PRACH_DUAL
module prach_lane_dual
`else
module prach_lane
`endif
  import prach_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     fh_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst_n,
  input  logic                     fh_rst_n,
  input  logic                     ring_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     test_mode,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     scan_en,
  output logic [LANE_CHAINS-1:0]   scan_out,
  input  logic [63:0]              ing_data,
  input  logic                     ing_valid,
  input  logic                     ing_last,
  input  logic                     cmd_valid,
  input  logic [CMD_OP_BITS-1:0]   cmd_op,
  input  logic [CMD_DATA_BITS-1:0] cmd_data,
  output logic                     evt_valid,
  output logic [EVT_OP_BITS-1:0]   evt_op,
  output logic [EVT_DATA_BITS-1:0] evt_data,
  output logic                     evt_exp_valid,
  output logic [EXP_BITS-1:0]      evt_exp,
  output logic                     prof_valid,
  output logic [PROF_DATA_BITS-1:0] prof_data,
  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_frame,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_frame,
  input  logic [2:0]               lane_id
);

  // the core and fronthaul resets also feed the ingress FIFO's reset synchronizers
  // verilator lint_off SYNCASYNCNET
  logic                          core_rst_lane_n;
  logic                          fh_rst_lane_n;
  // verilator lint_on SYNCASYNCNET
  logic                          ring_rst_lane_n;
  logic [2:0]                    lane_id_core;
  logic [2:0]                    lane_id_ring;

  logic                          word_valid;
  logic [63:0]                   word_data;
  logic                          word_last;
  logic                          word_abort;
  logic                          word_ready;
  logic                          fh_abort;
  logic                          fifo_overflow;

  logic [7:0]                    tag_valid;
  logic [8*KEY_BITS-1:0]         tag_key;
  logic [7:0]                    tag_long;
  logic [15:0]                   region_armed;
  logic [16*TAG_BITS-1:0]        region_tag;
  logic [16*REP_BITS-1:0]        region_rep;
  logic                          release_valid;
  logic [TAG_BITS-1:0]           release_tag;
  logic                          claim_valid;
  logic [REGION_BITS-1:0]        claim_region;

  logic                          write_valid;
  logic [8:0]                    write_address;
  logic [127:0]                  write_data;
  logic                          write_flush;
  logic                          write_done;

  logic                          decomp_event_valid;
  logic [EVT_OP_BITS-1:0]        decomp_event_op;
  logic [EVT_DATA_BITS-1:0]      decomp_event_data;
  logic                          section_good;
  logic                          section_dropped;
  logic                          decompressor_busy;
  logic                          ingress_enable;

  logic                          start;
  logic                          start_long;
  logic [REGION_BITS-1:0]        start_region;
  logic [ROOT_BITS-1:0]          start_uinv;
  logic                          exp_start;
  logic [EXP_BITS-1:0]           exp_common;
  logic                          exp_valid;
  logic [EXP_BITS-1:0]           exp_value;
  logic                          slot_read;
  logic                          slot_select;
  logic [7:0]                    slot_address;
  logic [127:0]                  slot_data;
`ifdef PRACH_DUAL
  logic                          slot_write;
  logic [127:0]                  slot_write_data;
  logic                          side_live;
  logic                          side_stop;
`endif
  logic                          engine_prof_valid;
  logic [PROF_DATA_BITS-1:0]     engine_prof_data;
  logic                          engine_busy;

  logic [7:0]                    ring_address;
  logic                          address_readable;
  logic                          address_writable;
  logic                          req_valid;
  logic                          req_write;
  logic [7:0]                    req_address;
  logic [31:0]                   req_data;
  logic                          req_busy;
  logic                          rsp_valid;
  logic [31:0]                   rsp_data;
  logic                          reg_write;
  // reads have no side effect in the lane
  // verilator lint_off UNUSEDSIGNAL
  logic                          reg_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]                    reg_address;
  logic [31:0]                   reg_write_data;
  logic [31:0]                   reg_read_data;

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

  // register the resets, one stage in each domain
  always_ff @(posedge core_clk) begin
    core_rst_lane_n <= core_rst_n;
  end

  always_ff @(posedge fh_clk) begin
    fh_rst_lane_n <= fh_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_lane_n <= ring_rst_n;
  end

  // register the lane number in both domains that use it
  always_ff @(posedge core_clk) begin
    if (!core_rst_lane_n) begin
      lane_id_core <= '0;
    end else begin
      lane_id_core <= lane_id;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_lane_n) begin
      lane_id_ring <= '0;
    end else begin
      lane_id_ring <= lane_id;
    end
  end

  // ingress
  prach_ingress_fifo u_ingress_fifo (
    .fh_clk     (fh_clk),
    .fh_rst_n   (fh_rst_lane_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_lane_n),
    .scan_en    (scan_en),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_last   (ing_last),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_abort (word_abort),
    .word_ready (word_ready),
    .fh_abort   (fh_abort),
    .overflow   (fifo_overflow)
  );

  prach_decompressor u_decompressor (
    .clk             (core_clk),
    .rst_n           (core_rst_lane_n),
    .scan_en         (scan_en),
    .ingress_enable  (ingress_enable),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_abort      (word_abort),
    .word_ready      (word_ready),
    .fh_abort        (fh_abort),
    .tag_valid       (tag_valid),
    .tag_key         (tag_key),
    .tag_long        (tag_long),
    .region_armed    (region_armed),
    .region_tag      (region_tag),
    .region_rep      (region_rep),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .claim_valid     (claim_valid),
    .claim_region    (claim_region),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_flush     (write_flush),
    .write_done      (write_done),
    .event_valid     (decomp_event_valid),
    .event_op        (decomp_event_op),
    .event_data      (decomp_event_data),
    .section_good    (section_good),
    .section_dropped (section_dropped),
    .busy            (decompressor_busy)
  );

  prach_tone_slots u_tone_slots (
    .clk           (core_clk),
    .rst_n         (core_rst_lane_n),
    .scan_en       (scan_en),
    .slot_read     (slot_read),
    .slot_select   (slot_select),
    .slot_address  (slot_address),
    .slot_data     (slot_data),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_flush   (write_flush),
`ifdef PRACH_DUAL
    .engine_write  (slot_write),
    .engine_write_data (slot_write_data),
    .side_live     (side_live),
`endif
    .write_done    (write_done)
  );

  // commands and events
  prach_lane_control u_control (
    .clk                (core_clk),
    .rst_n              (core_rst_lane_n),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_data           (cmd_data),
    .tag_valid          (tag_valid),
    .tag_key            (tag_key),
    .tag_long           (tag_long),
    .region_armed       (region_armed),
    .region_tag         (region_tag),
    .region_rep         (region_rep),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
`ifdef PRACH_DUAL
    .side_stop          (side_stop),
`endif
    .claim_valid        (claim_valid),
    .claim_region       (claim_region),
    .start              (start),
    .start_long         (start_long),
    .start_region       (start_region),
    .start_uinv         (start_uinv),
    .exp_start          (exp_start),
    .exp_common         (exp_common),
    .exp_valid          (exp_valid),
    .exp_value          (exp_value),
    .decomp_event_valid (decomp_event_valid),
    .decomp_event_op    (decomp_event_op),
    .decomp_event_data  (decomp_event_data),
    .evt_valid          (evt_valid),
    .evt_op             (evt_op),
    .evt_data           (evt_data),
    .evt_exp_valid      (evt_exp_valid),
    .evt_exp            (evt_exp)
  );

  // correlation and transform
  prach_engine u_engine (
    .clk          (core_clk),
    .rst_n        (core_rst_lane_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_long   (start_long),
    .start_region (start_region),
    .start_uinv   (start_uinv),
    .slot_read    (slot_read),
    .slot_select  (slot_select),
    .slot_address (slot_address),
    .slot_data    (slot_data),
`ifdef PRACH_DUAL
    .slot_write   (slot_write),
    .slot_write_data (slot_write_data),
    .side_live    (side_live),
    .side_stop    (side_stop),
`endif
    .exp_valid    (exp_valid),
    .exp_value    (exp_value),
    .exp_start    (exp_start),
    .exp_common   (exp_common),
    .prof_valid   (engine_prof_valid),
    .prof_data    (engine_prof_data),
    .busy         (engine_busy)
  );

  // drive the profile bus from a register
  always_ff @(posedge core_clk) begin
    if (!core_rst_lane_n) begin
      prof_valid <= 1'b0;
      prof_data <= '0;
    end else begin
      prof_valid <= engine_prof_valid;
      prof_data <= engine_prof_data;
    end
  end

  // register ring
  prach_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_lane_n),
    .node_id          ({3'd0, lane_id_ring} + 6'd1),
    .in_data          (ring_in_data),
    .in_frame         (ring_in_frame),
    .out_data         (ring_out_data),
    .out_frame        (ring_out_frame),
    .address          (ring_address),
    .address_readable (address_readable),
    .address_writable (address_writable),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_data         (req_data),
    .req_busy         (req_busy),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data)
  );

  prach_reg_bridge u_reg_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_lane_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_lane_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .req_busy       (req_busy),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  prach_lane_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_lane_n),
    .lane_id           (lane_id_core),
    .ring_address      (ring_address),
    .address_readable  (address_readable),
    .address_writable  (address_writable),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .ingress_enable    (ingress_enable),
    .decompressor_busy (decompressor_busy),
    .engine_busy       (engine_busy),
    .section_good      (section_good),
    .section_dropped   (section_dropped),
    .fifo_overflow     (fifo_overflow)
  );

endmodule

// PRACH detector top

// Each product names its top and its lane, so that both can stand in one library
`ifdef PRACH_DUAL
module prach_top_dual (
`else
module prach_top (
`endif
  input  logic         core_clk,
  input  logic         fh_clk0,
  input  logic         fh_clk1,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fh_rst0_n,
  input  logic         fh_rst1_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [511:0] tone_data,
  input  logic [7:0]   tone_valid,
  input  logic [7:0]   tone_last,
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  input  logic         frame_strobe,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  // clock roots and resets
  logic       core_root;
  logic       fh_root0;
  logic       fh_root1;
  logic       ring_root;
  logic [7:0] lane_core_rst_n;
  logic [3:0] top_core_rst_n;
  logic [7:0] lane_fh_rst_n;
  logic [7:0] lane_ring_rst_n;
  logic       top_ring_rst_n;

  prach_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .fh_clk0         (fh_clk0),
    .fh_clk1         (fh_clk1),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .fh_rst0_n       (fh_rst0_n),
    .fh_rst1_n       (fh_rst1_n),
    .ring_rst_n      (ring_rst_n),
    .core_root       (core_root),
    .fh_root0        (fh_root0),
    .fh_root1        (fh_root1),
    .ring_root       (ring_root),
    .lane_core_rst_n (lane_core_rst_n),
    .top_core_rst_n  (top_core_rst_n),
    .lane_fh_rst_n   (lane_fh_rst_n),
    .lane_ring_rst_n (lane_ring_rst_n),
    .top_ring_rst_n  (top_ring_rst_n)
  );

  // pass-through
  prach_passthrough u_passthrough (
    .clk       (core_root),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

  // scheduler side
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic [33:0] cmd_data;
  logic [7:0]  evt_valid;
  logic [23:0] evt_op;
  logic [63:0] evt_data;
  logic [7:0]  evt_exp_valid;
  logic [31:0] evt_exp;
  logic        acc_start;
  logic        acc_long;
  logic [2:0]  acc_bank;
  logic [1:0]  acc_quarter;
  logic        acc_first;
  logic [4:0]  acc_shift;
  logic        acc_done;
  logic        det_start;
  logic        det_long;
  logic [2:0]  det_bank;
  logic [1:0]  det_quarter;
  logic [21:0] det_key;
  logic [9:0]  det_root;
  logic [9:0]  det_du;
  logic [9:0]  det_ncs;
  logic [1:0]  det_restricted;
  logic [6:0]  det_windows;
  logic [5:0]  det_preamble;
  logic [7:0]  det_threshold;
  logic [3:0]  det_exponent;
  logic [2:0]  det_flags;
  logic        det_skip;
  logic        det_ready;
  logic        det_done;
  logic        admit_enable;
  logic        count_done;
  logic        count_deadline;
  logic        count_rejected;
  logic        count_dropped;
  logic [3:0]  live_occasions;

  prach_control u_control (
    .clk            (core_root),
    .rst_n          (top_core_rst_n[0]),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .frame_strobe   (frame_strobe),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_data       (cmd_data),
    .evt_valid      (evt_valid),
    .evt_op         (evt_op),
    .evt_data       (evt_data),
    .evt_exp_valid  (evt_exp_valid),
    .evt_exp        (evt_exp),
    .acc_start      (acc_start),
    .acc_long       (acc_long),
    .acc_bank       (acc_bank),
    .acc_quarter    (acc_quarter),
    .acc_first      (acc_first),
    .acc_shift      (acc_shift),
    .acc_done       (acc_done),
    .det_start      (det_start),
    .det_long       (det_long),
    .det_bank       (det_bank),
    .det_quarter    (det_quarter),
    .det_key        (det_key),
    .det_root       (det_root),
    .det_du         (det_du),
    .det_ncs        (det_ncs),
    .det_restricted (det_restricted),
    .det_windows    (det_windows),
    .det_preamble   (det_preamble),
    .det_threshold  (det_threshold),
    .det_exponent   (det_exponent),
    .det_flags      (det_flags),
    .det_skip       (det_skip),
    .det_ready      (det_ready),
    .det_done       (det_done),
    .admit_enable   (admit_enable),
    .count_done     (count_done),
    .count_deadline (count_deadline),
    .count_rejected (count_rejected),
    .count_dropped  (count_dropped),
    .live_occasions (live_occasions)
  );

  // central command stage, ahead of one register at each lane
  logic        broadcast_valid;
  logic [2:0]  broadcast_op;
  logic [33:0] broadcast_data;

  always_ff @(posedge core_root) begin
    if (!top_core_rst_n[0]) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= cmd_valid;
    end
  end

  always_ff @(posedge core_root) begin
    broadcast_op <= cmd_op;
    broadcast_data <= cmd_data;
  end

  // lanes, their ingress slices and column registers
  logic [7:0]   lane_ring_data [9];
  logic [8:0]   lane_ring_frame;
  logic [383:0] prof_data;
  logic [7:0]   prof_valid;
  logic [23:0]  lane_scan [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar l = 4 * g; l < 4 * g + 4; l++) begin : g_lane
      logic        fh_root;
      logic [63:0] ing_data;
      logic        ing_valid;
      logic        ing_last;
      logic        lane_cmd_valid;
      logic [2:0]  lane_cmd_op;
      logic [33:0] lane_cmd_data;
      logic        lane_evt_valid;
      logic [2:0]  lane_evt_op;
      logic [7:0]  lane_evt_data;
      logic        lane_evt_exp_valid;
      logic [3:0]  lane_evt_exp;
      logic        lane_prof_valid;
      logic [47:0] lane_prof_data;
      logic [5:0]  chain_in;
      logic [5:0]  chain_out;

      assign fh_root = (g == 0) ? fh_root0 : fh_root1;

      prach_ingress_slice u_slice (
        .clk       (fh_root),
        .rst_n     (lane_fh_rst_n[l]),
        .in_data   (tone_data[64*l +: 64]),
        .in_valid  (tone_valid[l]),
        .in_last   (tone_last[l]),
        .out_data  (ing_data),
        .out_valid (ing_valid),
        .out_last  (ing_last)
      );

      prach_top_lane_port u_port (
        .clk                (core_root),
        .rst_n              (lane_core_rst_n[l]),
        .scan_en            (scan_en),
        .cmd_in_valid       (broadcast_valid),
        .cmd_in_op          (broadcast_op),
        .cmd_in_data        (broadcast_data),
        .cmd_valid          (lane_cmd_valid),
        .cmd_op             (lane_cmd_op),
        .cmd_data           (lane_cmd_data),
        .lane_evt_valid     (lane_evt_valid),
        .lane_evt_op        (lane_evt_op),
        .lane_evt_data      (lane_evt_data),
        .lane_evt_exp_valid (lane_evt_exp_valid),
        .lane_evt_exp       (lane_evt_exp),
        .lane_prof_valid    (lane_prof_valid),
        .lane_prof_data     (lane_prof_data),
        .evt_valid          (evt_valid[l]),
        .evt_op             (evt_op[3*l +: 3]),
        .evt_data           (evt_data[8*l +: 8]),
        .evt_exp_valid      (evt_exp_valid[l]),
        .evt_exp            (evt_exp[4*l +: 4]),
        .prof_valid         (prof_valid[l]),
        .prof_data          (prof_data[48*l +: 48])
      );

      // chain 6g+c enters lane 4g and leaves lane 4g+3
      assign chain_in = (l == 4 * g) ? scan_in[6*g +: 6] : lane_scan[g][6*(l - 4*g - 1) +: 6];
      assign lane_scan[g][6*(l - 4*g) +: 6] = chain_out;

`ifdef PRACH_DUAL
      prach_lane_dual u_lane (
`else
      prach_lane u_lane (
`endif
        .core_clk       (core_root),
        .fh_clk         (fh_root),
        .ring_clk       (ring_root),
        .core_rst_n     (lane_core_rst_n[l]),
        .fh_rst_n       (lane_fh_rst_n[l]),
        .ring_rst_n     (lane_ring_rst_n[l]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (chain_in),
        .scan_out       (chain_out),
        .ing_data       (ing_data),
        .ing_valid      (ing_valid),
        .ing_last       (ing_last),
        .cmd_valid      (lane_cmd_valid),
        .cmd_op         (lane_cmd_op),
        .cmd_data       (lane_cmd_data),
        .evt_valid      (lane_evt_valid),
        .evt_op         (lane_evt_op),
        .evt_data       (lane_evt_data),
        .evt_exp_valid  (lane_evt_exp_valid),
        .evt_exp        (lane_evt_exp),
        .prof_valid     (lane_prof_valid),
        .prof_data      (lane_prof_data),
        .ring_in_data   (lane_ring_data[l]),
        .ring_in_frame  (lane_ring_frame[l]),
        .ring_out_data  (lane_ring_data[l + 1]),
        .ring_out_frame (lane_ring_frame[l + 1]),
        .lane_id        (3'(l))
      );
    end

    assign scan_out[6*g +: 6] = lane_scan[g][18 +: 6];
  end

  // register ring: top node, then lanes 0 to 7
  prach_top_regs u_regs (
    .ring_clk       (ring_root),
    .ring_rst_n     (top_ring_rst_n),
    .core_clk       (core_root),
    .core_rst_n     (top_core_rst_n[3]),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (lane_ring_data[0]),
    .ring_out_frame (lane_ring_frame[0]),
    .count_done     (count_done),
    .count_deadline (count_deadline),
    .count_rejected (count_rejected),
    .count_dropped  (count_dropped),
    .live_occasions (live_occasions),
    .admit_enable   (admit_enable)
  );

  assign ring_out_data = lane_ring_data[8];
  assign ring_out_frame = lane_ring_frame[8];

  // combiner and accumulation banks
  logic [7:0]   comb_read;
  logic [7:0]   comb_write;
  logic [7:0]   comb_address;
  logic [4:0]   comb_shift;
  logic         comb_first;
  logic [107:0] comb_sums;
  logic [7:0]   det_read;
  logic [7:0]   det_address;
  logic [1:0]   det_lane;
  logic [7:0]   det_grant;
  logic [255:0] det_bins;

  prach_combiner u_combiner (
    .clk          (core_root),
    .rst_n        (top_core_rst_n[1]),
    .scan_en      (scan_en),
    .prof_valid   (prof_valid),
    .prof_data    (prof_data),
    .acc_start    (acc_start),
    .acc_long     (acc_long),
    .acc_bank     (acc_bank),
    .acc_quarter  (acc_quarter),
    .acc_first    (acc_first),
    .acc_shift    (acc_shift),
    .acc_done     (acc_done),
    .bank_read    (comb_read),
    .bank_write   (comb_write),
    .bank_address (comb_address),
    .bank_shift   (comb_shift),
    .bank_first   (comb_first),
    .bank_sums    (comb_sums)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    prach_accumulator u_accumulator (
      .clk          (core_root),
      .scan_en      (scan_en),
      .comb_read    (comb_read[b]),
      .comb_write   (comb_write[b]),
      .comb_address (comb_address),
      .comb_shift   (comb_shift),
      .comb_first   (comb_first),
      .comb_sums    (comb_sums),
      .det_read     (det_read[b]),
      .det_address  (det_address),
      .det_lane     (det_lane),
      .det_grant    (det_grant[b]),
      .det_bin      (det_bins[32*b +: 32])
    );
  end

  // detector and report queue
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready;

  prach_detector u_detector (
    .clk            (core_root),
    .rst_n          (top_core_rst_n[2]),
    .scan_en        (scan_en),
    .det_start      (det_start),
    .det_skip       (det_skip),
    .det_long       (det_long),
    .det_bank       (det_bank),
    .det_quarter    (det_quarter),
    .det_key        (det_key),
    .det_root       (det_root),
    .det_du         (det_du),
    .det_ncs        (det_ncs),
    .det_restricted (det_restricted),
    .det_windows    (det_windows),
    .det_preamble   (det_preamble),
    .det_threshold  (det_threshold),
    .det_exponent   (det_exponent),
    .det_flags      (det_flags),
    .det_ready      (det_ready),
    .det_done       (det_done),
    .bank_read      (det_read),
    .bank_address   (det_address),
    .bank_lane      (det_lane),
    .bank_grant     (det_grant),
    .bank_bins      (det_bins),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready)
  );

  prach_report_queue u_report_queue (
    .clk        (core_root),
    .rst_n      (top_core_rst_n[2]),
    .scan_en    (scan_en),
    .push_valid (report_valid),
    .push_data  (report_data),
    .push_ready (report_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

endmodule

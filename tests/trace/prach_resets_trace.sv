// Lane 3 trace around fh_rst0_n

module prach_resets_trace;

  prach_tb prach_tb ();

`define TRACE_LANE prach_resets_trace.prach_tb.dut.g_group[0].g_lane[3].u_lane
`define TRACE_FIFO `TRACE_LANE.u_ingress_fifo
`define TRACE_DECOMPRESSOR `TRACE_LANE.u_decompressor

  localparam real FIRST_NS = 2150.0;
  localparam real LAST_NS = 4700.0;

  logic [127:0] core_now;
  logic [127:0] core_was;
  logic [63:0]  fh_now;
  logic [63:0]  fh_was;

  // core side: FIFO read side, its resets and the decompressor
  always_comb
    core_now = {`TRACE_FIFO.fh_rst_core_n, `TRACE_FIFO.read_rst_n, `TRACE_FIFO.read_binary,
                `TRACE_FIFO.word_valid, `TRACE_FIFO.word_last, `TRACE_FIFO.word_abort,
                `TRACE_DECOMPRESSOR.word_ready, `TRACE_FIFO.fh_abort, 5'(`TRACE_DECOMPRESSOR.state),
                `TRACE_DECOMPRESSOR.last_seen, `TRACE_DECOMPRESSOR.credits,
                `TRACE_DECOMPRESSOR.groups_left, `TRACE_DECOMPRESSOR.busy};

  always @(posedge prach_resets_trace.prach_tb.core_clk) begin
    if ($realtime > FIRST_NS && $realtime < LAST_NS && core_now !== core_was)
      $display("%9.1f ns TRACE core fh_rst_core_n=%b read_rst_n=%b read_binary=%0d word_valid=%b word_last=%b word_abort=%b word_ready=%b fh_abort=%b state=%0d last_seen=%b credits=%0d groups_left=%0d busy=%b",
               $realtime, `TRACE_FIFO.fh_rst_core_n, `TRACE_FIFO.read_rst_n, `TRACE_FIFO.read_binary,
               `TRACE_FIFO.word_valid, `TRACE_FIFO.word_last, `TRACE_FIFO.word_abort,
               `TRACE_DECOMPRESSOR.word_ready, `TRACE_FIFO.fh_abort, `TRACE_DECOMPRESSOR.state,
               `TRACE_DECOMPRESSOR.last_seen, `TRACE_DECOMPRESSOR.credits,
               `TRACE_DECOMPRESSOR.groups_left, `TRACE_DECOMPRESSOR.busy);
    core_was <= core_now;
  end

  // fronthaul side: resets, FIFO write side and the port
  always_comb
    fh_now = {prach_resets_trace.prach_tb.fh_rst0_n, `TRACE_LANE.fh_rst_n, `TRACE_LANE.fh_rst_lane_n,
              `TRACE_FIFO.read_rst_fh_n, `TRACE_FIFO.write_rst_n, `TRACE_FIFO.in_valid,
              `TRACE_FIFO.in_last, `TRACE_FIFO.discarding, `TRACE_FIFO.mark_pending,
              `TRACE_FIFO.write_binary, prach_resets_trace.prach_tb.tone_valid[3]};

  always @(posedge prach_resets_trace.prach_tb.fh_clk0) begin
    if ($realtime > FIRST_NS && $realtime < LAST_NS && fh_now !== fh_was)
      $display("%9.1f ns TRACE fh fh_rst0_n=%b fh_rst_n=%b fh_rst_lane_n=%b read_rst_fh_n=%b write_rst_n=%b in_valid=%b in_last=%b discarding=%b mark_pending=%b write_binary=%0d tone_valid=%b tone_last=%b sections_sent=%0d section_words=%0d",
               $realtime, prach_resets_trace.prach_tb.fh_rst0_n, `TRACE_LANE.fh_rst_n,
               `TRACE_LANE.fh_rst_lane_n, `TRACE_FIFO.read_rst_fh_n, `TRACE_FIFO.write_rst_n,
               `TRACE_FIFO.in_valid, `TRACE_FIFO.in_last, `TRACE_FIFO.discarding,
               `TRACE_FIFO.mark_pending, `TRACE_FIFO.write_binary,
               prach_resets_trace.prach_tb.tone_valid[3], prach_resets_trace.prach_tb.tone_last[3],
               prach_resets_trace.prach_tb.u_fronthaul0.sections_sent[3],
               prach_resets_trace.prach_tb.u_fronthaul0.section_words[3]);
    fh_was <= fh_now;
  end

  // register reads of lanes 0-3
  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    always @(posedge prach_resets_trace.prach_tb.core_clk)
      if ($realtime > FIRST_NS && $realtime < LAST_NS &&
          prach_resets_trace.prach_tb.dut.g_group[0].g_lane[lane].u_lane.reg_read)
        $display("%9.1f ns TRACE read lane %0d address %02h data %08h", $realtime, lane,
                 prach_resets_trace.prach_tb.dut.g_group[0].g_lane[lane].u_lane.reg_address,
                 prach_resets_trace.prach_tb.dut.g_group[0].g_lane[lane].u_lane.reg_read_data);
  end

endmodule

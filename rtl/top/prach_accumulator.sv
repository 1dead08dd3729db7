// Accumulation bank and its loop

module prach_accumulator (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          comb_read,
  input  logic          comb_write,
  input  logic [7:0]    comb_address,
  // the profile's exponent moves in steps of two bits, so the shift is always even
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]    comb_shift,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          comb_first,
  input  logic [107:0]  comb_sums,
  input  logic          det_read,
  input  logic [7:0]    det_address,
  input  logic [1:0]    det_lane,
  output logic          det_grant,
  output logic [31:0]   det_bin
);

  logic         busy;
  logic [127:0] read_data;
  logic [127:0] write_data;

  // the combiner has the bank whenever it asks
  assign busy = comb_read | comb_write;
  assign det_grant = ~busy;

  // Copy the shift and the first flag beside the bank. They hold still through a stream, and a
  // local copy keeps their fan-out across eight banks off the loop's critical path.
  logic [3:0] shift_pairs;
  logic       first;

  always_ff @(posedge clk) begin
    shift_pairs <= comb_shift[4:1];
    first <= comb_first;
  end

  // This is the loop's critical path: the macro's read data, the shift and the 32-bit add reach
  // its write data in one cycle. Keep any other logic off it.
  for (genvar j = 0; j < 4; j++) begin : g_bin
    logic [31:0] stored;

    assign stored = first ? 32'd0 : (read_data[32*j +: 32] >> {shift_pairs, 1'b0});
    assign write_data[32*j +: 32] = stored + {5'd0, comb_sums[27*j +: 27]};
  end

  prach_sram_256x128 u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (busy | det_read),
    .write      (comb_write),
    .address    (busy ? comb_address : det_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // bin for the detector
  assign det_bin = read_data[32*det_lane +: 32];

endmodule

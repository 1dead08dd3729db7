// Top scan shift testbench

`timescale 1ps / 1ps

// The derivative's top has a name of its own
`ifndef PRACH_TOP
`define PRACH_TOP prach_top
`endif

module prach_top_scan_tb;

  logic        scan_clk = 1'b0;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Only scan_clk runs, so every register must take it through its root multiplexer
  always #5000 scan_clk = ~scan_clk;

  `PRACH_TOP dut (
    .core_clk       (1'b0),
    .fh_clk0        (1'b0),
    .fh_clk1        (1'b0),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .fh_rst0_n      (1'b1),
    .fh_rst1_n      (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tone_data      (512'd0),
    .tone_valid     (8'd0),
    .tone_last      (8'd0),
    .pt_in_data     (512'd0),
    .pt_in_valid    (1'b0),
    .desc_data      (128'd0),
    .desc_valid     (1'b0),
    .rpt_ready      (1'b1),
    .frame_strobe   (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0)
  );

  prach_scan_shifter #(.CHAINS(12), .LEVEL("top")) shifter (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

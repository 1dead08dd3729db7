// Lane scan shift testbench

`timescale 1ps / 1ps

// The derivative's lane has a name of its own
`ifndef PRACH_LANE
`define PRACH_LANE prach_lane
`endif

module prach_lane_scan_tb;

  logic       scan_clk = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  // Put scan_clk on every clock port, as the top's root multiplexers do in shift mode
  always #5000 scan_clk = ~scan_clk;

  `PRACH_LANE dut (
    .core_clk       (scan_clk),
    .fh_clk         (scan_clk),
    .ring_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .fh_rst_n       (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_data       (64'd0),
    .ing_valid      (1'b0),
    .ing_last       (1'b0),
    .cmd_valid      (1'b0),
    .cmd_op         (3'd0),
    .cmd_data       (34'd0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .lane_id        (3'd0)
  );

  prach_scan_shifter #(.CHAINS(6), .LEVEL("lane")) shifter (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

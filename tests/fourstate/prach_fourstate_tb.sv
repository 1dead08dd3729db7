// Four-state reset testbench

`timescale 1ps / 10fs

module prach_fourstate_tb;

  localparam real CORE_HALF = 452.11;
  localparam real FH_HALF   = 1280.0;
  localparam real RING_HALF = 5000.0;
  localparam real SCAN_HALF = 5000.0;

  // Minimum reset lengths at the top ports, in cycles of each port's clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FH_RESET_CYCLES   = 8;
  localparam int RING_RESET_CYCLES = 8;

  // A destination leaves reset by the sixth edge of its clock after the port rises
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES    = 400;

  logic         core_clk = 1'b0;
  logic         fh_clk0 = 1'b0;
  logic         fh_clk1 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fh_rst0_n = 1'b1;
  logic         fh_rst1_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [11:0]  scan_out;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic         desc_ready;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  prach_top dut (
    .core_clk       (core_clk),
    .fh_clk0        (fh_clk0),
    .fh_clk1        (fh_clk1),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fh_rst0_n      (fh_rst0_n),
    .fh_rst1_n      (fh_rst1_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .tone_data      ('0),
    .tone_valid     (8'd0),
    .tone_last      (8'd0),
    .pt_in_data     ('0),
    .pt_in_valid    (1'b0),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .desc_data      ('0),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .frame_strobe   (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FH_HALF) fh_clk0 = ~fh_clk0;
  always #(FH_HALF) fh_clk1 = ~fh_clk1;
  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // Reset that a self-test never asserts, output left unchecked, and the name of the verdict
  string unasserted;
  string unchecked;
  string check_name;
  bit    core_done;
  bit    fh0_done;
  bit    fh1_done;
  bit    ring_done;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("unasserted=%s", unasserted))
      unasserted = "";
    if (!$value$plusargs("unchecked=%s", unchecked))
      unchecked = "";
    if (!$value$plusargs("check=%s", check_name))
      check_name = "fourstate";
    if (unasserted != "")
      $display("fourstate: reset %s is never asserted", unasserted);
    if (unchecked != "")
      $display("fourstate: %s is not checked", unchecked);
  end

  // Hold each reset low for its minimum length, counted on its own clock
  initial begin
    #1;
    if (unasserted != "core") begin
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #1 core_rst_n = 1'b1;
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    if (unasserted != "fh0") begin
      fh_rst0_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(posedge fh_clk0);
      #1 fh_rst0_n = 1'b1;
    end
    fh0_done = 1'b1;
  end

  initial begin
    #1;
    if (unasserted != "fh1") begin
      fh_rst1_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(posedge fh_clk1);
      #1 fh_rst1_n = 1'b1;
    end
    fh1_done = 1'b1;
  end

  initial begin
    #1;
    if (unasserted != "ring") begin
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      #1 ring_rst_n = 1'b1;
    end
    ring_done = 1'b1;
  end

  int failures;
  int checked;

  // Report one output that is not 0 or 1
  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $error("fourstate: %s is %0s at %t", name, $sformatf("%h", value), $realtime);
    end
  endtask

  // Release, settle, then check every control output on each falling core_clk edge
  initial begin
    failures = 0;
    checked = 0;
    wait (core_done && fh0_done && fh1_done && ring_done);
    $display("fourstate: resets released at %t", $realtime);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    $display("fourstate: checking %0d core_clk cycles from %t", RUN_CYCLES, $realtime);
    $display("fourstate: desc_ready %b, rpt_valid %b, ring_out_frame %b, scan_out %b", desc_ready, rpt_valid,
             ring_out_frame, scan_out);

    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      expect_known("desc_ready", 64'(desc_ready));
      expect_known("rpt_valid", 64'(rpt_valid));
      if (rpt_valid === 1'b1)
        expect_known("rpt_data", 64'(rpt_data));
      expect_known("pt_out_valid", 64'(pt_out_valid));
      expect_known("ring_out_frame", 64'(ring_out_frame));
      expect_known("ring_out_data", 64'(ring_out_data));
      if (unchecked != "scan_out")
        expect_known("scan_out", 64'(scan_out));
      checked++;
      if (checked % 100 == 0)
        $display("fourstate: %0d cycles checked, %0d unknown outputs", checked, failures);
    end

    if (failures == 0)
      $display("CHECK %s PASS 0 0", check_name);
    else
      $display("CHECK %s FAIL %0d 0", check_name, failures);
    $finish;
  end

endmodule

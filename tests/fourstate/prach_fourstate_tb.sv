// Four-state reset testbench

`timescale 1ps / 10fs

// The derivative's top has a name of its own
`ifndef PRACH_TOP
`define PRACH_TOP prach_top
`endif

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

  // Extra shift cycles after the longest chain, so every chain shows a run of the pattern
  localparam int FLUSH_TAIL = 64;

  logic         core_clk = 1'b0;
  logic         fh_clk0 = 1'b0;
  logic         fh_clk1 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fh_rst0_n = 1'b1;
  logic         fh_rst1_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic         desc_ready;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  `PRACH_TOP dut (
    .core_clk       (core_clk),
    .fh_clk0        (fh_clk0),
    .fh_clk1        (fh_clk1),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fh_rst0_n      (fh_rst0_n),
    .fh_rst1_n      (fh_rst1_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // Reset that a self-test never asserts, output left unchecked after the first reset, and the
  // name of the verdict
  string unasserted;
  string unchecked;
  string check_name;

  // Scan chains of a netlist, traced from it: count, length and polarity of each
  int chains;
  int length [12];
  int invert [12];

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("unasserted=%s", unasserted))
      unasserted = "";
    if (!$value$plusargs("unchecked=%s", unchecked))
      unchecked = "";
    if (!$value$plusargs("check=%s", check_name))
      check_name = "fourstate";
    if (!$value$plusargs("chains=%d", chains))
      chains = 0;
    if (chains > 12) begin
      $display("CHECK %s FAIL unread 0", check_name);
      $fatal(1, "fourstate: %0d scan chains given, the top has 12", chains);
    end
    for (int chain = 0; chain < chains; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("CHECK %s FAIL unread 0", check_name);
        $fatal(1, "fourstate: no length or polarity for scan chain %0d", chain);
      end
    if (unasserted != "")
      $display("fourstate: reset %s is never asserted", unasserted);
    if (unchecked != "")
      $display("fourstate: %s is not checked after the first reset", unchecked);
  end

  // Hold one reset low for its minimum length, counted on its own clock
  task automatic hold_core_reset();
    if (unasserted != "core") begin
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #1 core_rst_n = 1'b1;
    end
  endtask

  task automatic hold_fh0_reset();
    if (unasserted != "fh0") begin
      fh_rst0_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(posedge fh_clk0);
      #1 fh_rst0_n = 1'b1;
    end
  endtask

  task automatic hold_fh1_reset();
    if (unasserted != "fh1") begin
      fh_rst1_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(posedge fh_clk1);
      #1 fh_rst1_n = 1'b1;
    end
  endtask

  task automatic hold_ring_reset();
    if (unasserted != "ring") begin
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      #1 ring_rst_n = 1'b1;
    end
  endtask

  // Assert every reset at once, release each after its minimum length, then let them settle
  task automatic reset_all();
    fork
      hold_core_reset();
      hold_fh0_reset();
      hold_fh1_reset();
      hold_ring_reset();
    join
    $display("fourstate: resets released at %t", $realtime);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
  endtask

  // Report one output that is not 0 or 1
  int failures;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $error("fourstate: %s is %0s at %t", name, $sformatf("%h", value), $realtime);
    end
  endtask

`ifdef REGISTER_CHECK
  // Registers that the core reset clears in each lane and in the top must be known from the
  // first edge at which that reset acts, and a lane's evt_*, evt_exp_* and prof_* must be low
  // after every edge that its reset holds. Each reset is sampled on the falling edge before the
  // rising edge that it acts at.
  int  register_failures = 0;
  bit  register_checking = 1'b0;
  bit  top_reset_acted = 1'b0;
  bit  top_reset_next = 1'b0;

  task automatic expect_register(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      register_failures++;
      if (register_failures <= 20)
        $error("fourstate: %s has unknown bits at %t", name, $realtime);
    end
  endtask

  task automatic expect_low(input string name, input logic [255:0] value);
    if (value !== '0) begin
      register_failures++;
      if (register_failures <= 20)
        $error("fourstate: %s is %0s while the core reset holds the lane, at %t", name,
               $sformatf("%0h", value), $realtime);
    end
  endtask

`define LANE(name) dut.g_group[lane / 4].g_lane[lane].u_lane.name

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_registers
    bit reset_acted = 1'b0;
    bit reset_next = 1'b0;

    always @(negedge core_clk) begin
      if (register_checking && reset_next) begin
        expect_low($sformatf("lane %0d evt_*, evt_exp_*, prof_*", lane),
                   256'({`LANE(evt_valid),
                         `LANE(evt_op),
                         `LANE(evt_data),
                         `LANE(evt_exp_valid),
                         `LANE(evt_exp),
                         `LANE(prof_valid),
                         `LANE(prof_data)}));
      end
      if (register_checking && reset_acted) begin
        expect_register($sformatf("lane %0d block exponent", lane),
                        256'({`LANE(u_engine.u_block_exponent.range_exceeded),
                              `LANE(u_engine.u_block_exponent.halve),
                              `LANE(u_engine.u_block_exponent.exponent),
                              `LANE(u_engine.exponent_gap)}));
        expect_register($sformatf("lane %0d engine sequencer", lane),
                        256'({`LANE(u_engine.u_control.state),
                              `LANE(u_engine.u_control.busy),
                              `LANE(u_engine.u_control.counter),
                              `LANE(u_engine.u_control.correlating),
                              `LANE(u_engine.u_control.stage),
                              `LANE(u_engine.u_control.write_count),
                              `LANE(u_engine.u_control.exponent_ready),
                              `LANE(u_engine.u_control.slot_read),
                              `LANE(u_engine.u_control.bank_enable),
                              `LANE(u_engine.u_control.bank_write),
                              `LANE(u_engine.u_control.read_pair),
                              `LANE(u_engine.u_control.read_single)}));
        expect_register($sformatf("lane %0d engine pipeline", lane),
                        256'({`LANE(u_engine.tone_valid),
                              `LANE(u_engine.slot_pending),
                              `LANE(u_engine.pair_valid_1),
                              `LANE(u_engine.single_valid_1),
                              `LANE(u_engine.pair_valid_2),
                              `LANE(u_engine.pair_valid_3),
                              `LANE(u_engine.single_valid_2),
                              `LANE(u_engine.butterfly_pair),
                              `LANE(u_engine.butterfly_single),
                              `LANE(u_engine.product_valid),
                              `LANE(u_engine.power_valid)}));
        expect_register($sformatf("lane %0d tag and region tables", lane),
                        256'({`LANE(u_control.tag_valid),
                              `LANE(u_control.region_armed)}));
        expect_register($sformatf("lane %0d event queue and commands", lane),
                        256'({`LANE(u_control.queue_write),
                              `LANE(u_control.queue_read),
                              `LANE(u_control.queue_count),
                              `LANE(u_control.start),
                              `LANE(u_control.exp_start)}));
        expect_register($sformatf("lane %0d decompressor", lane),
                        256'({`LANE(u_decompressor.state),
                              `LANE(u_decompressor.owner_valid),
                              `LANE(u_decompressor.credits),
                              `LANE(u_decompressor.stage1_valid),
                              `LANE(u_decompressor.stage2_valid),
                              `LANE(u_decompressor.stage3_valid),
                              `LANE(u_decompressor.write_valid)}));
        expect_register($sformatf("lane %0d tone slot write buffer", lane),
                        256'({`LANE(u_tone_slots.entry_valid),
                              `LANE(u_tone_slots.head),
                              `LANE(u_tone_slots.tail),
                              `LANE(u_tone_slots.write_done)}));
        expect_register($sformatf("lane %0d registers", lane),
                        256'({`LANE(u_regs.ingress_enable),
                              `LANE(u_regs.scratch),
                              `LANE(u_regs.good_count),
                              `LANE(u_regs.dropped_count),
                              `LANE(u_regs.overflow_count)}));
      end

      // note whether the next rising edge applies the lane's reset
      reset_next = (`LANE(core_rst_lane_n) === 1'b0);
      if (reset_next)
        reset_acted = 1'b1;
    end
  end

`undef LANE

  always @(negedge core_clk) begin
    if (register_checking && top_reset_acted)
      expect_register("top registers", 256'({dut.u_regs.admit_enable, dut.u_regs.scratch, dut.u_regs.done_count,
                                            dut.u_regs.deadline_count, dut.u_regs.rejected_count,
                                            dut.u_regs.dropped_count}));
    top_reset_next = (dut.u_regs.core_rst_n === 1'b0);
    if (top_reset_next)
      top_reset_acted = 1'b1;
  end

  // Count a lane or the top whose core reset never acted, since its registers went unchecked
  task automatic check_registers_reset();
    int unreset;
    unreset = top_reset_acted ? 0 : 1;
    if (!g_lane_registers[0].reset_acted) unreset++;
    if (!g_lane_registers[1].reset_acted) unreset++;
    if (!g_lane_registers[2].reset_acted) unreset++;
    if (!g_lane_registers[3].reset_acted) unreset++;
    if (!g_lane_registers[4].reset_acted) unreset++;
    if (!g_lane_registers[5].reset_acted) unreset++;
    if (!g_lane_registers[6].reset_acted) unreset++;
    if (!g_lane_registers[7].reset_acted) unreset++;
    if (unreset != 0) begin
      register_failures += unreset;
      $error("fourstate: registers, the core reset never acted in %0d of the top and eight lanes", unreset);
    end
  endtask
`endif

  // Check every control output on each falling core_clk edge, and return the unknown ones
  task automatic check_outputs(input string phase, input bit with_scan_out, output int unknown);
    int earlier;
    earlier = failures;
    $display("fourstate: %s, checking %0d core_clk cycles from %t", phase, RUN_CYCLES, $realtime);
    $display("fourstate: desc_ready %b, rpt_valid %b, ring_out_frame %b, scan_out %b", desc_ready, rpt_valid,
             ring_out_frame, scan_out);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      expect_known("desc_ready", 64'(desc_ready));
      expect_known("rpt_valid", 64'(rpt_valid));
      if (rpt_valid === 1'b1)
        expect_known("rpt_data", 64'(rpt_data));
      expect_known("pt_out_valid", 64'(pt_out_valid));
      expect_known("ring_out_frame", 64'(ring_out_frame));
      expect_known("ring_out_data", 64'(ring_out_data));
      if (with_scan_out)
        expect_known("scan_out", 64'(scan_out));
      if (cycle % 100 == 0)
        $display("fourstate: %0d cycles checked, %0d unknown outputs", cycle, failures - earlier);
    end
    unknown = failures - earlier;
    $display("fourstate: %s, %0d unknown outputs in %0d cycles%s", phase, unknown, RUN_CYCLES,
             with_scan_out ? "" : ", scan_out not checked");
  endtask

  // Shift a random pattern through every chain in shift mode, from the state after reset. Each
  // chain's scan_out must show the pattern, in the chain's polarity, from exactly its length on.
  task automatic flush_chains(output int failed);
    int longest;
    int total;
    int unknown [12];
    int wrong [12];
    bit pattern [12][$];
    logic expected;

    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      unknown[chain] = 0;
      wrong[chain] = 0;
    end
    total = longest + FLUSH_TAIL;
    for (int chain = 0; chain < chains; chain++)
      for (int cycle = 0; cycle < total; cycle++)
        pattern[chain].push_back($urandom_range(0, 1));

    // Enter shift mode while scan_clk is low, so no root sees a false rising edge
    @(negedge scan_clk);
    $display("fourstate: flush, %0d chains in shift mode, %0d scan_clk cycles from %t", chains, total,
             $realtime);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle > 0)
        @(negedge scan_clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
          if (scan_out[chain] !== expected && unknown[chain] + wrong[chain] <= 3)
            $error("fourstate: flush, chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                   scan_out[chain], expected);
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle > 0 && cycle % 1000 == 0)
        $display("fourstate: flush, %0d cycles shifted", cycle);
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("fourstate: flush, chain %0d, %0d flops, %0d bits compared, %0d unknown, %0d wrong", chain,
               length[chain], total - length[chain], unknown[chain], wrong[chain]);
      failed += (unknown[chain] + wrong[chain] != 0);
    end
    $display("fourstate: flush, %0d of %0d chains failed", failed, chains);

    // Return to functional mode, scan_en first, each while scan_clk is low
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    $display("fourstate: flush, functional mode again at %t", $realtime);
  endtask

  // Reset and check, then flush the chains, return to functional mode, reset and check again
  initial begin
    int first;
    int flushed;
    int second;

    failures = 0;
`ifdef REGISTER_CHECK
    register_checking = 1'b1;
`endif
    #1;
    reset_all();
    check_outputs("after reset", unchecked != "scan_out", first);
`ifdef REGISTER_CHECK
    register_checking = 1'b0;
    check_registers_reset();
    $display("fourstate: registers, %0d unknown or not low from the first edge of their core reset", register_failures);
    first += register_failures;
`endif

    flushed = 0;
    second = 0;
    if (chains == 0) begin
      $display("fourstate: no scan chains given, so no flush");
    end else begin
      flush_chains(flushed);
      reset_all();
      check_outputs("after the flush and a second reset", 1'b1, second);
    end

    if (chains == 0)
      $display("fourstate: summary, after reset %0d unknown, flush not run", first);
    else
      $display("fourstate: summary, after reset %0d unknown, flush %0d chains failed, after the flush %0d unknown",
               first, flushed, second);
    if (first + flushed + second == 0)
      $display("CHECK %s PASS 0 0", check_name);
    else
      $display("CHECK %s FAIL %0d 0", check_name, first + flushed + second);
    $finish;
  end

endmodule

// Lane smoke testbench

`timescale 1ns / 1ps

module tb_lane;
  import prach_pkg::*;

  logic core_clk = 1'b0;
  logic fh_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.452 core_clk = ~core_clk;
  always #1.28 fh_clk = ~fh_clk;
  always #5 ring_clk = ~ring_clk;

  logic        core_rst_n = 1'b0;
  logic        fh_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] ing_data = '0;
  logic        ing_valid = 1'b0;
  logic        ing_last = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [2:0]  cmd_op = '0;
  logic [33:0] cmd_data = '0;
  logic        evt_valid;
  logic [2:0]  evt_op;
  logic [7:0]  evt_data;
  logic        evt_exp_valid;
  logic [3:0]  evt_exp;
  logic        prof_valid;
  logic [47:0] prof_data;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [5:0]  scan_out;

`ifdef PRACH_DUAL
  prach_lane_dual dut (
`else
  prach_lane dut (
`endif
    .core_clk (core_clk), .fh_clk (fh_clk), .ring_clk (ring_clk),
    .core_rst_n (core_rst_n), .fh_rst_n (fh_rst_n), .ring_rst_n (ring_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (6'd0), .scan_out (scan_out),
    .ing_data (ing_data), .ing_valid (ing_valid), .ing_last (ing_last),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_data (cmd_data),
    .evt_valid (evt_valid), .evt_op (evt_op), .evt_data (evt_data),
    .evt_exp_valid (evt_exp_valid), .evt_exp (evt_exp),
    .prof_valid (prof_valid), .prof_data (prof_data),
    .ring_in_data (ring_in_data), .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame),
    .lane_id (3'd5)
  );

  int errors = 0;
  int prof_cycles = 0;
  int exp_pulses = 0;
  logic [10:0] events [$];
  logic [7:0] reply [7];

  // releases during a long correlation
  string       case_directory;
  logic [63:0] section [246];
  logic [31:0] section_meta [4];
  logic [23:0] expected_bins [1024];
  logic [47:0] profile [$];
  longint      core_cycle = 0;
  logic [3:0]  exponent_taken = '0;
  logic [31:0] short_meta [2];
  logic [23:0] short_bins [256];

  // the running correlation, as seen on the command port
  logic [2:0]  running_tag = '0;
  longint      correlate_cycle = 0;
  longint      stop_cycle = -1;
  int          side_writes = 0;
  int          side_writes_after_stop = 0;
  int          side_words_wrong = 0;
  int          side_word_writes [256];
  longint      last_side_write = -1;
  longint      hazard_end = -1;
  int          early_section_words = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL: %s at %0t", text, $time);
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n) begin
      if (evt_valid) events.push_back({evt_op, evt_data});
      if (prof_valid) prof_cycles++;
      if (prof_valid) profile.push_back(prof_data);
      if (evt_exp_valid) exp_pulses++;
      if (evt_exp_valid) exponent_taken = evt_exp;
    end
  end

  // follow the running tag and its release at the lane's command port
  always @(posedge core_clk) begin
    if (core_rst_n && cmd_valid && cmd_op == CMD_CORRELATE) begin
      running_tag = cmd_data[2:0];
      correlate_cycle = core_cycle;
      stop_cycle = -1;
      side_writes = 0;
      side_writes_after_stop = 0;
      side_words_wrong = 0;
      last_side_write = -1;
      early_section_words = 0;
      foreach (side_word_writes[word]) side_word_writes[word] = 0;
    end
    if (core_rst_n && cmd_valid && cmd_op == CMD_RELEASE && cmd_data[2:0] == running_tag && stop_cycle < 0) begin
      stop_cycle = core_cycle;
    end
  end

`ifdef PRACH_DUAL
  // Watch the engine's writes at the tone slot port. The write already in the engine's output
  // register when the lane registers the release may still land, one cycle after the port.
  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_tone_slots.engine_write) begin
      side_writes++;
      last_side_write = core_cycle - correlate_cycle;
      if (dut.u_tone_slots.slot_select || dut.u_tone_slots.slot_address < 8'd212) side_words_wrong++;
      else side_word_writes[dut.u_tone_slots.slot_address]++;
      if (stop_cycle >= 0 && core_cycle > stop_cycle + 1) begin
        if (side_writes_after_stop == 0) begin
          fail($sformatf("side write to word %0d, %0d cycles after the release of the running tag",
                         dut.u_tone_slots.slot_address, core_cycle - stop_cycle));
        end
        side_writes_after_stop++;
      end
    end
  end
`endif

  // count section words on words 210 to 255 of slot 0 while the correlation could still touch them
  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_tone_slots.write_valid && dut.u_tone_slots.write_address >= 9'd210
        && dut.u_tone_slots.write_address <= 9'd255 && core_cycle - correlate_cycle <= hazard_end) begin
      early_section_words++;
    end
  end

  task automatic command(input logic [2:0] op, input logic [33:0] data);
    @(negedge core_clk);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_data <= data;
    @(negedge core_clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_word(input logic [63:0] data, input logic last);
    @(negedge fh_clk);
    ing_valid <= 1'b1;
    ing_data <= data;
    ing_last <= last;
    @(negedge fh_clk);
    ing_valid <= 1'b0;
  endtask

  // uncompressed short section: tone k is (k, -k)
  task automatic send_section(input logic [21:0] key, input int rep);
    logic [15:0] samples [$];
    send_word({key, 4'(rep), 8'd12, 4'd0, 4'd0, 22'd0}, 1'b0);
    for (int k = 0; k < 144; k++) begin
      samples.push_back(16'(k * 64));
      samples.push_back(16'(-k * 64));
    end
    for (int w = 0; w < 72; w++) begin
      send_word({samples[4 * w], samples[4 * w + 1], samples[4 * w + 2], samples[4 * w + 3]}, w == 71);
    end
  endtask

  // Send block floating point sections back to back, one word every fronthaul cycle.
  task automatic send_full_rate(input logic [21:0] key, input int first_rep, input int sections, input int width);
    logic bits [$];
    logic [65:0] stream [$];
    logic [63:0] word;
    for (int section = 0; section < sections; section++) begin
      bits.delete();
      stream.push_back({2'b00, key, 4'(first_rep + section), 8'd70, 4'(width), 4'd1, 22'd0});
      for (int prb = 0; prb < 70; prb++) begin
        for (int b = 7; b >= 0; b--) bits.push_back(1'($urandom_range(1)));
        for (int b = 0; b < 24 * width; b++) bits.push_back(1'($urandom_range(1)));
      end
      while (bits.size() % 64 != 0) bits.push_back(1'b0);
      for (int w = 0; w < bits.size() / 64; w++) begin
        for (int b = 0; b < 64; b++) word[63 - b] = bits[64 * w + b];
        stream.push_back({1'b0, (w == bits.size() / 64 - 1), word});
      end
    end
    foreach (stream[i]) begin
      @(negedge fh_clk);
      ing_valid <= 1'b1;
      ing_last <= stream[i][64];
      ing_data <= stream[i][63:0];
    end
    @(negedge fh_clk);
    ing_valid <= 1'b0;
  endtask

  task automatic packet(input logic [1:0] op, input logic [5:0] node, input logic [7:0] register,
                        input logic [31:0] value);
    logic [7:0] bytes [7];
    bytes[0] = {op, node};
    bytes[1] = register;
    for (int i = 0; i < 4; i++) bytes[2 + i] = value[8 * i +: 8];
    bytes[6] = 8'h00;
    for (int i = 0; i <= 7; i++) begin
      @(negedge ring_clk);
      if (i > 0) reply[i - 1] = ring_out_data;
      ring_in_data <= (i < 7) ? bytes[i] : 8'h00;
      ring_in_frame <= (i == 0);
    end
  endtask

  task automatic read_register(input logic [7:0] register, output logic [31:0] value);
    packet(RING_READ, 6'd6, register, 32'd0);
    if (reply[6] != 8'h01) fail($sformatf("read of %02x: status %02x", register, reply[6]));
    repeat (8) @(negedge ring_clk);
    packet(RING_FETCH, 6'd6, 8'h00, 32'd0);
    if (reply[6] != 8'h09) fail($sformatf("fetch of %02x: status %02x", register, reply[6]));
    value = {reply[5], reply[4], reply[3], reply[2]};
  endtask

  // send one section from the model at the full fronthaul rate
  task automatic send_model_section(input int words);
    for (int w = 0; w < words; w++) begin
      @(negedge fh_clk);
      ing_valid <= 1'b1;
      ing_data <= section[w];
      ing_last <= (w == words - 1);
    end
    @(negedge fh_clk);
    ing_valid <= 1'b0;
  endtask

  // send uncompressed short sections back to back, one word every fronthaul cycle
  task automatic send_short_full_rate(input logic [21:0] key, input int first_rep, input int sections);
    logic [64:0] stream [$];
    logic [15:0] samples [$];
    for (int k = 0; k < 144; k++) begin
      samples.push_back(16'(k * 64));
      samples.push_back(16'(-k * 64));
    end
    for (int section = 0; section < sections; section++) begin
      stream.push_back({1'b0, key, 4'(first_rep + section), 8'd12, 4'd0, 4'd0, 22'd0});
      for (int w = 0; w < 72; w++) begin
        stream.push_back({w == 71, samples[4 * w], samples[4 * w + 1], samples[4 * w + 2], samples[4 * w + 3]});
      end
    end
    foreach (stream[i]) begin
      @(negedge fh_clk);
      ing_valid <= 1'b1;
      ing_last <= stream[i][64];
      ing_data <= stream[i][63:0];
    end
    @(negedge fh_clk);
    ing_valid <= 1'b0;
  endtask

  // wait for the block exponent, return the model's, and compare the profile with the model's
  task automatic check_long_profile();
    int waited = 0;
    int wrong = 0;
    int k;
    logic [23:0] first;
    logic [23:0] second;
    while (exp_pulses == 0 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (exp_pulses != 1) fail("no block exponent from the long correlation");
    if (exponent_taken != section_meta[2][3:0]) begin
      fail($sformatf("block exponent %0d, the model's %0d", exponent_taken, section_meta[2]));
    end
    command(CMD_EXPONENT, {30'd0, section_meta[2][3:0]});
    repeat (1000) @(posedge core_clk);
    for (int i = 0; i < profile.size() && i < 512; i++) begin
      k = i / 2;
      first = (i % 2 == 0) ? expected_bins[k] : expected_bins[k + 256];
      second = (i % 2 == 0) ? expected_bins[k + 512] : expected_bins[k + 768];
      if (profile[i] != {second, first}) begin
        if (wrong < 5) fail($sformatf("profile cycle %0d: %h %h, the model's %h %h", i, profile[i][47:24],
                                      profile[i][23:0], second, first));
        wrong++;
      end
    end
    $display("  profile: %0d cycles, %0d differ from the model", profile.size(), wrong);
    if (profile.size() != 512) fail($sformatf("%0d profile cycles, expected 512", profile.size()));
  endtask

  task automatic wait_event(input logic [10:0] expected, input int limit, input string text);
    int waited = 0;
    while (events.size() == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (events.size() == 0) begin
      fail($sformatf("no %s within %0d cycles", text, limit));
    end else begin
      if (events[0] != expected) fail($sformatf("event %03x, expected %s (%03x)", events[0], text, expected));
      void'(events.pop_front());
    end
  endtask

  // correlate one short region of tag 7 and compare its profile with the model's
  task automatic check_short_region(input int repetition, input int region);
    int waited = 0;
    int wrong = 0;
    int k;
    logic [23:0] first;
    logic [23:0] second;
    exp_pulses = 0;
    profile.delete();
    command(CMD_CORRELATE, {12'd0, short_meta[0][9:0], 1'b0, 4'(region), 4'(repetition), 3'd7});
    while (exp_pulses == 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (exponent_taken != short_meta[1][3:0]) begin
      fail($sformatf("region %0d: block exponent %0d, the model's %0d", region, exponent_taken, short_meta[1]));
    end
    command(CMD_EXPONENT, {30'd0, short_meta[1][3:0]});
    repeat (400) @(posedge core_clk);
    for (int i = 0; i < profile.size() && i < 128; i++) begin
      k = i / 2;
      first = (i % 2 == 0) ? short_bins[k] : short_bins[k + 64];
      second = (i % 2 == 0) ? short_bins[k + 128] : short_bins[k + 192];
      if (profile[i] != {second, first}) begin
        if (wrong < 3) fail($sformatf("region %0d, profile cycle %0d: %h %h, the model's %h %h", region, i,
                                      profile[i][47:24], profile[i][23:0], second, first));
        wrong++;
      end
    end
    $display("  region %0d: %0d profile cycles, %0d differ from the model", region, profile.size(), wrong);
    if (profile.size() != 128) fail($sformatf("region %0d: %0d profile cycles, expected 128", region, profile.size()));
  endtask

  initial begin
    logic [31:0] value;
    int waited;
    longint release_cycle;

    $display("lane bench: resets");
    fork
      begin
        repeat (32) @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (8) @(negedge fh_clk);
        fh_rst_n <= 1'b1;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    repeat (20) @(negedge core_clk);
    if (scan_out != 6'd0) fail("scan outputs not tied low");
    if ($isunknown({evt_valid, evt_op, evt_data, evt_exp_valid, evt_exp, prof_valid, prof_data,
                    ring_out_data, ring_out_frame})) fail("an output is unknown after reset");

    $display("lane bench: ring identity on node 6");
    read_register(8'h00, value);
    if (value != 32'h0000_0105) fail($sformatf("identity %08x", value));

    $display("lane bench: a section through the FIFO into region 2");
    command(CMD_ALLOC, {22'h2a5a5a, 1'b0, 4'd2, 4'd0, 3'd4});
    // the first section after a reset is discarded up to its last word
    send_word(64'd0, 1'b1);
    send_section(22'h2a5a5a, 0);
    waited = 0;
    while (events.size() == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (events.size() != 1 || events[0] != {EVT_READY, 8'h04}) fail("no EVT_READY for tag 4");
    events.delete();
    read_register(8'h10, value);
    if (value != 32'd1) fail($sformatf("good section count %0d", value));

    $display("lane bench: correlate the region, exchange the exponent, read the profile");
    command(CMD_CORRELATE, {12'd0, 10'd1, 1'b0, 4'd2, 4'd0, 3'd4});
    waited = 0;
    while (exp_pulses == 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (exp_pulses != 1) fail("no block exponent from the engine");
    $display("  block exponent %0d after %0d cycles", evt_exp, waited);
    command(CMD_EXPONENT, {30'd0, evt_exp});
    repeat (2000) @(posedge core_clk);
    if (prof_cycles != 128) fail($sformatf("%0d profile cycles, expected 128", prof_cycles));

    $display("lane bench: long sections of 8-bit samples at the full fronthaul rate");
    for (int rep = 0; rep < 2; rep++) begin
      command(CMD_ALLOC, {22'h155aa5, 1'b1, 4'(7 + 8 * (rep % 2)), 4'(rep), 3'd5});
    end
    events.delete();
    send_full_rate(22'h155aa5, 0, 2, 8);
    repeat (400) @(posedge core_clk);
    if (events.size() != 2 || events[0] != {EVT_READY, 8'h05} || events[1] != {EVT_READY, 8'h0d}) begin
      fail($sformatf("%0d events for two full-rate sections, first %03x", events.size(), events[0]));
    end
    events.delete();
    read_register(8'h18, value);
    if (value != 32'd0) fail($sformatf("%0d FIFO overflows at the full fronthaul rate", value));

    $display("lane bench: release");
    command(CMD_RELEASE, 34'd4);
    repeat (10) @(posedge core_clk);
    if (events.size() != 1 || events[0] != {EVT_RELEASED, 8'h04}) fail("no EVT_RELEASED for tag 4");

    // correlate a long region of tag 6 in slot 0 and release tag 3 of slot 1 meanwhile
    if (!$value$plusargs("case=%s", case_directory)) case_directory = "build/lane_io/unit/case";
    $readmemh({case_directory, "/lane_section.hex"}, section);
    $readmemh({case_directory, "/lane_meta.hex"}, section_meta);
    $readmemh({case_directory, "/lane_bins.hex"}, expected_bins);
    $readmemh({case_directory, "/lane_short_meta.hex"}, short_meta);
    $readmemh({case_directory, "/lane_short_bins.hex"}, short_bins);
    $display("lane bench: release of another tag during a long correlation, %0d multiplier(s)", CMUL_PER_LANE);
    events.delete();
    command(CMD_RELEASE, 34'd5);
    wait_event({EVT_RELEASED, 8'h05}, 20, "EVT_RELEASED for tag 5");
    command(CMD_ALLOC, {section_meta[0][21:0], 1'b1, 4'd7, 4'd0, 3'd6});
    send_model_section(section_meta[3]);
    wait_event({EVT_READY, 8'h06}, 2000, "EVT_READY for tag 6");
    command(CMD_ALLOC, {22'h3c0ffe, 1'b0, 4'd8, 4'd0, 3'd3});
    exp_pulses = 0;
    profile.delete();
    command(CMD_CORRELATE, {12'd0, section_meta[1][9:0], 1'b1, 4'd7, 4'd0, 3'd6});
    repeat (250) @(posedge core_clk);
    command(CMD_RELEASE, 34'd3);
    wait_event({EVT_RELEASED, 8'h03}, 20, "EVT_RELEASED for tag 3");
    check_long_profile();
`ifdef PRACH_DUAL
    hazard_end = last_side_write;
    $display("  %0d side writes, the last %0d cycles after CMD_CORRELATE", side_writes, last_side_write);
    if (side_writes != 44 || side_words_wrong != 0) begin
      fail($sformatf("%0d side writes, %0d outside words 212 to 255 of slot 0, expected 44", side_writes,
                     side_words_wrong));
    end
    for (int word = 212; word < 256; word++) begin
      if (side_word_writes[word] != 1) fail($sformatf("side word %0d written %0d times", word, side_word_writes[word]));
    end
`else
    hazard_end = 1024;
`endif

    // Release the running tag early in its fused pass, then arm short parts 5 and 6 of its slot
    // (words 180 to 250) and write them while the fused pass would still write side words.
    $display("lane bench: release of the running tag during its correlation, %0d multiplier(s)", CMUL_PER_LANE);
    exp_pulses = 0;
    command(CMD_CORRELATE, {12'd0, section_meta[1][9:0], 1'b1, 4'd7, 4'd0, 3'd6});
    repeat (250) @(posedge core_clk);
    command(CMD_RELEASE, 34'd6);
    release_cycle = core_cycle;
    wait_event({EVT_RELEASED, 8'h06}, 20, "EVT_RELEASED for tag 6");
    $display("  EVT_RELEASED within %0d cycles of CMD_RELEASE", core_cycle - release_cycle);
    command(CMD_ALLOC, {22'h3c0ffe, 1'b0, 4'd5, 4'd0, 3'd7});
    command(CMD_ALLOC, {22'h3c0ffe, 1'b0, 4'd6, 4'd1, 3'd7});
    send_short_full_rate(22'h3c0ffe, 0, 2);
    wait_event({EVT_READY, 8'h07}, 2000, "EVT_READY for tag 7, repetition 0");
    wait_event({EVT_READY, 8'h0f}, 2000, "EVT_READY for tag 7, repetition 1");
    $display("  %0d section words on words 210 to 250 within %0d cycles of CMD_CORRELATE", early_section_words,
             hazard_end);
    if (early_section_words == 0) fail("no section word reached words 210 to 250 in time");

    // the top discards the released correlation's result
    waited = 0;
    while (exp_pulses == 0 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (exp_pulses != 1) fail("no block exponent from the released correlation");
    command(CMD_EXPONENT, {30'd0, exponent_taken});
    repeat (1000) @(posedge core_clk);
`ifdef PRACH_DUAL
    $display("  %0d side writes, %0d of them later than 1 cycle after the release", side_writes,
             side_writes_after_stop);
    if (side_writes_after_stop != 0) fail($sformatf("%0d side writes after the release", side_writes_after_stop));
`endif

    // the new short parts hold their own tones
    $display("lane bench: correlate the short parts written after the release");
    check_short_region(0, 5);
    check_short_region(1, 6);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

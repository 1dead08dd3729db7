// Decompressor, tone slot and lane control testbench

`timescale 1ns / 1ps

module tb_decompressor;
  import prach_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.452 clk = ~clk;

  // ingress words
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_last = 1'b0;
  logic        word_abort = 1'b0;
  logic        word_ready;
  logic        fh_abort = 1'b0;
  logic        ingress_enable = 1'b1;

  // commands and engine side
  logic                     cmd_valid = 1'b0;
  logic [CMD_OP_BITS-1:0]   cmd_op = '0;
  logic [CMD_DATA_BITS-1:0] cmd_data = '0;
  logic                     slot_read = 1'b0;
  logic                     slot_select = 1'b0;
  logic [7:0]               slot_address = '0;
  logic [127:0]             slot_data;
  logic                     exp_valid = 1'b0;
  logic [3:0]               exp_value = '0;

  logic [7:0]               tag_valid;
  logic [8*KEY_BITS-1:0]    tag_key;
  logic [7:0]               tag_long;
  logic [15:0]              region_armed;
  logic [16*TAG_BITS-1:0]   region_tag;
  logic [16*REP_BITS-1:0]   region_rep;
  logic                     release_valid;
  logic [TAG_BITS-1:0]      release_tag;
  logic                     claim_valid;
  logic [REGION_BITS-1:0]   claim_region;
  logic                     write_valid;
  logic [8:0]               write_address;
  logic [127:0]             write_data;
  logic                     write_flush;
  logic                     write_done;
  logic                     decomp_event_valid;
  logic [2:0]               decomp_event_op;
  logic [7:0]               decomp_event_data;
  logic                     section_good;
  logic                     section_dropped;
  logic                     busy;
  logic                     start;
  logic                     start_long;
  logic [3:0]               start_region;
  logic [9:0]               start_uinv;
  logic                     exp_start;
  logic [3:0]               exp_common;
  logic                     evt_valid;
  logic [2:0]               evt_op;
  logic [7:0]               evt_data;
  logic                     evt_exp_valid;
  logic [3:0]               evt_exp;

  prach_decompressor u_decompressor (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .ingress_enable (ingress_enable),
    .word_valid (word_valid), .word_data (word_data), .word_last (word_last), .word_abort (word_abort),
    .word_ready (word_ready), .fh_abort (fh_abort),
    .tag_valid (tag_valid), .tag_key (tag_key), .tag_long (tag_long),
    .region_armed (region_armed), .region_tag (region_tag), .region_rep (region_rep),
    .release_valid (release_valid), .release_tag (release_tag),
    .claim_valid (claim_valid), .claim_region (claim_region),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
    .write_flush (write_flush), .write_done (write_done),
    .event_valid (decomp_event_valid), .event_op (decomp_event_op), .event_data (decomp_event_data),
    .section_good (section_good), .section_dropped (section_dropped), .busy (busy)
  );

  prach_tone_slots u_tone_slots (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .slot_read (slot_read), .slot_select (slot_select), .slot_address (slot_address), .slot_data (slot_data),
    .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
`ifdef PRACH_DUAL
    .engine_write (1'b0), .engine_write_data ('0), .side_live (1'b0),
`endif
    .write_flush (write_flush), .write_done (write_done)
  );

  prach_lane_control u_control (
    .clk (clk), .rst_n (rst_n), .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_data (cmd_data),
    .tag_valid (tag_valid), .tag_key (tag_key), .tag_long (tag_long),
    .region_armed (region_armed), .region_tag (region_tag), .region_rep (region_rep),
    .release_valid (release_valid), .release_tag (release_tag),
`ifdef PRACH_DUAL
    .side_stop (),
`endif
    .claim_valid (claim_valid), .claim_region (claim_region),
    .start (start), .start_long (start_long), .start_region (start_region), .start_uinv (start_uinv),
    .exp_start (exp_start), .exp_common (exp_common), .exp_valid (exp_valid), .exp_value (exp_value),
    .decomp_event_valid (decomp_event_valid), .decomp_event_op (decomp_event_op),
    .decomp_event_data (decomp_event_data),
    .evt_valid (evt_valid), .evt_op (evt_op), .evt_data (evt_data),
    .evt_exp_valid (evt_exp_valid), .evt_exp (evt_exp)
  );

  int errors = 0;
  int inject = 0;
  int good_pulses = 0;
  int dropped_pulses = 0;
  int cycle = 0;
  int ready_cycle = 0;
  int release_cycle = 0;
  int ties = 0;
  int accept_ties = 0;
  int starts = 0;
  int last_word_ties = 0;
  logic [14:0] start_fields = '0;

  // word queue: {abort, last, data}
  logic [65:0] words [$];
  int          gap_percent = 0;
  logic        hold_words = 1'b0;

  // events seen on the bus: {op, data}
  logic [10:0] events [$];

  // background engine reads
  logic        background_reads = 1'b0;
  logic        check_reading = 1'b0;

  // expected tones of the last packed section
  logic [31:0] expected [$];

  task automatic fail(input string text);
    errors++;
    $display("FAIL: %s (cycle %0d)", text, cycle);
  endtask

  // present words; the transfer happens at the edge where valid and ready are high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (word_valid && word_ready) begin
      void'(words.pop_front());
    end
  end

  always @(negedge clk) begin
    logic gap;
    gap = ($urandom_range(99) < gap_percent);
    if (words.size() != 0 && !hold_words && !gap) begin
      word_valid <= 1'b1;
      {word_abort, word_last, word_data} <= words[0];
    end else begin
      word_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (evt_valid) begin
      events.push_back({evt_op, evt_data});
    end
    if (section_good) good_pulses++;
    if (decomp_event_valid && decomp_event_op == EVT_READY) ready_cycle = cycle;
    if (release_valid) release_cycle = cycle;
    if (release_valid && u_decompressor.accept) accept_ties++;
    if (release_valid && word_valid && word_last) last_word_ties++;
    if (start) begin
      starts++;
      start_fields = {start_long, start_region, start_uinv};
    end
    if (section_dropped) dropped_pulses++;
  end

  // engine-like reads that compete with the writes for the slots
  always @(negedge clk) begin
    if (!check_reading) begin
      slot_read <= background_reads & ($urandom_range(3) == 0);
      slot_select <= 1'($urandom_range(1));
      slot_address <= 8'($urandom_range(255));
    end
  end

  task automatic command(input logic [2:0] op, input logic [33:0] data);
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_data <= data;
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic alloc(input int tag, input int rep, input int region, input logic long_format, input logic [21:0] key);
    command(CMD_ALLOC, {key, long_format, 4'(region), 4'(rep), 3'(tag)});
  endtask

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // Pack one section: header, then the PRBs most significant bit first.
  task automatic pack_section(input logic [21:0] key, input int rep, input int prbs, input int width_field,
                              input int method, input int nzc, input int body_words_kept, input logic abort_first);
    logic bits [$];
    int   width;
    int   exponent;
    int   mantissa;
    int   tone;
    longint value;
    logic [15:0] i_value;
    logic [15:0] q_value;
    logic [63:0] word;
    int   word_count;

    width = (width_field == 0 || method == 0) ? 16 : width_field;
    expected.delete();
    tone = 0;
    for (int prb = 0; prb < prbs; prb++) begin
      exponent = (method == 1) ? $urandom_range(15) : 0;
      if ($urandom_range(3) == 0 && method == 1) exponent = $urandom_range(3);
      if (method == 1) begin
        for (int b = 7; b >= 0; b--) bits.push_back(b < 4 ? exponent[b] : 1'($urandom_range(1)));
      end
      for (int t = 0; t < 12; t++) begin
        for (int part = 0; part < 2; part++) begin
          mantissa = $urandom_range((1 << width) - 1);
          case ($urandom_range(7))
            0: mantissa = (1 << (width - 1)) - 1;
            1: mantissa = 1 << (width - 1);
            default: ;
          endcase
          for (int b = width - 1; b >= 0; b--) bits.push_back(mantissa[b]);
          value = longint'(mantissa);
          if (mantissa[width - 1]) value = value - (longint'(1) << width);
          value = value <<< exponent;
          if (part == 0) i_value = sat16(value);
          else q_value = sat16(value);
        end
        if (tone < nzc) expected.push_back({q_value, i_value});
        tone++;
      end
    end
    while (expected.size() % 4 != 0) expected.push_back(32'd0);
    if (inject != 0) expected[5] = expected[5] ^ 32'h1;

    words.push_back({abort_first, 1'b0, key, 4'(rep), 8'(prbs), 4'(width_field), 4'(method), 22'd0});
    while (bits.size() % 64 != 0) bits.push_back(1'b0);
    word_count = bits.size() / 64;
    if (body_words_kept >= 0 && body_words_kept < word_count) word_count = body_words_kept;
    if (word_count == 0) begin
      words[words.size() - 1][64] = 1'b1;
    end
    for (int w = 0; w < word_count; w++) begin
      for (int b = 0; b < 64; b++) word[63 - b] = bits[64 * w + b];
      words.push_back({1'b0, (w == word_count - 1), word});
    end
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((words.size() != 0 || busy) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (timeout >= 20000) fail("decompressor did not go idle");
  endtask

  task automatic expect_events(input logic [10:0] wanted [$], input string name);
    if (events.size() != wanted.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", name, events.size(), wanted.size()));
    end else begin
      for (int i = 0; i < wanted.size(); i++) begin
        if (events[i] != wanted[i]) begin
          fail($sformatf("%s: event %0d is op %0d data %02x, expected op %0d data %02x", name, i,
                         events[i][10:8], events[i][7:0], wanted[i][10:8], wanted[i][7:0]));
        end
      end
    end
    events.delete();
  endtask

  function automatic logic [10:0] event_word(input logic [2:0] op, input int tag, input int rep);
    return {op, 1'b0, 4'(rep), 3'(tag)};
  endfunction

  // read the region back through the engine port and compare
  task automatic check_region(input int region, input string name);
    int base;
    int mismatches;
    logic [127:0] data;
    base = (region % 8 == 7) ? 0 : 36 * (region % 8);
    mismatches = 0;
    check_reading = 1'b1;
    for (int w = 0; w < expected.size() / 4; w++) begin
      @(negedge clk);
      slot_read <= 1'b1;
      slot_select <= 1'(region / 8);
      slot_address <= 8'(base + w);
      @(negedge clk);
      slot_read <= 1'b0;
      @(negedge clk);
      data = slot_data;
      for (int j = 0; j < 4; j++) begin
        if (data[32 * j +: 32] !== expected[4 * w + j]) begin
          if (mismatches < 4) begin
            fail($sformatf("%s: word %0d tone %0d is %08x, expected %08x", name, w, j, data[32 * j +: 32],
                           expected[4 * w + j]));
          end
          mismatches++;
        end
      end
    end
    check_reading = 1'b0;
    $display("  %s: %0d words read back, %0d tone mismatches", name, expected.size() / 4, mismatches);
  endtask

  task automatic good_section(input int tag, input int rep, input int region, input logic long_format,
                              input logic [21:0] key, input int width_field, input int method, input string name);
    logic [10:0] wanted [$];
    alloc(tag, rep, region, long_format, key);
    pack_section(key, rep, long_format ? 70 : 12, width_field, method, long_format ? NZC_LONG : NZC_SHORT, -1, 1'b0);
    wait_idle();
    wanted.push_back(event_word(EVT_READY, tag, rep));
    expect_events(wanted, name);
    check_region(region, name);
  endtask

  initial begin
    logic [10:0] wanted [$];
    int good_before;
    int dropped_before;

    void'($value$plusargs("inject=%d", inject));
    $display("decompressor bench: reset");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    events.delete();
    good_pulses = 0;
    dropped_pulses = 0;
    starts = 0;

    // Overfill the event queue on request, two pushes a cycle, to see its check fire.
    if (inject == 2) begin
      $display("decompressor bench: overfilling the event queue");
      force u_control.decomp_event_valid = 1'b1;
      @(negedge clk);
      cmd_valid <= 1'b1;
      cmd_op <= CMD_RELEASE;
      repeat (40) @(negedge clk);
    end

    // every width, long and short
    $display("decompressor bench: sections of every width");
    good_section(1, 0, 15, 1'b1, 22'h2abcde, 9, 1, "long, 9 bits");
    gap_percent = 30;
    background_reads = 1'b1;
    good_section(2, 0, 0, 1'b0, 22'h012345, 8, 1, "short, 8 bits");
    good_section(2, 1, 1, 1'b0, 22'h012345, 12, 1, "short, 12 bits");
    good_section(2, 2, 2, 1'b0, 22'h012345, 14, 1, "short, 14 bits");
    good_section(2, 3, 3, 1'b0, 22'h012345, 0, 1, "short, 16 bits");
    good_section(2, 4, 4, 1'b0, 22'h012345, 16, 0, "short, uncompressed");
    good_section(2, 5, 6, 1'b0, 22'h012345, 9, 1, "short, 9 bits, region 6");
    good_section(3, 1, 7, 1'b1, 22'h300001, 0, 0, "long, uncompressed");
    good_section(3, 2, 15, 1'b1, 22'h300001, 14, 1, "long, 14 bits");
    gap_percent = 0;
    good_section(4, 0, 8, 1'b0, 22'h3fffff, 12, 1, "short, 12 bits, back to back");
    background_reads = 1'b0;

    // drops
    $display("decompressor bench: drops");
    dropped_before = dropped_pulses;
    pack_section(22'h155555, 0, 12, 8, 1, NZC_SHORT, -1, 1'b0);
    wait_idle();
    wanted.delete();
    expect_events(wanted, "unknown key");

    pack_section(22'h012345, 9, 12, 8, 1, NZC_SHORT, -1, 1'b0);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 9));
    expect_events(wanted, "no region for the repetition");

    alloc(2, 10, 5, 1'b0, 22'h012345);
    pack_section(22'h012345, 10, 12, 10, 1, NZC_SHORT, -1, 1'b0);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 10));
    expect_events(wanted, "width not listed");

    alloc(2, 11, 5, 1'b0, 22'h012345);
    pack_section(22'h012345, 11, 12, 8, 2, NZC_SHORT, -1, 1'b0);
    pack_section(22'h012345, 11, 11, 8, 1, NZC_SHORT, -1, 1'b0);
    pack_section(22'h012345, 11, 12, 8, 1, NZC_SHORT, 20, 1'b0);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 11));
    wanted.push_back(event_word(EVT_DROP, 2, 11));
    wanted.push_back(event_word(EVT_DROP, 2, 11));
    expect_events(wanted, "method, too few PRBs, cut short");

    alloc(2, 12, 5, 1'b0, 22'h012345);
    pack_section(22'h012345, 12, 12, 8, 1, NZC_SHORT, 0, 1'b0);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 12));
    expect_events(wanted, "header only");

    // a marked word ends the partial section and starts the next
    alloc(2, 13, 5, 1'b0, 22'h012345);
    alloc(2, 14, 4, 1'b0, 22'h012345);
    pack_section(22'h012345, 13, 12, 9, 1, NZC_SHORT, 10, 1'b0);
    words[words.size() - 1][64] = 1'b0;
    pack_section(22'h012345, 14, 12, 9, 1, NZC_SHORT, -1, 1'b1);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 13));
    wanted.push_back(event_word(EVT_READY, 2, 14));
    expect_events(wanted, "abort marker");
    check_region(4, "section after the abort marker");

    // fronthaul reset in mid-section
    alloc(2, 15, 5, 1'b0, 22'h012345);
    pack_section(22'h012345, 15, 12, 9, 1, NZC_SHORT, 10, 1'b0);
    words[words.size() - 1][64] = 1'b0;
    while (words.size() != 0) @(posedge clk);
    repeat (10) @(posedge clk);
    @(negedge clk);
    fh_abort <= 1'b1;
    repeat (4) @(negedge clk);
    fh_abort <= 1'b0;
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_DROP, 2, 15));
    expect_events(wanted, "fronthaul abort");

    // ingress disabled
    ingress_enable = 1'b0;
    alloc(5, 0, 9, 1'b0, 22'h0000aa);
    pack_section(22'h0000aa, 0, 12, 9, 1, NZC_SHORT, -1, 1'b0);
    wait_idle();
    ingress_enable = 1'b1;
    wanted.delete();
    expect_events(wanted, "ingress disabled");

    // a claimed region takes no second section
    pack_section(22'h0000aa, 0, 12, 9, 1, NZC_SHORT, -1, 1'b0);
    pack_section(22'h0000aa, 0, 12, 9, 1, NZC_SHORT, -1, 1'b0);
    wait_idle();
    wanted.delete();
    wanted.push_back(event_word(EVT_READY, 5, 0));
    wanted.push_back(event_word(EVT_DROP, 5, 0));
    expect_events(wanted, "second section for a claimed region");
    if (dropped_pulses - dropped_before != 11) begin
      fail($sformatf("%0d dropped sections counted, expected 11", dropped_pulses - dropped_before));
    end

    // release while writing: no event for the section, the rest is skipped
    $display("decompressor bench: release while writing");
    alloc(6, 0, 15, 1'b1, 22'h066666);
    pack_section(22'h066666, 0, 70, 12, 1, NZC_LONG, -1, 1'b0);
    gap_percent = 50;
    repeat (150) @(posedge clk);
    if (!busy) fail("section not in progress at the release");
    command(CMD_RELEASE, 34'd6);
    wait_idle();
    gap_percent = 0;
    wanted.delete();
    wanted.push_back(event_word(EVT_RELEASED, 6, 0));
    expect_events(wanted, "release while writing");
    if (region_armed[15]) fail("region 15 still armed after the release");

    // a released tag's key is no longer live, and a new section finds its region
    pack_section(22'h066666, 0, 70, 12, 1, NZC_LONG, -1, 1'b0);
    wait_idle();
    wanted.delete();
    expect_events(wanted, "section of a released tag");
    good_section(6, 1, 15, 1'b1, 22'h077777, 8, 1, "tag reused after release");

    // Release another tag at each offset around a ready event. The bus must
    // show them in the order they were decided, the decompressor's first on a tie.
    $display("decompressor bench: release beside a ready event");
    for (int offset = 0; offset < 12; offset++) begin
      alloc(7, offset, 10, 1'b0, 22'h123456);
      pack_section(22'h123456, offset, 12, 9, 1, NZC_SHORT, -1, 1'b0);
      while (words.size() != 0) @(posedge clk);
      repeat (offset) @(posedge clk);
      command(CMD_RELEASE, 34'd2);
      wait_idle();
      wanted.delete();
      if (release_cycle < ready_cycle) begin
        wanted.push_back(event_word(EVT_RELEASED, 2, 0));
        wanted.push_back(event_word(EVT_READY, 7, offset));
      end else begin
        wanted.push_back(event_word(EVT_READY, 7, offset));
        wanted.push_back(event_word(EVT_RELEASED, 2, 0));
      end
      if (release_cycle == ready_cycle) ties++;
      expect_events(wanted, $sformatf("release at offset %0d", offset));
    end
    if (ties == 0) fail("no release fell in the cycle of a ready event");

    // Release the previous owner at each offset around the next section's
    // acceptance, then release the new section's tag while it is written.
    $display("decompressor bench: release around the acceptance of a section");
    for (int offset = 0; offset < 10; offset++) begin
      int queued;
      alloc(1, 0, 11, 1'b0, 22'h111111);
      pack_section(22'h111111, 0, 12, 9, 1, NZC_SHORT, -1, 1'b0);
      wait_idle();
      alloc(3, 0, 12, 1'b0, 22'h333333);
      gap_percent = 70;
      pack_section(22'h333333, 0, 12, 9, 1, NZC_SHORT, -1, 1'b0);
      queued = words.size();
      while (words.size() == queued) @(posedge clk);
      repeat (offset) @(posedge clk);
      command(CMD_RELEASE, 34'd1);
      repeat (30) @(posedge clk);
      command(CMD_RELEASE, 34'd3);
      wait_idle();
      gap_percent = 0;
      wanted.delete();
      wanted.push_back(event_word(EVT_READY, 1, 0));
      wanted.push_back(event_word(EVT_RELEASED, 1, 0));
      wanted.push_back(event_word(EVT_RELEASED, 3, 0));
      expect_events(wanted, $sformatf("release at offset %0d from an acceptance", offset));
    end
    if (accept_ties == 0) fail("no release fell in the cycle of an acceptance");
    $display("decompressor bench: %0d releases fell in the cycle of an acceptance", accept_ties);

    // engine commands
    $display("decompressor bench: engine commands");
    command(CMD_CORRELATE, {12'd0, 10'd826, 1'b1, 4'd15, 4'd3, 3'd1});
    repeat (3) @(posedge clk);
    if (starts != 1 || start_fields != {1'b1, 4'd15, 10'd826}) fail("correlate command");
    command(CMD_EXPONENT, 34'd9);
    repeat (2) @(posedge clk);
    if (exp_common != 4'd9) fail("exponent command");
    @(negedge clk);
    exp_valid <= 1'b1;
    exp_value <= 4'd7;
    @(negedge clk);
    exp_valid <= 1'b0;
    if (!evt_exp_valid || evt_exp != 4'd7) fail("block exponent not passed through one register");

    $display("decompressor bench: %0d releases fell in the cycle of a ready event", ties);
    $display("decompressor bench: %0d good and %0d dropped sections counted", good_pulses, dropped_pulses);
    if (good_pulses != 35 || dropped_pulses != 23) fail("section counts, expected 35 good and 23 dropped");

    // Release a section's tag in each cycle around its last word, with the last word taken
    // while groups remain (long) and after the last group (short, past N_ZC). The released
    // section is counted once, the decompressor goes idle, and the next section is taken whole.
    $display("decompressor bench: release around a section's last word");
    for (int variant = 0; variant < 2; variant++) begin
      logic  long_format;
      int    region;
      int    ties_before;
      string kind;
      long_format = (variant == 0);
      kind = long_format ? "long" : "short";
      region = long_format ? 15 : 5;
      ties_before = last_word_ties;
      for (int offset = 0; offset < 24; offset++) begin
        int  good_before_release;
        int  dropped_before_release;
        bit  released_ready;
        string name;
        name = $sformatf("%s section released %0d cycles after eight words were left", kind, offset);
        good_before_release = good_pulses;
        dropped_before_release = dropped_pulses;
        alloc(0, offset % 16, region, long_format, 22'h2468ac);
        pack_section(22'h2468ac, offset % 16, long_format ? 70 : 12, 9, 1, long_format ? NZC_LONG : NZC_SHORT, -1, 1'b0);
        while (words.size() > 8) @(posedge clk);
        repeat (offset) @(posedge clk);
        command(CMD_RELEASE, 34'd0);
        wait_idle();
        if (busy) fail({name, ": decompressor still holds a section"});
        released_ready = (events.size() != 0 && events[0] == event_word(EVT_READY, 0, offset % 16));
        wanted.delete();
        if (released_ready) wanted.push_back(event_word(EVT_READY, 0, offset % 16));
        wanted.push_back(event_word(EVT_RELEASED, 0, 0));
        expect_events(wanted, name);
        if (good_pulses - good_before_release != int'(released_ready)
            || dropped_pulses - dropped_before_release != int'(!released_ready)) begin
          fail($sformatf("%s: counted %0d good and %0d dropped, expected once", name,
                         good_pulses - good_before_release, dropped_pulses - dropped_before_release));
        end

        // the lane's next section
        good_before_release = good_pulses;
        dropped_before_release = dropped_pulses;
        good_section(1, 0, 11, 1'b0, 22'h111111, 12, 1, {name, ", next section"});
        if (good_pulses - good_before_release != 1 || dropped_pulses - dropped_before_release != 0) begin
          fail($sformatf("%s, next section: counted %0d good and %0d dropped, expected 1 good", name,
                         good_pulses - good_before_release, dropped_pulses - dropped_before_release));
        end
        command(CMD_RELEASE, 34'd1);
        wait_idle();
        wanted.delete();
        wanted.push_back(event_word(EVT_RELEASED, 1, 0));
        expect_events(wanted, {name, ", next section released"});
      end
      $display("decompressor bench: %0d releases fell in the cycle of a %s section's last word",
               last_word_ties - ties_before, kind);
      if (last_word_ties == ties_before) fail("no release fell in the cycle of a section's last word");
    end

    // Announce an occasion on a released tag, send its first section before any region is armed,
    // then arm the next repetition, release the tag and send a third section.
    $display("decompressor bench: sections of an announced occasion before and after its regions");
    for (int variant = 0; variant < 2; variant++) begin
      logic        long_format;
      logic [21:0] key;
      logic [15:0] armed_before;
      int          tag;
      int          region;
      int          prbs;
      int          nzc;
      int          good_before_section;
      int          dropped_before_section;
      string       kind;
      long_format = (variant == 1);
      kind = long_format ? "long" : "short";
      tag = long_format ? 6 : 2;
      key = long_format ? 22'h1c0de1 : 22'h0a5a5a;
      region = long_format ? 15 : 3;
      prbs = long_format ? 70 : 12;
      nzc = long_format ? NZC_LONG : NZC_SHORT;

      // announce the occasion, which arms no region
      armed_before = region_armed;
      command(CMD_OCCASION, {key, long_format, 8'd0, 3'(tag)});
      repeat (2) @(posedge clk);
      if (region_armed != armed_before) begin
        fail($sformatf("%s: CMD_OCCASION changed the armed regions from %04x to %04x", kind, armed_before,
                       region_armed));
      end

      // send a section before any region is armed
      good_before_section = good_pulses;
      dropped_before_section = dropped_pulses;
      pack_section(key, 0, prbs, 12, 1, nzc, -1, 1'b0);
      wait_idle();
      if (busy) fail({kind, " announced occasion, no region: decompressor still holds a section"});
      wanted.delete();
      wanted.push_back(event_word(EVT_DROP, tag, 0));
      expect_events(wanted, {kind, " announced occasion, section with no armed region"});
      if (good_pulses - good_before_section != 0 || dropped_pulses - dropped_before_section != 1) begin
        fail($sformatf("%s announced occasion, no region: counted %0d good and %0d dropped, expected 1 dropped",
                       kind, good_pulses - good_before_section, dropped_pulses - dropped_before_section));
      end

      // arm the next repetition and send its section
      good_before_section = good_pulses;
      dropped_before_section = dropped_pulses;
      good_section(tag, 1, region, long_format, key, 9, 1, {kind, " announced occasion, armed repetition"});
      if (good_pulses - good_before_section != 1 || dropped_pulses - dropped_before_section != 0) begin
        fail($sformatf("%s announced occasion, armed repetition: counted %0d good and %0d dropped, expected 1 good",
                       kind, good_pulses - good_before_section, dropped_pulses - dropped_before_section));
      end

      // release the tag, after which its key is unknown
      command(CMD_RELEASE, 34'(tag));
      wait_idle();
      wanted.delete();
      wanted.push_back(event_word(EVT_RELEASED, tag, 0));
      expect_events(wanted, {kind, " announced occasion released"});
      good_before_section = good_pulses;
      dropped_before_section = dropped_pulses;
      pack_section(key, 2, prbs, 12, 1, nzc, -1, 1'b0);
      wait_idle();
      wanted.delete();
      expect_events(wanted, {kind, " section of a released key"});
      if (good_pulses - good_before_section != 0 || dropped_pulses - dropped_before_section != 1) begin
        fail($sformatf("%s section of a released key: counted %0d good and %0d dropped, expected 1 dropped",
                       kind, good_pulses - good_before_section, dropped_pulses - dropped_before_section));
      end
    end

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

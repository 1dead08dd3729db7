// Correlation engine unit testbench

module prach_engine_tb;
  import prach_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         start_long = 1'b0;
  logic [3:0]   start_region = '0;
  logic [9:0]   start_uinv = '0;
  logic         slot_read;
  logic         slot_select;
  logic [7:0]   slot_address;
  logic [127:0] slot_data = '0;
  logic         slot_write;
  logic [127:0] slot_write_data;
  logic         side_live;
  logic         exp_valid;
  logic [3:0]   exp_value;
  logic         exp_start = 1'b0;
  logic [3:0]   exp_common = '0;
  logic         prof_valid;
  logic [47:0]  prof_data;
  logic         busy;

  logic [127:0] tone_memory [512];
  logic [23:0]  expected_bins [1024];
  logic [31:0]  meta [5];

  logic         request_1 = 1'b0;
  logic [127:0] read_word_1 = '0;

  // side words of a long correlation with two multipliers
  localparam int SIDE_FIRST = 212;
  localparam int SIDE_WORDS = 44;
  localparam int LIVE_AFTER_READ = 32;
  localparam int PRINTED_FAULTS = 20;

  // the case in progress, as the port checks see it
  logic         case_open = 1'b0;
  logic         case_long = 1'b0;
  logic         case_slot = 1'b0;
  int           case_first_word = 0;
  int           case_words = 0;
  longint       case_start = 0;
  int           side_writes [256];
  int           side_reads [256];
  int           side_write_count = 0;
  int           side_read_count = 0;
  longint       live_rise = -1;
  longint       live_fall = -1;
  longint       last_side_read = -1;
  logic         access_1 = 1'b0;
  logic         write_1 = 1'b0;
  logic [7:0]   address_1 = '0;
  logic         live_1 = 1'b0;
  int           port_faults = 0;

  longint       cycle = 0;
  int           errors = 0;
  int           flip_case = -1;
  int           flip_bin = 0;
  int           reset_case = -1;
  string        directory;

  prach_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .side_stop    (1'b0),
`endif
    .exp_valid    (exp_valid),
    .exp_value    (exp_value),
    .exp_start    (exp_start),
    .exp_common   (exp_common),
    .prof_valid   (prof_valid),
    .prof_data    (prof_data),
    .busy         (busy)
  );

`ifndef PRACH_DUAL
  // the planned engine has no side bits
  assign slot_write = 1'b0;
  assign slot_write_data = '0;
  assign side_live = 1'b0;
`endif

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tone memory: reads return two cycles after the request, writes land at the end of their cycle
  always @(posedge clk) begin
    request_1 <= slot_read;
    if (slot_read) begin
      read_word_1 <= tone_memory[{slot_select, slot_address}];
    end
    if (slot_write) begin
      tone_memory[{slot_select, slot_address}] <= slot_write_data;
    end
    if (request_1) begin
      slot_data <= read_word_1;
    end else begin
      slot_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // count every port fault, print the first few of each case
  task automatic port_fault(input string text);
    errors++;
    port_faults++;
    if (port_faults <= PRINTED_FAULTS) begin
      $display("%s", text);
    end
  endtask

  // check the engine's tone slot accesses and the side bits' hold
  always @(posedge clk) begin
    int word;
    logic in_region;
    access_1 <= rst_n && (slot_read || slot_write);
    write_1 <= slot_write;
    address_1 <= slot_address;
    live_1 <= rst_n && side_live;
    word = int'(slot_address);
    if (rst_n && case_open) begin
      if (slot_read && slot_write) begin
        port_fault($sformatf("cycle %0d: slot read and write in one cycle", cycle));
      end
      if (access_1 && (slot_read || slot_write)) begin
        port_fault($sformatf("cycle %0d: slot taken in two cycles in a row (%0s of word %0d, then %0s of word %0d)",
                             cycle, write_1 ? "write" : "read", address_1, slot_write ? "write" : "read", word));
      end

      // side writes: words 212 to 255 of a long region's slot, with two multipliers only
      if (slot_write) begin
        if (CMUL_PER_LANE != 2 || !case_long) begin
          port_fault($sformatf("cycle %0d: slot write to word %0d with %0d multiplier(s) in a %0d-point correlation",
                               cycle, word, CMUL_PER_LANE, case_long ? 1024 : 256));
        end else if (slot_select != case_slot || word < SIDE_FIRST) begin
          port_fault($sformatf("cycle %0d: slot write to slot %0d word %0d, outside the side words of slot %0d", cycle,
                               slot_select, word, case_slot));
        end else begin
          side_writes[word]++;
          side_write_count++;
          if (side_writes[word] > 1) begin
            port_fault($sformatf("cycle %0d: side word %0d written twice", cycle, word));
          end
        end
        if (!side_live) begin
          port_fault($sformatf("cycle %0d: side word %0d written while side_live is low", cycle, word));
        end
      end

      // reads: the region's tones, or side words that this correlation wrote
      in_region = word >= case_first_word && word < case_first_word + case_words;
      if (slot_read && slot_select != case_slot) begin
        port_fault($sformatf("cycle %0d: read of the other slot (%0d)", cycle, slot_select));
      end else if (slot_read && !in_region) begin
        if (CMUL_PER_LANE == 2 && case_long && word >= SIDE_FIRST) begin
          side_reads[word]++;
          side_read_count++;
          last_side_read = cycle;
          if (side_writes[word] == 0) begin
            port_fault($sformatf("cycle %0d: side word %0d read before this correlation wrote it", cycle, word));
          end
          if (!side_live) begin
            port_fault($sformatf("cycle %0d: side word %0d read while side_live is low", cycle, word));
          end
        end else begin
          port_fault($sformatf("cycle %0d: read of word %0d, outside the region (words %0d to %0d)", cycle, word,
                               case_first_word, case_first_word + case_words - 1));
        end
      end

      // side_live: one interval from the start of a fused correlation
      if (side_live && (CMUL_PER_LANE != 2 || !case_long)) begin
        port_fault($sformatf("cycle %0d: side_live high in a correlation that does not fuse", cycle));
      end
      if (side_live && !live_1) begin
        if (live_rise >= 0) begin
          port_fault($sformatf("cycle %0d: side_live rises twice in one correlation", cycle));
        end
        live_rise = cycle;
      end
      if (!side_live && live_1 && live_fall < 0) begin
        live_fall = cycle;
      end
      if (side_live && exp_valid) begin
        port_fault($sformatf("cycle %0d: side_live still high at the block exponent", cycle));
      end
    end
  end

  // open the port checks for a case that starts now
  task automatic open_case();
    case_long = meta[0][0];
    case_slot = meta[2][3];
                               case_first_word = meta[0][0] ? 0 : 36 * int'(meta[2][2:0]);
    case_words = meta[0][0] ? 210 : 35;
    case_start = cycle;
    foreach (side_writes[w]) begin
      side_writes[w] = 0;
      side_reads[w] = 0;
    end
    side_write_count = 0;
    side_read_count = 0;
    live_rise = -1;
    live_fall = -1;
    last_side_read = -1;
    port_faults = 0;
    case_open = 1'b1;
  endtask

  // every side word written once and read twice, inside the hold
  task automatic close_case(input int number);
    int words_written;
    int words_read_twice;
    case_open = 1'b0;
    if (port_faults > PRINTED_FAULTS) begin
      $display("case %0d: %0d port faults, the first %0d printed", number, port_faults, PRINTED_FAULTS);
    end
    if (CMUL_PER_LANE != 2 || !case_long) begin
      return;
    end
    words_written = 0;
    words_read_twice = 0;
    for (int w = SIDE_FIRST; w < SIDE_FIRST + SIDE_WORDS; w++) begin
      words_written += (side_writes[w] == 1);
      words_read_twice += (side_reads[w] == 2);
    end
    if (words_written != SIDE_WORDS || words_read_twice != SIDE_WORDS) begin
      $display("case %0d: %0d of %0d side words written once, %0d read twice", number, words_written, SIDE_WORDS,
               words_read_twice);
      errors++;
    end
    if (live_rise < 0) begin
      $display("case %0d: side_live never rises", number);
      errors++;
    end else if (live_rise > case_start + 2) begin
      $display("case %0d: side_live rises %0d cycles after the start", number, live_rise - case_start);
      errors++;
    end
    if (live_fall < 0 || last_side_read < 0 || live_fall <= last_side_read
        || live_fall > last_side_read + LIVE_AFTER_READ) begin
      $display("case %0d: side_live falls at cycle %0d, the last side read is at %0d", number, live_fall - case_start,
               last_side_read - case_start);
      errors++;
    end
    $display("case %0d: %0d side writes, %0d side reads, side_live from cycle %0d to %0d", number, side_write_count,
             side_read_count, live_rise - case_start, live_fall - case_start);
  endtask

  // run one case and compare every bin
  task automatic run_case(input int number, output bit found);
    int          file;
    int          points;
    int          quarter;
    int          received;
    int          bin_errors;
    longint      start_cycle;
    longint      exponent_cycle;
    longint      answer_cycle;
    longint      first_cycle;
    longint      end_cycle;
    logic [23:0] expected_first;
    logic [23:0] expected_second;
    int          k;

    file = $fopen($sformatf("%s/case_%0d_meta.hex", directory, number), "r");
    if (file == 0) begin
      found = 0;
      return;
    end
    $fclose(file);
    found = 1;
    $readmemh($sformatf("%s/case_%0d_meta.hex", directory, number), meta);
    $readmemh($sformatf("%s/case_%0d_tones.hex", directory, number), tone_memory);
    $readmemh($sformatf("%s/case_%0d_bins.hex", directory, number), expected_bins);
    points = meta[0][0] ? 1024 : 256;
    quarter = points / 4;
    if (number == flip_case) begin
      expected_bins[flip_bin] = expected_bins[flip_bin] ^ 24'h1;
      $display("case %0d: bin %0d of the reference flipped on purpose", number, flip_bin);
    end

    // start the correlation
    @(negedge clk);
    start = 1'b1;
    start_long = meta[0][0];
    start_region = meta[2][3:0];
    start_uinv = meta[1][9:0];
    start_cycle = cycle;
    open_case();
    @(negedge clk);
    start = 1'b0;
    start_long = $urandom;
    start_region = $urandom;
    start_uinv = $urandom;

    // answer the exponent a few cycles later
    while (!exp_valid) begin
      @(negedge clk);
    end
    exponent_cycle = cycle;
    if (exp_value !== meta[4][3:0]) begin
      $display("case %0d: exponent %0d, expected %0d", number, exp_value, meta[4]);
      errors++;
    end
    repeat ($urandom_range(6)) @(negedge clk);
    exp_start = 1'b1;
    exp_common = meta[3][3:0];
    answer_cycle = cycle;
    @(negedge clk);
    exp_start = 1'b0;
    exp_common = $urandom;

    // collect the profile
    while (!prof_valid) begin
      @(negedge clk);
    end
    first_cycle = cycle;
    received = 0;
    bin_errors = 0;
    while (prof_valid) begin
      k = received / 2;
      if (received % 2 == 0) begin
        expected_first = expected_bins[k];
        expected_second = expected_bins[k + 2 * quarter];
      end else begin
        expected_first = expected_bins[k + quarter];
        expected_second = expected_bins[k + 3 * quarter];
      end
      if (prof_data !== {expected_second, expected_first}) begin
        if (bin_errors < 5) begin
          $display("case %0d: cycle %0d of the profile gives %h %h, expected %h %h", number, received,
                   prof_data[47:24], prof_data[23:0], expected_second, expected_first);
        end
        bin_errors++;
      end
      received++;
      @(negedge clk);
    end
    if (received != points / 2) begin
      $display("case %0d: %0d profile cycles, expected %0d", number, received, points / 2);
      errors++;
    end
    while (busy) begin
      @(negedge clk);
    end
    end_cycle = cycle;
    close_case(number);
    errors += bin_errors;
    $display("case %0d: %0d points, e %0d, E %0d, %0d bin words wrong; start to exponent %0d, exponent start to profile %0d, start to idle %0d cycles",
             number, points, exp_value, meta[3], bin_errors, exponent_cycle - start_cycle,
             first_cycle - answer_cycle, end_cycle - start_cycle);
  endtask

  // start a case and reset the engine part way through it
  task automatic abort_case(input int number);
    int delay;
    $readmemh($sformatf("%s/case_%0d_meta.hex", directory, number), meta);
    $readmemh($sformatf("%s/case_%0d_tones.hex", directory, number), tone_memory);
    delay = 20 + $urandom_range(meta[0][0] ? 6000 : 1200);
    @(negedge clk);
    start = 1'b1;
    start_long = meta[0][0];
    start_region = meta[2][3:0];
    start_uinv = meta[1][9:0];
    open_case();
    @(negedge clk);
    start = 1'b0;
    repeat (delay) @(negedge clk);
    $display("case %0d: reset %0d cycles after start", number, delay);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    case_open = 1'b0;
    if (busy || prof_valid || exp_valid || slot_read || slot_write || side_live) begin
      $display("case %0d: engine still active after reset", number);
      errors++;
    end
  endtask

  initial begin
    bit found;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/engine/cases";
    end
    void'($value$plusargs("flip_case=%d", flip_case));
    void'($value$plusargs("flip_bin=%d", flip_bin));
    void'($value$plusargs("reset_case=%d", reset_case));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({busy, exp_valid, exp_value, prof_valid, prof_data, slot_read, slot_select, slot_address, slot_write,
                    side_live})) begin
      $display("outputs unknown after reset");
      errors++;
    end
    repeat (2) @(negedge clk);
    for (int number = 0; ; number++) begin
      if (number == reset_case) begin
        abort_case(number);
      end
      run_case(number, found);
      if (!found) begin
        if (number == 0) begin
          $display("no cases in %s", directory);
          errors++;
        end
        break;
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end
    if (errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #40000000;
    $display("ENGINE FAIL: watchdog");
    $finish;
  end

endmodule

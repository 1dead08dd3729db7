// Testbench common state

package prach_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import prach_pkg::*;

  // shared verdict
  int errors = 0;
  int error_limit = 20;

  // Bench random sources, a 64-bit xorshift for each driver instance. Drivers on one clock draw
  // in the same time step, in an order that the language leaves to the simulator, so a shared
  // state would give each simulator different streams.
  localparam int RANDOM_DESCRIPTORS = 0;
  localparam int RANDOM_REPORTS = 1;
  localparam int RANDOM_PASSTHROUGH = 2;
  localparam int RANDOM_FRONTHAUL = 3;
  localparam int RANDOM_STREAMS = 5;

  longint unsigned random_state [RANDOM_STREAMS] = '{default: 64'h9e37_79b9_7f4a_7c15};

  function automatic void seed_random(int unsigned seed);
    for (int stream = 0; stream < RANDOM_STREAMS; stream++) begin
      random_state[stream] = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3) ^
                             (longint'(stream + 1) * 64'hbf58_476d_1ce4_e5b9);
      if (random_state[stream] == 0)
        random_state[stream] = 1;
    end
  endfunction

  function automatic int unsigned next_random(int stream);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 13);
    random_state[stream] = random_state[stream] ^ (random_state[stream] >> 7);
    random_state[stream] = random_state[stream] ^ (random_state[stream] << 17);
    return random_state[stream][63:32];
  endfunction

  // Print a failure line and stop once the limit is reached.
  function automatic void fail(string where, string message);
    errors++;
    $display("%10.1f ns BENCH FAIL %s: %s", $realtime, where, message);
    if (errors >= error_limit) begin
      $display("%10.1f ns BENCH FAIL error limit of %0d reached", $realtime, error_limit);
      $finish(0);
    end
  endfunction

  function automatic void note(string where, string message);
    $display("%10.1f ns %s: %s", $realtime, where, message);
  endfunction

  // report fields
  function automatic logic [1:0] report_kind(logic [63:0] report);
    return report[63:62];
  endfunction

  function automatic logic [21:0] report_key(logic [63:0] report);
    return report[61:40];
  endfunction

  function automatic logic [5:0] report_preamble(logic [63:0] report);
    return report[39:34];
  endfunction

  function automatic logic [9:0] report_root(logic [63:0] report);
    return report[39:30];
  endfunction

  function automatic logic [6:0] report_count(logic [63:0] report);
    return report[29:23];
  endfunction

  function automatic logic [2:0] report_flags(logic [63:0] report);
    return report[21:19];
  endfunction

  // Mark a summary in expected.hex whose root is checked by kind, key, root and flags only.
  localparam int LOOSE_MARK_BIT = 22;

  function automatic string report_text(logic [63:0] report);
    if (report_kind(report) == RPT_DETECTION)
      return $sformatf("detection %016h key %06h preamble %0d delay %0d exp %0d metric %0d",
                       report, report_key(report), report_preamble(report), report[33:24],
                       report[23:20], report[19:0]);
    return $sformatf("summary %016h key %06h root %0d count %0d flags %03b noise %0d", report,
                     report_key(report), report_root(report), report_count(report),
                     report_flags(report), report[18:0]);
  endfunction

  // descriptor fields
  function automatic logic [21:0] descriptor_key(logic [127:0] descriptor);
    return descriptor[DESC_KEY_LSB +: KEY_BITS];
  endfunction

  function automatic logic [9:0] descriptor_root(logic [127:0] descriptor);
    return descriptor[DESC_ROOT_LSB +: ROOT_BITS];
  endfunction

  function automatic int descriptor_repetitions(logic [127:0] descriptor);
    return int'(descriptor[DESC_REPS_LSB +: 4]) + 1;
  endfunction

  function automatic int descriptor_windows(logic [127:0] descriptor);
    return int'(descriptor[DESC_WINDOWS_LSB +: 7]);
  endfunction

  function automatic int descriptor_first_preamble(logic [127:0] descriptor);
    return int'(descriptor[DESC_PREAMBLE_LSB +: 6]);
  endfunction

  function automatic bit descriptor_long(logic [127:0] descriptor);
    return descriptor[DESC_LONG_BIT];
  endfunction

  // Tell whether a case file can be opened, so that a missing one fails with a message.
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

endpackage

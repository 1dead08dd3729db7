// Occasion control unit testbench

`timescale 1ns / 1ps

module prach_control_tb;

  import prach_pkg::*;

  localparam int CMD_DELAY = 2;
  localparam int EXP_AFTER_LONG = 5760;
  localparam int EXP_AFTER_SHORT = 1150;
  localparam int READOUT_START = 8;
  localparam int MAX_OCCASIONS = 64;
  localparam int MAX_ROOTS = 512;
  localparam int TAKE_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         frame_strobe = 1'b0;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [33:0]  cmd_data;
  logic [7:0]   evt_valid = '0;
  logic [23:0]  evt_op = '0;
  logic [63:0]  evt_data = '0;
  logic [7:0]   evt_exp_valid = '0;
  logic [31:0]  evt_exp = '0;
  logic         acc_start;
  logic         acc_long;
  logic [2:0]   acc_bank;
  logic [1:0]   acc_quarter;
  logic         acc_first;
  logic [4:0]   acc_shift;
  logic         acc_done = 1'b0;
  logic         det_start;
  logic         det_long;
  logic [2:0]   det_bank;
  logic [1:0]   det_quarter;
  logic [21:0]  det_key;
  logic [9:0]   det_root;
  logic [9:0]   det_du;
  logic [9:0]   det_ncs;
  logic [1:0]   det_restricted;
  logic [6:0]   det_windows;
  logic [5:0]   det_preamble;
  logic [7:0]   det_threshold;
  logic [3:0]   det_exponent;
  logic [2:0]   det_flags;
  logic         det_skip;
  logic         det_ready = 1'b0;
  logic         det_done = 1'b0;
  logic         admit_enable = 1'b0;
  logic         count_done;
  logic         count_deadline;
  logic         count_rejected;
  logic         count_dropped;
  logic [3:0]   live_occasions;

  prach_control dut (.*);

  always #0.452 clk = ~clk;

  // run state
  string   test_name;
  int      errors = 0;
  int      corrupt_at = -1;
  bit      verbose = 0;
  longint  cycle = 0;
  longint  strobe_cycle = -1;
  longint  admit_cycle = -1;

  // occasions seen by the bench
  int          occ_count = 0;
  logic [21:0] occ_key [MAX_OCCASIONS];
  bit          occ_long [MAX_OCCASIONS];
  int          occ_reps [MAX_OCCASIONS];
  int          occ_roots [MAX_OCCASIONS];
  int          occ_deadline [MAX_OCCASIONS];
  int          occ_tag [MAX_OCCASIONS];
  int          occ_drop_lane [MAX_OCCASIONS];
  int          occ_drop_rep [MAX_OCCASIONS];
  longint      occ_drop_cycle [MAX_OCCASIONS];
  longint      occ_arrival [MAX_OCCASIONS];
  int          occ_gap [MAX_OCCASIONS];
  int          occ_expected_roots [MAX_OCCASIONS];
  int          occ_corr [MAX_OCCASIONS][16];
  bit          occ_released [MAX_OCCASIONS];
  bit          occ_expect_miss [MAX_OCCASIONS];
  bit          occ_expect_drop [MAX_OCCASIONS];
  bit          occ_without_sections [MAX_OCCASIONS];
  bit          occ_fixed_arrival [MAX_OCCASIONS];
  bit          occ_announced [MAX_OCCASIONS];
  longint      occ_announce_at [MAX_OCCASIONS];

  // roots, one a descriptor
  int          root_count = 0;
  int          root_occ [MAX_ROOTS];
  int          root_u [MAX_ROOTS];
  int          root_inverse [MAX_ROOTS];
  int          root_du [MAX_ROOTS];
  bit          root_reject [MAX_ROOTS];
  logic [127:0] root_desc [MAX_ROOTS];
  int          root_reps_done [MAX_ROOTS];
  int          root_bank [MAX_ROOTS];
  int          root_quarter [MAX_ROOTS];
  int          root_exponent [MAX_ROOTS];
  bit          root_reported [MAX_ROOTS];
  bit          root_discarded [MAX_ROOTS];
  longint      root_release_at [MAX_ROOTS];
  longint      root_taken_at [MAX_ROOTS];
  longint      root_take_limit [MAX_ROOTS];
  longint      root_report_at [MAX_ROOTS];
  int          root_reject_ahead_of [MAX_ROOTS];

  // descriptor queue
  int          desc_queue [$];
  longint      desc_not_before [$];

  // tag and region state seen at the lanes
  int          tag_owner [8];
  int          tag_acks [8];
  bit          arm_valid [16];
  int          arm_tag [16];
  int          arm_rep [16];
  int          arm_occ [16];
  logic [7:0]  arm_ready [16];

  // tag table and armed regions as the lanes hold them
  bit          lane_tag_valid [8];
  logic [21:0] lane_tag_key [8];
  bit          lane_region_valid [16];
  int          lane_region_tag [16];
  int          lane_region_rep [16];
  int          sections_taken = 0;
  int          sections_dropped = 0;
  int          sections_unknown = 0;

  // lane engine
  logic [2:0]  cmd_pipe_op [CMD_DELAY];
  logic [33:0] cmd_pipe_data [CMD_DELAY];
  logic        cmd_pipe_valid [CMD_DELAY];
  bit          engine_busy = 0;
  bit          engine_wait_exponent = 0;
  longint      engine_exp_at = 0;
  longint      engine_free_at = 0;
  bit          engine_long = 0;
  int          engine_root = -1;
  int          lane_exponent [8];
  bit          exponent_sent = 0;
  longint      exponent_cycle = 0;

  // lane event queues
  longint      section_end [8] = '{default: 0};
  longint      event_due [8][$];
  int          event_op [8][$];
  int          event_data [8][$];
  logic [7:0]  evt_valid_next;
  logic [23:0] evt_op_next;
  logic [63:0] evt_data_next;

  // profile occupancy, quarter by quarter
  int          quarter_owner [32];

  // combiner and detector
  longint      acc_done_at = -1;
  longint      det_done_due [$];
  int          det_done_root [$];
  int          det_hold = 0;
  bit          det_ready_last = 0;
  int          det_starts = 0;

  // throughput figures
  longint      last_correlate = -1;
  longint      correlate_interval_sum = 0;
  int          correlate_intervals = 0;
  longint      gap_sum = 0;
  int          gaps = 0;
  longint      exponent_turn_sum = 0;
  int          exponent_turns = 0;
  int          correlations = 0;
  int          releases = 0;
  int          allocs = 0;
  int          skips = 0;
  int          discards = 0;
  int          rejections = 0;
  int          reuses = 0;
  bit          tag_used [8];
  int          count_done_seen = 0;
  int          count_deadline_seen = 0;
  int          count_rejected_seen = 0;
  int          count_dropped_seen = 0;

  function automatic void fail(string message);
    $display("[%0d] ERROR %s", cycle, message);
    errors++;
  endfunction

  // current time in units as the control block counts it
  function automatic int time_units();
    longint base;
    longint units;
    int frame;
    base = (strobe_cycle < 0) ? 0 : strobe_cycle + 2;
    units = (cycle - base) / UNIT_CYCLES;
    frame = (strobe_cycle < 0) ? 0 : 1;
    frame = frame + int'(units / 4096);
    return ((frame & 15) << 12) | int'(units % 4096);
  endfunction

  function automatic bit deadline_passed(int occ);
    int late;
    late = (time_units() - occ_deadline[occ]) & 16'hffff;
    return late < 32768;
  endfunction

  function automatic int modulus_of(bit long_sequence);
    return long_sequence ? NZC_LONG : NZC_SHORT;
  endfunction

  // u^-1 by search, independent of the unit under test
  function automatic int inverse_of(int u, int n);
    for (int v = 1; v < n; v++) begin
      if ((u * v) % n == 1) begin
        return v;
      end
    end
    return 0;
  endfunction

  function automatic int occasion_of_key(logic [21:0] key);
    for (int occ = occ_count - 1; occ >= 0; occ--) begin
      if (occ_key[occ] == key && !occ_released[occ]) begin
        return occ;
      end
    end
    for (int occ = occ_count - 1; occ >= 0; occ--) begin
      if (occ_key[occ] == key) begin
        return occ;
      end
    end
    return -1;
  endfunction

  function automatic int add_occasion(logic [21:0] key, bit long_sequence, int reps, int roots, int deadline,
                                      longint arrival, int gap);
    int occ;
    occ = occ_count;
    occ_count++;
    occ_key[occ] = key;
    occ_long[occ] = long_sequence;
    occ_reps[occ] = reps;
    occ_roots[occ] = roots;
    occ_deadline[occ] = deadline;
    occ_tag[occ] = -1;
    occ_drop_lane[occ] = -1;
    occ_drop_rep[occ] = -1;
    occ_drop_cycle[occ] = -1;
    occ_arrival[occ] = arrival;
    occ_gap[occ] = gap;
    occ_expected_roots[occ] = roots;
    occ_released[occ] = 0;
    occ_expect_miss[occ] = 0;
    occ_expect_drop[occ] = 0;
    occ_without_sections[occ] = 0;
    occ_fixed_arrival[occ] = 0;
    occ_announced[occ] = 0;
    occ_announce_at[occ] = -1;
    for (int rep = 0; rep < 16; rep++) begin
      occ_corr[occ][rep] = 0;
    end
    return occ;
  endfunction

  // queue one descriptor and the outcome the rules give
  function automatic void add_root(int occ, int u, int index, int ncs, int restricted, int windows, int preamble,
                                   int threshold, bit reserved_bit, longint not_before);
    logic [127:0] desc;
    int n;
    int root;
    bit reject;
    n = modulus_of(occ_long[occ]);
    desc = '0;
    desc[DESC_KEY_LSB +: 22] = occ_key[occ];
    desc[DESC_LONG_BIT] = occ_long[occ];
    desc[DESC_REPS_LSB +: 4] = 4'(occ_reps[occ] - 1);
    desc[DESC_ROOT_LSB +: 10] = 10'(u);
    desc[DESC_ROOTS_LSB +: 4] = 4'(occ_roots[occ] - 1);
    desc[DESC_ROOT_INDEX_LSB +: 4] = 4'(index);
    desc[DESC_NCS_LSB +: 10] = 10'(ncs);
    desc[DESC_RESTRICTED_LSB +: 2] = 2'(restricted);
    desc[DESC_WINDOWS_LSB +: 7] = 7'(windows);
    desc[DESC_PREAMBLE_LSB +: 6] = 6'(preamble);
    desc[DESC_THRESHOLD_LSB +: 8] = 8'(threshold);
    desc[DESC_DEADLINE_LSB +: 16] = 16'(occ_deadline[occ]);
    desc[100] = reserved_bit;
    reject = reserved_bit || u < 1 || u >= n || restricted == 3 || windows == 0 || windows > 64
             || preamble + windows > 64 || index >= occ_roots[occ]
             || (occ_long[occ] && occ_reps[occ] > 1 && occ_roots[occ] > 8);
    root = root_count;
    root_count++;
    root_occ[root] = occ;
    root_u[root] = u;
    root_inverse[root] = reject ? -1 : inverse_of(u, n);
    root_du[root] = reject ? 0 : (root_inverse[root] < n / 2.0 ? root_inverse[root] : n - root_inverse[root]);
    root_reject[root] = reject;
    root_desc[root] = desc;
    root_reps_done[root] = 0;
    root_bank[root] = -1;
    root_quarter[root] = -1;
    root_exponent[root] = 0;
    root_reported[root] = 0;
    root_discarded[root] = 0;
    root_release_at[root] = -1;
    root_taken_at[root] = -1;
    root_take_limit[root] = -1;
    root_report_at[root] = -1;
    root_reject_ahead_of[root] = -1;
    if (reject) begin
      occ_expected_roots[occ]--;
    end
    desc_queue.push_back(root);
    desc_not_before.push_back(not_before);
  endfunction

  // a descriptor that contradicts a live occasion, never admitted
  function automatic void add_bad_join(int occ, int index, bit other_reps);
    int root;
    add_root(occ, 700 + index, index, 26, 0, 8, 0, 50, 0, 0);
    root = root_count - 1;
    if (other_reps) begin
      root_desc[root][DESC_REPS_LSB +: 4] = 4'(occ_reps[occ]);
    end
    root_reject[root] = 1;
    root_inverse[root] = -1;
  endfunction

  // The last descriptor queued arrives while a new occasion waits and a live one still lacks a
  // root. It is rejected before the waiting occasion is admitted and counts as no root.
  function automatic void reject_while_waiting(int waiting);
    int root;
    root = root_count - 1;
    root_reject[root] = 1;
    root_inverse[root] = -1;
    root_du[root] = 0;
    root_reject_ahead_of[root] = waiting;
  endfunction

  // The last descriptor queued joins a live occasion and must be taken at intake's own rate,
  // TAKE_CYCLES for it and for every descriptor ahead of it (a short root's u^-1 and lookup).
  function automatic void take_in_time();
    root_take_limit[root_count - 1] = longint'(TAKE_CYCLES) * root_count;
  endfunction

  // scenarios
  function automatic void build_mixed();
    int occ;
    int roots_long2 [2] = '{129, 22};
    // one long occasion, one root
    occ = add_occasion(22'h010001, 1, 1, 1, 200, 2000, 0);
    add_root(occ, 129, 0, 26, 0, 64, 0, 40, 0, 0);
    // two roots, four repetitions
    occ = add_occasion(22'h010002, 1, 4, 2, 200, 3000, 2500);
    foreach (roots_long2[index]) begin
      add_root(occ, roots_long2[index], index, 26, 1, 32, 0, 50, 0, 0);
    end
    // a repeated root index and a different repetition count are rejected
    add_bad_join(occ, 1, 0);
    add_bad_join(occ, 0, 1);
    // a section lost on lane 5 leaves the occasion to its deadline
    occ = add_occasion(22'h030001, 1, 2, 2, 12, 7000, 2000);
    occ_drop_lane[occ] = 5;
    occ_drop_rep[occ] = 1;
    occ_expect_miss[occ] = 1;
    add_root(occ, 300, 0, 100, 2, 4, 0, 70, 0, 0);
    add_root(occ, 301, 1, 100, 2, 4, 4, 70, 0, 0);
    // ten roots of one repetition, more than the banks
    occ = add_occasion(22'h010003, 1, 1, 10, 300, 4000, 0);
    for (int index = 0; index < 9; index++) begin
      add_root(occ, 1 + 83 * index, index, 0, 0, 1, 0, 60, 0, 0);
    end
    // a root out of range still counts as one of the occasion's roots
    add_root(occ, 0, 9, 0, 0, 1, 0, 60, 0, 0);
    // four short carriers sharing banks
    for (int carrier = 0; carrier < 4; carrier++) begin
      occ = add_occasion(22'(32'h000011 + (carrier << 20)), 0, 4, 3, 300, 5000 + 500 * carrier, 400);
      for (int index = 0; index < 3; index++) begin
        add_root(occ, 1 + 17 * index + carrier, index, 2, 0, 64 - 2 * index, 0, 30, 0, 0);
      end
    end
    // rejected descriptors
    occ = add_occasion(22'h020001, 1, 1, 1, 300, 6000, 0);
    add_root(occ, 5, 0, 13, 3, 8, 0, 10, 0, 0);
    occ = add_occasion(22'h020002, 1, 4, 9, 300, 6000, 0);
    add_root(occ, 7, 0, 13, 0, 8, 0, 10, 0, 0);
    occ = add_occasion(22'h020003, 0, 1, 1, 300, 6000, 0);
    add_root(occ, 11, 0, 13, 0, 8, 0, 10, 1, 0);
    occ = add_occasion(22'h020004, 0, 1, 1, 300, 6000, 0);
    add_root(occ, 139, 0, 13, 0, 8, 0, 10, 0, 0);
    // later occasions, which reuse tags
    for (int extra = 0; extra < 3; extra++) begin
      occ = add_occasion(22'(32'h040001 + extra), extra == 1, 2, 1, 400, 20000 + 2000 * extra, 300);
      add_root(occ, 40 + extra, 0, 10, 0, 12, 3, 20, 0, 0);
    end
  endfunction

  function automatic void build_deadline();
    int occ;
    // deadline passes while the second correlation is in flight
    occ = add_occasion(22'h050001, 1, 3, 1, 16'h1002, 100, 0);
    occ_expect_miss[occ] = 1;
    add_root(occ, 129, 0, 26, 0, 64, 0, 40, 0, 0);
    // short occasion whose lane 2 never completes a section
    occ = add_occasion(22'h050002, 0, 2, 2, 16'h1003, 200, 100);
    occ_drop_lane[occ] = 2;
    occ_drop_rep[occ] = 0;
    occ_expect_miss[occ] = 1;
    add_root(occ, 3, 0, 10, 0, 13, 0, 40, 0, 0);
    add_root(occ, 4, 1, 10, 0, 13, 13, 40, 0, 0);
    // eight further occasions, queued behind the first, take every tag
    for (int extra = 0; extra < 8; extra++) begin
      occ = add_occasion(22'(32'h060001 + extra), 0, 1, 1, 16'h1000 + 60, 300 + 100 * extra, 0);
      add_root(occ, 10 + extra, 0, 10, 0, 13, 0, 40, 0, 0);
    end
  endfunction

  function automatic void build_throughput();
    int occ;
    // a backlog of long correlations with their tones in place
    for (int index = 0; index < 6; index++) begin
      occ = add_occasion(22'(32'h070001 + index), 1, 2, 2, 1000, 0, 0);
      add_root(occ, 100 + 2 * index, 0, 26, 0, 32, 0, 40, 0, 0);
      add_root(occ, 101 + 2 * index, 1, 26, 0, 32, 32, 40, 0, 0);
    end
  endfunction

  // Nine short occasions of two roots and one repetition: every root 0, then every root 1. The
  // ninth waits for a tag, and the root 1 descriptors join live occasions behind it.
  function automatic void build_join_tags();
    int occ [9];
    for (int index = 0; index < 9; index++) begin
      occ[index] = add_occasion(22'(32'h080001 + index), 0, 1, 2, 12, 3000, 0);
    end
    for (int root = 0; root < 2; root++) begin
      for (int index = 0; index < 9; index++) begin
        add_root(occ[index], 1 + 2 * index + root, root, 10, 0, 13, 13 * root, 40, 0, 0);
      end
    end
  endfunction

  // Two short occasions of two repetitions, ten and eight roots: the first descriptor of each,
  // then the rest of the first occasion's and of the second's. The second occasion's first
  // descriptor waits for eight free root records, and the first occasion's later roots, which
  // take the records it reserved, follow it. The deadline at unit 16 leaves room for all 36
  // short correlations one after another (unit 12 does not).
  function automatic void build_join_records();
    int first;
    int second;
    first = add_occasion(22'h090001, 0, 2, 10, 16, 3000, 200);
    second = add_occasion(22'h090002, 0, 2, 8, 16, 3000, 200);
    add_root(first, 1, 0, 10, 0, 6, 0, 40, 0, 0);
    add_root(second, 21, 0, 10, 0, 6, 0, 40, 0, 0);
    for (int index = 1; index < 10; index++) begin
      add_root(first, 1 + index, index, 10, 0, 6, 6 * index, 40, 0, 0);
    end
    for (int index = 1; index < 8; index++) begin
      add_root(second, 21 + index, index, 10, 0, 6, 6 * index, 40, 0, 0);
    end
  endfunction

  // Ten short occasions of two roots and one repetition: every root 0, then every root 1. The
  // ninth waits for a tag. The tenth's root 0 comes while the eight live occasions lack their
  // roots 1, so it is rejected. Its root 1 opens the tenth occasion later, which then ends at its
  // deadline without root 0.
  function automatic void build_hold_new();
    int occ [10];
    for (int index = 0; index < 10; index++) begin
      occ[index] = add_occasion(22'(32'h0b0001 + index), 0, 1, 2, 12, 3000, 0);
    end
    occ_expect_miss[occ[9]] = 1;
    for (int index = 0; index < 10; index++) begin
      add_root(occ[index], 1 + 2 * index, 0, 10, 0, 13, 0, 40, 0, 0);
    end
    reject_while_waiting(occ[8]);
    for (int index = 0; index < 10; index++) begin
      add_root(occ[index], 2 + 2 * index, 1, 10, 0, 13, 13, 40, 0, 0);
      if (index < 8) begin
        take_in_time();
      end
    end
  endfunction

  // Nine such occasions: every root 0, the ninth's root 1, then the roots 1 of the other eight.
  // The ninth waits for a tag, and its root 1 comes while the live occasions lack their roots 1,
  // so it is rejected. The ninth occasion then ends at its deadline without root 1.
  function automatic void build_hold_waiting();
    int occ [9];
    for (int index = 0; index < 9; index++) begin
      occ[index] = add_occasion(22'(32'h0c0001 + index), 0, 1, 2, 12, 3000, 0);
    end
    occ_expect_miss[occ[8]] = 1;
    for (int index = 0; index < 9; index++) begin
      add_root(occ[index], 1 + 2 * index, 0, 10, 0, 13, 0, 40, 0, 0);
    end
    add_root(occ[8], 18, 1, 10, 0, 13, 13, 40, 0, 0);
    reject_while_waiting(occ[8]);
    for (int index = 0; index < 8; index++) begin
      add_root(occ[index], 2 + 2 * index, 1, 10, 0, 13, 13, 40, 0, 0);
      take_in_time();
    end
  endfunction

  // A long occasion of two repetitions whose sections never come holds both slots until its
  // deadline. A short occasion is admitted behind it, and its section reaches every lane while no
  // short region can be armed, so the lanes drop it with EVT_DROP.
  function automatic void build_no_region();
    int occ;
    occ = add_occasion(22'h0a0001, 1, 2, 1, 6, 0, 0);
    occ_without_sections[occ] = 1;
    occ_expect_miss[occ] = 1;
    add_root(occ, 129, 0, 26, 0, 64, 0, 40, 0, 0);
    occ = add_occasion(22'h0a0002, 0, 1, 1, 3, 5000, 0);
    occ_fixed_arrival[occ] = 1;
    occ_expect_miss[occ] = 1;
    occ_expect_drop[occ] = 1;
    add_root(occ, 3, 0, 10, 0, 13, 0, 40, 0, 2600);
  endfunction

  // present descriptors in order
  always @(posedge clk) begin
    if (rst_n) begin
      // fail a joining descriptor held past intake's rate, once
      for (int root = 0; root < root_count; root++) begin
        if (root_take_limit[root] >= 0 && root_taken_at[root] < 0 && admit_cycle >= 0
            && cycle == admit_cycle + root_take_limit[root] + 1) begin
          fail($sformatf("key %h root %0d not taken %0d cycles into admission (deadline at cycle %0d)",
                         occ_key[root_occ[root]], root_u[root], root_take_limit[root],
                         longint'(occ_deadline[root_occ[root]]) * UNIT_CYCLES));
        end
      end
      if (desc_valid && desc_ready) begin
        root_taken_at[desc_queue[0]] = cycle;
        void'(desc_queue.pop_front());
        void'(desc_not_before.pop_front());
        desc_valid <= 1'b0;
      end else if (!desc_valid && desc_queue.size() != 0 && cycle >= desc_not_before[0]) begin
        desc_valid <= 1'b1;
        desc_data <= root_desc[desc_queue[0]];
      end
    end
  end

  // region still needed by a root that has not correlated it
  function automatic bit region_needed(int region);
    int occ;
    if (!arm_valid[region]) begin
      return 0;
    end
    occ = arm_occ[region];
    if (occ < 0 || occ_released[occ] || occ_expect_miss[occ] && deadline_passed(occ)) begin
      return 0;
    end
    return occ_corr[occ][arm_rep[region]] < occ_expected_roots[occ];
  endfunction

  function automatic void check_occasion(logic [33:0] data);
    int tag;
    int occ;
    tag = int'(data[CMD_TAG_LSB +: 3]);
    occ = occasion_of_key(data[CMD_KEY_LSB +: 22]);
    if (occ < 0) begin
      fail($sformatf("CMD_OCCASION for unknown key %h", data[CMD_KEY_LSB +: 22]));
      return;
    end
    if (occ_tag[occ] >= 0) begin
      fail($sformatf("CMD_OCCASION for key %h, which already holds tag %0d", occ_key[occ], occ_tag[occ]));
      return;
    end
    if (tag_owner[tag] >= 0) begin
      fail($sformatf("tag %0d given to key %h while still held by key %h", tag, occ_key[occ],
                     occ_key[tag_owner[tag]]));
    end
    if (data[CMD_LONG_BIT] != occ_long[occ]) begin
      fail($sformatf("CMD_OCCASION long flag %0d for key %h", data[CMD_LONG_BIT], occ_key[occ]));
    end
    occ_tag[occ] = tag;
    occ_announced[occ] = 1;
    occ_announce_at[occ] = cycle;
    tag_owner[tag] = occ;
    reuses += int'(tag_used[tag]);
    tag_used[tag] = 1;
    tag_acks[tag] = 0;
  endfunction

  function automatic void check_alloc(logic [33:0] data);
    int tag;
    int rep;
    int region;
    int occ;
    int slot;
    tag = int'(data[CMD_TAG_LSB +: 3]);
    rep = int'(data[CMD_REP_LSB +: 4]);
    region = int'(data[CMD_REGION_LSB +: 4]);
    slot = region / 8;
    occ = occasion_of_key(data[CMD_KEY_LSB +: 22]);
    allocs++;
    if (occ < 0) begin
      fail($sformatf("CMD_ALLOC for unknown key %h", data[CMD_KEY_LSB +: 22]));
      return;
    end
    if (occ_tag[occ] < 0) begin
      fail($sformatf("CMD_ALLOC tag %0d for key %h before its CMD_OCCASION", tag, occ_key[occ]));
      if (tag_owner[tag] >= 0) begin
        fail($sformatf("tag %0d given to key %h while still held by key %h", tag, occ_key[occ],
                       occ_key[tag_owner[tag]]));
      end
      occ_tag[occ] = tag;
      tag_owner[tag] = occ;
      reuses += int'(tag_used[tag]);
      tag_used[tag] = 1;
      tag_acks[tag] = 0;
    end else if (occ_tag[occ] != tag) begin
      fail($sformatf("CMD_ALLOC tag %0d, occasion holds tag %0d", tag, occ_tag[occ]));
    end
    if (rep >= occ_reps[occ]) begin
      fail($sformatf("CMD_ALLOC repetition %0d of %0d", rep, occ_reps[occ]));
    end
    if (data[CMD_LONG_BIT] != occ_long[occ] || (occ_long[occ] != ((region % 8) == 7))) begin
      fail($sformatf("CMD_ALLOC region %0d does not fit a long flag of %0d", region, occ_long[occ]));
    end
    if (region_needed(region)) begin
      fail($sformatf("region %0d armed again while a root still needs it", region));
    end
    for (int part = 0; part < 8; part++) begin
      if ((region % 8 == 7) != (part == 7) && region_needed(8 * slot + part)) begin
        fail($sformatf("region %0d overlaps region %0d in use", region, 8 * slot + part));
      end
    end
    arm_valid[region] = 1;
    arm_tag[region] = tag;
    arm_rep[region] = rep;
    arm_occ[region] = occ;
    arm_ready[region] = '0;
  endfunction

  // lanes take the section of an armed repetition some time after its arrival
  function automatic void schedule_sections(logic [33:0] data);
    int tag;
    int rep;
    int occ;
    longint arrival;
    tag = int'(data[CMD_TAG_LSB +: 3]);
    rep = int'(data[CMD_REP_LSB +: 4]);
    occ = occasion_of_key(data[CMD_KEY_LSB +: 22]);
    if (occ < 0 || occ_without_sections[occ] || occ_fixed_arrival[occ]) begin
      return;
    end
    arrival = occ_arrival[occ] + longint'(rep * occ_gap[occ]);
    for (int lane = 0; lane < LANES; lane++) begin
      longint due;
      due = (arrival > cycle ? arrival : cycle) + 2 * lane + longint'($urandom_range(40, 0));
      // a section takes at least 36 words, one a cycle
      if (due < section_end[lane] + 36) begin
        due = section_end[lane] + 36;
      end
      section_end[lane] = due;
      event_due[lane].push_back(due);
      if (lane == occ_drop_lane[occ] && rep == occ_drop_rep[occ]) begin
        event_op[lane].push_back(int'(EVT_DROP));
      end else begin
        event_op[lane].push_back(int'(EVT_READY));
      end
      event_data[lane].push_back(tag | (rep << 3));
    end
  endfunction

  // A section that reaches a lane at a fixed time is judged by the lane's tag table: kept in the
  // region armed for its repetition, dropped with EVT_DROP when its key is live but no region is
  // armed, and dropped with no event when its key is unknown.
  function automatic void arrive_section(int lane, int occ, int rep);
    int     tag;
    int     region;
    longint due;
    tag = -1;
    for (int entry = 0; entry < 8; entry++) begin
      if (lane_tag_valid[entry] && lane_tag_key[entry] == occ_key[occ]) begin
        tag = entry;
      end
    end
    if (tag < 0) begin
      sections_unknown++;
      return;
    end
    region = -1;
    for (int entry = 0; entry < 16; entry++) begin
      if (lane_region_valid[entry] && lane_region_tag[entry] == tag && lane_region_rep[entry] == rep) begin
        region = entry;
      end
    end
    due = cycle + 36;
    if (due < section_end[lane] + 36) begin
      due = section_end[lane] + 36;
    end
    section_end[lane] = due;
    event_due[lane].push_back(due);
    if (region >= 0) begin
      sections_taken++;
      event_op[lane].push_back(int'(EVT_READY));
    end else begin
      sections_dropped++;
      event_op[lane].push_back(int'(EVT_DROP));
    end
    event_data[lane].push_back(tag | (rep << 3));
  endfunction

  function automatic void release_tag(int tag);
    releases++;
    // every lane answers a release, even of a tag it does not hold
    if (tag_owner[tag] < 0) begin
      fail($sformatf("CMD_RELEASE for free tag %0d", tag));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      // cancel sections not yet complete, then answer behind older events
      for (int entry = event_due[lane].size() - 1; entry >= 0; entry--) begin
        if (event_due[lane][entry] > cycle && (event_data[lane][entry] & 7) == tag
            && event_op[lane][entry] != int'(EVT_RELEASED)) begin
          event_due[lane].delete(entry);
          event_op[lane].delete(entry);
          event_data[lane].delete(entry);
        end
      end
      event_due[lane].push_back(cycle + longint'(lane) + longint'($urandom_range(12, 1)));
      event_op[lane].push_back(int'(EVT_RELEASED));
      event_data[lane].push_back(tag);
    end
    for (int region = 0; region < 16; region++) begin
      if (arm_valid[region] && arm_tag[region] == tag) begin
        arm_valid[region] = 0;
      end
      if (lane_region_tag[region] == tag) begin
        lane_region_valid[region] = 0;
      end
    end
    lane_tag_valid[tag] = 0;
  endfunction

  function automatic int root_of_correlate(int occ, int inverse);
    for (int root = 0; root < root_count; root++) begin
      if (root_occ[root] == occ && !root_reject[root] && root_inverse[root] == inverse) begin
        return root;
      end
    end
    return -1;
  endfunction

  function automatic void check_correlate(logic [33:0] data);
    int tag;
    int rep;
    int region;
    int occ;
    int root;
    tag = int'(data[CMD_TAG_LSB +: 3]);
    rep = int'(data[CMD_REP_LSB +: 4]);
    region = int'(data[CMD_REGION_LSB +: 4]);
    correlations++;
    if (engine_busy) begin
      fail("CMD_CORRELATE while the lanes are still busy");
    end
    occ = tag_owner[tag];
    if (occ < 0) begin
      fail($sformatf("CMD_CORRELATE for free tag %0d", tag));
      return;
    end
    root = root_of_correlate(occ, int'(data[CMD_UINV_LSB +: 10]));
    if (root < 0) begin
      fail($sformatf("CMD_CORRELATE u^-1 %0d is no root of key %h", data[CMD_UINV_LSB +: 10], occ_key[occ]));
      return;
    end
    if (root_reps_done[root] != rep) begin
      fail($sformatf("root %0d correlates repetition %0d after %0d done", root_u[root], rep, root_reps_done[root]));
    end
    if (!arm_valid[region] || arm_tag[region] != tag || arm_rep[region] != rep) begin
      fail($sformatf("CMD_CORRELATE region %0d is not armed for tag %0d repetition %0d", region, tag, rep));
    end else if (arm_ready[region] != 8'hff) begin
      fail($sformatf("CMD_CORRELATE region %0d ready only in lanes %b", region, arm_ready[region]));
    end
    if (data[CMD_LONG_BIT] != occ_long[occ]) begin
      fail("CMD_CORRELATE long flag");
    end
    if (last_correlate >= 0 && engine_long && occ_long[occ]) begin
      correlate_interval_sum += cycle - last_correlate;
      correlate_intervals++;
      gap_sum += cycle - engine_free_at;
      gaps++;
    end
    last_correlate = cycle;
    engine_busy = 1;
    engine_wait_exponent = 0;
    engine_long = occ_long[occ];
    engine_root = root;
    engine_exp_at = cycle + (occ_long[occ] ? EXP_AFTER_LONG : EXP_AFTER_SHORT);
    exponent_sent = 0;
  endfunction

  // CMD_EXPONENT and acc_* leave the control block in the same cycle
  function automatic void check_exponent(logic [33:0] data);
    int expected;
    int root;
    int occ;
    root = engine_root;
    if (!engine_wait_exponent || root < 0) begin
      fail("CMD_EXPONENT without a block exponent from the lanes");
      return;
    end
    occ = root_occ[root];
    exponent_turn_sum += cycle - exponent_cycle;
    exponent_turns++;
    expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      expected = lane_exponent[lane] > expected ? lane_exponent[lane] : expected;
    end
    if (root_reps_done[root] > 0 && root_exponent[root] > expected) begin
      expected = root_exponent[root];
    end
    if (int'(data[3:0]) != expected) begin
      fail($sformatf("CMD_EXPONENT %0d, expected %0d", data[3:0], expected));
    end
    engine_wait_exponent = 0;
    engine_free_at = cycle + CMD_DELAY + READOUT_START + (engine_long ? 512 : 128);
    if (!acc_start) begin
      fail("CMD_EXPONENT without acc_start");
      return;
    end
    // the control discards a correlation that ends after the deadline, a few cycles late at most
    if (deadline_passed(occ)) begin
      root_discarded[root] = 1;
      discards++;
    end
    if (root_reps_done[root] == 0) begin
      if (!acc_first) begin
        fail("acc_first low on a new profile");
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        if ((occ_long[occ] || quarter == int'(acc_quarter)) && quarter_owner[4 * acc_bank + quarter] >= 0) begin
          fail($sformatf("profile bank %0d quarter %0d taken while root %0d holds it", acc_bank, quarter,
                         root_u[quarter_owner[4 * acc_bank + quarter]]));
        end
        if (occ_long[occ] || quarter == int'(acc_quarter)) begin
          quarter_owner[4 * acc_bank + quarter] = root;
        end
      end
      if (occ_long[occ] && acc_quarter != 0) begin
        fail("long profile off quarter 0");
      end
      root_bank[root] = int'(acc_bank);
      root_quarter[root] = int'(acc_quarter);
    end else begin
      if (acc_first) begin
        fail("acc_first high on a used profile");
      end
      if (root_bank[root] != int'(acc_bank) || root_quarter[root] != int'(acc_quarter)) begin
        fail("profile moved between repetitions");
      end
      if (int'(acc_shift) != 2 * (expected - root_exponent[root])) begin
        fail($sformatf("acc_shift %0d, expected %0d", acc_shift, 2 * (expected - root_exponent[root])));
      end
    end
    if (acc_long != occ_long[occ]) begin
      fail("acc_long");
    end
    occ_corr[occ][root_reps_done[root]]++;
    root_reps_done[root]++;
    root_exponent[root] = expected;
    acc_done_at = engine_free_at + 6;
  endfunction

  function automatic void check_det();
    int occ;
    int root;
    det_starts++;
    if (!det_ready_last) begin
      fail("det_start without det_ready");
    end
    if (det_flags[FLAG_REJECTED]) begin
      root = -1;
      for (int index = 0; index < root_count; index++) begin
        if (root < 0 && root_reject[index] && !root_reported[index] && occ_key[root_occ[index]] == det_key
            && root_u[index] == int'(det_root)) begin
          root = index;
        end
      end
      if (root < 0) begin
        fail($sformatf("unexpected rejection of key %h root %0d", det_key, det_root));
        return;
      end
      if (!det_skip) begin
        fail("rejection without det_skip");
      end
      root_reported[root] = 1;
      root_report_at[root] = cycle;
      rejections++;
      det_done_root.push_back(-1);
      det_done_due.push_back(cycle + longint'($urandom_range(30, 4)));
      return;
    end
    occ = occasion_of_key(det_key);
    root = -1;
    for (int index = 0; index < root_count; index++) begin
      if (root_occ[index] == occ && !root_reject[index] && root_u[index] == int'(det_root)) begin
        root = index;
      end
    end
    if (occ < 0 || root < 0) begin
      fail($sformatf("det_start for unknown key %h root %0d", det_key, det_root));
      return;
    end
    if (root_reported[root]) begin
      fail($sformatf("root %0d of key %h reported twice", det_root, det_key));
    end
    root_reported[root] = 1;
    root_report_at[root] = cycle;
    if (int'(det_du) != root_du[root]) begin
      fail($sformatf("det_du %0d, expected %0d for u = %0d", det_du, root_du[root], root_u[root]));
    end
    if (det_ncs != root_desc[root][DESC_NCS_LSB +: 10] || det_windows != root_desc[root][DESC_WINDOWS_LSB +: 7]
        || det_preamble != root_desc[root][DESC_PREAMBLE_LSB +: 6]
        || det_threshold != root_desc[root][DESC_THRESHOLD_LSB +: 8]
        || det_restricted != root_desc[root][DESC_RESTRICTED_LSB +: 2] || det_long != occ_long[occ]) begin
      fail("det_* fields differ from the descriptor");
    end
    if (occ_drop_cycle[occ] >= 0 && cycle - occ_drop_cycle[occ] > 8 && !det_flags[FLAG_DROPPED]) begin
      fail("dropped flag missing");
    end
    if (occ_drop_cycle[occ] < 0 && det_flags[FLAG_DROPPED]) begin
      fail("dropped flag without a dropped section");
    end
    if (occ_expect_drop[occ] && !det_flags[FLAG_DROPPED]) begin
      fail($sformatf("summary of key %h root %0d has flags %03b, expected the dropped flag", det_key, det_root,
                     det_flags));
    end
    if (!det_skip) begin
      if (root_reps_done[root] != occ_reps[occ]) begin
        fail($sformatf("root %0d searched after %0d of %0d repetitions", det_root, root_reps_done[root],
                       occ_reps[occ]));
      end
      if (int'(det_exponent) != root_exponent[root] || int'(det_bank) != root_bank[root]
          || int'(det_quarter) != root_quarter[root]) begin
        fail("det_exponent or profile differs from the accumulation");
      end
      if (det_flags[FLAG_DEADLINE]) begin
        fail("deadline flag on a complete profile");
      end
    end else begin
      skips++;
      if (!det_flags[FLAG_DEADLINE]) begin
        fail("det_skip without the deadline flag");
      end
      if (!deadline_passed(occ)) begin
        fail("det_skip before the deadline");
      end
      if (root_reps_done[root] == occ_reps[occ] && !root_discarded[root]) begin
        fail("complete profile skipped");
      end
      if (!occ_expect_miss[occ]) begin
        fail($sformatf("key %h missed its deadline", det_key));
      end
    end
    det_done_root.push_back(root);
    det_done_due.push_back(cycle + longint'($urandom_range(60, 4)));
  endfunction

  // lanes, combiner and detector
  always @(posedge clk) begin
    logic       valid_now;
    logic [2:0] op_now;
    logic [33:0] data_now;
    logic [33:0] data_seen;
    cycle <= cycle + 1;
    if (!rst_n) begin
      evt_valid <= '0;
      evt_exp_valid <= '0;
      acc_done <= 1'b0;
      det_done <= 1'b0;
      det_ready <= 1'b0;
    end else begin
      // no control output is unknown once reset has acted
      if ($isunknown({desc_ready, cmd_valid, acc_start, det_start, count_done, count_deadline, count_rejected,
                      count_dropped, live_occasions})
          || cmd_valid && $isunknown({cmd_op, cmd_data})
          || acc_start && $isunknown({acc_long, acc_bank, acc_quarter, acc_first, acc_shift})
          || det_start && $isunknown({det_long, det_bank, det_quarter, det_key, det_root, det_du, det_ncs,
                                      det_restricted, det_windows, det_preamble, det_threshold, det_exponent,
                                      det_flags, det_skip})) begin
        fail("unknown value on a control output");
      end

      // DUT outputs as they leave the control block
      if (cmd_valid) begin
        if (verbose) begin
          $display("[%0d] command %0d data %h", cycle, cmd_op, cmd_data);
        end
        data_seen = cmd_data;
        if (cmd_op == CMD_CORRELATE && correlations == corrupt_at) begin
          data_seen[CMD_UINV_LSB] = ~data_seen[CMD_UINV_LSB];
        end
        case (cmd_op)
          CMD_OCCASION: check_occasion(data_seen);
          CMD_ALLOC: check_alloc(data_seen);
          CMD_CORRELATE: check_correlate(data_seen);
          CMD_EXPONENT: check_exponent(data_seen);
          CMD_RELEASE: ;
          default: fail($sformatf("unknown command %0d", cmd_op));
        endcase
      end
      if (acc_start && !(cmd_valid && cmd_op == CMD_EXPONENT)) begin
        fail("acc_start away from CMD_EXPONENT");
      end
      if (det_start) begin
        check_det();
      end
      count_done_seen += int'(count_done);
      count_deadline_seen += int'(count_deadline);
      count_rejected_seen += int'(count_rejected);
      count_dropped_seen += int'(count_dropped);

      // commands reach the lanes through the broadcast registers
      valid_now = cmd_pipe_valid[CMD_DELAY - 1];
      op_now = cmd_pipe_op[CMD_DELAY - 1];
      data_now = cmd_pipe_data[CMD_DELAY - 1];
      for (int stage = CMD_DELAY - 1; stage > 0; stage--) begin
        cmd_pipe_valid[stage] = cmd_pipe_valid[stage - 1];
        cmd_pipe_op[stage] = cmd_pipe_op[stage - 1];
        cmd_pipe_data[stage] = cmd_pipe_data[stage - 1];
      end
      cmd_pipe_valid[0] = cmd_valid;
      cmd_pipe_op[0] = cmd_op;
      cmd_pipe_data[0] = cmd_data;
      if (valid_now && (op_now == CMD_OCCASION || op_now == CMD_ALLOC)) begin
        lane_tag_valid[data_now[CMD_TAG_LSB +: 3]] = 1;
        lane_tag_key[data_now[CMD_TAG_LSB +: 3]] = data_now[CMD_KEY_LSB +: 22];
      end
      if (valid_now && op_now == CMD_ALLOC) begin
        lane_region_valid[data_now[CMD_REGION_LSB +: 4]] = 1;
        lane_region_tag[data_now[CMD_REGION_LSB +: 4]] = int'(data_now[CMD_TAG_LSB +: 3]);
        lane_region_rep[data_now[CMD_REGION_LSB +: 4]] = int'(data_now[CMD_REP_LSB +: 4]);
        schedule_sections(data_now);
      end
      if (valid_now && op_now == CMD_RELEASE) begin
        release_tag(int'(data_now[2:0]));
      end

      // sections sent at a fixed time, two cycles apart from lane to lane
      for (int occ = 0; occ < occ_count; occ++) begin
        if (occ_fixed_arrival[occ]) begin
          for (int rep = 0; rep < occ_reps[occ]; rep++) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (cycle == occ_arrival[occ] + longint'(rep * occ_gap[occ]) + 2 * lane) begin
                arrive_section(lane, occ, rep);
              end
            end
          end
        end
      end

      // block exponent at the end of stage 9
      evt_exp_valid <= '0;
      if (engine_busy && !engine_wait_exponent && !exponent_sent && cycle >= engine_exp_at) begin
        for (int lane = 0; lane < LANES; lane++) begin
          // every other repetition stays below the stored exponent
          lane_exponent[lane] = $urandom_range(10, 0);
          if (engine_root >= 0 && root_reps_done[engine_root] > 0 && correlations % 2 == 0) begin
            lane_exponent[lane] = $urandom_range(4, 0);
          end
          evt_exp[4 * lane +: 4] <= 4'(lane_exponent[lane]);
        end
        evt_exp_valid <= 8'hff;
        engine_wait_exponent = 1;
        exponent_sent = 1;
        exponent_cycle = cycle + 1;
      end
      if (engine_busy && exponent_sent && !engine_wait_exponent && cycle >= engine_free_at) begin
        engine_busy = 0;
      end

      // lane events, one a lane a cycle, in order
      evt_valid_next = '0;
      evt_op_next = '0;
      evt_data_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (event_due[lane].size() != 0 && event_due[lane][0] <= cycle) begin
          int op;
          int data;
          op = event_op[lane].pop_front();
          data = event_data[lane].pop_front();
          void'(event_due[lane].pop_front());
          evt_valid_next[lane] = 1'b1;
          evt_op_next[3 * lane +: 3] = 3'(op);
          evt_data_next[8 * lane +: 8] = 8'(data);
          if (op == int'(EVT_READY)) begin
            for (int region = 0; region < 16; region++) begin
              if (arm_valid[region] && arm_tag[region] == (data & 7) && arm_rep[region] == (data >> 3)) begin
                arm_ready[region][lane] = 1'b1;
              end
            end
          end else if (op == int'(EVT_DROP)) begin
            if (tag_owner[data & 7] >= 0 && occ_drop_cycle[tag_owner[data & 7]] < 0) begin
              occ_drop_cycle[tag_owner[data & 7]] = cycle;
            end
          end else if (op == int'(EVT_RELEASED)) begin
            tag_acks[data & 7]++;
            if (tag_acks[data & 7] == LANES && tag_owner[data & 7] >= 0) begin
              occ_released[tag_owner[data & 7]] = 1;
              tag_owner[data & 7] = -1;
            end
          end
        end
      end
      evt_valid <= evt_valid_next;
      evt_op <= evt_op_next;
      evt_data <= evt_data_next;

      // combiner
      acc_done <= acc_done_at >= 0 && cycle == acc_done_at;

      // detector: busy a few cycles after each start, done in order
      det_done <= 1'b0;
      if (det_done_due.size() != 0 && det_done_due[0] <= cycle) begin
        int root;
        root = det_done_root.pop_front();
        void'(det_done_due.pop_front());
        det_done <= 1'b1;
        if (root >= 0) begin
          for (int quarter = 0; quarter < 32; quarter++) begin
            if (quarter_owner[quarter] == root) begin
              quarter_owner[quarter] = -1;
            end
          end
        end
      end
      det_ready_last = det_ready;
      if (det_start) begin
        det_hold = $urandom_range(6, 2);
      end
      if (det_hold > 0) begin
        det_hold--;
        det_ready <= 1'b0;
      end else begin
        det_ready <= 1'b1;
      end
    end
  end

  // clear the lane model
  initial begin
    for (int stage = 0; stage < CMD_DELAY; stage++) begin
      cmd_pipe_valid[stage] = 1'b0;
      cmd_pipe_op[stage] = '0;
      cmd_pipe_data[stage] = '0;
    end
    for (int tag = 0; tag < 8; tag++) begin
      tag_used[tag] = 0;
      tag_owner[tag] = -1;
      tag_acks[tag] = 0;
    end
    for (int region = 0; region < 16; region++) begin
      arm_valid[region] = 0;
      lane_region_valid[region] = 0;
      lane_region_tag[region] = -1;
    end
    for (int tag = 0; tag < 8; tag++) begin
      lane_tag_valid[tag] = 0;
    end
    for (int quarter = 0; quarter < 32; quarter++) begin
      quarter_owner[quarter] = -1;
    end
  end

  // run a scenario
  initial begin
    longint limit;
    bit settled;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    void'($value$plusargs("corrupt=%d", corrupt_at));
    verbose = $test$plusargs("verbose");
    $display("control bench: test %s", test_name);
    case (test_name)
      "mixed": begin
        build_mixed();
        limit = 400000;
      end
      "deadline": begin
        build_deadline();
        limit = 200000;
      end
      "throughput": begin
        build_throughput();
        limit = 200000;
      end
      "join_tags": begin
        build_join_tags();
        limit = 100000;
      end
      "join_records": begin
        build_join_records();
        limit = 100000;
      end
      "no_region": begin
        build_no_region();
        limit = 40000;
      end
      "hold_new": begin
        build_hold_new();
        limit = 100000;
      end
      "hold_waiting": begin
        build_hold_waiting();
        limit = 100000;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (desc_ready !== 1'b0) begin
      fail("desc_ready high with admission disabled");
    end
    repeat (3) @(posedge clk);
    admit_enable <= 1'b1;
    admit_cycle = cycle;
    if (test_name == "deadline") begin
      repeat (20) @(posedge clk);
      frame_strobe <= 1'b1;
      strobe_cycle = cycle;
      @(posedge clk);
      frame_strobe <= 1'b0;
    end

    // the short occasion is live, and the long one holds both slots, when the section comes
    if (test_name == "no_region") begin
      wait (cycle >= occ_arrival[1]);
      if (live_occasions != 4'd2) begin
        fail($sformatf("%0d occasions live when the short section arrives, expected 2", live_occasions));
      end
      if (!lane_region_valid[7] || !lane_region_valid[15]) begin
        fail("the long occasion does not hold both slots when the short section arrives");
      end
      for (int region = 0; region < 16; region++) begin
        if (region % 8 != 7 && lane_region_valid[region]) begin
          fail($sformatf("short region %0d armed when the short section arrives", region));
        end
      end
    end

    settled = 0;
    while (cycle < limit && !settled) begin
      repeat (1000) @(posedge clk);
      $display("[%0d] %0d descriptors left, %0d correlations, %0d reports, %0d live occasions", cycle,
               desc_queue.size(), correlations, det_starts, live_occasions);
      settled = desc_queue.size() == 0 && det_starts == root_count && live_occasions == 0 && !engine_busy;
    end

    // every descriptor gives exactly one summary
    for (int root = 0; root < root_count; root++) begin
      if (!root_reported[root]) begin
        fail($sformatf("no report for key %h root %0d", occ_key[root_occ[root]], root_u[root]));
      end
    end
    if (live_occasions != 0) begin
      fail($sformatf("%0d occasions still live", live_occasions));
    end
    for (int quarter = 0; quarter < 32; quarter++) begin
      if (quarter_owner[quarter] >= 0) begin
        fail($sformatf("profile quarter %0d never freed", quarter));
      end
    end

    // report how soon the timed descriptors were taken
    begin
      longint latest;
      int     timed;
      latest = -1;
      timed = 0;
      for (int root = 0; root < root_count; root++) begin
        if (root_take_limit[root] >= 0 && root_taken_at[root] >= 0) begin
          timed++;
          latest = root_taken_at[root] - admit_cycle > latest ? root_taken_at[root] - admit_cycle : latest;
        end
      end
      if (timed > 0) begin
        $display("timed descriptors taken: %0d, the last %0d cycles into admission", timed, latest);
      end
    end

    // rejections come before the waiting occasion is admitted
    for (int root = 0; root < root_count; root++) begin
      int waiting;
      waiting = root_reject_ahead_of[root];
      if (waiting >= 0 && root_reported[root]
          && (occ_announce_at[waiting] >= 0 && root_report_at[root] > occ_announce_at[waiting])) begin
        fail($sformatf("key %h root %0d rejected at cycle %0d, after key %h was admitted at cycle %0d",
                       occ_key[root_occ[root]], root_u[root], root_report_at[root], occ_key[waiting],
                       occ_announce_at[waiting]));
      end
    end
    begin
      int rejects;
      int misses;
      int drops;
      int completes;
      int admitted;
      rejects = 0;
      misses = 0;
      drops = 0;
      completes = 0;
      for (int root = 0; root < root_count; root++) begin
        rejects += int'(root_reject[root]);
      end
      for (int occ = 0; occ < occ_count; occ++) begin
        misses += int'(occ_expect_miss[occ]);
        drops += int'(occ_drop_lane[occ] >= 0 || occ_expect_drop[occ]);
        admitted = 0;
        for (int root = 0; root < root_count; root++) begin
          admitted += int'(root_occ[root] == occ && !root_reject[root]);
        end
        completes += int'(!occ_expect_miss[occ] && admitted > 0);
        if (admitted > 0 && !occ_announced[occ]) begin
          fail($sformatf("no CMD_OCCASION for key %h", occ_key[occ]));
        end
      end
      if (count_rejected_seen != rejects || count_deadline_seen != misses || count_dropped_seen != drops
          || count_done_seen != completes) begin
        fail($sformatf("counters done %0d deadline %0d rejected %0d dropped %0d, expected %0d %0d %0d %0d",
                       count_done_seen, count_deadline_seen, count_rejected_seen, count_dropped_seen,
                       completes, misses, rejects, drops));
      end
    end
    $display("allocations %0d, correlations %0d, releases %0d, reports %0d", allocs, correlations, releases,
             det_starts);
    $display("rejections %0d, deadline skips %0d, discarded correlations %0d, tag reuses %0d", rejections, skips,
             discards, reuses);
    if (sections_taken + sections_dropped + sections_unknown > 0) begin
      $display("sections sent at a fixed time: %0d kept, %0d dropped with EVT_DROP, %0d of unknown keys",
               sections_taken, sections_dropped, sections_unknown);
    end
    if (exponent_turns > 0) begin
      $display("FIGURE exponent_turnaround %0d", exponent_turn_sum / exponent_turns);
    end
    if (gaps > 0) begin
      $display("FIGURE correlate_gap %0d", gap_sum / gaps);
      $display("FIGURE correlate_interval %0d", correlate_interval_sum / correlate_intervals);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

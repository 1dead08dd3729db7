// Report monitor and checker

module prach_tb_reports (
  input  logic        core_clk,
  input  longint      core_cycle,
  input  logic        core_in_reset,
  input  logic        core_reset_window,
  input  logic        core_reset_seen,
  input  logic [63:0] rpt_data,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  output logic        complete
);

  import prach_pkg::*;
  import prach_tb_pkg::*;

  localparam int MAX_ENTRIES = 1 << 14;
  localparam logic [63:0] END_MARK = {64{1'b1}};
  localparam int MAX_DESCRIPTORS = 4096;
  localparam logic [159:0] DESCRIPTOR_END_MARK = {160{1'b1}};

  // expected reports, one group a root: its detections in window order, then its summary
  logic [63:0]  expected [MAX_ENTRIES];
  int           group_first [$];
  int           group_summary [$];
  int           group_next [$];
  int           group_count [$];
  int           group_last_window [$];
  bit           group_loose [$];
  bit           group_done [$];
  bit           group_aborted [$];
  int           groups_open = 0;
  int           expected_count = 0;

  // descriptors of the case, for the windows of loose roots and the repetition counts
  logic [159:0] descriptor_entries [MAX_DESCRIPTORS];
  logic [127:0] descriptors [$];

  // summaries of 1,024-bin roots, for the throughput figure
  longint       summary_cycle [$];
  int           summary_correlations [$];

  // ready policy
  int unsigned  ready_percent = 100;
  longint       stall_until = -1;

  int           received = 0;
  logic [63:0]  previous_data = '0;
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic         previous_window = 1'b1;

  string        where = "reports";

  initial begin
    rpt_ready = 1'b0;
    complete = 1'b0;
  end

  // Sampled at the falling edge: the count is lowered at a rising edge by the monitor, and a
  // sample at that edge would depend on which process a simulator runs first.
  always @(negedge core_clk)
    complete <= (groups_open == 0);

  // Read expected.hex and split it into roots at each summary.
  task automatic load_expected(string path);
    int first;
    int count;

    for (int i = 0; i < MAX_ENTRIES; i++)
      expected[i] = END_MARK;
    $readmemh(path, expected);
    first = 0;
    count = 0;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      if (expected[i] == END_MARK) begin
        if (i != first)
          fail(where, $sformatf("%s: %0d detections after the last summary", path, i - first));
        break;
      end
      count++;
      if (report_kind(expected[i]) == RPT_SUMMARY) begin
        group_first.push_back(first);
        group_summary.push_back(i);
        group_next.push_back(first);
        group_count.push_back(0);
        group_last_window.push_back(-1);
        group_loose.push_back(expected[i][LOOSE_MARK_BIT]);
        group_done.push_back(1'b0);
        group_aborted.push_back(1'b0);
        first = i + 1;
      end else if (report_kind(expected[i]) != RPT_DETECTION) begin
        fail(where, $sformatf("%s line %0d: kind %0d", path, i + 1, report_kind(expected[i])));
      end
    end
    groups_open = group_first.size();
    expected_count = count;
    note(where, $sformatf("%0d reports expected from %0d roots", count, groups_open));
  endtask

  task automatic load_descriptors(string path);
    for (int i = 0; i < MAX_DESCRIPTORS; i++)
      descriptor_entries[i] = DESCRIPTOR_END_MARK;
    $readmemh(path, descriptor_entries);
    for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
      if (descriptor_entries[i] == DESCRIPTOR_END_MARK)
        break;
      descriptors.push_back(descriptor_entries[i][127:0]);
    end
  endtask

  // Find the case's descriptor of one root; -1 when there is none.
  function automatic int find_descriptor(logic [21:0] key, logic [9:0] root);
    foreach (descriptors[i])
      if (descriptor_key(descriptors[i]) == key && descriptor_root(descriptors[i]) == root)
        return i;
    return -1;
  endfunction

  // Add one root's expected reports, ending with its summary, to those of the case.
  task automatic expect_root(logic [63:0] reports [$]);
    foreach (reports[i])
      expected[expected_count + i] = reports[i];
    group_first.push_back(expected_count);
    group_summary.push_back(expected_count + reports.size() - 1);
    group_next.push_back(expected_count);
    group_count.push_back(0);
    group_last_window.push_back(-1);
    group_loose.push_back(1'b0);
    group_done.push_back(1'b0);
    group_aborted.push_back(1'b0);
    expected_count += reports.size();
    groups_open++;
  endtask

  // Drop the roots of an occasion that a core reset aborted; whatever of it arrived stays checked.
  task automatic abort_key(logic [21:0] key);
    foreach (group_first[g]) begin
      if (!group_done[g] && !group_aborted[g] &&
          report_key(expected[group_summary[g]]) == key) begin
        group_aborted[g] = 1'b1;
        groups_open--;
        note(where, $sformatf("root %0d of key %06h aborted by core reset after %0d reports",
                              report_root(expected[group_summary[g]]), key,
                              group_next[g] - group_first[g] + group_count[g]));
      end
    end
  endtask

  task automatic stall(longint cycles);
    stall_until = core_cycle + cycles;
    note(where, $sformatf("rpt_ready held low for %0d cycles", cycles));
  endtask

  // Count the occasions whose expected summaries carry a flag (FLAG_DROPPED and so on).
  function automatic int occasions_flagged(int flag);
    logic [21:0] keys [$];
    logic [63:0] summary;
    bit          seen;

    foreach (group_summary[g]) begin
      summary = expected[group_summary[g]];
      if (report_flags(summary)[flag]) begin
        seen = 1'b0;
        foreach (keys[k])
          if (keys[k] == report_key(summary))
            seen = 1'b1;
        if (!seen)
          keys.push_back(report_key(summary));
      end
    end
    return keys.size();
  endfunction

  // Count the occasions whose expected summaries include one with neither the deadline nor the
  // rejected flag, which are the occasions completed in full.
  function automatic int occasions_completed();
    logic [21:0] keys [$];
    logic [63:0] summary;
    bit          seen;

    foreach (group_summary[g]) begin
      summary = expected[group_summary[g]];
      if (!report_flags(summary)[FLAG_DEADLINE] && !report_flags(summary)[FLAG_REJECTED]) begin
        seen = 1'b0;
        foreach (keys[k])
          if (keys[k] == report_key(summary))
            seen = 1'b1;
        if (!seen)
          keys.push_back(report_key(summary));
      end
    end
    return keys.size();
  endfunction

  // Count the roots still open whose occasion is among the descriptors taken so far.
  function automatic int open_roots(logic [127:0] taken [$]);
    int count;

    count = 0;
    foreach (group_first[g]) begin
      if (!group_done[g] && !group_aborted[g]) begin
        foreach (taken[i]) begin
          if (descriptor_key(taken[i]) == report_key(expected[group_summary[g]])) begin
            count++;
            break;
          end
        end
      end
    end
    return count;
  endfunction

  // Count the expected summaries that carry a flag, one for each root.
  function automatic int summaries_flagged(int flag);
    int count;

    count = 0;
    foreach (group_summary[g])
      if (report_flags(expected[group_summary[g]])[flag])
        count++;
    return count;
  endfunction

  // Tell whether every expected root of an occasion has been reported.
  function automatic bit key_done(logic [21:0] key);
    bit found;

    found = 1'b0;
    foreach (group_summary[g]) begin
      if (report_key(expected[group_summary[g]]) == key) begin
        found = 1'b1;
        if (!group_done[g])
          return 1'b0;
      end
    end
    return found;
  endfunction

  // Tell whether an expected summary of an occasion carries a flag.
  function automatic bit key_flagged(logic [21:0] key, int flag);
    foreach (group_summary[g])
      if (report_key(expected[group_summary[g]]) == key && report_flags(expected[group_summary[g]])[flag])
        return 1'b1;
    return 1'b0;
  endfunction

  // List the roots still open, for a failure at the watchdog.
  task automatic print_open();
    foreach (group_first[g]) begin
      if (!group_done[g] && !group_aborted[g]) begin
        if (group_loose[g])
          note(where, $sformatf("open: %s (%0d detections so far)",
                                report_text(expected[group_summary[g]]), group_count[g]));
        else
          note(where, $sformatf("open: waiting for %s", report_text(expected[group_next[g]])));
      end
    end
  endtask

  // Give a detection's window on a loose root, counting from the root's first preamble modulo
  // 64; -1 when it lies outside the root's windows.
  function automatic int window_of(int g, logic [63:0] report);
    int index;
    int window;

    index = find_descriptor(report_key(report), report_root(expected[group_summary[g]]));
    if (index < 0)
      return -1;
    window = int'(report_preamble(report)) - descriptor_first_preamble(descriptors[index]);
    window = (window + 64) % 64;
    if (window >= descriptor_windows(descriptors[index]))
      return -1;
    return window;
  endfunction

  // Match one detection: first the head of a strict root, then the windows of a loose one.
  task automatic check_detection(logic [63:0] report);
    foreach (group_first[g]) begin
      if (!group_done[g] && !group_aborted[g] && !group_loose[g] &&
          group_next[g] != group_summary[g] && expected[group_next[g]] == report) begin
        group_next[g]++;
        return;
      end
    end
    foreach (group_first[g]) begin
      if (!group_done[g] && !group_aborted[g] && group_loose[g] &&
          report_key(expected[group_summary[g]]) == report_key(report) &&
          window_of(g, report) >= 0) begin
        if (window_of(g, report) <= group_last_window[g])
          fail(where, $sformatf("detection out of window order: %s", report_text(report)));
        group_last_window[g] = window_of(g, report);
        group_count[g]++;
        return;
      end
    end
    fail(where, $sformatf("unexpected %s", report_text(report)));
    foreach (group_first[g])
      if (!group_done[g] && !group_aborted[g] && !group_loose[g] &&
          report_key(expected[group_summary[g]]) == report_key(report))
        note(where, $sformatf("  that key's root %0d expects %s",
                              report_root(expected[group_summary[g]]),
                              report_text(expected[group_next[g]])));
  endtask

  task automatic check_summary(logic [63:0] report);
    logic [63:0] want;
    int          index;

    foreach (group_first[g]) begin
      want = expected[group_summary[g]];
      if (!group_done[g] && !group_aborted[g] && report_key(want) == report_key(report) &&
          report_root(want) == report_root(report)) begin
        if (group_loose[g]) begin
          if (report_kind(report) != report_kind(want) ||
              report_flags(report) != report_flags(want))
            fail(where, $sformatf("flags differ: seen %s, expected %s", report_text(report),
                                  report_text(want)));
          else if (int'(report_count(report)) != group_count[g])
            fail(where, $sformatf("count differs from the %0d detections seen: %s", group_count[g],
                                  report_text(report)));
        end else if (group_next[g] != group_summary[g]) begin
          fail(where, $sformatf("summary before %0d expected detections: seen %s, next expected %s",
                                group_summary[g] - group_next[g], report_text(report),
                                report_text(expected[group_next[g]])));
        end else if (report != want) begin
          fail(where, $sformatf("summary differs: seen %s, expected %s", report_text(report),
                                report_text(want)));
        end
        group_done[g] = 1'b1;
        groups_open--;
        index = find_descriptor(report_key(report), report_root(report));
        if (index >= 0 && descriptor_long(descriptors[index])) begin
          summary_cycle.push_back(core_cycle);
          summary_correlations.push_back(descriptor_repetitions(descriptors[index]));
        end
        return;
      end
    end
    fail(where, $sformatf("unexpected %s", report_text(report)));
  endtask

  // Take, check and drive ready. A transfer needs rpt_valid and rpt_ready at one rising edge.
  // Nothing is judged before the first core reset has acted, as the design may start anywhere.
  always @(posedge core_clk) begin
    if (core_in_reset && rpt_valid && core_reset_seen)
      fail(where, "rpt_valid high while core reset is applied");

    if (previous_valid && !previous_ready && !previous_window && !core_reset_window &&
        core_reset_seen) begin
      if (!rpt_valid)
        fail(where, $sformatf("rpt_valid withdrawn before it was taken: %s",
                              report_text(previous_data)));
      else if (rpt_data !== previous_data)
        fail(where, $sformatf("rpt_data changed while waiting: %016h then %016h", previous_data,
                              rpt_data));
    end

    if (rpt_valid && rpt_ready && !core_in_reset && core_reset_seen) begin
      received++;
      note(where, $sformatf("got %s", report_text(rpt_data)));
      if (report_kind(rpt_data) == RPT_DETECTION)
        check_detection(rpt_data);
      else if (report_kind(rpt_data) == RPT_SUMMARY)
        check_summary(rpt_data);
      else
        fail(where, $sformatf("report of kind %0d: %016h", report_kind(rpt_data), rpt_data));
    end

    previous_data <= rpt_data;
    previous_valid <= rpt_valid;
    previous_ready <= rpt_ready;
    previous_window <= core_reset_window;

    if (core_cycle < stall_until)
      rpt_ready <= 1'b0;
    else
      rpt_ready <= (next_random(RANDOM_REPORTS) % 100) < ready_percent;
  end

endmodule

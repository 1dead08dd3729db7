// Fronthaul section driver for four lanes

module prach_tb_fronthaul #(
  parameter int FIRST_LANE = 0
) (
  input  logic         fh_clk,
  input  logic         released,
  output logic [255:0] tone_data,
  output logic [3:0]   tone_valid,
  output logic [3:0]   tone_last,
  output logic         fast,
  output logic         done
);

  import prach_pkg::*;
  import prach_tb_pkg::*;

  localparam int MAX_ENTRIES = 1 << 18;
  localparam logic [103:0] END_MARK = {104{1'b1}};
  localparam int STREAM = RANDOM_FRONTHAUL + FIRST_LANE / 4;

  typedef struct packed {
    logic [31:0] time_cycle;
    logic        last;
    logic [63:0] data;
  } word_t;

  logic [103:0] entries [MAX_ENTRIES];
  word_t        queue [4][$];

  // burst windows, first and last fronthaul cycle, in which the clock runs at the burst rate
  longint       burst_first [$];
  longint       burst_last [$];

  // progress seen by the reset sequences
  int           sections_sent [4] = '{default: 0};
  int           section_words [4] = '{default: 0};
  longint       cycle = 0;
  int           junk_left = 0;

  string        where = $sformatf("fronthaul %0d-%0d", FIRST_LANE, FIRST_LANE + 3);

  initial begin
    done = 1'b0;
    fast = 1'b0;
    tone_data = '0;
    tone_valid = '0;
    tone_last = '0;
  end

  // Read this group's words from sections.hex, in file order.
  task automatic load(string path);
    int count;
    int lane;
    word_t word;

    for (int i = 0; i < MAX_ENTRIES; i++)
      entries[i] = END_MARK;
    $readmemh(path, entries);
    count = 0;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      if (entries[i] == END_MARK)
        break;
      lane = int'(entries[i][103:100]);
      if (lane >= 8)
        fail(where, $sformatf("%s line %0d: lane %0d", path, i + 1, lane));
      if (lane >= FIRST_LANE && lane < FIRST_LANE + 4) begin
        word.time_cycle = entries[i][95:64];
        word.last = entries[i][96];
        word.data = entries[i][63:0];
        queue[lane - FIRST_LANE].push_back(word);
        count++;
      end
    end
    note(where, $sformatf("%0d words loaded", count));
  endtask

  // Read the burst windows of bursts.hex.
  task automatic load_bursts(string path);
    logic [63:0] windows [256];

    foreach (windows[i])
      windows[i] = '1;
    $readmemh(path, windows);
    foreach (windows[i]) begin
      if (windows[i] == '1)
        break;
      burst_first.push_back(longint'(windows[i][63:32]));
      burst_last.push_back(longint'(windows[i][31:0]));
    end
    note(where, $sformatf("%0d burst windows", burst_first.size()));
  endtask

  function automatic logic in_burst(longint at);
    foreach (burst_first[i])
      if (at >= burst_first[i] && at <= burst_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Queue one word for a lane, to go out as soon as the words ahead of it.
  task automatic push_word(int lane, logic last, logic [63:0] data);
    word_t word;

    word.time_cycle = '0;
    word.last = last;
    word.data = data;
    queue[lane - FIRST_LANE].push_back(word);
  endtask

  // Send random words on all four lanes, ending with last, ahead of any case traffic.
  task automatic send_junk(int words);
    junk_left = words;
  endtask

  // Report an empty queue from the clocked process, since a queue's size wakes no assignment.
  always @(posedge fh_clk)
    done <= (queue[0].size() == 0) && (queue[1].size() == 0) && (queue[2].size() == 0) &&
            (queue[3].size() == 0) && (junk_left == 0);

  // Drive each lane's next word once its time has come, at most one a cycle. Idle cycles carry
  // random data and last, which the design must ignore without valid.
  always @(posedge fh_clk) begin
    if (junk_left != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        tone_data[64 * lane +: 32] <= next_random(STREAM);
        tone_data[64 * lane + 32 +: 32] <= next_random(STREAM);
        tone_valid[lane] <= 1'b1;
        tone_last[lane] <= (junk_left == 1);
      end
      junk_left <= junk_left - 1;
    end else if (released) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (queue[lane].size() != 0 && longint'(queue[lane][0].time_cycle) <= cycle) begin
          tone_data[64 * lane +: 64] <= queue[lane][0].data;
          tone_valid[lane] <= 1'b1;
          tone_last[lane] <= queue[lane][0].last;
          if (queue[lane][0].last) begin
            sections_sent[lane] <= sections_sent[lane] + 1;
            section_words[lane] <= 0;
          end else begin
            section_words[lane] <= section_words[lane] + 1;
          end
          void'(queue[lane].pop_front());
        end else begin
          tone_data[64 * lane +: 32] <= next_random(STREAM);
          tone_data[64 * lane + 32 +: 32] <= next_random(STREAM);
          tone_valid[lane] <= 1'b0;
          tone_last[lane] <= next_random(STREAM) > 32'h8000_0000;
        end
      end
      cycle <= cycle + 1;
      fast <= in_burst(cycle + 1);
    end else begin
      tone_valid <= '0;
      fast <= 1'b0;
    end
  end

endmodule

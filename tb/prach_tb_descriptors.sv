// Descriptor driver

module prach_tb_descriptors (
  input  logic         core_clk,
  input  logic         released,
  input  longint       core_cycle,
  input  logic         core_in_reset,
  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         done
);

  import prach_pkg::*;
  import prach_tb_pkg::*;

  localparam int MAX_ENTRIES = 4096;
  localparam logic [159:0] END_MARK = {160{1'b1}};

  typedef struct packed {
    logic [31:0]  time_cycle;
    logic [127:0] descriptor;
  } entry_t;

  logic [159:0]  entries [MAX_ENTRIES];
  entry_t        queue [$];

  // accepted descriptors, for the report checker
  logic [127:0]  accepted [$];

  string         where = "descriptors";

  initial begin
    done = 1'b0;
    desc_data = '0;
    desc_valid = 1'b0;
  end

  task automatic load(string path);
    entry_t entry;

    for (int i = 0; i < MAX_ENTRIES; i++)
      entries[i] = END_MARK;
    $readmemh(path, entries);
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      if (entries[i] == END_MARK)
        break;
      entry.time_cycle = entries[i][159:128];
      entry.descriptor = entries[i][127:0];
      queue.push_back(entry);
    end
    note(where, $sformatf("%0d descriptors loaded", queue.size()));
  endtask

  // Queue one descriptor, to be offered at once.
  task automatic offer(logic [127:0] descriptor);
    entry_t entry;

    entry.time_cycle = '0;
    entry.descriptor = descriptor;
    queue.push_back(entry);
  endtask

  // Report an empty queue from the clocked process, since a queue's size wakes no assignment.
  always @(posedge core_clk)
    done <= (queue.size() == 0) && !desc_valid;

  // Present in file order, never before the entry's time, and hold until taken. The driver
  // keeps an offered descriptor through a core reset, so it is offered again in the first
  // cycle after release.
  always @(posedge core_clk) begin
    if (core_in_reset) begin
      if (desc_valid && desc_ready)
        fail(where, "desc_ready high with valid while core reset is applied");
      else if (desc_ready)
        fail(where, "desc_ready high while core reset is applied");
    end

    if (desc_valid && desc_ready && !core_in_reset) begin
      accepted.push_back(desc_data);
      note(where, $sformatf("descriptor taken, key %06h root %0d (%0d of %0d)",
                            descriptor_key(desc_data), descriptor_root(desc_data),
                            int'(desc_data[DESC_ROOT_INDEX_LSB +: 4]) + 1,
                            int'(desc_data[DESC_ROOTS_LSB +: 4]) + 1));
      void'(queue.pop_front());
      desc_valid <= 1'b0;
      for (int word = 0; word < 4; word++)
        desc_data[32 * word +: 32] <= next_random(RANDOM_DESCRIPTORS);
      if (queue.size() != 0 && longint'(queue[0].time_cycle) <= core_cycle) begin
        desc_valid <= 1'b1;
        desc_data <= queue[0].descriptor;
      end
    end else if (!desc_valid && released) begin
      if (queue.size() != 0 && longint'(queue[0].time_cycle) <= core_cycle) begin
        desc_valid <= 1'b1;
        desc_data <= queue[0].descriptor;
      end else begin
        for (int word = 0; word < 4; word++)
          desc_data[32 * word +: 32] <= next_random(RANDOM_DESCRIPTORS);
      end
    end
  end

endmodule

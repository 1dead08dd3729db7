// PRACH detector testbench

`timescale 1ns / 1ps

module prach_tb;

  import prach_pkg::*;
  import prach_tb_pkg::*;

  // Minimum reset lengths, in cycles of the reset's own clock at the port
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FH_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;

  // The core logic is held from the third core_clk edge after core_rst_n falls until the fifth
  // after it rises. In that window desc_ready and rpt_valid must be low.
  localparam int RESET_ASSERT_CYCLES = 3;
  localparam int RESET_RELEASE_CYCLES = 5;

  // ring_clk edges from the fall of ring_rst_n until the ring output must be idle, and from
  // its rise until a new packet is answered
  localparam int RING_RESET_ASSERT_CYCLES = 4;
  localparam int RING_RELEASE_CYCLES = 6;

  // fronthaul half period, and the one that outruns the core clock to overflow the ingress FIFO
  localparam real FH_HALF_NS = 1.28;
  localparam real FH_FAST_HALF_NS = 0.2;

  // Half period in a case's burst windows. Nine words at this rate reach the FIFO before the
  // read side's first read can be seen there at any phase of the clocks, so exactly eight fit.
  localparam real FH_BURST_HALF_NS = 0.05;

  // quiet cycles after the last expected report before a run ends
  localparam int DRAIN_CYCLES = 3000;

  // clocks
  real          period_ns;
  real          fh_half_ns = FH_HALF_NS;
  logic         core_clk = 1'b0;
  logic         fh_clk0 = 1'b0;
  logic         fh_clk1 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;

  // resets, high at time zero so that their assertion is a real falling edge
  logic         core_rst_n = 1'b1;
  logic         fh_rst0_n = 1'b1;
  logic         fh_rst1_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  // ports
  logic [511:0] tone_data;
  logic [7:0]   tone_valid;
  logic [7:0]   tone_last;
  logic [511:0] pt_in_data;
  logic         pt_in_valid;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  rpt_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic         frame_strobe = 1'b0;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // bench state
  string        test_name;
  string        case_dir;
  int unsigned  seed;
  logic         released = 1'b0;
  longint       core_cycle = 0;
  longint       core_edges = 0;
  int           core_reset_edges = 0;
  int           core_release_edges = 0;
  int           ring_reset_edges = 0;
  logic         core_in_reset;
  logic         core_reset_window;
  logic         core_reset_seen = 1'b0;
  logic         outputs_known_check = 1'b0;
  logic         fronthaul_done0;
  logic         fronthaul_done1;
  logic         fronthaul_fast0;
  logic         fronthaul_fast1;
  logic         descriptors_done;
  logic         reports_complete;
  longint       pt_checked;
  longint       watchdog_cycles;
  logic [31:0]  strobe_entries [4096];
  longint       strobe_cycles [$];

  // each lane's SECTIONS_GOOD, SECTIONS_DROPPED and FIFO_OVERFLOWS from lanes.hex; all ones
  // where the case leaves a count to timing
  localparam logic [31:0] UNCHECKED = '1;
  logic [95:0]  lane_expected [9];

  // design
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tone_data      (tone_data),
    .tone_valid     (tone_valid),
    .tone_last      (tone_last),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .frame_strobe   (frame_strobe),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // drivers and checkers
  prach_tb_fronthaul #(.FIRST_LANE(0)) u_fronthaul0 (
    .fh_clk     (fh_clk0),
    .released   (released),
    .tone_data  (tone_data[255:0]),
    .tone_valid (tone_valid[3:0]),
    .tone_last  (tone_last[3:0]),
    .fast       (fronthaul_fast0),
    .done       (fronthaul_done0)
  );

  prach_tb_fronthaul #(.FIRST_LANE(4)) u_fronthaul1 (
    .fh_clk     (fh_clk1),
    .released   (released),
    .tone_data  (tone_data[511:256]),
    .tone_valid (tone_valid[7:4]),
    .tone_last  (tone_last[7:4]),
    .fast       (fronthaul_fast1),
    .done       (fronthaul_done1)
  );

  prach_tb_descriptors u_descriptors (
    .core_clk      (core_clk),
    .released      (released),
    .core_cycle    (core_cycle),
    .core_in_reset (core_in_reset),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .done          (descriptors_done)
  );

  prach_tb_reports u_reports (
    .core_clk          (core_clk),
    .core_cycle        (core_cycle),
    .core_in_reset     (core_in_reset),
    .core_reset_window (core_reset_window),
    .core_reset_seen   (core_reset_seen),
    .rpt_data          (rpt_data),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .complete          (reports_complete)
  );

  prach_tb_passthrough u_passthrough (
    .core_clk     (core_clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .checked      (pt_checked)
  );

  prach_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // Start the clocks. The fronthaul clocks share a period but not a phase, and no clock is a
  // multiple of another.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.90422;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(fronthaul_fast0 ? FH_BURST_HALF_NS : fh_half_ns) fh_clk0 = ~fh_clk0;
  end

  initial begin
    #1.71;
    forever #(fronthaul_fast1 ? FH_BURST_HALF_NS : fh_half_ns) fh_clk1 = ~fh_clk1;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Count core cycles from the release of all resets.
  always @(posedge core_clk)
    if (released)
      core_cycle <= core_cycle + 1;

  // Track the core reset as the design's logic sees it. The window also covers the first edges
  // after the fall, in which a report may still be withdrawn.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < RESET_RELEASE_CYCLES)
        core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge core_clk)
    if (core_in_reset)
      core_reset_seen <= 1'b1;

  assign core_in_reset = (!core_rst_n && core_reset_edges >= RESET_ASSERT_CYCLES) ||
                         (core_rst_n && core_release_edges < RESET_RELEASE_CYCLES);
  assign core_reset_window = !core_rst_n || (core_release_edges < RESET_RELEASE_CYCLES);

  // Check that no control output is unknown once the resets have acted.
  always @(posedge core_clk) begin
    if (outputs_known_check && $isunknown({desc_ready, rpt_valid, pt_out_valid}))
      fail("outputs", $sformatf("desc_ready %b, rpt_valid %b, pt_out_valid %b", desc_ready,
                                rpt_valid, pt_out_valid));
  end

  always @(posedge ring_clk) begin
    if (outputs_known_check && $isunknown(ring_out_frame))
      fail("outputs", "ring_out_frame unknown");
  end

  // Check that the ring output stays idle while ring reset is applied.
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges <= ring_reset_edges + 1;
    else
      ring_reset_edges <= 0;
    if (ring_reset_edges >= RING_RESET_ASSERT_CYCLES && ring_out_frame !== 1'b0)
      fail("ring", "ring_out_frame high while ring reset is applied");
  end

  always @(posedge scan_clk) begin
    if (outputs_known_check && $isunknown(scan_out))
      fail("outputs", $sformatf("scan_out unknown: %b", scan_out));
  end

  // Pulse frame_strobe at the cycles of strobes.hex.
  always @(posedge core_clk) begin
    frame_strobe <= 1'b0;
    if (released && strobe_cycles.size() != 0 && strobe_cycles[0] <= core_cycle) begin
      frame_strobe <= 1'b1;
      void'(strobe_cycles.pop_front());
    end
  end

  // Stop a run that hangs.
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges >= watchdog_cycles) begin
      fail("watchdog", $sformatf("run not finished after %0d core cycles", core_edges));
      note("watchdog", $sformatf("reports complete %b, descriptors done %b, fronthaul done %b %b",
                                 reports_complete, descriptors_done, fronthaul_done0,
                                 fronthaul_done1));
      u_reports.print_open();
      finish_run();
    end
  end

  // Print the verdict and stop.
  task automatic finish_run();
    note("bench", $sformatf("%0d reports received, %0d pass-through cycles checked",
                            u_reports.received, pt_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  task automatic core_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(longint count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Load the case files of a folder; a missing required file fails the run.
  task automatic load_case(string folder);
    string path;

    note("bench", $sformatf("case %s", folder));
    path = {folder, "/sections.hex"};
    if (!file_exists(path)) begin
      fail("bench", $sformatf("%s is missing", path));
      finish_run();
    end
    u_fronthaul0.load(path);
    u_fronthaul1.load(path);
    path = {folder, "/descriptors.hex"};
    if (!file_exists(path)) begin
      fail("bench", $sformatf("%s is missing", path));
      finish_run();
    end
    u_descriptors.load(path);
    u_reports.load_descriptors(path);
    path = {folder, "/expected.hex"};
    if (!file_exists(path)) begin
      fail("bench", $sformatf("%s is missing", path));
      finish_run();
    end
    u_reports.load_expected(path);
    path = {folder, "/lanes.hex"};
    if (!file_exists(path)) begin
      fail("bench", $sformatf("%s is missing", path));
      finish_run();
    end
    foreach (lane_expected[i])
      lane_expected[i] = '1;
    $readmemh(path, lane_expected);
    path = {folder, "/bursts.hex"};
    if (file_exists(path)) begin
      u_fronthaul0.load_bursts(path);
      u_fronthaul1.load_bursts(path);
    end
    path = {folder, "/strobes.hex"};
    if (file_exists(path)) begin
      foreach (strobe_entries[i])
        strobe_entries[i] = '1;
      $readmemh(path, strobe_entries);
      foreach (strobe_entries[i]) begin
        if (strobe_entries[i] == '1)
          break;
        strobe_cycles.push_back(longint'(strobe_entries[i]));
      end
      note("bench", $sformatf("%0d frame strobes", strobe_cycles.size()));
    end
  endtask

  // Hold every reset for at least each one's minimum length, then release all at one instant.
  task automatic reset_all();
    core_rst_n = 1'b0;
    fh_rst0_n = 1'b0;
    fh_rst1_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_CYCLES + 2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fh_rst0_n = 1'b1;
    fh_rst1_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Wait until every expected report has come and the drivers are empty, then for quiet cycles
  // in which nothing more may arrive.
  task automatic wait_for_case();
    longint last_received;
    wait (reports_complete && descriptors_done && fronthaul_done0 && fronthaul_done1);
    note("bench", $sformatf("all expected reports received at core cycle %0d", core_cycle));
    last_received = u_reports.received;
    core_cycles(DRAIN_CYCLES);
    if (u_reports.received != last_received)
      fail("bench", "reports arrived after the expected ones");
  endtask

  // Print the mean interval between 1,024-point correlations. All eight lanes correlate in
  // lockstep, and each root's summary follows its last correlation by the fixed detector and
  // queue latency, so in steady state the spacing of those summaries is the correlation
  // interval. The first quarter of the summaries is left out as the pipeline's start.
  task automatic print_throughput();
    int     first;
    int     last;
    longint correlations;
    longint cycles;

    last = u_reports.summary_cycle.size() - 1;
    first = (last + 1) / 4;
    if (last - first < 2) begin
      fail("workload", $sformatf("only %0d summaries of 1,024-point roots", last + 1));
      return;
    end
    correlations = 0;
    for (int i = first + 1; i <= last; i++)
      correlations += u_reports.summary_correlations[i];
    cycles = u_reports.summary_cycle[last] - u_reports.summary_cycle[first];
    note("workload", $sformatf("%0d correlations in %0d cycles", correlations, cycles));
    $display("FIGURE corr_cycles %0d", (cycles + correlations / 2) / correlations);
  endtask

  // Check that no occasion is left live.
  task automatic check_idle();
    logic [31:0] value;
    logic [7:0]  status;

    ring_read(6'd0, LIVE_ADDRESS, value, status);
    if (value !== 32'h0)
      fail("counters", $sformatf("LIVE is %0d at the end of the run", value));
  endtask

  // Check the top's occasion counters against the flags of the expected summaries.
  task automatic check_counters();
    logic [31:0] value;
    logic [7:0]  status;

    check_idle();
    ring_read(6'd0, DEADLINES_MISSED_ADDRESS, value, status);
    if (value !== u_reports.occasions_flagged(FLAG_DEADLINE))
      fail("counters", $sformatf("DEADLINES_MISSED is %0d, expected %0d", value,
                                 u_reports.occasions_flagged(FLAG_DEADLINE)));
    ring_read(6'd0, DESCRIPTORS_REJECTED_ADDRESS, value, status);
    if (value !== u_reports.summaries_flagged(FLAG_REJECTED))
      fail("counters", $sformatf("DESCRIPTORS_REJECTED is %0d, expected %0d", value,
                                 u_reports.summaries_flagged(FLAG_REJECTED)));
    ring_read(6'd0, OCCASIONS_DROPPED_ADDRESS, value, status);
    if (value !== u_reports.occasions_flagged(FLAG_DROPPED))
      fail("counters", $sformatf("OCCASIONS_DROPPED is %0d, expected %0d", value,
                                 u_reports.occasions_flagged(FLAG_DROPPED)));
    ring_read(6'd0, OCCASIONS_DONE_ADDRESS, value, status);
    if (value !== u_reports.occasions_completed())
      fail("counters", $sformatf("OCCASIONS_DONE is %0d, expected %0d", value,
                                 u_reports.occasions_completed()));
    note("counters", "top counters checked");
    check_lane_counters();
  endtask

  // Check that every section a lane received after the first word with tone_last since the
  // last core reset (the flush word, or the tail of a cut section) was counted once, as good or
  // as dropped, and that the lane is idle. The counts start from the sections sent before that
  // reset ended. The counts that the case gives must match exactly.
  task automatic check_lane_counters(int sections_before [8] = '{default: 0});
    logic [31:0] good;
    logic [31:0] dropped;
    logic [31:0] overflows;
    logic [31:0] value;
    logic [7:0]  status;
    int          sent;

    for (int lane = 0; lane < 8; lane++) begin
      sent = lane < 4 ? u_fronthaul0.sections_sent[lane] : u_fronthaul1.sections_sent[lane - 4];
      sent -= sections_before[lane];
      ring_read(6'(lane + 1), SECTIONS_GOOD_ADDRESS, good, status);
      ring_read(6'(lane + 1), SECTIONS_DROPPED_ADDRESS, dropped, status);
      ring_read(6'(lane + 1), FIFO_OVERFLOWS_ADDRESS, overflows, status);
      if (good + dropped !== 32'(sent - 1))
        fail("counters", $sformatf("lane %0d SECTIONS_GOOD %0d and SECTIONS_DROPPED %0d, %0d sent",
                                   lane, good, dropped, sent - 1));
      if (overflows !== lane_expected[lane][31:0])
        fail("counters", $sformatf("lane %0d FIFO_OVERFLOWS %0d, expected %0d", lane, overflows,
                                   lane_expected[lane][31:0]));
      if (lane_expected[lane][95:64] != UNCHECKED && good !== lane_expected[lane][95:64])
        fail("counters", $sformatf("lane %0d SECTIONS_GOOD %0d, expected %0d", lane, good,
                                   lane_expected[lane][95:64]));
      if (lane_expected[lane][63:32] != UNCHECKED && dropped !== lane_expected[lane][63:32])
        fail("counters", $sformatf("lane %0d SECTIONS_DROPPED %0d, expected %0d", lane, dropped,
                                   lane_expected[lane][63:32]));
      ring_read(6'(lane + 1), STATUS_ADDRESS, value, status);
      if (value !== 32'h0)
        fail("counters", $sformatf("lane %0d STATUS %08h at the end of the run", lane, value));
    end
    note("counters", "lane counters checked");
  endtask

  // Read a lane's STATUS while a section arrives on it and a correlation runs.
  task automatic check_lane_busy(int lane);
    logic [31:0] value;
    logic [7:0]  status;

    ring_read(6'(lane + 1), STATUS_ADDRESS, value, status);
    if (value !== 32'h3)
      fail("workload", $sformatf("lane %0d STATUS %08h during a section and a correlation",
                                 lane, value));
    note("workload", "lane status checked while busy");
  endtask

  // Run a whole case with no other stimulus.
  task automatic run_case(string folder);
    load_case(folder);
    reset_all();
    released = 1'b1;
    outputs_known_check = 1'b1;
    note("bench", "all resets released");
    wait_for_case();
    check_counters();
  endtask


  // Reset sequences. In the resets run each reset is applied alone in mid-traffic, at a point
  // fixed by the case's own traffic so that the case can name the occasions it hits:
  //   ring_rst_n  at core cycle RING_RESET_AT, with a ring packet in flight
  //   fh_rst0_n   once lane 0 has sent CUT_WORDS words of its section CUT_SECTION0 (0 first)
  //   fh_rst1_n   once lane 4 has sent CUT_TAIL_WORDS words of its section CUT_SECTION1, past
  //               the section's tones
  //   core_rst_n  once lane 0 has sent CUT_WORDS words of its section CUT_SECTION_CORE
  // Each is held for its minimum length. The fronthaul drivers keep sending through their
  // reset, as a link with no backpressure does, and a core reset aborts every live occasion.
  localparam longint RING_RESET_AT = 7000;
  localparam int CUT_WORDS = 40;
  localparam int CUT_TAIL_WORDS = 100;
  localparam int CUT_SECTION0 = 1;
  localparam int CUT_SECTION1 = 2;
  localparam int CUT_SECTION_CORE = 5;

  // After each fronthaul reset every lane of the group has dropped the cut section alone, because
  // the FIFO discards the flush word at the start of the case. The next section is occasion G on
  // lanes 0-3 and H on lanes 4-7.
  localparam int CUT_DROPPED = 1;
  localparam logic [21:0] NEXT_KEY [2] = '{22'h2e1000, 22'h0e1000};

  // sections each lane had sent when its group's reset cut it
  int cut_sent [8];

  // one group's abandonment check on the ring at a time
  semaphore abandon_lock = new(1);

  // registers used on the ring, at the same address in every node
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] SCRATCH_ADDRESS = 8'h08;
  localparam logic [7:0] UNKNOWN_ADDRESS = 8'hfc;

  // lane status and counters
  localparam logic [7:0] STATUS_ADDRESS = 8'h0c;
  localparam logic [7:0] SECTIONS_GOOD_ADDRESS = 8'h10;
  localparam logic [7:0] SECTIONS_DROPPED_ADDRESS = 8'h14;
  localparam logic [7:0] FIFO_OVERFLOWS_ADDRESS = 8'h18;

  // top counters
  localparam logic [7:0] LIVE_ADDRESS = 8'h0c;
  localparam logic [7:0] OCCASIONS_DONE_ADDRESS = 8'h10;
  localparam logic [7:0] DEADLINES_MISSED_ADDRESS = 8'h14;
  localparam logic [7:0] DESCRIPTORS_REJECTED_ADDRESS = 8'h18;
  localparam logic [7:0] OCCASIONS_DROPPED_ADDRESS = 8'h1c;

  // SCRATCH values that set and clear every data bit
  localparam logic [31:0] DATA_PATTERNS [2] = '{32'h5555_aaaa, 32'haaaa_5555};

  // positions of a release within a transfer between clocks
  localparam int RELEASE_POSITIONS = 12;
  localparam int CORE_POSITION_START = 40;
  localparam int CORE_POSITION_STEP = 4;
  localparam string RESET_NAMES [5] = '{"ring_rst_n", "fh_rst0_n", "fh_rst1_n", "core_rst_n",
                                        "all four resets"};

  // workload: lane 7's STATUS is read from word 40 of its third section (0 is the flush word),
  // while the engine runs the second occasion's correlations
  localparam int WORKLOAD_STATUS_SECTION = 3;
  localparam int WORKLOAD_STATUS_WORDS = 40;

  // ring run: cycles from the last descriptor taken to the first section
  localparam int ARM_WAIT_CYCLES = 1000;

  // ring run: the long section starts this many cycles before its occasion's deadline
  localparam longint RELEASE_CUT_LEAD_CYCLES = 300;

  // overload: rpt_ready held low from the first report on
  localparam longint OVERLOAD_STALL_CYCLES = 40000;

  // Write a register and read it back through a fetch; return the status of the write.
  task automatic ring_write_read(input logic [5:0] node, input logic [7:0] address,
                                 input logic [31:0] value, output logic [7:0] write_status,
                                 output logic [31:0] value_back, output logic [7:0] fetch_status);
    logic [31:0] data_back;

    u_ring.access(RING_WRITE, node, address, value, data_back, write_status);
    ring_read(node, address, value_back, fetch_status);
  endtask

  // Read a register: start the read, then fetch until the data is valid.
  task automatic ring_read(input logic [5:0] node, input logic [7:0] address,
                           output logic [31:0] value, output logic [7:0] fetch_status);
    logic [31:0] data_back;
    logic [7:0]  status;

    u_ring.access(RING_READ, node, address, 32'h0, data_back, status);
    if (status[RING_STATUS_ACK] !== 1'b1 || status[RING_STATUS_BAD_ADDRESS] !== 1'b0)
      fail("ring", $sformatf("read of node %0d address %02h: status %08b", node, address, status));
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_ring.access(RING_FETCH, node, address, 32'h0, value, fetch_status);
      if (fetch_status[RING_STATUS_VALID] === 1'b1)
        return;
    end
    fail("ring", $sformatf("fetch of node %0d address %02h never valid", node, address));
  endtask

  // Read one register of several lanes, the reads and then the fetches each sent as one burst.
  // A fetch that is not yet valid is repeated on its own.
  task automatic ring_read_lanes(input int first_lane, input int count, input logic [7:0] address,
                                 output logic [31:0] values [$]);
    logic [5:0]  nodes [$];
    logic [31:0] data_back [$];
    logic [7:0]  status [$];
    logic [31:0] value;
    logic [7:0]  fetch_status;

    for (int lane = first_lane; lane < first_lane + count; lane++)
      nodes.push_back(6'(lane + 1));
    u_ring.access_burst(RING_READ, nodes, address, data_back, status);
    foreach (nodes[i])
      if (status[i][RING_STATUS_ACK] !== 1'b1 || status[i][RING_STATUS_BAD_ADDRESS] !== 1'b0)
        fail("ring", $sformatf("read of node %0d address %02h: status %08b", nodes[i], address,
                               status[i]));
    u_ring.access_burst(RING_FETCH, nodes, address, data_back, status);
    values.delete();
    foreach (nodes[i]) begin
      value = data_back[i];
      fetch_status = status[i];
      for (int attempt = 1; attempt < 8 && fetch_status[RING_STATUS_VALID] !== 1'b1; attempt++)
        u_ring.access(RING_FETCH, nodes[i], address, 32'h0, value, fetch_status);
      if (fetch_status[RING_STATUS_VALID] !== 1'b1)
        fail("ring", $sformatf("fetch of node %0d address %02h never valid", nodes[i], address));
      values.push_back(value);
    end
  endtask

  // Check a node's SCRATCH register against a value.
  task automatic ring_expect(logic [5:0] node, logic [31:0] value, string when);
    logic [31:0] value_back;
    logic [7:0]  status;

    ring_read(node, SCRATCH_ADDRESS, value_back, status);
    if (value_back !== value)
      fail("ring", $sformatf("node %0d SCRATCH %08h %s, expected %08h", node, value_back, when,
                             value));
  endtask

  task automatic ring_configure_at(logic [5:0] node, logic [7:0] address, logic [31:0] value);
    logic [31:0] data_back;
    logic [7:0]  status;

    u_ring.access(RING_WRITE, node, address, value, data_back, status);
    if (status !== 8'h01)
      fail("ring", $sformatf("write of node %0d address %02h: status %08b, expected acknowledged",
                             node, address, status));
  endtask

  task automatic ring_configure(logic [5:0] node, logic [31:0] value);
    ring_configure_at(node, SCRATCH_ADDRESS, value);
  endtask

  function automatic logic [31:0] node_value(int node, int round);
    return 32'h5a00_0000 | (round << 8) | node;
  endfunction

  // Register ring: every op on every node, data patterns, busy, bad address, unknown node and a
  // ring reset that keeps the configuration, then the enable bits, an ingress overflow, repeated
  // sections and two repetitions in the second slot.
  task automatic run_ring();
    longint      release_cycle;
    logic [31:0] data_back;
    logic [31:0] value_back;
    logic [7:0]  status;
    logic [7:0]  fetch_status;

    reset_all();
    released = 1'b1;
    outputs_known_check = 1'b1;
    note("ring", "all resets released");
    ring_cycles(RING_RELEASE_CYCLES);

    // reset values of every node: the top's ID is 0x180, a lane's 0x100 plus its number
    for (int node = 0; node < 9; node++) begin
      ring_read(6'(node), ID_ADDRESS, value_back, fetch_status);
      if (value_back !== (node == 0 ? 32'h0000_0180 : 32'h0000_0100 + node - 1))
        fail("ring", $sformatf("node %0d ID %08h", node, value_back));
      ring_read(6'(node), CONTROL_ADDRESS, value_back, fetch_status);
      if (value_back !== 32'h0000_0001)
        fail("ring", $sformatf("node %0d CONTROL %08h after reset", node, value_back));
      ring_expect(6'(node), 32'h0, "after reset");
    end
    note("ring", "reset values done");

    // write, read and fetch on every node
    for (int node = 0; node < 9; node++) begin
      ring_write_read(6'(node), SCRATCH_ADDRESS, node_value(node, 1), status, value_back,
                      fetch_status);
      if (status !== 8'h01)
        fail("ring", $sformatf("write of node %0d: status %08b", node, status));
      if (value_back !== node_value(node, 1))
        fail("ring", $sformatf("node %0d read %08h after writing %08h", node, value_back,
                               node_value(node, 1)));
      if (fetch_status !== 8'h09)
        fail("ring", $sformatf("fetch of node %0d: status %08b, expected valid and acknowledged",
                               node, fetch_status));
      note("ring", $sformatf("node %0d write, read and fetch done", node));
    end

    // Check every data bit at both levels on every node, and that CONTROL keeps bit 0 alone.
    for (int node = 0; node < 9; node++) begin
      foreach (DATA_PATTERNS[i]) begin
        ring_write_read(6'(node), SCRATCH_ADDRESS, DATA_PATTERNS[i], status, value_back,
                        fetch_status);
        if (value_back !== DATA_PATTERNS[i])
          fail("ring", $sformatf("node %0d read %08h after writing %08h", node, value_back,
                                 DATA_PATTERNS[i]));
      end
      ring_write_read(6'(node), CONTROL_ADDRESS, 32'hffff_fffe, status, value_back, fetch_status);
      if (value_back !== 32'h0)
        fail("ring", $sformatf("node %0d CONTROL %08h after writing fffffffe", node, value_back));
      ring_write_read(6'(node), CONTROL_ADDRESS, 32'h0000_0001, status, value_back, fetch_status);
      if (value_back !== 32'h1)
        fail("ring", $sformatf("node %0d CONTROL %08h after writing 00000001", node, value_back));
      ring_configure(6'(node), node_value(node, 1));
    end
    note("ring", "data patterns done");

    // bad addresses: an unknown register and a write to a read-only one
    for (int node = 0; node < 9; node++) begin
      u_ring.access(RING_WRITE, 6'(node), UNKNOWN_ADDRESS, 32'h1234_5678, data_back, status);
      if (status[RING_STATUS_BAD_ADDRESS] !== 1'b1)
        fail("ring", $sformatf("write of unknown address on node %0d: status %08b", node, status));
      u_ring.access(RING_READ, 6'(node), UNKNOWN_ADDRESS, 32'h0, data_back, status);
      if (status[RING_STATUS_BAD_ADDRESS] !== 1'b1)
        fail("ring", $sformatf("read of unknown address on node %0d: status %08b", node, status));
      u_ring.access(RING_WRITE, 6'(node), ID_ADDRESS, 32'h1234_5678, data_back, status);
      if (status[RING_STATUS_BAD_ADDRESS] !== 1'b1)
        fail("ring", $sformatf("write of read-only ID on node %0d: status %08b", node, status));
      ring_expect(6'(node), node_value(node, 1), "after bad accesses");
    end
    note("ring", "bad addresses done");

    // packets that no node takes come back unchanged
    u_ring.access(2'd0, 6'd3, 8'h10, 32'hcafe_f00d, data_back, status);
    if (status !== 8'h00)
      fail("ring", $sformatf("empty op came back with status %08b", status));
    u_ring.access(RING_WRITE, 6'd40, SCRATCH_ADDRESS, 32'hcafe_f00d, data_back, status);
    if (status !== 8'h00)
      fail("ring", $sformatf("write to node 40 came back with status %08b", status));

    // A ring reset alone keeps the configuration, and a write sent during it is not taken.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    u_ring.send(RING_WRITE, 6'd5, SCRATCH_ADDRESS, 32'h0bad_0bad);
    ring_cycles(RING_PACKET_BYTES + 1);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    note("ring", "ring reset released");
    ring_cycles(RING_RELEASE_CYCLES);
    for (int node = 0; node < 9; node++)
      ring_expect(6'(node), node_value(node, 1), "after a ring reset");
    note("ring", "configuration kept through a ring reset");

    // Every bridge answers busy while core reset is applied, and core reset clears SCRATCH.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_cycles(2);
    for (int node = 0; node < 9; node++) begin
      u_ring.access(RING_WRITE, 6'(node), SCRATCH_ADDRESS, 32'h0bad_0bad, data_back, status);
      if (status[RING_STATUS_BUSY] !== 1'b1)
        fail("ring", $sformatf("write to node %0d during core reset: status %08b, expected busy",
                               node, status));
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    ring_cycles(RING_RELEASE_CYCLES);
    for (int node = 0; node < 9; node++)
      ring_expect(6'(node), 32'h0, "after core reset");
    note("ring", "busy during core reset done");

    run_control(release_cycle);
    run_overflow(release_cycle);
    run_release_cut(release_cycle);
    run_duplicate(release_cycle);
    run_second_slot(release_cycle);
    run_deadline_wrap();
  endtask

  // Check the two enable bits. With admission off, an offered descriptor is not taken. With
  // lane 2's ingress off, that lane drops the occasion's section without an event, so the
  // occasion is never ready and is reported at its deadline with only the deadline flag.
  task automatic run_control(longint release_cycle);
    logic [21:0]  key;
    logic [9:0]   root;
    logic [15:0]  deadline;
    logic [127:0] descriptor;
    logic [63:0]  header;
    logic [63:0]  reports [$];
    logic [31:0]  value;
    logic [7:0]   status;

    // Build a short occasion due three time units from now.
    key = 22'h2_5a5a;
    root = 10'd5;
    deadline = 16'((core_cycle - release_cycle) / UNIT_CYCLES + 3);
    descriptor = '0;
    descriptor[DESC_KEY_LSB +: KEY_BITS] = key;
    descriptor[DESC_ROOT_LSB +: ROOT_BITS] = root;
    descriptor[DESC_NCS_LSB +: 10] = 10'd13;
    descriptor[DESC_WINDOWS_LSB +: 7] = 7'd4;
    descriptor[DESC_THRESHOLD_LSB +: 8] = 8'd32;
    descriptor[DESC_DEADLINE_LSB +: 16] = deadline;

    // Turn admission off and offer the descriptor.
    ring_configure_at(6'd0, CONTROL_ADDRESS, 32'h0);
    ring_configure_at(6'd3, CONTROL_ADDRESS, 32'h0);
    u_descriptors.offer(descriptor);
    core_cycles(2000);
    if (u_descriptors.accepted.size() != 0)
      fail("control", "descriptor taken while admission is off");

    // Turn admission on; the descriptor is then taken.
    ring_configure_at(6'd0, CONTROL_ADDRESS, 32'h1);
    wait (descriptors_done);
    note("control", "descriptor taken once admission is on");
    core_cycles(200);

    // Send a flush word, then the section (12 PRBs of 9-bit zeros, 42 body words) on every lane.
    header = '0;
    header[HDR_KEY_LSB +: KEY_BITS] = key;
    header[HDR_PRB_LSB +: 8] = 8'd12;
    header[HDR_WIDTH_LSB +: 4] = 4'd9;
    header[HDR_METHOD_LSB +: 4] = 4'd1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < 4) begin
        u_fronthaul0.push_word(lane, 1'b1, 64'h0);
        u_fronthaul0.push_word(lane, 1'b0, header);
        for (int word = 0; word < 42; word++)
          u_fronthaul0.push_word(lane, word == 41, 64'h0);
      end else begin
        u_fronthaul1.push_word(lane, 1'b1, 64'h0);
        u_fronthaul1.push_word(lane, 1'b0, header);
        for (int word = 0; word < 42; word++)
          u_fronthaul1.push_word(lane, word == 41, 64'h0);
      end
    end

    // Wait for the summary: count 0, deadline flag, noise 0.
    reports.push_back({RPT_SUMMARY, key, root, 7'd0, 4'b0010, 19'd0});
    u_reports.expect_root(reports);
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("control", "occasion reported at its deadline");

    // Check the counters of lanes 0 and 2 and of the top.
    ring_read(6'd1, SECTIONS_GOOD_ADDRESS, value, status);
    if (value !== 32'd1)
      fail("control", $sformatf("lane 0 SECTIONS_GOOD %0d, expected 1", value));
    ring_read(6'd3, SECTIONS_GOOD_ADDRESS, value, status);
    if (value !== 32'd0)
      fail("control", $sformatf("lane 2 SECTIONS_GOOD %0d, expected 0", value));
    ring_read(6'd3, SECTIONS_DROPPED_ADDRESS, value, status);
    if (value !== 32'd1)
      fail("control", $sformatf("lane 2 SECTIONS_DROPPED %0d, expected 1", value));
    ring_read(6'd0, DEADLINES_MISSED_ADDRESS, value, status);
    if (value !== 32'd1)
      fail("control", $sformatf("DEADLINES_MISSED %0d, expected 1", value));
    ring_read(6'd0, LIVE_ADDRESS, value, status);
    if (value !== 32'd0)
      fail("control", $sformatf("LIVE %0d after the deadline", value));
    note("control", "enable bits done");
  endtask

  // Queue one section of zero tones on every lane: a header, then 12 PRBs (short) or 70 PRBs
  // (long) of 9-bit mantissas in 42 or 245 body words.
  task automatic push_zero_section(logic [21:0] key, bit long = 1'b0, int repetition = 0);
    logic [63:0] header;
    int          words;

    words = long ? 246 : 43;
    header = '0;
    header[HDR_KEY_LSB +: KEY_BITS] = key;
    header[HDR_REP_LSB +: REP_BITS] = REP_BITS'(repetition);
    header[HDR_PRB_LSB +: 8] = long ? 8'd70 : 8'd12;
    header[HDR_WIDTH_LSB +: 4] = 4'd9;
    header[HDR_METHOD_LSB +: 4] = 4'd1;
    for (int lane = 0; lane < 8; lane++) begin
      for (int word = 0; word < words; word++) begin
        if (lane < 4)
          u_fronthaul0.push_word(lane, word == words - 1, word == 0 ? header : 64'h0);
        else
          u_fronthaul1.push_word(lane, word == words - 1, word == 0 ? header : 64'h0);
      end
    end
  endtask

  function automatic logic [127:0] short_descriptor(logic [21:0] key, logic [9:0] root,
                                                    logic [15:0] deadline, bit long = 1'b0,
                                                    int repetitions = 1);
    logic [127:0] descriptor;

    descriptor = '0;
    descriptor[DESC_KEY_LSB +: KEY_BITS] = key;
    descriptor[DESC_LONG_BIT] = long;
    descriptor[DESC_REPS_LSB +: 4] = 4'(repetitions - 1);
    descriptor[DESC_ROOT_LSB +: ROOT_BITS] = root;
    descriptor[DESC_NCS_LSB +: 10] = 10'd13;
    descriptor[DESC_WINDOWS_LSB +: 7] = 7'd4;
    descriptor[DESC_THRESHOLD_LSB +: 8] = 8'd32;
    descriptor[DESC_DEADLINE_LSB +: 16] = deadline;
    return descriptor;
  endfunction

  // Overflow the ingress FIFO of every lane. The fronthaul clocks run faster than core_clk for
  // one section, whose occasion is then dropped and reported at its deadline. A section sent
  // at the normal rate behind it must be taken whole, since the overflow's discard ends at the
  // dropped section's last word. Zero tones give a summary with a count and noise of 0.
  task automatic run_overflow(longint release_cycle);
    logic [21:0]  dropped_key;
    logic [21:0]  clean_key;
    logic [15:0]  unit;
    logic [63:0]  reports [$];
    logic [31:0]  value;
    logic [7:0]   status;

    // Turn lane 2's ingress back on.
    ring_configure_at(6'd3, CONTROL_ADDRESS, 32'h1);
    dropped_key = 22'h1_6b6b;
    clean_key = 22'h2_6b6b;
    unit = 16'((core_cycle - release_cycle) / UNIT_CYCLES);
    u_descriptors.offer(short_descriptor(dropped_key, 10'd7, unit + 16'd2));
    u_descriptors.offer(short_descriptor(clean_key, 10'd9, unit + 16'd6));
    wait (descriptors_done);
    core_cycles(200);

    // Send the first section with the fast fronthaul clocks.
    fh_half_ns = FH_FAST_HALF_NS;
    push_zero_section(dropped_key);
    ring_cycles(1);
    wait (fronthaul_done0 && fronthaul_done1);
    fh_half_ns = FH_HALF_NS;
    note("overflow", "section sent faster than the core clock takes it");

    // Send the second at the normal rate, and wait for both summaries.
    push_zero_section(clean_key);
    reports.push_back({RPT_SUMMARY, dropped_key, 10'd7, 7'd0, 4'b0011, 19'd0});
    u_reports.expect_root(reports);
    reports.delete();
    reports.push_back({RPT_SUMMARY, clean_key, 10'd9, 7'd0, 4'b0000, 19'd0});
    u_reports.expect_root(reports);
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("overflow", "both occasions reported");

    // Check every lane's counters. Lane 2 also dropped the section sent while its ingress was
    // off, and every other lane took that one whole.
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] good;
      logic [31:0] dropped;

      ring_read(6'(lane + 1), FIFO_OVERFLOWS_ADDRESS, value, status);
      ring_read(6'(lane + 1), SECTIONS_GOOD_ADDRESS, good, status);
      ring_read(6'(lane + 1), SECTIONS_DROPPED_ADDRESS, dropped, status);
      note("overflow", $sformatf("lane %0d: %0d overflows, %0d sections good, %0d dropped",
                                 lane, value, good, dropped));
      if (value === 32'h0)
        fail("overflow", $sformatf("lane %0d FIFO_OVERFLOWS 0 after the fast section", lane));
      if (good !== (lane == 2 ? 32'd1 : 32'd2) || dropped !== (lane == 2 ? 32'd2 : 32'd1))
        fail("overflow", $sformatf("lane %0d SECTIONS_GOOD %0d and SECTIONS_DROPPED %0d", lane,
                                   good, dropped));
    end
    check_idle();
    note("overflow", "overflow done");
  endtask

  // Send each section of seven short occasions twice, one copy after the other. The occasions
  // take the seven short regions of slot 0. The first copy claims its region, so the second
  // finds none armed: every lane drops and counts it, and each summary carries the dropped flag.
  task automatic run_duplicate(longint release_cycle);
    localparam int OCCASIONS = 7;
    logic [21:0]  key;
    logic [15:0]  unit;
    logic [63:0]  reports [$];
    logic [31:0]  good_before [8];
    logic [31:0]  dropped_before [8];
    logic [31:0]  good;
    logic [31:0]  dropped;
    logic [7:0]   status;

    for (int lane = 0; lane < 8; lane++) begin
      ring_read(6'(lane + 1), SECTIONS_GOOD_ADDRESS, good_before[lane], status);
      ring_read(6'(lane + 1), SECTIONS_DROPPED_ADDRESS, dropped_before[lane], status);
    end

    // Offer the occasions, then send each section twice back to back.
    unit = 16'((core_cycle - release_cycle) / UNIT_CYCLES);
    for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
      key = 22'h3_5c00 | 22'(occasion);
      u_descriptors.offer(short_descriptor(key, 10'(15 + 4 * occasion), unit + 16'd8));
    end
    wait (descriptors_done);
    core_cycles(ARM_WAIT_CYCLES);
    for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
      key = 22'h3_5c00 | 22'(occasion);
      push_zero_section(key);
      push_zero_section(key);
      reports.delete();
      reports.push_back({RPT_SUMMARY, key, 10'(15 + 4 * occasion), 7'd0, 4'b0001, 19'd0});
      u_reports.expect_root(reports);
    end
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("duplicate", "every occasion reported with the dropped flag");

    // Check that each lane took the first copies and dropped the second ones.
    for (int lane = 0; lane < 8; lane++) begin
      ring_read(6'(lane + 1), SECTIONS_GOOD_ADDRESS, good, status);
      ring_read(6'(lane + 1), SECTIONS_DROPPED_ADDRESS, dropped, status);
      if (good - good_before[lane] !== OCCASIONS || dropped - dropped_before[lane] !== OCCASIONS)
        fail("duplicate", $sformatf("lane %0d took %0d and dropped %0d of %0d sections", lane,
                                    good - good_before[lane], dropped - dropped_before[lane],
                                    2 * OCCASIONS));
    end
    check_idle();
    note("duplicate", "second copies dropped in every lane");
  endtask

  // Hold slot 0 with a long occasion whose section never comes, so that a short occasion of two
  // repetitions takes regions 8 and 9 of slot 1. Both sections must be taken, and the short
  // occasion completes with a clean summary while the long one misses its deadline.
  task automatic run_second_slot(longint release_cycle);
    logic [21:0]  holder_key;
    logic [21:0]  key;
    logic [15:0]  unit;
    logic [63:0]  reports [$];

    holder_key = 22'h0_5d5d;
    key = 22'h1_5d5d;
    unit = 16'((core_cycle - release_cycle) / UNIT_CYCLES);
    u_descriptors.offer(short_descriptor(holder_key, 10'd21, unit + 16'd2, 1'b1));
    u_descriptors.offer(short_descriptor(key, 10'd19, unit + 16'd6, 1'b0, 2));
    wait (descriptors_done);
    core_cycles(ARM_WAIT_CYCLES);

    // Send both repetitions, then wait for both summaries.
    push_zero_section(key, 1'b0, 0);
    push_zero_section(key, 1'b0, 1);
    reports.push_back({RPT_SUMMARY, key, 10'd19, 7'd0, 4'b0000, 19'd0});
    u_reports.expect_root(reports);
    reports.delete();
    reports.push_back({RPT_SUMMARY, holder_key, 10'd21, 7'd0, 4'b0010, 19'd0});
    u_reports.expect_root(reports);
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("second_slot", "two repetitions in slot 1 reported");

    // Give the release of the holder's tag time to end.
    core_cycles(200);
    check_idle();
  endtask

  // Let an occasion's deadline pass while its long section is still being written. The lanes
  // drop the rest of the section without EVT_DROP, so the summary carries the deadline flag
  // alone, and each lane counts the section as dropped.
  task automatic run_release_cut(longint release_cycle);
    logic [21:0]  key;
    logic [15:0]  unit;
    longint       deadline_cycle;
    logic [63:0]  reports [$];
    logic [31:0]  value;
    logic [7:0]   status;

    key = 22'h3_6b6b;
    unit = 16'((core_cycle - release_cycle) / UNIT_CYCLES + 2);
    deadline_cycle = release_cycle + longint'(unit) * UNIT_CYCLES;
    u_descriptors.offer(short_descriptor(key, 10'd11, unit, 1'b1));
    wait (descriptors_done);

    // Start the section so that the deadline falls about 300 cycles into its 700.
    wait (core_cycle >= deadline_cycle - RELEASE_CUT_LEAD_CYCLES);
    push_zero_section(key, 1'b1);
    reports.push_back({RPT_SUMMARY, key, 10'd11, 7'd0, 4'b0010, 19'd0});
    u_reports.expect_root(reports);
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("release", "occasion released while its section was written");

    ring_read(6'd1, SECTIONS_DROPPED_ADDRESS, value, status);
    if (value !== 32'd2)
      fail("release", $sformatf("lane 0 SECTIONS_DROPPED %0d, expected 2", value));
    check_idle();
  endtask

  // Take the time base to frame 15 with strobes, so that a deadline of frame 0 lies after the
  // frame count wraps. An occasion due then is served normally, and one with no section misses
  // its deadline only after the next strobe and one more time unit.
  task automatic run_deadline_wrap();
    logic [21:0]  served_key;
    logic [21:0]  missed_key;
    logic [63:0]  reports [$];

    for (int strobe = 0; strobe < 15; strobe++)
      strobe_cycles.push_back(core_cycle + 10 * strobe);
    wait (strobe_cycles.size() == 0);
    core_cycles(10);
    note("wrap", "time base in frame 15");

    served_key = 22'h0_7c7c;
    missed_key = 22'h1_7c7c;
    u_descriptors.offer(short_descriptor(served_key, 10'd13, 16'h0001));
    u_descriptors.offer(short_descriptor(missed_key, 10'd17, 16'h0001));
    // Leave time to arm the region, which waits for intake to finish with the second
    // descriptor.
    wait (descriptors_done);
    core_cycles(ARM_WAIT_CYCLES);
    push_zero_section(served_key);
    reports.push_back({RPT_SUMMARY, served_key, 10'd13, 7'd0, 4'b0000, 19'd0});
    u_reports.expect_root(reports);
    ring_cycles(1);
    wait (reports_complete && fronthaul_done0 && fronthaul_done1);
    note("wrap", "occasion due after the wrap served");

    // Wait a unit in frame 15, in which a report of the other occasion would be unexpected,
    // then wrap to frame 0. It misses its deadline one unit later.
    core_cycles(UNIT_CYCLES);
    reports.delete();
    reports.push_back({RPT_SUMMARY, missed_key, 10'd17, 7'd0, 4'b0010, 19'd0});
    u_reports.expect_root(reports);
    strobe_cycles.push_back(core_cycle);
    core_cycles(2);
    wait (reports_complete);
    note("wrap", "deadline missed after the wrap");

    // Give the release of the last tag time to end.
    core_cycles(200);
    check_idle();
  endtask

  // Apply one reset for its minimum length, starting now.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      begin
        wait (core_in_reset);
        foreach (u_descriptors.accepted[i])
          u_reports.abort_key(descriptor_key(u_descriptors.accepted[i]));
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fh_reset(int group);
    if (group == 0) begin
      @(negedge fh_clk0);
      fh_rst0_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(negedge fh_clk0);
      fh_rst0_n = 1'b1;
    end else begin
      @(negedge fh_clk1);
      fh_rst1_n = 1'b0;
      repeat (FH_RESET_CYCLES) @(negedge fh_clk1);
      fh_rst1_n = 1'b1;
    end
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Record where a fronthaul reset cuts the lanes of its group. Every lane must be in mid-section,
  // or the run can't show that the cut section is abandoned.
  task automatic record_cut(int group);
    int sent;
    int words;

    for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
      sent = group == 0 ? u_fronthaul0.sections_sent[lane] : u_fronthaul1.sections_sent[lane - 4];
      words = group == 0 ? u_fronthaul0.section_words[lane] : u_fronthaul1.section_words[lane - 4];
      cut_sent[lane] = sent;
      if (words == 0)
        fail("resets", $sformatf("lane %0d between sections at fh_rst%0d_n, so no section is cut",
                                 lane, group));
    end
  endtask

  // Tell whether the fronthaul has started the section after the one that the reset cut.
  function automatic bit next_section_started(int lane);
    int sent;
    int words;

    sent = lane < 4 ? u_fronthaul0.sections_sent[lane] : u_fronthaul1.sections_sent[lane - 4];
    words = lane < 4 ? u_fronthaul0.section_words[lane] : u_fronthaul1.section_words[lane - 4];
    return sent > cut_sent[lane] + 1 || (sent == cut_sent[lane] + 1 && words != 0);
  endfunction

  // Check that the lanes of a fronthaul group have abandoned the section that its reset cut and
  // counted it as dropped before their next section starts, and then take the next section whole.
  // STATUS bit 0 must be low and SECTIONS_DROPPED must count the cut section. Each register is
  // read from the four lanes in one burst, and the checks of the two groups take turns on the
  // ring, so that both reads end before the next section in this case. A read that ends after a
  // lane's next section has started can't show the abandonment, and fails.
  task automatic check_section_abandoned(int group);
    logic [31:0] busy [$];
    logic [31:0] dropped [$];

    abandon_lock.get(1);
    core_cycles(64);
    ring_read_lanes(4 * group, 4, STATUS_ADDRESS, busy);
    for (int index = 0; index < 4; index++) begin
      if (next_section_started(4 * group + index))
        fail("resets", $sformatf("lane %0d STATUS fetched after its next section started, so it can't show the abandonment",
                                 4 * group + index));
      else if (busy[index][0] !== 1'b0)
        fail("resets", $sformatf("lane %0d STATUS %08h after fh_rst%0d_n, with no word since",
                                 4 * group + index, busy[index], group));
    end
    ring_read_lanes(4 * group, 4, SECTIONS_DROPPED_ADDRESS, dropped);
    for (int index = 0; index < 4; index++) begin
      if (next_section_started(4 * group + index))
        fail("resets", $sformatf("lane %0d SECTIONS_DROPPED fetched after its next section started",
                                 4 * group + index));
      else if (dropped[index] !== 32'(CUT_DROPPED))
        fail("resets", $sformatf("lane %0d SECTIONS_DROPPED %0d after fh_rst%0d_n, expected %0d",
                                 4 * group + index, dropped[index], group, CUT_DROPPED));
    end
    abandon_lock.put(1);
    note("resets", $sformatf("abandonment of the cut section checked in lanes %0d-%0d", 4 * group,
                             4 * group + 3));

    // The next section's occasion is reported without the dropped flag only if every lane took
    // its section whole, and its results are checked bit for bit.
    if (u_reports.key_flagged(NEXT_KEY[group], FLAG_DROPPED))
      fail("resets", $sformatf("occasion %06h, next after fh_rst%0d_n, is expected with the dropped flag",
                               NEXT_KEY[group], group));
    while (!u_reports.key_done(NEXT_KEY[group]))
      core_cycles(16);
    note("resets", $sformatf("next section taken whole in lanes %0d-%0d, occasion %06h reported",
                             4 * group, 4 * group + 3, NEXT_KEY[group]));
  endtask

  // Each reset alone in mid-traffic, each followed by an access in the first cycle after it.
  task automatic run_resets();
    int sections_at_release [8];

    load_case({case_dir, "/resets"});
    reset_all();
    released = 1'b1;
    outputs_known_check = 1'b1;
    note("resets", "all resets released");
    u_reports.ready_percent = 85;
    fork
      wait_for_case();
      begin
        ring_cycles(RING_RELEASE_CYCLES);
        for (int node = 0; node < 9; node++)
          ring_configure(6'(node), node_value(node, 4));
        wait (core_cycle >= RING_RESET_AT);
        u_ring.send(RING_READ, 6'd4, SCRATCH_ADDRESS, 32'h0);
        ring_cycles(3);
        note("resets", "ring reset with a packet in flight");
        pulse_ring_reset();

        // The node is still held in the first cycle after release, so this packet is lost.
        u_ring.send(RING_WRITE, 6'd0, SCRATCH_ADDRESS, node_value(0, 6));
        ring_cycles(2 * RING_PACKET_BYTES + 16);
        if (u_ring.receive_cycle.size() != 0)
          fail("resets", "a packet sent in the first cycle after ring reset came back");
        ring_configure(6'd0, node_value(0, 5));
        ring_expect(6'd0, node_value(0, 5), "after the first write behind ring reset");
        for (int node = 1; node < 9; node++)
          ring_expect(6'(node), node_value(node, 4), "after ring reset");
        note("resets", "ring reset done");
      end
      begin
        wait (u_fronthaul0.sections_sent[0] == CUT_SECTION0 &&
              u_fronthaul0.section_words[0] == CUT_WORDS);
        note("resets", "fh_rst0_n in mid-section on lane 0");
        record_cut(0);
        pulse_fh_reset(0);
        @(posedge fh_clk0);
        #0.1;
        if (tone_valid[3:0] == 4'b0000)
          fail("resets", "no word on lanes 0-3 in the first cycle after fh_rst0_n");
        note("resets", "fh_rst0_n released");
        fork
          check_section_abandoned(0);
        join_none
        wait (u_fronthaul1.sections_sent[0] == CUT_SECTION1 &&
              u_fronthaul1.section_words[0] == CUT_TAIL_WORDS);
        note("resets", "fh_rst1_n in mid-section on lane 4");
        record_cut(1);
        pulse_fh_reset(1);
        @(posedge fh_clk1);
        #0.1;
        if (tone_valid[7:4] == 4'b0000)
          fail("resets", "no word on lanes 4-7 in the first cycle after fh_rst1_n");
        note("resets", "fh_rst1_n released");
        fork
          check_section_abandoned(1);
        join_none
        wait (u_fronthaul0.sections_sent[0] == CUT_SECTION_CORE &&
              u_fronthaul0.section_words[0] == CUT_WORDS);

        // Check that every root taken so far has been reported, since the reset forgives
        // whatever is still open.
        if (u_reports.open_roots(u_descriptors.accepted) != 0) begin
          fail("resets", $sformatf("%0d roots not reported before core_rst_n",
                                   u_reports.open_roots(u_descriptors.accepted)));
          u_reports.print_open();
        end
        note("resets", "core_rst_n in mid-traffic");
        pulse_core_reset();
        @(posedge core_clk);
        #0.1;
        if (!desc_valid)
          fail("resets", "no descriptor offered in the first cycle after core_rst_n");
        note("resets", "core_rst_n released");
        for (int lane = 0; lane < 4; lane++) begin
          sections_at_release[lane] = u_fronthaul0.sections_sent[lane];
          sections_at_release[lane + 4] = u_fronthaul1.sections_sent[lane];
        end
      end
    join
    check_idle();
    check_lane_counters(sections_at_release);
  endtask

  // Each reset at its minimum length, alone and all together, from a random start state, with
  // its release moved across the cycles of a transfer between clocks. Case traffic follows.
  task automatic run_reset_lengths();
    string folder;
    logic [31:0] value_back;
    logic [7:0]  status;

    folder = {case_dir, "/reset_lengths"};
    if (!file_exists({folder, "/descriptors.hex"}))
      folder = {case_dir, "/long_basic"};
    load_case(folder);

    // Release all resets together, each after its own minimum length.
    note("reset_lengths", "all resets at their minimum lengths");
    fork
      pulse_core_reset();
      pulse_fh_reset(0);
      pulse_fh_reset(1);
      pulse_ring_reset();
    join
    outputs_known_check = 1'b1;

    // Each pass starts a ring write (ring to core and back) and a burst of words on every lane
    // (fronthaul to core), then asserts a reset so that its release moves one cycle further
    // through the crossing. The core reset steps by four core cycles across the ring write's
    // handshake, which lasts about a ring cycle on the core side.
    for (int which = 0; which < 5; which++) begin
      for (int position = 0; position < RELEASE_POSITIONS; position++) begin
        fork
          u_ring.send(RING_WRITE, 6'(position % 9), SCRATCH_ADDRESS, node_value(position, 16));
          u_fronthaul0.send_junk(6);
          u_fronthaul1.send_junk(6);
        join
        case (which)
          0: begin
            ring_cycles(position);
            pulse_ring_reset();
          end
          1: begin
            repeat (position) @(posedge fh_clk0);
            pulse_fh_reset(0);
          end
          2: begin
            repeat (position) @(posedge fh_clk1);
            pulse_fh_reset(1);
          end
          3: begin
            core_cycles(CORE_POSITION_START + CORE_POSITION_STEP * position);
            pulse_core_reset();
          end
          default: begin
            ring_cycles(position);
            fork
              pulse_core_reset();
              pulse_fh_reset(0);
              pulse_fh_reset(1);
              pulse_ring_reset();
            join
          end
        endcase

        // Check that the ring reaches the registers again.
        ring_cycles(2 * RING_PACKET_BYTES + 16);
        ring_write_read(6'(which), SCRATCH_ADDRESS, node_value(which, position), status,
                        value_back, status);
        if (value_back !== node_value(which, position))
          fail("reset_lengths", $sformatf("node %0d SCRATCH %08h after %s at position %0d",
                                          which, value_back, RESET_NAMES[which], position));
      end
      note("reset_lengths", $sformatf("%s released in %0d positions",
                                      RESET_NAMES[which], RELEASE_POSITIONS));
    end

    // Release all together once more, then run the case.
    fork
      pulse_core_reset();
      pulse_fh_reset(0);
      pulse_fh_reset(1);
      pulse_ring_reset();
    join
    @(negedge core_clk);
    released = 1'b1;
    note("reset_lengths", "traffic after the resets");
    u_reports.ready_percent = 85;
    wait_for_case();
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "long_basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    seed_random(seed);

    // Bound each run at about three times its expected length, so that all runs together
    // stay inside the bench's time budget even when they all hang.
    case (test_name)
      "multi_root": watchdog_cycles = 300000;
      "workload", "overload", "resets", "reset_lengths": watchdog_cycles = 160000;
      "ring": watchdog_cycles = 160000;
      default: watchdog_cycles = 90000;
    endcase
    note("bench", $sformatf("test %s, seed %0d, core_clk period %f ns", test_name, seed,
                            period_ns));

    // Assert every reset before the first clock edge.
    #0.1;
    core_rst_n = 1'b0;
    fh_rst0_n = 1'b0;
    fh_rst1_n = 1'b0;
    ring_rst_n = 1'b0;

    case (test_name)
      "long_basic", "multi_root", "short_carriers", "restricted", "ingress_order",
      "repetitions": begin
        u_reports.ready_percent = 85;
        run_case({case_dir, "/", test_name});
      end
      "overload": begin
        u_reports.ready_percent = 85;
        fork
          run_case({case_dir, "/", test_name});
          begin
            wait (released && rpt_valid);
            u_reports.stall(OVERLOAD_STALL_CYCLES);
          end
        join
      end
      "workload": begin
        u_reports.ready_percent = 100;
        fork
          run_case({case_dir, "/", test_name});
          begin
            wait (u_fronthaul1.sections_sent[3] == WORKLOAD_STATUS_SECTION &&
                  u_fronthaul1.section_words[3] == WORKLOAD_STATUS_WORDS);
            check_lane_busy(7);
          end
        join
        print_throughput();
      end
      "resets":
        run_resets();
      "reset_lengths":
        run_reset_lengths();
      "ring":
        run_ring();
      default:
        fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

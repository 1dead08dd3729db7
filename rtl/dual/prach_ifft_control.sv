// Correlation and IFFT sequencing

module prach_ifft_control
  import prach_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // commands
  input  logic            start,
  input  logic            start_long,
  input  logic [3:0]      start_region,
  input  logic            exp_start,
  output logic            busy,
  output logic            long_sequence,

  // datapath handshake
  input  logic            pipeline_active,
  input  logic            write_request,
  output logic            correlating,
  output logic            correlate_issue,
  output logic [1:0]      correlate_position,
  output logic            correlate_zero,
  output logic            pass_end,
  output logic            pass_last_write,
  output logic            fused,
  output logic            fusing,
  output logic            fuse_partner,
  output logic            read_rebuild,
  output logic            read_window,
  output logic            read_window_second,
  output logic            side_live,
  output logic            exponent_ready,
  output logic [8:0]      twiddle_index,

  // tone slot reads
  output logic            slot_read,
  output logic            slot_select,
  output logic [7:0]      slot_address,

  // scratch banks
  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][7:0] bank_address,
  output logic            write_swap,
  output logic            read_pair,
  output logic            read_single,
  output logic            read_partner,
  output logic            read_swap,
  output logic            read_zero
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    DRAIN,
    STAGE,
    EXPONENT,
    READOUT,
    FINISH,
    FUSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  region;
  logic [9:0]  counter;
  logic [8:0]  write_count;
  logic [3:0]  stage;
  logic [8:0]  half_span;
  logic [3:0]  twiddle_shift;
  logic [8:0]  twiddle_delayed;
  logic        counter_last;
  logic        drained;
  logic        last_stage;
  logic        stage_step;
  logic        gap_done;
  logic [8:0]  write_span;
  logic        fuse_pair_write;
  logic        fuse_read;
  logic [8:0]  fuse_read_word;
  logic        side_read;
  logic [7:0]  side_read_address;
  logic [8:0]  twiddle_next;

  logic [8:0]  pair_word;
  logic [8:0]  partner_word;
  logic [8:0]  write_word;
  logic [8:0]  readout_word;
  logic [8:0]  correlate_word;
  logic [8:0]  written_pair_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]  written_partner_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  region_base;
  logic [7:0]  readout_group;
  logic        partner_zero;

  localparam int TONES_PER_CYCLE = CMUL_PER_LANE;

  // Cycles from a pass's last count to the next stage's first read with two multipliers. The
  // correlate pass must have written its last product, and a stage's first butterfly must meet
  // the range check of the previous stage's last write-back (see the engine's halving bypass).
  localparam logic [3:0] CORRELATE_GAP = 4'd8;
  localparam logic [3:0] STAGE_GAP = 4'd4;

  // The fused pass of a 1,024-point correlation with two multipliers: tones 0 to 327 two a
  // cycle, then tones 328 to 839 one a cycle, each with a stage-1 butterfly. Its last write-back
  // is range-checked 13 cycles after its last count, so stage 2 reads from 12 cycles after it,
  // on the parity that the write-backs leave free.
  localparam logic [9:0] FUSE_FIRST_TONES = 10'd164;
  localparam logic [9:0] FUSE_PARTNER_COUNT = 10'd184;
  localparam logic [3:0] FUSE_GAP = 4'd11;
  localparam logic [7:0] SIDE_LOWER_WORD = 8'd212;
  localparam logic [7:0] SIDE_UPPER_WORD = 8'd234;

  // insert a zero bit below the butterfly span into a pair index
  function automatic logic [8:0] spread(input logic [8:0] pair, input logic [8:0] span);
    logic [8:0] mask;
    mask = span - 9'd1;
    return ((pair & ~mask) << 1) | (pair & mask);
  endfunction

  // reverse the low bits of a bin group
  function automatic logic [7:0] reverse(input logic [7:0] value, input logic long_transform);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    if (!long_transform) begin
      result = {2'b00, result[7:2]};
    end
    return result;
  endfunction

  // count each phase of the correlation
  always_comb begin
    counter_last = 1'b0;
    case (state)
      CORRELATE: begin
        if (TONES_PER_CYCLE == 1) begin
          counter_last = counter == (long_sequence ? 10'(NZC_LONG) : 10'(NZC_SHORT));
        end else if (fused) begin
          counter_last = counter == FUSE_FIRST_TONES - 10'd1;
        end else begin
          counter_last = counter == (long_sequence ? 10'(NZC_LONG / 2) : 10'(NZC_SHORT / 2));
        end
      end
      FUSE: begin
        counter_last = counter == 10'(NFFT_LONG / 2 - 1);
      end
      STAGE, READOUT: begin
        counter_last = counter == (long_sequence ? 10'(NFFT_LONG / 2 - 1) : 10'(NFFT_SHORT / 2 - 1));
      end
      default: begin
        counter_last = 1'b0;
      end
    endcase
  end

  assign drained = !pipeline_active && (bank_enable == 2'b00);
  assign last_stage = stage == (long_sequence ? 4'd9 : 4'd7);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = CORRELATE;
        end
      end
      CORRELATE, STAGE: begin
        if (counter_last) begin
          state_next = (state == CORRELATE && fused) ? FUSE : DRAIN;
        end
      end
      FUSE: begin
        if (TONES_PER_CYCLE == 1) begin
          state_next = IDLE;
        end else if (counter_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (TONES_PER_CYCLE == 1) begin
          if (drained) begin
            state_next = (last_stage && !correlating) ? EXPONENT : STAGE;
          end
        end else begin
          if (last_stage && !correlating) begin
            if (pass_end) begin
              state_next = EXPONENT;
            end
          end else if (gap_done) begin
            state_next = STAGE;
          end
        end
      end
      EXPONENT: begin
        if (exp_start) begin
          state_next = READOUT;
        end
      end
      READOUT: begin
        if (counter_last) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (!pipeline_active) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else if (state_next != state) begin
      counter <= '0;
    end else if (state == CORRELATE || state == STAGE || state == READOUT || state == FUSE) begin
      counter <= counter + 10'd1;
    end
  end

  // hold the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_sequence <= 1'b0;
      region <= '0;
    end else if (start && state == IDLE) begin
      long_sequence <= start_long;
      region <= start_region;
    end
  end

  // step the stage at the end of each pass
  if (TONES_PER_CYCLE == 1) begin : g_pass_drained
    assign pass_end = state == DRAIN && drained;
    assign pass_last_write = 1'b0;
    assign stage_step = pass_end && state_next == STAGE;
    assign gap_done = 1'b0;
    assign write_span = half_span;
    assign fused = 1'b0;
    assign fusing = 1'b0;
    assign fuse_partner = 1'b0;
    assign fuse_pair_write = 1'b0;
    assign fuse_read = 1'b0;
    assign fuse_read_word = '0;
    assign side_read = 1'b0;
    assign side_read_address = '0;
    assign side_live = 1'b0;
    assign read_partner = 1'b0;
    assign read_rebuild = 1'b0;
    assign read_window = 1'b0;
    assign read_window_second = 1'b0;
    assign twiddle_next = 9'((counter[8:0] & ((half_span << 1) - 9'd1)) << twiddle_shift);
  end else begin : g_pass_overlapped
    logic [3:0] gap_count;
    logic [3:0] write_pass;
    logic [8:0] last_product;
    logic [8:0] last_pair;
    logic       write_last;

    // Passes overlap: the read side steps to the next stage after a fixed gap, while the write
    // side ends a pass at its last write-back. The block exponent takes the pass end.
    assign stage_step = state == DRAIN && state_next == STAGE;
    assign last_product = long_sequence ? 9'(NZC_LONG / 2) : 9'(NZC_SHORT / 2);
    assign last_pair = long_sequence ? 9'(NFFT_LONG / 4 - 1) : 9'(NFFT_SHORT / 4 - 1);
    assign write_last = write_request && write_count == ((write_pass == 4'd0) ? last_product : last_pair);
    assign pass_last_write = write_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap_count <= '0;
      end else if (state != DRAIN) begin
        gap_count <= '0;
      end else begin
        gap_count <= gap_count + 4'd1;
      end
    end

    assign gap_done = gap_count == (correlating ? (fused ? FUSE_GAP : CORRELATE_GAP) : STAGE_GAP) - 4'd1;

    // remember a fused correlation
    logic fused_register;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fused_register <= 1'b0;
      end else if (start && state == IDLE) begin
        fused_register <= start_long;
      end
    end

    assign fused = fused_register;
    assign fusing = state == FUSE;
    assign fuse_partner = counter >= FUSE_PARTNER_COUNT;
    assign fuse_pair_write = fused && write_pass == 4'd0 && write_count >= 9'(FUSE_FIRST_TONES);
    assign side_live = fused && busy && stage < 4'd3;

    // Read the partner words of the part with a partner 5 cycles after their even counts, so
    // that they meet the tone's product at the butterfly.
    logic [5:1] partner_pending;
    logic [8:0] fuse_partner_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partner_pending <= '0;
      end else begin
        partner_pending <= {partner_pending[4:1], fusing && fuse_partner && !counter[0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || (start && state == IDLE)) begin
        fuse_partner_word <= '0;
      end else if (partner_pending[5]) begin
        fuse_partner_word <= fuse_partner_word + 9'd1;
      end
    end

    assign fuse_read = partner_pending[5];
    assign fuse_read_word = fuse_partner_word;

    // Read stage 2's side words: the lower stream's word of a window 3 cycles before its first
    // read, the upper stream's 1 cycle before, and the first window's in the gap.
    logic [4:0] side_window;
    logic       window_lower;
    logic       window_upper;
    logic [8:0] lower_count;
    logic [8:0] upper_count;

    function automatic logic window_start(input logic [8:0] count);
      return !count[8] && (count[6:0] % 7'd6 == 7'd0);
    endfunction

    assign lower_count = 9'((counter + 10'd3) >> 1);
    assign upper_count = 9'((counter + 10'd1) >> 1);

    always_comb begin
      window_lower = 1'b0;
      window_upper = 1'b0;
      if (fused && state == DRAIN && correlating) begin
        window_lower = gap_count == FUSE_GAP - 4'd3;
        window_upper = gap_count == FUSE_GAP - 4'd1;
      end else if (fused && state == STAGE && stage == 4'd2 && counter[0]) begin
        window_lower = window_start(lower_count);
        window_upper = window_start(upper_count);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || (start && state == IDLE)) begin
        side_window <= '0;
      end else if (window_upper) begin
        side_window <= (side_window == 5'd21) ? 5'd0 : side_window + 5'd1;
      end
    end

    assign side_read = window_lower || window_upper;
    assign side_read_address = (window_upper ? SIDE_UPPER_WORD : SIDE_LOWER_WORD) + 8'(side_window);

    // Take a fused butterfly's twiddle 5 cycles after its count, so that it meets the butterfly's
    // difference at the first multiplier
    logic [5:1] fuse_pending;
    logic [8:0] fuse_twiddle_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fuse_pending <= '0;
      end else begin
        fuse_pending <= {fuse_pending[4:1], fusing};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || (start && state == IDLE)) begin
        fuse_twiddle_count <= '0;
      end else if (fuse_pending[5]) begin
        fuse_twiddle_count <= fuse_twiddle_count + 9'd1;
      end
    end

    always_comb begin
      if (fuse_pending[5]) begin
        if (fuse_twiddle_count < 9'(FUSE_PARTNER_COUNT)) begin
          twiddle_next = fuse_twiddle_count + 9'(2 * FUSE_FIRST_TONES);
        end else begin
          twiddle_next = fuse_twiddle_count - 9'(FUSE_PARTNER_COUNT);
        end
      end else begin
        twiddle_next = 9'((counter[8:0] & ((half_span << 1) - 9'd1)) << twiddle_shift);
      end
    end

    // mark the fused reads for the datapath, beside the bank accesses
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_partner <= 1'b0;
        read_rebuild <= 1'b0;
        read_window <= 1'b0;
        read_window_second <= 1'b0;
      end else begin
        read_partner <= fuse_read && !write_request;
        read_rebuild <= fused && stage == 4'd2 && state == STAGE && !counter[0] && !write_request;
        read_window <= fused && stage == 4'd2 && state == STAGE && !counter[0] && !write_request
                       && counter[7:1] % 7'd6 == 7'd0;
        read_window_second <= counter[8];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_end <= 1'b0;
      end else begin
        pass_end <= write_last;
      end
    end

    // follow the write side's pass and butterfly span
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pass <= '0;
        write_span <= '0;
      end else if (start && state == IDLE) begin
        write_pass <= '0;
        write_span <= start_long ? 9'd256 : 9'd64;
      end else if (pass_end) begin
        write_pass <= write_pass + ((fused && write_pass == 4'd0) ? 4'd2 : 4'd1);
        if (write_pass != 4'd0 || fused) begin
          write_span <= write_span >> 1;
        end
      end
    end

`ifndef SYNTHESIS
    // Judge the overlap only after the first reset, because a random start state breaks the
    // relations between the read and the write side. Synthesis leaves out this flag.
    logic reset_seen;

    initial begin
      reset_seen = 1'b0;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    // A stage's reads start while the previous stage still writes back. Check that at most two
    // write-backs are on their way, that no read takes their words, and that the first
    // butterfly, halved three cycles after its read, meets the previous pass's last range check.
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && state == STAGE && !counter[0] && fused && write_pass == 4'd0 && !pass_end) begin
        assert (stage == 4'd2 && counter == 10'd0 && write_count == last_product);
      end else if (reset_seen && rst_n && state == STAGE && !counter[0] && write_pass != stage && !pass_end) begin
        assert (write_pass == stage - 4'd1 && write_count >= last_pair - 9'd1);
        for (int k = 0; k < 2; k++) begin
          if (write_count + 9'(k) <= last_pair) begin
            assert (spread(write_count + 9'(k), write_span) != pair_word);
            assert (spread(write_count + 9'(k), write_span) != partner_word);
            assert ((spread(write_count + 9'(k), write_span) | write_span) != pair_word);
            assert ((spread(write_count + 9'(k), write_span) | write_span) != partner_word);
          end
        end
      end
      if (reset_seen && rst_n && state == STAGE && counter == 10'd3) begin
        assert (write_pass == stage || (write_pass == stage - 4'd1 && (write_last || pass_end)));
      end
    end
`endif
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlating <= 1'b0;
      stage <= '0;
      half_span <= '0;
    end else if (start && state == IDLE) begin
      correlating <= 1'b1;
      stage <= '0;
      half_span <= start_long ? 9'd256 : 9'd64;
    end else if (stage_step) begin
      correlating <= 1'b0;
      stage <= stage + ((fused && correlating) ? 4'd2 : 4'd1);
      if (!correlating || fused) begin
        half_span <= half_span >> 1;
      end
    end
  end

  // scale the twiddle step to the 1,024-point table
  assign twiddle_shift = long_sequence ? stage - 4'd1 : stage + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_ready <= 1'b0;
    end else begin
      exponent_ready <= pass_end && state_next == EXPONENT;
    end
  end

  // tone stream of the correlation
  assign correlate_issue = state == CORRELATE || fusing;
  assign correlate_position = (TONES_PER_CYCLE == 1 || fusing) ? counter[1:0] : {counter[0], 1'b0};
  assign correlate_zero = counter_last && (fusing || !fused);

  assign region_base = (region[2:0] == REGION_WHOLE_SLOT) ? 8'd0 : 8'(region[2:0]) * 8'(SHORT_REGION_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
      slot_select <= 1'b0;
      slot_address <= '0;
    end else begin
      slot_read <= 1'b0;
      if (state == CORRELATE) begin
        if (TONES_PER_CYCLE == 1) begin
          slot_read <= counter[1:0] == 2'd0;
          slot_address <= region_base + 8'(counter[9:2]);
        end else begin
          slot_read <= counter[0] == 1'b0;
          slot_address <= region_base + 8'(counter[9:1]);
        end
        slot_select <= region[3];
      end else if (fusing) begin
        slot_read <= counter[1:0] == 2'd0;
        slot_address <= region_base + 8'(FUSE_FIRST_TONES / 2) + 8'(counter[9:2]);
      end else if (side_read) begin
        slot_read <= 1'b1;
        slot_address <= side_read_address;
      end
    end
  end

  // scratch words of the read and write sides
  assign pair_word = spread(9'(counter[9:1]), half_span);
  assign partner_word = pair_word | half_span;
  // Skip the first stage's reads past the sequence. The correlation pass never writes those
  // words, and the datapath takes them as zero.
  assign partner_zero = (stage == 4'd1) && (partner_word >= (long_sequence ? 9'((NZC_LONG + 1) / 2) : 9'((NZC_SHORT + 1) / 2)));
  assign readout_group = reverse(counter[8:1], long_sequence);
  assign readout_word = {readout_group, counter[0]};

  assign correlate_word = write_count;
  assign written_pair_word = spread(fuse_pair_write ? {1'b0, write_count[7:0]} : write_count, write_span);
  assign written_partner_word = written_pair_word | write_span;
  assign write_word = (correlating && !fuse_pair_write) ? correlate_word : written_pair_word;
  assign write_swap = ^written_pair_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (pass_end || (start && state == IDLE)) begin
      write_count <= '0;
    end else if (write_request) begin
      write_count <= write_count + 9'd1;
    end
  end

  // Issue reads on even counts of a stage. Their write-backs come nine cycles later, on odd
  // counts, so each bank alternates between a read and a write and never sees both at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
      read_pair <= 1'b0;
      read_single <= 1'b0;
      read_swap <= 1'b0;
      read_zero <= 1'b0;
    end else begin
      bank_enable <= '0;
      bank_write <= '0;
      read_pair <= 1'b0;
      read_single <= 1'b0;
      if (write_request && correlating && !fuse_pair_write) begin
        bank_enable[^write_word] <= 1'b1;
        bank_write[^write_word] <= 1'b1;
        bank_address[^write_word] <= write_word[8:1];
      end else if (write_request) begin
        bank_enable <= 2'b11;
        bank_write <= 2'b11;
        bank_address[^written_pair_word] <= written_pair_word[8:1];
        bank_address[!(^written_pair_word)] <= written_partner_word[8:1];
      end else if (state == STAGE && !counter[0]) begin
        bank_enable[^pair_word] <= 1'b1;
        bank_enable[!(^pair_word)] <= !partner_zero;
        bank_address[^pair_word] <= pair_word[8:1];
        bank_address[!(^pair_word)] <= partner_word[8:1];
        read_pair <= 1'b1;
        read_swap <= ^pair_word;
        read_zero <= partner_zero;
      end else if (fuse_read) begin
        bank_enable[^fuse_read_word] <= 1'b1;
        bank_address[^fuse_read_word] <= fuse_read_word[8:1];
        read_swap <= ^fuse_read_word;
        read_zero <= 1'b0;
      end else if (state == READOUT) begin
        bank_enable[^readout_word] <= 1'b1;
        bank_address[^readout_word] <= readout_word[8:1];
        read_single <= 1'b1;
        read_swap <= ^readout_word;
        read_zero <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Judge the port rule only after the first reset, because a random start state leaves the
  // write side and the read side unrelated. Synthesis leaves out this flag.
  logic reset_observed;

  initial begin
    reset_observed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_observed <= 1'b1;
    end
  end

  // a write-back never meets a read issue
  always_ff @(posedge clk) begin
    if (reset_observed && rst_n) begin
      assert (!(write_request && state == STAGE && !counter[0]));
      assert (!(write_request && fuse_read));
      assert (!(side_read && (state == CORRELATE || fusing)));
    end
  end
`endif

  // align the twiddle index with the second butterfly stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_delayed <= '0;
      twiddle_index <= '0;
    end else begin
      twiddle_delayed <= twiddle_next;
      twiddle_index <= twiddle_delayed;
    end
  end

endmodule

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
    FINISH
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
        end else begin
          counter_last = counter == (long_sequence ? 10'(NZC_LONG / 2) : 10'(NZC_SHORT / 2));
        end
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
    end else if (state == CORRELATE || state == STAGE || state == READOUT) begin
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
    assign write_last = write_request && write_count == (correlating ? last_product : last_pair);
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

    assign gap_done = gap_count == (correlating ? CORRELATE_GAP : STAGE_GAP) - 4'd1;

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
        write_pass <= write_pass + 4'd1;
        if (write_pass != 4'd0) begin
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
      if (reset_seen && rst_n && state == STAGE && !counter[0] && write_pass != stage && !pass_end) begin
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
      stage <= stage + 4'd1;
      if (!correlating) begin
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
  assign correlate_issue = state == CORRELATE;
  assign correlate_position = (TONES_PER_CYCLE == 1) ? counter[1:0] : {counter[0], 1'b0};
  assign correlate_zero = counter_last;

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
  assign written_pair_word = spread(write_count, write_span);
  assign written_partner_word = written_pair_word | write_span;
  assign write_word = correlating ? correlate_word : written_pair_word;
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
      if (write_request && correlating) begin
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
    end
  end
`endif

  // align the twiddle index with the second butterfly stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_delayed <= '0;
      twiddle_index <= '0;
    end else begin
      twiddle_delayed <= 9'((counter[8:0] & ((half_span << 1) - 9'd1)) << twiddle_shift);
      twiddle_index <= twiddle_delayed;
    end
  end

endmodule

// Section decompressor

module prach_decompressor
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ingress_enable,
  input  logic                          word_valid,
  input  logic [63:0]                   word_data,
  input  logic                          word_last,
  input  logic                          word_abort,
  output logic                          word_ready,
  input  logic                          fh_abort,
  input  logic [7:0]                    tag_valid,
  input  logic [8*KEY_BITS-1:0]         tag_key,
  input  logic [7:0]                    tag_long,
  input  logic [15:0]                   region_armed,
  input  logic [16*TAG_BITS-1:0]        region_tag,
  input  logic [16*REP_BITS-1:0]        region_rep,
  input  logic                          release_valid,
  input  logic [TAG_BITS-1:0]           release_tag,
  output logic                          claim_valid,
  output logic [REGION_BITS-1:0]        claim_region,
  output logic                          write_valid,
  output logic [8:0]                    write_address,
  output logic [127:0]                  write_data,
  output logic                          write_flush,
  input  logic                          write_done,
  output logic                          event_valid,
  output logic [EVT_OP_BITS-1:0]        event_op,
  output logic [EVT_DATA_BITS-1:0]      event_data,
  output logic                          section_good,
  output logic                          section_dropped,
  output logic                          busy
);

  localparam logic [2:0] WRITE_CREDITS = 3'd4;
  localparam logic [7:0] GROUPS_LONG = 8'(NZC_LONG / 4 + 1);
  localparam logic [7:0] GROUPS_SHORT = 8'(NZC_SHORT / 4 + 1);
  localparam logic [7:0] PRBS_LONG = 8'((NZC_LONG + 11) / 12);
  localparam logic [7:0] PRBS_SHORT = 8'((NZC_SHORT + 11) / 12);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    DECIDE,
    BODY,
    TAIL,
    SKIP,
    DRAIN
  } state_t;

  state_t state;

  // header and lookup
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]            header;
  // verilator lint_on UNUSEDSIGNAL
  logic                   header_clk;
  logic                   header_load;
  logic                   header_last;
  logic                   header_enable;
  logic                   aborted;
  logic [1:0]             lookup_stage;
  logic [KEY_BITS-1:0]    header_key;
  logic [REP_BITS-1:0]    header_rep;
  logic [7:0]             header_prbs;
  logic [3:0]             header_width;
  logic [3:0]             header_method;

  logic [7:0]             key_hit;
  logic [15:0]            region_match;
  logic                   width_ok;
  logic                   method_ok;
  logic                   bfp_found;
  logic [4:0]             width_found;
  logic                   prbs_long_ok;
  logic                   prbs_short_ok;
  logic [15:0]            region_hit;
  logic [TAG_BITS-1:0]    tag_found;
  logic                   tag_live;
  logic                   long_found;
  logic [REGION_BITS-1:0] region_found;
  logic                   region_ok;
  logic                   length_ok;
  logic [7:0]             released_mask;
  logic [7:0]             release_onehot;

  // section
  logic [TAG_BITS-1:0]    section_tag;
  logic [REP_BITS-1:0]    section_rep;
  logic                   section_bfp;
  logic [4:0]             section_width;
  logic [8:0]             group_bits;
  logic [8:0]             group_address;
  logic [7:0]             groups_left;
  logic [1:0]             phase;
  logic                   owner_valid;
  logic [TAG_BITS-1:0]    owner_tag;
  logic [2:0]             credits;

  // bit buffer
  logic [3:0][63:0]       buffer_word;
  logic [3:0]             buffer_clk;
  logic [3:0]             buffer_load;
  logic [1:0]             buffer_write_index;
  logic [2:0]             occupancy;
  logic [8:0]             avail;
  logic [7:0]             read_position;
  logic                   last_seen;

  // decisions of this cycle
  logic                   release_hit;
  logic                   cancel;
  logic                   taken_last;
  logic                   exponent_step;
  logic [8:0]             need_bits;
  logic                   step;
  logic                   group_step;
  logic                   load;
  logic [7:0]             consume;
  logic [1:0]             freed;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]             offset_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic                   accept;
  logic                   discard;
  logic                   drop_event;
  logic                   ready_event;
  logic                   cut_short;
  logic                   abort_section;
  logic                   event_next;
  logic [EVT_OP_BITS-1:0] event_op_next;
  logic                   decide_released;
  logic                   no_body;

  // unpack pipeline
  logic                   stage1_valid;
  logic                   stage1_exponent;
  logic                   stage1_final;
  logic [8:0]             stage1_address;
  logic [5:0]             stage1_offset;
  logic [191:0]           stage1_window;
  logic                   stage1_clk;
  logic                   stage2_valid;
  logic                   stage2_exponent;
  logic                   stage2_final;
  logic [8:0]             stage2_address;
  logic [127:0]           stage2_window;
  logic                   stage2_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [191:0]           stage2_shifted;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]             block_exponent;
  logic                   stage3_valid;
  logic                   stage3_final;
  logic [8:0]             stage3_address;
  logic [3:0]             stage3_exponent;
  logic [15:0]            stage3_mantissa [8];
  logic                   stage3_clk;
  logic [15:0]            field [8];
  logic [15:0]            tone_value [8];
  logic                   write_clk;

  // field views of the header
  assign header_key = header[HDR_KEY_LSB +: KEY_BITS];
  assign header_rep = header[HDR_REP_LSB +: REP_BITS];
  assign header_prbs = header[HDR_PRB_LSB +: 8];
  assign header_width = header[HDR_WIDTH_LSB +: 4];
  assign header_method = header[HDR_METHOD_LSB +: 4];

  assign release_onehot = release_valid ? (8'd1 << release_tag) : 8'd0;

  // a release of the section's own tag cancels its writes
  assign release_hit = release_valid & owner_valid & (release_tag == owner_tag);
  assign cancel = release_hit & ((state == BODY) | (state == TAIL) | (state == DRAIN));

  // A word taken in the cycle of a cancel can be the section's last, and then
  // nothing is left to skip.
  assign taken_last = word_valid & word_ready & word_last;

  // pop a header
  assign header_load = (state == IDLE) & word_valid;

  prach_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= word_data;
  end

  // match the key against live tags and the repetition against armed regions
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 8; tag++) begin
      key_hit[tag] <= tag_valid[tag] & (tag_key[tag*KEY_BITS +: KEY_BITS] == header_key);
    end
    for (int region = 0; region < 16; region++) begin
      region_match[region] <= region_armed[region] & (region_rep[region*REP_BITS +: REP_BITS] == header_rep);
    end
    width_ok <= (header_width == 4'd0) | (header_width == 4'd8) | (header_width == 4'd9)
              | (header_width == 4'd12) | (header_width == 4'd14);
    method_ok <= (header_method == 4'd0) | (header_method == 4'd1);
    bfp_found <= (header_method == 4'd1);
    width_found <= ((header_width == 4'd0) || (header_method == 4'd0)) ? 5'd16 : {1'b0, header_width};
    prbs_long_ok <= (header_prbs >= PRBS_LONG);
    prbs_short_ok <= (header_prbs >= PRBS_SHORT);
  end

  // resolve the tag, then the region of that tag
  always_ff @(posedge clk) begin
    tag_live <= |key_hit;
    tag_found <= '0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (key_hit[tag]) begin
        tag_found <= TAG_BITS'(tag);
      end
    end
    for (int region = 0; region < 16; region++) begin
      region_hit[region] <= region_match[region] & key_hit[region_tag[region*TAG_BITS +: TAG_BITS]];
    end
  end

  always_ff @(posedge clk) begin
    long_found <= tag_long[tag_found];
    region_ok <= |region_hit;
    region_found <= '0;
    for (int region = 15; region >= 0; region--) begin
      if (region_hit[region]) begin
        region_found <= REGION_BITS'(region);
      end
    end
  end

  assign length_ok = long_found ? prbs_long_ok : prbs_short_ok;
  assign decide_released = released_mask[tag_found] | (release_valid & (release_tag == tag_found));
  assign no_body = header_last | aborted;

  // choose the section's fate
  always_comb begin
    accept = 1'b0;
    discard = 1'b0;
    drop_event = 1'b0;
    if (state == DECIDE) begin
      if (!header_enable || !tag_live || decide_released) begin
        discard = 1'b1;
      end else if (!width_ok || !method_ok || !length_ok || !region_ok || no_body) begin
        discard = 1'b1;
        drop_event = 1'b1;
      end else if (credits == WRITE_CREDITS) begin
        accept = 1'b1;
      end
    end
  end

  // step through the body: one exponent byte, then three groups of four tones a PRB
  assign exponent_step = section_bfp & (phase == 2'd0);
  assign need_bits = exponent_step ? 9'd8 : group_bits;
  assign step = (state == BODY) & ~cancel & (avail >= need_bits) & (exponent_step | (credits != 3'd0));
  assign group_step = step & ~exponent_step;
  assign consume = step ? need_bits[7:0] : 8'd0;
  assign offset_sum = {2'b0, read_position[5:0]} + consume;
  assign freed = offset_sum[7:6];
  assign load = (state == BODY) & word_valid & ~word_abort & ~last_seen & (occupancy != 3'd4);

  // stop short when the last word is in and the next step lacks bits
  assign cut_short = (state == BODY) & last_seen & (avail < need_bits);

  // Once the last word is in, a marked word or a fronthaul reset belongs to
  // the next section, so only a section still arriving is aborted.
  assign abort_section = (((state == BODY) & ~last_seen) | (state == TAIL)) & (fh_abort | (word_valid & word_abort));
  assign ready_event = (state == DRAIN) & ~cancel & (credits == WRITE_CREDITS);

  always_comb begin
    event_next = 1'b0;
    event_op_next = EVT_READY;
    if (ready_event) begin
      event_next = 1'b1;
    end else if (!cancel && (abort_section || cut_short)) begin
      event_next = 1'b1;
      event_op_next = EVT_DROP;
    end else if (drop_event) begin
      event_next = 1'b1;
      event_op_next = EVT_DROP;
    end
  end

  always_comb begin
    word_ready = 1'b0;
    case (state)
      IDLE: word_ready = 1'b1;
      BODY: word_ready = load;
      TAIL: word_ready = ~word_abort & ~fh_abort;
      SKIP: word_ready = ~word_abort;
      default: word_ready = 1'b0;
    endcase
  end

  // section state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lookup_stage <= '0;
      header_last <= 1'b0;
      header_enable <= 1'b0;
      aborted <= 1'b0;
      released_mask <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (word_valid) begin
            state <= LOOKUP;
            header_last <= word_last;
            header_enable <= ingress_enable;
            aborted <= 1'b0;
            lookup_stage <= '0;
            released_mask <= '0;
          end
        end
        LOOKUP: begin
          lookup_stage <= lookup_stage + 2'd1;
          if (lookup_stage == 2'd2) begin
            state <= DECIDE;
          end
          released_mask <= released_mask | release_onehot;
          aborted <= aborted | fh_abort;
        end
        DECIDE: begin
          released_mask <= released_mask | release_onehot;
          aborted <= aborted | fh_abort;
          if (discard) begin
            state <= no_body ? IDLE : SKIP;
          end else if (accept) begin
            state <= BODY;
          end
        end
        BODY: begin
          if (cancel) begin
            state <= (last_seen || taken_last) ? IDLE : SKIP;
          end else if (abort_section || cut_short) begin
            state <= IDLE;
          end else if (group_step && groups_left == 8'd1) begin
            state <= (last_seen || (load && word_last)) ? DRAIN : TAIL;
          end
        end
        TAIL: begin
          if (cancel) begin
            state <= taken_last ? IDLE : SKIP;
          end else if (abort_section) begin
            state <= IDLE;
          end else if (word_valid && word_last) begin
            state <= DRAIN;
          end
        end
        SKIP: begin
          if (fh_abort || (word_valid && (word_abort || word_last))) begin
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (cancel || ready_event) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // take the section on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner_tag <= '0;
      section_tag <= '0;
      section_rep <= '0;
      section_bfp <= 1'b0;
      section_width <= 5'd16;
      group_bits <= 9'd128;
      group_address <= '0;
      groups_left <= '0;
      phase <= '0;
    end else begin
      if (state == DECIDE) begin
        section_tag <= tag_found;
        section_rep <= header_rep;
      end
      if (accept) begin
        owner_valid <= 1'b1;
        owner_tag <= tag_found;
        section_bfp <= bfp_found;
        section_width <= width_found;
        group_bits <= {1'b0, width_found, 3'd0};
        groups_left <= long_found ? GROUPS_LONG : GROUPS_SHORT;
        phase <= bfp_found ? 2'd0 : 2'd1;
        if (region_found[2:0] == REGION_WHOLE_SLOT) begin
          group_address <= {region_found[3], 8'd0};
        end else begin
          group_address <= {region_found[3], 8'(region_found[2:0] * SHORT_REGION_WORDS)};
        end
      end else if (step) begin
        phase <= (phase == 2'd3) ? (section_bfp ? 2'd0 : 2'd1) : phase + 2'd1;
        if (group_step) begin
          group_address <= group_address + 9'd1;
          groups_left <= groups_left - 8'd1;
        end
      end
      if (release_hit && !accept) begin
        owner_valid <= 1'b0;
      end
    end
  end

  // write credits: one for every group in the pipeline or the slot write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= WRITE_CREDITS;
    end else if (release_hit) begin
      credits <= WRITE_CREDITS;
    end else begin
      credits <= credits - {2'b0, group_step} + {2'b0, write_done};
    end
  end

  // bit buffer of four words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_index <= '0;
      occupancy <= '0;
      avail <= '0;
      read_position <= '0;
      last_seen <= 1'b0;
    end else if (accept) begin
      buffer_write_index <= '0;
      occupancy <= '0;
      avail <= '0;
      read_position <= '0;
      last_seen <= 1'b0;
    end else if (state == BODY) begin
      if (load) begin
        buffer_write_index <= buffer_write_index + 2'd1;
        last_seen <= word_last;
      end
      occupancy <= occupancy + {2'b0, load} - {1'b0, freed};
      avail <= avail + {2'b0, load, 6'd0} - {1'b0, consume};
      read_position <= read_position + consume;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_buffer
    assign buffer_load[index] = load & (buffer_write_index == index[1:0]);

    prach_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[index]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[index])
    );

    logic [63:0] word;

    always_ff @(posedge buffer_clk[index]) begin
      word <= word_data;
    end

    assign buffer_word[index] = word;
  end

  // claim the region, report the outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_region <= '0;
      event_valid <= 1'b0;
      event_op <= '0;
      event_data <= '0;
      section_good <= 1'b0;
      section_dropped <= 1'b0;
    end else begin
      claim_valid <= accept;
      claim_region <= region_found;
      event_valid <= event_next;
      event_op <= event_op_next;
      if (state == DECIDE) begin
        event_data <= {1'b0, header_rep, tag_found};
      end else begin
        event_data <= {1'b0, section_rep, section_tag};
      end
      section_good <= ready_event;
      section_dropped <= discard | cancel | (~cancel & (abort_section | cut_short));
    end
  end

  assign busy = (state != IDLE);
  assign write_flush = release_hit;

  // stage 1: pick the three words under the read position
  prach_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_window <= {buffer_word[read_position[7:6]],
                      buffer_word[read_position[7:6] + 2'd1],
                      buffer_word[read_position[7:6] + 2'd2]};
    stage1_offset <= read_position[5:0];
    stage1_exponent <= exponent_step;
    stage1_address <= group_address;
    stage1_final <= (groups_left == 8'd1);
  end

  // stage 2: align the step's first bit to bit 127
  assign stage2_shifted = stage1_window << stage1_offset;

  prach_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_window <= stage2_shifted[191:64];
    stage2_exponent <= stage1_exponent;
    stage2_address <= stage1_address;
    stage2_final <= stage1_final;
  end

  // stage 3: split the mantissas for the section's width
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (section_width)
        5'd8: field[j] = {{8{stage2_window[127 - 8*j]}}, stage2_window[127 - 8*j -: 8]};
        5'd9: field[j] = {{7{stage2_window[127 - 9*j]}}, stage2_window[127 - 9*j -: 9]};
        5'd12: field[j] = {{4{stage2_window[127 - 12*j]}}, stage2_window[127 - 12*j -: 12]};
        5'd14: field[j] = {{2{stage2_window[127 - 14*j]}}, stage2_window[127 - 14*j -: 14]};
        default: field[j] = stage2_window[127 - 16*j -: 16];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_exponent <= '0;
    end else if (accept) begin
      block_exponent <= '0;
    end else if (stage2_valid && stage2_exponent) begin
      block_exponent <= stage2_window[123:120];
    end
  end

  prach_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_mantissa <= field;
    stage3_exponent <= block_exponent;
    stage3_address <= stage2_address;
    stage3_final <= stage2_final;
  end

  // stage 4: shift by the exponent and saturate to 16 bits
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tone_value[j] = saturate_shift(stage3_mantissa[j], stage3_exponent);
    end
  end

  prach_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The sequence length is 3 mod 4 for both formats, so the fourth tone of
  // the final group is past N_ZC and is written as zero.
  always_ff @(posedge write_clk) begin
    write_address <= stage3_address;
    for (int j = 0; j < 4; j++) begin
      if (stage3_final && j == 3) begin
        write_data[32*j +: 32] <= '0;
      end else begin
        write_data[32*j +: 32] <= {tone_value[2*j + 1], tone_value[2*j]};
      end
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n || release_hit) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= step;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid & ~stage2_exponent;
      write_valid <= stage3_valid;
    end
  end

  function automatic logic [15:0] saturate_shift(input logic [15:0] mantissa, input logic [3:0] shift);
    logic [30:0] wide;
    wide = {{15{mantissa[15]}}, mantissa} << shift;
    if (wide[30:15] == {16{wide[30]}}) begin
      return wide[15:0];
    end else begin
      return wide[30] ? 16'h8000 : 16'h7fff;
    end
  endfunction

endmodule

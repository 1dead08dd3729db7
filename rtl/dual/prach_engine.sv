// Correlation and IFFT engine

module prach_engine
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_long,
  input  logic [3:0]   start_region,
  input  logic [9:0]   start_uinv,
  output logic         slot_read,
  output logic         slot_select,
  output logic [7:0]   slot_address,
  input  logic [127:0] slot_data,
  output logic         slot_write,
  output logic [127:0] slot_write_data,
  output logic         side_live,
  input  logic         side_stop,
  output logic         exp_valid,
  output logic [3:0]   exp_value,
  input  logic         exp_start,
  input  logic [3:0]   exp_common,
  output logic         prof_valid,
  output logic [47:0]  prof_data,
  output logic         busy
);

  localparam int TONES = CMUL_PER_LANE;

  logic                  engine_clk;
  logic                  long_sequence;
  logic                  pipeline_active;
  logic                  write_request;
  logic                  correlating;
  logic                  correlate_issue;
  logic [1:0]            correlate_position;
  logic                  correlate_zero;
  logic                  pass_end;
  // verilator lint_off UNUSEDSIGNAL
  logic                  pass_last_write;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]            twiddle_index;
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][7:0]       bank_address;
  logic [1:0][63:0]      bank_write_data;
  logic [1:0][63:0]      bank_read_data;
  logic                  write_swap;
  logic                  read_pair;
  logic                  read_single;
  logic                  read_swap;
  logic                  read_zero;
  logic                  halve;
  logic                  butterfly_halve;
  logic [3:0]            exponent;
  logic                  out_of_range;
  logic [3:0]            exponent_gap;

  // fused pass
  logic                  fused;
  logic                  fusing;
  logic                  fuse_partner;
  logic                  read_partner;
  logic                  read_rebuild;
  logic                  read_window;
  logic                  read_window_second;
  logic [7:0]            control_slot_address;
  logic                  side_bits_live;
  logic [14:1]           fuse_valid;
  logic                  partner_valid_1;
  logic                  weight_twiddle;
  logic                  butterfly_replace;
  logic [31:0]           sum_next;
  logic                  write_correlate;
  logic                  exponent_check;
  logic                  exponent_out_of_range;
  logic [31:0]           product_written;
  logic                  round_first;
  logic signed [1:0]     difference_parity_re;
  logic signed [1:0]     difference_parity_im;
  logic signed [15:0]    halved_re;
  logic signed [15:0]    halved_im;
  logic                  side_write;
  logic [7:0]            side_write_address;

  // tone stream
  logic [5:1]            tone_valid;
  logic                  reference_advance;
  logic [5:1][1:0]       tone_position;
  logic [4:1]            tone_zero;
  logic [2:1]            slot_pending;
  logic [127:0]          tone_word;
  logic [TONES-1:0][31:0] tone_selected;
  logic [31:0]           second_tone;

  // reference stream
  logic [TONES-1:0][8:0] reference_index;
  logic [TONES-1:0]      reference_negate;
  logic [TONES-1:0]      table_negate;
  logic signed [15:0]    table_cosine [TONES];
  logic [14:0]           table_sine [TONES];
  logic signed [15:0]    weight_re [TONES];
  logic signed [15:0]    weight_im [TONES];

  // scratch read stream
  logic                  pair_valid_1;
  logic                  single_valid_1;
  logic                  swap_1;
  logic                  zero_1;
  logic                  pair_valid_2;
  logic                  pair_valid_3;
  logic                  single_valid_2;
  logic [63:0]           word_a;
  logic [63:0]           word_b;
  logic                  butterfly_valid;
  logic                  butterfly_phase;
  logic [2:1]            butterfly_pair;
  logic [2:1]            butterfly_single;
  logic [2:1]            butterfly_phases;
  logic signed [15:0]    stage_a_re;
  logic signed [15:0]    stage_a_im;
  logic signed [15:0]    stage_b_re;
  logic signed [15:0]    stage_b_im;
  logic signed [15:0]    butterfly_a_re;
  logic signed [15:0]    butterfly_a_im;
  logic signed [15:0]    butterfly_b_re;
  logic signed [15:0]    butterfly_b_im;
  logic signed [16:0]    sum_re;
  logic signed [16:0]    sum_im;
  logic signed [16:0]    difference_re;
  logic signed [16:0]    difference_im;
  logic [3:1][31:0]      sum_delayed;
  logic signed [15:0]    twiddle_re;
  logic signed [15:0]    twiddle_im;

  // multiplier stream
  logic                  multiply_valid;
  logic                  multiply_phase;
  logic                  fuse_odd_multiply;
  logic [3:1]            product_valid;
  logic [3:1]            product_phase;
  logic signed [16:0]    multiply_x_re [TONES];
  logic signed [16:0]    multiply_x_im [TONES];
  logic signed [15:0]    multiply_w_re [TONES];
  logic signed [15:0]    multiply_w_im [TONES];
  logic signed [16:0]    product_re [TONES];
  logic signed [16:0]    product_im [TONES];
  logic signed [15:0]    halved_product_re [TONES];
  logic signed [15:0]    halved_product_im [TONES];
  logic [31:0]           held_product;
  logic [31:0]           held_sum;
  logic [63:0]           write_word_a;
  logic [63:0]           write_word_b;

  // power stream
  logic [4:1]            power_valid;
  logic [23:0]           first_bin;
  logic [23:0]           second_bin;

  // gate the engine clock while idle
  prach_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy || start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  prach_ifft_control u_control (
    .clk                (engine_clk),
    .rst_n              (rst_n),
    .start              (start),
    .start_long         (start_long),
    .start_region       (start_region),
    .exp_start          (exp_start),
    .busy               (busy),
    .long_sequence      (long_sequence),
    .pipeline_active    (pipeline_active),
    .write_request      (write_request),
    .correlating        (correlating),
    .correlate_issue    (correlate_issue),
    .correlate_position (correlate_position),
    .correlate_zero     (correlate_zero),
    .pass_end           (pass_end),
    .pass_last_write    (pass_last_write),
    .fused              (fused),
    .fusing             (fusing),
    .fuse_partner       (fuse_partner),
    .read_rebuild       (read_rebuild),
    .read_window        (read_window),
    .read_window_second (read_window_second),
    .side_live          (side_bits_live),
    .exponent_ready     (exp_valid),
    .twiddle_index      (twiddle_index),
    .slot_read          (slot_read),
    .slot_select        (slot_select),
    .slot_address       (control_slot_address),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .write_swap         (write_swap),
    .read_pair          (read_pair),
    .read_single        (read_single),
    .read_partner       (read_partner),
    .read_swap          (read_swap),
    .read_zero          (read_zero)
  );

  // track the tone stream
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      tone_valid <= '0;
      slot_pending <= '0;
    end else begin
      tone_valid <= {tone_valid[4:1], correlate_issue};
      slot_pending <= {slot_pending[1], slot_read};
    end
  end

  always_ff @(posedge engine_clk) begin
    tone_position <= {tone_position[4:1], correlate_position};
    tone_zero <= {tone_zero[3:1], correlate_zero};
  end

  // capture the slot word
  always_ff @(posedge engine_clk) begin
    if (slot_pending[2]) begin
      tone_word <= slot_data;
    end
  end

  // select the tones of this cycle, with the pad tone after the sequence as zero
  always_comb begin
    for (int i = 0; i < TONES; i++) begin
      if (tone_zero[4] && i == TONES - 1) begin
        tone_selected[i] = '0;
      end else begin
        tone_selected[i] = tone_word[32 * (32'(tone_position[4]) + i) +: 32];
      end
    end
  end

  // generate the reference
  prach_root_gen #(
    .TONES (TONES)
  ) u_root_gen (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .init          (start && !busy),
    .long_sequence (start_long),
    .uinv          (start_uinv),
    .advance       (reference_advance),
    .index         (reference_index),
    .negate        (reference_negate)
  );

  for (genvar i = 0; i < TONES; i++) begin : g_reference
    prach_zc_table u_table (
      .clk           (engine_clk),
      .long_sequence (long_sequence),
      .index         (reference_index[i]),
      .cosine        (table_cosine[i]),
      .sine          (table_sine[i])
    );

    always_ff @(posedge engine_clk) begin
      table_negate[i] <= reference_negate[i];
    end

    // load the conjugate reference, or the twiddle on the shared multiplier
    always_ff @(posedge engine_clk) begin
      if (i == 0 && weight_twiddle) begin
        weight_re[i] <= twiddle_re;
        weight_im[i] <= twiddle_im;
      end else if (i != 0 && fuse_valid[4] && !tone_position[4][0]) begin
        weight_re[i] <= table_cosine[0];
        if (table_negate[0]) begin
          weight_im[i] <= $signed({1'b0, table_sine[0]});
        end else begin
          weight_im[i] <= -$signed({1'b0, table_sine[0]});
        end
      end else begin
        weight_re[i] <= table_cosine[i];
        if (table_negate[i]) begin
          weight_im[i] <= $signed({1'b0, table_sine[i]});
        end else begin
          weight_im[i] <= -$signed({1'b0, table_sine[i]});
        end
      end
    end
  end

  // scratch banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    prach_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // track the scratch reads
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      pair_valid_1 <= 1'b0;
      single_valid_1 <= 1'b0;
      pair_valid_2 <= 1'b0;
      pair_valid_3 <= 1'b0;
      single_valid_2 <= 1'b0;
    end else begin
      pair_valid_1 <= read_pair;
      single_valid_1 <= read_single;
      pair_valid_2 <= pair_valid_1;
      pair_valid_3 <= pair_valid_2;
      single_valid_2 <= single_valid_1;
    end
  end

  always_ff @(posedge engine_clk) begin
    swap_1 <= read_swap;
    zero_1 <= read_zero;
  end

  // order the read words as upper and lower butterfly inputs
  always_ff @(posedge engine_clk) begin
    if (pair_valid_1 || single_valid_1 || partner_valid_1) begin
      word_a <= swap_1 ? bank_read_data[1] : bank_read_data[0];
      if (zero_1) begin
        word_b <= '0;
      end else begin
        word_b <= swap_1 ? bank_read_data[0] : bank_read_data[1];
      end
    end
  end

  // feed the butterfly one pair of samples a cycle
  assign butterfly_valid = pair_valid_2 || pair_valid_3 || single_valid_2;
  assign butterfly_phase = pair_valid_3;

  always_comb begin
    if (single_valid_2) begin
      stage_a_re = word_a[15:0];
      stage_a_im = word_a[31:16];
      stage_b_re = word_a[47:32];
      stage_b_im = word_a[63:48];
    end else if (butterfly_phase) begin
      stage_a_re = word_a[47:32];
      stage_a_im = word_a[63:48];
      stage_b_re = word_b[47:32];
      stage_b_im = word_b[63:48];
    end else begin
      stage_a_re = word_a[15:0];
      stage_a_im = word_a[31:16];
      stage_b_re = word_b[15:0];
      stage_b_im = word_b[31:16];
    end
  end

  prach_butterfly u_butterfly (
    .clk            (engine_clk),
    .halve          (butterfly_halve),
    .a_re           (butterfly_a_re),
    .a_im           (butterfly_a_im),
    .b_re           (butterfly_b_re),
    .b_im           (butterfly_b_im),
    .replace        (butterfly_replace),
    .replacement_re (17'($signed(tone_selected[0][15:0]))),
    .replacement_im (17'($signed(tone_selected[0][31:16]))),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .difference_re  (difference_re),
    .difference_im  (difference_im)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      butterfly_pair <= '0;
      butterfly_single <= '0;
    end else begin
      butterfly_pair <= {butterfly_pair[1], butterfly_valid && !single_valid_2};
      butterfly_single <= {butterfly_single[1], single_valid_2};
    end
  end

  always_ff @(posedge engine_clk) begin
    butterfly_phases <= {butterfly_phases[1], butterfly_phase};
  end

  // delay the sums to meet the twiddled differences
  always_ff @(posedge engine_clk) begin
    sum_delayed <= {sum_delayed[2:1], sum_next};
  end

  prach_twiddle u_twiddle (
    .clk   (engine_clk),
    .index (twiddle_index),
    .w_re  (twiddle_re),
    .w_im  (twiddle_im)
  );

  // share the multiplier between correlation and twiddles
  assign multiply_valid = fuse_valid[10] || (correlating ? (tone_valid[5] && !fuse_valid[5]) : butterfly_pair[2]);
  assign multiply_phase = fuse_valid[10] ? fuse_odd_multiply
                          : (correlating ? (TONES == 1 ? tone_position[5][0] : 1'b1) : butterfly_phases[2]);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[2:1], multiply_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    product_phase <= {product_phase[2:1], multiply_phase};
  end

  for (genvar i = 0; i < TONES; i++) begin : g_multiplier
    if (i == 0) begin : g_shared
      assign multiply_x_re[i] = difference_re;
      assign multiply_x_im[i] = difference_im;
    end else begin : g_correlation
      logic [31:0] tone_second;

      // register the odd tone for the second multiplier, or in the fused pass each tone
      always_ff @(posedge engine_clk) begin
        tone_second <= second_tone;
      end

      assign multiply_x_re[i] = 17'($signed(tone_second[15:0]));
      assign multiply_x_im[i] = 17'($signed(tone_second[31:16]));
    end
    assign multiply_w_re[i] = weight_re[i];
    assign multiply_w_im[i] = weight_im[i];

    prach_cmul #(
      .HALVED (TONES == 2 && i == 0)
    ) u_cmul (
      .clk       (engine_clk),
      .x_re      (multiply_x_re[i]),
      .x_im      (multiply_x_im[i]),
      .w_re      (multiply_w_re[i]),
      .w_im      (multiply_w_im[i]),
      .round_15  (i == 0 ? round_first : correlating),
      .d_re      (difference_parity_re),
      .d_im      (difference_parity_im),
      .y_re      (product_re[i]),
      .y_im      (product_im[i]),
      .y_half_re (halved_product_re[i]),
      .y_half_im (halved_product_im[i])
    );
  end

  // Pair the results into scratch words. Only 16 bits of each value are kept, which is exact
  // because the halving rule holds every stored value below 23,200 in magnitude.
  always_ff @(posedge engine_clk) begin
    if (product_valid[3] && !product_phase[3]) begin
      held_product <= product_written;
      held_sum <= sum_delayed[3];
    end
  end

  assign write_request = product_valid[3] && product_phase[3];

  always_comb begin
    if (TONES == 2 && write_correlate) begin
      write_word_b = {product_im[TONES - 1][15:0], product_re[TONES - 1][15:0], product_im[0][15:0], product_re[0][15:0]};
    end else begin
      write_word_b = {product_written, held_product};
    end
    write_word_a = write_correlate ? write_word_b : {sum_delayed[3], held_sum};
  end

  always_ff @(posedge engine_clk) begin
    if (write_request) begin
      bank_write_data[0] <= write_swap ? write_word_b : write_word_a;
      bank_write_data[1] <= write_swap ? write_word_a : write_word_b;
    end
  end

  // check the written pass against [-8192, 8191]
  function automatic logic outside(input logic [2:0] top);
    return (top != 3'b000) && (top != 3'b111);
  endfunction

  always_comb begin
    out_of_range = 1'b0;
    for (int i = 0; i < 4; i++) begin
      out_of_range = out_of_range || outside(write_word_a[16 * i + 13 +: 3]) || outside(write_word_b[16 * i + 13 +: 3]);
    end
  end

  prach_block_exponent u_block_exponent (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .clear        (start && !busy),
    .check        (exponent_check),
    .out_of_range (exponent_out_of_range),
    .pass_end     (pass_end),
    .halve        (halve),
    .exponent     (exponent)
  );


  // Pass the range check straight to the halving register at a pass's last write-back and in the
  // cycle after it. With two multipliers the next stage's first butterflies take their inputs
  // in those two cycles, before the block exponent has registered its decision.
  if (TONES == 1) begin : g_halve_registered
    assign butterfly_halve = halve;
  end else begin : g_halve_bypass
    logic range_running;

    always_ff @(posedge engine_clk) begin
      if (!rst_n || (start && !busy) || pass_end) begin
        range_running <= 1'b0;
      end else if (write_request && out_of_range) begin
        range_running <= 1'b1;
      end
    end

    assign butterfly_halve = fuse_valid[8] ? 1'b0
                             : ((pass_last_write || pass_end) ? (range_running || (write_request && out_of_range)) : halve);
  end

  // align the bins to the common exponent
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      exponent_gap <= '0;
    end else if (exp_start) begin
      exponent_gap <= (exp_common > exp_value) ? exp_common - exp_value : 4'd0;
    end
  end

  prach_power u_power (
    .clk          (engine_clk),
    .exponent_gap (exponent_gap),
    .first_re     (sum_re),
    .first_im     (sum_im),
    .second_re    (difference_re),
    .second_im    (difference_im),
    .first_bin    (first_bin),
    .second_bin   (second_bin)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      power_valid <= '0;
      prof_valid <= 1'b0;
      prof_data <= '0;
    end else begin
      power_valid <= {power_valid[3:1], butterfly_single[2]};
      prof_valid <= power_valid[4];
      prof_data <= power_valid[4] ? {second_bin, first_bin} : '0;
    end
  end

  assign pipeline_active = (|tone_valid) || (|slot_pending) || pair_valid_1 || single_valid_1 || pair_valid_2
                           || pair_valid_3 || single_valid_2 || (|butterfly_pair) || (|butterfly_single)
                           || (|product_valid) || (|power_valid);

  // Fused pass: the correlation of tones 328 to 839 with stage 1 of a 1,024-point transform,
  // keeping both outcomes of stage 1's halving
  if (TONES == 2) begin : g_fused
    logic [14:1]        fuse_partner_delayed;
    logic [14:1]        fuse_odd;
    logic [3:0]         parity_1;
    logic [3:0]         parity_2;
    logic [1:0]         sum_parity_re;
    logic [1:0]         sum_parity_im;
    logic signed [16:0] sum_halved_re;
    logic signed [16:0] sum_halved_im;
    logic [3:1][3:0]    sum_parity_delayed;
    logic               range_products;
    logic               range_unhalved;
    logic               range_halved;
    logic               products_outside;
    logic               sum_outside;
    logic               twiddled_outside;
    logic               first_halved;
    logic               second_halved;
    logic               fuse_last_write;
    logic               stage_1_halved;
    logic [2:0]         error_re;
    logic [2:0]         error_im;
    logic [9:0]         side_entry;
    logic [9:0]         side_entry_delayed;
    logic               side_stopped;
    logic [119:0]       side_buffer;
    logic [3:0]         side_field;
    logic [4:0]         side_word;
    logic               side_upper;
    logic               side_complete;
    logic               partner_read_1;
    logic               window_1;
    logic               window_second_1;
    logic               rebuild_1;
    logic               rebuild_2;
    logic               rebuild_3;
    logic [71:0]        side_lower_entries;
    logic [71:0]        side_upper_entries;
    logic               rebuild_input;
    logic [5:0]         correction_a;
    logic [5:0]         correction_b;

    function automatic logic outside_17(input logic signed [16:0] value);
      return (value[16:13] != 4'b0000) && (value[16:13] != 4'b1111);
    endfunction

    // keep each fused count's part and parity beside it
    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        fuse_valid <= '0;
        partner_read_1 <= 1'b0;
      end else begin
        fuse_valid <= {fuse_valid[13:1], fusing};
        partner_read_1 <= read_partner;
      end
    end

    always_ff @(posedge engine_clk) begin
      fuse_partner_delayed <= {fuse_partner_delayed[13:1], fuse_partner};
      fuse_odd <= {fuse_odd[13:1], correlate_position[0]};
    end

    assign partner_valid_1 = partner_read_1;

    // step the reference once for each pair of tones, one tone a cycle
    assign reference_advance = tone_valid[2] && (!fuse_valid[2] || tone_position[2][0]);

    always_comb begin
      if (fuse_valid[4]) begin
        second_tone = tone_zero[4] ? '0 : tone_word[32 * 32'(tone_position[4]) +: 32];
      end else begin
        second_tone = tone_selected[1];
      end
    end

    // switch the first multiplier to twiddles, in step with each part
    assign weight_twiddle = !correlating || fuse_valid[9];
    assign butterfly_replace = correlating && !fuse_valid[9];
    assign round_first = correlating && !fuse_valid[10];
    assign write_correlate = correlating && !fuse_valid[13];
    assign fuse_odd_multiply = fuse_odd[10];

    // take a = Z[j] from the second multiplier, or read back with b from it
    always_comb begin
      butterfly_a_re = stage_a_re;
      butterfly_a_im = stage_a_im;
      butterfly_b_re = stage_b_re;
      butterfly_b_im = stage_b_im;
      if (fuse_valid[8]) begin
        if (fuse_partner_delayed[8]) begin
          butterfly_a_re = fuse_odd[8] ? word_a[47:32] : word_a[15:0];
          butterfly_a_im = fuse_odd[8] ? word_a[63:48] : word_a[31:16];
          butterfly_b_re = product_re[1][15:0];
          butterfly_b_im = product_im[1][15:0];
        end else begin
          butterfly_a_re = product_re[1][15:0];
          butterfly_a_im = product_im[1][15:0];
          butterfly_b_re = '0;
          butterfly_b_im = '0;
        end
      end else if (rebuild_input) begin
        butterfly_a_re = {stage_a_re[14:0], 1'b0} + 16'($signed(correction_a[2:0]));
        butterfly_a_im = {stage_a_im[14:0], 1'b0} + 16'($signed(correction_a[5:3]));
        butterfly_b_re = {stage_b_re[14:0], 1'b0} + 16'($signed(correction_b[2:0]));
        butterfly_b_im = {stage_b_im[14:0], 1'b0} + 16'($signed(correction_b[5:3]));
      end
    end

    // follow the inputs' parities to the sum and the difference
    always_ff @(posedge engine_clk) begin
      parity_1 <= {butterfly_b_im[0], butterfly_b_re[0], butterfly_a_im[0], butterfly_a_re[0]};
      parity_2 <= parity_1;
    end

    assign sum_parity_re = {1'b0, parity_2[0]} + {1'b0, parity_2[2]};
    assign sum_parity_im = {1'b0, parity_2[1]} + {1'b0, parity_2[3]};
    assign difference_parity_re = $signed({1'b0, parity_2[0]}) - $signed({1'b0, parity_2[2]});
    assign difference_parity_im = $signed({1'b0, parity_2[1]}) - $signed({1'b0, parity_2[3]});

    // halve the sum exactly: S' = (S + k) / 2
    assign sum_halved_re = (sum_re + 17'(sum_parity_re)) >>> 1;
    assign sum_halved_im = (sum_im + 17'(sum_parity_im)) >>> 1;
    assign sum_next = fuse_valid[10] ? {sum_halved_im[15:0], sum_halved_re[15:0]} : {sum_im[15:0], sum_re[15:0]};

    always_ff @(posedge engine_clk) begin
      sum_parity_delayed <= {sum_parity_delayed[2:1], sum_parity_im, sum_parity_re};
    end

    // write the halved outputs, and keep the unhalved ones' differences as side bits
    assign product_written = fuse_valid[13] ? {halved_product_im[0], halved_product_re[0]}
                             : {product_im[0][15:0], product_re[0][15:0]};
    assign error_re = 3'(product_re[0][2:0] - {halved_product_re[0][1:0], 1'b0});
    assign error_im = 3'(product_im[0][2:0] - {halved_product_im[0][1:0], 1'b0});

    // check the products, and both outcomes of stage 1
    assign products_outside = (write_request && write_correlate && fused && out_of_range)
                              || (fuse_valid[8] && (outside_17(product_re[1]) || outside_17(product_im[1])));
    assign sum_outside = fuse_valid[10] && (outside_17(sum_re) || outside_17(sum_im));
    assign twiddled_outside = fuse_valid[13] && (outside_17(product_re[0]) || outside_17(product_im[0]));

    always_ff @(posedge engine_clk) begin
      if (!rst_n || (start && !busy)) begin
        range_products <= 1'b0;
        range_unhalved <= 1'b0;
        range_halved <= 1'b0;
      end else begin
        range_products <= range_products || products_outside;
        range_unhalved <= range_unhalved || sum_outside || twiddled_outside;
        range_halved <= range_halved || (write_request && fuse_valid[13] && out_of_range);
      end
    end

    // decide both halvings at the last write-back: h1 from the products, h2 from the outcome
    assign fuse_last_write = fuse_valid[13] && pass_last_write;
    assign first_halved = range_products || products_outside;
    assign second_halved = first_halved ? (range_halved || (write_request && out_of_range))
                                        : (range_unhalved || sum_outside || twiddled_outside);
    assign exponent_check = (fused && (write_correlate || fuse_valid[13])) ? fuse_last_write : write_request;
    assign exponent_out_of_range = fuse_valid[13] ? second_halved : out_of_range;

    always_ff @(posedge engine_clk) begin
      if (!rst_n || (start && !busy)) begin
        stage_1_halved <= 1'b0;
      end else if (fuse_last_write) begin
        stage_1_halved <= first_halved;
      end
    end

    assign exp_value = exponent + 4'(stage_1_halved);

    // pack 12 butterflies' side bits a word: k in [3:0], e in [9:4]
    always_ff @(posedge engine_clk) begin
      if (fuse_valid[13]) begin
        side_entry <= {error_im, error_re, sum_parity_delayed[3]};
      end
      side_entry_delayed <= side_entry;
    end

    assign side_complete = side_field == 4'd11 || (side_word == 5'd21 && side_field == 4'd3);

    always_ff @(posedge engine_clk) begin
      if (!rst_n || (start && !busy)) begin
        side_field <= '0;
        side_word <= 5'd6;
        side_upper <= 1'b1;
      end else if (fuse_valid[14]) begin
        side_field <= side_complete ? 4'd0 : side_field + 4'd1;
        if (side_complete) begin
          side_word <= (side_word == 5'd21) ? 5'd0 : side_word + 5'd1;
          if (side_word == 5'd21) begin
            side_upper <= !side_upper;
          end
        end
      end
    end

    // Enter each entry one cycle after its count moves on, and write a completed word one cycle
    // after that, two cycles from the tone reads on either side. The next word's first entry
    // enters the buffer at the same edge as the slot takes this one.
    logic       entry_load;
    logic       entry_complete;
    logic [3:0] entry_field;
    logic       word_ready;
    logic [7:0] word_address;

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        entry_load <= 1'b0;
        entry_complete <= 1'b0;
        entry_field <= '0;
        word_address <= '0;
      end else begin
        entry_load <= fuse_valid[14];
        entry_complete <= fuse_valid[14] && side_complete;
        entry_field <= side_field;
        word_address <= (side_upper ? 8'd234 : 8'd212) + 8'(side_word);
      end
    end

    always_ff @(posedge engine_clk) begin
      if (entry_load) begin
        side_buffer[10 * entry_field +: 10] <= side_entry_delayed;
      end
    end

    // stop the side writes of a correlation whose tag is released
    always_ff @(posedge engine_clk) begin
      if (!rst_n || (start && !busy)) begin
        side_stopped <= 1'b0;
      end else if (side_stop && side_bits_live) begin
        side_stopped <= 1'b1;
      end
    end

    assign word_ready = entry_complete && !side_stopped && !side_stop;

    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        side_write <= 1'b0;
        side_write_address <= '0;
      end else begin
        side_write <= word_ready;
        side_write_address <= word_address;
      end
    end

    assign side_live = side_bits_live && !side_stopped;

    assign slot_write = side_write;
    assign slot_write_data = {8'd0, side_buffer};
    assign slot_address = side_write ? side_write_address : control_slot_address;

    // Stage 2: take each window's side words, the lower stream's from the tone word and the
    // upper stream's from the slot's output register, and step two entries a count
    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        window_1 <= 1'b0;
        rebuild_1 <= 1'b0;
        rebuild_2 <= 1'b0;
        rebuild_3 <= 1'b0;
      end else begin
        window_1 <= read_window;
        rebuild_1 <= read_rebuild;
        rebuild_2 <= rebuild_1;
        rebuild_3 <= rebuild_2;
      end
    end

    always_ff @(posedge engine_clk) begin
      window_second_1 <= read_window_second;
    end

    function automatic logic [71:0] corrections(input logic [127:0] word, input logic differences);
      logic [71:0] result;
      for (int entry = 0; entry < 12; entry++) begin
        if (differences) begin
          result[6 * entry +: 6] = word[10 * entry + 4 +: 6];
        end else begin
          result[6 * entry +: 3] = -{1'b0, word[10 * entry +: 2]};
          result[6 * entry + 3 +: 3] = -{1'b0, word[10 * entry + 2 +: 2]};
        end
      end
      return result;
    endfunction

    always_ff @(posedge engine_clk) begin
      if (pair_valid_1 && rebuild_1) begin
        if (window_1) begin
          side_lower_entries <= corrections(tone_word, window_second_1);
          side_upper_entries <= corrections(slot_data, window_second_1);
        end else begin
          side_lower_entries <= side_lower_entries >> 12;
          side_upper_entries <= side_upper_entries >> 12;
        end
      end
    end

    assign rebuild_input = !stage_1_halved && ((pair_valid_2 && rebuild_2) || (pair_valid_3 && rebuild_3));
    assign correction_a = butterfly_phase ? side_lower_entries[11:6] : side_lower_entries[5:0];
    assign correction_b = butterfly_phase ? side_upper_entries[11:6] : side_upper_entries[5:0];

`ifndef SYNTHESIS
    // Judge the slot port only after the first reset. Synthesis leaves out this flag.
    logic reset_seen;

    initial begin
      reset_seen = 1'b0;
    end

    always @(posedge engine_clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    // the engine takes its slot once a cycle, and side words only above the tones
    always_ff @(posedge engine_clk) begin
      if (reset_seen && rst_n) begin
        assert (!(side_write && slot_read));
        assert (!side_write || side_write_address >= 8'd210);
        assert (!(fuse_valid[8] && fuse_partner_delayed[8] && !fuse_odd[8] && !$past(partner_read_1)));
      end
    end
`endif
  end else begin : g_single_pass
    assign side_live = 1'b0;
    assign fuse_valid = '0;
    assign partner_valid_1 = 1'b0;
    assign reference_advance = tone_valid[2];
    assign second_tone = '0;
    assign weight_twiddle = !correlating;
    assign butterfly_replace = correlating;
    assign round_first = correlating;
    assign write_correlate = correlating;
    assign fuse_odd_multiply = 1'b0;
    assign butterfly_a_re = stage_a_re;
    assign butterfly_a_im = stage_a_im;
    assign butterfly_b_re = stage_b_re;
    assign butterfly_b_im = stage_b_im;
    assign difference_parity_re = '0;
    assign difference_parity_im = '0;
    assign sum_next = {sum_im[15:0], sum_re[15:0]};
    assign product_written = {product_im[0][15:0], product_re[0][15:0]};
    assign exponent_check = write_request;
    assign exponent_out_of_range = out_of_range;
    assign exp_value = exponent;
    assign slot_write = 1'b0;
    assign slot_write_data = '0;
    assign slot_address = control_slot_address;
  end

endmodule

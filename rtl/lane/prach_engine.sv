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

  // tone stream
  logic [5:1]            tone_valid;
  logic [5:1][1:0]       tone_position;
  logic [4:1]            tone_zero;
  logic [2:1]            slot_pending;
  logic [127:0]          tone_word;
  logic [TONES-1:0][31:0] tone_selected;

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
  logic [3:1]            product_valid;
  logic [3:1]            product_phase;
  logic signed [16:0]    multiply_x_re [TONES];
  logic signed [16:0]    multiply_x_im [TONES];
  logic signed [15:0]    multiply_w_re [TONES];
  logic signed [15:0]    multiply_w_im [TONES];
  logic signed [16:0]    product_re [TONES];
  logic signed [16:0]    product_im [TONES];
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
    .exponent_ready     (exp_valid),
    .twiddle_index      (twiddle_index),
    .slot_read          (slot_read),
    .slot_select        (slot_select),
    .slot_address       (slot_address),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .write_swap         (write_swap),
    .read_pair          (read_pair),
    .read_single        (read_single),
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
    .advance       (tone_valid[2]),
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
      if (i == 0 && !correlating) begin
        weight_re[i] <= twiddle_re;
        weight_im[i] <= twiddle_im;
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
    if (pair_valid_1 || single_valid_1) begin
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
      butterfly_a_re = word_a[15:0];
      butterfly_a_im = word_a[31:16];
      butterfly_b_re = word_a[47:32];
      butterfly_b_im = word_a[63:48];
    end else if (butterfly_phase) begin
      butterfly_a_re = word_a[47:32];
      butterfly_a_im = word_a[63:48];
      butterfly_b_re = word_b[47:32];
      butterfly_b_im = word_b[63:48];
    end else begin
      butterfly_a_re = word_a[15:0];
      butterfly_a_im = word_a[31:16];
      butterfly_b_re = word_b[15:0];
      butterfly_b_im = word_b[31:16];
    end
  end

  prach_butterfly u_butterfly (
    .clk            (engine_clk),
    .halve          (butterfly_halve),
    .a_re           (butterfly_a_re),
    .a_im           (butterfly_a_im),
    .b_re           (butterfly_b_re),
    .b_im           (butterfly_b_im),
    .replace        (correlating),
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
    sum_delayed <= {sum_delayed[2:1], sum_im[15:0], sum_re[15:0]};
  end

  prach_twiddle u_twiddle (
    .clk   (engine_clk),
    .index (twiddle_index),
    .w_re  (twiddle_re),
    .w_im  (twiddle_im)
  );

  // share the multiplier between correlation and twiddles
  assign multiply_valid = correlating ? tone_valid[5] : butterfly_pair[2];
  assign multiply_phase = correlating ? (TONES == 1 ? tone_position[5][0] : 1'b1) : butterfly_phases[2];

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

      // register the odd tone for the second multiplier
      always_ff @(posedge engine_clk) begin
        tone_second <= tone_selected[i];
      end

      assign multiply_x_re[i] = 17'($signed(tone_second[15:0]));
      assign multiply_x_im[i] = 17'($signed(tone_second[31:16]));
    end
    assign multiply_w_re[i] = weight_re[i];
    assign multiply_w_im[i] = weight_im[i];

    prach_cmul u_cmul (
      .clk      (engine_clk),
      .x_re     (multiply_x_re[i]),
      .x_im     (multiply_x_im[i]),
      .w_re     (multiply_w_re[i]),
      .w_im     (multiply_w_im[i]),
      .round_15 (correlating),
      .y_re     (product_re[i]),
      .y_im     (product_im[i])
    );
  end

  // Pair the results into scratch words. Only 16 bits of each value are kept, which is exact
  // because the halving rule holds every stored value below 23,200 in magnitude.
  always_ff @(posedge engine_clk) begin
    if (product_valid[3] && !product_phase[3]) begin
      held_product <= {product_im[0][15:0], product_re[0][15:0]};
      held_sum <= sum_delayed[3];
    end
  end

  assign write_request = product_valid[3] && product_phase[3];

  always_comb begin
    if (TONES == 2 && correlating) begin
      write_word_b = {product_im[TONES - 1][15:0], product_re[TONES - 1][15:0], product_im[0][15:0], product_re[0][15:0]};
    end else begin
      write_word_b = {product_im[0][15:0], product_re[0][15:0], held_product};
    end
    write_word_a = correlating ? write_word_b : {sum_delayed[3], held_sum};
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
    .check        (write_request),
    .out_of_range (out_of_range),
    .pass_end     (pass_end),
    .halve        (halve),
    .exponent     (exponent)
  );

  assign exp_value = exponent;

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

    assign butterfly_halve = (pass_last_write || pass_end) ? (range_running || (write_request && out_of_range)) : halve;
  end

  // align the bins to the common exponent
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      exponent_gap <= '0;
    end else if (exp_start) begin
      exponent_gap <= (exp_common > exponent) ? exp_common - exponent : 4'd0;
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

endmodule

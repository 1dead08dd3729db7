// Pipelined complex multiplier

module prach_cmul #(
  parameter bit HALVED = 1'b0
) (
  input  logic               clk,
  input  logic signed [16:0] x_re,
  input  logic signed [16:0] x_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic               round_15,
  input  logic signed [1:0]  d_re,
  input  logic signed [1:0]  d_im,
  output logic signed [16:0] y_re,
  output logic signed [16:0] y_im,
  output logic signed [15:0] y_half_re,
  output logic signed [15:0] y_half_im
);

  logic signed [8:0]  w_re_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_high;
  logic signed [8:0]  w_im_low;

  logic signed [25:0] rr_high;
  logic signed [25:0] rr_low;
  logic signed [25:0] ii_high;
  logic signed [25:0] ii_low;
  logic signed [25:0] ri_high;
  logic signed [25:0] ri_low;
  logic signed [25:0] ir_high;
  logic signed [25:0] ir_low;
  logic               round_15_1;

  logic signed [33:0] rr;
  logic signed [33:0] ii;
  logic signed [33:0] ri;
  logic signed [33:0] ir;
  logic               round_15_2;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [34:0] rounding;

  // split the weights into a signed high byte and an unsigned low byte
  assign w_re_high = {w_re[15], w_re[15:8]};
  assign w_re_low = $signed({1'b0, w_re[7:0]});
  assign w_im_high = {w_im[15], w_im[15:8]};
  assign w_im_low = $signed({1'b0, w_im[7:0]});

  // partial products
  always_ff @(posedge clk) begin
    rr_high <= x_re * w_re_high;
    rr_low <= x_re * w_re_low;
    ii_high <= x_im * w_im_high;
    ii_low <= x_im * w_im_low;
    ri_high <= x_re * w_im_high;
    ri_low <= x_re * w_im_low;
    ir_high <= x_im * w_re_high;
    ir_low <= x_im * w_re_low;
    round_15_1 <= round_15;
  end

  // full products
  always_ff @(posedge clk) begin
    rr <= (34'(rr_high) <<< 8) + 34'(rr_low);
    ii <= (34'(ii_high) <<< 8) + 34'(ii_low);
    ri <= (34'(ri_high) <<< 8) + 34'(ri_low);
    ir <= (34'(ir_high) <<< 8) + 34'(ir_low);
    round_15_2 <= round_15_1;
  end

  // sum, round and scale
  assign rounding = round_15_2 ? 35'sd16384 : 35'sd8192;
  assign sum_re = 35'(rr) - 35'(ii) + rounding;
  assign sum_im = 35'(ri) + 35'(ir) + rounding;

  always_ff @(posedge clk) begin
    if (round_15_2) begin
      y_re <= sum_re[31:15];
      y_im <= sum_im[31:15];
    end else begin
      y_re <= sum_re[30:14];
      y_im <= sum_im[30:14];
    end
  end

  // Form the halved stage-1 output (P + d W + 2^14) >> 15 beside (P + 2^13) >> 14, where d is
  // the parity difference of the butterfly's inputs
  if (HALVED) begin : g_halved
    logic signed [17:0] parity_re_1;
    logic signed [17:0] parity_im_1;
    logic signed [17:0] parity_re_2;
    logic signed [17:0] parity_im_2;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [34:0] half_re;
    logic signed [34:0] half_im;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
      parity_re_1 <= 18'(d_re) * 18'(w_re) - 18'(d_im) * 18'(w_im);
      parity_im_1 <= 18'(d_re) * 18'(w_im) + 18'(d_im) * 18'(w_re);
      parity_re_2 <= parity_re_1;
      parity_im_2 <= parity_im_1;
    end

    assign half_re = 35'(rr) - 35'(ii) + 35'(parity_re_2) + 35'sd16384;
    assign half_im = 35'(ri) + 35'(ir) + 35'(parity_im_2) + 35'sd16384;

    always_ff @(posedge clk) begin
      y_half_re <= half_re[30:15];
      y_half_im <= half_im[30:15];
    end
  end else begin : g_single
    assign y_half_re = '0;
    assign y_half_im = '0;
  end

endmodule

// Pass-through stimulus and checker

module prach_tb_passthrough (
  input  logic         core_clk,
  output logic [511:0] pt_in_data,
  output logic         pt_in_valid,
  input  logic [511:0] pt_out_data,
  input  logic         pt_out_valid,
  output longint       checked
);

  import prach_tb_pkg::*;

  logic [512:0] history [3];
  int           edges = 0;

  initial begin
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    checked = 0;
  end

  // Compare each edge's output with the input that the design sampled two edges earlier. The
  // check runs in every cycle, whatever the resets do, from the third edge on.
  always @(posedge core_clk) begin
    history[2] = history[1];
    history[1] = history[0];
    history[0] = {pt_in_valid, pt_in_data};
    if (edges >= 3) begin
      if ({pt_out_valid, pt_out_data} !== history[2]) begin
        fail("pass-through", $sformatf("pt_out valid %b data %h, expected valid %b data %h",
                                       pt_out_valid, pt_out_data, history[2][512],
                                       history[2][511:0]));
      end
      checked <= checked + 1;
    end
    edges <= edges + 1;

    // Drive fresh random data every cycle.
    for (int word = 0; word < 16; word++)
      pt_in_data[32 * word +: 32] <= next_random(RANDOM_PASSTHROUGH);
    pt_in_valid <= next_random(RANDOM_PASSTHROUGH) > 32'h4000_0000;
  end

endmodule

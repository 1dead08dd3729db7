// Engine phase trace

module prach_engine_phases (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       busy,
  input  logic [2:0] state,
  input  logic [3:0] stage,
  input  logic       pass_end,
  input  logic       exp_valid,
  input  logic       exp_start,
  input  logic       prof_valid
);

  string      path;
  longint     cycle;
  logic [2:0] state_was;
  logic       prof_was;
  logic       busy_was;

  initial begin
    path = $sformatf("%m");
  end

  // trace lane 0 of a top, because the lanes run in lockstep, or the engine of a unit bench
  function automatic bit traced();
    bit in_lane;
    in_lane = 0;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        in_lane = 1;
        if (i + 8 < path.len() && path.substr(i + 7, i + 8) == "0]")
          return 1;
      end
    end
    return !in_lane;
  endfunction

  // count every cycle of the ungated clock
  always @(posedge clk) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // report each phase change with its cycle
  always @(posedge clk) begin
    if (rst_n && traced()) begin
      if (start && !busy)
        $display("PHASE %0d start", cycle);
      if (state != state_was)
        $display("PHASE %0d state %0d stage %0d", cycle, state, stage);
      if (pass_end)
        $display("PHASE %0d pass_end", cycle);
      if (exp_valid)
        $display("PHASE %0d exp_valid", cycle);
      if (exp_start)
        $display("PHASE %0d exp_start", cycle);
      if (prof_valid && !prof_was)
        $display("PHASE %0d prof_first", cycle);
      if (!prof_valid && prof_was)
        $display("PHASE %0d prof_last", cycle);
      if (!busy && busy_was)
        $display("PHASE %0d idle", cycle);
    end
    state_was <= state;
    prof_was <= prof_valid;
    busy_was <= busy;
  end

endmodule

bind prach_engine prach_engine_phases u_phases (
  .clk        (clk),
  .rst_n      (rst_n),
  .start      (start),
  .busy       (busy),
  .state      (u_control.state),
  .stage      (u_control.stage),
  .pass_end   (pass_end),
  .exp_valid  (exp_valid),
  .exp_start  (exp_start),
  .prof_valid (prof_valid)
);

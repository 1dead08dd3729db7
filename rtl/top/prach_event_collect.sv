// Lane event collection

module prach_event_collect
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  evt_valid,
  input  logic [23:0] evt_op,
  input  logic [63:0] evt_data,
  output logic        ready_valid,
  output logic [2:0]  ready_lane,
  output logic [2:0]  ready_tag,
  output logic [3:0]  ready_rep,
  output logic [7:0]  ready_pending,
  output logic [7:0]  drop_tags,
  output logic [7:0]  released
);

  logic [7:0]      hold_valid;
  logic [7:0][2:0] hold_tag;
  logic [7:0][3:0] hold_rep;
  logic [7:0]      ready_next;
  logic [7:0]      drop_next;
  logic [7:0]      released_next;
  logic [7:0]      serve;
  logic [2:0]      serve_lane;

  // decode every lane in parallel, one event a lane a cycle
  always_comb begin
    drop_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_next[lane] = evt_valid[lane] && evt_op[3 * lane +: 3] == EVT_READY;
      released_next[lane] = evt_valid[lane] && evt_op[3 * lane +: 3] == EVT_RELEASED;
      if (evt_valid[lane] && evt_op[3 * lane +: 3] == EVT_DROP) begin
        drop_next[evt_data[8 * lane + EVT_TAG_LSB +: TAG_BITS]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_tags <= '0;
      released <= '0;
    end else begin
      drop_tags <= drop_next;
      released <= released_next;
    end
  end

  // serve the lowest lane holding a ready event
  always_comb begin
    serve = hold_valid & ~(hold_valid - 8'd1);
    serve_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      serve_lane = serve_lane | ({3{serve[lane]}} & 3'(lane));
    end
  end

  // A ready event needs a whole section of at least 35 words, so a lane cannot raise another
  // before its held one is served, at most eight cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      ready_valid <= 1'b0;
      ready_lane <= '0;
    end else begin
      hold_valid <= (hold_valid & ~serve) | ready_next;
      ready_valid <= |hold_valid;
      ready_lane <= serve_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_next[lane]) begin
        hold_tag[lane] <= evt_data[8 * lane + EVT_TAG_LSB +: TAG_BITS];
        hold_rep[lane] <= evt_data[8 * lane + EVT_REP_LSB +: REP_BITS];
      end
    end
    ready_tag <= hold_tag[serve_lane];
    ready_rep <= hold_rep[serve_lane];
  end

  // tags with a ready event still on its way
  always_comb begin
    ready_pending = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (hold_valid[lane]) begin
        ready_pending[hold_tag[lane]] = 1'b1;
      end
    end
    if (ready_valid) begin
      ready_pending[ready_tag] = 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Judge the event order only after the first reset, because a random start state leaves
  // ready events and held tags unrelated. Synthesis leaves out this flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a lane never raises a ready event while its previous one waits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(ready_next[lane] && hold_valid[lane] && !serve[lane]));
      end
    end
  end
`endif

endmodule

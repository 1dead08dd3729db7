// Occasion table

module prach_occasion_table
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       time_now,

  // lookup of the descriptor held in intake
  input  logic [21:0]       lookup_key,
  input  logic              lookup_long,
  input  logic [3:0]        lookup_reps,
  input  logic [3:0]        lookup_roots,
  input  logic [15:0]       lookup_deadline,
  input  logic [3:0]        lookup_index,
  output logic [7:0]        match,
  output logic [7:0]        match_consistent,
  output logic [7:0]        match_described,
  output logic              free_available,
  output logic [2:0]        free_tag,

  // updates from intake
  input  logic              create_valid,
  input  logic              join_valid,
  input  logic              reject_valid,
  input  logic [2:0]        update_tag,

  // root finished at the detector
  input  logic              root_done_valid,
  input  logic [2:0]        root_done_tag,

  // lane events
  input  logic [7:0]        drop_tags,
  input  logic [7:0]        released,
  input  logic [7:0]        ready_pending,

  // occasion and release commands
  output logic              announce_request,
  output logic [2:0]        announce_tag,
  input  logic              announce_grant,
  output logic              release_request,
  output logic [2:0]        release_tag,
  input  logic              release_grant,

  input  logic [7:0]        tag_has_roots,

  // table contents
  output logic [7:0]        tag_live,
  output logic [7:0]        tag_ending,
  output logic [7:0]        tag_created,
  output logic [7:0]        tag_released,
  output logic [7:0]        tag_long,
  output logic [7:0][3:0]   tag_reps,
  output logic [7:0][15:0]  tag_deadline,
  output logic [7:0][21:0]  tag_key,
  output logic [7:0]        tag_dropped,
  output logic [7:0][4:0]   roots_needed,

  output logic              count_done,
  output logic              count_deadline,
  output logic              count_dropped,
  output logic [3:0]        live_occasions,
  output logic              roots_missing
);

  typedef enum logic [2:0] {
    TAG_FREE,
    TAG_LIVE,
    TAG_ENDING,
    TAG_RELEASING,
    TAG_DRAINING
  } tag_state_t;

  tag_state_t [7:0]       state;
  logic [7:0][3:0]        roots;
  logic [7:0][4:0]        roots_done;
  logic [7:0][15:0]       described;
  logic [7:0]             acks;
  logic [7:0]             announce_pending;
  logic                   releasing;
  logic [7:0]             deadline_passed;
  logic [2:0]             deadline_index;
  logic [2:0]             deadline_check;
  logic                   deadline_check_live;
  logic [15:0]            deadline_read;
  logic                   deadline_late;
  logic [7:0]             pending_done;
  logic [7:0]             pending_deadline;
  logic [7:0]             pending_dropped;
  logic [7:0]             finished;
  logic [7:0]             expired;
  logic [7:0]             newly_dropped;
  logic [7:0]             all_acked;
  logic [7:0]             busy;
  logic [7:0]             state_releasing;
  logic [15:0]            index_bit;
  logic [3:0]             live_count;
  logic [7:0]             incomplete;

  // Flag ending tags a cycle late, which keeps them off the root table's long paths. No root
  // of a tag that is not live can start in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ending <= '0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        tag_ending[tag] <= busy[tag] && !tag_live[tag];
      end
    end
  end

  // state flags
  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      busy[tag] = state[tag] != TAG_FREE;
      state_releasing[tag] = state[tag] == TAG_RELEASING;
      tag_live[tag] = state[tag] == TAG_LIVE;
      finished[tag] = tag_live[tag] && roots_done[tag] == {1'b0, roots[tag]} + 5'd1;
      expired[tag] = tag_live[tag] && deadline_passed[tag] && !finished[tag];
      newly_dropped[tag] = drop_tags[tag] && busy[tag] && !tag_dropped[tag];
    end
  end

  // Compare one deadline a cycle, which is ample for a time unit of 4,096 cycles. The tag
  // must be live in both cycles, so that a deadline read before a tag is reused never counts.
  assign deadline_late = 1'((time_now - deadline_read) >> 15) == 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadline_index <= '0;
      deadline_check <= '0;
      deadline_check_live <= 1'b0;
      deadline_read <= '0;
      deadline_passed <= '0;
    end else begin
      deadline_index <= deadline_index + 3'd1;
      deadline_check <= deadline_index;
      deadline_check_live <= tag_live[deadline_index];
      deadline_read <= tag_deadline[deadline_index];
      for (int tag = 0; tag < 8; tag++) begin
        if (!tag_live[tag]) begin
          deadline_passed[tag] <= 1'b0;
        end else if (deadline_check_live && deadline_check == 3'(tag)) begin
          deadline_passed[tag] <= deadline_late;
        end
      end
    end
  end

  // look up the held descriptor
  assign index_bit = 16'd1 << lookup_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      match_consistent <= '0;
      match_described <= '0;
      free_available <= 1'b0;
      free_tag <= '0;
    end else begin
      free_available <= 1'b0;
      free_tag <= '0;
      for (int tag = 7; tag >= 0; tag--) begin
        match[tag] <= busy[tag] && tag_key[tag] == lookup_key;
        match_consistent[tag] <= tag_long[tag] == lookup_long
                                 && tag_reps[tag] == lookup_reps
                                 && roots[tag] == lookup_roots
                                 && tag_deadline[tag] == lookup_deadline;
        match_described[tag] <= |(described[tag] & index_bit);
        if (!busy[tag]) begin
          free_available <= 1'b1;
          free_tag <= 3'(tag);
        end
      end
    end
  end

  // Announce every new occasion to the lanes. A tag waits here from the cycle it turns live,
  // and the control grants announcements ahead of releases, so no lane learns a tag after its
  // release.
  always_comb begin
    announce_request = |announce_pending;
    announce_tag = '0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (announce_pending[tag]) begin
        announce_tag = 3'(tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_pending <= '0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        if (create_valid && update_tag == 3'(tag)) begin
          announce_pending[tag] <= 1'b1;
        end else if (announce_grant && announce_tag == 3'(tag)) begin
          announce_pending[tag] <= 1'b0;
        end
      end
    end
  end

  // Release one tag at a time, so that every EVT_RELEASED belongs to it. The tag stays
  // in use until no ready event of it is still held for matching.
  always_comb begin
    release_request = 1'b0;
    release_tag = '0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (state[tag] == TAG_ENDING && !releasing) begin
        release_request = 1'b1;
        release_tag = 3'(tag);
      end
    end
    for (int tag = 0; tag < 8; tag++) begin
      all_acked[tag] = (acks | released) == 8'hff && !ready_pending[tag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      releasing <= 1'b0;
      acks <= '0;
    end else if (release_grant) begin
      releasing <= 1'b1;
      acks <= '0;
    end else if (releasing) begin
      acks <= acks | released;
      if (|(all_acked & state_releasing)) begin
        releasing <= 1'b0;
      end
    end
  end

  // tag states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {8{TAG_FREE}};
      tag_dropped <= '0;
      tag_created <= '0;
      tag_released <= '0;
    end else begin
      tag_created <= '0;
      tag_released <= '0;
      for (int tag = 0; tag < 8; tag++) begin
        if (newly_dropped[tag]) begin
          tag_dropped[tag] <= 1'b1;
        end
        case (state[tag])
          TAG_FREE: begin
            if (create_valid && update_tag == 3'(tag)) begin
              state[tag] <= TAG_LIVE;
              tag_dropped[tag] <= 1'b0;
              tag_created[tag] <= 1'b1;
            end
          end
          TAG_LIVE: begin
            if (finished[tag]) begin
              state[tag] <= TAG_ENDING;
            end else if (expired[tag]) begin
              state[tag] <= TAG_ENDING;
            end
          end
          TAG_ENDING: begin
            if (release_grant && release_tag == 3'(tag)) begin
              state[tag] <= TAG_RELEASING;
            end
          end
          TAG_RELEASING: begin
            if (all_acked[tag]) begin
              state[tag] <= TAG_DRAINING;
              tag_released[tag] <= 1'b1;
            end
          end
          TAG_DRAINING: begin
            if (!tag_has_roots[tag]) begin
              state[tag] <= TAG_FREE;
            end
          end
          default: begin
            state[tag] <= TAG_FREE;
          end
        endcase
      end
    end
  end

  // Occasion fields need no reset because the tag state qualifies every use of them.
  always_ff @(posedge clk) begin
    if (create_valid) begin
      tag_key[update_tag] <= lookup_key;
      tag_long[update_tag] <= lookup_long;
      tag_reps[update_tag] <= lookup_reps;
      roots[update_tag] <= lookup_roots;
      tag_deadline[update_tag] <= lookup_deadline;
    end
  end

  // root accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roots_done <= '0;
      roots_needed <= '0;
      described <= '0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        logic [4:0] done_step;
        done_step = 5'(root_done_valid && root_done_tag == 3'(tag)) + 5'(reject_valid && update_tag == 3'(tag));
        if (create_valid && update_tag == 3'(tag)) begin
          roots_done[tag] <= '0;
          roots_needed[tag] <= {1'b0, lookup_roots} + 5'd1;
          described[tag] <= index_bit;
        end else begin
          roots_done[tag] <= roots_done[tag] + done_step;
          if (reject_valid && update_tag == 3'(tag)) begin
            roots_needed[tag] <= roots_needed[tag] - 5'd1;
          end
          if ((join_valid || reject_valid) && update_tag == 3'(tag)) begin
            described[tag] <= described[tag] | index_bit;
          end
        end
      end
    end
  end

  // flag live occasions with roots still to be described
  always_comb begin
    for (int tag = 0; tag < 8; tag++) begin
      incomplete[tag] = tag_live[tag] && described[tag] != 16'((17'd2 << roots[tag]) - 17'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roots_missing <= 1'b0;
    end else begin
      roots_missing <= |incomplete;
    end
  end

  // count occasions, one pulse a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_done <= '0;
      pending_deadline <= '0;
      pending_dropped <= '0;
      count_done <= 1'b0;
      count_deadline <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      pending_done <= (pending_done & (pending_done - 8'd1)) | finished;
      pending_deadline <= (pending_deadline & (pending_deadline - 8'd1)) | expired;
      pending_dropped <= (pending_dropped & (pending_dropped - 8'd1)) | newly_dropped;
      count_done <= |pending_done;
      count_deadline <= |pending_deadline;
      count_dropped <= |pending_dropped;
    end
  end

  // count live occasions
  always_comb begin
    live_count = '0;
    for (int tag = 0; tag < 8; tag++) begin
      live_count = live_count + 4'(busy[tag]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_occasions <= '0;
    end else begin
      live_occasions <= live_count;
    end
  end

endmodule

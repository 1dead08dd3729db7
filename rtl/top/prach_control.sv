// Occasion control

module prach_control
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         frame_strobe,
  output logic         cmd_valid,
  output logic [2:0]   cmd_op,
  output logic [33:0]  cmd_data,
  input  logic [7:0]   evt_valid,
  input  logic [23:0]  evt_op,
  input  logic [63:0]  evt_data,
  input  logic [7:0]   evt_exp_valid,
  input  logic [31:0]  evt_exp,
  output logic         acc_start,
  output logic         acc_long,
  output logic [2:0]   acc_bank,
  output logic [1:0]   acc_quarter,
  output logic         acc_first,
  output logic [4:0]   acc_shift,
  input  logic         acc_done,
  output logic         det_start,
  output logic         det_long,
  output logic [2:0]   det_bank,
  output logic [1:0]   det_quarter,
  output logic [21:0]  det_key,
  output logic [9:0]   det_root,
  output logic [9:0]   det_du,
  output logic [9:0]   det_ncs,
  output logic [1:0]   det_restricted,
  output logic [6:0]   det_windows,
  output logic [5:0]   det_preamble,
  output logic [7:0]   det_threshold,
  output logic [3:0]   det_exponent,
  output logic [2:0]   det_flags,
  output logic         det_skip,
  input  logic         det_ready,
  input  logic         det_done,
  input  logic         admit_enable,
  output logic         count_done,
  output logic         count_deadline,
  output logic         count_rejected,
  output logic         count_dropped,
  output logic [3:0]   live_occasions
);

  logic [15:0]       time_now;

  // held descriptor
  logic [21:0]       key;
  logic              long_sequence;
  logic [3:0]        reps;
  logic [3:0]        roots;
  logic [3:0]        root_index;
  logic [15:0]       deadline;
  logic [9:0]        root;
  logic [9:0]        inverse;
  logic [9:0]        ncs;
  logic [1:0]        restricted;
  logic [6:0]        windows;
  logic [5:0]        preamble;
  logic [7:0]        threshold;

  // occasion table
  logic [7:0]        match;
  logic [7:0]        match_consistent;
  logic [7:0]        match_described;
  logic              free_available;
  logic [2:0]        free_tag;
  logic              create_valid;
  logic              join_valid;
  logic              reject_valid;
  logic [2:0]        update_tag;
  logic              root_done_valid;
  logic [2:0]        root_done_tag;
  logic              announce_request;
  logic [2:0]        announce_tag;
  logic              announce_grant;
  logic              release_request;
  logic [2:0]        release_tag;
  logic              release_grant;
  logic [7:0]        tag_has_roots;
  logic [7:0]        tag_live;
  logic [7:0]        tag_ending;
  logic [7:0]        tag_created;
  logic [7:0]        tag_released;
  logic [7:0]        tag_long;
  logic [7:0][3:0]   tag_reps;
  logic [7:0][15:0]  tag_deadline;
  logic [7:0][21:0]  tag_key;
  logic [7:0]        tag_dropped;
  logic [7:0][4:0]   roots_needed;
  logic              roots_missing;

  // events
  logic              ready_valid;
  logic [2:0]        ready_lane;
  logic [2:0]        ready_tag;
  logic [3:0]        ready_rep;
  logic [7:0]        ready_pending;
  logic [7:0]        drop_tags;
  logic [7:0]        released;

  // regions
  logic              correlated_valid;
  logic [3:0]        correlated_region;
  logic              alloc_request;
  logic [33:0]       alloc_data;
  logic              alloc_grant;
  logic [15:0][2:0]  region_tag;
  logic [15:0][3:0]  region_rep;
  logic [15:0]       region_ready;

  // root table
  logic              alloc_valid;
  logic              alloc_reserve;
  logic              alloc_new_profile;
  logic [3:0]        alloc_record;
  logic [4:0]        alloc_profile;
  logic [2:0]        reserved_tag;
  logic              record_found;
  logic [3:0]        record_index;
  logic              reserved_found;
  logic [3:0]        reserved_index;
  logic              short_found;
  logic [4:0]        short_index;
  logic              long_found;
  logic [4:0]        long_index;
  logic [4:0]        record_free_count;
  logic [5:0]        short_free_count;
  logic [3:0]        long_free_count;
  logic              start_valid;
  logic [3:0]        start_index;
  logic              finish_valid;
  logic [3:0]        finish_index;
  logic              finish_discard;
  logic              finish_last;
  logic [3:0]        finish_exponent;
  logic              accumulated_valid;
  logic [3:0]        accumulated_index;
  logic              detect_valid;
  logic [3:0]        detect_index;
  logic              release_valid;
  logic [3:0]        release_index;
  logic [15:0]       record_active;
  logic [15:0]       record_detect;
  logic [15:0][2:0]  record_tag;
  logic [15:0][4:0]  record_profile;
  logic [15:0]       record_long;
  logic [15:0][3:0]  record_next;
  logic [15:0][3:0]  record_exponent;
  logic [15:0]       record_empty;
  logic [15:0]       record_skip;
  logic [15:0][9:0]  record_root;
  logic [15:0][9:0]  record_inverse;
  logic [15:0][9:0]  record_ncs;
  logic [15:0][1:0]  record_restricted;
  logic [15:0][6:0]  record_windows;
  logic [15:0][5:0]  record_preamble;
  logic [15:0][7:0]  record_threshold;

  // scheduler
  logic              reject_request;
  logic              reject_grant;
  logic              rejected_pulse;
  logic              command_valid;
  logic [2:0]        command_op;
  logic [33:0]       command_data;

  prach_time_base u_time_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_strobe (frame_strobe),
    .time_now     (time_now)
  );

  prach_desc_intake u_desc_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .admit_enable     (admit_enable),
    .key              (key),
    .long_sequence    (long_sequence),
    .reps             (reps),
    .roots            (roots),
    .root_index       (root_index),
    .deadline         (deadline),
    .root             (root),
    .inverse          (inverse),
    .ncs              (ncs),
    .restricted       (restricted),
    .windows          (windows),
    .preamble         (preamble),
    .threshold        (threshold),
    .match            (match),
    .match_consistent (match_consistent),
    .match_described  (match_described),
    .free_available   (free_available),
    .free_tag         (free_tag),
    .tag_live         (tag_live),
    .roots_missing    (roots_missing),
    .create_valid     (create_valid),
    .join_valid       (join_valid),
    .reject_valid     (reject_valid),
    .update_tag       (update_tag),
    .record_found     (record_found),
    .record_index     (record_index),
    .record_free_count (record_free_count),
    .short_found      (short_found),
    .short_index      (short_index),
    .long_found       (long_found),
    .long_index       (long_index),
    .reserved_found   (reserved_found),
    .reserved_index   (reserved_index),
    .short_free_count (short_free_count),
    .long_free_count  (long_free_count),
    .reserved_tag     (reserved_tag),
    .alloc_valid      (alloc_valid),
    .alloc_reserve    (alloc_reserve),
    .alloc_new_profile (alloc_new_profile),
    .alloc_record     (alloc_record),
    .alloc_profile    (alloc_profile),
    .reject_request   (reject_request),
    .reject_grant     (reject_grant),
    .count_rejected   (rejected_pulse)
  );

  prach_occasion_table u_occasion_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .time_now         (time_now),
    .lookup_key       (key),
    .lookup_long      (long_sequence),
    .lookup_reps      (reps),
    .lookup_roots     (roots),
    .lookup_deadline  (deadline),
    .lookup_index     (root_index),
    .match            (match),
    .match_consistent (match_consistent),
    .match_described  (match_described),
    .free_available   (free_available),
    .free_tag         (free_tag),
    .create_valid     (create_valid),
    .join_valid       (join_valid),
    .reject_valid     (reject_valid),
    .update_tag       (update_tag),
    .root_done_valid  (root_done_valid),
    .root_done_tag    (root_done_tag),
    .drop_tags        (drop_tags),
    .released         (released),
    .ready_pending    (ready_pending),
    .announce_request (announce_request),
    .announce_tag     (announce_tag),
    .announce_grant   (announce_grant),
    .release_request  (release_request),
    .release_tag      (release_tag),
    .release_grant    (release_grant),
    .tag_has_roots    (tag_has_roots),
    .tag_live         (tag_live),
    .tag_ending       (tag_ending),
    .tag_created      (tag_created),
    .tag_released     (tag_released),
    .tag_long         (tag_long),
    .tag_reps         (tag_reps),
    .tag_deadline     (tag_deadline),
    .tag_key          (tag_key),
    .tag_dropped      (tag_dropped),
    .roots_needed     (roots_needed),
    .count_done       (count_done),
    .count_deadline   (count_deadline),
    .count_dropped    (count_dropped),
    .live_occasions   (live_occasions),
    .roots_missing    (roots_missing)
  );

  prach_event_collect u_event_collect (
    .clk            (clk),
    .rst_n          (rst_n),
    .evt_valid      (evt_valid),
    .evt_op         (evt_op),
    .evt_data       (evt_data),
    .ready_valid    (ready_valid),
    .ready_lane     (ready_lane),
    .ready_tag      (ready_tag),
    .ready_rep      (ready_rep),
    .ready_pending  (ready_pending),
    .drop_tags      (drop_tags),
    .released       (released)
  );

  prach_region_alloc u_region_alloc (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag_live          (tag_live),
    .tag_long          (tag_long),
    .tag_reps          (tag_reps),
    .tag_deadline      (tag_deadline),
    .tag_key           (tag_key),
    .tag_created       (tag_created),
    .tag_released      (tag_released),
    .roots_needed      (roots_needed),
    .ready_valid       (ready_valid),
    .ready_lane        (ready_lane),
    .ready_tag         (ready_tag),
    .ready_rep         (ready_rep),
    .correlated_valid  (correlated_valid),
    .correlated_region (correlated_region),
    .alloc_request     (alloc_request),
    .alloc_data        (alloc_data),
    .alloc_grant       (alloc_grant),
    .region_tag        (region_tag),
    .region_rep        (region_rep),
    .region_ready      (region_ready)
  );

  prach_profile_alloc u_profile_alloc (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_reserve     (alloc_reserve),
    .alloc_new_profile (alloc_new_profile),
    .alloc_record      (alloc_record),
    .alloc_profile     (alloc_profile),
    .alloc_long        (long_sequence),
    .alloc_tag         (update_tag),
    .alloc_root        (root),
    .alloc_inverse     (inverse),
    .alloc_ncs         (ncs),
    .alloc_restricted  (restricted),
    .alloc_windows     (windows),
    .alloc_preamble    (preamble),
    .alloc_threshold   (threshold),
    .reserved_tag      (reserved_tag),
    .record_found      (record_found),
    .record_index      (record_index),
    .reserved_found    (reserved_found),
    .reserved_index    (reserved_index),
    .short_found       (short_found),
    .short_index       (short_index),
    .long_found        (long_found),
    .long_index        (long_index),
    .record_free_count (record_free_count),
    .short_free_count  (short_free_count),
    .long_free_count   (long_free_count),
    .tag_ending        (tag_ending),
    .tag_has_roots     (tag_has_roots),
    .start_valid       (start_valid),
    .start_index       (start_index),
    .finish_valid      (finish_valid),
    .finish_index      (finish_index),
    .finish_discard    (finish_discard),
    .finish_last       (finish_last),
    .finish_exponent   (finish_exponent),
    .accumulated_valid (accumulated_valid),
    .accumulated_index (accumulated_index),
    .detect_valid      (detect_valid),
    .detect_index      (detect_index),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .record_active     (record_active),
    .record_detect     (record_detect),
    .record_tag        (record_tag),
    .record_profile    (record_profile),
    .record_long       (record_long),
    .record_next       (record_next),
    .record_exponent   (record_exponent),
    .record_empty      (record_empty),
    .record_skip       (record_skip),
    .record_root       (record_root),
    .record_inverse    (record_inverse),
    .record_ncs        (record_ncs),
    .record_restricted (record_restricted),
    .record_windows    (record_windows),
    .record_preamble   (record_preamble),
    .record_threshold  (record_threshold)
  );

  prach_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag_live          (tag_live),
    .tag_reps          (tag_reps),
    .tag_deadline      (tag_deadline),
    .tag_key           (tag_key),
    .tag_dropped       (tag_dropped),
    .root_done_valid   (root_done_valid),
    .root_done_tag     (root_done_tag),
    .region_ready      (region_ready),
    .region_tag        (region_tag),
    .region_rep        (region_rep),
    .correlated_valid  (correlated_valid),
    .correlated_region (correlated_region),
    .record_active     (record_active),
    .record_detect     (record_detect),
    .record_tag        (record_tag),
    .record_profile    (record_profile),
    .record_long       (record_long),
    .record_next       (record_next),
    .record_exponent   (record_exponent),
    .record_empty      (record_empty),
    .record_skip       (record_skip),
    .record_root       (record_root),
    .record_inverse    (record_inverse),
    .record_ncs        (record_ncs),
    .record_restricted (record_restricted),
    .record_windows    (record_windows),
    .record_preamble   (record_preamble),
    .record_threshold  (record_threshold),
    .start_valid       (start_valid),
    .start_index       (start_index),
    .finish_valid      (finish_valid),
    .finish_index      (finish_index),
    .finish_discard    (finish_discard),
    .finish_last       (finish_last),
    .finish_exponent   (finish_exponent),
    .accumulated_valid (accumulated_valid),
    .accumulated_index (accumulated_index),
    .detect_valid      (detect_valid),
    .detect_index      (detect_index),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .reject_request    (reject_request),
    .reject_key        (key),
    .reject_root       (root),
    .reject_long       (long_sequence),
    .reject_grant      (reject_grant),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_data      (command_data),
    .evt_exp_valid     (evt_exp_valid),
    .evt_exp           (evt_exp),
    .acc_start         (acc_start),
    .acc_long          (acc_long),
    .acc_bank          (acc_bank),
    .acc_quarter       (acc_quarter),
    .acc_first         (acc_first),
    .acc_shift         (acc_shift),
    .acc_done          (acc_done),
    .det_start         (det_start),
    .det_long          (det_long),
    .det_bank          (det_bank),
    .det_quarter       (det_quarter),
    .det_key           (det_key),
    .det_root          (det_root),
    .det_du            (det_du),
    .det_ncs           (det_ncs),
    .det_restricted    (det_restricted),
    .det_windows       (det_windows),
    .det_preamble      (det_preamble),
    .det_threshold     (det_threshold),
    .det_exponent      (det_exponent),
    .det_flags         (det_flags),
    .det_skip          (det_skip),
    .det_ready         (det_ready),
    .det_done          (det_done)
  );

  // one command a cycle, the correlation engine first, then new occasions, releases and regions
  assign announce_grant = !command_valid && announce_request;
  assign release_grant = !command_valid && !announce_request && release_request;
  assign alloc_grant = !command_valid && !announce_request && !release_request && alloc_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_data <= '0;
      count_rejected <= 1'b0;
    end else begin
      cmd_valid <= command_valid || announce_request || release_request || alloc_request;
      count_rejected <= rejected_pulse;
      if (command_valid) begin
        cmd_op <= command_op;
        cmd_data <= command_data;
      end else if (announce_request) begin
        cmd_op <= CMD_OCCASION;
        cmd_data <= {tag_key[announce_tag], tag_long[announce_tag], 8'd0, announce_tag};
      end else if (release_request) begin
        cmd_op <= CMD_RELEASE;
        cmd_data <= {31'd0, release_tag};
      end else if (alloc_request) begin
        cmd_op <= CMD_ALLOC;
        cmd_data <= alloc_data;
      end
    end
  end

endmodule

// Descriptor intake and admission

module prach_desc_intake
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [127:0]      desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic              admit_enable,

  // descriptor in the lookup
  output logic [21:0]       key,
  output logic              long_sequence,
  output logic [3:0]        reps,
  output logic [3:0]        roots,
  output logic [3:0]        root_index,
  output logic [15:0]       deadline,
  output logic [9:0]        root,
  output logic [9:0]        inverse,
  output logic [9:0]        ncs,
  output logic [1:0]        restricted,
  output logic [6:0]        windows,
  output logic [5:0]        preamble,
  output logic [7:0]        threshold,

  // occasion table
  input  logic [7:0]        match,
  input  logic [7:0]        match_consistent,
  input  logic [7:0]        match_described,
  input  logic              free_available,
  input  logic [2:0]        free_tag,
  input  logic [7:0]        tag_live,
  input  logic              roots_missing,
  output logic              create_valid,
  output logic              join_valid,
  output logic              reject_valid,
  output logic [2:0]        update_tag,

  // root table
  input  logic              record_found,
  input  logic [3:0]        record_index,
  input  logic [4:0]        record_free_count,
  input  logic              short_found,
  input  logic [4:0]        short_index,
  input  logic              long_found,
  input  logic [4:0]        long_index,
  input  logic              reserved_found,
  input  logic [3:0]        reserved_index,
  input  logic [5:0]        short_free_count,
  input  logic [3:0]        long_free_count,
  output logic [2:0]        reserved_tag,
  output logic              alloc_valid,
  output logic              alloc_reserve,
  output logic              alloc_new_profile,
  output logic [3:0]        alloc_record,
  output logic [4:0]        alloc_profile,

  // rejection summary
  output logic              reject_request,
  input  logic              reject_grant,
  output logic              count_rejected
);

  typedef enum logic [2:0] {
    INTAKE_IDLE,
    INTAKE_CHECK,
    INTAKE_INVERSE,
    INTAKE_LOOKUP,
    INTAKE_DECIDE,
    INTAKE_RESERVE,
    INTAKE_REJECT
  } intake_state_t;

  intake_state_t state;
  logic [93:0]   held;
  logic          held_reserved;
  logic [9:0]    held_inverse;
  logic [93:0]   current;
  logic [9:0]    current_inverse;
  logic [93:0]   waiting;
  logic [9:0]    waiting_inverse;
  logic          waiting_valid;
  logic          serve_waiting;
  logic          held_blocked;
  logic          same_key;
  logic          offered;
  logic          admit_q;
  logic          occasion_error;
  logic          root_error;
  logic          inverse_done;
  logic [1:0]    settle;
  logic [3:0]    reserve_left;
  logic          take;
  logic          retry;

  logic          held_long;
  logic [3:0]    held_reps;
  logic [3:0]    held_roots;
  logic [3:0]    held_index;
  logic [9:0]    held_root;
  logic [9:0]    held_ncs;
  logic [1:0]    held_restricted;
  logic [6:0]    held_windows;
  logic [5:0]    held_preamble;
  logic [9:0]    held_modulus;
  logic          occasion_error_next;
  logic          root_error_next;
  logic          hit;
  logic [2:0]    hit_tag;
  logic          hit_live;
  logic          hit_consistent;
  logic          hit_described;
  logic          profile_found;
  logic [4:0]    profile_index;
  logic          enough_free;
  logic          decide_reject;
  logic          decide_reject_join;
  logic          decide_join;
  logic          decide_create;
  logic          decide_park;
  logic          decide_block;
  logic          new_fits;

  // decode the descriptor in the lookup
  assign key = current[DESC_KEY_LSB +: KEY_BITS];
  assign long_sequence = current[DESC_LONG_BIT];
  assign reps = current[DESC_REPS_LSB +: 4];
  assign root = current[DESC_ROOT_LSB +: ROOT_BITS];
  assign roots = current[DESC_ROOTS_LSB +: 4];
  assign root_index = current[DESC_ROOT_INDEX_LSB +: 4];
  assign ncs = current[DESC_NCS_LSB +: 10];
  assign restricted = current[DESC_RESTRICTED_LSB +: 2];
  assign windows = current[DESC_WINDOWS_LSB +: 7];
  assign preamble = current[DESC_PREAMBLE_LSB +: 6];
  assign threshold = current[DESC_THRESHOLD_LSB +: 8];
  assign deadline = current[DESC_DEADLINE_LSB +: 16];
  assign inverse = current_inverse;

  // decode the taken descriptor for its checks
  assign held_long = held[DESC_LONG_BIT];
  assign held_reps = held[DESC_REPS_LSB +: 4];
  assign held_roots = held[DESC_ROOTS_LSB +: 4];
  assign held_index = held[DESC_ROOT_INDEX_LSB +: 4];
  assign held_root = held[DESC_ROOT_LSB +: ROOT_BITS];
  assign held_ncs = held[DESC_NCS_LSB +: 10];
  assign held_restricted = held[DESC_RESTRICTED_LSB +: 2];
  assign held_windows = held[DESC_WINDOWS_LSB +: 7];
  assign held_preamble = held[DESC_PREAMBLE_LSB +: 6];
  assign held_modulus = held_long ? 10'(NZC_LONG) : 10'(NZC_SHORT);

  // An occasion with repetitions keeps its tones until every root has correlated them, so all
  // of its profiles must be held at once. Long ones with more than eight roots never fit.
  assign occasion_error_next = held_reserved
                               || held_index > held_roots
                               || (held_long && held_reps != '0 && held_roots >= 4'd8);
  assign root_error_next = held_root == '0
                           || held_root >= held_modulus
                           || held_restricted == 2'd3
                           || (held_restricted != 2'd0 && held_ncs == '0)
                           || held_windows == '0
                           || held_windows > 7'd64
                           || {1'b0, held_preamble} + held_windows > 7'd64;

  // Take a descriptor. While a new occasion waits aside, desc_ready is high for one cycle at a
  // time, and the waiting occasion is tried again in the next cycle if no descriptor came.
  assign take = desc_valid && desc_ready;
  assign retry = state == INTAKE_IDLE && waiting_valid && !held_blocked && !desc_ready
                 && (offered || !admit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
      desc_ready <= 1'b0;
      offered <= 1'b0;
    end else begin
      admit_q <= admit_enable;
      desc_ready <= admit_q && state == INTAKE_IDLE && !held_blocked && !retry && !take
                    && !(waiting_valid && desc_ready);
      offered <= desc_ready && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held <= desc_data[93:0];
      held_reserved <= desc_data[127:94] != '0;
    end
  end

  prach_inverse u_inverse (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (state == INTAKE_CHECK),
    .long_sequence (held_long),
    .root          (held_root),
    .done          (inverse_done),
    .inverse       (held_inverse)
  );

  // Load the lookup until it settles, from the waiting occasion or the taken descriptor. The
  // waiting register follows the taken one until a new occasion is set aside in it.
  always_ff @(posedge clk) begin
    if (state == INTAKE_CHECK || state == INTAKE_INVERSE || state == INTAKE_LOOKUP) begin
      current <= serve_waiting ? waiting : held;
      current_inverse <= serve_waiting ? waiting_inverse : held_inverse;
    end
    if (!waiting_valid) begin
      waiting <= held;
      waiting_inverse <= held_inverse;
    end
    same_key <= held[DESC_KEY_LSB +: KEY_BITS] == waiting[DESC_KEY_LSB +: KEY_BITS];
  end

  // match the occasion table
  always_comb begin
    hit = |match;
    hit_tag = '0;
    for (int tag = 7; tag >= 0; tag--) begin
      if (match[tag]) begin
        hit_tag = 3'(tag);
      end
    end
    hit_live = tag_live[hit_tag];
    hit_consistent = |(match & match_consistent);
    hit_described = |(match & match_described);
    profile_found = record_found && (long_sequence ? long_found : short_found);
    profile_index = long_sequence ? long_index : short_index;
    enough_free = record_free_count > {1'b0, roots}
                  && (long_sequence ? long_free_count > roots : short_free_count > {2'b0, roots});
    new_fits = !hit && free_available && profile_found && (reps == '0 || enough_free);
  end

  // Decide once the tables have settled. A new occasion that can't open yet, or whose key is
  // still being released, waits aside. A later descriptor of it, or of another new occasion,
  // is rejected while a live occasion still lacks roots, because keeping it would hold those
  // roots back until the deadlines. Otherwise it stays in intake until the waiting one opens.
  always_comb begin
    decide_reject = 1'b0;
    decide_reject_join = 1'b0;
    decide_join = 1'b0;
    decide_create = 1'b0;
    decide_park = 1'b0;
    decide_block = 1'b0;
    if (state == INTAKE_DECIDE) begin
      if (serve_waiting) begin
        decide_create = new_fits;
      end else if (occasion_error) begin
        decide_reject = 1'b1;
      end else if (waiting_valid && same_key) begin
        decide_reject = roots_missing;
        decide_block = !roots_missing;
      end else if (hit && (!hit_consistent || hit_described)) begin
        decide_reject = 1'b1;
      end else if (root_error) begin
        decide_reject = 1'b1;
        decide_reject_join = hit && hit_live;
      end else if (hit && hit_live) begin
        decide_join = reps != '0 ? reserved_found : profile_found;
      end else if (waiting_valid) begin
        decide_reject = roots_missing;
        decide_block = !roots_missing;
      end else begin
        decide_create = new_fits;
        decide_park = !new_fits;
      end
    end
  end

  assign reserved_tag = hit_tag;
  assign reject_request = state == INTAKE_REJECT;
  assign count_rejected = reject_grant;

  // Apply a decision in the next cycle, which keeps the table lookups off the write enables.
  // A root of an occasion with repetitions takes the record reserved for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      create_valid <= 1'b0;
      join_valid <= 1'b0;
      reject_valid <= 1'b0;
      update_tag <= '0;
      alloc_valid <= 1'b0;
      alloc_reserve <= 1'b0;
      alloc_new_profile <= 1'b0;
      alloc_record <= '0;
      alloc_profile <= '0;
    end else begin
      create_valid <= decide_create;
      join_valid <= decide_join;
      reject_valid <= decide_reject_join;
      alloc_valid <= decide_join || decide_create || (state == INTAKE_RESERVE && settle == '0);
      alloc_reserve <= state == INTAKE_RESERVE;
      alloc_new_profile <= !(decide_join && reps != '0);
      alloc_record <= decide_join && reps != '0 ? reserved_index : record_index;
      alloc_profile <= profile_index;
      if (state == INTAKE_DECIDE) begin
        update_tag <= hit ? hit_tag : free_tag;
      end
    end
  end

  // Admission steps. The lookup keeps its descriptor for one cycle after a decision, because
  // the tables take its fields in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INTAKE_IDLE;
      occasion_error <= 1'b0;
      root_error <= 1'b0;
      settle <= '0;
      reserve_left <= '0;
      waiting_valid <= 1'b0;
      serve_waiting <= 1'b0;
      held_blocked <= 1'b0;
    end else begin
      if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        INTAKE_IDLE: begin
          serve_waiting <= 1'b0;
          if (take) begin
            state <= INTAKE_CHECK;
          end else if (held_blocked || retry) begin
            state <= INTAKE_LOOKUP;
            serve_waiting <= waiting_valid;
            held_blocked <= held_blocked && waiting_valid;
            settle <= 2'd3;
          end
        end
        INTAKE_CHECK: begin
          occasion_error <= occasion_error_next;
          root_error <= root_error_next;
          state <= occasion_error_next || root_error_next ? INTAKE_LOOKUP : INTAKE_INVERSE;
          settle <= 2'd3;
        end
        INTAKE_INVERSE: begin
          if (inverse_done) begin
            state <= INTAKE_LOOKUP;
          end
        end
        INTAKE_LOOKUP: begin
          if (settle == '0) begin
            state <= INTAKE_DECIDE;
          end
        end
        INTAKE_DECIDE: begin
          if (decide_create && serve_waiting) begin
            waiting_valid <= 1'b0;
          end
          if (decide_reject) begin
            state <= INTAKE_REJECT;
          end else if (decide_create && reps != '0 && roots != '0) begin
            state <= INTAKE_RESERVE;
            reserve_left <= roots;
            settle <= 2'd2;
          end else if (decide_join || decide_create) begin
            state <= INTAKE_IDLE;
          end else if (decide_park) begin
            state <= INTAKE_IDLE;
            waiting_valid <= 1'b1;
          end else if (decide_block) begin
            state <= INTAKE_IDLE;
            held_blocked <= 1'b1;
          end else if (serve_waiting && !held_blocked) begin
            state <= INTAKE_IDLE;
          end
        end
        INTAKE_RESERVE: begin
          if (settle == '0) begin
            reserve_left <= reserve_left - 4'd1;
            settle <= 2'd2;
            if (reserve_left == 4'd1) begin
              state <= INTAKE_IDLE;
            end
          end
        end
        INTAKE_REJECT: begin
          if (reject_grant) begin
            state <= INTAKE_IDLE;
          end
        end
        default: begin
          state <= INTAKE_IDLE;
        end
      endcase
    end
  end

endmodule

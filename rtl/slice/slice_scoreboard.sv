// ============================================================================
// slice_scoreboard.sv : S1 decision and per-tag state of both planes
// ============================================================================

module slice_scoreboard
  import slice_pkg::*;
#(
  parameter int TAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fence_a,
  input  logic            fence_b,
  input  logic            fence_next_a,
  input  logic            fence_next_b,
  input  logic [7:0]      window,
  input  logic            divergence_found,
  input  logic            head_valid_a,
  input  logic [5:0]      head_tag_a,
  input  logic            head_in_range_a,
  input  logic [15:0]     head_signature_a,
  input  logic            head_crc_good_a,
  input  logic            head_valid_b,
  input  logic [5:0]      head_tag_b,
  input  logic            head_in_range_b,
  input  logic [15:0]     head_signature_b,
  input  logic            head_crc_good_b,
  input  logic            next_new_a,
  input  logic [5:0]      next_tag_a,
  input  logic [15:0]     next_signature_a,
  input  logic            next_new_b,
  input  logic [5:0]      next_tag_b,
  input  logic [15:0]     next_signature_b,
  input  logic            port_held_a,
  input  logic            port_held_b,
  input  logic            egress_room,
  output logic            take_a,
  output logic            take_b,
  output logic            store_write_a,
  output logic            store_write_b,
  output logic            store_read_a,
  output logic [5:0]      store_read_tag_a,
  output logic            store_read_b,
  output logic [5:0]      store_read_tag_b,
  output logic            issue,
  output token_kind_e     issue_kind,
  output logic            issue_plane,
  output logic [5:0]      issue_tag,
  output logic            fenced_a,
  output logic            fenced_b,
  output logic            crc_a,
  output logic            crc_b,
  output logic            stale_a,
  output logic            stale_b,
  output logic            lost_a,
  output logic            lost_b,
  output logic            late_a,
  output logic            late_b,
  output logic            owed_full_a,
  output logic            owed_full_b
);

  // ==========================================================================
  // State
  // ==========================================================================
  logic [TAGS-1:0] held_a;
  logic [TAGS-1:0] held_b;
  logic [TAGS-1:0] suspect;
  logic [15:0]     signature [TAGS];
  logic [1:0]      credit_a;
  logic [1:0]      credit_b;

  logic [TAGS-1:0] due_now;
  logic            expiry_valid;
  logic [5:0]      expiry_tag;
  logic [TAGS-1:0] expiry_select;
  logic            expiry_by_fence;

  logic        owed_hit_a;
  logic        owed_hit_b;
  logic        owed_equal_a;
  logic        owed_equal_b;
  logic        owed_list_full_a;
  logic        owed_list_full_b;

  // ==========================================================================
  // Fences at S1
  // ==========================================================================
  // After a divergence of its own the slice treats both planes as fenced
  // until the top's fences arrive. The tag vectors take the same fences from
  // registers of their own, which keeps their several hundred loads off the
  // head rules.
  logic local_fence;
  logic local_fence_next;
  logic blocked;
  logic s1_fence_a;
  logic s1_fence_b;
  logic tag_fence_a;
  logic tag_fence_b;

  assign local_fence_next = blocked | divergence_found | (local_fence & ~(fence_a & fence_b));
  assign s1_fence_a       = fence_a | local_fence;
  assign s1_fence_b       = fence_b | local_fence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_fence <= 1'b0;
      tag_fence_a <= 1'b1;
      tag_fence_b <= 1'b1;
    end else begin
      local_fence <= local_fence_next;
      tag_fence_a <= fence_next_a | local_fence_next;
      tag_fence_b <= fence_next_b | local_fence_next;
    end
  end

  // ==========================================================================
  // Head fields and lookups
  // ==========================================================================
  // The holder lookups and the tag compare of each head are registered with
  // the head (see the next-head lookups below), so the rules start from
  // flops. The due lookup is an AND-OR of the registered due vector.
  logic [5:0]      tag_a;
  logic [5:0]      tag_b;
  logic [TAGS-1:0] onehot_a;
  logic [TAGS-1:0] onehot_b;
  logic [15:0]     signature_a;
  logic [15:0]     signature_b;
  logic            in_range_a;
  logic            in_range_b;
  logic            window_zero;
  logic            own_held_a;
  logic            own_held_b;
  logic            other_held_a;
  logic            other_held_b;
  logic            head_due_a;
  logic            head_due_b;
  logic            same_tag;

  function automatic logic [TAGS-1:0] decode(input logic [5:0] tag);
    logic [TAGS-1:0] onehot;
    for (int t = 0; t < TAGS; t++) begin
      onehot[t] = (tag == 6'(t));
    end
    return onehot;
  endfunction

  assign tag_a       = head_tag_a;
  assign tag_b       = head_tag_b;
  assign onehot_a    = decode(tag_a);
  assign onehot_b    = decode(tag_b);
  assign signature_a = head_signature_a;
  assign signature_b = head_signature_b;
  assign in_range_a  = head_in_range_a;
  assign in_range_b  = head_in_range_b;
  assign window_zero = (window == 8'd0);
  assign head_due_a  = |(onehot_a & due_now);
  assign head_due_b  = |(onehot_b & due_now);

  // ==========================================================================
  // Head rules
  // ==========================================================================
  // R3 fence, R4 bad CRC or tag out of range, R6 owed check, then R5
  // partner fenced. Only a bad CRC earns a credit.
  logic present_a;
  logic present_b;
  logic checked_a;
  logic checked_b;
  logic alone_a;
  logic alone_b;
  logic stale_owed_a;
  logic stale_owed_b;
  logic lost_owed_a;
  logic lost_owed_b;
  logic live_a;
  logic live_b;
  logic credit_add_a;
  logic credit_add_b;

  assign present_a    = head_valid_a & egress_room;
  assign present_b    = head_valid_b & egress_room;
  assign fenced_a     = present_a & s1_fence_a;
  assign fenced_b     = present_b & s1_fence_b;
  assign crc_a        = present_a & ~s1_fence_a & ~(head_crc_good_a & in_range_a);
  assign crc_b        = present_b & ~s1_fence_b & ~(head_crc_good_b & in_range_b);
  assign credit_add_a = present_a & ~s1_fence_a & ~head_crc_good_a;
  assign credit_add_b = present_b & ~s1_fence_b & ~head_crc_good_b;
  assign checked_a    = present_a & ~s1_fence_a & head_crc_good_a & in_range_a;
  assign checked_b    = present_b & ~s1_fence_b & head_crc_good_b & in_range_b;
  assign stale_owed_a = checked_a & owed_hit_a & owed_equal_a;
  assign stale_owed_b = checked_b & owed_hit_b & owed_equal_b;
  assign lost_owed_a  = checked_a & owed_hit_a & ~owed_equal_a;
  assign lost_owed_b  = checked_b & owed_hit_b & ~owed_equal_b;
  assign alone_a      = checked_a & ~stale_owed_a & s1_fence_b;
  assign alone_b      = checked_b & ~stale_owed_b & s1_fence_a;
  assign live_a       = checked_a & ~stale_owed_a & ~s1_fence_b;
  assign live_b       = checked_b & ~stale_owed_b & ~s1_fence_a;

  // R7 same cycle for a free tag, then R8 second copy, R9 first copy, R10
  // repeated copy. With the tag held, the holder's head is a repeat and the
  // other head votes against the store.
  logic pair;
  logic single_a;
  logic single_b;
  logic vote_a;
  logic vote_b;
  logic repeat_a;
  logic repeat_b;
  logic first_a;
  logic first_b;
  logic write_a;
  logic write_b;
  logic immediate_a;
  logic immediate_b;

  assign pair        = live_a & live_b & same_tag & ~own_held_a & ~other_held_a;
  assign single_a    = live_a & ~pair;
  assign single_b    = live_b & ~pair;
  assign vote_a      = single_a & other_held_a;
  assign vote_b      = single_b & other_held_b;
  assign repeat_a    = single_a & own_held_a;
  assign repeat_b    = single_b & own_held_b;
  assign first_a     = single_a & ~own_held_a & ~other_held_a;
  assign first_b     = single_b & ~own_held_b & ~other_held_b;
  assign write_a     = first_a & ~window_zero;
  assign write_b     = first_b & ~window_zero;
  assign immediate_a = first_a & window_zero;
  assign immediate_b = first_b & window_zero;

  // ==========================================================================
  // Output slot
  // ==========================================================================
  // A head that votes against any due copy takes the slot, plane A first.
  // Otherwise the lowest due copy takes it, and without a due copy plane A
  // goes first. Heads without an output do not wait. Without egress room
  // every head waits, so that first copies of one plane cannot run ahead
  // onto reused tags.
  logic need_a;
  logic need_b;
  logic partner_a;
  logic partner_b;
  logic serve_timer;
  logic serve_a;
  logic serve_b;

  assign need_a      = alone_a | pair | vote_a | immediate_a;
  assign need_b      = alone_b | vote_b | immediate_b;
  assign partner_a   = vote_a & head_due_a;
  assign partner_b   = vote_b & head_due_b;
  assign serve_timer = egress_room & expiry_valid & ~partner_a & ~partner_b;
  assign serve_a     = egress_room & need_a & (expiry_valid ? partner_a : 1'b1);
  assign serve_b     = egress_room & need_b & (expiry_valid ? (partner_b & ~partner_a) : ~need_a);

  assign take_a = present_a & (~need_a | serve_a);
  assign take_b = present_b & (pair ? serve_a : (~need_b | serve_b));

  // ==========================================================================
  // Lone send by expiry
  // ==========================================================================
  // A timer send and a first copy under W = 0 are counted alike (R13), and a
  // suspect copy needs a credit of its own plane or a fenced partner (R14).
  // A copy made due by its partner's fence is never counted (R11). A list is
  // full when it holds four records at the start of the cycle, even if the
  // partner's head removes one in the same cycle.
  logic        expiry_plane;
  logic        expiry_suspect;
  logic [15:0] expiry_signature;
  logic        lone;
  logic        lone_plane;
  logic        lone_suspect;
  logic        partner_fenced;
  logic        own_credit;
  logic        partner_credit;
  logic        suspect_checked;
  logic        counted;
  logic        use_own_credit;
  logic        use_partner_credit;
  logic        late;
  logic        partner_full;
  logic        owed_full;
  logic        owed_append;

  assign expiry_plane   = |(expiry_select & held_b);
  assign expiry_suspect = |(expiry_select & suspect);

  // One reduction per bit keeps the select a balanced tree.
  logic [TAGS-1:0] signature_column [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int t = 0; t < TAGS; t++) begin
        signature_column[b][t] = signature[t][b];
      end
      expiry_signature[b] = |(expiry_select & signature_column[b]);
    end
  end

  assign lone         = serve_timer | (serve_a & immediate_a) | (serve_b & immediate_b);
  assign lone_plane   = serve_timer ? expiry_plane   : serve_b;
  assign lone_suspect = serve_timer ? expiry_suspect : (serve_b ? lost_owed_b : lost_owed_a);

  assign partner_fenced     = (lone_plane ? s1_fence_a : s1_fence_b) | (serve_timer & expiry_by_fence);
  assign own_credit         = lone_plane ? (credit_b != 2'd0) : (credit_a != 2'd0);
  assign partner_credit     = lone_plane ? (credit_a != 2'd0) : (credit_b != 2'd0);
  assign suspect_checked    = lone & lone_suspect & ~partner_fenced;
  assign blocked            = suspect_checked & ~own_credit;
  assign use_own_credit     = suspect_checked & own_credit;
  assign counted            = lone & ~blocked & ~partner_fenced;
  assign use_partner_credit = counted & partner_credit;
  assign late               = counted & ~partner_credit;
  assign partner_full       = lone_plane ? owed_list_full_a : owed_list_full_b;
  assign owed_full          = late & partner_full;
  assign owed_append        = late & ~owed_full;

  // ==========================================================================
  // Events
  // ==========================================================================
  assign stale_a     = stale_owed_a | repeat_a;
  assign stale_b     = stale_owed_b | repeat_b;
  assign lost_a      = take_a & lost_owed_a;
  assign lost_b      = take_b & lost_owed_b;
  assign late_a      = late & (lone_plane == PLANE_B);
  assign late_b      = late & (lone_plane == PLANE_A);
  assign owed_full_a = owed_full & (lone_plane == PLANE_B);
  assign owed_full_b = owed_full & (lone_plane == PLANE_A);

  // ==========================================================================
  // Owed lists
  // ==========================================================================
  // A record of list A comes from a timer send of plane B or from a W = 0
  // send of head B, and a head only sends alone while no copy is due, so the
  // record's source is known early.
  logic [5:0]  record_tag_a;
  logic [5:0]  record_tag_b;
  logic [15:0] record_signature_a;
  logic [15:0] record_signature_b;

  assign record_tag_a       = expiry_valid ? expiry_tag       : tag_b;
  assign record_tag_b       = expiry_valid ? expiry_tag       : tag_a;
  assign record_signature_a = expiry_valid ? expiry_signature : signature_b;
  assign record_signature_b = expiry_valid ? expiry_signature : signature_a;

  owed_list u_owed_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (tag_fence_a),
    .lookup_tag       (tag_a),
    .lookup_signature (signature_a),
    .next_new         (next_new_a),
    .next_tag         (next_tag_a),
    .next_signature   (next_signature_a),
    .hit              (owed_hit_a),
    .signature_equal  (owed_equal_a),
    .remove           (take_a & checked_a & owed_hit_a),
    .append           (owed_append & (lone_plane == PLANE_B)),
    .append_tag       (record_tag_a),
    .append_signature (record_signature_a),
    .full             (owed_list_full_a)
  );

  owed_list u_owed_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (tag_fence_b),
    .lookup_tag       (tag_b),
    .lookup_signature (signature_b),
    .next_new         (next_new_b),
    .next_tag         (next_tag_b),
    .next_signature   (next_signature_b),
    .hit              (owed_hit_b),
    .signature_equal  (owed_equal_b),
    .remove           (take_b & checked_b & owed_hit_b),
    .append           (owed_append & (lone_plane == PLANE_A)),
    .append_tag       (record_tag_b),
    .append_signature (record_signature_b),
    .full             (owed_list_full_b)
  );

  // ==========================================================================
  // CRC credits
  // ==========================================================================
  logic credit_used_a;
  logic credit_used_b;

  assign credit_used_a = (use_own_credit & (lone_plane == PLANE_A)) | (use_partner_credit & (lone_plane == PLANE_B));
  assign credit_used_b = (use_own_credit & (lone_plane == PLANE_B)) | (use_partner_credit & (lone_plane == PLANE_A));

  always_ff @(posedge clk) begin
    if (!rst_n || tag_fence_a) begin
      credit_a <= 2'd0;
    end else if (credit_add_a && !credit_used_a) begin
      credit_a <= (credit_a == 2'd3) ? 2'd3 : credit_a + 2'd1;
    end else if (credit_used_a && !credit_add_a) begin
      credit_a <= credit_a - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tag_fence_b) begin
      credit_b <= 2'd0;
    end else if (credit_add_b && !credit_used_b) begin
      credit_b <= (credit_b == 2'd3) ? 2'd3 : credit_b + 2'd1;
    end else if (credit_used_b && !credit_add_b) begin
      credit_b <= credit_b - 2'd1;
    end
  end

  // ==========================================================================
  // Per-tag state
  // ==========================================================================
  // A tag is freed by a vote against its held copy, by a timer send and by a
  // fence of its holder (R11). It is taken by a first copy (R9).
  logic [TAGS-1:0] free_a;
  logic [TAGS-1:0] free_b;
  logic [TAGS-1:0] hold_a;
  logic [TAGS-1:0] hold_b;
  logic [TAGS-1:0] held_next_a;
  logic [TAGS-1:0] held_next_b;

  assign free_a      = {TAGS{tag_fence_a}}
                     | ({TAGS{serve_b & vote_b}} & onehot_b)
                     | ({TAGS{serve_timer & (expiry_plane == PLANE_A)}} & expiry_select);
  assign free_b      = {TAGS{tag_fence_b}}
                     | ({TAGS{serve_a & vote_a}} & onehot_a)
                     | ({TAGS{serve_timer & (expiry_plane == PLANE_B)}} & expiry_select);
  assign hold_a      = {TAGS{write_a}} & onehot_a;
  assign hold_b      = {TAGS{write_b}} & onehot_b;
  assign held_next_a = (held_a & ~free_a) | hold_a;
  assign held_next_b = (held_b & ~free_b) | hold_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_a <= '0;
      held_b <= '0;
    end else begin
      held_a <= held_next_a;
      held_b <= held_next_b;
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    always_ff @(posedge clk) begin
      if (hold_a[t]) begin
        suspect[t]   <= lost_owed_a;
        signature[t] <= signature_a;
      end else if (hold_b[t]) begin
        suspect[t]   <= lost_owed_b;
        signature[t] <= signature_b;
      end
    end
  end

  // ==========================================================================
  // Next-head lookups
  // ==========================================================================
  // Each head's holder lookups are registered with it. A new head is looked
  // up in the state of this cycle and then corrected for this cycle's frees
  // and writes of its tag. A kept head was not taken, so only the other
  // head's vote or first copy and a timer send can change its tag.
  logic [TAGS-1:0] next_onehot_a;
  logic [TAGS-1:0] next_onehot_b;
  logic            timer_free_a;
  logic            timer_free_b;
  logic            vote_free_a;
  logic            vote_free_b;
  logic            sent_a;
  logic            sent_b;
  logic            next_sent_a;
  logic            next_sent_b;
  logic            next_equal_a;
  logic            next_equal_b;
  logic            next_cross_a;
  logic            next_cross_b;
  logic            own_new_a;
  logic            own_new_b;
  logic            other_new_a;
  logic            other_new_b;
  logic            own_kept_a;
  logic            own_kept_b;
  logic            other_kept_a;
  logic            other_kept_b;
  logic            same_next;

  assign next_onehot_a = decode(next_tag_a);
  assign next_onehot_b = decode(next_tag_b);
  assign timer_free_a  = serve_timer & (expiry_plane == PLANE_A);
  assign timer_free_b  = serve_timer & (expiry_plane == PLANE_B);
  assign vote_free_a   = serve_b & vote_b;
  assign vote_free_b   = serve_a & vote_a;
  assign sent_a        = |(onehot_a & expiry_select);
  assign sent_b        = |(onehot_b & expiry_select);
  assign next_sent_a   = |(next_onehot_a & expiry_select);
  assign next_sent_b   = |(next_onehot_b & expiry_select);
  assign next_equal_a  = (next_tag_a == tag_a);
  assign next_equal_b  = (next_tag_b == tag_b);
  assign next_cross_a  = (next_tag_a == tag_b);
  assign next_cross_b  = (next_tag_b == tag_a);

  assign own_new_a    = (|(next_onehot_a & held_a) & ~tag_fence_a & ~(timer_free_a & next_sent_a) & ~(vote_free_a & next_cross_a))
                      | (write_a & next_equal_a);
  assign other_new_a  = (|(next_onehot_a & held_b) & ~tag_fence_b & ~(timer_free_b & next_sent_a) & ~(vote_free_b & next_equal_a))
                      | (write_b & next_cross_a);
  assign own_new_b    = (|(next_onehot_b & held_b) & ~tag_fence_b & ~(timer_free_b & next_sent_b) & ~(vote_free_b & next_cross_b))
                      | (write_b & next_equal_b);
  assign other_new_b  = (|(next_onehot_b & held_a) & ~tag_fence_a & ~(timer_free_a & next_sent_b) & ~(vote_free_a & next_equal_b))
                      | (write_a & next_cross_b);
  assign own_kept_a   = own_held_a & ~tag_fence_a & ~(timer_free_a & sent_a) & ~(vote_free_a & same_tag);
  assign other_kept_a = (other_held_a & ~tag_fence_b & ~(timer_free_b & sent_a)) | (write_b & same_tag);
  assign own_kept_b   = own_held_b & ~tag_fence_b & ~(timer_free_b & sent_b) & ~(vote_free_b & same_tag);
  assign other_kept_b = (other_held_b & ~tag_fence_a & ~(timer_free_a & sent_b)) | (write_a & same_tag);

  always_comb begin
    case ({next_new_a, next_new_b})
      2'b11:   same_next = (next_tag_a == next_tag_b);
      2'b10:   same_next = next_cross_a;
      2'b01:   same_next = next_cross_b;
      default: same_next = same_tag;
    endcase
  end

  always_ff @(posedge clk) begin
    own_held_a   <= next_new_a ? own_new_a : own_kept_a;
    own_held_b   <= next_new_b ? own_new_b : own_kept_b;
    other_held_a <= next_new_a ? other_new_a : other_kept_a;
    other_held_b <= next_new_b ? other_new_b : other_kept_b;
    same_tag     <= same_next;
  end

  // ==========================================================================
  // Window timer
  // ==========================================================================
  window_timer #(
    .TAGS (TAGS)
  ) u_timer (
    .clk              (clk),
    .rst_n            (rst_n),
    .window           (window),
    .stall_a          ((head_valid_a & ~take_a) | port_held_a),
    .stall_b          ((head_valid_b & ~take_b) | port_held_b),
    .fence_a          (tag_fence_a),
    .fence_b          (tag_fence_b),
    .fence_next_a     (fence_next_a),
    .fence_next_b     (fence_next_b),
    .local_fence_next (local_fence_next),
    .held_a           (held_a),
    .held_b           (held_b),
    .held_next_a      (held_next_a),
    .held_next_b      (held_next_b),
    .write_a          (hold_a),
    .write_b          (hold_b),
    .due_now          (due_now),
    .expiry_valid     (expiry_valid),
    .expiry_tag       (expiry_tag),
    .expiry_select    (expiry_select),
    .expiry_by_fence  (expiry_by_fence)
  );

  // ==========================================================================
  // Stores
  // ==========================================================================
  // Reads are issued before the slot is decided, to keep the output slot out
  // of the macro's address setup. A due copy of a plane wins that plane's
  // store unless the other head votes against a due copy of it, and a vote
  // against a due copy always takes the slot, so the read serves whichever
  // token S1 issues. An unused read has no effect.
  logic expiry_in_a;
  logic expiry_in_b;

  assign expiry_in_a      = expiry_valid & (expiry_plane == PLANE_A);
  assign expiry_in_b      = expiry_valid & (expiry_plane == PLANE_B);
  assign store_write_a    = write_a;
  assign store_write_b    = write_b;
  assign store_read_a     = expiry_in_a | vote_b;
  assign store_read_b     = expiry_in_b | vote_a;
  assign store_read_tag_a = (expiry_in_a & ~partner_b) ? expiry_tag : tag_b;
  assign store_read_tag_b = (expiry_in_b & ~partner_a) ? expiry_tag : tag_a;

  // ==========================================================================
  // Token to the vote pipeline
  // ==========================================================================
  assign issue = serve_timer | serve_a | serve_b;

  // A blocked lone send (R14) is a divergence without an output.
  always_comb begin
    if (serve_timer) begin
      issue_plane = expiry_plane;
      issue_tag   = expiry_tag;
      issue_kind  = TOKEN_LONE_STORE;
    end else if (serve_b) begin
      issue_plane = PLANE_B;
      issue_tag   = tag_b;
      if (vote_b) begin
        issue_kind = TOKEN_VOTE_STORE;
      end else begin
        issue_kind = TOKEN_LONE_HEAD;
      end
    end else begin
      issue_plane = PLANE_A;
      issue_tag   = tag_a;
      if (pair) begin
        issue_kind = TOKEN_VOTE_HEADS;
      end else if (vote_a) begin
        issue_kind = TOKEN_VOTE_STORE;
      end else begin
        issue_kind = TOKEN_LONE_HEAD;
      end
    end

    if (blocked) begin
      issue_kind = TOKEN_SUSPECT_DIVERGED;
    end
  end

endmodule

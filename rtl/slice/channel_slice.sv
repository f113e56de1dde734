// ============================================================================
// channel_slice.sv : one channel of the dual-plane response comparator
// ============================================================================

module channel_slice
  import slice_pkg::*;
#(
  parameter int TAGS = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         plane_a_valid,
  input  logic [175:0] plane_a_flit,
  output logic         plane_a_ready,
  input  logic         plane_b_valid,
  input  logic [175:0] plane_b_flit,
  output logic         plane_b_ready,

  output logic         voted_valid,
  output logic [175:0] voted_flit,
  input  logic         voted_ready,

  input  logic         fence_a,
  input  logic         fence_b,
  input  logic [7:0]   window,

  output logic         event_late_a,
  output logic         event_late_b,
  output logic         event_crc_a,
  output logic         event_crc_b,
  output logic         event_stale_a,
  output logic         event_stale_b,
  output logic         event_lost_a,
  output logic         event_lost_b,
  output logic         event_fenced_a,
  output logic         event_fenced_b,
  output logic         event_owed_full_a,
  output logic         event_owed_full_b,
  output logic         event_divergence,
  output logic         event_log_drop,

  output logic         log_valid,
  output logic [63:0]  log_data,
  input  logic         log_ready,

  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement.
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  assign scan_out = 2'b00;

  // ==========================================================================
  // Reset register
  // ==========================================================================
  // The pin sees one flop, so the reset tree of the slice starts here with
  // a whole cycle. The top delays its own logic by an equal stage.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // ==========================================================================
  // Fence and window registers
  // ==========================================================================
  logic       fence_sampled_a;
  logic       fence_sampled_b;
  logic [7:0] window_sampled;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fence_sampled_a <= 1'b1;
      fence_sampled_b <= 1'b1;
    end else begin
      fence_sampled_a <= fence_a;
      fence_sampled_b <= fence_b;
    end
  end

  always_ff @(posedge core_clk) begin
    window_sampled <= window;
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic            take_a;
  logic            take_b;
  logic            head_valid_a;
  logic            head_valid_b;
  logic [175:0]    head_flit_a;
  logic [175:0]    head_flit_b;
  logic            head_crc_good_a;
  logic            head_crc_good_b;
  logic [5:0]      head_tag_a;
  logic [5:0]      head_tag_b;
  logic            head_in_range_a;
  logic            head_in_range_b;
  logic            next_new_a;
  logic            next_new_b;
  logic [5:0]      next_tag_a;
  logic [5:0]      next_tag_b;
  logic [15:0]     next_signature_a;
  logic [15:0]     next_signature_b;
  logic [15:0]     head_signature_a;
  logic [15:0]     head_signature_b;
  logic            discard_a;
  logic            discard_b;
  logic            port_held_a;
  logic            port_held_b;

  slice_ingress #(
    .TAGS (TAGS)
  ) u_ingress_a (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_enable    (scan_enable),
    .valid          (plane_a_valid),
    .flit           (plane_a_flit),
    .fence          (fence_sampled_a),
    .take           (take_a),
    .ready          (plane_a_ready),
    .head_valid     (head_valid_a),
    .head_flit      (head_flit_a),
    .head_crc_good  (head_crc_good_a),
    .head_tag       (head_tag_a),
    .head_in_range  (head_in_range_a),
    .next_new       (next_new_a),
    .next_tag       (next_tag_a),
    .next_signature (next_signature_a),
    .head_signature (head_signature_a),
    .discard        (discard_a),
    .port_held      (port_held_a)
  );

  slice_ingress #(
    .TAGS (TAGS)
  ) u_ingress_b (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_enable    (scan_enable),
    .valid          (plane_b_valid),
    .flit           (plane_b_flit),
    .fence          (fence_sampled_b),
    .take           (take_b),
    .ready          (plane_b_ready),
    .head_valid     (head_valid_b),
    .head_flit      (head_flit_b),
    .head_crc_good  (head_crc_good_b),
    .head_tag       (head_tag_b),
    .head_in_range  (head_in_range_b),
    .next_new       (next_new_b),
    .next_tag       (next_tag_b),
    .next_signature (next_signature_b),
    .head_signature (head_signature_b),
    .discard        (discard_b),
    .port_held      (port_held_b)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic        egress_room;
  logic        store_write_a;
  logic        store_write_b;
  logic        store_read_a;
  logic        store_read_b;
  logic [5:0]  store_read_tag_a;
  logic [5:0]  store_read_tag_b;
  logic        issue;
  token_kind_e issue_kind;
  logic        issue_plane;
  logic [5:0]  issue_tag;
  logic        s1_fenced_a;
  logic        s1_fenced_b;
  logic        s1_crc_a;
  logic        s1_crc_b;
  logic        s1_stale_a;
  logic        s1_stale_b;
  logic        s1_lost_a;
  logic        s1_lost_b;
  logic        s1_late_a;
  logic        s1_late_b;
  logic        s1_owed_full_a;
  logic        s1_owed_full_b;
  logic        s3_divergence;

  slice_scoreboard #(
    .TAGS (TAGS)
  ) u_scoreboard (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .fence_a          (fence_sampled_a),
    .fence_b          (fence_sampled_b),
    .fence_next_a     (fence_a),
    .fence_next_b     (fence_b),
    .window           (window_sampled),
    .divergence_found (s3_divergence),
    .head_valid_a     (head_valid_a),
    .head_tag_a       (head_tag_a),
    .head_in_range_a  (head_in_range_a),
    .head_signature_a (head_signature_a),
    .head_crc_good_a  (head_crc_good_a),
    .head_valid_b     (head_valid_b),
    .head_tag_b       (head_tag_b),
    .head_in_range_b  (head_in_range_b),
    .head_signature_b (head_signature_b),
    .head_crc_good_b  (head_crc_good_b),
    .next_new_a       (next_new_a),
    .next_tag_a       (next_tag_a),
    .next_signature_a (next_signature_a),
    .next_new_b       (next_new_b),
    .next_tag_b       (next_tag_b),
    .next_signature_b (next_signature_b),
    .port_held_a      (port_held_a),
    .port_held_b      (port_held_b),
    .egress_room      (egress_room),
    .take_a           (take_a),
    .take_b           (take_b),
    .store_write_a    (store_write_a),
    .store_write_b    (store_write_b),
    .store_read_a     (store_read_a),
    .store_read_tag_a (store_read_tag_a),
    .store_read_b     (store_read_b),
    .store_read_tag_b (store_read_tag_b),
    .issue            (issue),
    .issue_kind       (issue_kind),
    .issue_plane      (issue_plane),
    .issue_tag        (issue_tag),
    .fenced_a         (s1_fenced_a),
    .fenced_b         (s1_fenced_b),
    .crc_a            (s1_crc_a),
    .crc_b            (s1_crc_b),
    .stale_a          (s1_stale_a),
    .stale_b          (s1_stale_b),
    .lost_a           (s1_lost_a),
    .lost_b           (s1_lost_b),
    .late_a           (s1_late_a),
    .late_b           (s1_late_b),
    .owed_full_a      (s1_owed_full_a),
    .owed_full_b      (s1_owed_full_b)
  );

  // ==========================================================================
  // Skid stores
  // ==========================================================================
  logic [175:0] store_flit_a;
  logic [175:0] store_flit_b;

  skid_store u_store_a (
    .clk          (core_clk),
    .write_enable (store_write_a),
    .write_tag    (head_tag_a),
    .write_flit   (head_flit_a),
    .read_enable  (store_read_a),
    .read_tag     (store_read_tag_a),
    .read_flit    (store_flit_a)
  );

  skid_store u_store_b (
    .clk          (core_clk),
    .write_enable (store_write_b),
    .write_tag    (head_tag_b),
    .write_flit   (head_flit_b),
    .read_enable  (store_read_b),
    .read_tag     (store_read_tag_b),
    .read_flit    (store_flit_b)
  );

  // ==========================================================================
  // Vote
  // ==========================================================================
  logic         push;
  logic [175:0] push_flit;
  logic         release_credit;
  logic         s3_store_crc_a;
  logic         s3_store_crc_b;
  logic         log_load;
  logic [175:0] log_copy_a;
  logic [175:0] log_copy_b;
  logic [5:0]   log_tag;

  slice_vote u_vote (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .issue          (issue),
    .issue_kind     (issue_kind),
    .issue_plane    (issue_plane),
    .issue_tag      (issue_tag),
    .head_flit_a    (head_flit_a),
    .head_flit_b    (head_flit_b),
    .store_flit_a   (store_flit_a),
    .store_flit_b   (store_flit_b),
    .push           (push),
    .push_flit      (push_flit),
    .release_credit (release_credit),
    .divergence     (s3_divergence),
    .store_crc_a    (s3_store_crc_a),
    .store_crc_b    (s3_store_crc_b),
    .log_load       (log_load),
    .log_copy_a     (log_copy_a),
    .log_copy_b     (log_copy_b),
    .log_tag        (log_tag)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  slice_egress u_egress (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_enable    (scan_enable),
    .issue          (issue),
    .push           (push),
    .push_flit      (push_flit),
    .release_credit (release_credit),
    .room           (egress_room),
    .voted_valid    (voted_valid),
    .voted_flit     (voted_flit),
    .voted_ready    (voted_ready)
  );

  // ==========================================================================
  // Mismatch log
  // ==========================================================================
  logic log_drop;

  mismatch_log u_log (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .load        (log_load),
    .copy_a      (log_copy_a),
    .copy_b      (log_copy_b),
    .tag         (log_tag),
    .log_valid   (log_valid),
    .log_data    (log_data),
    .log_ready   (log_ready),
    .drop        (log_drop)
  );

  // ==========================================================================
  // Event registers
  // ==========================================================================
  // Fence discards happen at the skid entry and at S1, and CRC events at S1
  // and at S3, so those two names can fire twice in one cycle.
  event_merge u_fenced_a (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .first  (discard_a),
    .second (s1_fenced_a),
    .pulse  (event_fenced_a)
  );

  event_merge u_fenced_b (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .first  (discard_b),
    .second (s1_fenced_b),
    .pulse  (event_fenced_b)
  );

  event_merge u_crc_a (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .first  (s1_crc_a),
    .second (s3_store_crc_a),
    .pulse  (event_crc_a)
  );

  event_merge u_crc_b (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .first  (s1_crc_b),
    .second (s3_store_crc_b),
    .pulse  (event_crc_b)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      event_late_a      <= 1'b0;
      event_late_b      <= 1'b0;
      event_stale_a     <= 1'b0;
      event_stale_b     <= 1'b0;
      event_lost_a      <= 1'b0;
      event_lost_b      <= 1'b0;
      event_owed_full_a <= 1'b0;
      event_owed_full_b <= 1'b0;
      event_divergence  <= 1'b0;
      event_log_drop    <= 1'b0;
    end else begin
      event_late_a      <= s1_late_a;
      event_late_b      <= s1_late_b;
      event_stale_a     <= s1_stale_a;
      event_stale_b     <= s1_stale_b;
      event_lost_a      <= s1_lost_a;
      event_lost_b      <= s1_lost_b;
      event_owed_full_a <= s1_owed_full_a;
      event_owed_full_b <= s1_owed_full_b;
      event_divergence  <= s3_divergence;
      event_log_drop    <= log_drop;
    end
  end

endmodule
